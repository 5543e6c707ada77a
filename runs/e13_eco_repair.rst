ECO repair on the R13 routed layout (E13)
=========================================

Run E13 is the repair session of the ECO stage (commit 43f50e5) on R13's
routed database, on 4 threads. It took 10.7 minutes and 4.4 GB. Its routing
session was not run, because a new routing session reroutes every net
(E12), so the repaired database has no routed layout, and the final stage of
R13 took the detailed route without these repairs.

Lines from the session::

   routed, func: slow setup -17.6 ps, hold -5.6 ps
   routed, func: fast setup 228.7 ps, hold -5.4 ps
   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0038] Inserted 56 buffers in 47 nets.
   [INFO RSZ-0094] Found 168 endpoints with setup violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 150 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 152 hold buffers.
   eco: 373 cells changed, 800 nets on them, 586 wires removed
   eco: 800 of 800 changed nets have guides

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction of the routed layout
     - R13 routed
     - after the repair
   * - func setup WNS, slow corner
     - -17.6 ps
     - +10.1 ps
   * - setup with test_mode at 1
     - not read
     - no violation
   * - hold WNS, slow and fast corner
     - -5.6 and -5.4 ps
     - +10.0 ps at the repair's last step
   * - hold cells
     - 3,362
     - 3,514

The first line ("No setup violations found") is the pass with test_mode at
1, after the pass with test_mode at 0 had ended at +10.1 ps. The stage's
report, on global route parasitics after legalization, reads hold at -45.5
ps (slow) and -49.2 ps (fast). As in R12, that estimate is not what the
routed layout would give, and no figure after routing exists. The clock pin
slew of 66.0 ps at TT that the final stage reports is on clock nets, which
this repair does not touch.
