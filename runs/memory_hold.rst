Memory hold ECO
===============

Release 1.0 leaves the 17 macros free during scan shift, so a scan test
writes random words into the table SRAM and the banks. Release 1.1 holds them
while ``scan_en`` is high or the core reset is active. The RTL change is
``eco/memory_hold.patch``, applied by make to a copy of the released RTL, and
the layout change is ``eco/memory_hold.tcl``, run by ``make eco`` on the final
database of release 1.0. The block is signed off under its own configuration,
``signoff/render_engine_eco.toml``.

Release 1.0 database before the ECO
-----------------------------------

The global and detailed route hooks, which hold two of the router's own
commands, moved from ``flow/`` to ``tools/`` (commit ``95860c7``). The flow
was then run again from the floorplan, and its final DEF, netlist and SPEF
are byte for byte those of the release 1.0 build from ``869da0d``:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, release 1.0 and after the move
   * - ``render_engine.def``
     - ``fa0862e2754de73b6ad618351079ff2aea81bd951e62888a169dc1d3cffad241``
   * - ``render_engine.v``
     - ``8cf3f2fec38b8fa6e3f5fbf927539fb52db0c1e0a723ceb15b53104258e951f5``
   * - ``render_engine.spef``
     - ``c1106170b722f6f6d462fa6c8c6ecbebd25cfde7083bafa8f14ef0277d9dc18b``

The GDS differs only in the time stamps of its library and cell headers (277
BGNLIB and BGNSTR records of 9,585,009, every other record equal). The whole
sign-off was therefore not run again for the move.

Changes
-------

The script finds the table SRAM, the 16 banks, their 33 enable pins and the
second stage of the core reset synchronizer by query. Each new cell takes the
fill run nearest its target that is wide enough, and only the fill cells
under it are removed, so no cell of release 1.0 moves. The nets whose pins
changed lose their wires and are routed again by incremental global route
and detailed route, and the gaps left in the removed fill are filled again.
The whole step takes about 3 seconds, and the flow's final stage about 20.

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - enable gates (``AND2x2_ASAP7_75t_L``), one beside each ``ce_in``,
       ``ren_in`` and ``wen_in`` pin, on the channel side
     - 33
   * - hold gate (``NOR2x1_ASAP7_75t_L``, output high with ``scan_en`` low and
       the core out of reset) beside ``u_core_reset.reset_stage2``
     - 1
   * - hold buffers: a ``BUFx4`` root beside the hold gate, a ``BUFx4`` trunk
       for each bank row and a ``BUFx2`` for each of the 8 bank channels
     - 11
   * - cells added, all counted by sign-off
     - 45
   * - fill cells removed under the new cells
     - 66
   * - fill cells added in what was left of them (``ECO_FILLER_*``)
     - 98
   * - nets whose pins changed, rerouted by the script
     - 80
   * - nets rerouted, as sign-off's frozen check counts them
     - 85
   * - start cells moved, resized or removed
     - 0

The 80 nets are the 33 old enable nets, the 33 new ones to the macro pins,
``scan_en``, the synchronizer's output and the 12 nets of the hold tree. The
detailed router also rerouted 5 neighbours. It ended with 0 violations after
six iterations (19, 9, 9, 10, 9, 0). ``build/eco/route/changes.txt`` lists
every cell added, every fill cell removed and every net rerouted.

Sign-off's frozen check counts no fill cell as a start cell: with the 66
removed fill cells under ``[frozen] except`` it failed with "66 frozen.except
names that match no change", so the list is not in the configuration, and the
check passes with 0 changes to ports, pins, pin order, outline, placement and
clock tree.

Enable pin slack
----------------

``make eco_enable_slack`` times the 33 pins on the flow's parasitics, setup
at SS and hold at FF, one corner a session, before and after the ECO.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS, before
     - after
     - hold at FF, before
     - after
   * - worst of the 33 enable pins (ps)
     - +51.3
     - +64.7
     - +30.9
     - +40.8
   * - table ``ce_in`` (ps)
     - +357.8
     - +265.8
     - +31.7
     - +44.9
   * - reset synchronizer through the hold gate (ps)
     - n/a
     - +105.0
     - n/a
     - +64.8

Setup slack fell at 32 of the 33 pins, by the gate's delay, and at 16 pins the
latest path now starts at the reset synchronizer and runs through the hold
tree. It rose only at bank 5's read enable (+51.3 to +66.8 ps), the worst pin
before, whose gate now drives the pin from beside it. The worst after the ECO
is bank 0's read enable from the drain (+102.3 to +64.7 ps). Hold slack rose
at 31 pins and fell by under 1 ps at the write enables of banks 12 and 14. No
path needed sizing or buffering, and the block's worst slack in sign-off is
that of release 1.0 (+15.9 ps setup at SS, +9.8 ps hold at FF).

Scan shift memory check
-----------------------

``make eco_scan_shift`` runs the patched scan shift bench on both databases.
The bench preloads the table SRAM, counts the macro enables that are high or
unknown at each clock edge through the flush (shift) and through a core reset
with ``scan_en`` low (reset), and, after the reset release, compares the table
with its preload.

.. list-table::
   :header-rows: 1

   * - phase
     - release 1.0
     - ECO
   * - shift, table ``ce_in`` high, unknown
     - 276, 389
     - 0, 0
   * - shift, bank reads high, unknown
     - 32, 4,084
     - 0, 0
   * - shift, bank writes high, unknown
     - 7,738, 1,508
     - 0, 0
   * - reset, bank writes high
     - 38
     - 0
   * - release, table ``ce_in`` high
     - 0
     - 0
   * - table words changed
     - 256 of 256 (249 unknown)
     - 0 of 256
   * - verdict
     - fails, as it must
     - passes

All 16 chains shift on both, and a chain cut in the ECO netlist fails that
chain alone.

Equivalence and own checks
--------------------------

The ECO netlist, with its 79 register copies merged, is proved equal to the
patched RTL by the equivalence tool (2,787 points, 20 s, ``scan_en`` held at
0). Every own check of release 1.0 passes on the ECO block:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (``make eco_check_floorplan``)
     - pass, on the final DEF, whose fill cells raise the placed figure to
       94.7%
   * - threshold share (``make eco_check_vt``)
     - pass, SLVT 8,697 of 54,749 cells (15.9%)
   * - route (``make eco_check_route``)
     - pass, 0 items
   * - clone trace and copy proof
     - pass, 79 copies of 29 registers
   * - clock report (``make eco_clocks``)
     - core port registers within 18.5 ps of their mean at SS
   * - idle power (``make eco_idle_power``)
     - pass, 3.23% of the standard-cell power under load
   * - views (``make eco_check_views``)
     - pass, 529 ports agree

Mutants and the extra bench
---------------------------

The sign-off bench keeps ``scan_en`` low in every run, because its gate-level
runs replay it on the scan-inserted netlist. The extra bench, a patched copy
of the bench as ``memory_hold_tb``, raises it in ``test=scan_hold``: noise rows
committed and records rendered while ``scan_en`` is high leave no trace in
the tiles that follow. On the release RTL both of its cases fail, the table
case with 478 pixel errors and the bank case with 142. With the hold taken off
only the table's ``ce_in`` the table case fails alone, and with it taken off
only the banks' ``wen_in`` the bank case fails alone.

Three kinds of mutant of the hold are out of any bench's reach, and are
listed here if the draw takes them:

- The hold taken off a bank's ``ren_in`` alone. The held writes discard what
  the reads return, so no port shows it.
- The reset term dropped (``memory_hold = scan_en``). It changes only the
  macro accesses at the first edge of a core reset. The bank clear overwrites
  any bank write there, and a table write there belongs to a commit that the
  reset cuts, whose row the interface leaves undefined. The gate-level scan
  shift check shows it (38 bank writes in the reset phase with the term
  dropped).
- As in release 1.0, the root clock gate's test enable inverted, and bank 8
  read in every cycle.

Sign-off
--------

The first run of the frozen check failed in yosys, which could not read the
netlist: the hold buffers and their nets had the same names
(``memory_hold_north``), which Verilog does not allow. The buffers now end in
``_buffer``. With the 66 removed fill cells listed under ``except`` the check
then failed as described above.

The first whole run (``signoff run signoff/render_engine_eco.toml``) passed 28
checks and failed two: ``goals``, on a goal that only repeated the figure
``nets_rerouted`` ("nets_rerouted is already a figure"), and ``record``, since
``runs/signoff.csv`` had no row for the ECO. The goal was dropped, and the
second whole run, with ``--record`` at commit ``16532c4``, gave::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=45 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=85
    PASS  slack        42 of 42 items passed
            pass setup/func/SS: 0.015857 ns (at least 0)
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 2.319 % (at most 3), 16.2 mV
    PASS  mutants      2 of 2 items passed
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS render_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of release 1.0 but for the cells (54,749 placed,
45 more), the cell area (8,448.6 um2, 3.9 um2 more) and the wire (443,975 um,
658 um more). Setup slack is +15.9 ps at SS and hold +9.8 ps at FF, power
204.6 mW and the worse rail's drop 2.32%, as in release 1.0. The extra bench
catches mutant 22 (the table's hold stuck off), which the sign-off bench
cannot reach, so the design's own bench catches 28 of 30 (93.3%), the figure
that binds at a release, and both benches 29 of 30. The survivors are those
of release 1.0: the root clock gate's test enable inverted, and bank 8 read
in every cycle.

Not checked
-----------

The scan shift check compares the table SRAM alone, since the bank clear
zeroes the banks after every core reset. It samples the enables at the
bench's clock edge, not at each macro's own clock pin. ``scan_en`` reaches
the 33 gates untimed in both modes, since both hold it constant.
