Route and four-state checks
===========================

Two own checks of the project held less than their written reasons. The route
check of release 1.5 passed any number of dead ends, on any layer and net, in
the final stage and in ``make gate_control_check_route``. The four-state
simulation ran on release 1.0's RTL alone, and only in CI. Commits
``6238984`` and ``af8a3e5`` run the four-state simulation on the RTL copy of
every level in CI and in ``make signoff``, each with a bad case; commits
``729fdae`` and ``6de73e9`` let a dead end stand only on a stub of its own
net, as the trim lists the stubs, and only up to the recorded count. Neither
changes RTL, a constraint or a layout.

Run of ``6de73e9``
------------------

``make signoff`` on commit ``6de73e9`` ran from a clean checkout with an empty
``build/`` folder on an idle machine, the six sign-offs one at a time with
eight threads each beside the own checks. It ended with exit status 0 after
2 hours 31 minutes 6 seconds (9,066 s): the six levels built in 20 minutes 43
seconds (1,243 s) and signed off in 2 hours 10 minutes 23 seconds (7,823 s)
more. The sign-offs took, in turn: release 1.0 19 min 34 s, release 1.1 19
min 15 s, release 1.2 20 min 36 s, release 1.3 22 min 36 s, release 1.4 24 min
21 s and release 1.5 24 min 1 s, 9% to 34% longer than in the run of
``d954391`` (runs, Release 1.5 run). The own checks, the ones added here
among them, ended during the second sign-off, so the run's length is the
build and the six sign-offs in turn.

SIGNOFF PASS on all six levels::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_gate_control: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed (no "own check ... failed" line in the run's log). The
six final DEFs have the sha256 of the release run of ``d954391``:
``fa0862e2754de73b...``, ``ca1bd78554e7093d...``, ``12f51b6522d7a953...``,
``95d9f3a83ac82d1b...``, ``3719a034dec989cc...`` and ``7fa56b68e19ed436...``.
Release 1.5's sign-off gave its figures of that run: setup +14.7 ps at SS,
hold +10.1 ps at FF and +24.1 ps at SS, 128.67 mW, drop 1.35% (9.45 mV, VSS)
and 54 nets rerouted.

Route check of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trim lists 13 stubs on 13 of the 27 trimmed nets, 352 wires and via
points in all; each rises above M5 and keeps the wire below its lowest via.
The router reports 237 dead ends, 8 on M3, 34 on M4, 72 on M5, 97 on M6 and 26
on M7, every one on a stub of its own net. The final stage and
``make gate_control_check_route`` printed::

    router check: 237 DeadEnd
    check route: 237 DeadEnd items on the stubs of 13 trimmed nets, 237 recorded
    check route: 0 items, 0 failing, 0 pending

Its bad cases failed as they must. Release 1.0's route case under the stub
rule: ``check route: 4 items, 4 failing, 0 pending``. The final report with
its first dead end given twice:
``check route: 238 items, 238 failing, 0 pending``, each item marked as one of
238 dead ends at stubs against the 237 recorded. The final DEF with an M4 wire
of ``net4764`` lengthened by 0.2 um past an end off its stubs stopped the
final stage's check::

    dead end added on net4764 M4 at (139.8890, 62.7000)
    stopped on FAIL  render_engine_gate_control:routing:rules/DeadEnd/M4  net:net4764  139.6890  62.7000  -  139.6890  62.7000
    router check: 238 DeadEnd

The router marks the added wire's dead end at the point where it leaves the
net's wire, not at its tip; the bad case accepts a mark anywhere on the added
wire.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The bench's ``test=normal`` run in four states through reset into traffic
passed on each level's RTL copy (28 files for releases 1.0 to 1.2, 29 with
the bank clock gate from release 1.3 on), with no control output unknown. The
same copy with ``tile_tvalid`` kept through reset failed each time on the
bench's four-state check (``unknown control output: ... tile_tvalid x``), as
the bad case requires. Release 1.1's and 1.2's copies have the same content,
as have release 1.3's and 1.4's; each level's copy was run.

CI dry run of ``6de73e9``
-------------------------

``.ci/run`` on a clean clone of ``6de73e9`` with an empty home folder and
nothing else running ended with exit status 0 after 45 minutes 49 seconds
(2,749 s), against 37 minutes 6 seconds for ``6c319ce`` (runs, Release 1.5
run). Release 1.5's part took 15 minutes 34 seconds (934 s) with the level's
route check and its two bad cases added. The four-state simulation of the six
RTL copies and their six bad cases ran in ``ci_function`` with the results
above.

The same dry run of ``8763af4``, which only changes the bad-case script of
the final stage's route check to read the stub list with the route check's
own reader, ended with exit status 0 after 38 minutes 31 seconds (2,311 s),
release 1.5's part in 11 minutes 48 seconds (708 s), the bad case stopping on
the same dead end.
