Release 1.2 run
===============

Release 1.2 was built once from a clean checkout of commit ``33aba5e`` with
an empty ``build/``, by ``make signoff``. That target builds release 1.0, the
ECO of release 1.1 and the 1.6 GHz grade from synthesis to the final GDS with
their hand-off views, and runs the whole sign-off and then every own check on
each of the three. It took 68 minutes 44 seconds on 8 threads, beside a CI
run for part of the time, and ended with exit status 0::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of each level has the sha256 of the working build's:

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

Releases 1.0 and 1.1 are therefore unchanged by the grade, their constraints'
move to a period variable included. Every one of the grade's 111 figures
equals that of the recorded run (runs, 1.6 GHz grade), the RTL simulation's
run time excepted (1.081 against 0.892 s).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
   * - floorplan
     - pass, 16 chains of 8,914 scan flops
   * - threshold share
     - pass, SLVT 14,208 of 56,559 (25.1%)
   * - route
     - pass, 0 items
   * - clone trace and copy proof
     - pass, 81 copies of 30 registers
   * - clock report
     - core port registers within 22.8 ps of their mean (window 31.2 ps)
   * - idle power, bench at 0.625 ns
     - pass, 3.39%
   * - views
     - pass, 529 ports agree
   * - equivalence, copies merged
     - 2,787 points, against the grade's RTL copy
   * - scan shift
     - all 16 chains with the memory check (0 enables, 0 table words
       changed), broken chain caught
   * - ``scan_en`` in shift mode at SS
     - latest 6,495 ps, worst slack +3,525.6 ps
   * - latency
     - pass, 12 cycles at most, on every level, and the copy with four stages
       added fails at 16

Release bars
------------

``signoff run signoff/render_engine_fast.toml --release`` on the same build
gave::

    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS render_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures, in 18 minutes 55 seconds. At the release bars the
mutants count the design's own bench alone, which caught 28 of 30 (bar 26)
and 19 of 20 in control logic. Its notes name the root clock gate's test
enable inverted, the table's hold stuck off, which needs ``scan_en`` high and
so only the extra bench reaches, and bank 8 read in every cycle.
``signoff/pending`` was empty, so nothing was left open.

Not covered
-----------

The release bars count the design's own bench alone. Its one surviving
mutant, bank 8 read in every cycle, only wastes power. The latency check reads
the accumulator's write port, not the macros' write enables. Power and IR drop
rest on the memories' abstract models with their estimates scaled with the
clock, and the DRC deck runs on 46 of the die's 228 windows.

CI
--

``.ci/run`` on a clean clone of ``7b8701c`` with an empty ``HOME`` and an
empty build folder ended with exit status 0 in 29 minutes 15 seconds on 8
threads. It rebuilt the three levels to the final DEFs above.
After the idle power check became one recipe for every level (``f5714ad``),
the same run on a clean clone ended with exit status 0 in 33 minutes 19
seconds, with the same three final DEFs.
