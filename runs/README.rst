Runs
====

One row for each run that decided something. Slack is at the slow corner in
ps, hold at the fast corner unless the row says otherwise. Overflow counts the
tracks over capacity on the global route, with the figure after the repairs
on global routes in parentheses. Each row names its record.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, 8 lanes
     - synthesis
     - -289
     - -47,886
     - n/a
     - n/a
     - n/a
     - 11,342
     - trial_synthesis.rst
   * - trial synthesis, 12 lanes
     - synthesis
     - -261
     - -190,773
     - n/a
     - n/a
     - n/a
     - 12,865
     - trial_synthesis.rst
   * - first placement, 12 lanes
     - placement
     - +13.4 (after repair; -43.4 before)
     - 0 (-442 before)
     - n/a
     - n/a
     - n/a
     - 14,044
     - first_placement.rst
   * - clock tree, gate free to move
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,389
     - clock_tree.rst
   * - clock tree, skew limit 30 ps
     - clock tree
     - +4.7
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - clock_tree.rst
   * - clock tree, skew limit 0
     - clock tree
     - +11.8
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - clock_tree.rst
   * - global route, no blockages
     - global route
     - n/a
     - n/a
     - n/a
     - 130 (53 after repair)
     - n/a
     - n/a
     - global_route.rst
   * - global route, channels at 30%
     - global route
     - n/a
     - n/a
     - n/a
     - 29 (22)
     - n/a
     - n/a
     - global_route.rst
   * - global route, channels and a strip at 60%
     - global route
     - n/a
     - n/a
     - n/a
     - 12 (5)
     - n/a
     - n/a
     - global_route.rst
   * - detailed route, pairs 27.02 um apart
     - detailed route
     - n/a
     - n/a
     - n/a
     - 12 (5)
     - 2,827
     - n/a
     - detailed_route.rst
   * - detailed route, pairs on the track grid
     - detailed route
     - n/a
     - n/a
     - n/a
     - 13 (9)
     - 0
     - n/a
     - detailed_route.rst
   * - first routed block
     - final
     - +4.5
     - 0
     - +5.8 at FF, +26.7 at SS
     - 11 (11), all with free tracks
     - 0
     - 14,328
     - routed_block.rst
   * - sign-off slack, electrical, clocks, first block
     - sign-off timing
     - +11.7
     - 0
     - +9.1 at FF, +26.2 at SS
     - n/a
     - n/a
     - 14,328
     - routed_block.rst
   * - routed block after new RTL
     - final
     - -10.7
     - -15.6
     - +7.1
     - 18 (3), all with free tracks
     - 0
     - 14,298
     - routed_block.rst
   * - the same, repaired on extracted wires
     - final
     - +10.9
     - 0
     - +10.0 at FF, +24.1 at SS
     - 18 (3), all with free tracks
     - 0
     - 14,298
     - routed_block.rst
   * - sign-off slack, electrical, clocks, repaired block
     - sign-off timing
     - +17.3
     - 0
     - +9.6 at FF, +23.7 at SS
     - n/a
     - n/a
     - 14,298
     - routed_block.rst
   * - whole sign-off, first
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,298
     - signoff_whole.rst
   * - whole sign-off, second (recorded)
     - sign-off
     - +17.3
     - 0
     - +9.6 at FF
     - n/a
     - 0
     - 14,298
     - signoff_whole.rst
   * - whole sign-off, third
     - sign-off, OPEN on ir
     - +17.3
     - 0
     - +9.6 at FF
     - n/a
     - 0
     - 14,298
     - signoff_whole.rst
   * - M6 every 2.7 um, M7 every 10.8 um (copy of the flow)
     - sign-off power and ir
     - +18.8 (flow)
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - signoff_whole.rst
   * - the same, M8 and M9 2.0 um every 7.2 um (copy of the flow)
     - sign-off power and ir
     - +14.5 (flow)
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - signoff_whole.rst
   * - whole sign-off, fourth, denser grid (recorded)
     - sign-off, PASS
     - +17.7
     - 0
     - +9.0 at FF, +21.6 at SS
     - n/a
     - 0
     - 14,139
     - signoff_whole.rst
   * - broadcast register copies, four placement seeds (copy of the flow)
     - placement
     - +11.2 to +13.6 (+12.0 to +15.1 without)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - broadcast_clones.rst
   * - routed block with 80 copies of 29 broadcast registers
     - final
     - +12.9 (flow)
     - 0
     - +10.0 at FF (flow)
     - n/a
     - 0
     - n/a
     - broadcast_clones.rst
   * - whole sign-off with the copies (recorded)
     - sign-off, PASS
     - +17.4
     - 0
     - +9.9 at FF, +20.9 at SS
     - n/a
     - 0
     - 14,217
     - signoff_whole.rst
   * - proof that every register copy holds its register's value
     - final, proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - broadcast_clones.rst
   * - record bands and lane masks, outline from the synthesized area (22,045 um2, over the frozen outline)
     - final
     - +12.6 (flow)
     - 0
     - +9.8 at FF (flow)
     - n/a
     - 0
     - n/a
     - band_masks.rst
   * - record bands and lane masks, frozen outline
     - final
     - +11.8 (flow)
     - 0
     - +10.6 at FF (flow)
     - n/a
     - 0
     - n/a
     - band_masks.rst
   * - whole sign-off with bands and masks (recorded)
     - sign-off, PASS
     - +15.9
     - 0
     - +9.8 at FF, +24.4 at SS
     - n/a
     - 0
     - 14,344
     - band_masks.rst
   * - release 1.0, make signoff from a clean checkout
     - sign-off, PASS, every own check passing
     - +15.9
     - 0
     - +9.8 at FF, +24.4 at SS
     - n/a
     - 0
     - 14,344
     - release_1_0.rst
   * - release 1.0, release bars
     - sign-off, PASS
     - +15.9
     - 0
     - +9.8 at FF, +24.4 at SS
     - n/a
     - 0
     - 14,344
     - release_1_0.rst
   * - route hooks in the tools folder, flow rebuilt from the floorplan
     - final, DEF, netlist and SPEF unchanged
     - +11.8 (flow)
     - 0
     - +10.6 at FF (flow)
     - n/a
     - 0
     - 14,344
     - memory_hold.rst
   * - memory hold ECO, first whole sign-off
     - sign-off, FAIL on goals and record
     - +15.9
     - 0
     - +9.8 at FF, +24.4 at SS
     - n/a
     - 0
     - 14,347
     - memory_hold.rst
   * - memory hold ECO, whole sign-off (recorded)
     - sign-off, PASS
     - +15.9
     - 0
     - +9.8 at FF, +24.4 at SS
     - n/a
     - 0
     - 14,347
     - memory_hold.rst
   * - release 1.1, make signoff from a clean checkout
     - sign-off, PASS on release 1.0 and the ECO, every own check passing
     - +15.9
     - 0
     - +9.8 at FF, +24.4 at SS
     - n/a
     - 0
     - 14,347
     - release_1_1.rst
   * - release 1.1, release bars
     - sign-off, PASS
     - +15.9
     - 0
     - +9.8 at FF, +24.4 at SS
     - n/a
     - 0
     - 14,347
     - release_1_1.rst
   * - 1.6 GHz grade, release 1.0 timed at 625 ps
     - final of release 1.0, timed by ``make fast_start``
     - -43.2
     - -16,294
     - n/a
     - n/a
     - n/a
     - 14,298
     - speed_grade.rst
   * - 1.6 GHz grade, synthesis at 625 ps, placement
     - placement
     - +11.0 (after repair; -98.3 before)
     - 0 (-23,309 before)
     - n/a
     - n/a
     - n/a
     - 14,327
     - speed_grade.rst
   * - 1.6 GHz grade, synthesis at 625 ps, final
     - final
     - +9.6
     - 0
     - +10.1 at FF, +24.1 at SS
     - 48 congested gcells, all with free tracks
     - 0
     - 14,701
     - speed_grade.rst
   * - 1.6 GHz grade, whole sign-off, first
     - sign-off, FAIL on record alone
     - +7.6
     - 0
     - +9.1 at FF, +21.6 at SS
     - n/a
     - 0
     - 14,701
     - speed_grade.rst
   * - release 1.2, make signoff from a clean checkout
     - sign-off, PASS on release 1.0, the ECO and the grade, every own check
       passing
     - +7.6
     - 0
     - +9.1 at FF, +21.6 at SS
     - n/a
     - 0
     - 14,701
     - release_1_2.rst
   * - release 1.2, release bars
     - sign-off, PASS
     - +7.6
     - 0
     - +9.1 at FF, +21.6 at SS
     - n/a
     - 0
     - 14,701
     - release_1_2.rst
   * - bank clock gates, gates from the level-2 buffer
     - clock tree
     - +10.7
     - 0
     - +10.0
     - n/a
     - n/a
     - 14,266 (placed)
     - bank_clock_gates.rst
   * - bank clock gates, gates from the net ahead of the level-2 buffer
     - final
     - +12.3
     - 0
     - +10.3 at FF, +24.2 at SS
     - 36 congested gcell edges, all with free tracks
     - 0
     - 14,573
     - bank_clock_gates.rst
   * - bank clock gates, whole sign-off, first
     - sign-off, FAIL on record alone
     - +13.5
     - 0
     - +10.1 at FF
     - n/a
     - 0
     - 14,573
     - bank_clock_gates.rst
   * - release 1.3, make signoff from a clean checkout
     - sign-off, PASS on all four levels, every own check passing
     - +13.5
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0
     - 14,573
     - release_1_3.rst
   * - release 1.3, release bars
     - sign-off, PASS
     - +13.5
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0
     - 14,573
     - release_1_3.rst
   * - spare cells, fill and decap sites only
     - scratch route of the tie nets, 9 pins without access
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spare_cells.rst
   * - spare cells, middle four M2 tracks clear
     - final
     - +12.5
     - 0
     - +10.3 at FF, +24.2 at SS
     - n/a
     - 0
     - 14,746
     - spare_cells.rst
   * - spare cells, whole sign-off, first
     - sign-off, FAIL on the goal ``nets_rerouted`` (82 against 0) and on record
     - +14.6
     - 0
     - +10.1 at FF
     - n/a
     - 0
     - 14,746
     - spare_cells.rst
   * - spare cells, whole sign-off, recorded
     - sign-off, PASS
     - +14.6
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0
     - 14,746
     - spare_cells.rst
   * - release 1.4, spare level from a clean checkout, release bars
     - sign-off, PASS, every own check passing
     - +14.6
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0
     - 14,746
     - release_1_4.rst
   * - control bit, changed nets routed with their wiring loaded
     - scratch route, 9 existing nets routed anew
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - gate_control.rst
   * - control bit, new nets and anchored branches in two sessions
     - final
     - +12.5
     - 0
     - +10.3 at FF, +24.2 at SS
     - n/a
     - 0, 237 dead ends of stubs
     - 14,746
     - gate_control.rst
   * - control bit, whole sign-off, first
     - sign-off, FAIL on power and drop (workload named as a bench run) and on record
     - +14.7
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0
     - 14,746
     - gate_control.rst
   * - control bit, whole sign-off, recorded
     - sign-off, PASS
     - +14.7
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0
     - 14,746
     - gate_control.rst
   * - six levels, make signoff from a clean checkout of 6de73e9 on an idle machine, with the route check's stub rule and the four-state simulation of every level
     - sign-off PASS on all six levels in 2 h 31 min, every own check passing, the final DEFs of d954391
     - +14.7
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0, 237 dead ends, all on the 13 stubs of trimmed nets
     - 14,746
     - route_and_four_state.rst
   * - release 1.5, make signoff of d954391 again on the built folder, two sign-offs at a time with seven threads each
     - sign-off PASS on all six levels in 66 min of sign-offs, every own check passing
     - +14.7
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0, 237 dead ends of stubs
     - 14,746
     - release_1_5.rst
   * - release 1.5, make signoff of six levels from a clean checkout of d954391 on an idle machine, then release bars
     - sign-off PASS on all six levels in 2 h 7 min; release bars FAIL on mutants of the locked bench (25 of 30)
     - +14.7
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0, 237 dead ends of stubs
     - 14,746
     - release_1_5.rst
   * - release 1.5, make signoff of six levels from a clean checkout of faf861c, release bars beside it
     - sign-off PASS on all six levels in 4 h 12 min; release bars FAIL on mutants of the locked bench (25 of 30)
     - +14.7
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0, 237 dead ends of stubs
     - 14,746
     - release_1_5.rst
   * - release 1.5, make signoff of six levels from a clean checkout of 819c6fa, then release bars
     - sign-off PASS on five levels, release 1.2's rtl FAIL at four threads (PASS alone at eight); release bars FAIL on mutants of the locked bench (25 of 30)
     - +14.7
     - 0
     - +10.1 at FF, +24.1 at SS
     - n/a
     - 0, 237 dead ends of stubs
     - 14,746
     - release_1_5.rst
