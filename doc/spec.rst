Render engine specification
===========================

The render engine turns polygon edge records into two 64x32-pixel height
tiles, one for chrome and one for etched quartz, and streams each finished
tile pair to the comparator while the next pair renders. It is one flat
block, ``render_engine``, on ASAP7, closed at 680 ps at the slow corner
(SS, 0.63 V, 100 C). Eight pixel lanes evaluate an 8-pixel row segment in
every cycle, so the engine performs eight pixel updates a cycle when the
edge stream keeps it busy.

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
   * - 127:87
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

The band is the edge's bounding box grown by the table's half-span of
8 pixels (2048) on every side, taken in whole pixels whose centres lie
inside it, and clipped to the tile::

    col_first = max(0,  (min(x0, x1) - 2048 + 127) >>> 8)
    col_last  = min(63, (max(x0, x1) + 2048 - 128) >>> 8)
    row_first = max(0,  (min(y0, y1) - 2048 + 127) >>> 8)
    row_last  = min(31, (max(y0, y1) + 2048 - 128) >>> 8)

The band is empty when ``col_first > col_last``, ``row_first > row_last``
or the edge is zero-length. Otherwise the edge covers the segments
``col_first div 8`` to ``col_last div 8`` of each row from ``row_first`` to
``row_last``. Every pixel of a covered segment is updated, including those
outside ``col_first`` to ``col_last``.

Segments
--------

A segment is one row ``y`` and one segment column ``s`` (0 to 7). Lane
``i`` (0 to 7) of the segment evaluates pixel ``x = 8s + i``. The sequencer
issues an edge's segments row by row, from ``row_first`` down to
``row_last``, and within a row from the lowest segment column to the
highest, one segment a cycle. Segments of the next edge follow without a
gap when its table row is ready.

An edge with an empty band issues nothing. If it carries ``edge_tlast``, a
tile-end marker takes one issue slot in place of a segment, so an empty
tile, or a tile whose last record misses it, still completes. The last
segment of a non-empty edge with ``edge_tlast`` carries the tile end
itself.

Pixel function
--------------

For every lane of a segment:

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
     - segment (row, column, layer, buffer, first, tile end, marker)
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
     - ``p``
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
tile end travel with the segment.

The latency of 12 stages is fixed. The requirement allows 15, set by the
accumulator's hazard window, and an RTL assertion holds every segment to
that bound.

Accumulator
-----------

Lanes 0 to 3 form lane group 0 and lanes 4 to 7 lane group 1. Pixel
``(x, y)`` lives in bank ``(x div 4) mod 4``, address ``4y + x div 16``,
field ``x mod 4`` (bits ``16*field + 15`` down to ``16*field``). A segment
therefore reads and writes one word in each group: group 0 in bank 0 or 2
and group 1 in bank 1 or 3, both at address ``4y + s div 2``.

The read is issued three cycles before the write. Its data is selected
among the eight banks that the group can address (two banks, two layers,
two buffers) and registered beside the banks. Segments still in flight
between a read and its write are forwarded. In cycle 8 the segment is
compared on buffer, layer, row and column with the three segments ahead of
it (in the read-data stage, in the add stage, and the one written at the
end of cycle 8's predecessor). In cycle 9 the newest match supplies its
sum in place of the read data. A write and a read of the same word in one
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
marker: the buffer after the one of the previous tile. It holds that first
issue until the buffer is clear, so a tile never enters a buffer that still
holds or drains an older tile. Tiles drain in the order they were
rendered.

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
cycles) and then raises ``edge_tready``. The table contents and the ring
domain are kept. A ring request caught in the crossing completes with an
error response. The decompressor and the comparator share the core reset.
After it, the decompressor resumes at the first record of a tile, and the
comparator discards a tile packet that had not reached its last beat.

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
draining, a ring request waits in the core domain, the core reset is
asserted, or the bank clear runs. ``edge_tready`` is high only while the
enable flop is set and the skid buffer has room, so the first edge after an
idle period is taken only when the ingest has its clock.

The ring clock ``ring_clk`` (10 ns) is asynchronous to ``clk``. In scan
shift (mode ``shift``) both clocks run at 10 ns, ``scan_en`` is 1 and every
clock gate passes the clock.
