Render engine specification
===========================

The render engine turns polygon edge records into two 64x32-pixel height
tiles, one for chrome and one for etched quartz, and streams each finished
tile pair to the comparator while the next pair renders. It is one flat
block, ``render_engine``, on ASAP7, closed at 680 ps at the slow corner
(SS, 0.63 V, 100 C). Twelve pixel lanes (``LANES`` = 12) evaluate a
12-pixel row segment in every cycle and update the pixels of the segment
that lie in the edge's band. Release 1.2 adds a 1.6 GHz grade of the same
design at 625 ps (see 1.6 GHz grade). Release 1.3 adds a level at 680 ps whose
banks are clocked only when they are accessed (see Bank clock gates).
Release 1.4 adds spare cells to that level (see Spare cells), and release 1.5
a control bit that holds its bank clocks open (see Gate control bit).

The ports and registers are listed in the interface description (Render
engine interface). This document gives the function bit by bit, the
pipeline, and the physical plan.

Number formats
--------------

Every quantity is a two's complement or unsigned integer with an implied
binary point.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit of one LSB
   * - coordinates ``x0``, ``y0``, ``x1``, ``y1``
     - signed 16 bits
     - 1/256 pixel
   * - distance ``d``
     - signed 16 bits
     - 1/256 pixel
   * - edge normal ``nx``, ``ny``
     - signed 1.15
     - 2^-15
   * - table value ``v``
     - unsigned 0.16
     - 2^-16
   * - table slope ``k``
     - signed 1.15
     - 2^-15 of a full-scale value per pixel
   * - depth
     - signed 4.12
     - 2^-12 height unit
   * - height (tile pixel)
     - signed 4.12
     - 2^-12 height unit

Pixel ``(x, y)`` of a tile has its centre at ``(256x + 128, 256y + 128)`` in
tile coordinates, with ``x`` from 0 to 63 and ``y`` from 0 to 31.

Two operators are used throughout. ``RND(a, n)`` divides ``a`` by 2^n and
rounds to nearest with ties away from zero::

    RND(a, n) = (a + 2^(n-1) - (a < 0 ? 1 : 0)) >>> n

where ``>>>`` is an arithmetic shift. ``SAT16(a)`` limits ``a`` to -32768
to 32767. Every product that is narrowed is narrowed with ``RND``.

Edge record
-----------

An edge record is one 128-bit beat of the edge stream.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``x0``
   * - 31:16
     - ``y0``
   * - 47:32
     - ``x1``
   * - 63:48
     - ``y1``
   * - 79:64
     - depth
   * - 85:80
     - sidewall angle (table row)
   * - 86
     - layer (0 chrome, 1 quartz)
   * - 87
     - band valid
   * - 93:88
     - band first column
   * - 99:94
     - band last column
   * - 104:100
     - band first row
   * - 109:105
     - band last row
   * - 127:110
     - reserved, ignored

``edge_tlast`` marks the last record of a tile. The edge runs from
``p0 = (x0, y0)`` to ``p1 = (x1, y1)``.

Edge ingest
-----------

Normal
~~~~~~

The unit normal is the left normal of the edge direction,
``n = (-dy, dx) / |p1 - p0|``. It is computed with a table estimate of the
reciprocal square root and one Newton step, exactly as follows.

1. ``dx = x1 - x0`` and ``dy = y1 - y0`` (17-bit signed).
2. ``s = dx*dx + dy*dy`` (34-bit unsigned). An edge with ``s = 0`` is
   zero-length and issues no segment.
3. ``e`` is the smallest integer from 0 to 16 for which
   ``m = s << 2e`` is at least 2^32. Then ``m`` lies in [2^32, 2^34).
4. ``u = m >> 18`` (16 bits, at least 2^14) and ``i = u >> 9`` (32 to 127).
5. ``r = RSQRT[i]`` with
   ``RSQRT[i] = floor(2^14 * sqrt(128 / (i + 0.5)) + 0.5)``.
6. ``a = r*r``, ``b = RND(a*u, 16)``, ``h = 3*2^28 - b`` and
   ``y = RND(r*h, 27)``. ``y`` approximates 2^24 / sqrt(u) in 18 unsigned
   bits.
7. ``dxn = dx << e`` and ``dyn = dy << e`` (18-bit signed).
8. ``nx = SAT16(RND(-dyn * y, 18))`` and ``ny = SAT16(RND(dxn * y, 18))``.

The table has 96 entries. The generator of the RTL table and the reference
model use the formula of step 5, so both hold the same constants.

Offset and distance
~~~~~~~~~~~~~~~~~~~

The offset is ``c = nx*x0 + ny*y0`` (33-bit signed, exact). The signed
distance of pixel ``(x, y)`` from the edge line is::

    d = SAT16(RND(nx*(256x + 128) + ny*(256y + 128) - c, 15))

It is positive on the side that ``n`` points to.

Influence band
~~~~~~~~~~~~~~

The band is the box of pixels that an edge updates. With the band valid bit
set, the band is the record's own box, from the first to the last column and
from the first to the last row, inclusive. With the bit clear, the band fields
are ignored and the band is the edge's bounding box grown by the table's
half-span of 8 pixels (2048) on every side, taken in whole pixels whose
centres lie inside it, and clipped to the tile::

    col_first = max(0,  (min(x0, x1) - 2048 + 127) >>> 8)
    col_last  = min(63, (max(x0, x1) + 2048 - 128) >>> 8)
    row_first = max(0,  (min(y0, y1) - 2048 + 127) >>> 8)
    row_last  = min(31, (max(y0, y1) + 2048 - 128) >>> 8)

The band fields cannot leave the tile. Either band is empty when
``col_first > col_last`` or ``row_first > row_last``, and a zero-length edge
updates nothing, band or not. The source must keep the valid bit clear unless
it means a band.

Segments
--------

A segment is one row ``y`` and one segment column ``s``. There are
64/``LANES`` segment columns, rounded up (0 to 5 at 12 lanes). Lane ``i`` (0
to ``LANES`` - 1) of segment column ``s`` evaluates pixel ``x = LANES*s + i``.
The sequencer issues the segment columns ``col_first div LANES`` to
``col_last div LANES`` of each row from ``row_first`` to ``row_last``, so every
issued segment holds at least one band pixel. It issues them row by row, from
``row_first`` down to ``row_last``, and within a row from the lowest segment
column to the highest, one segment a cycle. Segments of the next edge follow
without a gap when its table row is ready.

Each segment carries a lane mask, which is set for the lanes whose pixel lies
from ``col_first`` to ``col_last``. Lanes beyond column 63 (at 12 lanes, lanes
4 to 11 of column 5) are never set. A masked lane enters depth scaling with
``p = 0``, so its height is zero and its pixel is written back unchanged. Only
band pixels change, and the heights do not depend on ``LANES``. The mask acts
ahead of the accumulator rather than at the bank write, because the
accumulator forwards the sum of one segment to the next segment on the same
bank word before the first is written.

An edge with an empty band issues nothing. If it carries ``edge_tlast``, a
tile-end marker takes one issue slot in place of a segment, so an empty
tile, or a tile whose last record misses it, still completes. The last
segment of a non-empty edge with ``edge_tlast`` carries the tile end
itself.

Throughput
~~~~~~~~~~

Throughput is counted in band pixels updated a cycle. A band whose columns
fill whole segments gives 12 a cycle. A band that spans whole tile rows
takes six segments a row, the last of which holds four pixels, so it gives
64/6 = 10.7 a cycle. A vertical wall's band of 17 columns takes two or three
segments a row, depending on where it starts, and gives 8.5 or 5.7 a cycle.

The sustained workload is records whose bands are four whole segments each,
sent without gaps to a comparator that is always ready, over at least four
tiles. From a tile's last segment to the first segment of the next tile in
the same buffer takes about 272 cycles (tile end, drain of 256 beats and
zeroing), so each tile holds at least 272 segments for the rendering and not
the drain to set the rate. The requirement is 11.7 band pixels a cycle, 97.5%
of one full segment a cycle.

Database rules
~~~~~~~~~~~~~~

The engine checks none of the following rules. They are rules for the records
that the database sends.

- A straight wall split at a vertex is sent as pieces that repeat the whole
  wall's end points, angle, depth and band columns and differ only in their
  band rows, which share no row. The piece below the vertex owns the rows
  whose centres lie below it. Every piece then gets the same normal, offset
  and distances, so the wall renders the same whole or split. Pieces with
  their own end points do not, because the rounded normal and offset differ
  in the last bit.
- A region farther than 8 pixels from every wall is filled by a record whose
  line lies at least 2048 (8 pixels) from every band pixel on the inside, so
  every band pixel takes entry 15 at fraction 255. The fill's table row must
  give ``p = 65535`` there. ``RND(65535*depth, 16)`` equals ``depth`` for
  every 16-bit depth, so a fill adds exactly its depth. A tile wholly inside
  chrome is one fill record a layer (192 segments).
- Where the grown boxes of two walls overlap at a corner, each pixel of the
  overlap is given to exactly one record, and a wall's band is split into
  pieces where needed, so no pixel is counted twice. The choice of owner sets
  the corner's shape.

Pixel function
--------------

For every band pixel of a segment:

1. ``d`` as above.
2. ``t = min(max(d, -2048), 2047) + 2048`` (0 to 4095). The table entry is
   ``t >> 8`` (0 to 15) and the fraction is ``t & 255``.
3. ``v`` and ``k`` are the value and slope of that entry of the edge's
   angle.
4. ``p = min(max(v + RND(k*fraction, 7), 0), 65535)`` (unsigned 0.16).
5. ``h = RND(p*depth, 16)`` (signed 4.12, never outside 16 bits).
6. The pixel becomes ``SAT16(pixel + h)``.

Overlapping edges add in arrival order. Saturation makes the order matter
only where a running sum reaches a limit; the order is the edge stream's.

Table store
-----------

The table store is one 256x128 single-port SRAM holding 64 rows of 16
entries. An entry is 32 bits, value in bits 15:0 and slope in bits 31:16.
Entry ``j`` of angle ``A`` is in word ``4A + (j >> 2)``, bits
``32*(j & 3) + 31`` down to ``32*(j & 3)``.

Reading a row takes four cycles, which sets the edge rate. The row of the
next edge is read into a prefetch register while the current edge renders,
and is moved into the lanes' row register when the next edge's first
segment reaches the entry-select stage. An edge can therefore issue its
first segment four cycles after the previous edge's first segment at the
earliest.

A table row is loaded over the ring in two steps. The sixteen entries are
written into staging registers in the ring domain. A commit names the
angle, crosses to the core domain and is accepted only while the engine is
idle (no edge held in the ingest, no segment or marker in flight). An
accepted commit writes the four words of the row in four consecutive
cycles, during which no edge can start. A refused commit leaves the table
unchanged and answers with an error. A row is therefore never read half old
and half new.

While ``scan_en`` is high or the core reset is active, the SRAM is neither
read nor written. A gate beside its ``ce_in`` pin holds the pin low (see Test,
Memory hold). The table therefore keeps its rows through a scan test that
follows the rules of Render engine interface, Scan test, and need not be
loaded again afterwards. A commit still outstanding when ``scan_en`` rises is
cut like one cut by a core reset, and its row is undefined until it is
committed again. Release 1.0 has no such hold, and a scan test there writes
random words into the table.

Pipeline
--------

A segment passes twelve register stages, from the issue register to the
bank write. The clock edge that loads the issue register is cycle 0, and
the bank is written at the clock edge that ends cycle 10.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - content
   * - 0
     - issue
     - segment (row, column, lane mask, layer, buffer, first, tile end, marker)
   * - 1
     - distance 1
     - partial products of ``nx*px`` and ``ny*py``
   * - 2
     - distance 2
     - ``d``
   * - 3
     - clamp
     - table entry and fraction
   * - 4
     - select
     - ``v`` and ``k``
   * - 5
     - interpolation 1
     - ``k*fraction``, ``v``
   * - 6
     - interpolation 2
     - ``p``, zero for a masked lane
   * - 7
     - scaling 1
     - ``p*depth``; bank read address to the macros
   * - 8
     - scaling 2
     - ``h``; bank read data at the macro outputs
   * - 9
     - read data
     - selected bank word, forwarding selects
   * - 10
     - add
     - write data register, sum to the bank write port
   * - write
     - bank
     - the macro stores the word at the edge that ends cycle 10

The edge fields are held in broadcast registers, one set for each stage
that uses them. The normal and offset are loaded when the edge's first
segment is issued, the table row when it enters the clamp stage (so the row
is at the entry multiplexers during the clamp cycle), and the depth when it
enters interpolation 2. Each set is loaded from the one before it, so two
edges in the pipeline never see each other's fields. Layer, buffer and
tile end travel with the segment, and each lane's mask bit travels with it
in the lane up to interpolation 2.

The broadcast registers of the issue stage (normal, offset, depth, row and
column) and of the lane array (table row and the two depth copies) feed
every lane, across the width of the bank rows. After the first global
placement, each such register whose loads spread over more than 24 um and
whose worst path comes within a tenth of the period of failing gets up to
three copies, one for each region of its loads, each placed at the centre of
its region. A copy takes its register's D net and clock, so the latency is
unchanged, and it joins a scan chain like any other flop. A copy and its
register take the same gated clock edges, so a copy holds its register's
value from the first edge that loads both. Before that edge neither holds a
defined value, as the register has no reset. The placement writes the clone
list, which names each copy with its register and RTL signal and goes with
the hand-off views. A check traces every copy of the final netlist to its
register and to the RTL. The equivalence proof covers the netlist with each
copy merged into its register, and a second proof shows that every copy
holds its register's value once both have taken a clock edge. Scan shift loads a
copy and its register independently, so a core reset follows a scan test
before rendering, as after power-up.

The latency of 12 stages is fixed. The requirement allows 15 cycles, set by
the accumulator's hazard window. The accumulator's RTL assertion on that bound
cannot fail, because it loads ``s9_issue_cycle`` with the current cycle less a
constant in every cycle and so reports 12 stages whatever the pipeline holds.
The bound is checked by the project's latency check instead (``make latency``,
and ``make eco_latency`` and ``make fast_latency`` on the other levels). A
checker bound into the RTL simulation of the bench carries each segment's
issue cycle to its bank write and fails on any write later than 15 cycles. It
must fail on a copy of the RTL with four stages added (``make latency_bad``).
The largest latency seen over the sustained workload (1,440 writes) and the
overlap case, whose edges share words one to three segments apart (5,574
writes), is 12 cycles on every level.

Accumulator
-----------

Lanes ``4g`` to ``4g + 3`` form lane group ``g`` (0 to 2). Pixel
``(x, y)`` lives in bank ``(x div 4) mod 4``, address ``4y + x div 16``,
field ``x mod 4`` (bits ``16*field + 15`` down to ``16*field``). Group ``g``
of segment ``s`` starts at pixel ``x = 12s + 4g``, so it reads and writes
one word, in bank ``(3s + g) mod 4`` at address ``4y + (12s + 4g) div 16``.
The three groups of a segment always use three different banks, and a
segment can span two addresses. A group whose pixels all lie beyond column
63 is idle.

The read is issued three cycles before the write. Its data is selected
among the 16 banks that a group can address (four banks, two layers, two
buffers) and registered beside the banks. Segments still in flight between
a read and its write are forwarded. In cycle 8 the segment is compared on
buffer, layer, row and column with the three segments ahead of it: the one
in the read-data stage, the one in the add stage, and the one whose write
is captured at the same clock edge as this segment's read. Row and column
identify a word of each group exactly, so the comparison stands for bank
and address. In cycle 9 the newest match supplies its sum in place of the
read data. A write and a read of the same word in one
cycle are forwarded like any other pair, so nothing is assumed of the
macro in that case. Markers and empty slots never match.

Tile buffers and swap
---------------------

Each (buffer, layer) pair has four 128x64 two-port register files, 16 in
all. Write masks are tied high, since every write covers a word. Each
buffer is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - clear
     - every word is zero
     - the first segment or marker of a tile is issued to it
   * - rendering
     - receives segments
     - the tile end is written (last segment or marker)
   * - full
     - waits for the drain
     - the drain starts on it
   * - draining
     - being read and zeroed
     - the last word has been zeroed

The sequencer chooses the buffer when it issues a tile's first segment or
marker: the buffer after the one of the previous tile, buffer 0 after a
core reset. It holds that first
issue until the buffer is clear, so a tile never enters a buffer that still
holds or drains an older tile. Tiles drain in the order they were
rendered.

While ``scan_en`` is high or the core reset is active, gates beside the
``ren_in`` and ``wen_in`` pins of all 16 banks hold them low, so no bank is
read or written (see Test, Memory hold). The bank clear is not affected,
because it starts at the first edge after the core has left reset. Capture
cycles of a scan test can still write the banks, so they hold no defined data
after a test, and the bank clear that follows the core reset zeroes them as
before.

Drain
-----

The drain reads one address across the four banks of a layer, which gives
16 pixels of one row in order (bank ``j div 4``, field ``j mod 4`` for
pixel ``16*(address mod 4) + j``), and writes zero to that address in the
next cycle. A tile pair is 256 beats, chrome addresses 0 to 127 then quartz
addresses 0 to 127. ``tile_tdata`` bits ``16j + 15`` down to ``16j`` carry
pixel ``j`` of the beat, ``tile_tuser`` is the layer, and ``tile_tlast`` is
set on the last beat of each layer. A skid buffer at the output absorbs
``tile_tready`` going low, and reads stop while it is full.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Logic uses the synchronized reset
synchronously.

A core reset alone (``rst_n``) empties the ingest, sequencer, lanes,
accumulator and drain, drops the tile in progress and any tile waiting to
drain, and holds ``edge_tready`` and ``tile_tvalid`` low. When it ends, the
engine writes zero to all 128 addresses of all 16 banks in parallel (128
cycles) and then raises ``edge_tready``. No macro is read or written while the
core reset is active (see Test, Memory hold). The table contents and the ring
domain are kept. A ring request caught in the crossing completes with an error
response, unless the core answered it before the reset. The decompressor and
the comparator share the core reset. After it, the decompressor resumes at the
first record of the oldest tile whose last quartz beat the comparator had not
received, and the comparator discards a tile packet that had not reached its
last beat.

A ring reset alone (``ring_rst_n``) clears the ring node and the ring half
of the crossing, drops the words in the node and holds ``ring_out_valid``
low. Rendering continues. A register request that had already reached the
core domain may still take effect there.

``edge_tready``, ``tile_tvalid`` and ``ring_out_valid`` are gated by the
output of their domain's reset synchronizer, which falls as soon as the
reset input falls. No port therefore completes a transfer at a clock edge
while its reset is asserted.

Clocking
--------

The core clock ``clk`` (680 ps) has one root clock gate ahead of the
datapath tree, which contains the ingest FIFO and pipeline, the sequencer,
table store, lanes, accumulator, drain and the banks' clock pins. The edge
skid buffer, the gate's enable flop, the registers of the ring crossing and
the status and counter registers stay on an ungated branch balanced with
the leaves.

The enable flop is set in the cycle after any of these is true:
``edge_tvalid`` is high, the skid buffer or any later ingest stage holds an
edge, a segment, marker or drain beat is in flight, a buffer is full or
draining, a table commit waits in the core domain, the core reset is
asserted, or the bank clear runs. ``edge_tready`` is high only while the
enable flop is set and the skid buffer has room, so the first edge after an
idle period is taken only when the ingest has its clock.

The ring clock ``ring_clk`` (10 ns) is asynchronous to ``clk``. In scan
shift (mode ``shift``) both clocks run at 10 ns, ``scan_en`` is 1 and every
clock gate passes the clock.

Floorplan
---------

Data flows from west to east. Edge records enter on the west edge, the table
SRAM and the lanes take the west and middle of the core, and the tile banks
and the drain hold the east half next to the tile pins. Macro sizes and pins
come from the abstract SRAM models, so the outline and the channel figures are
estimates until real macros replace them.

Outline
~~~~~~~

The die is a rectangle 1.6 times as wide as it is high. The core lies 2.16 um
inside it on every side, and its area is set so that standard cells and
macros fill 63% of it. The flow computes the outline from the synthesized area
in this way, and the outline is frozen at RTL freeze. With the 12-lane
netlist of the trial synthesis:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 46,800 synthesized standard cells
     - 7,054
   * - 16 ``fakeregfile_128x64`` of 8.36 x 33.60 um
     - 4,494
   * - one ``fakeram_256x128`` of 16.72 x 84.00 um
     - 1,404
   * - cells and macros
     - 12,952
   * - core at 63% utilization
     - 20,559

The core height is rounded to whole rows of 0.27 um and its width to whole
sites of 0.054 um. This gives a core of 182.57 x 112.59 um (417 rows) in a die
of 186.89 x 116.91 um. The plan's first estimate of 78,000 cells of 0.16 um2
would have needed a die of 221.72 x 138.51 um. Placement aims at a density of
0.68, which leaves the rest of the free area to the clock tree, repair
buffers and scan.

Macro placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - place
   * - table SRAM
     - MY
     - 21.7 um (a tenth of the core width) from the core's west edge,
       centred vertically
   * - banks 0 and 2 of each buffer and layer (8)
     - four pairs, MY beside R0
     - a row against the core's north edge, from 109.3 um to its east edge
   * - banks 1 and 3 of each buffer and layer (8)
     - four pairs, MY beside R0
     - a row against the core's south edge, in the same columns

The SRAM has its pins on its west side in R0, so MY turns them east toward the
table store and the lanes. The strip west of it holds the edge ingest next to
the edge pins. With twelve lanes each lane group writes every bank in turn,
since group ``g`` of segment ``s`` uses bank ``(3s + g) mod 4``, so both
bank rows serve all three groups and the placer is left to spread the lanes
and the accumulator between the rows, with the broadcast registers at the
centre of the lane array. The drain and its output register stand between the
bank rows at the east edge. The ring node and the reset and clock logic stand
near the south pins in the west half.

A regfile has all 210 signal pins on its 33.6 um west side in R0. The two banks
of one buffer and layer form a pair, the west one mirrored, so that their pins
face one channel between them. A pair is 2 x 8.36 + 10.352 = 27.072 um wide,
188 times the 0.144 um pitch shared by the M3, M4 and M5 tracks, and a row
of four pairs is 108.29 um, half the core width. At the first plan's pitch of
27.02 um each pair met the tracks at another offset, and the router left
2,827 violations at the pin edges of some pairs, so the pairs stand on the
track grid. With the write masks tied
high, a bank has 144 signal pins in use (64 read data, 64 write data, two
7-bit addresses and two enables) besides its two clock pins. The banks of a
pair share their addresses and write data, so 210 nets leave a channel, or 288
if they did not share. The channel's 10.352 um mouth offers these vertical
tracks:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks
     - for signals
   * - M3
     - 0.036
     - 286
     - about 140, the rest kept for the channel's own cells
   * - M5
     - 0.048
     - 214
     - about 200 beside the power straps
   * - M7
     - 0.064
     - 160
     - about 140 beside the power straps
   * - total
     -
     -
     - about 480

The nets take 44% of them, or 60% without sharing, which leaves room for pin
access on M4 and for the tie cells of the write masks. Rows stop 1.08 um short
of every macro, so 8.14 um of rows remain in the channel. No hold cells are
planned there (see Clock tree).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span
   * - west
     - ``edge_*``
     - 131
     - M4
     - the whole edge
   * - east
     - ``tile_*``
     - 260
     - M4
     - between the bank rows, 2 um clear of each (41.4 um)
   * - south
     - ``clk``, ``rst_n``, ``ring_*``, ``scan_*``
     - 138
     - M5
     - the west half

The tile pins stand about 0.16 um apart on average. The registers of the
edge skid buffer, the drain's output and the ring node stand near their pins.

Clock tree
----------

Both clocks enter on the south edge. The core tree divides at its root into two
branches. The gated branch passes the root clock gate, an ICG cell in the
``clock_gate`` wrapper placed next to the ``clk`` pin, and feeds the ingest
FIFO and pipeline, the sequencer, the table store, the lanes, the accumulator,
the drain and the clock pins of the 17 macros. The ungated branch feeds the
edge skid buffer, the gate's enable flop, the core half of the ring crossing
and the core registers. It is balanced with the leaves of the gated branch, so
every core register sees the same insertion delay, planned at about 300 ps at
SS with clock wires on M5 to M7 (324 ps mean and 44 ps skew in the last whole sign-off
run of the routed block). The finer gates that synthesis adds for
register groups with a common enable hang below the root gate. ``ring_clk``
has a small tree of its own without a gate.

Enable path
~~~~~~~~~~~

The enable flop is launched at the leaf latency and the gate captures the
enable at the root latency, so the path has one period less the difference.
The flop stands next to the gate and the path is a wire.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 680
   * - capture edge at the root gate, root latency
     - +30
   * - launch edge at the enable flop, leaf latency
     - -300
   * - enable flop clock to output
     - -75
   * - wire to the gate
     - -10
   * - gate enable setup
     - -50
   * - setup uncertainty
     - -20
   * - 5% OCV on the 270 ps of launch branch below the root
     - -14
   * - slack
     - 241

The slack lets the leaf latency grow to about 500 ps before the gate limits
the clock.

Macro clock pins
~~~~~~~~~~~~~~~~

Every input of the 17 macros needs 50 ps of hold at every corner (abstract
model, an estimate). With the write masks tied high, 1,418 inputs are timed, 80
on each bank and 138 on the table SRAM. With the macro clock pins at the leaf
latency, each input would need about 35 ps of added delay at FF, two to five
delay cells, and the channels have no room for them. The macros' clock pins
are therefore taken off the tree before it is built and joined afterwards to a
tap one buffer level above the register leaves, about 50 ps ahead of them
(planned). At FF the advance must be at least 35 ps. There the launching
register's clock to output is about 30 ps, and the two together cover the
50 ps of hold, the 8 ps hold uncertainty and about 5 ps of OCV.

The advance also launches the macros' read data about 50 ps earlier, which the
read path of the accumulate loop gains. Addresses and write data into the
macros lose the same 50 ps and keep over 300 ps of slack.

Port registers
~~~~~~~~~~~~~~

Sign-off holds every register on a port path within 5% of the period or 30 ps
of its clock's mean arrival on ASAP7, which is 34 ps or 30 ps at 680 ps. The
tree is planned to the tighter 30 ps. These registers are the edge skid
buffer, the enable flop behind ``edge_tready``, the drain's output register
and, on ``ring_clk``, the ring node's port registers. The ungated branch is
balanced with the gated leaves for their sake.

Power grid
----------

The block is one level, so the static drop limit of 3% on each rail is its own
and counts from the feed points. Sign-off judges the drop at the typical
corner (0.7 V), which allows 21 mV on VDD and on VSS.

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
     - crosses the macros and meets their M4 supply bars
   * - M6
     - 0.288 um, every 2.7 um
     - spreads across the rows
   * - M7
     - 0.544 um, every 10.8 um
     - carries M6 up to M8, leaving M7 otherwise to signals
   * - M8
     - 2.0 um (the layer's widest), every 7.2 um
     - mesh, no signals
   * - M9
     - 2.0 um, every 7.2 um
     - mesh, no signals, and the block's supply pins

Vias join each layer to the next where straps of one net cross.

The first grid had M6 straps every 5.4 um, M7 every 21.6 um and 1.6 um M8
and M9 straps every 10.8 um. Sign-off measured 5.13% on VDD at the banks,
because the register files' Liberty gives them 8.1 mW each where the
estimate below has 1.5 mW, and sign-off adds ``power.macro_mw`` to the
Liberty's power. The current of a bank row then runs along the M6 straps to
M7 straps up to 10.8 um away. Halving the M6 and M7 pitches and widening the
mesh brought the drop to 2.35% at the same power, and the block with the
broadcast register copies reads 2.54% at 201.4 mW (runs, whole sign-off
runs). Bumps on a finer lattice did not help: 30 um and 25 um pitches left
4.4% and 4.7%.

Power estimate
~~~~~~~~~~~~~~

The block's power at the typical corner, for the sustained workload at
1.47 GHz, is estimated below. The power of the workload run replaces it at
sign-off.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - mW
   * - register clock pins
     - about 8,000 registers at 0.85 fJ a cycle
     - 10
   * - clock tree
     - about 5 pF of wire and buffer input charged a cycle, and the buffers
     - 5
   * - logic and register data
     - about 70,000 cells at 0.15 transitions a cycle and 0.8 fJ a transition
     - 15
   * - leakage
     - mostly the SLVT share
     - 0.3
   * - standard cells
     -
     - 30
   * - 16 regfiles
     - 1.5 mW each (estimate)
     - 24
   * - table SRAM
     - estimate
     - 2.5
   * - block
     -
     - 57

At 0.7 V this is 81 mA on each rail, 2.8 uA/um2 on average over the core. The
bank rows are the densest part, with 12 mW of macros in each 108 x 33.6 um row
(4.7 uA/um2), and the standard-cell area draws about 2.1 uA/um2.

Feed points
~~~~~~~~~~~

The chip's bumps are planned on a 40 um square lattice for each rail. The VSS
lattice is offset from the VDD lattice by 20 um in both directions, so
neighbouring bumps of the two rails stand 28 um apart. A bump lands on a 20 um
square. For sign-off each bump is represented by feed points on the M9 straps
of its net, one at each crossing with an M8 strap of the same net inside that
square, which gives one to four points a bump. The VDD lattice has a bump
20 um from the core's lower left corner in both directions, and the VSS
lattice has one at that corner. The block is never fed over every strap.

The drop has two parts. Current spreads from the feed points through the M8
and M9 mesh, and then descends through M7, M6, M5 and the rails to the cells
and macros. Each net's M8 and M9 straps form a sheet of
0.4 ohm/sq x 10.8 / 1.6 = 2.7 ohm/sq in each direction. The mesh was solved as
a resistor network with a node at every crossing of one net's M8 and M9
straps, 2.7 ohm between neighbours, each node drawing the current of its
10.8 x 10.8 um square at the densities above, and the feed points held at the
supply. The chip may place the block at any offset to its bump lattice, so the
lattice was moved over the block in steps of an eighth of the pitch. The
descent is worst in the bank rows:

.. list-table::
   :header-rows: 1

   * - descent
     - mV at 4.7 uA/um2
   * - M1 and M2 rails between M5 straps (5.4 um)
     - 0.1
   * - vias from the rails to M5
     - 0.3
   * - M5 between M6 straps (5.4 um)
     - 0.4
   * - vias from M5 to M6
     - 0.4
   * - M6 between M7 straps (21.6 um)
     - 2.0
   * - vias from M6 to M7
     - 0.2
   * - M7 between M8 straps (10.8 um)
     - 1.1
   * - vias from M7 to M9
     - 0.1
   * - total
     - 4.6

.. list-table::
   :header-rows: 1

   * - bump pitch for each rail
     - mesh drop at the worst offset (mV)
     - with the descent (mV)
     - of 0.7 V
   * - 40 um
     - 9.9
     - 14.5
     - 2.1%
   * - 45 um
     - 17.5
     - 22.1
     - 3.2%
   * - 50 um
     - 18.5
     - 23.1
     - 3.3%

At 40 um the worst offset leaves 6.5 mV, nearly a third of the limit, for the
error of the power estimate. Wider pitches meet the limit only at favourable
offsets, so 40 um is chosen. These drops rest on the power estimate and on the
abstract macro power, so they are estimates.

Accumulate loop budget
----------------------

The accumulate loop is split over two cycles (see Pipeline and Accumulator). In
cycle 8 the bank read data passes the 8:1 bank select into the read-data
register beside the banks. In cycle 9 the forwarding select and the 16-bit
saturating add take that word, or a forwarded sum, into the write data
register. Both paths are budgeted at SS in LVT. The macros have only a typical
view and carry a 10% derate, and every other cell and wire carries 5%.

.. list-table::
   :header-rows: 1

   * - item
     - read path (ps)
     - add path (ps)
   * - launch
     - 240, macro clock to output 218 x 1.10 (estimate)
     - 75, register clock to output
   * - wire
     - 20, up to 60 um
     - 10
   * - select
     - 95, 8:1 bank select
     - 50, forwarding select
   * - add
     -
     - 305, 16-bit saturating add
   * - setup of a scan flop
     - 25
     - 25
   * - setup uncertainty
     - 20
     - 20
   * - 5% OCV on the data path outside the macro
     - 6
     - 22
   * - 5% OCV on each clock branch below the common point
     - 10
     - 5
   * - total
     - 416
     - 512
   * - slack at 680 ps
     - 264
     - 168

The read path gains another 50 ps from the early tap of the macro clock pins.
The add path sets the clock. Its slack keeps room for the forwarding compare,
which is made a cycle earlier and stays off the path. Done in one cycle, the
loop would need about 790 ps.

Test
----

Every flop is a scan flop except the two flops of each reset synchronizer,
which need the asynchronous reset that no ASAP7 scan flop has. The flow swaps
plain flops for ``SDFH`` scan flops of the same size and threshold after the
floorplan, and stitches them by location after global placement into 16
chains on ``scan_in`` and ``scan_out``. Chains 0 to 14 hold the flops of
``clk``, each chain one column of the die, and chain 15 holds those of
``ring_clk``. No chain mixes the two clocks, so no lockup latch is needed.
Each chain runs up one half of its column and back down the other, so both of
its ends lie near the scan pins on the south edge. A chain never ends on the
first stage of a synchronizer.

ASAP7 scan flops have only ``QN``, so every flop inverts the value it shifts.
A value shifted into a chain of ``n`` flops leaves ``scan_out`` after ``n``
cycles, inverted when ``n`` is odd. The scan shift simulation flushes every
chain with this expectation.

In shift mode ``scan_en`` is high, both clocks run at 10 ns, and every clock
gate passes the clock through its test enable, which is tied to ``scan_en``.
In functional mode ``scan_en`` is held low. The ring chain holds every flop of
the ring domain, the 512 staging bits among them, so at 647 flops it is
longer than the core chains of 551 flops each (final netlist at ``d4ffeec``),
and it sets the shift time.

Memory hold
~~~~~~~~~~~

In release 1.0 the 17 macros are free during scan shift. Every clock gate
passes the clock, so the macros are clocked at 10 ns while their enables come
from flops whose values change at every shift. A shift therefore reads the
macros and writes random words into the table SRAM and the banks, and the 64
table rows are lost by any scan test.

Release 1.1 holds the macros. While ``scan_en`` is high or the core reset is
active, no macro is read or written. The top forms

::

    memory_hold = scan_en || !core_reset_n

where ``core_reset_n`` is the output of the core reset synchronizer
``u_core_reset``, and passes it to the ``hold`` input of each memory wrapper
(``table_sram`` and ``tile_bank``). A gate beside each enable pin holds the
pin low while ``hold`` is high.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - pins held
     - enable from
   * - table SRAM
     - ``u_table.u_sram.u_macro``
     - ``ce_in``
     - register ``u_table.sram_enable``
   * - banks 0 to 15
     - ``u_buffers.g_bank[m].u_bank.u_macro``
     - ``ren_in``, ``wen_in``
     - the bank's render, drain and clear selects
   * - all
     -
     - 33 pins
     -

The SRAM's ``we_in``, the addresses and the write data are not gated, since
the SRAM does nothing while ``ce_in`` is low.

The reset term is needed because the core logic resets synchronously. When
``scan_en`` falls after the last unload, ``u_table.sram_enable`` and
``u_table.sram_write`` may still hold shifted ones, and the first clock edge
would write a shifted word into the table at the same edge that clears them.
The synchronizer output falls as soon as ``rst_n`` falls. With ``rst_n``
asserted before ``scan_en`` falls, the hold stays high until the edge at which
the core leaves reset, and the registers are cleared at that edge at the
latest, since the reset also sets the root gate's enable flop.

Nothing else changes. The hold adds no flop, port or pin. With ``scan_en`` low
and the core out of reset the block behaves as release 1.0, and the scan
chains are those of release 1.0, with the same flops in the same order.

Release 1.1 is built as an ECO on the routed database of release 1.0, whose
RTL and scripts stay as they are. The RTL change is a patch applied to a copy
of the RTL. The ECO adds one gate beside each of the 33 pins and the gate that
forms the hold with its buffers, places them in free sites without moving any
cell of release 1.0, and routes again only the nets whose pins changed. A
path that a new gate leaves short of its margin is repaired by sizing or
buffering on that path. The ECO block is signed off under its own
configuration (``render_engine_eco``) with the limits of release 1.0, and its
ports, pins, outline, placement and clock tree are those of release 1.0.

In functional mode ``scan_en`` is held low by case analysis, so each enable
path gains one gate, planned at about 15 ps at SS. Addresses and write data
are not touched and keep their slack (see Macro clock pins). The path from the
core reset synchronizer through the hold to the 33 pins is a new timed path at
680 ps. The 50 ps of hold at the macro inputs gains the gate's delay. In shift
mode ``scan_en`` has the 10 ns shift cycle to reach the gates, as it has to
reach the scan flops. Both signed-off modes hold ``scan_en`` constant, so its
arrival at the gates is not timed. The slack of the 33 enable pins before and
after the ECO, the new reset path and the hold at the macro inputs are given
in the run record of the ECO (runs, memory hold ECO).

The scan shift simulation also checks the hold. It counts the macro enables
that are high at a clock edge during the flush, then asserts ``rst_n``, lowers
``scan_en``, runs the clock through the reset release and compares the table
SRAM with its contents before the test. The check must fail on the release
1.0 netlist and pass on the ECO netlist (runs, memory hold ECO). The rules
that a scan test program must keep are given in Render engine interface, Scan
test.

Sizing
------

Trial synthesis of the complete RTL set the lane count. ``LANES`` is 12,
the allowed value whose placed design comes nearest 78,000 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - registers
     - cell area (um2)
   * - 8
     - 37,756
     - 7,275
     - 11,342
   * - 12
     - 47,177
     - 8,543
     - 12,865

Each lane costs about 2,100 cells after synthesis, much less than the plan's
6,000, because the distance, interpolation and scaling products are built as
split carry-save trees and the ingest shares its multipliers over the four
cycles of an edge. Placement adds taps, scan, clock and repair buffers, so
the placed count is expected about a fifth above the synthesized one: near
45,000 at 8 lanes and 57,000 at 12. Four lanes would be further still and
could not reach the throughput goal. With 12 lanes the goal is 11.7 band
pixels a cycle. The figures are from the synthesis run recorded in the run
table.

1.6 GHz grade
-------------

The 1.6 GHz grade, ``render_engine_fast``, is the function of release 1.1 with
``clk`` at 625 ps at SS (0.63 V, 100 C). Its RTL is a copy of its own, the
released RTL with the memory hold patch of release 1.1 applied. No speed patch
was needed, so the pipeline keeps its twelve stages and the latency in cycles
is that given under Pipeline.

The grade is implemented anew from synthesis to GDS at 625 ps, with repair at
both corners. The die, the core rows and the pins with their shapes, layers and
order are read from the final DEF of release 1.1, and the block's own macro
placement puts the macros at the same places (see Floorplan). The constraints
of both modes set the core period to 625 ps and then read those of the block,
so the clock, the scan port budgets and the one-period bounds follow it.
Releases 1.0 and 1.1 keep 680 ps. The uncertainties, the OCV, the edge, tile
and ring budgets in absolute time and scan shift at 10 ns are those of the
block.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

The budgets are derived as at 680 ps, at SS with 20 ps of setup uncertainty
and 5% OCV. The add path of the accumulate loop is unchanged at 512 ps with its
setup, uncertainty and OCV (see Accumulate loop budget), so it keeps 113 ps in
LVT.

The read path is taken here with the select among 16 banks that the
accumulator has (see Accumulator). The table under Accumulate loop budget
counts an 8:1 select, which is one 2:1 level short. That level costs about
32 ps, so the read path is 449 ps and kept about 231 ps at 680 ps.

.. list-table::
   :header-rows: 1

   * - item
     - read path (ps)
   * - launch
     - 240, macro clock to output 218 x 1.10 (estimate)
   * - wire
     - 20, up to 60 um
   * - select
     - 127, 16:1 bank select, four 2:1 levels
   * - setup of a scan flop
     - 25
   * - setup uncertainty
     - 20
   * - 5% OCV on the data path outside the macro
     - 7
   * - 5% OCV on each clock branch below the common point
     - 10
   * - total
     - 449
   * - slack at 625 ps
     - 176

The early tap of the macro clock pins adds about 50 ps to the read path. Both
paths of the loop meet the period in LVT, so no SLVT is spent on them.

The other budgets follow from the period. The edge and tile budgets are fixed
in absolute time by the partners beside the block, so the block's share of the
cycle shrinks by 55 ps. Their figures below come before the uncertainty and the
OCV.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - ps
   * - slack of the root gate's enable path (see Enable path)
     - 625 + 30 - 300 - 75 - 10 - 50 - 20 - 14
     - 186
   * - edge inputs to the skid buffer, and ``edge_tready`` to its port
     - 625 - 250
     - 375
   * - tile outputs from the drain's output register, and ``tile_tready`` to
       its registers
     - 625 - 270
     - 355
   * - input and output delay of ``scan_in[14:0]``, ``scan_out[14:0]`` and
       ``scan_en`` in mode ``func``
     - 625 / 2
     - 312.5
   * - bound of the crossings and the resets
     - one core period
     - 625
   * - window of the port registers around the mean clock arrival
     - 5% of 625
     - 31

The leaf latency can grow to about 470 ps before the root gate limits the
clock. The scan port budgets leave the other 312.5 ps to the path inside the
block, and chain 15 keeps 5 ns on ``ring_clk``. The tree is still planned to
30 ps for the port registers.

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells are LVT by default. Timed at 625 ps, the routed block of release 1.0 fails
by up to 43 ps at 892 endpoints. Its worst paths run from the sequencer's
``issue_column`` into the lanes' ``distance_sum`` (the broadcast fanout into
the first distance stage), then through the Newton step of the normal and the
lanes' interpolation. SLVT goes to those paths. SLVT cells must stay at or
below 35% of the standard cells of the final block. The first routed run of
the grade had 25.1% of its 56,559 cells in SLVT.

Broadcast register copies
~~~~~~~~~~~~~~~~~~~~~~~~~

The copies of the broadcast registers, those of ``issue_column`` among them,
are planned again from the grade's own placed timing at 625 ps, by the same
placement step and rule as under Pipeline. A register whose loads spread over
more than 24 um gets copies when its worst path comes within 62.5 ps of
failing, a tenth of the new period. The copies of the grade therefore differ
from those of release 1.1, and its clone list, clone check and copy proof
belong to its own netlist.

Power
~~~~~

Power rises with the clock, by about 9% over the 204.6 mW of release 1.0, and
the static drop from 2.32% to about 2.5%, under the 3% limit (estimates).
Sign-off adds the memories' estimates scaled with the clock from 1.47 GHz,
1.63 mW a regfile and 2.72 mW for the table SRAM.

Bank clock gates
----------------

The bank clock gates level, ``render_engine_low_power``, is release 1.3. It
has the function of release 1.1 at 680 ps and draws less power. It replaces
release 1.1 in place, with the outline of 186.894 x 116.910 um and the pins,
pin layers, places and pin order of release 1.1's final DEF. Function, latency
(12 cycles), throughput and scan behaviour are those of release 1.1, and the
other requirements of this document hold unchanged.

Each of the 32 clock pins of the banks has a clock gate that passes only the
edges at which that port is accessed. The table SRAM is not gated.

Bank clock power
~~~~~~~~~~~~~~~~

Release 1.1 draws 204.6 mW at the typical corner for the sustained workload.
The macros take 160.3 mW of it and the clock pins of the 16 regfiles alone
126.5 mW. The regfile's Liberty charges 1.345 pJ at every rising and falling
edge of ``rclk`` and of ``wclk`` with no condition on the enables. A regfile
therefore draws about 7.9 mW at 1.47 GHz (2 pins x 2 edges x 1.345 pJ x
1.47 GHz = 7.91 mW) whether it is accessed or not.

The saving is estimated from the enable counts of the power window that
sign-off prices, from ``load_start_ns`` to ``load_end_ns`` of the sustained
workload (``+test=workload +seed=12``), counted in an RTL run of release 1.1
(``make low_power_edges_rtl`` gives the same counts on this level's RTL). A
segment reads and writes one word for each of its three lane groups, except
in the last column of a row, where only the group of pixels 60 to 63 lies in
the tile. A drain beat reads four banks and clears them a cycle later.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - figure
   * - cycles in the window
     -
     - 864
   * - regfile reads, render and drain
     - counted at ``ren_in``
     - 5,580
   * - regfile writes, render, drain clear and bank clear
     - counted at ``wen_in``
     - 5,576
   * - regfile clock pins enabled a cycle, on average
     - (5,580 + 5,576) / 864
     - 12.91 of 32 (40%)
   * - one regfile clock pin enabled in every cycle
     - 2 edges x 1.345 pJ x 1.47 GHz
     - 3.96 mW
   * - regfile clock pins (126.5 mW in release 1.1)
     - 12.91 x 3.96 mW
     - 51.1 mW (estimate)
   * - block
     - 204.6 - 126.5 + 51.1 mW
     - 129.2 mW (estimate)
   * - saving
     -
     - 75.4 mW (estimate)

A count that gives every segment three groups reads 13.1 pins a cycle and
130 mW. The difference is the segments of the last column.

These figures rest on the abstract regfile model and are estimates. With a
real regfile each gated edge saves what the macro draws at an edge without an
access, which its datasheet must give (Render engine integration notes, Bank
clock gates). Sign-off still adds the memories' estimates of 1.5 mW a regfile
and 2.5 mW for the table SRAM to the Liberty's power. The level's sign-off
goal holds ``power_mw`` to at most 135.6 mW, the estimate plus 5%.

The standard cells gain only the 32 gates and their 32 enable registers, so
the idle power ratio, which counts standard cells alone, stays near the 3.2%
of release 1.1. The table SRAM's clock pin draws about 4 mW, and the table is
read in most cycles under load. It therefore stays ungated, on a separate tap
of the tree behind the root gate.

Gate cell
~~~~~~~~~

Each regfile clock pin is driven by a separate gate, the wrapper
``bank_clock_gate`` with the fixed cell ``ICGx5_ASAP7_75t_L``. Its test enable
is ``scan_en``. The block's ``clock_gate`` wrapper is not used here, because
its ``ICGx1`` cell is too weak for the 25 fF pin.

.. list-table::
   :header-rows: 1

   * - cell
     - delay at SS (ps)
     - slew at the pin at SS (ps)
   * - ``ICGx1`` (``clock_gate``)
     - 186
     - 371, over the limit of 320
   * - ``ICGx5`` (``bank_clock_gate``)
     - about 52
     - about 70

The figures are taken from the library at the pin's 25 fF and a short wire.

Enable registers
~~~~~~~~~~~~~~~~

A gate captures its enable earlier than the macro by the gate's delay, and its
setup takes the place of the macro's. The worst macro enable pin of release
1.1, bank 0's read enable from the drain, keeps +64.7 ps at SS. Driven from
the same logic, a gate would leave that path about +11 ps with ``ICGx5`` and
about -136 ps with ``ICGx1``. The enable of each gate therefore comes from a
register beside its bank, so that the path to the gate is local.

``tile_buffers`` holds two such registers for each bank, ``read_clock_enable``
and ``write_clock_enable``. Each is loaded one cycle ahead with its port's
enable for the next edge, computed from the next state of the terms that form
that enable.

.. list-table::
   :header-rows: 1

   * - access
     - port
     - next state taken from
   * - render read
     - read
     - stage 6 of the lanes, which stage 7 takes next
   * - render write
     - write
     - stage 9 of the accumulator, which stage 10 takes next
   * - drain read
     - read
     - the drain's next state, which depends on ``tile_tready`` through the
       beat count
   * - drain clear
     - write
     - the drain's next state
   * - bank clear
     - write
     - the bank clear's next state

After a reset each register equals its port's enable at every edge. The
memory hold of release 1.1 (see Test, Memory hold) stays on the macro's
``ren_in`` and ``wen_in`` pins. A gate may pass an edge that the hold makes
idle, but it never stops an access. In shift the gates pass the clock through
their test enable while the hold keeps the macro enables low, as in release
1.1.

A regfile whose clock stops keeps the data of its last read at its outputs,
where the project's bank model returns unknown data after an edge without a
read. The engine uses a bank's read data only in the cycle after a read, so
neither behaviour reaches a port.

The enable path is planned at SS as follows. The register is a leaf of the
tree, and the gate's clock pin leads the leaves by the macro pin's lead of up
to 58 ps plus the gate's delay of 52 ps (see Clock taps).

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 680
   * - gate's clock ahead of the leaves, 58 + 52
     - -110
   * - enable register clock to output
     - -75
   * - wire to the gate
     - -10
   * - gate enable setup
     - -50
   * - setup uncertainty
     - -20
   * - 5% OCV on the clock branches below the root, 270 ps to the register
       and 160 ps to the gate
     - -22
   * - slack
     - 393

At FF the gate's clock leads the leaves by 21 to 29 ps plus the gate's delay
of about 25 ps. The enable changes after the register's clock to output of
about 30 ps, so the path keeps about 50 ps of hold slack after the 8 ps hold
uncertainty and about 15 ps of OCV. The library gives the gate a negative hold
requirement, which adds to it.

On the routed level the gate enables keep +156.2 ps of setup at SS (bank 15's
write gate) and +108.4 ps of hold at FF, less than planned but with wide
margins, and the 33 macro enables +64.6 ps and +37.5 ps, as in release 1.1
(``make low_power_enable_slack``, run of release 1.3).

The paths into the macro inputs keep the timing of release 1.1, since each
clock pin keeps its lead.

Clock taps
~~~~~~~~~~

A macro input needs 50 ps of hold at each corner (see Macro clock pins).
In release 1.1 the macro clock pins are taken off the tree and fed from the
level-2 buffer of the gated branch (about 140 ps) through a trunk and a sized
last buffer. The regfile clock pins then lead the register leaves by 48 to
58 ps at SS and by 21 to 29 ps at FF, and hold repair covers the rest at seven
macro inputs. Taps one buffer level above the leaves (about 258 ps) gave only
0 to 15 ps. The leads at SS are late arrivals, as the clock hook prints them.
The clock report takes the midpoint of early and late arrival, which gave 62 to
71 ps at SS in the run that chose the tree's settings, so a check compares its
figure with the same measure in release 1.1.

The block's clock hooks take every ``rclk`` and ``wclk`` pin off the tree and
hang both pins of a macro on one buffer, which would leave the gates driving
nothing. The level therefore has clock hooks of its own. They take the gates'
``CLK`` pins off the tree and feed them from early chains, each gate in place
of the last buffer. The gate is slower than that buffer, by about 60 ps against
about 30 ps at SS with its pin and wire, and the chain that release 1.1 used
(level-2 buffer, trunk and gate) left the pins only 29 to 43 ps ahead. A
chain of a bank row therefore starts on the net that feeds the level-2 buffer,
at that buffer's place (about 95 ps at SS), with a feed buffer sized to the
row's mean and a ``BUFx16f`` trunk along the row. The table SRAM keeps its
chain of release 1.1, a trunk and a sized last buffer from a level-3 buffer.

.. list-table::
   :header-rows: 1

   * - pins
     - fed from
     - lead at SS, late arrival, clock hook (ps)
     - lead at SS and FF, midpoint, clock report (ps)
   * - regfile clock pins, release 1.1
     - level-2 buffer, trunk and last buffer
     - 48 to 58
     - 54.6 to 65.1 and 14.0 to 25.0
   * - regfile clock pins, this level
     - net ahead of the level-2 buffer, feed buffer, trunk and gate
     - 49 to 65
     - 57.3 to 70.9 and 19.2 to 32.5

The figures of this level are those of the placed tree in the run of
release 1.3 (runs, Bank clock gates). The level's clock report fails if a
regfile clock pin leads the leaves by less than release 1.1's least lead by
the same measure, 54 ps at SS and 14 ps at FF, since a smaller lead asks for
hold buffers at the macro inputs, for which the channels have no room. A
project check holds that each regfile clock pin is driven by a gate that
drives no other pin.

Gate placement
~~~~~~~~~~~~~~

The gates stand in the pair channels beside their macros' clock pins, four to
a channel. A channel keeps 8.14 um of rows (see Macro placement), and an
``ICGx5`` cell is 1.188 um wide, so the four gates of a channel fit in one
row. The clock hook places them before the tree is built, in the row below
the pins, the read gate next to its macro and the write gate beyond it, then
legalises and locks them. Their enable registers follow them in the placer,
since each drives its gate alone.

Static drop
~~~~~~~~~~~

The saving lies in the bank rows, the densest part of the grid (see Power
estimate). The static drop therefore falls below the 2.32% of release 1.1
(estimate).

Verification
~~~~~~~~~~~~

The locked bench runs unchanged on the level, and release 1.1's extra bench
(``memory_hold_tb``) runs on the level's RTL. The scan shift simulation with
the memory check runs on the level's netlist, which is proved equal to the
level's RTL copy. The block's checks all apply to the level.

A gate that passes too many edges only wastes power, which no bench sees at
the ports. A gate-level run of the sustained workload therefore counts the
edges at each regfile clock pin against the accesses of that port. Every
access must have its edge, and an edge without an access is allowed only
while the memory hold is active. The count must fail on a copy with one gate
held open.

Spare cells
-----------

The spare cells level, ``render_engine_spare``, is release 1.4. It is release
1.3 with groups of spare cells in its free sites, so that a change found after
the base layers are made can be made in metal alone. A change of the size of a
control register bit, with its decode and a net to the bank rows, is the
intended case. Every cell and net of release 1.3 is kept with its place and
wiring, and the function, ports, pins, pin order, outline and every target are
those of release 1.3. The chip therefore takes release 1.4 in place of release
1.3.

Spare group
~~~~~~~~~~~

A group holds 16 LVT cells in one or a few nearby rows.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width (um)
     - use
   * - ``INVx2``
     - 2
     - 0.216
     - inversion, a polarity fix on an existing net
   * - ``BUFx4f``
     - 2
     - 0.432
     - a new net to the bank rows, or a split load
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.324
     - decode of a register bit with an enable
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - 0.324
     - a term added to an enable or a clear, with the drive of an x2 cell
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.540
     - a 2:1 mux or a two-term select in one cell
   * - ``XOR2x1``
     - 1
     - 0.648
     - a compare or a parity bit
   * - ``SDFHx1``
     - 2
     - 1.350
     - a new register bit, the design's scan flop, so that it joins a chain
   * - ``TIELOx1``
     - 1
     - 0.162
     - the group's tie net

A group is 7.83 um of row, about 2.114 um2. The mix forms the four OR
functions that a channel needs to reach its four bank gates. Every input of
the group, the flops' ``CLK``, ``SE``, ``SI`` and ``D`` included, is on the
group's tie net, which the ``TIELOx1`` drives, and every output is open. The
flops are therefore off the clock tree and out of the scan chains. A flop
whose ``CLK``, ``SE`` and ``SI`` are all on one net driven by a ``TIELO``
output is a spare by that mark, whatever its name. The floorplan check and the
scan chain trace skip a flop on no chain only by this mark.

Cells are named ``spare_<group>_<type>_<n>``, for example
``spare_x05y03_NAND2x1_1``, and the tie net ``spare_<group>_tie``. Group names
hold no underscore, so scripts find the cells by query. The cells are made
dont_touch after their inputs and supplies are connected, because a dont_touch
instance cannot be connected or disconnected.

Places
~~~~~~

The core of 182.574 x 112.590 um is cut into 12 by 8 equal squares of
15.215 x 14.074 um, so no strip at an edge is left without a square. A square
whose rows cover at least half of it, macros and their keep-outs left out,
gets one group at the free sites nearest its centre. Each of the eight pair
channels of the bank rows gets one more.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - squares with a group
     - 74 of 96
   * - channel groups
     - 8
   * - groups
     - 82
   * - spare cells
     - 1,312 (2.4% of release 1.3's 54,930)
   * - spare area
     - 173.4 um2 (0.84% of the core)
   * - placed utilization, fill and decaps left out
     - 70.9% for release 1.3's final cells, 71.7% with the spares

The 22 squares without a group lie under the table SRAM and the bank rows. A
channel's middle is too far from the cells at its mouth on the core edge, so a
channel group stands at the middle of the channel cells that no square group
reaches, in the two east channels, and at the channel's middle otherwise.

Every standard cell must lie within 20 um (Manhattan) of a group's centre. The
reach is computed from the planned places on release 1.3's final DEF before
the ECO is built, and again from the placed groups on the final DEF.

A cell of a group takes the free place nearest its group's place that holds
the four middle M2 tracks of its row clear of signal wiring (all six for a
flop) and keeps a free site to each neighbour. The input pins then keep their
access points, and the tie wires do not meet the wiring of release 1.3. Fill
and decap cells are the free sites. Sites beside a clock buffer or gate are
taken only where the next free place is more than 3 um farther away.

Wiring
~~~~~~

Only the tie nets are routed. The router moves neighbouring wires and clock
trunks wherever it reroutes, whatever their status, so the tie nets are routed
in a scratch session from the patched DEF in which every other net is held as
special wiring. Their wiring is then spliced into the patched DEF, the sites
left over are filled again, and release 1.3's dont_touch cells and nets, which
its DEF does not carry, are restored.

Timing and power
~~~~~~~~~~~~~~~~

The spares switch nothing and add leakage only. With every net of release 1.3
kept, timing changes only by the coupling of the short tie wires and by the
fill and decaps that the groups replace. This matters at the regfile clock
pins, which lead the register leaves by only a few ps over the clock report's
floors (54 ps at SS and 14 ps at FF). The level's clock report on its
extracted wires must therefore give release 1.3's figures. A path that fails
is fixed by moving the spare group that causes it, never a cell of release
1.3.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change is a level of its own, whose frozen table keeps the base layers
of release 1.4's final DEF. It lifts dont_touch from the spares that it
rewires and sets it again after. A flop that it uses takes its clock from a
leaf net of the same branch, behind the same gates, as the RTL register that
it implements. A control register bit belongs on the free-running branch of
the core registers (``u_registers``), never on a leaf behind a gate that
synthesis put on the counters, because a ring write with the engine idle
would then be lost while its response reports it done. The spare list names
each group's nearest leaf of that branch. A used flop is always stitched into
a core chain in metal, since the block is full scan.

Verification
~~~~~~~~~~~~

The locked bench and release 1.1's extra bench run on the level's RTL copy,
which is release 1.3's, and the routed netlist is proved equal to it. Every
check of release 1.3 runs on the level. Sign-off freezes the ports, pins, pin
order, outline, placement, clock tree and netlist against release 1.3's final
DEF, with the spares and their tie nets excepted, and a goal holds the
rerouted nets to the 82 new tie nets.

The spare check reads the final DEF, netlist and database. It holds the count
and mix of each group, every spare input on its group's tie net, every spare
output open, no spare on a chain or on the clock tree, dont_touch on every
spare and the reach of every standard cell. It must fail on four copies: a
spare output wired to a net, a group short of a type, a spare flop in a chain,
and the level without its east edge groups. The floorplan check and the scan
chain trace must each fail on two copies, one with an unstitched flop that is
not a spare and one with a spare flop clocked from a leaf but on no chain.

Gate control bit
----------------

The gate control level, ``render_engine_gate_control``, is release 1.5. It is
release 1.4 with one control bit, ``gates_open``, that holds the 32 bank clock
gates open. The test enable of each gate becomes ``scan_en | gates_open``.
With the bit set, every regfile clock pin sees every edge of the root clock
gate's output, as in release 1.1. With the bit clear, the block behaves
exactly as release 1.4. The bit is built from release 1.4's spare cells and
wired in metal alone on release 1.4's routed database (see Spare cells,
Metal-only changes). No cell is added, removed, moved or resized, so the
ports, pins, pin order, outline, placement and base layers are those of
release 1.4. The level's RTL copy is release 1.3's with
``eco/gates_open.patch`` applied.

What the bit holds open
~~~~~~~~~~~~~~~~~~~~~~~

The bit acts on the bank gates alone. The root clock gate still stops the
gated branch while the engine is idle (see Clocking), and the regfile clock
pins, which hang below it, stop with it. Holding the root gate open as well
would clock every register of the datapath in every idle cycle, and the idle
standard-cell power would no longer stay within 15% of full load. The bit
therefore restores release 1.1's clocking of the banks and leaves the rest of
the tree as it is. The table SRAM has no gate of its own and is not affected.

In shift ``scan_en`` holds every gate open, whatever the bit holds, as in
release 1.4.

Register
~~~~~~~~

The bit is bit 1 of the core register at 0x01, which is renamed ``CONTROL``
(Render engine interface, Registers). Bit 0 still clears the four counters
when written 1. The patch loads the bit at every write to 0x01::

    control_write = core_request && core_request_write
                    && core_request_address == CONTROL
    gates_open   <= !reset_n ? 0 : control_write ? core_request_data[1]
                                                 : gates_open

A counter clear written as 1 alone therefore clears the bit. ``reset_n`` is
the synchronized core reset, so a core reset clears the bit at its first clock
edge, and a ring reset alone keeps it. The register is write-only and reads 0.

The bit changes at an edge of the free-running branch and reaches the gates
within the cycle (see Timing of the bit). A gate's latch takes the test enable
together with the enable and is transparent only while the gate's clock is
low, so a change of the bit never cuts or adds a pulse. A write during traffic
takes effect from the next edges. A write that clears the bit resumes gating at
once. No access loses its edge in either direction, because a gate passes
every edge that its enable asks for whatever its test enable holds.

Scan
~~~~

The block is full scan, so the bit's flop is stitched in metal into the core
chain nearest to it. It goes between two flops of that chain on the same leaf.
The chain net that fed the next flop's ``SI`` now feeds the new flop's ``SI``,
the new flop's ``QN`` feeds the next flop's ``SI``, and its ``SE`` joins the
next flop's ``scan_en`` net. That chain is one flop longer. The flop has only
``QN``, so every value that passes it in shift is inverted once more. The
values loaded into the flops behind it and the values unloaded from the flops
ahead of it change polarity against release 1.4, and a flush of the chain
returns its input inverted only if its new length is odd (see Test).

.. list-table::
   :header-rows: 1

   * - chain
     - flops in release 1.4
     - flops in release 1.5
   * - chain 2
     - 553
     - 554

The other chains are unchanged. After a scan test the bit holds the value
shifted into it until the core reset that ends the test (Render engine
interface, Scan test). A 1 left there until then costs only power.

Spare cells used
~~~~~~~~~~~~~~~~

The change uses 21 spares in 11 groups. The register and its logic take six
spares of group ``x01y00``, the group nearest ``u_registers.clear_pending``.
The flop is clocked from ``clknet_leaf_12_clk``, the leaf of
``clear_pending``, which has no gate between it and ``clk``, as the rule for a
control bit requires. The decode,
request and reset terms are the nets that already feed ``clear_pending``,
since the counter clear shares the write decode with the bit.

.. list-table::
   :header-rows: 1

   * - term
     - cell
     - function
     - reason for the type
   * - write strobe, inverted
     - ``NAND2x1``
     - address 0x01 decode and the request-write term
     - the decode of a register bit with an enable
   * - write strobe
     - ``INVx2``
     - the NAND's output inverted
     - the select needs both polarities of the strobe
   * - next value
     - ``AOI22x1``
     - request data bit 1 on a write, the flop's own value otherwise
     - a 2:1 mux in one cell. Its data inputs are the inverted request data
       bit (``QN`` of ``u_crossing.request_data[1]``) and the flop's ``QN``,
       so its output is the next value in true polarity.
   * - synchronous reset
     - ``AND2x2``
     - the next value and the buffered core reset term, which is high while
       the core is out of reset and also feeds ``clear_pending``
     - a term added to a register's input
   * - register
     - ``SDFHx1``
     - stores the bit in true polarity, so ``QN`` is the inverted bit
     - the design's scan flop, so that it joins a chain
   * - ``gates_open``
     - ``INVx2``
     - ``QN`` inverted
     - a polarity fix
   * - ``gates_open`` to the bank rows
     - ``BUFx4f``, seven
     - two in ``x04y01``, one for each bank row, one more in ``x05y04`` on
       the way north, and one in each of ``cn1``, ``cn2``, ``cs1`` and
       ``cs2``, each driving the ORs of two channels
     - a new net to the bank rows
   * - test enable of a channel's gates
     - ``OR2x2``, one in each of the eight pair-channel groups (``cn0`` to
       ``cn3`` north, ``cs0`` to ``cs3`` south)
     - ``gates_open`` or one of the channel's ``scan_en`` nets, driving the
       ``SE`` pins of the channel's four gates
     - a term added to an enable, with the drive of an x2 cell

The gates are ``u_buffers.g_bank[*].u_bank.u_read_gate.u_icg`` and
``u_write_gate.u_icg``, ``ICGx5`` cells. Every input of a used spare leaves its
group's tie net. Every unused spare stays as in release 1.4, with its inputs
on its group's tie net, its outputs open and dont_touch set. The used spares
are dont_touch again after the change, and so are the 32 gates, whose mark
the change lifts for the reconnect (Design review, T1).

Changed nets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - nets
     - change
   * - the inverted strobe, the strobe, the next value before and after the
       reset, the flop's ``QN``, ``gates_open``, the buffers' outputs and the
       eight channel test enables
     - new, routed whole
   * - address 0x01 decode, request-write term, core reset term, inverted
       request data bit 1
     - each gains one spare input
   * - ``clknet_leaf_12_clk``
     - gains the flop's ``CLK``
   * - the chain net ahead of the next flop
     - loses the next flop's ``SI`` and gains the new flop's ``SI``
   * - the next flop's ``scan_en`` net
     - gains the new flop's ``SE``
   * - the ``scan_en`` nets of the eight channels
     - lose the gates' ``SE`` pins, and one of each channel's gains its
       OR's input
   * - the tie nets of the groups with used spares
     - lose the used spares' inputs

The change writes the list of used spares and the list of changed nets, which
go with the views (Render engine integration notes, Gate control bit).

Wiring and masks
~~~~~~~~~~~~~~~~

Only the changed wiring is routed, as for release 1.4's tie nets, in scratch
sessions from release 1.4's DEF in which every other net is special wiring,
and it is spliced into the patched DEF. A net that loses a pin loses only its
branch back to the junction with the rest of the net. Where that branch rose
above M5, the part above M5 stays on the net as a stub, so that the upper
masks keep their shapes, and the cut keeps the last wire below the stub's via,
at least 0.1 um long, or widens the via's enclosure to the minimum area where
the branch has no such wire. The new nets are routed whole in a first
session. In a second, each net that gains a pin is held as special wiring,
and a net of its own joins the new pin to an anchor, one of the three pins of
the net nearest the new pin, so that none of its wiring moves. The new wiring
stays on M2 to M5, with V1 to V4, and M6 and above and V5 and above stay as in
release 1.4. The channels' ``scan_en`` nets carry about 180 um of M6 and
308 um of M7, which a whole reroute would rewrite, and one of them runs beside
the north regfile clock trunk (Design review, T2 and T4).

The masks that change are those of the layers that the new wiring uses,
M1 (the enclosures of the V1 vias at pins), V1 to V4 and M2 to M5. The change adds
3.6 um of M2, 10.5 um of M3, 469.9 um of M4 and 714.3 um of M5, with 99, 116, 137 and 350 vias on V1 to V4, and trimming removes 8.8, 9.8, 23.7 and 34.4 um and 66, 58, 38 and 30 vias (runs, Control bit) of wire.

Timing of the bit
~~~~~~~~~~~~~~~~~

In ``func`` ``scan_en`` is 0, so the path from the flop through the inverter,
the buffers and an OR to a gate's ``SE`` is timed at the gate against the
gate's own clock. That clock leads the register leaves by the regfile pins'
lead of about 63 ps at SS (runs, Release 1.4 run) plus the gate's delay of
about 52 ps (see Gate cell). The budget at SS is as follows.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 680
   * - gate's clock ahead of the leaves, 63 + 52
     - -115
   * - gate test enable setup, as for the enable
     - -50
   * - setup uncertainty
     - -20
   * - 5% OCV on the clock branches below the root, 270 ps to the flop and
       160 ps to the gate
     - -22
   * - 5% OCV on the data path
     - -22
   * - left for the path
     - about 450

The 450 ps cover the flop's clock to output, the inverter, up to three
buffers, an OR and about 250 um of wire from the register group in the
south-west to the farthest channel, ``cn3``. At FF the gate's clock also leads
the flop's, so the hold check gains that lead and the whole path's delay. No
timing exception is added. The decode, request and reset terms already reach
``clear_pending``, beside the new flop, and request data bit 1 is held data of
the ring crossing, which the block's constraints already bound to one core
period.

On the routed level the ``gates_open`` path keeps
+55.3 ps (bank 2's read gate) at SS and
+203.4 ps at the gates and +47.0 ps into the register at FF. The level signs off with
+14.7 ps of setup at SS and +10.1 ps and +24.1 ps of hold at FF and SS, on release 1.4's worst paths.

Power and drop
~~~~~~~~~~~~~~

The locked testbench clears the counters with random data whose bit 0 is
set, so its writes load bit 1 at random too. In the sustained workload with
seed 12, the run that earlier releases priced, the clear sets the bit 233 ns
before the power window, and the window would run with every gate held open.
Sign-off therefore prices the level on the same workload with seed 14, the
first seed after 12 whose clear leaves the bit at 0, and it gives
128.67 mW and a drop of 1.35%. With the bit set, the regfile
clock pins draw what they drew in release 1.1, and the block returns to
release 1.1's power and drop. The estimates below come from release 1.1's
sign-off. A sign-off power run of the level with seed 12, which sets the bit,
gives 204.81 mW and a drop of 2.05% (runs, Control bit).

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - figure
   * - regfile clock pins, bit clear
     - 12.91 pins a cycle x 3.96 mW (see Bank clock power)
     - 51.1 mW
   * - regfile clock pins, bit set
     - every pin at every edge, as in release 1.1
     - 126.5 mW
   * - block, bit set
     - 128.66 - 51.1 + 126.5 = 204.1 mW, against release 1.1's 204.6 mW at
       sign-off
     - about 205 mW
   * - static drop, worse rail, bit set
     - release 1.1's 2.32% (16.2 mV) at 204.6 mW on the same grid
     - about 2.3%

The drop stays within the 3% limit in both states. The idle ratio counts
standard cells alone, and with the engine idle the root gate stops the regfile
clocks in both states. The project's idle power script measures it in both,
3.49% with the bit clear and
3.46% with it set, against at most 15%.

Verification
~~~~~~~~~~~~

The locked bench and release 1.1's extra bench run on the level's RTL copy,
and an extra bench of the level, ``gates_open_tb``, tests the bit. It sets the
bit with the engine idle and runs the sustained workload, in which every
regfile clock pin must toggle at every edge of the root gate's output and the
tiles must be bit-exact. It clears the bit and checks that gating resumes. It
writes the bit both ways in mid-traffic, where no access may lose its edge. It
applies a core reset alone and a ring reset alone in mid-traffic, each
followed by a write in the first cycle after the reset, and it clears the
counters with bit 1 set. Each case must fail on a mutant of the patch that
breaks it, and every mutant of the patch's lines must be killed by a bench.

A gate-level run of the sustained workload with idle cycles counts the edges
at the regfile clock pins of the final netlist in both states. With the bit
clear, release 1.3's rule holds. With the bit set by a ring write, every pin
has an edge at every edge of the root gate's output and none while the root
gate is closed. The count runs against the root gate's output, not ``clk``,
which runs on while the engine is idle (Design review, T3). It must fail on a
copy with one channel's OR left out, at that channel's four pins alone. The
count gives
5,580 read and 5,576 write edges for as many accesses in the load window (12.91 pins a cycle) and no fault over 20,928 accesses
with the bit clear and
13,824 edges at each of the read and the write pins in the load window (32.00 pins a cycle) and 1,735 root gate edges at every pin, none missed
with it set.

The routed netlist is proved equal to the level's RTL copy, the flop's clock
source among the items compared. The chain trace holds the flop on its chain
and must fail on a copy whose flop keeps its scan input on the tie net, and
the scan shift simulation flushes every chain at its new length. The spare
check takes the list of used spares and holds each used cell connected as
listed, and every other spare as in release 1.4. The clock report on extracted
wires holds the regfile clock pins to their floors (54 ps at SS and 14 ps at
FF) and every other line to release 1.4's within 0.5 ps, except the sinks of
``clknet_leaf_12_clk``, which gained the flop. It lists every line that moves
by more than 0.5 ps, and its largest change is
0.3 ps (the regfile pins' least lead falls from 63.0 to 62.7 ps at SS and from 23.4 to 23.3 ps at FF), while the 13 other sinks of the leaf arrive 3.5 to 3.8 ps later at SS and 1.6 to 1.9 ps at FF. The dont_touch
instances of the final database must be release 1.4's and the used spares,
and nothing else. Sign-off's frozen check holds the base layers and the layers
that the change must leave alone to release 1.4's final DEF.

These tests also cover those that release 1.4 left to the first metal-only
change (Design review, S3): a ring write to the new bit with the engine idle,
the proof's clock sources and a chain trace that holds the used flop.
