First coverage and mutation runs
================================

``signoff run signoff/render_engine.toml --only coverage,mutants`` was run on
the RTL of commit ``f897e62`` and again after the fix below.

Coverage passed at once (lines and branches over 90%). The mutation check
stopped before drawing any mutant, because the bench failed on the RTL as the
check reads it, with no mutant on::

    error run: with no mutant on, run test=normal,seed=1 of render_engine_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL, after: [4506.010 ns] ERROR tile beat 2 of
    case normal differs from the model

Every height came out zero while bank addresses and timing matched the RTL
simulation cycle for cycle. The same RTL read by Yosys with the check's own
read script, mapped to simple gates and simulated with the same bench and
macro models, passed every case, so the difference lies in how the check
turns that reading into its mutant netlist. Keeping single modules out of
mutation did not clear it, which ruled out the lanes, sequencer, drain and
ingest. The one construct left that maps to a bit-wise multiplexer cell
(``$bwmux``) was the prefetch register's capture,
``table_row[128*read_word +: 128] <= sram_read_data``. Written with constant
word indices, the mutation run passed. Unpacked array ports between the lane
array, accumulator and tile buffers were also made packed, since the check
cannot keep a module with unpacked array ports out of mutation.

.. list-table::
   :header-rows: 1

   * - run
     - coverage
     - mutants
   * - before
     - pass
     - error, bench fails with no mutant on
   * - after
     - pass
     - pass, 3 survivors

The three survivors are listed below. None changes a port value in any run.

- ``u_root_gate.test_enable`` inverted at the SE pin of the root clock gate:
  the gate then stays open in functional mode, which costs power and nothing
  else. The idle power check (``tools/idle_power.sh --bad``) sees the same
  fault as an open gate.
- ``u_crossing.u_core_idle_sync.sync_stage1`` stuck at 1: the ring half would
  start a new request without waiting for the core half to finish an aborted
  one. No run of the bench placed a second request inside that window.
- The read enable of bank 8 stuck on: reads that no output uses.

The second survivor now has a directed test. At the end of ``test=ring_reset``
the core clock slows to 100 ns, a ring reset drops a table commit in the core
domain, and every request for the node sent while the commit still runs must
be refused with status 10 and leave the counters alone. With the synchronizer
held at idle the ring half answers the first such request with status 00 from
the commit's acknowledge and never executes it. The whole sign-off run that
followed drew the same mutants:

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - before the directed test
     - 99.8%
     - 99.6%
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
   * - after
     - 100.0%
     - 99.8%
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)

The root gate's test enable and bank 8's read enable remain, for the reasons
above.
