Run of record R24 and its sign-off S24
======================================

R24 is one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
NUM_CORES=12 ROUTE_CORES=10`` in the working tree at commit e89aaab, with
an empty build folder on a new machine: synthesis to GDS, then the own
checks, the sign-off S24 and the shift power run side by side. Commit
e89aaab holds the RTL that mends design review P1 to P3, the flow of
commit 04d277d and the sign-off configuration of R22 and R23. R23's build
folder was lost with its machine before its sign-off ended, so R24
repeats it.

The first session stopped just after the detailed route, which had saved
the routed database in the build folder. The next session ran the same
make in a fresh checkout of commit d81624d, with build linked to that
folder: the stages up to the detailed route found their inputs unchanged
and were not redone, and the make went on from the threshold-flavour ECO.
Commits 06072e4 to d81624d changed run records, the README and the
Specification only, none of which the flow or the sign-off reads.

.. image:: r24_layout.png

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
   * - 02:47
     - threshold-flavour ECO started, stopped with the session
   * - 03:22 to 03:48
     - threshold-flavour ECO, next session
   * - 03:48 to 04:06
     - final stage: fill, checks, GDS, netlist, timing views
   * - from 04:06
     - own checks, the shift power run and the sign-off S24 (make, 12
       jobs), side by side

``make handoff HANDOFF_DEPS=`` ran beside the sign-off from 04:12 to
05:23 (exit 0), then ``make handoff-figures`` (exit 0), and
``make picture`` drew the layout above.

Every report up to global route equals R22's and R23's: 97,460 cells
after synthesis, placement worst slack +4.8 ps at 56% utilization, and a
global route with no overflow, no slew pin at either corner, setup
-37.4 ps at SS (TNS -244.6 ps), hold met and 108,017 cells. The detailed
route's violations after each pass were 37,367, 4,314, 2,995, 82, 7, 5, 5
and 0, and its wire 948,732 um, as in R23. Its passes took 67 minutes
(pass 0), 96.5 (pass 1) and 61 (pass 2), where R23 ran the whole route in
2 h 0.5 min. The first pass left 23,737 of its 37,367 violations on M2
and V2, most of them end-of-line keep-out (11,010), rechecks (5,852) and
shorts (3,814) on M2.

The threshold-flavour ECO, the final stage, the own checks and the shift
power run then gave R23's reports again. The ECO report::

   routed, test_mode 0                slow setup   -23.1 hold    18.6, fast setup   218.5 hold     5.0
   port clocks under 38 ps            381 port registers, worst 13.5 to 13.5 ps from the mean, 0 swaps
   after setup swaps, test_mode 0     slow setup    20.2 hold    18.6, fast setup   218.5 hold     5.0
   slew under 260 ps                  5 swaps, 0 drivers without a faster flavour
   after the ECO, shift               slow hold    18.6, fast hold     4.7
   cells swapped                      144
   flavours after the ECO             R 63428, L 38701, SL 5888

The final report meets setup and hold at SS, TT and FF with the flow's
extraction and has 108,017 cells without fill and taps (5.5% SLVT),
3,510 of them hold cells, with 18,187 um2 of cell area and 59%
utilization. Its clock slew line reads 61.3 ps at TT on the input of one
leaf buffer of the tree (clkbuf_leaf_6__090422_/A), as in R23 (R23 record,
Final stage).

Every own check passed, and each failing case failed. Scan has eight
chains of 3,135 (seven) and 3,136 flip-flops and the shift simulation
runs 3,208 cycles. The capture of the BIST multiplexers checks 5,760
capture bits, and the BIST on the final netlist takes 23,114 cycles, with
row 45, bit 21 reported by each of the 12 macros. The X-propagation check
passed, rtl-equiv paired 25,411 registers and the register audit found
25,396 register bits. The chain description equals the committed Scan
chains document, and the flip-flops by unit equal the Specification's
table. The shift power run read 45.5 mW, with a static drop of 0.84% on
VDD and 1.11% on VSS (estimates).

``make handoff`` read each timing view back with 662 pins and 970 arcs.
The layout figures of ``make handoff-figures`` give the same edge, layer,
direction, bit count and first and last position for every port as R19's
(runs/r24_handoff_figures.txt, runs/r19_handoff_figures.txt), 948,733 um
of signal wire and an abstract that obstructs M1 to M7 up to
y = 169.079 um.

Sign-off S24
------------

S24 is ``signoff run signoff/tte.toml -j 12 --record``, started by the
make once the final stage had ended, and it ran from 04:06 to 07:07. The
verdict line::

   SIGNOFF PASS tte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote its 17 figures to runs/signoff.csv, which is
committed from this run. The pending list is empty.

.. list-table::
   :header-rows: 1

   * - check
     - S24
     - S19 (release 1.1)
   * - slack
     - 102 of 102: setup +20.2 ps at SS in every at-speed mode
       (u_frag.u_context.check_bit_expected_q[2] to
       u_frag.u_context.bist_fbit[0]); hold +5.0 ps at FF in every mode
       (u_frag.beat_data_mem[0][204] to u_frag.buf_write_data[204]),
       +11.6 ps at TT, +18.6 ps at SS
     - 102 of 102: setup +20.0 ps, hold +1.5 ps at FF
   * - clocks
     - 55 of 55: clock pin slew 49.7 ps at TT (u_scrub.walk_slot[0]);
       port skew 34.0 ps at SS on u_egress.tx_data[60], 0 of 575 port
       registers over 45.45 ps
     - 55 of 55: 48.6 ps; 32.2 ps, 0 of 577
   * - crossings
     - 15 of 15
     - 15 of 15
   * - rtl
     - 7 of 7: 323 of 323 outputs, 25,359 of 25,391 registers' next
       states proved and the other 32 (u_frag.header_mem[0][130] and 31 more) compared
       in 64 random runs of 20,000 cycles with 0 differences, 1,570 of
       1,570 macro inputs
     - 7 of 7: 23,889 of 23,921 next states proved
   * - equiv, structure
     - 6 of 6, 7 of 7
     - 6 of 6, 7 of 7
   * - electrical, corners, parasitics, sdc, constrained, exceptions
     - 31 of 31, 20 of 20, 3 of 3, 49 of 49, 40 of 40, 3 of 3; signal
       slew 259.2 ps at SS at worst
     - the same counts; 273.2 ps at SS
   * - routing, drc, lvs
     - 6 of 6 (0 of 108,905 nets open), 3 of 3, 7 of 7
     - 6 of 6 (0 of 103,021), 3 of 3, 7 of 7
   * - power, ir
     - 89.6 mW; drop 1.93% VDD and 2.37% VSS (estimates)
     - 89.7 mW; 1.89% and 2.24%
   * - shift power run
     - 45.5 mW; drop 0.84% VDD and 1.11% VSS (estimates)
     - 44.7 mW; 0.83% and 1.10%
   * - bench, gatesim, coverage, mutants, goals
     - 17 of 17, 24 of 24, 4 of 4 (99.6% of lines and of branches), 2 of 2
       (27 of 30 and 16 of 20), 5 of 5
     - 17 of 17, 24 of 24, 99.7%, 28 of 30 and 17 of 20, 5 of 5
   * - size, placement, macros, grid
     - 2 of 2 (97,448 cells after synthesis), 4 of 4, 19 of 19, 7 of 7
     - 2 of 2 (92,994); the other three passed

The mutants check left seven survivors. Five of them are the survivors
that the R15 record traced by hand to outputs they cannot change (the
bank read grant in bank_ce, bit 15 of hole | holes[i], move[3] in
pr_first_strip, take && !in_packet for packet_meta, and the clear of
job_wait), under other numbers in this draw. Two are new and belong to
the header queue of the P2 mend in tte_frag.sv:

- header_hold stuck at 0 (line 286), so that rx_ready never falls for
  the header queue. The bench's bursts of 12 and 40 one-beat fragments
  still pass.
- bit 1 of a constant inverted in the read of spill_skip at line 348,
  where a header dropped while the spill queue holds entries adds its
  beats to the newest entry's skip count. The coverage check lists lines
  347 and 348 as never reached by the bench.

Neither has a bench case that catches it yet.

Run time
--------

The machine of R24 runs its cores at 2.0 GHz, as R22's did, and each stage
took about as long as in R22 (R22 record, Run time): synthesis 5 minutes,
placement 24, the clock tree 20, global route 40 and the detailed route
4 h 45 min, then 44 minutes for the ECO and the final stage and 3 h 1 min
for the own checks and S24 side by side. The whole make took about ten
hours of running time, so it was split over two sessions through the
build folder.

What was not run
----------------

REL24, the release run ``signoff run signoff/tte.toml -j 14 --release``
on this layout with the committed runs/signoff.csv, started at 07:10 in
the same checkout. Its state is given in the
README. No at-speed capture was simulated.
