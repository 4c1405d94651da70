Clock tree and macro clock taps
===============================

The clock tree was built on the placed block of commit ``397d6ce``, with
clock wires priced on M5 and the macro clock pins taken off the tree
first. Four runs decided the settings in ``flow/clock_prepare.tcl``,
``flow/clock_finish.tcl`` and ``CTS_ARGS``.

Root gate
---------

Left free, the tree builder moved the root clock gate from beside the
``clk`` pin to the middle of its loads, 100 um from its enable flop, and the
tree came out 9 levels deep::

    u_root_gate.u_icg ICGx5_ASAP7_75t_L 88776 57240
    [INFO CTS-0901]  Latency 379.6 - 392.7 ps, skew 13.1 ps, largest slew at a register 37.6 ps

The gate and ``enable_q`` are now placed beside the pin and locked before the
tree is built. The tree then starts at the gate and is 70 ps shorter.

Macro clock taps
----------------

The 33 macro clock pins load 25 fF each, so each macro has a buffer of its
own. Fed from the level-4 buffers of the gated branch (about 258 ps), the
pins came only 0 to 15 ps ahead of the register leaves, because the tap
nets are long. A trunk buffer for each bank row fed from a level-3 buffer
gave 16 to 25 ps. Fed from the level-2 buffer (140 ps), with the trunk and
the last buffers sized by trial to the target, the pins lead by 48 to 58 ps
at SS by late arrival, the figure the hook prints. The table SRAM keeps a
chain of its own from a level-3 buffer.

Skew limit
----------

With ``-max_skew 30`` the repair after the tree went on changing it for
setup. The leaves' latest arrival grew from 338 to 360 ps, and the port
register ``u_registers.busy_cycle_count[20]`` ended 34.0 ps from the mean at
FF, on the limit. With ``-max_skew 0`` no skew is built on purpose and the
repair keeps the tree.

.. list-table::
   :header-rows: 1

   * - run
     - clk latency at SS (ps)
     - skew at SS / FF (ps)
     - port registers from the mean (ps)
     - macros ahead at SS / FF (ps)
     - setup / hold after repair (ps)
   * - gate free, macros on level-4 taps
     - 380 to 393
     - 13 (tree's own)
     - not measured
     - 0 to 15 / not measured
     - not repaired
   * - gate locked, skew limit 30 ps
     - 243 to 361
     - 117 / 70
     - 34.0
     - 44 to 69 (late) / not measured
     - +4.7 / +10.0
   * - gate locked, skew limit 0
     - 295 to 330
     - 36 / 41
     - 23.7
     - 62 to 71 / 21 to 29
     - +11.8 / +10.0

Skew and latency are read by ``make clocks`` as the midpoint of early and
late arrival with derates, over register clock pins. The run with a limit of
30 ps still counted the macro pins as registers, which is why its minimum is
243 ps. The macros lead by less at FF than planned (35 ps), because much of
their chains' delay is wire, which does not scale with the corner. Hold
repair covers the rest at the macro inputs.
