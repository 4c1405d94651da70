Broadcast register copies
=========================

The broadcast registers are copied after the first global placement
(``flow/clone_broadcast.tcl``, sourced ahead of the scan stitching). Every
register of the issue-stage set, the clamp row and the scaling depth whose
loads spread over more than 24 um and whose worst path lies within 10% of the
period gets one copy for each further region of loads, at most three, placed
at the region's centre. A copy takes its register's D net and clock, so the
latency is unchanged. The placement writes the clone list
(``build/flow/place/clones.tsv``, also ``build/views/render_engine_clones.tsv``).

Timing
------

On the placement of this block 29 of the 641 broadcast registers qualify (the
24 scaling depth digits and five bits of ``issue_column`` and ``issue_row``),
which gives 80 copies, each with an inverter for its loads of the other
polarity. Four earlier placements with different seeds were compared without
and with copies:

.. list-table::
   :header-rows: 1

   * - seed
     - WNS after repair, no copies (ps)
     - WNS after repair, with copies (ps)
   * - 1
     - +13.8
     - +12.2
   * - 2
     - +12.0
     - +11.2
   * - 3
     - +14.5
     - +13.6
   * - 4
     - +15.1
     - +11.6

The copies cut the wire of their output trees by 11% but lengthen the shared
D nets by about as much, and no worst path started at a broadcast register in
either case. On the current flow the routed block reads +12.9 ps at SS and
+10.0 ps hold at FF in the flow's own timing with copies, against +14.5 and
+9.7 without. The whole sign-off run on the block with copies passes (see the
whole sign-off record).

Equivalence
-----------

A copy and its register hold the same value only once a gated clock edge has
loaded both, which a proof from an arbitrary power-up state must find by
itself. The direct proof of the routed netlist against the RTL therefore ended without an
answer in every form that was tried:

.. list-table::
   :header-rows: 1

   * - proof of the netlist with copies
     - result
   * - any power-up state (mode replace)
     - no answer after 1,269 s, no relation found
   * - reset held, unreset registers coupled (mode reset)
     - no answer after 549 s; the reset counted no clock tick, since two clocks were named
   * - reset held for four rounds of both clocks (mode replace)
     - no answer after 1,296 s, no relation found
   * - the same, registers that no reset sets chosen after the reset
     - no answer after 1,237 s, no relation found
   * - netlist with copies against the merged netlist below, four reset rounds
     - no answer after 558 s, no relation found
   * - the same, registers that no reset sets chosen after the reset
     - no answer after 881 s, no relation found

Each of the last four ended with the same diagnosis: no run was found on
which the designs differ, and 130 registers of the reference stayed unknown.
The tool's own lines are in the tools notes.

A small netlist with one gated register and one copy was proved equal in
replace mode once the reset was held for ticks of the clock, and with two
clocks only when the ticks were counted as rounds of every clock.

The proof therefore runs in two parts. ``scripts/merge_clones.py`` replaces
each flip-flop named ``REGISTER_cloneN`` by a buffer from ``REGISTER``, and the
merged netlist is proved equal to the RTL from any power-up state, as before
(2,787 points, 28 s). ``scripts/clone_proof.py`` then proves on the netlist
with copies that every copy holds its register's value. It keeps the copies,
their registers and the logic behind their D, scan and clock pins, through
the clock gates to the clock ports, and turns every other register, memory
output and port into a free input that may change on any step. Yosys models
the cells from their Liberty functions and the clock gates as a latch and an
AND gate, and turns both clocks into sampled inputs (``clk2fflogic``), so the
gated edges are modelled exactly. Every flip-flop starts at an arbitrary
value, and ABC's ``dprove`` shows that a copy and its register differ on no
step after both have taken a clock edge. With the merged proof, the netlist
with copies equals the RTL from the first edge that loads each broadcast
register on. The clone check (``scripts/check_clones.py``)
still traces every copy to its register and to the RTL by name.

The run on the routed block of commit ``1650cd1``::

    clone proof: 80 copies of 29 registers, 453 cells in their cones, 91 cut nets
    AIG:  PI/PO/Reg = 320/1/1171.  Node =   3068.
    No output failed in 19 frames.
    K-step (K= 1,I=  1):  Latches =     0. Nodes =      0. Time =     0.00 sec
    Networks are equivalent.  Time =     0.01 sec

Every part was seen to fail. A netlist in which one copy is renamed after the
neighbouring bit of its vector is found different by the proof of the merged
netlist, at the write data of bank 5 (``wdata_in[12]``) in frame 336, and by
the copy proof in frame 1. A netlist in which one copy of
``u_lanes.scale_depth_double[0]`` is clocked through another clock gate, with
its D unchanged, is found different by the copy proof in frame 3. The clone
check's bad case (a wrong D, a clock from the ring clock, a copy on the
ungated branch, another cell, registers missing from the RTL and an unlisted
copy) fails on every fault in it.

Not covered: a copy and its register that have not both been clocked since
power-up may differ, where the RTL holds one unknown value for both.

The sign-off command's own equivalence and RTL checks accept the netlist with
copies too (8,624 registers' next states proved equal to the synthesized netlist).
