Control bit
===========

The level ``render_engine_gate_control`` is release 1.4 with the control bit
``gates_open`` built from its spare cells, as a metal-only change on release
1.4's routed database in ``build/gate_control``. The RTL copy is release 1.3's
with ``eco/gates_open.patch``, and its synthesis serves the proofs and
sign-off. Five sessions of the router and two scripts make the change:
``gate_control/connect_spares.tcl`` connects the spares, ``scripts/trim_nets.py``
trims the branches that lost pins, ``gate_control/route_changes.tcl`` routes
the new nets and then the branches to new pins, ``scripts/splice_changes.py``
splices the wiring into the patched DEF, and ``gate_control/final_db.tcl``
restores the dont_touch marks and checks the wiring. The flow's final stage
then writes the database, netlist, parasitics and GDS.

Spares and nets
---------------

The spare list names each group's cells, and the script takes them by group
and type. The group nearest ``u_registers.clear_pending`` is ``x01y00``,
11.4 um away (``x00y00`` is 0.03 um farther). It holds the register and its
logic in six cells. The flop goes into chain 2 ahead of
``u_registers.edge_count[10]``, the nearest scan flop on
``clknet_leaf_12_clk``, 8.1 um away, whose ``SE`` net (``net4916``) it takes.
The terms are found from the inputs of ``clear_pending``'s driver by the
registers in their fan-in::

    terms: decode _022505_, request _017925_, reset net6650, data bit 1 _008704_, leaf clknet_leaf_12_clk

``gates_open`` runs through two ``BUFx4f`` of ``x04y01``, one of ``x05y04``
on the way north, and one of each of ``cs1``, ``cs2``, ``cn1`` and ``cn2``,
each driving two channels' ORs. Each channel's OR takes the ``scan_en`` net
that holds most of its gates, one net to each OR, so that no net gains more
than one pin (``net4966`` holds gates of both ``cn2`` and ``cn3``, and ``cn3``
takes ``net6601``). The change uses 21 spares of 11 groups, moves 91 pins and
lifts and sets again 64 dont_touch marks. It changes 54 nets: 21 new, 15 that
gain a pin (9 of them losing pins too) and 18 that only lose pins, among them
the 11 tie nets of the groups used.

Routing
-------

Every attempt ran the changed nets in a scratch session from the trimmed DEF,
with every other net held as special wiring, and was judged by comparing each
existing net's wiring before and after.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - changed nets routed with their wiring loaded
     - 0 violations, but 9 nets with wire on M6 or M7 (the clock leaf, the
       reset net and 7 of the channels' ``scan_en`` nets) rerouted whole, 119
       wires and vias of the clock leaf moved
   * - the same with ``-top_routing_layer M5``
     - the same 9 nets rerouted, since the router routes anew every net with
       wire above its top layer
   * - the flow's layers, M6 and M7 closed to global routes
     - existing wiring kept but for the trimmed stubs, and the new nets took
       237 um of M6 and 17 um of M7 whatever their guides said
   * - nets that gain a pin held as special wiring and joined to an anchor pin
       by a net of their own, top layer M5
     - stopped at an anchor without access (below), then ran to 0 new
       violations once the anchors' accesses were left out of the held wiring;
       the new nets' real violations (one against VSS on M4) stayed among the
       scratch session's own, and the router gave up after three rounds
   * - two sessions, the new nets first, then the branches with the new nets
       held
     - the new nets at 0 violations; one branch (``_008704_``, anchored at
       ``_083895_/C1``) beside ``_008063_`` on M2, routed again to its second
       anchor, ``_063899_/A2``; the spliced DEF has no violation but the
       stubs' dead ends

The first anchored run::

    [ERROR DRT-0073] No access point for _083895_/C1 (OA332x1_ASAP7_75t_R). 1 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The router treats a held net's own special wiring as fixed metal, so the
accesses of each net's three anchor candidates are left out of it. The router
check of the spliced wiring in the final session::

    router check: 237 DeadEnd

Trimming up to M5 left six stubs whose cut fell at a via, and the router
reported the via's M5 enclosure under the minimum area. The cut now keeps the
last wire below the via, at least 0.1 um long, and where a branch has no such
wire, as at four pins of ``net4765``, ``net4997``, ``net5706`` and
``net6337``, it widens the enclosure by a patch to 0.0024 um2.

Layers
------

``make gate_control_layers`` compares the signal wiring of the final DEF with
release 1.4's, layer by layer (``build/gate_control/final/layers.tsv``):

.. list-table::
   :header-rows: 1

   * - layer
     - removed
     - added
     - nets
   * - V1, M2
     - 66 vias, 8.838 um
     - 99 vias, 3.567 um
     - 53
   * - V2, M3
     - 58 vias, 9.825 um
     - 116 vias, 10.536 um
     - 54
   * - V3, M4
     - 38 vias, 23.682 um
     - 137 vias, 469.857 um
     - 50
   * - V4, M5
     - 30 vias, 34.380 um
     - 350 vias, 714.336 um
     - 44
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - 0
     - 0
     - 0

The masks that change are M1 (the enclosures of the V1 vias on pins) and V1
to V4 with M2 to M5. No net of release 1.4 is routed whole. The same
comparison of release 1.4 against release 1.3 fails on V5, M6, V6 and M7,
where its tie nets reach, which is the check's bad case. Sign-off's frozen
table holds V5 to M9 with 0 changes.

Timing
------

``make gate_control_timing`` reports the bit's paths on the final database
and its parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - worst
   * - setup at SS, at the 32 gates' ``SE``
     - +55.3 ps, bank 2's read gate, arrival 723.1 ps
   * - setup at SS, into the register's ``D``
     - +315.5 ps, from ``u_crossing.request_address[4]``
   * - hold at FF
     - +47.0 ps into the register, +203.4 ps at the gates
   * - hold at SS
     - +102.0 ps into the register

The clock report on extracted wires, against release 1.4's, lists 15 lines
that moved by more than 0.5 ps: the new sink, the clk pin count (8,298 to
8,299) and the 13 other sinks of ``clknet_leaf_12_clk``, 3.5 to 3.8 ps later
at SS and 1.6 to 1.9 ps at FF. No other line moved by more than 0.3 ps. The
regfile pins lead the leaves by at least 62.7 ps at SS and 23.3 ps at FF
(release 1.4: 63.0 and 23.4 ps, floors 54 and 14 ps).

Sign-off
--------

The first whole run failed on power and drop alone, since ``power.workload``
took the form of a bench run and not of plusargs, and the record had no row::

    SIGNOFF FAIL render_engine_gate_control (not signed off): 26 passed; failed: power, ir, goals, record

A probe of ``u_registers.gates_open`` in the locked bench showed that the
sustained workload's counter clear, random data with bit 0 set, sets the bit
at 24,559 ns with seed 12, before the power window at 24,792 ns. Of seeds 13
to 18, seeds 14 and 16 leave it at 0. Sign-off prices the level with seed 14,
and a run with ``-D power_seed=12`` gives the power with the bit set. The
second run passed and was recorded::

    SIGNOFF PASS render_engine_gate_control: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - release 1.4
   * - setup at SS, hold at FF and SS
     - +14.7 ps, +10.1 ps, +24.1 ps
     - +14.6 ps, +10.1 ps, +24.1 ps
   * - scan shift setup at SS
     - +208.2 ps
     - +209.3 ps
   * - port registers against the mean, worst corner
     - 21.4 ps
     - 21.4 ps
   * - power at TT, sustained workload, bit clear (seed 14)
     - 128.67 mW, drop 1.35%
     - 128.66 mW (seed 12)
   * - power at TT, sustained workload, bit set (seed 12)
     - 204.81 mW, drop 2.05% (14.4 mV, VSS)
     - n/a
   * - frozen against release 1.4
     - 0 changes to ports, pins, pin order, outline, placement, base layers,
       clock tree and V5 to M9; 0 cells added, removed, resized or moved
     - n/a
   * - nets rerouted
     - 54, the change's own list
     - 82
   * - mutants, all and control
     - 30 of 30 and 20 of 20
     - 27 of 30 and 17 of 20

The extra bench on the five cases of the bit lifts the mutants of sign-off's
draw to all 30.

Own checks
----------

Every own check of release 1.4 runs on the level, with the change's own:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - spare check with the used list
     - 21 used spares connected as listed and dont_touch, 82 groups and 1,312
       cells, the rest tied and open; two bad copies fail
   * - chain trace and floorplan check
     - the flop 477th of 554 on chain 2, parity 0 against 1, 15 chains as
       release 1.4's; a copy with the flop's ``SI`` on its tie net fails both
   * - scan shift
     - 16 chains at their traced lengths, 0 macro enables, 0 table words
       changed; chain 2 cut fails as it must
   * - edge counts, seed 12 with idle cycles
     - bit clear: 5,580 and 5,576 edges for as many accesses in the load
       window, no fault in 41,678 cycles; bit set: 13,824 edges at each pin in
       the load window and all 1,735 root gate edges passed at every pin; the
       copy without ``cn0``'s OR fails at banks 0 and 2 alone
   * - idle power
     - 3.49% with the bit clear, 3.46% with it set; the root gate held open
       fails at 22.21%
   * - proof
     - the synthesis against the RTL, 2,899 points in 33 s, and the final
       netlist against the synthesis register by register, 23,298 points in
       11 s; a changed gate fails
   * - dont_touch
     - 1,350 instances, release 1.4's, the used spares among them; a copy
       without one gate's mark fails
   * - patch mutants
     - 21 of 21 killed by the extra bench or the locked bench's ``ring`` test

The proof of the final netlist straight against the RTL, as on release 1.4,
ended without an answer after 856 s::

    eqcheck exit 2, INCONCLUSIVE: no proof and no difference was found: no relation between the registers was found

The final netlist is release 1.3's synthesis with the change, while the
search follows the stages of the level's own synthesis. A run with release
1.3's stages had not ended after 14 minutes and was stopped. Proved against
the level's synthesis register by register, with the spare flop named as the
RTL register that it implements in the proved copy, the netlist passes, and
that synthesis is proved against the RTL. The register-by-register proof takes
the clock gates as enables, which its pass line names.

Open
----

- The stubs above M5 of the trimmed branches stay on their nets: 237 dead
  ends, which the router's check, sign-off routing and LVS pass.
- The leaf's other sinks arrive up to 3.8 ps later at SS, which sign-off's
  timing holds. They are listed, not bounded, by the clock report.
- The power and drop with the bit set are sign-off's run with seed 12, on the
  abstract regfile model.
