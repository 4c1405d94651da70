Render engine integration notes
===============================

The render engine turns polygon edge records from the mask database into
64x32-pixel height tiles of chrome and etched quartz, and streams each
finished tile pair to the comparator while the next pair renders. It is one
flat ASAP7 block of 186.894 x 116.910 um with 529 signal pins, a core clock of
680 ps (1.47 GHz) and a ring clock of 10 ns. It holds one 256x128 table SRAM
(``fakeram_256x128``) and sixteen 128x64 register files
(``fakeregfile_128x64``), both abstract models of the kit. The function is
given in the Render engine specification and the ports and protocols in the
Render engine interface. A 1.6 GHz grade with a core clock of 625 ps takes the
same place in the chip (see 1.6 GHz grade), and so does a level with gated bank
clocks that draws less power at 680 ps (see Bank clock gates). Release 1.4
adds spare cells to that level for metal-only changes (see Spare cells), and
release 1.5 uses some of them for a control bit that holds the bank clock
gates open (see Gate control bit).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``render_engine.lef``
     - abstract with the outline, the signal pins, the supply pins on M9 and
       an obstruction of M1 to M9 over the whole block
   * - ``render_engine.v``
     - scan-inserted netlist of the routed block, with the macros as
       instances and without taps, fill, decaps or supply connections
   * - ``render_engine.spef``
     - parasitics of the routed block
   * - ``render_engine.gds``
     - layout of the routed block
   * - ``render_engine_ss.lib``, ``render_engine_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``render_engine_func.sdc``, ``render_engine_shift.sdc``
     - the block's sign-off constraints in functional and shift mode
   * - ``render_engine_clones.tsv``
     - the broadcast register copies added by placement

The obstruction covers all nine metal layers, so the chip routes nothing across
the block and connects to it only at its pins. The two SDC files are for
timing the netlist with its parasitics. Their port delays are referenced to
the clock pin of a block register near the mean clock arrival, as the port
budgets require.

The views contain no simulation model of the macros. Gate-level simulation
needs a two-port model of the register file, because the kit's installed model
is single-port and ORs writes, which hides faults (Design review, R2). The
project keeps two-port models of both macros for its own simulations.

Pins
----

The signal pins stand on the west, east and south edges, and the north edge
has none. Positions are pin centres along the edge, from the block's lower left
corner. The LEF gives the rectangle of each pin, 0.024 um wide and 0.084 um
deep.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position (um)
   * - west
     - ``edge_tdata[127:0]``
     - 128
     - M4
     - 0.78 to 116.08
   * - west
     - ``edge_tvalid``, ``edge_tlast``, ``edge_tready``
     - 3
     - M4
     - 44.36 to 55.02
   * - east
     - ``tile_tdata[255:0]``
     - 256
     - M4
     - 37.84 to 79.12
   * - east
     - ``tile_tvalid``, ``tile_tlast``, ``tile_tuser``, ``tile_tready``
     - 4
     - M4
     - 52.33 to 59.82
   * - south
     - ``clk``, ``ring_clk``, ``ring_rst_n``
     - 3
     - M5
     - 8.84 to 9.71
   * - south
     - ``ring_in_valid``, ``ring_in_data[47:0]``
     - 49
     - M5
     - 3.08 to 17.96
   * - south
     - ``ring_node_id[2:0]``
     - 3
     - M5
     - 11.05 to 12.20
   * - south
     - ``ring_out_valid``, ``ring_out_data[47:0]``
     - 49
     - M5
     - 5.00 to 19.98
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - M5
     - 4.04 to 93.42
   * - south
     - ``scan_en``
     - 1
     - M5
     - 75.28
   * - south
     - ``rst_n``
     - 1
     - M5
     - 87.28

The west edge holds 131 pins over its whole height. The 260 pins of the east
edge lie between the two rows of tile banks, 2 um clear of each. They stand
0.096 um apart at the closest (two M4 tracks) and 0.16 um apart on average.
The 138 pins of the south edge stay in its west half, which ends at 93.45 um.
``ring_node_id`` is a strap and must be tied to the engine's number on the
ring.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - domain
   * - ``clk``
     - 680 ps (1.47 GHz), 10 ns in scan shift
     - 20 ps, 8 ps
     - rendering pipeline, tile buffers, table store, core registers
   * - ``ring_clk``
     - 10 ns, also in scan shift
     - 200 ps, 8 ps
     - ring node and table staging registers

The two clocks are asynchronous. Each crossing between them passes a two-flop
synchronizer with held data and is bounded inside the block to one core
period, so the chip must declare the clocks asynchronous. The settling times
of the ring crossing hold with ``clk`` at 680 ps. Its behaviour at a reset
holds with a core period of up to 9 ns, and nothing is promised for a slower
core clock (Render engine interface, Node behaviour).

The core clock has one root clock gate, and the engine closes it while idle.
Both trees are built inside the block, and their insertion delay is carried by
the timing models (see Timing models). The port budgets are listed in Render
engine interface, Ports. They count from the mean clock arrival at the block's
registers, and they assume that a ``BUFx4_ASAP7_75t_L`` drives each input and
that each output drives 5 fF.

Edge and tile streams
---------------------

Both streams follow AXI4-Stream on ``clk`` (Render engine interface, Edge
stream and Tile stream). A tile is the run of records up to and including one
with ``edge_tlast``, and it returns as a tile pair of 256 beats, chrome first.

While the engine is idle, ``edge_tready`` stays low until ``edge_tvalid``
rises, because ``edge_tready`` follows the root clock gate. The decompressor
must therefore raise ``edge_tvalid`` without waiting for ``edge_tready``. The
first record after an idle period is taken at the second clock edge after it is
offered. The comparator may hold ``tile_tready`` low for any time. The drain
then stops, rendering waits once both tile buffers hold finished tiles, and
``edge_tready`` falls when the FIFO behind the edge port is full.

Edge records for the database
-----------------------------

An edge record is one 128-bit beat. Bits 0 to 86 carry the end points, depth,
sidewall angle and layer. Bits 87 to 109 carry an optional band, the box of
pixels that the edge updates.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 87
     - band valid
   * - 93:88
     - band first column (0 to 63)
   * - 99:94
     - band last column
   * - 104:100
     - band first row (0 to 31)
   * - 109:105
     - band last row
   * - 127:110
     - reserved, ignored

With bit 87 set, the band is the box given in the record, inclusive at both
ends. With bit 87 clear, the band fields are ignored and the band is the edge's
bounding box grown by 8 pixels on every side and clipped to the tile. The
source must keep bit 87 clear unless it means a band. A generator that fills
unused bits with random values must keep to bits 110 to 127. The bit-exact
band arithmetic is given in Render engine specification, Influence band.

The engine checks none of the following rules, which the database must keep
(Render engine specification, Database rules).

- A straight wall split at a vertex is sent as pieces that repeat the whole
  wall's end points, angle, depth and band columns. The pieces differ only in
  their band rows, which must not overlap. The piece below the vertex owns the
  rows whose centres lie below it. Pieces that end at the vertex render
  differently in the last bit, because the rounded normal and offset differ.
- A region farther than 8 pixels from every wall is filled by a record whose
  line lies at least 2048 (8 pixels) from every band pixel on the inside. Each
  band pixel then takes entry 15 of the table row at fraction 255, and the
  fill's table row must give ``p = 65535`` there. A fill then adds its depth
  unchanged. A tile wholly inside chrome is one fill record a layer.
- Where the grown boxes of two walls overlap at a corner, each pixel of the
  overlap must be given to one record only, and a wall's band is split into
  pieces where needed. The choice of owner sets the shape of the corner.

Throughput
~~~~~~~~~~

The engine updates one 12-pixel row segment a cycle. A band is issued as the
segments that hold its pixels, row by row, so the rate depends on how a band
falls on the segment columns (0 to 11, 12 to 23 and so on).

.. list-table::
   :header-rows: 1

   * - band
     - segments a row
     - band pixels a cycle
   * - columns that fill whole segments
     - as many as the band spans
     - 12
   * - whole tile rows (64 columns)
     - 6, the last holding 4 pixels
     - 64/6 = 10.7
   * - a vertical wall's grown box (17 columns)
     - 2 or 3, by its start column
     - 8.5 or 5.7
   * - sustained workload, four whole segments a record
     - 4
     - 12.0 (measured)

An edge can start only four cycles after the previous one, since its table
row takes four cycles to read. A record whose band has fewer than four
segments therefore leaves issue slots empty. A tile should also hold at least
272 segments, so that the drain and zeroing of the other buffer do not hold the
sequencer. The requirement for the sustained workload is 11.7 band pixels a
cycle (Render engine specification, Throughput).

Register ring
-------------

The register ring joins the eight engines of the rendering ASIC to one ring
master. Words of 48 bits pass from node to node, one node a ``ring_clk`` cycle,
with no backpressure. A word addresses a node by the number on
``ring_node_id``. The master keeps at most one request outstanding on the
whole ring and must not send while the ring is in reset. The word format, the
node's answers and the master's rules are given in Render engine interface,
Register ring (sections Ring word, Node behaviour and Ring master).

The core registers at 0x00 to 0x3F hold the status, the control register, four
event counters and ``TABLE_COMMIT``. The sixteen table staging registers are at
0x40 to 0x4F in the ring domain. A table row is loaded by writing the sixteen
staging registers and then ``TABLE_COMMIT`` with the angle. The commit is
accepted only while the engine is idle, and a refused commit answers with
status 01. The map and the outcome of each collision are given in Render engine
interface, Registers and Ordering and collisions.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer in the domain they reset. Each reset input is held low for at
least four cycles of ``ring_clk``. A domain leaves reset at the second or
third rising edge of its clock after its reset input rises, so the clock must
run for the release. ``edge_tready``, ``tile_tvalid`` and ``ring_out_valid``
are low from the fall of their reset input.

After a core reset, the engine writes zero to all 128 addresses of all 16
banks (128 cycles) and only then raises ``edge_tready``. The first record is
therefore taken about 130 core cycles after ``rst_n`` rises. Core register
requests are answered with status 10 until two or three ring cycles after the
bank clear. The table and the staging registers keep their contents, except a
row whose commit the reset cut, which must be committed again.

The decompressor and the comparator share the core reset. After it, the
decompressor starts again at the first record of the oldest tile whose last
quartz beat the comparator had not received. It may offer that record at any
time, and it waits for ``edge_tready``. The comparator discards the beats of a tile pair
whose last quartz beat it had not received. Rendering and the tile stream then
restart on a tile boundary at both ends.

A ring reset clears the ring node and drops the words in it, and rendering
continues. For up to four ring cycles after it, a request for the node is
answered with status 10.

At power-up both resets are asserted together. The table SRAM and the staging
registers have no reset, so each angle that an edge uses must be committed
before the first such edge. The full reset behaviour is given in Render engine
interface, Resets, and in Render engine specification, Resets.

A scan test ends with both resets. ``rst_n`` must be asserted before
``scan_en`` falls, and ``clk`` must run through the release of the core reset.
The core logic resets synchronously, and until the first clock edge in reset
the table store's enable registers may still hold shifted ones. Only the core
reset then keeps them off the table SRAM (see Scan).

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
vertical M9 straps, 2.0 um wide and 7.2 um apart for each net, from 2.15 um to
114.76 um in height. ``VDD`` has 25 straps and ``VSS`` 26, alternating every
3.6 um. The netlist has no supply connections. The grid is built as follows
(Render engine specification, Power grid).

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - use
   * - M1, M2
     - 0.018 um rails along every row
     - cell supply
   * - M5
     - 0.12 um, every 5.4 um for each net
     - crosses the macros and joins their M4 supply bars
   * - M6
     - 0.288 um, every 2.7 um
     - spreads across the rows
   * - M7
     - 0.544 um, every 10.8 um
     - carries M6 up to M8
   * - M8
     - 2.0 um, every 7.2 um, horizontal
     - mesh, no signals
   * - M9
     - 2.0 um, every 7.2 um, vertical
     - mesh, no signals, supply pins

Feed points in sign-off
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off fed the block from a bump lattice of 40 um for each rail. The core's
lower left corner is at (2.16, 2.16) um. The ``VDD`` lattice has a bump 20 um
from that corner in both directions, at (22.16, 22.16) um, and the ``VSS``
lattice has one at the corner itself, so neighbouring bumps of the two rails
stand 28 um apart. A bump lands on a 20 um square and feeds its net's M9
straps at each crossing with an M8 strap of the same net inside that square.
This gives 104 feed points under 15 ``VDD`` bumps and 126 under 20 ``VSS``
bumps. The block was not fed over every strap.

The specification's analysis of the mesh moves the lattice over the block in
steps of an eighth of the pitch, since the chip may place the block at any
offset. A 40 um lattice meets the limit at the worst offset (2.1%, an
estimate), and wider pitches meet it only at favourable ones (Render engine
specification, Feed points).

Static drop
~~~~~~~~~~~

The static drop limit is 3% on each rail, judged at the typical corner
(0.7 V), which allows 21 mV. It counts from the feed points and is the block's
share only. The drop of the chip's grid and bumps up to the block's M9 straps
adds to it, and the chip's budget must hold the sum.

Scan
----

All flops are scan flops (``SDFH``) except the four flops of the two reset
synchronizers, which need an asynchronous reset. The flops are stitched by
location after global placement into 16 chains. Chains 0 to 14 hold the flops
of ``clk``, each chain one column of the die, and chain 15 holds those of
``ring_clk``. No chain mixes the clocks, so there is no lockup latch. Each
chain runs up one half of its column and back down the other, so both its
ends lie near the south edge.

Chain lengths were counted in the hand-off netlist by tracing each chain from
``scan_in[k]`` through ``SI`` and ``QN`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - flops in each chain
     - output
   * - 0 to 14
     - ``clk``
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 551
     - inverted
   * - 15
     - ``ring_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 647
     - inverted

The chains hold 8,912 flops. The core chains share the flops of ``clk``
equally, so their lengths follow the number of register copies that placement
adds (see Clone list). A test program must take the lengths from the netlist
it runs on.

ASAP7's ``SDFH`` has only a ``QN`` output, so each flop inverts the value it
shifts. A value shifted into a chain of ``n`` flops leaves ``scan_out`` after
``n`` cycles, inverted when ``n`` is odd. All 16 chains have odd lengths and
no inverters between flops, so each returns its input inverted.

In shift mode ``scan_en`` is high and both clocks run at 10 ns (100 MHz).
The clock gates pass the clock, since their test enables are tied to
``scan_en``. The ring chain sets the shift time at 647 cycles, 6.47 us a load.
In functional mode ``scan_en`` is held low. Both signed-off modes hold
``scan_en`` constant, so its switching is not timed, and its tree was built for
slew and fanout only.

Shift loads a register copy and its register independently, so a scan test
must be followed by a core reset before rendering, as after power-up (Render
engine specification, Pipeline).

Shift also clocks the 17 macros. In release 1.0 ``scan_en`` does not hold their
enables, so shifted values write the table SRAM and the banks, and after a scan
test every engine must be reset and its 64 table rows committed again, as at
power-up. Release 1.1 holds the enables of all 17 macros low while ``scan_en``
is high or the core reset is active (Render engine specification, Test). The
table then survives a scan test that keeps the rules below, and the engine
renders again after both resets without a reload. The banks are zeroed by the
bank clear after the core reset, as before.

Scan test program
~~~~~~~~~~~~~~~~~

The test program keeps these rules, which the engine does not check (Render
engine interface, Scan test).

- ``scan_en`` rises only with the ring idle and the engine idle. The ring
  master has no request outstanding, the decompressor offers no record, and
  ``STATUS`` bits 0 and 1 read zero. A ``TABLE_COMMIT`` still outstanding
  when ``scan_en`` rises leaves its row undefined, and that angle must be
  staged and committed again after the test, as after a core reset that cuts
  a commit (Render engine interface, Ordering and collisions).
- While ``scan_en`` is high every flop shifts and the engine's ports carry no
  defined value, so no ring word, edge record or tile beat is exchanged. The
  decompressor offers nothing and the comparator ignores the tile port until
  the test has ended, captures included. The words that leave the engine's
  ring port reach the next node on the ring, which would take them as
  requests. Every other engine on the ring is therefore in the same test or
  holds ``ring_rst_n`` asserted, and the master sends nothing and ignores what
  it receives.
- Capture runs with ``scan_en`` low and the core out of reset, where the
  macros are not held. A test that must keep the table uses one capture pulse
  of ``clk`` for each load, and every load puts zero into the table store's
  enable registers and the commit state, which Render engine interface, Scan
  test lists by their RTL names. Each of their bits is one scan flop in the
  netlist, whose instance name begins with the RTL name. The bit shifted in
  for a zero follows from the flop's position in its chain, since every flop
  inverts.
- At the end of the test ``rst_n`` is asserted before ``scan_en`` falls and
  stays asserted until ``scan_en`` is low. ``clk`` then runs through the
  release of the core reset. ``ring_rst_n`` is applied as well, since the
  ring domain has shifted too.

After such a test the table holds its rows and the banks are clear once the
bank clear has run. The staging registers hold shifted values, so a row must
be staged again before it is committed.

Timing models
-------------

``render_engine_ss.lib`` and ``render_engine_ff.lib`` are extracted models of
the routed block with its parasitics, one corner each. Both were extracted
with the functional constraints, less the input driver.

.. list-table::
   :header-rows: 1

   * - item
     - in the models
   * - mode
     - Functional only. Scan shift has no model and is timed with the netlist,
       the parasitics and ``render_engine_shift.sdc``.
   * - corners
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C). There is no typical model.
   * - macro paths
     - Timed with the kit's macro Liberty, which is typical only (0.7 V, 25 C),
       in both corners, with the 10% derate that the constraints put on the
       macros.
   * - clock insertion delay
     - Included. ``clk`` and ``ring_clk`` carry minimum and maximum
       clock-tree-path arcs, and the port checks and delays are given at the
       clock pins.
   * - inputs
     - Setup and hold arcs on every input except those below.
   * - ``edge_tdata[127:110]``
     - No arc, since the bits are not read.
   * - ``scan_en``
     - No arc, since it is held low in functional mode.
   * - ``rst_n``, ``ring_rst_n``
     - A setup arc to the clock of the domain and no hold arc. Assertion is
       asynchronous.
   * - ``scan_in``, ``scan_out``
     - Functional arcs, to ``clk`` for chains 0 to 14 and to ``ring_clk`` for
       chain 15.
   * - outputs
     - Clock to output arcs as tables over the load. The minimum delays stand
       in separate groups marked ``sdf_cond : "1'b1"``.
   * - input driver
     - None. The ``BUFx4_ASAP7_75t_L`` of the sign-off constraints was left
       out, so that the input transition at the chip level is used and not
       counted twice.
   * - path exceptions
     - Exceptions given with ``-through`` or ``-to`` were left out in the
       extraction, which warns that the model may be too tight.
   * - power
     - None. The models name ``VDD`` and ``VSS`` as supply pins and give the
       corner voltage, but no leakage or switching power.
   * - area
     - 14,223.7 um2. This is not the outline, which is 21,849.8 um2 in the LEF.

The clock-tree-path arcs span input transitions from 0 to 319 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - SS minimum (ps)
     - SS maximum (ps)
     - FF minimum (ps)
     - FF maximum (ps)
   * - ``clk``
     - 231 to 277
     - 337 to 419
     - 129 to 163
     - 191 to 229
   * - ``ring_clk``
     - 100 to 188
     - 119 to 207
     - 58 to 113
     - 69 to 125

Because the insertion delay is inside the arcs, the hold arcs of the core
inputs are large, up to 308 ps at SS and 164 ps at FF on ``edge_tdata``, and
the setup arcs are mostly negative. The chip's clock tree must balance the
registers that drive and receive these ports with the block's insertion delay.
The SS model gives ``clk`` a minimum period of 678.1 ps.

Clone list
----------

The broadcast registers of the issue stage and the lane array feed all twelve
lanes across the width of the bank rows. After the first global placement,
placement gives up to three copies to each such register whose loads spread
over more than 24 um and whose worst path comes within a tenth of the period
of failing. A copy takes its register's D net, clock and scan enable, is placed
at the centre of its loads and joins a scan chain like any other flop. The
number of copies follows the placement, so a clone list is valid only with the
netlist it was written with. The final block has 79 copies of 29 registers.

``render_engine_clones.tsv`` has one row for each copy.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``clone``
     - netlist instance of the copy, the register's instance name followed by
       ``_clone1`` to ``_clone3``
   * - ``register``
     - RTL signal of the register, such as ``u_lanes.scale_depth_double[0]``
   * - ``instance``
     - netlist instance of the register
   * - ``loads``
     - loads moved to the copy

A copy holds its register's value once both have been clocked after power-up.
Before the first edge that loads both, they may differ, where the RTL holds one
unknown value for both. The list is used as follows.

- Equivalence checking. A copy has no counterpart in the RTL. Each listed copy
  is merged into its register before the netlist is compared with the RTL. A
  direct proof of the netlist with copies from any power-up state gave no
  answer in the project's runs (Broadcast register copies, Equivalence). A
  separate proof shows that every copy holds its register's value after the
  first edge that loads both.
- ECOs. A register and its copies must change together. A copy keeps its
  register's cell function, D net and clock through the same clock gates, and
  the project's clone check traces this for each copy.
- Scan pattern debug. A copy is a separate chain position, so a pattern can
  load it and its register with different values. A failing position at a copy
  is traced through the list to its register and RTL signal.

Figures and estimates
---------------------

The figures below are from the whole sign-off run at commit ``d4ffeec`` on the
block of the frozen outline, which ended in SIGNOFF PASS (Record bands and lane
masks, Sign-off). The release run at ``869da0d`` built the same block from a
clean checkout and gave the same figures (Release 1.0 run).

.. list-table::
   :header-rows: 1

   * - figure
     - requirement
     - ``d4ffeec``
     - estimate
   * - setup slack at SS
     - positive at 680 ps
     - +15.9 ps
     - for paths into and out of the macros
   * - hold slack at FF and SS
     - positive
     - +9.8 ps, +24.4 ps
     - at the macro inputs
   * - static drop, worse rail
     - at most 3%
     - 2.32% (16.2 mV, ``VDD``)
     - yes
   * - power at TT
     - none
     - 204.6 mW
     - yes
   * - die area
     - at most 21,850 um2
     - 21,849.8 um2
     - yes
   * - band pixels a cycle, sustained workload
     - at least 11.7
     - 12.000
     - no

The figures that rest on the abstract SRAM models are estimates. The macros
are black boxes with LEF pins and typical-only timing. Paths into and
out of them are timed on that view with a 10% derate, and the 50 ps of hold at
each macro input comes from it. Their power is their Liberty's power plus the
sign-off's ``macro_mw`` values (1.5 mW a register file and 2.5 mW for the
table SRAM). The register files' Liberty alone gives about 8.1 mW each, so the
macros dominate the power, and the static drop rests on that power. The outline
rests on the abstract macro sizes. These figures change when real macros
replace the abstract ones.

1.6 GHz grade
-------------

Release 1.2 adds ``render_engine_fast``, the function of release 1.1 with
``clk`` at 625 ps (1.6 GHz). It is a drop-in for release 1.1. The module and
port names, the outline of 186.894 x 116.910 um, the 529 signal pins with their
shapes, layers and places, and the pin order are those of release 1.1, so the
chip takes either grade without a change to its floorplan. Sign-off holds the
ports, pins, pin order and outline against the final DEF of release 1.1. Inside
the outline the cells, the clock tree and the register copies are new, and the
macros stand at the same places.

The grade's views are written by ``make fast_views`` into ``build/fast/views``,
with the file names of the table under Hand-off views. The timing models, the
parasitics, the clone list and the scan chain lengths rest on the grade's own
netlist, so the views of the two grades must not be mixed. The timing models
are extracted at SS and FF with the grade's own functional constraints, and
its two SDC files give ``clk`` a period of 625 ps, with the scan budgets at
312.5 ps and the crossing and reset bounds at 625 ps (Render engine interface,
Ports). The clock insertion delay in the models is that of the grade's tree,
so the chip balances its port registers against these models. A scan test
program takes the chain lengths from the grade's netlist.

``ring_clk``, the uncertainties, the port budgets in absolute time and scan
shift at 10 ns are unchanged. Sign-off of the grade adds the memories' power
estimates scaled with the clock, 1.63 mW a register file and 2.72 mW for the
table SRAM, and its power and static drop are estimates in the same way as
those of release 1.0 (see Figures and estimates).

Bank clock gates
----------------

Release 1.3 adds ``render_engine_low_power``, the function of release 1.1 at
680 ps with a clock gate on each of the 32 clock pins of the banks. A gate
passes only the edges at which its port is accessed, which lowers the power by
about 75 mW (estimate). The level is a drop-in for release 1.1. The module and
port names, the outline of 186.894 x 116.910 um, the 529 signal pins with
their layers and places, and the pin order are those of release 1.1's final
DEF, so the chip takes the level in release 1.1's place without a change
to its floorplan. Ports, timing and behaviour at the ports are those of release
1.1 (Render engine interface, Ports).

The level's views are written by ``make low_power_views`` into
``build/low_power/views``, with the file names of the table under Hand-off
views. The timing models, the parasitics, the clone list and the scan chain
lengths rest on the level's netlist, so its views must not be mixed with
those of another level. The clock insertion delay in the timing models is that
of the level's tree, and the chip balances its port registers against these
models. The scan chains also hold the 32 registers that drive the gates'
enables, so a scan test program takes the chain lengths from the level's
netlist. In shift the gates pass the clock, and the scan test rules of release
1.1 apply unchanged (see Scan).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this level (estimate)
   * - power at TT, sustained workload
     - 204.6 mW
     - about 130 mW
   * - clock pins of the 16 regfiles
     - 126.5 mW
     - about 52 mW
   * - static drop, worse rail
     - 2.32%
     - below 2.32%

The saving rests on the abstract regfile model, whose Liberty charges
1.345 pJ at every edge of both clock pins whether the regfile is accessed or
not. With a real regfile, each edge that a gate stops saves what the macro
draws at an edge without an access. About 19.1 of the 32 clock pins are gated
in an average cycle of the sustained workload, so the block saves about 56 mW
for each pJ that the macro draws at such an edge. The question for the
memory's datasheet is therefore the regfile's clock power at an edge with an
access and at an edge without one. The estimate takes 1.345 pJ for an edge
without an access, and a macro that draws little at such an edge gains little
from the gates. Sign-off adds the same memory estimates as release 1.1,
1.5 mW a register file and 2.5 mW for the table SRAM (see Figures and
estimates).

Spare cells
-----------

Release 1.4 adds ``render_engine_spare``, release 1.3 with 82 groups of 16
spare cells in its free sites (Render engine specification, Spare cells).
Every cell and net of release 1.3 keeps its place and wiring, and sign-off
holds the ports, pins, pin order, outline, placement, clock tree and netlist
against release 1.3's final DEF, with the spares and their tie nets excepted.
The chip takes release 1.4 in place of release 1.3 without a change to its
floorplan, timing budgets or power grid. Ports, timing and behaviour at the
ports are those of release 1.3.

The level's views are written by ``make spare_views`` into
``build/spare/views``, with the file names of the table under Hand-off views
and the spare list ``render_engine_spares.tsv`` beside them. The netlist holds
the spare cells, each with its inputs on its group's tie net and its outputs
open, and the spare flops are on no chain, so the scan chain lengths are those
of release 1.3. The timing models carry no arc for the spares.

.. list-table::
   :header-rows: 1

   * - column of the spare list
     - content
   * - ``group``
     - group name, ``x<column>y<row>`` for a square of the core or
       ``c<n|s><index>`` for a pair channel of the north or south bank row
   * - ``cell``, ``type``
     - instance name and master
   * - ``x_um``, ``y_um``
     - centre of the cell
   * - ``leaf_net``, ``leaf_um``
     - the group's nearest clock leaf of the free-running branch of the core
       registers, and its distance from the group's centre
   * - ``leaf_gates``
     - clock gates between that leaf and ``clk``, ``-`` for none

A metal-only change on the chip is made in the block's database of release
1.4 and handed back as the block's new views. The change lifts dont_touch from
the spares that it rewires, connects them, reroutes only its own nets in the
same way as the tie nets were routed, and sets dont_touch again. A new
register bit takes a spare flop of a group near its logic, its clock from the
leaf that the spare list names (or from a leaf of its RTL register's own
branch, behind the same gates, where that differs), and its place in a core
chain, so the chain lengths of the scan test program change with it. The
free-running leaves of the core registers stand in the south-west of the
block, so a flop used far from them needs a long clock wire, whose delay the
change must close.

Gate control bit
----------------

Release 1.5 adds ``render_engine_gate_control``, release 1.4 with one control
bit that holds the 32 bank clock gates open (Render engine specification,
Gate control bit). It is a metal-only change on release 1.4's base layers. No
cell is added, removed, moved or resized, and the ports, pins, pin order,
outline and placement are those of release 1.4. A chip built with release
1.4's base layers therefore takes release 1.5's metal, which differs from
release 1.4's in M1 (the enclosures of the V1 vias at pins), V1 to V4 and M2 to M5. Ports, timing and behaviour at
the ports are those of release 1.4, and with the bit clear the block behaves
exactly as release 1.4.

Control register
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bit
     - effect of a write
   * - 0x01
     - ``CONTROL``
     - 0
     - 1 clears the four counters, 0 does nothing
   * - 0x01
     - ``CONTROL``
     - 1, ``gates_open``
     - loaded at every write, 1 holds the bank clock gates open and 0 lets
       them gate

Every write to ``CONTROL`` loads bit 1, so software writes 2 to set the bit, 0
to clear it and 3 to clear the counters with the bit kept set. A counter clear
written as 1 alone clears the bit. The register reads 0, so software keeps its
own copy of the bit. A core reset clears the bit, and a ring reset alone keeps
it, so software writes it again after every core reset if it wants it set. A
scan test ends with a core reset, which clears the bit as well. A write may
come at any time, during traffic as well. The gates follow it from the next
clock edge, and no access loses its edge (Render engine interface, Registers
and Ordering and collisions).

Scan chains
~~~~~~~~~~~

The bit's flop is stitched into the core chain nearest to it, which grows by
one flop. That chain, chain 2, has
554 flops in place of
553, and its output is
no longer inverted (an even number of flops). The flop has
only ``QN``, so every value that passes it in shift is inverted once more.
The values loaded into the flops behind it and those unloaded from the flops
ahead of it change polarity against release 1.4, and a scan test program takes
its patterns for that chain from release 1.5's netlist. The other chains keep
release 1.4's lengths, traced in release 1.4's hand-off netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each chain in release 1.4
     - output
   * - 0 to 13
     - ``clk``
     - 553
     - inverted
   * - 14
     - ``clk``
     - 554
     - not inverted
   * - 15
     - ``ring_clk``
     - 647
     - inverted

In shift ``scan_en`` holds every bank clock gate open whatever the bit holds,
and the scan test rules of release 1.1 apply unchanged (see Scan).

Views
~~~~~

The level's views are written by ``make gate_control_views`` into
``build/gate_control/views``, with the file names of release 1.4's views and
two lists beside them. The spare list ``render_engine_spares.tsv`` has release
1.4's columns and marks each used spare. The change list names each used spare
with its RTL term and the nets on its pins, and each changed net with the pins
that it gained and lost. The timing models, the parasitics and the scan chain
lengths rest on the level's netlist, so its views must not be mixed with those
of release 1.4. The bit has no port and adds no arc to the timing models.

Power with the bit set
~~~~~~~~~~~~~~~~~~~~~~

The level is signed off with the bit clear, on the sustained workload with
seed 14, and draws 128.67 mW with a drop of 1.35%, as release 1.4. With the
bit set, the regfile clock pins draw what they drew in release 1.1. A
sign-off power run with seed 12, whose counter clear sets the bit, measures
that state.

.. list-table::
   :header-rows: 1

   * - figure
     - bit clear
     - bit set
   * - power at TT, sustained workload
     - 128.67 mW
     - 204.81 mW (release 1.1: 204.6 mW)
   * - static drop, worse rail
     - 1.35%
     - 2.05%
   * - idle standard-cell power against full load
     - 3.49%
     - 3.46%

A chip whose software sets the bit must allow for the higher power in its
budget and grid. While the engine is idle the root clock gate stops the
regfile clocks in either state. The figures rest on the abstract regfile
model, as release 1.3's saving does (see Bank clock gates).
