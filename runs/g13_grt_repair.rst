Setup repair around the hold cells at global route (G13)
========================================================

Run G13 repeats R12's global route stage on R12's clock tree database (C12,
synthesis of commit da9c072) with the global route script of commit 43f50e5,
on 6 threads. It took 19.7 minutes and 3.6 GB.

Cause
-----

In R12 the setup repair at global route reached +0.1 ps in func mode, and the
hold repair that follows it then inserted 185 hold buffers and left setup at
-60.4 ps on a clock gate enable (_151632_/ENA). The detailed route kept that
figure (-61.0 ps), and the ECO's repair on the routed layout won it back,
mostly by resizing around the hold cells (E12).

Fix
---

The stage now runs the setup repair once more after hold repair, in both
test_mode states and without buffer removal, followed by hold repair in
func and shift with 20 ps of setup margin. Lines from the added pass::

   0* |  3 |  0 | 0 | 0 | 0 | +0.0% | -60.550 | ... | _151632_/ENA
   3* |  3 |  2 | 0 | 0 | 0 | +0.0% |  -5.566 | ... | _151489_/ENA
  31* |  3 |  3 | 0 | 0 | 1 | +0.0% |   0.117 | ... | u_frag.u_context.bist_fbit[0]
   [INFO RSZ-0059] Removed 3 buffers.
   [INFO RSZ-0033] No hold violations found.

The three buffers were removed before the first move, although buffer removal
was skipped. Which buffers they were was not read. The hold repair after the
pass found no violation in either mode.

.. list-table::
   :header-rows: 1

   * - figure at global route, flow's parasitics
     - R12
     - G13
   * - func setup WNS, slow corner
     - -60.4 ps
     - +0.1 ps
   * - func setup TNS, slow corner
     - -969.0 ps
     - 0
   * - hold WNS, slow and fast
     - met
     - met
   * - setup WNS with test_mode at 1
     - -24.6 ps
     - -37.0 ps

With test_mode at 1 the worst endpoint stays _151493_/ENA, reached from
core_rst_n through the reset bypass that commit 43f50e5 removes from the RTL,
so that figure does not carry over to R13. G13 was not routed.
