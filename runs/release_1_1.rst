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
and the ECO now share expand to the same commands as before. Other later
commits took an unused name out of the ECO's make include, let two timing
reports share their session setup and drew both pictures from one base view.
Built again after those, the ECO gave the same final DEF and the same enable
pin slack as the release build, and the pictures were unchanged.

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

Closed and open at release
--------------------------

The release holds the macros during scan shift and core reset (review
findings E1 to E3), so a scan test that follows the rules of the interface
leaves the table SRAM as it was. The RTL change is ``eco/memory_hold.patch``
and the layout change ``eco/memory_hold.tcl`` on the routed database of
release 1.0, and the interface and integration notes give the rules of the
scan test program (runs, Memory hold ECO). The ECO's own targets were met:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - check
   * - start cells moved, resized or removed
     - none
     - 0, 0, 0, and ports, pins, pin order, outline and clock tree unchanged
     - sign-off frozen, goals
   * - cells added
     - at most 45 (33 enable gates, the hold gate and 11 buffers)
     - 45, with 66 fill cells removed under them and 98 added, 85 nets
       rerouted
     - sign-off frozen, goals
   * - slack of the 33 enable pins and of the reset path through the hold
     - not negative
     - worst +64.7 ps setup at SS and +40.8 ps hold at FF (+51.3 and +30.9
       in release 1.0), reset path +105.0 ps and +64.8 ps
     - ``make eco_enable_slack``
   * - macros held during scan shift and core reset
     - no enable high, table unchanged
     - 0 enables and 0 of 256 table words changed, where release 1.0 fails
       with 276 table enables, 7,738 bank writes and all 256 words changed
     - ``make eco_scan_shift``

Two of the router's own commands moved into hooks in ``tools/`` (named in its
README), and release 1.0's final DEF, netlist and SPEF are unchanged by the
move (same sha256). The README's picture now shows the placement, so the
macros, rows and channels can be told apart.

Coverage reaches 100% of the RTL's lines and 99.8% of its branches on both
blocks. The sign-off bench catches 28 of the 30 drawn mutants of the ECO's
RTL (93.3%, 95% in control logic), and with the extra bench, which raises
``scan_en``, 29 of 30. The routed netlist of each block, with its 79 copies
merged, is proved equal to its RTL (2,787 points), and the copy proof holds
on both (runs, Release 1.0 run, Closed at release). Sign-off's own
``rtl`` check proves all but 296 of its 29,545 compare points and rests those
on 64 random runs of 20,000 cycles, as its note says. Power and drop rest on
the register files' Liberty value, as in release 1.0.

These items were left open, none of them a sign-off item:

- Two changes of the hold would survive any bench if drawn (runs, Memory
  hold ECO). They are the hold taken off a bank's read enable alone, whose
  reads the held writes discard, and the reset term dropped, which changes
  only accesses at the first edge of a core reset. The gate-level scan shift
  check shows the second.
- The scan shift check compares the table SRAM alone, since the bank clear
  zeroes the banks after every core reset, and samples the enables at the
  bench's clock edge.
- Sign-off leaves ``scan_en`` untimed at the 33 gates, the scan flops and the
  clock gates, since both modes hold it constant. ``make eco_scan_enable``,
  added with release 1.2, times it on the same final DEF in shift mode at SS
  with the case analysis taken off for that report alone. Its latest arrival
  is 6,822 ps at a scan flop and 5,729 ps at a memory enable, of which
  5,000 ps is the port budget, and the worst slack against the 10 ns shift
  period is +3,350.5 ps (+3,392.8 ps in release 1.0, ``make scan_enable``).
- The 66 fill cells removed under the new cells are not listed under
  ``[frozen] except``. Sign-off's frozen check counts no fill cell, and failed
  on the list as names that match no change. They are listed in
  ``build/eco/route/changes.txt`` and counted in the ECO's run record (runs,
  Memory hold ECO).

Not covered
-----------

The release bars count the design's own bench alone, so the ECO's extra
bench, which raises ``scan_en``, adds nothing there. Power and IR drop rest
on the memories' abstract models, and the DRC deck runs on 46 of the die's
228 windows.
