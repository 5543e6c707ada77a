Fanout limit and setup margin at global route (G14)
===================================================

Run G14 repeats R13's global route stage on R13's clock tree database with
two changes that R13 and its sign-off timing (S13T) point to, on 6 threads.
It took 22.1 minutes and 3.5 GB. It was not routed.

Causes
------

- Slew: the 118 pins over the limit in S13T are all loads of net15713, which
  the placement buffer place15714 (BUFx5) drives to 109 loads. The repair at
  global route passed it on the estimated wires, and neither the Liberty nor
  the SDC sets a fanout limit.
- Setup: the detailed route of R13 went from -2.9 ps at global route to
  -17.6 ps at the final stage (flow's extraction), and the chain has no
  repair after routing.

Fix
---

A fanout limit of 64 for the repair at global route, well above the 24 that
cost 232 ps at placement (P9), and a setup margin of 15 ps in the second
setup pass. Lines from the log::

   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0035] Found 135 fanout violations.
   [INFO RSZ-0094] Found 978 endpoints with setup violations.
   ...  final | ... |   0.063 | ... (first setup pass)
   [INFO RSZ-0094] Found 269 endpoints with setup violations.
   ...  final | ... |  15.044 | ... (second pass, 15 ps margin)
   [INFO RSZ-0033] No hold violations found.

.. list-table::
   :header-rows: 1

   * - figure at global route, flow's parasitics
     - R13
     - G14
   * - buffers added by the repair of slew and fanout
     - 63 in 32 nets
     - 370 in 164 nets
   * - endpoints under 0 ps before the first setup pass
     - 393
     - 978
   * - second setup pass, last step
     - no violation at 0 ps
     - +15.0 ps
   * - func setup WNS after legalization, slow corner
     - -2.9 ps
     - met
   * - hold cells added
     - 292
     - 293
   * - overflow
     - 0
     - 0

The fanout split made 585 more endpoints fail before the setup repair, which
recovered them. Whether the routed layout keeps the margin and whether the
sign-off's slew passes is not known until the next full run.
