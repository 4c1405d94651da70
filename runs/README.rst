Runs
====

One row for each run that decided something. Slack is at the slow corner in
ps. Each row names its record.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, 8 lanes
     - synthesis
     - -289
     - -47,886
     - n/a
     - n/a
     - n/a
     - 11,342
     - trial_synthesis.rst
   * - trial synthesis, 12 lanes
     - synthesis
     - -261
     - -190,773
     - n/a
     - n/a
     - n/a
     - 12,865
     - trial_synthesis.rst
   * - first placement, 12 lanes
     - placement
     - +13.4 (after repair; -43.4 before)
     - 0 (-442 before)
     - n/a
     - n/a
     - n/a
     - 14,044
     - first_placement.rst
