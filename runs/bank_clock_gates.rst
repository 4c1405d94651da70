Bank clock gates
================

The level ``render_engine_low_power`` is release 1.1's function at 680 ps
with a clock gate on each of the 32 regfile clock pins. It is built by the
block's own stages in ``build/low_power`` from its own RTL copy (the released
RTL with ``eco/memory_hold.patch`` and ``low_power/gating/bank_clock_gates.patch``),
its own design description and the block's constraints. The floorplan takes
the die, the rows and the 529 signal pins of release 1.1's final DEF through
the grade's hooks, and the clock tree uses the level's own hooks
(``low_power/clock_prepare.tcl``, ``low_power/clock_finish.tcl``).

Gating patch
------------

Each bank has a read gate and a write gate (``bank_clock_gate``, a fixed
``ICGx5_ASAP7_75t_L``) with ``scan_en`` as test enable. Their enables are two
registers beside the bank in ``tile_buffers``, loaded at every edge with the
port's enable of the next edge. That enable is formed from the next state of
the same terms: stage 6 of the lanes for the render read, stage 9 of the
accumulator for the render write, the drain's next state (through
``tile_tready`` and the beat count) and the bank clear's next state. The
drain's ``reading`` and ``occupancy`` registers now load those next-state
signals, so each is written once. An assertion in ``tile_buffers`` holds each
register equal to its port's enable at every edge after reset, and it held in
every bench run. The synthesized netlist has 32 more registers than the ECO's
(8,869) and 47,877 cells.

Synthesis estimated -518 ps on the forwarding select of the accumulator, whose
compare drove 48 loads through an unbuffered ``NOR2x1``. Placement repair
buffered it as in the other levels: -27.2 ps before repair, +16.6 ps after.

Clock taps
----------

The first tree fed each bank row's gates from the level-2 buffer of the gated
branch through a trunk, each gate in place of release 1.1's last buffer. The
gate takes about 60 ps at SS with its pin and wire, against about 30 ps for
that buffer, and the pins led the register leaves by only 29 to 43 ps::

    macro clock: u_buffers.g_bank\[0\].u_bank.u_macro  wclk tap clkbuf_2_0_0__010022_  146.6, ICGx5_ASAP7_75t_L, pin 304.7, 28.7 ps ahead
    macro clock: u_buffers.g_bank\[9\].u_bank.u_macro  rclk tap clkbuf_2_0_0__010022_  146.6, ICGx5_ASAP7_75t_L, pin 290.7, 42.7 ps ahead

The tap sits at the middle of the die, and 25 to 30 ps of the chain is the
wire from it to each row's trunk. A trunk for each half row, four in all,
loaded the tap's net more and left 27 to 49 ps. The chain of a bank row now
starts on the net that feeds the level-2 buffer, at that buffer's place
(95.0 ps at SS), with a feed buffer sized to the row's mean and a ``BUFx16f``
trunk. The table SRAM keeps its chain from a level-3 buffer.

.. list-table::
   :header-rows: 1

   * - run
     - regfile pins ahead at SS, late arrival (ps)
     - setup / hold after the tree's repair (ps)
   * - level-2 buffer, trunk a row, gate
     - 28.7 to 42.7
     - +10.7 / +10.0
   * - level-2 buffer, trunk a half row, gate
     - 27.2 to 49.4
     - +6.9 / +10.0
   * - net ahead of the level-2 buffer, feed buffer, trunk a row, gate
     - 49.4 to 64.8
     - +6.0 / +10.0

Release 1.1's chains gave 48 to 58 ps by the same measure. By the clock
report's measure (midpoint of early and late arrival), the regfile pins lead
by 57.3 to 70.9 ps at SS and 18.3 to 32.5 ps at FF, against 54.6 to 65.1 ps
and 14.0 to 25.0 ps in release 1.1, and ``make low_power_clocks`` holds them
to at least 54 ps and 14 ps.

The first route stopped in global routing with DPL-0033 (site alignment of
the root gate and its enable flop), because the hook locked both before the
legalisation that follows their placement. The hook now locks them after it.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 47,877 cells, estimate -518 ps
   * - placement
     - -27.2 ps before repair, +16.6 ps after, 70%
   * - broadcast copies
     - 78 copies of 28 registers
   * - clock tree, after repair
     - +6.0 ps setup, +10.0 ps hold
   * - global route
     - 36 congested gcell edges, all with free tracks
   * - final, flow's report
     - +12.3 ps at SS, hold +10.3 ps at FF, 0 router violations, 71%

Sign-off
--------

``signoff run signoff/render_engine_low_power.toml`` on this build passed
every check but ``record``, which had no row yet, and the run with
``--record`` wrote the row::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... power_mw=128.65 period_ns=0.68 setup_slack_ns=0.013502 hold_slack_ns=0.010096 ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this level
   * - setup at SS, hold at FF
     - +15.9 ps, +9.8 ps
     - +13.5 ps, +10.1 ps
   * - power, sustained workload
     - 204.6 mW
     - 128.65 mW (goal at most 135.6 mW, estimate 129.2 mW)
   * - idle over load, standard cells
     - 3.23% (1.45 mW of 44.9 mW)
     - 3.48% (1.56 mW of 44.7 mW)
   * - SLVT share
     - 15.9%
     - 14.5% (7,950 of 54,930)
   * - placed cells, cell area
     - 54,749, 8,448.6 um2
     - 54,930, 8,553.7 um2
   * - gate enables, setup at SS and hold at FF
     - n/a
     - +156.2 ps and +108.4 ps
   * - macro enables, setup at SS and hold at FF
     - +64.7 ps and +40.8 ps
     - +64.6 ps and +37.5 ps

The power agrees with the estimate within 0.5%, since the accesses are those
of release 1.1 and the standard cells draw what they did. Like every figure
that rests on the abstract memory models, it is an estimate.

The sign-off bench catches 26 of the 30 drawn mutants (86.7%, bar 85) and 17
of the 20 in control logic (85%, bar 70), and with release 1.1's extra bench
27 of 30. The survivors:

- ``write_clock_enable`` of bank 0 stuck at 1 and the test enable of bank 5's
  write gate stuck at 1 hold a gate open, which only wastes power. The edge
  count is their test: ``make low_power_edges_bad`` holds bank 0's read gate
  open and fails on its ``rclk`` with 1,666 edges without an access.
- The render read or write term of a bank's enable stuck at 1 (banks 0, 8 and
  9) is masked by the gate, which passes only the edges of a real access, so
  the macro sees the same edges and data. Such a mutant changes nothing at any
  pin of the macro.
- The root clock gate's test enable inverted, as in release 1.1.

Own checks
----------

Every own check of the block passes on the level: floorplan (63.9% starting,
69.4% placed, 16 chains), Vt, route, clone trace and copy proof (78 copies of
28 registers), clocks (port registers within 23.1 ps of the mean), idle
power, views, equivalence of the routed netlist with its RTL copy (2,883
points, with the copies merged), scan shift with the memory check (no macro
enable high, 0 of 256 table words changed, broken chain caught), the
``scan_en`` report (+3,624.9 ps) and latency (12 cycles at most over 1,440
writes of the workload and 5,574 of the overlap case). The new checks:

- ``make low_power_check_gates``: each of the 32 regfile clock pins is on a
  gate of its own in the final DEF. Release 1.1's DEF and three hand-written
  DEFs (a gate on both pins, a pin on a buffer, a gate net with a second sink)
  fail (``make low_power_check_gates_bad``).
- ``make low_power_clocks``: the regfile pins lead the leaves by at least
  57.3 ps at SS and 18.3 ps at FF, over the floors of 54 ps and 14 ps. Run once
  by hand on the same tree with floors of 75 ps and 35 ps, the report failed
  at both corners (``regfile clock pins lead the leaves by less than the
  floor``).
- ``make low_power_edges``: in the gate-level workload every access has its
  edge and no edge comes without an access outside the hold. Over the power
  window the pins see 5,580 reads and 5,576 writes in 864 cycles, 12.91 pins a
  cycle, the counts of release 1.1's RTL. The only edges without an access
  are 1 a read pin and 80 a write pin during the resets, while the hold is
  active.

Not run or not covered
----------------------

- The edge count runs the workload with ``scan_en`` low, so the gates'
  behaviour in shift (every edge passed) is seen only by the scan shift
  simulation, which counts the macro enables and not the edges.
- The edge count matches edges to the clock's rise in the same time step,
  which holds for the zero-delay cell models of the run, not with SDF delays.
- The DEF check does not tell a read gate from a write gate. A swap would show
  in the edge count.
