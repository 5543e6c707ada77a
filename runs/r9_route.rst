Detailed routing of the R8 global route (R9)
============================================

Run R9 is ``make route`` at commit a36258c, the first run of the detailed
routing stage on its own. It starts from the global route of R8
(5_1_global_route.odb, unchanged) in a session without timing libraries, on
10 threads with nothing else heavy on the machine.

The router converged. The first iteration left the same 43,316 violations as
in R8, and the count then fell quickly:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed (min)
     - peak memory (GB)
   * - 0
     - 43,316
     - 34.3
     - 39.9
   * - 1
     - 6,131
     - 36.2
     - 42.5
   * - 2
     - 3,921
     - 24.0
     - 42.7
   * - 3
     - 107
     - 13.1
     - 42.7
   * - 4
     - 7
     - 1.8
     - 42.7
   * - 5 to 60
     - 2, then 1
     - under 1 each
     - 42.7

Lines from the router::

   [INFO DRT-0199]   Number of violations = 43316.
   [INFO DRT-0199]   Number of violations = 6131.
   [INFO DRT-0199]   Number of violations = 3921.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0267] cpu time = 17:35:22, elapsed time = 01:53:52, memory = 38111.63 (MB), peak = 42692.13 (MB)
   violation type: Metal Spacing
           srcs: inst:u_lookup.u_way1.u_macro net:u_lookup.u_way0.macro_rdata\[0\]
           bbox = (25.4880, 126.4800) - (25.5120, 126.5280) on Layer M4

The last marker is not a routing fault. The floorplan stacked the two
termination ways with no gap, way 0 at y = 126.48 µm directly on top of way
1. Output pin rd_out[0] of way 0 is a 24 nm square 48 nm above the way's
bottom edge, so the pin itself stands too near the M4 obstruction of way 1,
and no wire can reach it legally. The floorplan now stands way 1 one halo
pair (2.16 µm) lower, as the context and link macros already stood. That
change has run through placement only (run P8), so the final layout and the
sign-off of this session are those of R9, with the one marker listed as
open.

The memory of the router grows over the first iteration and stays near
40 GB on 10 threads; without the timing libraries the session starts at
0.8 GB instead of 4 GB. A trial with glibc's mmap threshold fixed at 128 kB
left the growth as it was and slowed pin access by half (55 against 37 CPU
minutes), so the setting was dropped.

Total wire length came to 997,672 µm, with
1,233,371 vias at the end. Antenna check: no violation (the kit states no
antenna rule).
