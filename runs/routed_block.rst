First routed block
==================

The block was taken through the whole flow, from the synthesized netlist to
the final DEF and GDS, with the clock tree, global route and detailed route
of the other run records. The flow's own final timing reads the constraints
of both modes on the extracted wires at SS and FF. Sign-off then ran its
slack, electrical and clocks checks on the final DEF, once on this block and
once after the new RTL below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS at SS (ps)
     - +4.5
     - +11.7
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +5.8
     - +9.1
   * - hold WNS at SS (ps)
     - +26.7
     - +26.2
   * - clk insertion delay at SS, FF (ps)
     - 307 to 337, 163 to 201
     - mean 312, 177
   * - clk skew at SS (ps)
     - 30
     - 32
   * - port registers from the mean, clk (ps)
     - 20.2
     - 15.9 (limit 34)
   * - ring_clk insertion delay and skew at SS (ps)
     - 130 to 136, 7
     - mean 131
   * - largest clock slew at a register, TT (ps)
     -
     - 28.3 (limit 60)
   * - global route over derated capacity
     - 11 edges, one track each, all with free tracks
     -
   * - router violations
     - 0
     -
   * - hold buffers, and those at macro inputs
     - 1,903, 7
     -
   * - standard cells, without fill and taps
     - 53,340
     -
   * - design area, with macros (um2)
     - 14,328
     -
   * - utilization
     - 70%
     -

Most hold buffers sit on scan paths between neighbouring flops. Only 7 drive
a macro input, so the early macro clock covers the 50 ps of hold at the
1,418 macro inputs as planned.

The flow's clock figures are from ``make clocks`` on the clock tree stage,
and its slack from ``flow/final_timing.tcl``. The flow reads setup 7 ps and
hold at FF 3 ps worse than sign-off.

Setup after new RTL
-------------------

The next run of the flow took in new RTL of the table row and the lane
buses. Synthesis read -208 ps by ideal clocks and wires, placement met the
clock again after repair (+12.3 ps), and the repair on global routes ended
at +10.5 ps. The flow's final timing then read -10.7 ps at SS, TNS
-15.6 ps, on two scan outputs::

    scan_out[1] (output)                  608.89  619.59  -10.69 (VIOLATED)
    scan_out[0] (output)                  608.89  613.78   -4.89 (VIOLATED)

The path runs from the last flop of chain 1, ``u_registers.segment_count[29]``,
through its output buffer and three hold buffers to the port. Two things
added up. The final timing read the constraints before the wires, so the
register that port budgets count from was picked on ideal wires, and the
global route's estimates read setup about 20 ps better than extraction.

The final timing now reads the wires first, which alone gave -2.1 ps. The
route stage then repairs once more on extracted wires, with 10 ps of setup
margin, and routes the changes again::

    [INFO RCX-0910] Routed: setup slack -1.143, total -1.143, hold slack 9.857, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 195 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 10.852, total 0.000, hold slack 9.951, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at FF (ps)
     - router violations
   * - new RTL, constraints read before the wires
     - -10.7
     - -15.6
     - +7.1
     - 0
   * - the same, wires read first
     - -2.1
     - -2.1
     - +9.6
     - 0
   * - repair on extracted wires after routing
     - +10.9
     - 0
     - +10.0
     - 0

The route check of CI failed on the first of these, as it must. The block
then has 53,928 standard cells without fill and taps, 14,298 um2 with the
macros, and 70% utilization. Global route ends 3 edges one track over the
derated capacity, all with free tracks.

Sign-off timing runs
--------------------

``signoff run signoff/render_engine.toml --only slack,electrical,clocks``
passed every item on both routed blocks. The first run took 10.5 minutes,
the second 12::

    PASS  electrical   13 of 13 items passed, 222 s
    PASS  slack        42 of 42 items passed, 222 s
    PASS  clocks       16 of 16 items passed, 728 s
    figures: period_ns=0.68 setup_slack_ns=0.017333 hold_slack_ns=0.009582

.. list-table::
   :header-rows: 1

   * - item
     - first block
     - after new RTL and the repair on extracted wires
   * - setup/func/SS
     - 11.7 ps, ``u_sequencer.issue_column[1]`` to ``lanes[5]`` ``distance_sum[1]``
     - 17.3 ps, ``lanes[6]`` ``level_sum[0]`` to ``level[0]``
   * - hold/func/FF
     - 9.1 ps, to ``lanes[10]`` ``level_sum[9]`` (SI)
     - 9.6 ps, to ``lanes[0]`` ``level_carry[13]`` (SI)
   * - hold/func/SS
     - 26.2 ps
     - 23.7 ps
   * - output_hold/func/FF
     - 41.3 ps, ``scan_out[2]``
     - 47.6 ps, ``scan_out[15]``
   * - port_skew/func/FF/clk (limit 34 ps)
     - 15.9 ps, ``u_drain.tile_tdata[109]``
     - 19.7 ps, ``u_registers.segment_count[29]``
   * - port_skew/func/SS/ring_clk (limit 500 ps)
     - 3.9 ps
     - 2.3 ps
   * - slew/func/TT at clock pins (limit 60 ps)
     - 28.3 ps
     - 32.4 ps
   * - slew/func/SS (limit 320 ps)
     - 209 ps
     - 205 ps
   * - capacitance/func/FF (limit 23.0 fF)
     - 11.7 fF
     - 12.6 fF
   * - clk mean arrival at SS, FF
     - 312 ps, 177 ps
     - 328 ps, 186 ps
   * - clk skew
     - 32 ps
     - 32 ps

Paths into and out of the memories are estimates, since the memories have a
typical view only. Nothing failed, so nothing was changed after either run.
The flow reads setup 6 to 7 ps worse than sign-off and hold at FF within
1 ps of it.

Not checked here: the routing, antenna, grid, drop, power and DRC checks of
a whole sign-off run.
