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

The first sign-off of the level, on the database before the dont_touch
restore, passed every check that had finished, frozen and slack among them.
