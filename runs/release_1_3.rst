Release 1.3 run
===============

Release 1.3 was built once from a clean checkout of commit ``60cf31d`` with
an empty ``build/``, by ``make signoff``. That target builds release 1.0, the
ECO of release 1.1, the 1.6 GHz grade and the bank clock gates' level from
synthesis to the final GDS with their hand-off views, and runs the whole
sign-off and then every own check on each of the four. It took 75 minutes
37 seconds on 8 threads and ended with exit status 0::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of each level has the sha256 of the working build's and, for
the first three, of the release 1.2 run, so releases 1.0 to 1.2 are unchanged:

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

The record check of release 1.3 passed with all 21 figures within 2% of the
recorded run (runs, Bank clock gates).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.1
   * - setup at SS, hold at FF and SS
     - +13.5 ps, +10.1 ps, +24.1 ps
     - +15.9 ps, +9.8 ps, +24.4 ps
   * - scan shift setup at SS
     - +209.3 ps
     - +188.2 ps
   * - port registers against the mean, worst corner
     - 21.8 ps (window 34 ps)
     - 22.5 ps
   * - power, sustained workload at TT
     - 128.65 mW (goal 135.6 mW), of which 84.6 mW in the macros
     - 204.6 mW
   * - static drop, worse rail
     - 1.35% (9.4 mV, VSS)
     - 2.32% (16.2 mV)
   * - placed cells, cell area
     - 54,930, 8,553.7 um2
     - 54,749, 8,448.6 um2
   * - outline, pins, pin order
     - those of release 1.1 (frozen check, 0 changes)
     - 186.894 x 116.910 um
   * - routing, DRC, LVS
     - 0 router violations, 0 markers outside the stock rules, pass
     - the same

Power and drop rest on the abstract memory models and are estimates. The
drop falls with the regfile clock current at the bank rows.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
   * - floorplan
     - pass, 16 chains of 8,943 scan flops, 69.4% placed
   * - threshold share
     - pass, SLVT 7,950 of 54,930 (14.5%)
   * - route
     - pass, 0 items
   * - clone trace and copy proof
     - pass, 78 copies of 28 registers
   * - clock report
     - regfile pins at least 57.3 ps ahead at SS and 18.3 ps at FF (floors
       54 ps and 14 ps), port registers within their window
   * - idle power
     - pass, 3.48% (1.56 mW against 44.7 mW of standard cells at TT)
   * - views
     - pass
   * - equivalence, copies merged
     - 2,883 points, against the level's RTL copy
   * - scan shift
     - all 16 chains with the memory check (0 enables, 0 table words
       changed), broken chain caught
   * - ``scan_en`` in shift mode at SS
     - latest 6,562 ps, worst slack +3,624.9 ps
   * - latency
     - pass, 12 cycles at most
   * - enable slack
     - memory enables +64.6 ps at SS and +37.5 ps at FF, gate enables
       +156.2 ps and +108.4 ps
   * - gate on each regfile clock pin
     - pass, 32 of 32; release 1.1's DEF and the three hand-written cases
       fail
   * - edges against accesses, gate level
     - pass, 12.91 pins a cycle in the power window; the copy with bank 0's
       read gate held open fails on that pin

Release bars
------------

``signoff run signoff/render_engine_low_power.toml --release`` on the same
build gave::

    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS render_engine_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures, in 14 minutes 30 seconds.

At the release bars the mutants count the design's own bench alone, which
caught 26 of 30 (bar 26) and 17 of 20 in control logic. Besides the
survivors listed in the run record of the level (runs, Bank clock gates), its
notes name the table's hold stuck off, which needs ``scan_en`` high and so
only the extra bench reaches, as in release 1.1. ``tb/pending`` was empty, so nothing was left open.

Closed and open at release
--------------------------

Closed: the bank clock gates (review findings H1 to H4), with the level a
drop-in for release 1.1 at 128.65 mW against 204.6 mW. The README holds one
targets table for releases 1.1 to 1.3. CI runs the function groups once for
each distinct RTL copy and the grade and the level side by side, and took
24 minutes 1 second on a clean clone of ``623c1c5``, which adds this record
and the README's column, with an empty home folder and exit status 0, and
built the four final DEFs with the sha256 above. The grade's
hooks that read release 1.1's DEF now stop on any statement they can't read
(``make release_def_bad``), because the router offers no second database to
read it into.

Open, none of them a sign-off item:

- The mutant survivors of the level: a bank's clock enable or a gate's test
  enable stuck at 1 only waste power and are the edge count's to find, and a
  bank's render enable term stuck at 1 is masked by the gate. The root clock
  gate's test enable inverted survives as in release 1.1.
- The edge count runs the workload with ``scan_en`` low and matches edges to
  the clock's rise with zero-delay cell models. The gate check does not tell a
  read gate from a write gate.
- The level's clock hooks repeat much of the block's, whose released scripts
  stay as they are.
- Power and drop rest on the abstract memory models, with the saving on the
  question to the memory's datasheet (Render engine integration notes, Bank
  clock gates), and sign-off's DRC deck samples 46 of 228 windows.

Later changes
-------------

After the release, the clock tree hooks of the block and of this level
share their procedures in ``flow/clock_tree.tcl`` (commit ``182a4b4``)
instead of the level repeating about 90 lines of the block's, the open item
above. The working build, rebuilt from the tree stage on, gave tree-stage
DEFs of release 1.0, the grade and this level byte for byte equal to those
of the release run, and the four final DEFs kept the sha256 above; the clock
reports and the gate check passed with the same figures.

To rebuild release 1.3, check out ``60cf31d``, make ``build/`` an empty
folder, and run ``make signoff``. ``make low_power`` builds the level alone,
and ``make low_power_views`` its hand-off views in ``build/low_power/views``.
