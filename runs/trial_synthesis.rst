Trial synthesis and lane count
==============================

The complete RTL was synthesized at the slow corner (SS, LVT with SLVT and
RVT allowed, 680 ps clock, ``tools/synth.tcl``) once with ``LANES`` = 8 and
once with ``LANES`` = 12, at commit ``b71bf15``. The counts decide the lane
count, since the specification asks for the allowed value whose placed
design comes nearest 78,000 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2)
     - worst slack, ideal wires (ps)
     - total negative slack (ps)
   * - 8
     - 37,756
     - 7,275
     - 11,342
     - -289
     - -47,886
   * - 12
     - 47,177
     - 8,543
     - 12,865
     - -261
     - -190,773

The lanes came out at about 2,100 cells each, against 6,000 in the first
estimate, so even 12 lanes stay below the planned size. ``LANES`` was set to
12. The test cases were rebuilt for six segment columns a row, and every case
passed bit-exactly in a scratch simulation of the whole engine at both lane
counts before the change.

The slack figures are the synthesis tool's ideal-wire report before any
repair. The worst path at both counts runs from the stage-8 tag through the
forwarding compare into the one-hot select registers of the accumulator,
where a 33-load net is left to placement to buffer. Placed timing decides
whether the RTL needs another change there.
