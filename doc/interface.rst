Render engine interface
=======================

The render engine has two clock domains. The core domain runs on ``clk``
(680 ps) and holds the rendering pipeline, the tile buffers, the table store
and the core registers. It takes edge records from the database decompressor
on a 128-bit AXI4-Stream and returns finished tile pairs to the comparator on a
256-bit AXI4-Stream. The ring domain runs on ``ring_clk`` (10 ns, asynchronous
to ``clk``) and holds the engine's node on the register ring, which joins the
eight engines of the rendering ASIC to one ring master. Requests for core
registers cross between the domains by a four-phase request and acknowledge
handshake with held data. The function behind the ports is given in the Render
engine specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 11 14 42

   * - port
     - width
     - direction
     - clock
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - 680 ps period
     - core clock
   * - ``rst_n``
     - 1
     - in
     - none
     - 680 ps bound
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - 10 ns period
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - none
     - 680 ps bound
     - ring reset, active low
   * - ``edge_tdata``
     - 128
     - in
     - ``clk``
     - 250 ps in
     - edge record (Render engine specification, Edge record)
   * - ``edge_tvalid``
     - 1
     - in
     - ``clk``
     - 250 ps in
     - a record is offered
   * - ``edge_tlast``
     - 1
     - in
     - ``clk``
     - 250 ps in
     - the record is the last of its tile
   * - ``edge_tready``
     - 1
     - out
     - ``clk``
     - 250 ps out
     - the engine takes the record
   * - ``tile_tdata``
     - 256
     - out
     - ``clk``
     - 270 ps out
     - 16 pixel heights, pixel ``j`` in bits ``16j + 15`` to ``16j``
   * - ``tile_tvalid``
     - 1
     - out
     - ``clk``
     - 270 ps out
     - a beat is offered
   * - ``tile_tlast``
     - 1
     - out
     - ``clk``
     - 270 ps out
     - last beat of a layer (beats 127 and 255 of a pair)
   * - ``tile_tuser``
     - 1
     - out
     - ``clk``
     - 270 ps out
     - layer of the beat (0 chrome, 1 quartz)
   * - ``tile_tready``
     - 1
     - in
     - ``clk``
     - 270 ps in
     - the comparator takes the beat
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - 5 ns in
     - a ring word arrives
   * - ``ring_in_data``
     - 48
     - in
     - ``ring_clk``
     - 5 ns in
     - arriving ring word
   * - ``ring_node_id``
     - 3
     - in
     - ``ring_clk``
     - 5 ns in
     - engine number, a strap held constant while the ring runs
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - 5 ns out
     - a ring word leaves
   * - ``ring_out_data``
     - 48
     - out
     - ``ring_clk``
     - 5 ns out
     - leaving ring word
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - 340 ps in
     - scan shift enable, held low in operation. While it is high no macro
       is read or written.
   * - ``scan_in``
     - 16
     - in
     - ``clk``, bit 15 ``ring_clk``
     - 340 ps in, bit 15 5 ns
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``, bit 15 ``ring_clk``
     - 340 ps out, bit 15 5 ns
     - scan chain outputs

An input delay is the time after a clock edge at which the input settles. An
output delay is the time that the receiver needs ahead of the next edge. Both
count from the mean clock arrival at the block's registers, and every minimum
delay is zero. The resets are asynchronous and are bounded to one core period
instead of timed. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output drives 5 fF. In scan shift (mode ``shift``) both clocks run at 10 ns,
``scan_en`` is high, and every port has 5 ns of input and output delay. The
rules of a scan test are given under Scan test.

The 1.6 GHz grade of release 1.2 (``render_engine_fast``) has the same ports,
protocols, registers and latency in cycles. Only the clock differs. ``clk``
has a period of 625 ps, and the entries that follow the period change with
it, so the resets are bounded to 625 ps and ``scan_en``, ``scan_in[14:0]`` and
``scan_out[14:0]`` have 312.5 ps. The edge, tile and ring budgets are the same
in absolute time. The settling bounds of the ring crossing under Node
behaviour are given for a core clock of 680 ps, and the faster clock does not
lengthen them.

The bank clock gates level of release 1.3 (``render_engine_low_power``) has
the ports, timing and behaviour of release 1.1. Inside it, each clock pin of
the 16 banks passes only the edges at which that port reads or writes (Render
engine specification, Bank clock gates). While its read clock is stopped, a
bank holds the data of its last read at its outputs. The engine uses a bank's
read data only in the cycle after a read, so this shows at no port.

Release 1.4 (``render_engine_spare``) adds spare cells inside release 1.3 and
changes nothing at the ports. The gate control level of release 1.5
(``render_engine_gate_control``) has the ports and timing of release 1.4 and
one more register bit, ``CONTROL`` bit 1, that holds the bank clock gates
open (see Registers). With the bit clear it behaves as release 1.4.

Edge stream
-----------

The edge stream follows AXI4-Stream. A record is transferred at a rising edge
of ``clk`` at which ``edge_tvalid`` and ``edge_tready`` are both high. Bits 87
to 109 of a record carry its band (Render engine specification, Edge record),
and bits 110 to 127 are ignored. The source must keep bit 87 clear unless it
means a band, and a generator that fills reserved bits with random values must
keep to bits 110 to 127. ``edge_tlast`` marks the last record of a tile,
so a tile is every record up to and including one with ``edge_tlast``. A tile
holds one record or more. A tile whose records touch no pixel still returns as
a tile pair of zeros.

Once the source raises ``edge_tvalid``, it must hold it high, with
``edge_tdata`` and ``edge_tlast`` unchanged, until the record is transferred.
The engine takes every record exactly once and renders records in the order of
transfer.

``edge_tready`` is high while the root clock gate is open and the skid buffer
has room. While the engine is idle the gate is closed and ``edge_tready`` is
low, except while a table commit is written. It rises in the cycle after
``edge_tvalid`` rises, so the first record after an idle period is transferred
at the second clock edge after it is offered. ``edge_tready`` falls when the
skid buffer and the four-entry FIFO behind it are full, and it is low during a
core reset and the bank clear that follows. No transfer rate is promised at
the port. The engine issues one segment a cycle and starts an edge at most
every four cycles, so the rate follows the sizes of the edges' bands.

Tile stream
-----------

The tile stream follows AXI4-Stream. A beat is transferred at a rising edge of
``clk`` at which ``tile_tvalid`` and ``tile_tready`` are both high. Every tile
of the edge stream returns as one tile pair of 256 beats, in the order of the
tiles. The chrome layer comes first (``tile_tuser`` low) and the quartz layer
second (``tile_tuser`` high). Beat ``k`` of a layer, from 0 to 127, carries
pixels ``16*(k mod 4)`` to ``16*(k mod 4) + 15`` of row ``k div 4``, each a
signed 4.12 height. ``tile_tlast`` is high on beat 127 of each layer.

Once ``tile_tvalid`` is high, it stays high, with ``tile_tdata``,
``tile_tlast`` and ``tile_tuser`` unchanged, until the beat is transferred. A
core reset is the one exception and lowers ``tile_tvalid`` at once. The
comparator may hold ``tile_tready`` low for any time. The drain then stops,
rendering goes on until both buffers hold finished tiles, and ``edge_tready``
falls after that.

Register ring
-------------

Words pass from node to node, one node a ring cycle, with no backpressure. At
every rising edge of ``ring_clk`` at which ``ring_in_valid`` is high, the node
takes the word on ``ring_in_data``. What the node sends leaves on
``ring_out_valid`` and ``ring_out_data``, in the next cycle or later as given
under Node behaviour.

Ring word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - values
   * - 47:45
     - node
     - engine number, compared with ``ring_node_id``
   * - 44
     - response
     - 0 request, 1 response
   * - 43:42
     - op
     - 00 read, 01 write, 10 and 11 reserved
   * - 41:40
     - status
     - in a response: 00 done, 01 refused, 10 aborted, 11 bad address or op
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - Write data in a request. A response carries the read data of a read
       done with status 00, and otherwise the request's own data.

A response keeps the node, op and address of its request. The status field
of a request is ignored.

Node behaviour
~~~~~~~~~~~~~~

The first row that matches an arriving word applies.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - arriving word
     - outcome
   * - a response, for any node
     - Forwarded unchanged in the next cycle.
   * - a request for another node
     - Forwarded unchanged in the next cycle.
   * - a request for this node while a request is in the crossing, or while
       the crossing settles after an aborted request or a ring reset
     - Not executed. A response with status 10 leaves in the next cycle.
   * - a request with op 10 or 11
     - Not executed. A response with status 11 leaves in the next cycle.
   * - a request for a ring register (0x40 to 0x4F)
     - Executed. A response with status 00 leaves in the next cycle.
   * - a request for a core register (0x00 to 0x3F) during a core reset or
       the bank clear
     - Not executed. A response with status 10 leaves in the next cycle,
       from the fourth ring edge after ``rst_n`` falls. A request taken
       earlier is answered with status 10 from the crossing, within 8 ring
       cycles.
   * - a request for a core register (0x00 to 0x3F)
     - Passed to the core domain through the crossing. No word leaves in the
       next cycle, and the response follows later.
   * - a request for any other address (0x50 to 0xFF)
     - Not executed. A response with status 11 leaves in the next cycle.

A core register request is executed once in the core domain. Its response
leaves in the first cycle after the core has answered in which no forwarded
word or other response takes the output. With the core clock running, that is
within 8 ring cycles of the request, and a request aborted by a core reset is
answered with status 10 within the same bound. The crossing settles for up to
four ring cycles after a request aborted by a core reset, and after a ring
reset ends. These bounds and those of the table above hold with the core
clock at 680 ps.

The crossing's behaviour at a reset holds with a core period of up to 9 ns.
A ring reset can cut a request just after the core's request synchronizer
has sampled it, and the core half marks itself busy two core edges after
that sample. The ring half acts on its first sample of the core's idle flag,
taken two ring cycles after the cut at the earliest, whatever the reset's
width. Two core periods, the two crossing paths of up to 680 ps each, the
200 ps uncertainty of ``ring_clk`` and the synchronizer flop's setup must fit
into those 20 ns, which leaves over 9 ns. With a slower core clock nothing is
promised: a ring reset can leave the core half writing a dropped commit from
the staging registers while the ring half takes new staging writes and
requests.

Ring master
~~~~~~~~~~~

The ring master keeps at most one request outstanding on the whole ring. Every
request, writes included, returns to the master as a response, and the master
sends its next request only after that response has arrived. A request for a
node that is not on the ring returns to the master unchanged, still marked as
a request. The master must not send while the ring is in reset. A ring reset
also resets the master, which then has no request outstanding. A dropped
request may be sent again.

Under this rule a node never sees a second request while its crossing is busy,
so status 10 for a busy node is a protection only. Status 10 still arises at a
core reset, during the bank clear and while the crossing settles. A request
answered with status 10 had no effect, except for the case of a core reset
given under Ordering and collisions, and it can be sent again.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 40 16

   * - address
     - name
     - access
     - domain
     - fields
     - reset value
   * - 0x00
     - ``STATUS``
     - read
     - core
     - bit 0 busy: an edge taken at the edge port and not yet issued, a
       segment or marker in flight, a buffer full or draining, or a beat
       held at the tile port. Bit 1 reads 0, since a read during the bank
       clear is answered with status 10. Bits 3:2 buffer 0 state and bits
       5:4 buffer 1 state (0 clear, 1 rendering, 2 full, 3 draining). Bits
       31:6 read 0.
     - 0x00000000 after the bank clear
   * - 0x01
     - ``CONTROL``
     - write
     - core
     - bit 0: writing 1 clears the four counters. Bit 1 ``gates_open``, in
       release 1.5 only: loaded by every write, and while it is 1 the bank
       clock gates pass every edge. Other bits are ignored.
     - reads 0, bit 1 cleared by a core reset
   * - 0x02
     - ``BUSY_CYCLES``
     - read
     - core
     - core cycles with ``STATUS`` bit 0 set
     - 0
   * - 0x03
     - ``SEGMENTS``
     - read
     - core
     - segments issued, tile-end markers not counted
     - 0
   * - 0x04
     - ``EDGES``
     - read
     - core
     - records transferred at the edge port
     - 0
   * - 0x05
     - ``TILES``
     - read
     - core
     - tile pairs whose last beat was transferred at the tile port
     - 0
   * - 0x08
     - ``TABLE_COMMIT``
     - write
     - core
     - bits 5:0 angle. Writes the 16 staged entries as the row of that angle.
       Other bits are ignored.
     - reads 0
   * - 0x40 + ``j``
     - ``TABLE_STAGE_j``, ``j`` from 0 to 15
     - read and write
     - ring
     - bits 15:0 value and bits 31:16 slope of entry ``j``
     - none

A write to a read-only register, and any access to an address not listed,
is answered with status 11 and has no effect. A read of a write-only register
returns 0 with status 00. The counters are 32 bits wide and wrap. A counter is
read at one core clock edge, so its 32 bits belong together. Whether an event
within a cycle of a counter clear is counted is free.

In release 1.5 every write to ``CONTROL`` loads bit 1 from its data, so a
counter clear written as 1 alone also clears ``gates_open``. ``CONTROL`` reads
0, so software keeps its own copy of the bit and writes 3 to clear the counters
with the bit kept set. The bit takes the written value at the core clock edge
that executes the write, before the response leaves the node. With it set,
each of the 32 regfile clock pins takes every edge of the root clock gate's
output, as in release 1.1, and the block draws about the power of release 1.1
(Render engine specification, Gate control bit). The root gate still closes
while the engine is idle. The bit changes no port, protocol or latency. Before
release 1.5 bit 1 is ignored.

``TABLE_COMMIT`` is answered with status 00 when the row was written and with
status 01 when it was refused. The staging registers have no reset. They keep
their contents across both resets and are unknown after power-up and after a
scan test, which shifts them. The table SRAM is not reset either, so every
angle that an edge uses must be committed after power-up. A scan test that
keeps the rules under Scan test leaves the table unchanged. The table cannot
be read back over the ring.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each reset input is held low for at least
four cycles of ``ring_clk``. A domain leaves reset at the second or third
rising edge of its clock after its reset input rises. ``edge_tready``,
``tile_tvalid`` and ``ring_out_valid`` are gated by the synchronizer output,
which falls as soon as the reset input falls, so no port completes a transfer
at a clock edge while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port or state
     - core reset alone (``rst_n``)
     - ring reset alone (``ring_rst_n``)
   * - ``edge_tready``
     - low from the fall of ``rst_n`` until the bank clear has finished
     - unaffected
   * - edge records
     - None are taken. The decompressor shares the core reset.
     - unaffected
   * - ``tile_tvalid``
     - Low from the fall of ``rst_n``. The tile pair in progress and any
       finished tile waiting to drain are dropped.
     - unaffected
   * - ``ring_in_valid``, ``ring_in_data``
     - Words are forwarded and ring registers served as usual. Core register
       requests are answered with status 10.
     - words dropped until the domain leaves reset, including words for other
       nodes
   * - ``ring_out_valid``, ``ring_out_data``
     - as usual
     - ``ring_out_valid`` is low from the fall of ``ring_rst_n``. Words in the
       node and a waiting response are lost.
   * - core registers
     - ``STATUS`` and the counters reset
     - unaffected
   * - ``CONTROL`` bit 1 (release 1.5)
     - cleared at the first edge of ``clk`` after ``rst_n`` falls
     - kept. A write that the reset drops in the crossing may still have
       loaded it.
   * - ``TABLE_STAGE_j`` and the table
     - kept, except a row whose commit the reset cuts
     - kept
   * - table SRAM and banks
     - neither read nor written from the fall of ``rst_n`` until the domain
       leaves reset
     - unaffected
   * - request in the crossing
     - answered with status 10, unless the core answered it before the reset
     - dropped, with no response

After a core reset the engine writes zero to all 128 addresses of all 16 banks
(128 cycles), and ``edge_tready`` rises when that is done. A record can be
offered at any time and waits for ``edge_tready``. ``tile_tvalid`` rises again
with the first beat of the first tile rendered after the reset. Core register
requests are answered with status 10 until two or three ring cycles after the
bank clear has finished.

After a ring reset, a word arriving before the domain leaves reset is dropped.
For up to four ring cycles after that, while the crossing settles, a request
for this node is answered with status 10 and not executed. Other words are
forwarded from the first cycle.

When both resets are asserted together, as at power-up, each port behaves as
under its own domain's reset. The table and the staging registers then hold
unknown values.

The database decompressor and the comparator share the core reset. After it,
the decompressor starts again at the first record of the oldest tile whose
last quartz beat the comparator had not received, and the comparator discards
every beat of a tile pair whose last quartz beat it had not received.
Rendering and the tile stream therefore restart on a tile boundary at both
ends.

Scan test
---------

While ``scan_en`` is high every flop shifts, the functional ports carry no
defined value, and no macro is read or written. No ring request, edge record
or tile beat is exchanged in that state. Release 1.0 does not hold the macros,
and a scan test there writes random words into the table and the banks.

A scan test program keeps the following rules, which the engine does not
check. Under them the table keeps its rows through the test.

- ``scan_en`` rises only with the ring idle, with no request outstanding on
  it, and the engine idle, with no record offered at the edge port and
  ``STATUS`` bits 0 and 1 clear. A ``TABLE_COMMIT`` still outstanding when
  ``scan_en`` rises leaves its row undefined (see Ordering and collisions).
- Capture runs with ``scan_en`` low and the core out of reset, so the macros
  are not held during it. A test that must keep the table uses one capture
  pulse of ``clk`` for each load, and every load puts zero into the registers
  listed below.
- At the end of the test ``rst_n`` is asserted before ``scan_en`` falls and
  stays asserted until ``scan_en`` is low. ``clk`` then runs through the
  release of the core reset, which ends at the second or third rising edge
  after ``rst_n`` rises. ``ring_rst_n`` is applied as well.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - register, loaded with zero
     - role
   * - ``u_table.sram_enable``
     - drives ``ce_in`` of the table SRAM
   * - ``u_table.sram_write``
     - drives ``we_in`` of the table SRAM
   * - ``u_table.commit_active``
     - an accepted commit still has words to write
   * - ``u_table.commit_seen``
     - the table store has answered the commit request
   * - ``u_registers.table_commit_valid``
     - commit request from the core registers to the table store
   * - ``u_registers.commit_step``
     - commit sequence of the core registers, which raises
       ``u_registers.table_commit_valid`` from step 2

At the capture edge the table SRAM sees ``ce_in`` from ``u_table.sram_enable``,
so with that register at zero it is neither read nor written, whatever the
rest of the load holds. The capture can set the enable again, but the next
clock edge comes after ``scan_en`` has risen, or during the core reset at the
end of the test, and the hold covers both. The other registers at zero let no
commit be accepted or continue at the capture, so ``u_table.sram_write`` stays
zero. An edge that comes before the rise of ``scan_en`` has reached the
gates, or a second capture pulse, can then at most read the table. With a
commit request or an active commit loaded, a second pulse could write a word.

After the test the table holds the rows it held before, the bank clear that
follows the core reset has zeroed the banks, and the core registers hold their
reset values. The staging registers hold shifted values, so a row is staged
again before it is committed.

In release 1.5 the flop of ``CONTROL`` bit 1 is on a core chain. It holds a
shifted value from the test until the core reset at its end clears it. While
``scan_en`` is high every bank clock gate is open whatever the bit holds.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - where requests meet
     - outcome
   * - segments of overlapping edges on one bank word (same buffer, layer,
       bank and address) within three cycles
     - The later segment adds to the sum of the earlier one, which is
       forwarded to it. Each pixel ends as the saturating sum of the edges'
       values in the order the records were transferred, as the model
       computes it.
   * - segments of different buffers or layers on one bank and address
     - They are never forwarded to each other.
   * - a bank read and a bank write of one address in one cycle
     - The write's sum is forwarded to the read, so nothing is assumed of
       the data that the macro returns.
   * - ``TABLE_COMMIT`` and row reads by edges
     - The commit is accepted only while no edge is held anywhere from the
       skid buffer to the bank write. It then writes the row's four words in
       four consecutive cycles, during which no edge starts, and is answered
       with status 00. Every edge transferred from then on, at the accepting
       edge included, uses the new row. Otherwise it is answered with status
       01 and the table is unchanged. Because the 16 entries are staged first
       and written together, no edge reads a row half old and half new.
   * - a ``TABLE_STAGE_j`` access while a commit is in the crossing
     - Answered with status 10 and not executed, so the staged entries never
       change under a commit.
   * - rendering and draining on one macro
     - Never at once. A tile renders only into a clear buffer, and the drain
       reads and zeroes only a full one, so they always use different
       macros. The drain zeroes an address in the cycle after reading it,
       while it reads the next, so its own read and write never meet on one
       address.
   * - a core register request in the crossing at a core reset
     - Answered with status 10, unless the core answered it before the reset,
       in which case its own response returns. The request may have taken
       effect before the reset. For every register but ``TABLE_COMMIT`` the
       reset leaves the same state either way. A commit cut by the reset can
       leave its row partly written, so the master must commit that angle
       again, which the kept staging registers allow.
   * - a second request for the node while one is in the crossing
     - Answered at once with status 10 in its own slot and not executed. The
       first request completes as usual.
   * - a ring reset with a request in the crossing
     - The request is dropped and no response is sent. It may already have
       taken effect in the core domain.
   * - a counter clear and a counted event in the same cycle
     - The outcome is free, as stated under Registers.
   * - a ``CONTROL`` write while the banks are accessed (release 1.5)
     - The bit changes at the clock edge that executes the write, and every
       gate follows it from the next edge. Setting it gives every regfile
       clock pin every edge from then on, and clearing it resumes gating at
       once. No access loses its edge either way, because a gate passes every
       edge that its enable asks for whatever bit 1 holds. A gate's latch is
       transparent only while its clock is low, so the change cuts no pulse
       short.
   * - ``scan_en`` rising while a ``TABLE_COMMIT`` is outstanding
     - Excluded by the rules under Scan test, and not checked by the engine.
       The commit may have written part of its row when the macros are held,
       and no response returns. The row is undefined after the test, and the
       master commits that angle again, as after a core reset that cuts a
       commit. The test shifts the staging registers, so the 16 entries are
       staged again first.
   * - the edge and tile streams after a core reset
     - The decompressor resumes at the first record of the oldest tile whose
       last quartz beat the comparator had not received, and the comparator
       discards an unfinished tile pair, since both share the core reset. The
       engine drops every tile that had not been fully sent.
