CI time (CI2, CI3)
==================

``make ci`` took 31.9 minutes on a clean clone of a976796 with nothing beside
it, and CI's own runs of the landings took 26.5 to 31.3 minutes. Runs CI2
and CI3 measured ``.ci/run`` on a clean clone with an empty HOME after the
changes below, each beside a stage of the layout flow on the same machine
(CI2 beside the threshold-flavour ECO on 8 threads, CI3 beside the final
stage and then the sign-off of R15), so both times are upper bounds.

Cause
-----

The layout side of CI was the longest chain: synthesis (4.3 minutes),
floorplan and power grid (2.3), placement (15 to 16 minutes at 3 threads),
then the early run. Of the placement stage, global placement took 855 of
923 s in CI1, and a trial on R14's power grid database showed where: global
placement with the routability-driven pass alone took 2 minutes 27 seconds
at 3 threads, and with the timing-driven pass alone it had not ended after
14 minutes. None of CI's checks reads placed timing. The unconstrained
endpoints, unmatched constraints, macros, supplies, taps, pin sides, scan
chains and the early run's constraint checks depend on the netlist, the
floorplan and the stitched chains, not on how well the cells are timed.

Changes
-------

- CI places with flow/scripts/place_quick.tcl, which drops the
  ``-timing_driven`` option of global placement and sources the flow's own
  placement script, into build/ci. The layout flow's placement script and
  its input hash stay as they were, so the layouts of ``make`` and
  ``make signoff`` are unchanged. The quick placement takes 2 minutes 24
  seconds at 3 threads, and its netlist is the same as that of the
  routability-only trial.
- The function checks take 10 jobs beside the layout side, and the early run
  takes 10 once they have ended.
- On the quick placement scan_en reaches the scan flip-flops through 20
  buffers, so the placement check follows a pin back through up to 64 cells
  instead of 16. The check passes on the quick placement and on the flow's,
  and its failing case still fails.

Nothing was dropped: lint, the lock, design, bench, coverage and mutants
groups, the flow to placement with scan stitching, the early run, the reset
check and the placement and scan chain checks with their failing cases all
still run.

.. list-table::
   :header-rows: 1

   * - part
     - before (parts from CI1, total on a976796)
     - CI2, abcf276
     - CI3, e5d2769
   * - function checks
     - 16.7 min at 5 jobs (CI1)
     - 10.5 min at 10 jobs
     - 10.2 min at 10 jobs
   * - synthesis to placement
     - 20.4 min (CI1)
     - 9.6 min
     - 9.4 min
   * - early run and checks
     - 4.3 min at 7 jobs (CI1)
     - 6.3 min at 4 jobs
     - 4.0 min at 10 jobs
   * - ``.ci/run``
     - 31.9 min, nothing beside
     - 16.0 min (957 s)
     - 13.4 min (804 s)

Both runs passed. The mutants group caught 28 of 30 and 17 of 20 in each,
with the bench of commit f3809a9. The placement that CI checks is no longer
the placement of the layout flow, so a timing effect of placement (for
example a fanout or slew repair that differs with the timing-driven pass)
is seen only by ``make`` and ``make signoff``.

A later run on a clean clone of dd7c52d, which changes only documents and
the pending list, passed in 17.2 minutes (1,032 s) beside synthesis and
placement of another clean clone and a sign-off run of the electrical group.
