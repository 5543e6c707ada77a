Run of record R22
=================

R22 is one ``make cts NUM_CORES=12`` followed by one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 NUM_CORES=12 ROUTE_CORES=10`` in
the working tree at commit c4eec76, with an empty build folder. The second
make took the saved stages up to the clock tree, whose inputs had not
changed, and goes on to GDS, then the own checks, the sign-off S22 and the
shift power run side by side. When this record was written the run had passed its detailed route, and
S22 had not been read. Commit c4eec76 holds the RTL that mends design review P1 to P3
and the flow of commit 04d277d, which splits nets over 48 loads at global
route and repairs slew there with a 30% margin (R20 record, Signal slew at
FF). c4eec76 adds only the header queue proof, which no stage reads.

R21, the same make on a clean clone of 04d277d, was cut off in its
detailed route when the machine stopped; its reports up to global route
were those of R22 below, number for number, and its detailed route had
reached 2,776 violations in its third pass.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time
     - stage
   * - 00:48 to 00:56
     - synthesis
   * - 00:56 to 01:25
     - floorplan, power grid and placement
   * - 01:25 to 01:49
     - clock tree
   * - 01:50 to 02:36
     - global route
   * - from 02:37
     - detailed route, 10 threads: 0 violations after 4 h 11 min (to 07:03), 43.3 GB at peak; the threshold-flavour ECO, the final stage and the own checks followed, and their results were not read when this record was written

Stage reports
-------------

Synthesis gave 97,460 cells, as in R20. Placement and the clock tree gave
R20's reports::

   placement          worst slack max 4.8, tns max 0.0, 56% utilization
   clock tree         setup wns slow -29.8 ps, tns -39.0 ps; clock pin slew 54.6 ps

Global route (5_1_global_route.rpt)::

   global route overflow            0
   grt setup wns slow           -37.4 ps
   grt setup tns slow          -244.6 ps
   grt hold wns slow              0.0 ps
   grt setup wns fast             0.0 ps
   grt hold wns fast              0.0 ps
   grt slew pins slow               0
   grt slew pins fast               0

The split of nets over 48 loads added 614 buffers on 436 nets and the
slew repair 631 buffers and 339 resized cells, so no pin is over the slew
limit at either corner. R20 met setup at this stage; R22 misses it by
37.4 ps on u_ingress.rxq_ptr[3] to u_ingress.read_addr[4].

Setup at global route
---------------------

The stage's last setup repair left a worst slack of +12.3 ps under its
15 ps margin, with two endpoints short of the margin. The last hold repair
after it, with the test controls free, inserted four hold cells, among them
hold23322 (HB4xp67_ASAP7_75t_R, 133.9 ps at SS) behind hold23059, the
earlier hold cell on u_ingress.rxq_ptr[3]/QN. hold23322 drives both the
scan input u_regs.counter_q[12][6]/SI and the functional load
_090652_/A, so the delay meant for the scan path lies on six functional
paths as well: to u_ingress.read_addr[4] (-37.4 ps) and to
u_ingress.read_select[4], [1], [0], [15] and [9] (-15.2 to -7.5 ps). An STA
session of the saved global route database (func mode at SS, global
routing parasitics) gave these figures. Why that repair's 20 ps setup
margin did not keep the delay off the functional load was not found; with
the test controls free, as in that repair, the same session reads a worst
setup slack of -487.4 ps over all paths. In the same session, hold23322
taken to the L flavour gives +1.9 ps on read_addr[4], and to the SL
flavour +24.2 ps, with +33.3 ps of hold left at FF on the scan input in
shift mode. The threshold-flavour ECO after routing makes such swaps. The
flow was not changed during the run: the last hold repair with the test
controls free is left for the next flow change (see Open items).

Run time
--------

The machine of R22 runs its cores at 2.0 GHz, and every stage took longer
than in R21 on the same inputs at the same thread counts:

.. list-table::
   :header-rows: 1

   * - stage
     - R21
     - R22
   * - synthesis
     - 6 min
     - 7.5 min
   * - floorplan, power grid and placement
     - 25 min
     - 29 min
   * - clock tree
     - 15 min
     - 24.5 min
   * - global route
     - 32 min
     - 46 min
   * - detailed route, pass 0
     - 34.5 min
     - 71 min
   * - detailed route, pass 1
     - about 38 min
     - 86 min

A CI run (.ci/run on a clean clone of c4eec76, which passed in 26.5
minutes) went beside the first 27 minutes of pass 0. Pass 1 ran alone on
the machine. In R21, pass 1 and four fifths of pass 2 took 68 minutes
together, and R22's pass 1 alone took 86. At this speed the flow to GDS and the sign-off take about
nine hours.

Violations after each detailed route pass: 37,367, 4,314, 2,995, 82, 7, 5, 5 and 0 (R20: 37,495,
4,308, 2,729, 66, 11, 10, 10 and 0).

What was not run
----------------

The threshold-flavour ECO's and the final stage's reports were not read,
and S22, make handoff and the layout picture were not reached in this
record. The machine stopped before they were read, and R22's build folder
was lost with it, so R22 has no sign-off. R23 lays out the same RTL, flow
and configuration again (R23 record).

