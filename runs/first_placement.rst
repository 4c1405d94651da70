First placement at full size
============================

The 12-lane RTL was taken through synthesis, floorplan and placement with the
flow as committed at ``ce87e93`` (``make place``, 8 threads). Timing is at
the slow corner with ideal clocks, estimated wires, scan flops swapped in and
stitched, 20 ps setup uncertainty and the 5% derates of the constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (registers, clock gates)
     - 46,846 (8,543, 864)
   * - placed components, taps and macros included
     - 55,745 (4,125 taps)
   * - die, core
     - 186.73 x 116.91 um, 182.41 x 112.59 um (aspect 1.597)
   * - utilization at floorplan, placed
     - 63.0%, 68.2%
   * - worst slack before and after the placement's repair
     - -43.4 ps, +13.4 ps
   * - total negative slack before and after
     - -442 ps, 0
   * - SLVT share of standard cells
     - 12.7%
   * - stage times (synthesis, floorplan, placement)
     - 19 s, 9 s, 23 s

The worst endpoints after repair were the carry registers of lane 11's
distance stage, fed from ``u_sequencer.issue_row``, and two registers of the
Newton step in the edge normal. The lane paths are the hand-written
carry-save trees, which map to chains of five or six full adders.

Two synthesis settings were decided on these placed results. A leakage
price of 0.15 between thresholds gave 5% SLVT cells but -123 ps and
-20.3 ns of TNS before repair, so the default price was kept. High effort
took the miss before repair from -87 ps to -43 ps for 12 s more run time.

Global routing was tried on this placement outside the committed flow. It
left 129 tracks over capacity on 126 gcell edges, mostly on M6, the worst
(109%) at a channel mouth under the north bank row. That finding goes to the
routing stage.
