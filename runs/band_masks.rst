Record bands and lane masks
===========================

Design finding N1 and review findings A1 to A5 changed the RTL after the
freeze (``74d350e``). A record may now carry its own band in bits 87 to 109,
the sequencer issues only segment columns that hold band pixels, and each
segment carries a 12-bit lane mask up to interpolation 2, where a masked
lane's profile is forced to zero. The block was then closed again inside the
frozen outline.

Synthesis
---------

The band fields widen the skid buffer and FIFO of the ingest by 23 bits, the
descriptor by 12, and add the mask registers in the lanes.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``0f14326``)
     - after (``74d350e``)
   * - cells after synthesis (sign-off size)
     - 46,975
     - 47,353
   * - registers
     - 8,543 at trial synthesis
     - 8,837
   * - placed standard-cell area (um2)
     - 8,318.5
     - 8,444.8

Outline
-------

The first flow run after the change took the outline from the synthesized
area at 63% utilization, as the floorplan did before the freeze, and came out
larger than the frozen outline::

    outline: 13068 um2 of cells and macros, die 187.70 x 117.45 um, core 183.38 x 113.13 um

That is 22,045 um2 against the limit of 21,850. The floorplan now sets the
frozen core of 3,381 sites by 417 rows (``flow/floorplan.tcl``), and the
starting utilization rises from 63.0% to 63.6%, inside the floorplan check's
tolerance of one point::

    outline: 13068 um2 of cells and macros, die 186.894 x 116.910 um, core 182.574 x 112.590 um, utilization 63.6%

The flow met timing on the frozen outline at the first attempt, with no
change of its settings.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - setup at SS (ps)
     - hold at FF (ps)
     - router violations
   * - outline from area
     - 187.70 x 117.45
     - +12.6
     - +9.8
     - 0
   * - frozen outline
     - 186.894 x 116.910
     - +11.8
     - +10.6
     - 0

Slacks in this table are the flow's own report on the extracted block
(``build/flow/final/timing_func.txt``). Sign-off's figures follow below.

Throughput
----------

The sustained workload is now records whose bands are four whole segments
(48 band pixels each), 72 records a tile over five tiles. The workload run
gives::

    FIGURE pixels_per_cycle 12.000

Between the first records of the second and of the last tile the engine
issued a segment in every cycle. Each tile holds 288 segments, more than the
272 cycles from a tile's last segment to the first segment that may enter
the same buffer again, so the other buffer's drain and zeroing never hold the
sequencer. The previous figure of 10.907 came from the old workload, whose
bands also ended in the four-pixel last column. No RTL change was needed for
the rate.

Review finding A3 needs the fill's last segment and the next edge's first
segment on the same bank word in consecutive cycles. The testbench cannot see
the issue register, so this was confirmed once in a scratch simulation of the
overlap run with a print at the sequencer's issue register (not part of the
project). The two segments of row 5, column 0 issued in consecutive cycles
with masks ``000000000011`` and ``111111111100``.

Coverage
--------

The rebuilt cases reached neither entry 113 nor entry 127 of the reciprocal
square-root table, which took line coverage from 100% to 99.8% in the first
sign-off run below. The case generator now ends the ``back_to_back`` case
with a tile of 96 short edges, one for each entry, and checks that the cases
together reach every entry. On the cases before that tile the check fails::

    AssertionError: no case reaches reciprocal table entries [113, 127]

Worst paths
-----------

``make paths`` on the final block of the frozen outline, one corner a session.
The cells column counts the cells between the launching register and the end
point.

.. list-table:: setup at SS
   :header-rows: 1

   * - slack (ps)
     - cells
     - start
     - end
   * - +11.8
     - 13
     - ``u_sequencer.issue_column[0]``
     - ``u_lanes.lanes[5].u_lane.distance_sum[3]``
   * - +11.9
     - 15
     - ``u_sequencer.issue_column[0]``
     - ``u_lanes.lanes[1].u_lane.carry_up``
   * - +12.0
     - 21
     - ``u_ingest.u_normal.x_factor[4]``
     - ``u_ingest.u_normal.x_low[26]``
   * - +12.7
     - 20
     - ``u_ingest.u_normal.x_factor[4]``
     - ``u_ingest.u_normal.x_low[20]``
   * - +12.9
     - 14
     - ``u_lanes.lanes[11].u_lane.height_carry[0]``
     - ``u_lanes.lanes[11].u_lane.height[14]``

The issue column reaches all twelve lanes, where it forms the radix-4 digits
of the pixel's x and enters the distance tree of 9 rows. The ingest's
multiplier of the normal step is a 21-cell path within one stage. The last is
the final adder of depth scaling. All five lie within 1.1 ps of each other,
because the flow's repair stops once every path clears its setup margin.

.. list-table:: hold at FF
   :header-rows: 1

   * - slack (ps)
     - cells
     - start
     - end
   * - +10.6
     - 0
     - ``u_ingest.u_normal.y_factor[11]``
     - ``u_ingest.u_normal.y_factor[16]`` (SI)
   * - +10.7
     - 0
     - ``u_lanes.lanes[2].u_lane.level[3]``
     - ``u_lanes.lanes[8].u_lane.level_sum[15]`` (SI)
   * - +10.8
     - 0
     - ``u_ingest.u_normal.newton_high[17]``
     - ``u_ingest.u_normal.newton_operand[12]`` (SI)
   * - +10.9
     - 0
     - ``u_lanes.lanes[2].u_lane.level[7]``
     - ``u_lanes.lanes[2].u_lane.level[12]`` (SI)
   * - +10.9
     - 0
     - ``u_lanes.lanes[2].u_lane.distance_carry[4]``
     - ``u_lanes.lanes[2].u_lane.distance_carry[7]`` (SI)

The five worst hold paths are scan connections from one flop's output
straight to the next flop's scan input. They sit at the flow's hold margin
of 10 ps, where repair stops adding delay.

Sign-off
--------

The whole run ``signoff run signoff/render_engine.toml --record`` at
``dfbdee7``, on the block of the frozen outline, gave SIGNOFF PASS with 28
checks passed, with line coverage at 99.8%. After the reciprocal sweep was
added to the cases, the run was repeated at ``d4ffeec`` and recorded::

    SIGNOFF PASS render_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before (``0f14326``)
     - after (``d4ffeec``)
   * - setup at SS
     - +17.4 ps
     - +15.9 ps
   * - hold at FF and SS
     - +9.9 ps, +20.9 ps
     - +9.8 ps, +24.4 ps
   * - port registers from the mean clock arrival
     - 20.8 ps
     - 22.4 ps
   * - static IR drop, worse rail
     - 2.54%
     - 2.32% (16.2 mV, VDD)
   * - power at TT
     - 201.4 mW
     - 204.6 mW
   * - die area
     - 21,849.8 um2
     - 21,849.8 um2
   * - placed cells
     - 53,763
     - 54,704
   * - pixels a cycle, sustained workload
     - 10.907
     - 12.000
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 95%

The worst setup path in sign-off runs from ``u_ingest.u_normal.x_factor[4]``
to ``u_ingest.u_normal.x_low[26]`` (+15.9 ps), the third of the flow's list
above, and the worst hold path at FF is the scan connection from
``u_lanes.lanes[2].u_lane.level[3]`` to ``u_lanes.lanes[8].u_lane.level_sum[15]``
(+9.8 ps), the second of the flow's list.

Mutants
-------

The draw kept the two survivors of the first sign-off, and no test of the
bench can reach either of them:

- ``u_root_gate.test_enable`` inverted at the SE pin of the root clock gate.
  In functional mode the gate then never closes, which only adds clock edges
  while the engine is idle, when the ingest, sequencer, lanes, accumulator
  and drain are empty and nothing enables a register or a bank.
- The read enable of bank 8 stuck on. The bank is then read in every cycle,
  and the accumulator and the drain take its data only where they asked for
  it.

No run of the bench saw a port change from either, and sign-off's analysis
did not decide within its time whether one is possible, so both count as
survivors rather than as proved equivalent.

A bench assertion that the gated clock stops in the idle window, or that no
bank is read without a use, would have to look at nets inside the design,
which sign-off's bench may not do (its gate-level runs repeat the same bench
on the netlists). Both stay survivors. The own idle power check sees the
first fault at gate level, since its bad case holds the root gate open and
must fail (``make idle_power_bad``). Nothing sees the second except power while
rendering, since the banks sit behind the root gate and take no clock edge
while the engine is idle.

Own checks
----------

``make signoff`` at ``ab4d0c8`` ran the whole sign-off again with the lock
check (SIGNOFF PASS, 29 checks passed, the same figures) and every own check
on the same block. All passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - die 186.89 x 116.91 um, starting utilization 63.6%, placed 69.1%
   * - threshold share
     - SLVT 8,697 of 54,704 cells (15.9%), limit 35%
   * - route
     - 0 router or timing items
   * - clone trace and copy proof
     - 79 copies of 29 registers traced, and all 79 proved to hold their
       registers' values once both have been clocked
   * - clocks
     - the tree's own report at CTS: core port registers within 18.5 ps
       of their mean at SS, ring port registers within 4.5 ps
   * - idle power
     - 3.23% (1.45 mW idle against 44.9 mW under load at TT), limit 15%
   * - views
     - 529 ports agree in the abstract, the netlist and both timing models
   * - equivalence, scan shift and their bad cases
     - equivalent with the copies merged (2,787 points), every bad case
       fails as it must, and all 16 chains shift (15 of 551 flops, one of 647)
