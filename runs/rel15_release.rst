Release run on R15 (REL15)
==========================

``signoff run signoff/tte.toml --release -j 6`` was run on R15's final
layout, in the clone of R15's run brought to commit caf674c (the pending
list with the rtl row alone), from 19:48. R15 is the same layout as R16
(R16 record). Under --release nothing may be open, so a check whose misses
all stand in the pending list fails instead of being open.

The run was stopped at 21:08, after 66 minutes, by a guard that ends it when
less than 5 GB of memory is free, because the detailed route of R16 had
started beside it and needed the memory. It printed no verdict line. By then
22 checks had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, lvs, grid, placement, coverage,
       bench, crossings, gatesim, power, macros, drc, mutants, parasitics,
       electrical, corners, slack
     - passed (21 checks)
   * - rtl
     - failed, 4 of 6 items passed

The rtl check failed on the items of the tool row, as in S15 and S16, where
they are open::

   FAIL  rtl          4 of 6 items passed, 3202 s
           fail registers: 2298 of 23892 registers' next states differ from the RTL: u_buffer.pin_ce, ...
           fail macros: 8 of 1570 macro inputs differ from the RTL: u_buffer.u_bank3_lo.u_macro/ce_in, ...

So the release bars refuse R15's layout, and R16's with it, for the open rtl
row. The checks that had not run (ir, exceptions, constrained, clocks, sdc,
routing and the release bars themselves) passed or were open in S16 on the
same layout, but not under --release, and no complete release run was made.
Its figures are not copied into runs/signoff.csv.

What the rtl failure turned out to be (N5): not a fault of the check, but
registers of the RTL that synthesis removed as constants or merged with
equal ones; with those fixed in the RTL and the synthesis script, the check
passes on the synthesized netlist (N5-B) and on a routed layout (R17).
