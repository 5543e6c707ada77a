Detailed routing of the R11 global route (R11)
==============================================

Run R11's detailed routing is ``make route`` on 10 threads at commit 3cb4d2c,
from the R11 global route (C10 clock tree, P8 floorplan with the ways 2.16 um
apart and four cut rows in the grid's via stacks), with nothing else heavy on
the machine.

The router converged in eight iterations and 2 hours, with no violation
left, where R9 left one marker between the abutted ways after 60:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed (min)
     - peak memory (GB)
   * - 0
     - 35,429
     - 32.5
     - 38.9
   * - 1
     - 4,188
     - 41.6
     - 42.3
   * - 2
     - 2,761
     - 25.7
     - 42.3
   * - 3
     - 79
     - 13.1
     - 42.3
   * - 4 to 6
     - 11, 10, 10
     - under 3 each
     - 42.3
   * - 7
     - 0
     - 3.6
     - 42.3

Lines from the router and the stage report::

   [INFO DRT-0199]   Number of violations = 35429.
   [INFO DRT-0199]   Number of violations = 4188.
   [INFO DRT-0199]   Number of violations = 2761.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:29:23, elapsed time = 02:00:27, memory = 37487.67 (MB), peak = 42255.00 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   router violations                0
   cells                       106992

The first iteration left 7,900 fewer violations than in R9 (43,316), and the
second 1,900 fewer (6,131), with the same cell padding and layer
adjustments; the two ways no longer abut, so the M4 marker of R9 is gone.
