Spare cells
===========

The level ``render_engine_spare`` is release 1.3 with 82 spare groups in its
free sites, built as an ECO on release 1.3's routed database in
``build/spare``. Its RTL copy, benches and synthesized netlist are release
1.3's. The stage runs in three sessions of the router (``spare/spare_cells.tcl``,
``spare/route_ties.tcl``, ``spare/spare_final.tcl``) with
``scripts/splice_nets.py`` between the second and third, and the flow's final
stage then writes the database, netlist, parasitics and GDS.

Places
------

``scripts/spare_places.py`` plans the places on release 1.3's final DEF. Of
the 96 squares of 15.215 x 14.074 um, 74 have rows over at least half their
area, and the eight pair channels add eight groups. With each channel group at
its channel's middle, one cell stood beyond the reach::

    reach: 54930 standard cells, farthest 20.50 um (input2193 from group cs3), 1 beyond 20 um

``input2193`` is an input buffer at the mouth of the south-east channel on the
core edge, 16.7 um below the channel's middle, and the squares below the bank
rows there have no group. A channel group now stands at the middle of the
channel cells that no square group reaches. That moved ``cs3`` to y = 13.2 um
and ``cn3`` to y = 103.1 um, and left the other six at their channels'
middles::

    groups: 82 (74 squares, 8 channels), 22 squares left out
    reach: 54930 standard cells, farthest 16.59 um (u_buffers.g_bank\[13\].u_bank.u_macro_1177 from group x10y02), 0 beyond 20 um

Free sites and pin access
-------------------------

The first placement took the fill and decap sites nearest each place. In the
scratch route, with every other net held as special wiring, nine spare input
pins had no access point, all under M2 wires of release 1.3,
and an M2 wire end beside a flop's own M2 broke two end-of-line rules. Each
further attempt kept more of the M2 tracks above a cell clear.

.. list-table::
   :header-rows: 1

   * - rule for a free site
     - pins without access
     - router violations
     - widest group (um, Manhattan from its place)
   * - fill and decap sites only
     - 9
     - not routed
     - 10.6
   * - no M2 signal wiring above the cell
     - 0
     - 3 (end of line on M2, beside a flop)
     - not recorded
   * - the same, two sites of margin at each wire end
     - 0
     - 0
     - 39.6
   * - two of six M2 tracks clear, flops all six
     - 4
     - not routed
     - not recorded
   * - three of six M2 tracks clear, flops all six
     - 1
     - not routed
     - 17.1
   * - the same, a free site to each neighbour
     - 1
     - not routed
     - 17.1
   * - middle four M2 tracks clear, flops all six, a free site to each neighbour
     - 0
     - 0
     - 17.1

The third rule routed clean but spread three groups in the lanes' dense
middle over up to 39.6 um. The input pins of the small cells reach only three
of the six tracks, the middle ones (``NAND2x1`` pin ``B`` spans 0.106 to
0.200 um of the 0.270 um row), so a rule on any three tracks still left a pin
shut in. The last rule keeps every group
within 17.1 um of its place and every group's centre within 5.1 um. It removed
1,728 fill and decap cells and added 3,655 fill cells back into the rest of
their sites.

Tie routing
-----------

The scratch session converts 60,099 nets with 1,320,387 shapes into special
wiring and routes the 82 tie nets alone: 1,690 um of wire (183 um on M2,
169 um on M3, 622 um on M4, 592 um on M5, 84 um on M6, 37 um on M7) and 7,056
vias, with 0 violations. The splice compares each tie net's pins in both DEFs
and stops on any net that is unrouted or already wired.

The database read back from the DEF lost release 1.3's dont_touch on 38 cells
and 38 nets, which the DEF does not carry, so the last session restores them
from a list that the first session writes. It also prices the clock trunks
differently in placement estimates: release 1.3's database gives the regfile
clock pins a lead of 56.8 ps at SS and 17.9 ps at FF on estimates, and the
database read from the DEF 51.6 and 10.7 ps, with the same cells, pins and
wires. Only release 1.3's database prices its clock trunks by their routing
layers in the estimate (tools, log excerpts), and giving the clock nets their
M5 to M7 layers again did not change it. The level's clock report is therefore
taken on the extracted wires of both databases, where the figures agree within
0.3 ps.

Sign-off
--------

The first whole sign-off of the level failed only its goal on rerouted nets,
which was set at 0, and the record, which had no row yet::

    fail nets_rerouted: 82 (at most 0)

The frozen check passed with 0 changes to ports, pins, pin order, outline,
placement, clock tree and netlist outside the spares and their tie nets, and
counted 1,312 cells added, 0 removed, resized or moved, and 82 nets rerouted.
The 82 are the new tie nets, so the goal now holds the figure at 82 and any
rerouted net of release 1.3 fails it. The second run, on the database with
release 1.3's dont_touch restored (the same final DEF, sha256
``3719a034dec989cc63793ba685b1bd963796c0e62d42b8290b0672cb5e33108d``), passed
and was recorded::

    SIGNOFF PASS render_engine_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - release 1.3
   * - setup at SS, hold at FF and SS
     - +14.6 ps, +10.1 ps, +24.1 ps
     - +13.5 ps, +10.1 ps, +24.1 ps
   * - scan shift setup at SS
     - +209.3 ps
     - +209.3 ps
   * - port registers against the mean, worst corner
     - 21.4 ps
     - 21.8 ps
   * - power, sustained workload at TT
     - 128.66 mW, 2.30 mW of it leakage
     - 128.65 mW
   * - static drop, worse rail
     - 1.35% (9.4 mV, VSS)
     - 1.35%
   * - placed cells, cell area
     - 56,242, 8,727.0 um2
     - 54,930, 8,553.7 um2
   * - mutants, all and control
     - 27 of 30 and 17 of 20, the design's bench alone 26 and 17
     - the same survivors

The worst setup path is release 1.3's, from ``edge_tvalid`` into
``u_ingest.u_skid.out_data[105]``, and it reads 1.1 ps better on the level.
Sign-off's two path reports at SS differ in the capture clock alone. The load
of the trunk net of ``clkbuf_4_1_0_clk`` grows from 3.627 to 3.940 fF, that of
``clkbuf_5_1_0_clk`` from 12.128 to 12.159 fF and that of ``clkbuf_6_2__f_clk``
from 13.614 to 13.695 fF, so those stages take 0.5, 0.5 and 0.1 ps longer and
the capture edge arrives 1.3 ps later (0.9670 to 0.9683 ns). The launch side,
which counts from the registers' mean clock arrival, moves by 0.1 ps. The only
wires that changed are the new tie nets, so the added load is their coupling to
the trunk. The workload's power is 0.01 mW above release 1.3's recorded
128.645 mW.

Own checks
----------

Every own check of release 1.3 passed on the level, with these figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - spare check (``make spare_check_spares``)
     - 82 groups (74 squares, 8 channels), 1,312 cells, 173.4 um2, all
       dont_touch; every group's centre within 6.9 um of its place; farthest
       standard cell 17.5 um from a group
   * - planned reach (``make spare_reach_planned``)
     - farthest cell 16.6 um from a planned place
   * - spare check bad cases
     - an output wired, a group short of a ``NAND2x1``, a spare flop in a
       chain and the east edge groups removed (1,035 cells beyond 20 um) each
       fail, the last on the planned places too
   * - spare mark (``make spare_scan_mark_bad``)
     - the floorplan check passes with 164 spare flops skipped by the mark;
       an unstitched flop and a spare flop clocked from a leaf each fail both
       chain checks
   * - clock report (``make spare_clocks``)
     - on extracted wires, regfile pins lead by 63.0 ps at SS and 23.4 ps at
       FF against release 1.3's 62.7 and 23.3; largest change of any figure
       0.40 ps, within the 0.5 ps allowed; release 1.3's tree-stage report
       fails the comparison (8.1 ps)
   * - gate check, edge count
     - 32 of 32 pins on a gate of their own; 12.91 pins with an edge a cycle
       against 12.91 accesses
   * - enable slack
     - gate enables +155.5 ps at SS and +108.7 ps at FF (release 1.3: +156.2
       and +108.4)
   * - floorplan, threshold, route, clones, clone proof, views
     - pass; 71.7% placed without fill, SLVT 14.1% (7,950 of 56,242)
   * - idle power
     - 3.48% (1.56 mW against 44.7 mW at TT)
   * - proof, scan shift, ``scan_en``, latency
     - pass; ``scan_en`` latest 6,564 ps, slack +3,623.9 ps; latency 12
       cycles

The clock comparison at first allowed 0.1 ps, the report's resolution, and
failed on changes of 0.1 to 0.4 ps, all of them leads that grew. The tie
wires run up to M7 beside the clock trunks, and their coupling is in the
extracted wires. The allowance is 0.5 ps, against 9 ps over the regfile pins'
floors at either corner.

Not checked
-----------

The tests of S3 that need a used spare, a ring write to a new bit with the
engine idle, the proof's clock sources and a chain trace holding the used
flop, belong to the first metal-only change. The spare check finds the spares
by name, and its reach counts the spares among the standard cells.
