Release 1.5 run
===============

Run of ``d954391``
------------------

``make signoff`` on commit ``d954391`` ran from a clean checkout with an empty
``build/`` folder on an idle machine, the six sign-offs one at a time with
eight threads each beside the own checks, with nothing else running. It
ended with exit status 0 after 2 hours 7 minutes 28 seconds (7,648 s): the
six levels built in 17 minutes 21 seconds (1,041 s) and signed off in 1 hour
50 minutes 7 seconds (6,607 s) more. The sign-offs took, in turn:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off, with the own checks beside it
   * - release 1.0
     - 16 min 58 s
   * - release 1.1 (ECO)
     - 17 min 31 s
   * - release 1.2
     - 18 min 57 s
   * - release 1.3
     - 19 min 8 s
   * - release 1.4
     - 19 min 40 s
   * - release 1.5
     - 17 min 53 s

The own checks ended before the last sign-off, so the run's length is the
build and the six sign-offs in turn. The same steps took 37 minutes to build
and 31 to 43 minutes a sign-off in the run of ``faf861c`` below, about twice
as long. That run shared the machine for 51 of its 252 minutes, which does
not account for the rest; the cause was not found.

SIGNOFF PASS on all six levels::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_gate_control: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed (no "own check ... failed" line in the run's log),
the bad case of the final stage's route check among them, which stopped on
``router check: 237 DeadEnd`` with another kind allowed in place of the
stubs'. The six final DEFs have the sha256 of the runs below:
``fa0862e2754de73b...`` (release 1.0), ``ca1bd78554e7093d...`` (1.1),
``12f51b6522d7a953...`` (1.2), ``95d9f3a83ac82d1b...`` (1.3),
``3719a034dec989cc...`` (1.4) and ``7fa56b68e19ed436...`` (1.5). Release 1.5's
sign-off gave setup +14.7 ps at SS, hold +10.1 ps at FF and +24.1 ps at SS,
128.67 mW, drop 1.35% (9.45 mV, VSS) and 54 nets rerouted, the figures of
the run of ``faf861c``.

Then ``signoff run signoff/render_engine_gate_control.toml --release -j 8``
on the same build, alone on the machine, took 17 minutes 24 seconds (1,044 s)::

    PASS  rtl          7 of 7 items passed, 998 s
    FAIL  mutants      1 of 2 items passed, 1034 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL render_engine_gate_control (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The five survivors of the locked bench are those of the two runs below, for
the reasons given there, and the miss stays open with no row in
``tb/pending``.

On the same build, with nothing else running,
``make signoff SIGNOFF_SIDE_BY_SIDE=2 SIGNOFF_THREADS=7`` found every level
built and ran the six sign-offs two at a time with seven threads each beside
the own checks. It ended with exit status 0 after 1 hour 6 minutes 17
seconds (3,977 s), the sign-offs taking 3,967 s against 6,607 s one at a
time with eight. SIGNOFF PASS on all six levels, release 1.2's rtl item
among them, and every own check passed. Each sign-off took 20 to 24
minutes beside its partner. This arrangement ran once, on a built folder,
and three at a time with four threads failed release 1.2's rtl item in the
run of ``819c6fa``, so ``make signoff`` keeps one at a time with eight
threads, which the release run used; the two variables choose another
arrangement.

A dry run of ``.ci/run`` on a clean clone of ``8dfe6b8`` with an empty home
folder, with nothing else running, ended with exit status 0 in 38 minutes 1
second (2,281 s). ``ci_gate_control``, release 1.5's part with the route
check's bad case, took 12 minutes 42 seconds (762 s) beside release 1.3's
and release 1.4's parts. A second dry run, on ``6c319ce``, which adds the
equivalence wrapper's shorter docstring, a comment in the ``Makefile`` and
these records, passed in 37 minutes 6 seconds (2,226 s), ``ci_gate_control``
in 12 minutes 26 seconds (746 s), again with nothing else running.

Run of ``faf861c``
------------------

``make signoff`` on commit ``faf861c`` ran from a clean checkout with an empty
``build/`` folder, the six sign-offs one at a time with eight threads each
beside the own checks. It built the six levels in 37 minutes. From the end
of the second sign-off through the third and the first 9 minutes of the
fourth, ``signoff run signoff/render_engine_gate_control.toml --release -j 6``
ran beside it on the same build, so that the run shared the machine for 51
minutes, with at most 14 threads on 15 cores. It ended with exit status 0
after 4 hours 11 minutes 47 seconds (15,107 s), 3 hours 34 minutes 51 seconds
(12,891 s) of it after the last level was built. Each sign-off took 31 to 43 minutes, alone or beside the release
bars' run, against about 27 at eight threads in release 1.4's run. The run
of ``d954391`` above repeated it with the machine idle.

The six final DEFs have the sha256 that the run of ``819c6fa`` and the
working build recorded, so releases 1.0 to 1.5 are unchanged:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
   * - release 1.0
     - ``fa0862e2754de73b...``
   * - release 1.1 (ECO)
     - ``ca1bd78554e7093d...``
   * - release 1.2
     - ``12f51b6522d7a953...``
   * - release 1.3
     - ``95d9f3a83ac82d1b...``
   * - release 1.4
     - ``3719a034dec989cc...``
   * - release 1.5
     - ``7fa56b68e19ed436...``

The sign-offs::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_gate_control: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's rtl item passed, with eight threads and the release bars'
run beside it.

Every own check passed (no "own check ... failed" line in the run's log).
Release 1.5's sign-off in this run gave the working build's figures: setup
+14.7 ps at SS, hold +10.1 ps at FF and +24.1 ps at SS, 128.67 mW, drop
1.35%, 54 nets rerouted, mutants 30 of 30 with the extra bench. The route
check's bad case of the final stage came after this commit and ran in the
working build alone.

``signoff run signoff/render_engine_gate_control.toml --release -j 6`` on the
same build took 51 minutes (3,067 s)::

    PASS  rtl          7 of 7 items passed, 1818 s
    FAIL  mutants      1 of 2 items passed, 2678 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL render_engine_gate_control (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The survivors are those of the run of ``819c6fa``: a bank's write clock
enable stuck at 1, ``gates_open`` stuck at 0 in the gates' test enable, the
root gate's test enable inverted, a bank's read gate test enable stuck at 1,
and the table's hold stuck at 0, which needs ``scan_en`` high. Each changes
only when a clock gate passes an edge, or needs ``scan_en`` high, and the
locked bench checks data with ``scan_en`` low, so it sees none of them. The
level's extra bench catches all 30 in the sign-off. The miss stays open, with
no row in ``tb/pending``: sign-off fails a row under which its normal run
finds nothing failing, and the release bars allow no open row.

A dry run of ``.ci/run`` on a clean clone of ``b358aea`` with an empty home
folder ended with exit status 0 in 74 minutes 35 seconds (4,475 s). Nothing
else ran on the machine but a rebuild of release 1.5's final stage in the
working build, six minutes at four threads, during the ECO's synthesis.
``ci_gate_control``, release 1.5's part, took 27 minutes 28 seconds (1,648 s)
beside release 1.3's and release 1.4's parts, 9 minutes of it the function
groups of the level's RTL copy. The commits after ``b358aea`` pass the stub
kind to the route check, add that check's bad case to the own checks and to
``ci_gate_control`` (run in the working build, not in a dry run), and change
documents and records.

Run of ``819c6fa``
------------------

``make signoff`` on commit ``819c6fa`` ran from a clean checkout with an empty
``build/`` folder, with the six sign-offs three at a time on four threads each
beside the own checks, while a CI dry run shared the machine for its first 88
minutes. It built the six levels in 30 minutes and ended after 3 hours 5
minutes (11,108 s) with exit status 1. The six final DEFs have the recorded
sha256, so releases 1.0 to 1.4 are unchanged and release 1.5 is the working
build's:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
   * - release 1.0
     - ``fa0862e2754de73b...``
   * - release 1.1 (ECO)
     - ``ca1bd78554e7093d...``
   * - release 1.2
     - ``12f51b6522d7a953...``
   * - release 1.3
     - ``95d9f3a83ac82d1b...``
   * - release 1.4
     - ``3719a034dec989cc...``
   * - release 1.5
     - ``7fa56b68e19ed436d67be52c64f686bedcbd91ccc12aa41ecc296024c44f4605``

The sign-offs::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL render_engine_fast (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_gate_control: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's rtl item found differences on the netlist and RTL copy that
release 1.4's run passed, both unchanged::

    fail registers: 861 of 8889 registers' next states differ from the RTL: u_lanes.lanes[0].u_lane.carry_down, ...
    note: 4 registers of the RTL have no partner: u_ingest.u_normal.newton_low[5], ...

``signoff run signoff/render_engine_fast.toml --only rtl -j 8`` on the same
build, alone, passed (7 of 7 items, 669 s). The item's result depends on the
thread count or the load, so ``make signoff`` now runs the sign-offs one at a
time with eight threads (commit ``dac9177``), which this run did not measure.

Every own check passed but ``gate_control_check_route``, which failed on the
237 dead ends of the trimmed branches' stubs: it had passed in the working
build only through the level's pending row, dropped before the run. Commit
``e3d8e95`` accepts that kind of item alone on this level, and the fixed
check passed on the release build's files (0 items failing).

Then ``signoff run signoff/render_engine_gate_control.toml --release``::

    FAIL  mutants      1 of 2 items passed, 1870 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL render_engine_gate_control (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

At the release bars the mutants count the design's own bench alone. The
survivors include ``gates_open`` stuck at 0 in the gates' test enable, which
the locked bench cannot see and the level's extra bench kills, as it kills
every mutant of the patch. Release 1.5 therefore passes the sign-off of
``make signoff`` but not the release bars, and that miss stays open.

A CI dry run of ``.ci/run`` on a clean clone of ``819c6fa`` with an empty home
folder ended with exit status 0 in 88 minutes 27 seconds, beside the release
run's three sign-offs. ``ci_gate_control`` ended 10 minutes after
``ci_low_power``. CI was not measured on an idle machine with that commit.

Closed and open at release
--------------------------

Closed: the control bit that holds the bank clock gates open (review
findings T1 to T4), as a metal-only change on release 1.4's base layers,
signed off with every own check passing in the same ``make signoff`` as the
five released levels, which rebuild to their recorded final DEFs.

Open:

- The release bars: the locked bench catches 25 of the level's 30 drawn
  mutants (bar 85%); the level's extra bench catches all 30.
- The 237 dead ends of the trimmed branches' stubs above M5, kept so that
  those masks keep their shapes.
- Release 1.4's open items apply to the level unchanged.

To rebuild release 1.5, check out ``d954391``, make ``build/`` an empty
folder, and run ``make signoff``.
