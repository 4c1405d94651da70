Whole sign-off runs
===================

``signoff run signoff/render_engine.toml`` was run twice on the routed block.

The first run (flow at ``bc90d83``) stopped on the netlist of the layout:
the clock tree's macro branches named each net after the buffer that drives
it, and the netlist reader refuses a net and a cell of one name::

    error run: yosys exited with 1: .../layout/final.v:231436: ERROR: Cannot add
    cell `\macro_clock_0' because a signal with the same name was already created

That failed equivalence, RTL comparison, structure, crossings, the final
gate-level simulation and the parasitics of those 20 nets. The power
workload was also named without its seed. Both were fixed (``d264687``).

The second run (``--record``, flow at ``634aac5``) gave 26 passing checks and
two failures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (coverage 99.8% of lines, 99.6% of branches; mutants 93% and 95%)
   * - size, equiv, rtl, crossings
     - pass (286 of 28,414 points of the RTL comparison rest on random cycles)
   * - structure
     - fail: the 41 reserved bits of ``edge_tdata`` are unread inputs
   * - placement, macros, grid, routing, drc, lvs
     - pass (0 router violations, 0 DRC markers outside the rules that stock blocks break)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass (setup +17.3 ps at SS, hold +9.6 ps at FF, port registers 19.7 ps from the mean)
   * - power
     - pass: 200.6 mW, of which 160.2 mW in the macros
   * - ir
     - fail: 5.13% on VDD and 4.75% on VSS, limit 3%
   * - goals
     - pass: 10.907 pixel updates a cycle, goal at least 7.8

The reserved bits were listed under ``[[allow]]`` with their reason.

The drop sits at the register files in the middle of each bank row::

    fail drop/VDD: 5.1279 % (at most 3), 35.9 mV at u_buffers.g_bank[2].u_bank.u_macro (99.24, 98.112)
    fail drop/VSS: 4.7529 % (at most 3), 33.3 mV at u_buffers.g_bank[7].u_bank.u_macro (126.312, 18.72)

The macros draw 160 mW where the specification's power figures give 26.5 mW:
the regfile's Liberty states about 8 mW a bank at this clock, and sign-off
adds ``power.macro_mw`` (1.5 mW a bank, 2.5 mW for the table SRAM) to it
rather than replacing it. With the same grid, bumps on a 30 um pitch gave
4.42% and on a 25 um pitch 4.68% (VSS), so the drop is local to the banks
and not set by the feed points.

One grid change was tried on a copy of the flow: M5 straps every 1.08 um
and M6 straps every 2.7 um in a grid of the memories' own, joined to M7, and
the M7 straps of the core every 10.8 um instead of 21.6 um. It routed clean
and met timing (+11.3 ps), but the drop grew to 14.4% on VDD and 10.4% on
VSS, with the worst at banks 4 and 5, so some of the new straps were not
joined to the mesh above them. That change was not kept.

A third whole run on the same block, with the reserved bits listed and the
open items in ``signoff/pending``, ended::

    SIGNOFF OPEN render_engine (not signed off): 28 passed; open: ir; not applicable:
    frozen, antenna, rebuilt, levels, faults

The drop was then traced to the straps above the banks. A bank row draws
about 75 mW in sign-off, which runs along the M6 straps to M7 straps up to
10.8 um away, then up the sparse M7 straps to the mesh. Two core-grid
changes were routed and measured side by side, each on a copy of the flow:

.. list-table::
   :header-rows: 1

   * - grid
     - setup at SS, flow (ps)
     - router violations
     - drop VDD
     - drop VSS
   * - as built: M6 every 5.4 um, M7 every 21.6 um, M8 and M9 1.6 um every 10.8 um
     - +10.9
     - 0
     - 5.13%
     - 4.75%
   * - M6 every 2.7 um, M7 every 10.8 um
     - +18.8
     - 0
     - 3.20%
     - pass
   * - the same, and M8 and M9 2.0 um every 7.2 um
     - +14.5
     - 0
     - 2.35% (16.5 mV), the worst rail
     - pass

The last grid was kept, the feed points were written again for its mesh,
and the block was rebuilt for the next whole run.

The fourth whole run, on the rebuilt block with the denser grid
(``--record``), gave::

    SIGNOFF PASS render_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +17.7 ps at SS, hold +9.0 ps at FF, port registers 25.1 ps from
the mean, and a static drop of 2.35% (16.5 mV) at 200.8 mW.

Two more whole runs were made on the block with the broadcast register copies
(80 copies of 29 registers). The first failed one item, because the directed
test of the crossing's idle synchronizer had been added as a 13th bench run::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)

The test was moved to the end of ``test=ring_reset``. The second of these
whole runs (``--record``, at commit ``0f14326``) then gave::

    SIGNOFF PASS render_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +17.4 ps at SS, hold +9.9 ps at FF, port registers 20.8 ps from
the mean, a static drop of 2.54% (17.8 mV) at 201.4 mW, 53,763 placed cells,
and mutants at 96.7% and 95%. The sign-off command's equivalence check proved
all 8,624 registers' next states of the netlist with copies equal to the
synthesized netlist.

``make signoff`` at commit ``47c2b2f``, with the copy proof among the own
checks, rebuilt the block from a clean build folder and repeated the figures
above exactly (setup +17.4 ps, hold +9.9 ps, 201.4 mW). With the locked
limits present the lock check ran too::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, the clone check and the copy proof included.
