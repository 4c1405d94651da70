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

Closed and open at release
--------------------------

Release 1.2 is the 1.6 GHz grade ``render_engine_fast``, the function of
release 1.1 implemented anew at 625 ps, from synthesis to GDS, in
``build/fast``. Its RTL copy is the released RTL with the memory hold patch.
No speed patch was needed, so the pipeline keeps its 12 stages. The die, the
rows and the 529 signal pins with their shapes, layers and order are read
from release 1.1's final DEF, and sign-off holds ports, pins, pin order and
outline against it. Its description is ``fast/design.json``, its constraints
``constraints/func_fast.sdc`` and ``constraints/shift_fast.sdc``, and its
configuration ``signoff/render_engine_fast.toml`` (runs, 1.6 GHz grade).

.. image:: ../doc/layout_fast.png
   :alt: placed 1.6 GHz grade: the table SRAM in teal at the west, two rows of eight register files in olive along the north and south edges of the east half, standard cells in grey, pins on the west, east and south edges

The picture shows the placed grade, and ``doc/layout_fast_routed.png`` its
signal wiring. ``make fast_picture`` draws both.

Closed in the release:

- The grade closes at 625 ps with SIGNOFF PASS by implementation alone, with
  synthesis at 625 ps, SLVT where repair put it (25.1%), the broadcast copies
  planned again from placed timing (81 copies of 30 registers), and repair
  at both corners (review findings F1 to F5).
- Releases 1.0 and 1.1 keep 680 ps, rebuild to the final DEFs above and stay
  signed off.
- The latency bound of 15 cycles rests on the project's latency check, since
  the RTL assertion cannot fail. The check fails on the copy with four stages
  added (``make latency_bad``).
- The arrival of ``scan_en`` at the scan flops, the clock gates and the
  memory enables is reported on every level (``make scan_enable``).

Left open, none of them a sign-off item:

- With the extra bench the benches catch 29 of the grade's 30 drawn mutants
  (96.7%). The survivor is bank 8 read in every cycle, which only wastes
  power, as in the earlier releases.
- The latency check reads the accumulator's write port, not the macros'
  write enables, so the hold gate between them is outside it. It runs on the
  sustained workload and the overlap case, whose edges share bank words one
  to three segments apart. The bench's back-to-back case has no such pair.
- The ``scan_en`` report launches ``scan_en`` on ``ring_clk`` as well, at
  half that period, and cuts the two crossings through its net, for that
  report alone. The constraints reference it to ``clk`` only, which would put
  its ring-domain endpoints under the one-period crossing bound.
- Hold at FF keeps 9.1 ps. Flat timing at the chip level can read hold
  inside a block a few ps worse than the block alone, so the chip should
  time the grade flat.

Not covered
-----------

The release bars count the design's own bench alone. Power and IR drop rest
on the memories' abstract models with their estimates scaled with the clock,
and the DRC deck runs on 46 of the die's 228 windows.

CI
--

``.ci/run`` on a clean clone of ``7b8701c`` with an empty ``HOME`` and an
empty build folder ended with exit status 0 in 29 minutes 15 seconds on 8
threads. It rebuilt the three levels to the final DEFs above.
After the idle power check became one recipe for every level (``f5714ad``),
the same run on a clean clone ended with exit status 0 in 33 minutes 19
seconds, with the same three final DEFs.

The commits after ``33aba5e`` change the README and the run records, let the
block's clone check and idle power check take the level's description and
constraints so that the grade runs them through the block's recipes, drop an
unused make variable, and add the ``scan_en`` report's bad case to CI. They
change no result. The idle power check gives 3.23% and 3.39% again and still
catches the open gate.
