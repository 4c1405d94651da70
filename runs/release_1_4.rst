Release 1.4 run
===============

Release 1.4 was built from two clean checkouts with empty ``build/`` folders,
on 8 threads each. ``make signoff`` on commit ``f7f9572`` builds the five levels,
release 1.0, the ECO of release 1.1, the 1.6 GHz grade, the bank clock gates'
level and the spare cells' level, from synthesis to the final GDS with their
hand-off views, then runs the whole sign-off and every own check on each in
turn. Its five final DEFs have the recorded sha256, so releases 1.0 to 1.3
are unchanged and the spare level is the working build's:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
   * - release 1.0
     - ``fa0862e2754de73b6ad618351079ff2aea81bd951e62888a169dc1d3cffad241``
   * - release 1.1 (ECO)
     - ``ca1bd78554e7093d0503258c18a36d974db84ad20b8fbda4ca76b312cce25e05``
   * - release 1.2
     - ``12f51b6522d7a953955cb5dc3ac16d21098742768a7987b0a4dedc4478b6c0a8``
   * - release 1.3
     - ``95d9f3a83ac82d1bf37430c7fb8f349e7d8752e8130baab12587fd45a3d986ff``
   * - release 1.4
     - ``3719a034dec989cc63793ba685b1bd963796c0e62d42b8290b0672cb5e33108d``

That run signed off the first levels in turn while the second checkout below
shared the machine::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

No own check of those four levels failed. The run was stopped at the start
of the spare level's sign-off, after 3 hours 20 minutes on a shared machine,
because the five sign-offs in turn take longer than the time left. That level
is signed off by the second checkout.

The spare level's sign-off takes about 40 minutes on its own, so the five
levels in turn take over two hours. The level was therefore also built and
signed off from a second clean checkout, of ``d3a3620``, by
``make spare_final spare_views``, then
``signoff run signoff/render_engine_spare.toml --release``, then every own
check of the level. ``d3a3620`` differs from ``f7f9572`` in the spare level's
ECO script (the clear distance converted by the database's units, comments),
its make file (stamps) and its run record, and builds the same final DEF.

It took 69 minutes 40 seconds and ended with exit status 0. The build gave
the same five sha256 up to release 1.3 and the level, and the release bars
passed::

    PASS  mutants      2 of 2 items passed, 2139 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS render_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 21 recorded figures equal the working build's. The goals are the
throughput (12 against 11.7), the die area (21,850 um2), the power
(128.66 mW against 135.6 mW) and the rerouted nets (82, the new tie nets,
against 82). At the bars the mutants count the design's own bench alone, which
caught 26 of 30 (bar 26) and 17 of 20 in control logic, as on release 1.3.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - setup at SS, hold at FF and SS
     - +14.6 ps, +10.1 ps, +24.1 ps
     - +13.5 ps, +10.1 ps, +24.1 ps
   * - scan shift setup at SS
     - +209.3 ps
     - +209.3 ps
   * - port registers against the mean, worst corner
     - 21.4 ps (window 34 ps)
     - 21.8 ps
   * - power, sustained workload at TT
     - 128.66 mW (goal 135.6 mW)
     - 128.65 mW
   * - static drop, worse rail
     - 1.35% (9.4 mV, VSS)
     - 1.35%
   * - placed cells, cell area
     - 56,242 with 1,312 spares, 8,727.0 um2
     - 54,930, 8,553.7 um2
   * - frozen against release 1.3
     - 0 changes to ports, pins, pin order, outline, placement, clock tree
       and netlist outside the spares; 1,312 cells added, 0 removed, moved
       or resized; 82 nets rerouted, the new tie nets
     - n/a
   * - routing, DRC, LVS
     - 0 router violations, 0 markers outside the stock rules, pass
     - the same

Own checks
----------

Every own check of the level passed in the second checkout, 22 targets:
``spare_same_sources``, ``spare_check_floorplan``, ``spare_check_vt``,
``spare_check_route``, ``spare_check_clones``, ``spare_clone_proof``,
``spare_clocks``, ``spare_clocks_bad``, ``spare_idle_power``,
``spare_check_views``, ``spare_equivalence``, ``spare_scan_shift``,
``spare_scan_enable``, ``spare_latency``, ``spare_enable_slack``,
``spare_check_gates``, ``spare_edges``, ``spare_edges_bad``,
``spare_reach_planned``, ``spare_check_spares``, ``spare_check_spares_bad`` and
``spare_scan_mark_bad``. Their figures are those of the run record of the
level (runs, Spare cells): 82 groups and 1,312 spare cells, farthest standard
cell 17.5 um from a group (16.6 um planned), regfile clock pins 63.0 ps ahead
at SS and 23.4 ps at FF on extracted wires (release 1.3: 62.7 and 23.3),
3.48% idle power, 12.91 regfile clock pins a cycle, latency 12 cycles, every
bad case failing.

CI
--

A dry run of ``.ci/run`` on a clean clone of ``f7f9572`` with an empty home
folder ended with exit status 0 in 58 minutes 55 seconds, while the first
release checkout ran on 8 threads beside it. ``ci_spare`` ran beside
``ci_low_power`` and ended 6 minutes 38 seconds before it, so the fifth level
adds nothing to CI's longest branch. Unloaded, CI took 24 to 31 minutes with
four levels. ``ci_spare`` of ``d3a3620`` passed in the working build.

Closed and open at release
--------------------------

Closed: the spare cells (review findings S1 to S6), with every cell and net of
release 1.3 kept and the level signed off at release 1.3's targets.

Open, none of them a sign-off item:

- The tests of S3 that need a used spare belong to the first metal-only
  change: a ring write to the new bit with the engine idle, the proof's clock
  sources, and a chain trace holding the used flop.
- The database read back from the spliced DEF estimates clock trunks on
  placement by ``set_wire_rc``, so its clock report is compared on extracted
  wires, within 0.5 ps.
- The spare check finds the spares by name. Power and drop rest on the
  abstract memory models, and sign-off's DRC deck samples 46 of 228 windows.
- Release 1.3's mutant survivors apply to the level unchanged.
- ``tb/pending`` is empty.

To rebuild release 1.4, check out ``d3a3620``, make ``build/`` an empty
folder, and run ``make signoff``, or ``make spare_final spare_views`` and the
level's sign-off and own checks alone.
