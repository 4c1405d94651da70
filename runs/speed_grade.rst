1.6 GHz grade
=============

The grade ``render_engine_fast`` is release 1.1's function closed at 625 ps at
SS. It is built by the block's own stages in ``build/fast`` from its own RTL
copy (the released RTL with ``eco/memory_hold.patch``), its own design
description and ``constraints/func_fast.sdc``, and the floorplan takes the
die, the rows and the 529 signal pins of release 1.1's final DEF
(``fast/floorplan.tcl``, ``fast/pins.tcl``).

Starting point
--------------

``make fast_start`` times the routed database of release 1.0 at SS with
``constraints/func_fast.sdc``, on the flow's parasitics::

    endpoints 20610
    worst -43.2 ps
    total -16293.8 ps
    failing 886
    under 40 ps 3017

The worst slack and the total agree with the figures of the plan (-43 ps,
-16.3 ns). The counts are a little lower than its 892 failing and 3,023 under
40 ps, since this report counts each endpoint once, at its worst path.

First attempt: synthesis at 625 ps
----------------------------------

The only change against the block's flow is the period: synthesis, placement
repair, the broadcast copies, the tree and both repairs after routing all
work at 625 ps. Vt, density, tree settings and route settings are the
block's. The stages were judged as they came:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - release 1.0 at 680 ps
   * - synthesis
     - 48,151 cells, estimate -245 ps
     - 47,370 cells, estimate -152 ps
   * - placement
     - -98.3 ps (TNS -23.3 ns) before repair, +11.0 ps after, 70%
     - +13.4 ps after repair (first placement)
   * - broadcast copies
     - 81 copies of 30 registers
     - 79 copies of 29 registers
   * - clock tree, after repair
     - +1.5 ps setup, +10.0 ps hold
     - n/a
   * - global route
     - 48 congested gcells, all with free tracks after the repair, 71%
     - 41 congested gcells
   * - final, flow's report
     - +9.6 ps at SS, hold +10.1 ps at FF, 0 router violations
     - +10.9 ps, hold +10.0 ps at FF
   * - sign-off slack
     - +7.6 ps at SS, hold +9.1 ps at FF, +21.6 ps at SS
     - +15.9 ps, hold +9.8 ps at FF

The placement closed after repair, so the routed block was carried to
sign-off without a second attempt. The worst setup paths of the final block
are listed by ``make fast_paths``. SLVT takes 14,208 of 56,559 cells (25.1%,
bar 35%), against 15.9% in release 1.0, because repair at 625 ps swaps to
SLVT on the paths from ``issue_column`` into the lanes and through the
normal's Newton steps. No RTL change was needed, so ``fast/speed`` holds no
patch and the pipeline keeps its 12 stages.

Two faults of the set-up were found on the way and mended before the run
above. The grade's constraints first stood in a folder of their own, from
which synthesis may not read the block's files, so the netlist came out
without a clock (worst slack "none"). They now stand beside the block's. The
floorplan first took the row height from two row pieces of the same height,
which left the core one row short. It now takes distinct row heights. Both
runs were stopped at the floorplan.

Sign-off
--------

The whole run of ``signoff/render_engine_fast.toml`` on this build passed
every check but record, which had no rows yet for the grade::

    SIGNOFF FAIL render_engine_fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +7.6 ps at SS, hold +9.1 ps at FF, power 224.5 mW, static
drop 2.64% (18.5 mV), coverage 100% of lines and 99.8% of branches, 29 of 30
mutants (96.7%, 95% in control logic), 12.0 band pixels a cycle. The frozen
check held ports, pins, pin order and outline against release 1.1. The one
surviving mutant is bank 8 read in every cycle, which only wastes power, as in
releases 1.0 and 1.1.

Run again with ``--record`` on the same build, it gave SIGNOFF PASS with 29
checks and the same figures, and wrote the grade's rows into
``runs/signoff.csv``.
