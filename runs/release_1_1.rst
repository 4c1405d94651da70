Release 1.1 run
===============

Release 1.1 was built once from a clean checkout of commit ``5b9e1ba`` with
an empty ``build/``, by ``make signoff``. That target builds release 1.0 from
synthesis to the final GDS with its hand-off views, applies the ECO, writes
the ECO block's views, and runs the whole sign-off and then every own check,
first on release 1.0 and then on the ECO block. It took 42 minutes 41
seconds on 8 threads and ended with exit status 0::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every one of the 106 figures of release 1.0's report equals that of the
release 1.0 run at ``869da0d``, and every one of the ECO's 111 figures equals
that of the recorded run at ``16532c4``, the RTL simulation's run time
excepted in both (1.001 against 1.171 s, and 1.044 against 1.047 s). The flow
and the ECO therefore repeated both blocks exactly, and the release 1.0
database from which the ECO starts is the signed-off one.

After the release, unused variables were taken out of ``eco/memory_hold.tcl``.
Built again, the ECO's final DEF has the sha256 of the release build's
(``ca1bd78554e7093d0503258c18a36d974db84ad20b8fbda4ca76b312cce25e05``), and
its change list is the same. Later, the ECO script took its global route
layers and adjustment from the flow's settings script (``FASTROUTE_TCL``)
instead of a copy of their values. Run again, it gave the same route
database, final DEF, netlist, SPEF and change list, and a GDS that differs
from the release build's only in its dates. The make recipes that the block
and the ECO now share expand to the same commands as before.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - ECO block
   * - floorplan
     - pass, 63.6% starting, 69.1% placed
     - pass, on the final DEF (94.7% with fill)
   * - threshold share
     - pass, SLVT 8,697 of 54,704 (15.9%)
     - pass, SLVT 8,697 of 54,749 (15.9%)
   * - route
     - pass, 0 items
     - pass, 0 items
   * - clone trace and copy proof
     - pass, 79 copies of 29 registers
     - pass, 79 copies of 29 registers
   * - clock report
     - core port registers within 18.5 ps of their mean at SS
     - the same
   * - idle power
     - pass, 3.23%
     - pass, 3.23%
   * - views
     - pass, 529 ports agree
     - pass, 529 ports agree
   * - equivalence, copies merged
     - 2,787 points, both bad netlists differ
     - 2,787 points, against the patched RTL
   * - scan shift
     - all 16 chains, broken chain caught
     - all 16 chains with the memory check, broken chain caught, and the
       memory check failing on release 1.0 as it must
   * - enable slack
     - n/a
     - worst +64.7 ps setup at SS, +40.8 ps hold at FF

Release bars
------------

``signoff run signoff/render_engine_eco.toml --release`` on the same build
took 15 minutes 35 seconds and gave::

    PASS  record       21 of 21 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS render_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures. At the release bars the mutants count the design's
own bench alone, which caught 28 of 30 (bar 26) and 19 of 20 in control logic.
Its survivors are the two of release 1.0 and mutant 22, the table's hold
stuck off, which needs ``scan_en`` high and so only the extra bench reaches.
``signoff/pending`` was empty, so nothing was left open.

Not covered
-----------

The release bars count the design's own bench alone, so the ECO's extra
bench, which raises ``scan_en``, adds nothing there. Two changes of the hold
would survive any bench if drawn (runs, Memory hold ECO). Power and IR drop rest on the memories'
abstract models, and the DRC deck runs on 46 of the die's 228 windows.
