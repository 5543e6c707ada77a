Run of record R20 and its sign-off S20
======================================

R20 is one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10
NUM_CORES=10`` on a clean clone of commit 83d0b2f with an empty build
folder: synthesis to GDS, then the own checks, the sign-off S20 and the
shift power run side by side. Commit 83d0b2f holds the RTL that mends
design review P1 to P3, with the constraints, flow scripts, outline and
sign-off configuration of release 1.1 apart from the crossing entry of the
BIST result (commit 6aff415). S20 did not end (see Sign-off S20), so
runs/signoff.csv stays S19's.

.. image:: r20_layout.png

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time
     - stage
   * - 14:46 to 14:50
     - synthesis
   * - 14:50 to 15:12
     - floorplan, power grid and placement
   * - 15:12 to 15:27
     - clock tree
   * - 15:27 to 15:49
     - global route
   * - 15:50 to 18:00
     - detailed route, 10 threads, 0 violations after 2 h 05 min, 43.7 GB
       at peak
   * - 18:00 to 18:22
     - threshold-flavour ECO
   * - 18:22 to 18:36
     - final stage: fill, checks, GDS, netlist, timing views
   * - from 18:36
     - own checks (make)
   * - 18:36, not ended
     - sign-off S20, 10 cores; the machine stopped after 20:10
   * - 18:36 to 18:49
     - shift power run of the make: stopped by the bench (see below)
   * - 18:56 to 19:20
     - shift power run again, at commit 76f4d63, 4 cores

make handoff (with its read-back) ran in the same clone from 18:40,
beside the sign-off, then make handoff-figures and make picture.

Stage reports
-------------

Synthesis gave 97,460 cells (R19: 93,006). Placement, the clock tree and
global route gave the same reports as placement run P12 and its global
route on the same RTL in another build folder::

   placement          worst slack max 4.8, tns max 0.0, 56% utilization
   clock tree         setup wns slow -29.8 ps, tns -39.0 ps; clock pin slew 54.6 ps
   global route       overflow 0; setup and hold met at slow and fast

The detailed route needed 37,495, 4,308, 2,729, 66, 11, 10, 10 and 0
violations in its passes (R19: 35,414, 4,029, 2,460, 80, 8, 8 and 0). The
threshold-flavour ECO wrote::

   routed, test_mode 0                slow setup   -20.2 hold     8.9, fast setup   219.3 hold     3.2
   port clocks under 38 ps            381 port registers, worst 14.7 to 14.7 ps from the mean, 0 swaps
   slew under 260 ps                  9 swaps, 3 drivers without a faster flavour
   after the ECO, test_mode 0         slow setup    20.0 hold     8.7, fast setup   219.5 hold     3.1
   cells swapped                      147
   flavours after the ECO             R 63078, L 38508, SL 5834

The final stage's own report reads the clock pin slew over every input
pin of a clock net, the clock tree's buffers included: 62.2 ps at TT at
clkbuf_leaf_6__090422_/A, a leaf buffer behind clock gate _090422_ whose
net a BUFx24 drives, and 1 pin over 60 ps. S20's clocks check, which
judges the clock slew at the flip-flops' and macros' clock pins, passed 55
of 55 items, so the buffer input is not a sign-off item.

Shift power run
---------------

The make's shift power run (``signoff run -D variant=shift --only
power,ir``) failed on both checks, because its workload, the bench's scan
shift test on the final netlist, stopped: "scan_out[0] repeats scan_in[0]
at no delay up to 3000 cycles". The test searched chains of up to 3,000
flip-flops, and R20's chains hold 3,135 and 3,136. Commit 76f4d63 raises
the search to 4,000 flip-flops, with 16,000 shift cycles, and the shift
power run was made again on R20's layout at that commit (18:56 to 19:20,
4 cores): power 5 of 5 and ir 2 of 2 passed, with 45.4 mW and a drop of
0.84% of VDD and 1.11% on VSS (estimates: the macros' views are typical
only). The change is in the bench only, and the
sign-off's bench and gatesim lists do not hold the shift test. The clone
was brought to 76f4d63 while S20 ran; by then S20's bench and coverage had
passed. Its gatesim, which compiles the bench again, passed after that; it
is not known whether its compile read the bench before or after the
change.

Sign-off S20
------------

S20 did not end. The machine stopped after 20:10, while the routing,
goals and record checks were still running, and the sign-off's report
files were lost with its build folder. Electrical had failed by then, so
S20's verdict could not have been SIGNOFF PASS. The results below are
those that the run had printed by 20:10.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equiv, lvs, coverage, grid, mutants,
       parasitics, placement, corners, macros, power, ir, exceptions,
       constrained
     - pass
   * - bench
     - pass, 17 of 17
   * - crossings
     - pass, 15 of 15
   * - rtl
     - pass, 7 of 7
   * - gatesim
     - pass, 24 of 24
   * - drc
     - pass, 3 of 3
   * - slack
     - pass, 102 of 102
   * - clocks
     - pass, 55 of 55
   * - sdc
     - pass, 49 of 49
   * - electrical
     - fail, 26 of 31: signal slew at FF in each of the five modes
   * - routing, goals, record
     - not ended

The worst setup and hold slacks of S20 were lost with its report files.

Signal slew at FF
-----------------

The electrical check fails on the signal slew limit of 320 ps at FF, in
every mode, on 12 input pins of one net, net13300 (worst _143025_/B,
328.1 ps). At SS and TT no pin is over the limit. net13300 is driven by
place13301, a BUFx10_ASAP7_75t_SL that the placement's repair inserted,
and has 64 loads, NAND2x1 and OA211x2 cells of the write data path of
u_regs (the tbl_wdata_hi_q registers), spread over 24 x 20 um with the
driver at one corner (104, 63). In the sign-off's FF parasitics the net
has 17.8 fF of wire and 227 resistors adding up to 7.8 kOhm; its loads
add 29 to 53 fF. An STA session of the sign-off's FF view (func mode)
reads a slew of 13.1 ps at the driver's output and 328.1 ps at
_143025_/B, so the slew comes from the wire, not the driver.

The flow saw the net and could not mend it. The threshold-flavour ECO
searches for slews over 260 ps at the slow corner only, and its report
lists _143025_/B at 308.0 ps with the flow's extraction; the driver was
already of the fastest flavour (one of the "3 drivers without a faster
flavour"), and the stage changes nothing but flavours. No stage of the
flow checks signal slew at the fast corner against the limit, so the run
went on to the final stage and the sign-off.

A mend needs a second driver for part of the loads, or the driver at the
centre of its loads, and either changes the routing. A routing session
that starts from a saved database reroutes every net (E12), about two
hours here, so the mend did not fit into this session: it is the next
layout's first item. The flow needs, besides, a check of signal slew at
the fast corner before detailed routing and after it.
