Design review
=============

Before design work the plan of the render engine was checked against the
requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Findings R1 to R12 come from that
check and cases N1 to N5 from a later reading of the plan. Findings A1 to A5
come from a reading of the record bands and lane masks that mend N1. Findings
E1 to E3 come from a reading of the memory hold that release 1.1 adds to the
released design as an ECO. Findings F1 to F5 come from a reading of the
1.6 GHz grade of release 1.2 against its budgets, findings H1 to H4 from a
reading of the bank clock gates of release 1.3, findings S1 to S6 from a
reading of the spare cells of release 1.4, and findings T1 to T4 from a
reading of the control bit of release 1.5, which holds the bank clock gates
open. Findings G1 to G5 belong to a derivative that was withdrawn and are kept
as lessons (see Withdrawn derivative). A finding of high severity makes the
block fail its function or a target in normal use. One of medium severity does
so only at a mode change, a reset or a rare input. One of low severity
misstates a figure without making the block fail.

The run column names the testbench or flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 7 28 18 6

   * - id
     - failing case
     - severity
     - status
     - fix, or reason for none
     - test
     - run
   * - R1
     - With one set of broadcast registers, a chrome edge issues its last
       segment in cycle ``t`` and a quartz edge loads the registers in
       ``t+1``. The chrome segment then takes the quartz row at ``t+3`` and
       the quartz depth at ``t+7`` and is added into the quartz tile.
       Holding the next edge until the pipeline drains costs about ten
       cycles an edge.
     - high
     - fixed
     - Each stage that uses edge fields has its own broadcast registers,
       loaded from the previous set when the edge's first segment enters it.
       Layer and buffer travel with the segment, and a prefetch register
       holds the next row.
     - back-to-back edges of different layer, angle and depth, with one- and
       two-segment bands, bit-exact against the model
     - |run-R1|
   * - R2
     - An edge adds 0x1000 to pixel (0, 0) and ``rst_n`` pulses. The next
       tile starts from the stale word and drains 0x1200 where the model
       gives 0x0200. From an all-ones power-up every untouched pixel drains
       0xFFFF. The installed regfile model is single-port and ORs writes, so
       it hides the fault.
     - high
     - fixed
     - After every core reset all 16 banks are written with zero at all 128
       addresses (128 cycles) before ``edge_tready`` rises. The project has
       its own two-port bank model.
     - core reset in mid-render followed by a checked tile, and gate-level
       runs from all ones
     - |run-R2|
   * - R3
     - Forwarding compared bank and address only, so a chrome segment at
       address 125 forwarded its sum into a quartz segment at the same bank
       and address. A read and a write of one address in one cycle could also
       return the old word while the write data register already held the
       next sum.
     - high
     - fixed
     - Buffer, layer, bank and address are compared over the three segments
       between read and write, the newest match is forwarded, and a read and
       write of one address in one cycle are forwarded like any other pair.
     - overlaps at gaps of 1, 2 and 3 cycles, on the same and different
       layers and across a tile boundary, with a bank model that returns
       unknown data on a same-address read and write
     - |run-R3|
   * - R4
     - A blank tile arrives as one zero-length record with ``edge_tlast``. It
       issues no segment, so no tile end is written, the buffers never swap
       and the comparator receives one tile pair too few.
     - medium
     - fixed
     - A tile-end marker takes an issue slot in place of a segment.
     - an empty tile, and a tile whose last record misses it, between normal
       tiles, expecting 256 beats for every tile pair
     - |run-R4|
   * - R5
     - An edge reads table words 20 to 23 while a ring write to word 22
       reaches the port at cycle ``c+1`` or ``c+2``, depending on the clock
       phase, so the row mixes two table versions.
     - medium
     - fixed
     - Table commits are accepted only while the engine is idle, and
       otherwise refused with status 01 and no change.
     - commits while busy (status 01, table unchanged) and while idle
       (applied), against the model
     - |run-R5|
   * - R6
     - Idle, with the root gate closed and ``edge_tready`` high, record R0 is
       transferred at edge ``T``, but the ingest gets its first clock edge at
       ``T+1`` and R0 is lost.
     - high
     - fixed
     - ``edge_tvalid`` opens the gate, ``edge_tready`` requires the gate's
       enable flop, and the skid buffer is on the ungated branch.
     - 50 idle cycles with both tiles drained, then a one-edge tile
     - |run-R6|
   * - R7
     - The enable flop clears at the first edge of a reset, so the flops
       behind the gate see no edge during the reset and leave it unknown in
       four-state simulation and random in gate-level runs.
     - high
     - fixed
     - The core reset and the bank clear are enable terms of the root gate.
     - four-state run with no control output unknown after reset, gate-level
       runs from random starts, and ``rst_n`` at random phases in mid-traffic
     - |run-R7|
   * - R8
     - With the clamp at -2048 to +2048, a distance of +2048 selects entry 16
       with fraction 0, which a 4-bit select wraps to entry 0. The band
       corners of a 45-degree edge lie 11.3 pixels from its line and always
       clamp.
     - high
     - fixed
     - The clamp is -2048 to +2047.
     - lane cases at distances -32768, -2048, -1, 0, 2047, 2048 and 32767,
       and a 45-degree edge, against the model
     - |run-R8|
   * - R9
     - ``rst_n`` falls just after an edge with ``edge_tvalid`` and
       ``edge_tready`` high. The synchronous reset lowers ``edge_tready``
       only at the next edge, where a transfer completes into logic in reset.
       ``tile_tvalid`` and ``ring_out_valid`` behave alike.
     - medium
     - fixed
     - The three are gated by their domain's reset synchronizer output, which
       falls with the reset input.
     - each reset alone at random phases in mid-traffic, with an assertion
       that no transfer completes while a reset input is low
     - |run-R9|
   * - R10
     - Macro clock to output 240 ps (derated), 20 ps of wire, 95 ps of 8:1
       bank select, 50 ps of forwarding select, 305 ps of saturating add and
       80 ps of setup, uncertainty and OCV give 790 ps in LVT, 110 ps over
       the period.
     - high
     - fixed
     - The selected read data is registered beside the banks, and the
       forward and add follow in the next cycle. The read is issued three
       cycles before the write, for a latency of 12 stages.
     - placed timing at SS through the bank read data, and three consecutive
       segments on one word in the testbench
     - |run-R10|
   * - R11
     - With the ingest behind the root gate, the enable flop is the edge port
       register and is clocked at the root latency (about 30 ps), while the
       other port registers sit at the leaves (about 300 ps). That is 270 ps
       outside the 34 ps sign-off window.
     - high
     - fixed
     - The skid buffer and the enable flop are on an ungated branch balanced
       with the leaves. The enable path to the gate keeps about 240 ps of
       slack.
     - the sign-off clock check on the first routed database, and the
       wake-from-idle run of R6
     - |run-R11|
   * - R12
     - A row of eight single banks leaves 5.1 um channels. Each bank input
       needs 50 ps of hold, which at two to five delay cells on each of 2,442
       inputs is 4,900 to 12,000 cells with no room beside the pins.
     - medium
     - fixed
     - Banks form mirrored pairs that share 10.3 um channels, write masks are
       tied high (1,418 timed inputs remain), and the banks' clock pins are
       tapped about 50 ps ahead of the register leaves.
     - floorplan run through global route, reporting channel overflow and
       the number of hold cells
     - |run-R12|
   * - N1
     - A wall from (10, 5) to (50, 5) pixels, sent as two records split at
       (30, 5), adds its height twice to pixels 16 to 39 of rows 0 to 12,
       which lie in segments of both bands. A chrome rectangle from (12, 4)
       to (52, 28) leaves pixels 24 to 39 of rows 13 to 19 at zero, where the
       mask has the full chrome height.
     - high
     - fixed
     - A record can carry its own band (bits 87 to 109), and only band
       pixels are updated. The database splits walls by band rows and fills
       interiors with fill records (findings A1 to A5).
     - split wall and rectangle with fill against the model and against an
       independent height map
     - |run-N1|
   * - N2
     - Tile A renders into buffer 0 while buffer 1 drains the tile before
       it. The first segment of tile B issues in the cycle after A's last,
       before the swap is decided, and is added into buffer 1, whose words
       the drain has not yet read and zeroed.
     - high
     - fixed
     - The buffer is chosen when a tile's first segment or marker issues,
       and that issue waits until the buffer is clear.
     - tiles back to back with ``tile_tready`` held low until both buffers
       are full, then released, expecting every pair whole and in order
     - |run-N2|
   * - N3
     - The ring has no backpressure. Two requests for one node sent two ring
       cycles apart find the first still waiting for its acknowledge, so the
       second is lost or overwrites the held request.
     - medium
     - fixed
     - The ring master keeps one request outstanding on the ring, and a
       request that arrives while one is in the crossing is answered at once
       with status 10 and not executed.
     - a second request sent while the first is in the crossing, expecting
       status 10 for it and a correct response for the first
     - |run-N3|
   * - N4
     - A row written word by word over the ring, with the engine idle between
       the writes, is read by an edge of that angle after two of its four
       words, so the edge uses a row half old and half new.
     - medium
     - fixed
     - The 16 entries are staged in the ring domain and committed as one row
       while the engine is idle.
     - a row staged while edges of its angle render, committed while busy
       and while idle, with every edge checked against wholly old or wholly
       new table contents
     - |run-N4|
   * - N5
     - A core reset after 100 of a tile pair's 256 beats leaves the
       comparator holding a partial pair, which the next pair's beats would
       complete into one that looks valid. A decompressor that resumes in
       mid-tile likewise makes the engine render a tile without its first
       records.
     - high
     - fixed
     - In the specification. The decompressor and the comparator share the
       core reset. After it the decompressor resumes at a tile's first record
       and the comparator discards an unfinished tile pair.
     - core reset in mid-render and in mid-drain, with the testbench's
       source and sink following the shared reset, then checked tiles
     - |run-N5|
   * - A1
     - A wall from (2, 1) to (22, 31) pixels split at (10, 13), each piece
       with its own end points, gets ``nx`` = -27264 on the upper piece
       against -27265 for the whole wall, so pixel (2, 2) reads ``d`` = 107
       against 106. The lower piece's offset differs as well. A piece with its
       own grown box also covers columns 2 to 29 where the whole wall covers
       0 to 29.
     - high
     - fixed
     - Pieces repeat the whole wall's end points, angle, depth and band
       columns and differ only in their band rows.
     - whole wall against split wall, identical tiles in the model and at
       the tile port
     - |run-A1|
   * - A2
     - At a rectangle's corner no pair of single rectangular bands gives
       every pixel the nearer wall's profile. With a linear table, pixels
       near the corner at (16, 24) force an overlap at (19, 16), which then
       reads 6912 instead of 2944.
     - high
     - fixed
     - Inside the overlap of two walls' grown boxes the database gives each
       pixel to exactly one record and splits bands where needed. The
       corner's shape is its choice.
     - rectangle of walls and a fill against a height map computed from the
       polygon, exact outside the corner overlaps and one wall's
       contribution per pixel inside them
     - |run-A2|
   * - A3
     - Masking at the bank write is bypassed by forwarding. A fill's last
       segment (row 5, band columns 0 to 1) issues at ``t`` and another
       edge's segment on the same word at ``t+1``. The second takes the
       first's forwarded sum, in which lanes 2 and 3 hold ``p + 0x1000``
       though the bank kept ``p``, and writes that back.
     - high
     - fixed
     - A masked lane enters depth scaling with a profile of zero, so its
       height is zero ahead of the accumulator and every forwarded sum is
       right.
     - two edges with different masks on one bank word in consecutive
       cycles, and lanes masked on both sides of a band in one segment
     - |run-A3|
   * - A4
     - From a tile's last segment to the next first segment in the same
       buffer takes 272 cycles. With 256 segments a tile, two tiles take
       255 + 272 cycles and the rate is 12 x 256 / 263.5 = 11.66, under the
       11.7 required.
     - medium
     - fixed
     - The sustained workload holds at least 272 segments a tile (the case
       holds 288).
     - the workload run's throughput figure
     - |run-A4|
   * - A5
     - The generator of the normal case filled bits 87 to 127 of each record
       with random values. With the band in bits 87 to 109, about half of
       those records would carry a random band, some of them empty, and the
       run fails. A decompressor doing the same would fail too.
     - high
     - fixed
     - Bit 87 must be clear unless a band is meant, and random reserved bits
       keep to bits 110 to 127.
     - the normal run with random reserved bits
     - |run-A5|
   * - E1
     - A bench case raises ``scan_en`` and sends a table commit. Sign-off
       replays every bench run at gate level on the scan-inserted netlist,
       where ``scan_en`` drives the SE pin of all 8,912 scan flops. The ring
       node's input register shifts instead of capturing, no response comes
       and the run fails. With ``scan_en`` kept at 0 there instead, the commit
       writes and the check that the row is unchanged fails.
     - medium
     - fixed
     - The sign-off bench keeps ``scan_en`` low in every run. The interface
       states only that while ``scan_en`` is high every flop shifts, the
       ports carry no defined value and no macro is read or written. The hold
       is tested in the gate-level scan shift simulation, and an RTL case may
       go in a separate bench that the gate-level runs do not replay.
     - the sign-off bench with ``scan_en`` low in every run, and its
       gate-level runs, unchanged, on the ECO netlist
     - |run-E1|
   * - E2
     - After the last unload ``u_table.sram_enable`` and
       ``u_table.sram_write`` can hold ones. A hold on ``scan_en`` alone
       releases as ``scan_en`` falls, and since the core logic resets
       synchronously, the first clock edge writes a shifted word into the
       table at the same edge that clears them, even with ``rst_n`` already
       low. A capture of two pulses also writes, the first setting the
       enables from the commit state and the second writing.
     - medium
     - fixed
     - The hold is ``scan_en`` or the active output of the core reset
       synchronizer. The test program asserts ``rst_n`` before ``scan_en``
       falls, uses one capture pulse a load, and loads zero into the table
       store's enable registers and the commit state.
     - gate-level scan shift simulation with the memory check: it counts the
       macro enables high at a clock edge during the flush, then asserts
       ``rst_n``, lowers ``scan_en``, runs the clock through the reset
       release and compares the table SRAM with its contents before the
       test, and must fail on the release 1.0 netlist and pass on the ECO
       netlist
     - |run-E2|
   * - E3
     - A commit accepted at edge ``t`` writes words 0 and 1 at ``t+1`` and
       ``t+2``, and ``scan_en`` rises before ``t+3``. The hold keeps entries
       8 to 15 of the old row, so after the test that angle is half old and
       half new and nothing reports it, against the rule that no edge reads
       a mixed row.
     - medium
     - fixed
     - ``scan_en`` rises only with the ring and the engine idle. A commit
       outstanding when it rises leaves its row undefined, and the angle is
       committed again, as after a core reset that cuts a commit.
     - none in the engine, which does not check the rule. It is a rule of
       the test program, stated in the interface's ordering and collisions
       table and in the integration notes' scan section.
     - |run-E3|
   * - F1
     - A speed patch applied to the ECO's RTL copy changes the RTL that
       release 1.1's netlist is proved against. The copy is synthesized again
       when its content changes, a 13-stage netlist meets the 12-stage
       database of release 1.1 with its 45 added cells, and the proof fails.
       Left out of the ECO's patch list, the patch is dropped at the next
       rebuild.
     - high
     - fixed
     - The grade has an RTL copy of its own, the memory hold patch and then
       any speed patch applied to the released RTL, named by its own design
       description. The ECO's copy is not touched.
     - release 1.1's netlist still proved equal to its copy, and its final
       DEF unchanged, after the grade is built
     - |run-F1|
   * - F2
     - Sign-off runs the bench at the first clock of the design description,
       and release 1.1's description gives 0.68 ns. The workload then runs at
       680 ps, power must come from a run within 1% of the SDC's period, and
       power and the drop that rests on it fail. ``+period_ns=0.625`` in the
       plusargs fails the run that applies 0.68 ns. The mode constraints create
       ``clk`` at 680 ps with three 680 ps bounds, against the locked limits
       at 0.625 ns, and the idle power check runs the bench at 680 ps.
     - high
     - fixed
     - The grade has its own design description at 0.625 ns and mode
       constraints that set the core period to 625 ps before reading the
       block's, so the clock, the scan budgets and the one-period bounds
       follow it. Releases 1.0 and 1.1 keep 680 ps. The idle power check runs
       the bench at the level's period.
     - the bench, power and ir items of the grade's sign-off, and the final
       DEF checksums of releases 1.0 and 1.1
     - |run-F2|
   * - F3
     - The accumulator's latency assertion loads ``s9_issue_cycle`` with the
       current cycle less a constant in every cycle, so it computes 12 stages
       whatever the pipeline holds and passes with 16 stages as well. The
       bench measures no latency.
     - high
     - fixed
     - A latency check of the project's own, bound into the RTL simulation of
       the bench, carries each segment's issue cycle to its bank write and
       holds every write to 15 cycles on every level.
     - the latency check on each level, and on a copy with four stages added,
       which must fail
     - |run-F3|
   * - F4
     - The plan ran release 1.1's extra bench on the grade's netlist. That
       bench raises ``scan_en`` for ring commits and edges, and on the
       scan-inserted netlist every flop then shifts, the ring node never
       answers and the run fails.
     - high
     - fixed
     - The extra bench runs on the grade's RTL copy, and the gate-level check
       of the memory hold stays in the scan shift simulation.
     - the extra bench in the grade's sign-off, and the scan shift simulation
       with the memory check on the grade's netlist
     - |run-F4|
   * - F5
     - The plan took the add path's 512 ps, which already holds setup,
       uncertainty and OCV, as 520 ps before margins and called for SLVT
       there. In LVT at 625 ps the add path keeps 113 ps, and the read path,
       whose select spans 16 banks, 176 ps.
     - low
     - fixed
     - The budget is corrected (Render engine specification, 1.6 GHz grade),
       and SLVT is aimed at the paths from ``issue_column`` into
       ``distance_sum``, the Newton step and the interpolation.
     - the worst paths of the grade's routed block at SS
     - |run-F5|
   * - H1
     - A gate in front of a bank clock pin captures its enable earlier than
       the macro by the gate's delay, and its setup takes the place of the
       macro's. Bank 0's read enable from the drain keeps +64.7 ps at SS in
       release 1.1. Behind the block's ``clock_gate`` wrapper (``ICGx1``,
       186 ps and a 371 ps slew at the 25 fF pin, over the 320 ps limit) that
       path fails by about 136 ps. An ``ICGx5`` fed from the macro's enable
       logic keeps only about +11 ps.
     - high
     - fixed
     - Each pin has a ``bank_clock_gate`` with a fixed ``ICGx5`` (about
       52 ps). Its enable comes from a register beside the bank, loaded a
       cycle ahead from the next state of the port's enable terms, so the
       path runs from a nearby register to the gate, planned at about 390 ps
       of slack at SS.
     - enable slack of the 32 gate enables, setup at SS and hold at FF, and
       the level's sign-off slack and electrical checks
     - |run-H1|
   * - H2
     - The planned tap and the block's hooks defeat the gates. Taps one buffer
       level above the leaves (about 258 ps) left the macro pins 0 to 15 ps
       ahead without a gate, and a gate after them puts the pins at or behind
       the leaves. The block's hooks take every ``rclk`` and ``wclk`` pin off
       the tree and hang both pins of a macro on one buffer, so the 32 gates
       would drive nothing and the level would sign off at the power of
       release 1.1.
     - high
     - fixed
     - The level has clock hooks of its own. They take the gates' ``CLK``
       pins off the tree and feed them from early chains, each gate in place
       of the last buffer, started on the net ahead of the level-2 buffer so
       that the pins keep release 1.1's lead with the gate's delay included.
       A project check holds that each regfile clock pin is driven by a gate
       of its own.
     - the gate check on the final DEF, the clock report's macro lead at SS
       and FF, and sign-off hold at the macro inputs
     - |run-H2|
   * - H3
     - The estimate undercounts the drain. The power window holds 768 drain
       beats of four reads and four clears besides the segments, so about 13
       of the 32 regfile clock pins have an edge a cycle, not a quarter. The
       regfile clocks draw about 52 mW and the block about 130 mW, not
       110 mW, and a goal set near 110 mW would fail by about 20 mW.
     - low
     - fixed
     - The specification derives the estimate from the accesses counted in the
       workload's power window, 12.91 pins a cycle and 129.2 mW, and the goal
       holds ``power_mw`` to the estimate plus 5%, 135.6 mW.
     - sign-off power and the level's power goal; the gate-level edge count,
       which must fail on a copy with one gate held open
     - |run-H3|
   * - H4
     - The plan gave the macro pins' lead at FF as at least 35 ps. Release 1.1
       measured 21 to 29 ps at FF, with hold repair covering the rest at seven
       macro inputs.
     - low
     - fixed
     - The specification quotes the measured leads, and the level's clock
       report holds the regfile pins' lead at both corners to at least release
       1.1's least lead by the same measure.
     - the level's clock report at SS and FF
     - |run-H4|
   * - S1
     - A grid of 16 um squares from the core's corner ends at x = 176 um and
       leaves a 6.6 um strip at the east edge without a square. A drain
       output register at (182.3, 48) is then 22.3 um from a group, over the
       20 um reach, where the tile port logic stands.
     - high
     - fixed
     - The core is cut into 12 by 8 equal squares of 15.215 x 14.074 um, and
       the reach of every standard cell is computed from the planned places
       on release 1.3's final DEF before the ECO is built. A channel group
       stands at the middle of the channel cells that no square group
       reaches, since a group at the channel's middle left a cell at the
       mouth of the south-east channel 20.5 um away.
     - the reach item of the spare check on the planned places and on the
       final DEF, and a copy without the east edge groups that must fail
     - |run-S1|
   * - S2
     - The incremental route moves neighbouring wires and clock trunks, and
       dont_touch or fixed wires don't stop it. A rerouted feed that costs
       5 ps of the regfile clock pins' lead at FF fails the clock report and
       hold at the macro inputs, and with the tree kept and no room for hold
       buffers in the channels the level has no legal fix.
     - high
     - fixed
     - Only the tie nets are routed, in a scratch session in which every
       other net is special wiring, and their wiring is spliced into the
       patched DEF. Sign-off freezes the netlist, and a goal holds
       ``nets_rerouted`` at 0.
     - the ``nets_rerouted`` goal, the clock report on extracted wires equal
       to release 1.3's at SS and FF, and sign-off hold at FF
     - |run-S2|
   * - S3
     - A control bit clocked from the nearest leaf of its domain can land
       behind a clock gate that synthesis put on the counters. It is then
       written over the ring only while the engine is busy, so a write with
       the engine idle is lost while its response reports it done. A used
       flop left off the chains breaks full scan.
     - high
     - fixed
     - A used flop takes its clock from a leaf of its RTL register's own
       branch, behind the same gates, a control bit from the free-running
       branch of the core registers, and it is always stitched into a chain.
       The spare list names each group's nearest such leaf.
     - on the later level that uses a spare: a ring write to the new bit with
       the engine idle, the equivalence proof's clock sources, and a chain
       trace that holds the used flop; here, the spare list's leaf column
     - |run-S3|
   * - S4
     - The floorplan check and the scan chain trace fail on any scan flop on
       no chain, so every spare flop fails both. Leaving them out by name
       would later hide a used spare flop whose scan input is still tied.
     - low
     - fixed
     - A flop is a spare only while its ``CLK``, ``SE`` and ``SI`` are all on
       one net driven by a ``TIELO`` output, and every other flop must be on
       a chain.
     - two bad copies, an unstitched flop that is not a spare and a spare flop
       clocked from a leaf, each failing both checks
     - |run-S4|
   * - S5
     - The router refuses to connect or disconnect a pin of a dont_touch
       instance, so spares made dont_touch at creation stop the ECO at their
       first tie or supply connection.
     - low
     - fixed
     - Inputs and supplies are connected first, and dont_touch is set in the
       last session, which writes the database.
     - the spare check reads dont_touch of every spare from the final
       database
     - |run-S5|
   * - S6
     - The plan's figures were wrong: a group holds 16 cells, not 17, and on
       an ECO level the floorplan check counts fill in the placed
       utilization (release 1.1 read 94.7% that way).
     - low
     - fixed
     - The specification derives the group count, cells, area and
       utilization for this floorplan, and the floorplan check leaves fill and
       decaps out of the placed utilization.
     - the count and mix item of the spare check against the 16-cell list;
       the floorplan check on the level's final DEF
     - |run-S6|
   * - T1
     - The 32 bank gates are dont_touch, set by release 1.3's clock hooks and
       restored by release 1.4, so the router refuses to move their ``SE``
       pins and the change stops at the first gate.
     - high
     - fixed
     - The change lifts dont_touch from the 32 gates and the used spares for
       the reconnect and sets it again after. The clock nets keep their
       marks, and the final database holds release 1.4's dont_touch list
       plus the used spares.
     - the change's run, and the dont_touch comparison of the final database
       with release 1.4's, which must fail a copy with one gate's mark left
       off
     - |run-T1|
   * - T2
     - Each changed net of release 1.4 rerouted whole would rewrite M6 and
       M7. The ``scan_en`` nets that the channel ORs split carry about 180 um
       of M6 and 308 um of M7, so the change would need those masks and could
       move the clock trunks beside them.
     - high
     - fixed
     - A net that loses a pin loses only its branch back to the junction,
       or, where the branch rose above M5, back to its last wire below M5,
       and one that gains a pin gains only a short branch to a nearby pin of
       the net, routed on M2 to M5. No net of release 1.4 is routed whole.
     - the frozen check's layers against release 1.4's final DEF, and a
       comparison of M6 to M9 and V5 to V8 layer by layer in the run record
     - |run-T2|
   * - T3
     - The bank gates' clock comes from the root gate, which stops while the
       engine is idle. A check that demands an edge at the regfile pins at
       every edge of ``clk`` fails a correct netlist, and holding the root
       gate open to pass it would break the idle power target.
     - high
     - fixed
     - The bit restores release 1.1's clocking and leaves the root gate
       working. The checks count the regfile pins' edges against the root
       gate's output.
     - the edge count with the bit set on a run with idle cycles, and a copy
       with one channel's OR left out that must fail it
     - |run-T3|
   * - T4
     - A ``scan_en`` net rerouted beside the north regfile clock trunk would
       move the clock by about 1 ps, more than the clock report's 0.5 ps
       allowance.
     - low
     - fixed
     - Trimming keeps the neighbours' wiring. The regfile pins are held to
       their floors (54 ps at SS, 14 ps at FF), and every line that moves by
       more than 0.5 ps is listed, with the allowance set before the run.
     - the clock report at SS and FF on extracted wires, against release
       1.4's
     - |run-T4|

.. |run-R1| replace:: bench run ``test=back_to_back``
.. |run-R2| replace:: bench run ``test=core_reset``; gate-level simulation from random starts and all ones (sign-off gatesim)
.. |run-R3| replace:: bench run ``test=overlap``, with the regfile model returning x on a same-address read and write
.. |run-R4| replace:: bench run ``test=empty_tile``
.. |run-R5| replace:: bench run ``test=table_commit``
.. |run-R6| replace:: bench run ``test=wake``
.. |run-R7| replace:: bench runs ``test=core_reset`` and ``test=ring_reset``; four-state run (``tools/four_state.sh``)
.. |run-R8| replace:: bench run ``test=clamp``; model unit tests (``tests/test_model.py``)
.. |run-R9| replace:: bench runs ``test=core_reset`` and ``test=ring_reset``, with the port assertions of every run
.. |run-R10| replace:: bench run ``test=overlap``; routed timing at SS through the regfile read data (runs, routed block)
.. |run-R11| replace:: sign-off clocks check on the routed block: port registers within 20.8 ps of the mean, limit 34 ps (runs, whole sign-off runs)
.. |run-R12| replace:: global route with 3 edges one track over derated capacity, and 1,903 hold buffers of which 7 at macro inputs (runs, global route and routed block)
.. |run-N1| replace:: bench run ``test=overlap`` with the bands case; model unit tests (``tests/test_model.py``)
.. |run-N2| replace:: bench run ``test=backpressure`` (holds until both buffers fill, then the next tile waits)
.. |run-N3| replace:: bench run ``test=ring``
.. |run-N4| replace:: bench run ``test=table_commit``
.. |run-N5| replace:: bench run ``test=core_reset``
.. |run-A1| replace:: model unit tests, split walls; bench run ``test=overlap``, bands tiles 0 and 1 compared at the tile port
.. |run-A2| replace:: model unit tests, rectangle against the polygon's height map; bench run ``test=overlap``, bands tile 2
.. |run-A3| replace:: bench run ``test=overlap``, bands tile 4 streamed without gaps
.. |run-A4| replace:: bench run ``test=workload``, ``FIGURE pixels_per_cycle``
.. |run-A5| replace:: bench run ``test=normal``
.. |run-E1| replace:: every bench run with ``scan_en`` low; sign-off gatesim of the unchanged bench on the ECO netlist (runs, memory hold ECO)
.. |run-E2| replace:: gate-level scan shift simulation with the memory check, failing on the release 1.0 netlist and passing on the ECO netlist (runs, memory hold ECO)
.. |run-E3| replace:: none; Render engine interface, Ordering and collisions, and Render engine integration notes, Scan
.. |run-F1| replace:: ``make eco_equivalence``; checksum of release 1.1's final DEF before and after the grade
.. |run-F2| replace:: sign-off of ``render_engine_fast``, items bench, power and ir; ``make fast_idle_power``; checksums of the final DEF of releases 1.0 and 1.1
.. |run-F3| replace:: ``make latency``, ``make eco_latency`` and ``make fast_latency``; ``make latency_bad``, which must fail the copy
.. |run-F4| replace:: sign-off of ``render_engine_fast``, extra bench ``memory_hold_tb`` with ``+test=scan_hold``; ``make fast_scan_shift``
.. |run-F5| replace:: five worst paths of the grade's routed block at SS and FF (``make fast_paths``)
.. |run-H1| replace:: ``make low_power_enable_slack``, the gate enables at SS and FF; sign-off of ``render_engine_low_power``, items slack and electrical
.. |run-H2| replace:: ``make low_power_check_gates`` on the level's final DEF, with ``make low_power_check_gates_bad``; ``make low_power_clocks``; sign-off hold at the macro inputs
.. |run-H3| replace:: sign-off of ``render_engine_low_power``, items power and goals; ``make low_power_edges`` and ``make low_power_edges_bad``, which must fail the copy with one gate held open
.. |run-H4| replace:: ``make low_power_clocks``, at SS and FF
.. |run-S1| replace:: ``make spare_reach_planned`` and ``make spare_check_spares``; ``make spare_check_spares_bad``, case ``east_edge``
.. |run-S2| replace:: sign-off of ``render_engine_spare``, items frozen, goals and slack; ``make spare_clocks``, with ``make spare_clocks_bad``
.. |run-S3| replace:: the spare list of ``make spare_views``; on release 1.5, extra bench ``gates_open_tb`` (a write to the bit with the engine idle), sign-off of ``render_engine_gate_control``, item rtl (clock sources), and ``make gate_control_scan_trace``
.. |run-S4| replace:: ``make spare_check_floorplan``, ``make spare_scan_shift`` and ``make spare_scan_mark_bad``
.. |run-S5| replace:: ``make spare_check_spares``, item dont_touch
.. |run-S6| replace:: ``make spare_check_spares``, item mix; ``make spare_check_floorplan``
.. |run-T1| replace:: the change in ``make gate_control``; ``make gate_control_dont_touch`` and ``make gate_control_dont_touch_bad``
.. |run-T2| replace:: sign-off of ``render_engine_gate_control``, item frozen; M6 to M9 and V5 to V8 against release 1.4's final DEF in the run record
.. |run-T3| replace:: ``make gate_control_edges``, bit set, and ``make gate_control_edges_bad``, which must fail the copy with one channel's OR left out
.. |run-T4| replace:: ``make gate_control_clocks`` at SS and FF, with ``make gate_control_clocks_bad``

Withdrawn derivative
--------------------

A derivative of release 1.1 in a smaller outline, for 70% starting
utilization on a die of 19,900 um2, was reviewed and withdrawn. The macros,
their keep-outs and the partial blockages of the bank channels (30%) and of
the strips (60%) leave the placer about 9,600 um2 of free area in that core.
Placement would run near 83% and end near 88%, against 69% and 74% in release
1.1. An outline that keeps the placer near 80% saves only about 4.5% of the
die.

The review's lessons hold for any later outline.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - lesson
   * - G1
     - The outline is frozen as a count of sites and rows.
   * - G2
     - Each pin's rank along its edge is mapped from the released DEF.
   * - G3
     - The static drop is solved with the feed points computed again before
       the outline is frozen.
   * - G4
     - CI runs the function groups once for each distinct RTL copy.
   * - G5
     - The blocked and capped areas are counted, not only the macros.
