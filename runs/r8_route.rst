Routing of the C8 clock tree (R8)
=================================

Run R8 is ``make route`` on 8 threads on the C8 database at commit 96e0795.
Global routing, its repairs and hold repair ran to the end. Detailed
routing finished its first iteration and was ended in the second by the end
of the working session.

Lines from the global route::

   M2             1053144        362138           34.39%             0 /  0 /  0
   M3             1498470        547773           36.56%             0 /  0 /  0
   Total          7981915       1747495           21.89%             0 /  0 /  0
   global route overflow            0
   grt setup wns slow           -37.7 ps
   grt setup tns slow          -163.6 ps
   grt hold wns fast              0.0 ps
   [INFO RSZ-0032] Inserted 639 hold buffers.

Lines from the first iteration of detailed routing::

   [INFO DRT-0199]   Number of violations = 43316.
   Viol/Layer          M1     M2     V2     M3     V3     M4
   Short                0   4096    156   1213     34    521
   eolKeepOut           0  11223      0   1776      0   1277
   [INFO DRT-0267] cpu time = 04:41:31, elapsed time = 00:36:28, memory = 40150.91 (MB), peak = 42090.83 (MB)

.. list-table::
   :header-rows: 1

   * - run
     - cells after the tree
     - hold buffers at global route
     - global route WNS (ps)
     - violations after the first iteration
   * - R6
     - 120,227
     - 1,053
     - -27.3
     - 36,470
   * - R8
     - 106,353
     - 639
     - -37.7
     - 43,316

With 14,000 fewer cells the first iteration left more violations, not
fewer, so the cell count is not their main cause. Most of them are on M2,
where the router reaches the cell pins, in both runs. The global route
stage gives M2 to M5 an adjustment of 0.25 and M6 and M7 none, and the
detailed placement pads no cell. The platform's own global route script
also sets 0.25, on M2 to M7, so the adjustment is not far from the stock
flow's. Run R9 continued from this global route and showed that the first
iteration's count is no sign of failure.

Not run: the rest of detailed routing, the final stage, extraction and
sign-off.
