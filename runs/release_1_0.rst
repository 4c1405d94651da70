Release 1.0 run
===============

The release was built once from a clean checkout of commit ``869da0d`` with
an empty ``build/``, by ``make signoff``. That target builds the block from
synthesis to the final GDS, writes the hand-off views, runs the whole
sign-off and then every own check. It took 22 minutes 43 seconds on 8
threads and ended with exit status 0::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 106 figures of the sign-off report equals that of the
recorded run at ``d4ffeec`` except the RTL simulation's run time (1.171
against 1.172 s), so the flow repeated the recorded block exactly.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (``make check_floorplan``)
     - pass: die 186.89 x 116.91 um, core 182.57 x 112.59 um, starting
       utilization 63.6%, placed 69.1%, chains checked
   * - threshold share (``make check_vt``)
     - pass: SLVT 8,697 of 54,704 cells (15.9%)
   * - route (``make check_route``)
     - pass: 0 items, 0 failing, 0 pending
   * - clone trace (``make check_clones``)
     - pass: 79 copies of 29 registers, 0 faults
   * - copy proof (``make clone_proof``)
     - pass: all 79 copies hold their registers' values once both have been
       clocked, from any start
   * - clock report (``make clocks``)
     - core port registers within 18.5 ps of their mean at SS, ring port
       registers within 4.5 ps
   * - idle power (``make idle_power``)
     - pass: 3.23% of the standard-cell power under load
   * - views (``make check_views``)
     - pass: 529 ports agree in the abstract, the netlist and both timing
       models
   * - equivalence and scan (``make ci_checks``)
     - pass: the routed netlist with its copies merged is equivalent to the
       RTL (2,787 points), both bad netlists differ as they must, all 16
       chains shift, and the broken chain fails as it must

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +15.9 ps
   * - hold slack at FF and SS
     - +9.8 ps, +24.4 ps
   * - port registers from the mean clock arrival
     - 22.4 ps (limit 34 ps)
   * - static IR drop, worse rail
     - 2.32% (16.2 mV, VDD)
   * - power at TT, sustained workload
     - 204.6 mW, of which 160.3 mW in the memories
   * - band pixels a cycle, sustained workload
     - 12.000
   * - die area
     - 21,849.8 um2 (186.894 x 116.910 um)
   * - placed cells
     - 54,704
   * - router violations and DRC markers outside the stock rules
     - 0 and 0
   * - coverage, lines and branches
     - 100%, 99.8%
   * - mutants caught, all and control logic
     - 96.7% (29 of 30), 95% (19 of 20)

Release bars
------------

``signoff run signoff/render_engine.toml --release`` on the same build took
14 minutes 35 seconds and gave::

    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures, the record check passing on all 21 recorded figures
and both goals met. ``signoff/pending`` was empty, so nothing was left open.

Closed at release
-----------------

The release closed the record bands and lane masks (design finding N1,
review findings A1 to A5), the sustained throughput of 12.0 band pixels a
cycle against the 11.7 required, and the whole block inside the frozen
outline. The RTL was frozen at commit ``a0310f3`` with that outline. The
bands and masks changed it after the freeze (``74d350e``), and the block was
closed again in the same outline. The RTL of the release is locked from here
on.

The 79 broadcast register copies are proved in two parts, because the direct
proof of the netlist with its copies ended without an answer. The netlist
with each copy merged into its register is proved equal to the RTL, and
``scripts/clone_proof.py`` proves with Yosys and ABC that every copy holds its
register's value once both have been clocked.

The register files' Liberty gives each of them 8.1 mW where the
specification estimates 1.5 mW. The power and drop figures above rest on the
larger value and, like every figure that involves the memories' abstract
models, are estimates.

Later releases keep this database. ``make`` on a later checkout still builds
it in ``build/flow``, ``make final`` and ``make views`` reach it alone,
``signoff/render_engine.toml`` judges it, and the ECO of release 1.1 starts
from it.

Not covered
-----------

The DRC deck runs on a sample of the die's windows, 46 of 228 in each run.
Two more runs of the DRC check alone on the release build, with other draws
(``--only drc --seed 2`` and ``--seed 3``), also passed. Which windows the
three draws share was not worked out, so the union is not known, and the rest
of the die has not been checked by the deck.

Sign-off's own ``rtl`` check is not a full proof. Its note reads "not a full
proof: 296 of 29545 compare points rest on 20000 random cycles"
(``u_ingest.u_descriptor.out_data[65]`` and 295 more), which the check covers
with 64 random runs of 20,000 cycles and 0 differences. The same routed
netlist, with its register copies merged, is proved equal to the RTL in full
by the equivalence tool (2,787 points, ``make ci_checks``).

The two mutant survivors of the bench remain (runs, record bands and lane
masks, Mutants), the root clock gate's test enable inverted and bank 8 read
in every cycle. Both only waste power, and no test of the bench can reach
them, since the bench may not look inside the design. Power and IR drop rest
on the memories' abstract models.
