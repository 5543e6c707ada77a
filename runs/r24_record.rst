Run of record R24
=================

R24 is one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
NUM_CORES=12 ROUTE_CORES=10`` in the working tree at commit e89aaab, with
an empty build folder on a new machine: synthesis to GDS, then the own
checks, the sign-off S24 and the shift power run side by side. The run passed its detailed route, which wrote the routed database into the build folder, and the session stopped in the threshold-flavour ECO that followed; the ECO, the final stage and the sign-off S24 have not run to their end. Commit
e89aaab holds the RTL that mends design review P1 to P3, the flow of
commit 04d277d and the sign-off configuration of R22 and R23. While the
run went, commits 06072e4 to 803a90e changed run records, the README and
the Specification only, none of them read by the flow or the sign-off.
R23's build folder was lost with its machine before its sign-off ended,
so R24 repeats it.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time
     - stage
   * - 20:33 to 20:38
     - synthesis
   * - 20:38 to 21:02
     - floorplan, power grid and placement
   * - 21:02 to 21:22
     - clock tree
   * - 21:22 to 22:02
     - global route
   * - 22:02 to 02:47
     - detailed route, 10 threads: 0 violations after 4 h 32 min, 948,732 um of wire, 43.8 GB at peak
   * - from 02:47
     - threshold-flavour ECO, stopped with the session

Every report up to global route equals R22's and R23's: 97,460 cells
after synthesis; placement worst slack +4.8 ps at 56% utilization; global
route with no overflow, no slew pin at either corner, setup -37.4 ps at
SS (TNS -244.6 ps), hold met and 108,017 cells. The detailed route's violations after each pass were 37,367, 4,314, 2,995, 82, 7, 5, 5 and 0, and its wire 948,732 um, as in R23. Its passes took 67 minutes (pass 0), 96.5 (pass 1) and 61 (pass 2); R23 ran the whole route in 2 h 0.5 min. The first pass left 23,737 of its 37,367 violations on M2 and V2, most of them end-of-line keep-out (11,010), rechecks (5,852) and shorts (3,814) on M2.


Run time
--------

The machine of R24 runs its cores at 2.0 GHz, as R22's did, and each stage
took about as long as in R22 (R22 record, Run time): synthesis 5 minutes,
placement 24, the clock tree 20 and global route 40. At this speed the
flow to GDS and the sign-off take about nine hours, more than a working
session, so R24 could not reach its sign-off in one.

What was not run
----------------

The threshold-flavour ECO, the final stage, the own checks, the shift
power run, the sign-off S24, make handoff and the layout picture were not
reached. The build folder keeps the saved stages; where it survives, the
next make goes on from the last saved stage, whose inputs have not
changed.
