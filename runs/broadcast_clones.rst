Broadcast register copies
=========================

The specification asks for the broadcast registers to be cloned from placed
timing, each copy traced to its RTL register, with the latency kept. A
placement step (commit ``0ecd43f``, ``flow/clone_broadcast.tcl``) copied every
register of the issue-stage set, the clamp row and the scaling depth whose
loads spread over more than 24 um and whose worst path lay within 10% of the
period, one copy for each region of loads, placed at the region's centre
before the scan stitching. A check (``scripts/check_clones.py``, commit
``62b7fb0``) traced every copy to its register through the netlist.

On the placement of this block it copied 29 or 30 registers (the 24 scaling
depth digits three times each, and a few ``issue_row`` and ``issue_column``
bits), 79 to 81 copies. Four placements with different seeds were compared:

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

The copies cut the wire of their output trees by 11% but lengthened the
shared D nets by about as much, and no worst path started at a broadcast
register in either case. The routed block with copies met 680 ps (+11.9 ps
at SS, hold +10.1 ps at FF in the flow's timing), and the clone check passed
(80 copies of 29 registers, 0 faults).

The equivalence proof of that routed netlist against the RTL did not finish.
In replace mode it stopped after 1,269 s with no relation found, and in reset
mode with coupled power-up values after 549 s, both without an answer. The
copies have no reset and sit behind the root clock gate, so a copy and its
register are equal only once an edge has loaded both.

The copies were taken out of the flow. The requirement stays open in
``signoff/pending`` under ``render_engine_own:broadcast_clones``, with this
record as its reason.
