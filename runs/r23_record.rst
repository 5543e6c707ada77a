Run of record R23
=================

R23 is one ``make cts NUM_CORES=12`` followed by one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 NUM_CORES=12 ROUTE_CORES=10`` in
the working tree at commit e89aaab, with an empty build folder on a new
machine. The second make took the saved stages up to the clock tree and
went on to GDS, then the own checks, the sign-off S23 and the shift power
run side by side. Commit e89aaab holds the RTL that mends design review P1
to P3, the flow of commit 04d277d and the sign-off configuration of R22;
it differs from R22's commit c4eec76 in run records and the README only.
R22's build folder was lost with its machine before its ECO and sign-off
were read, so R23 repeats it.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time
     - stage
   * - 15:09 to 15:13
     - synthesis
   * - 15:13 to 15:32
     - floorplan, power grid and placement
   * - 15:32 to 15:50
     - clock tree
   * - 15:51 to 16:25
     - global route
   * - 16:26 to 18:34
     - detailed route, 10 threads: 0 violations after 2 h 0.5 min of
       routing, 43.1 GB at peak
   * - 18:34 to 18:50
     - threshold-flavour ECO
   * - 18:50 to 19:01
     - final stage: fill, checks, GDS, netlist, timing views
   * - from 19:01
     - own checks, the shift power run and the sign-off S23 (make, 12
       jobs), side by side

``make handoff HANDOFF_DEPS=`` ran beside the sign-off from 19:03 to
19:31 (exit 0), then ``make handoff-figures`` to 19:47 (exit 0) and
``make picture`` (exit 0).

Every report up to the detailed route equals R22's: 97,460 cells after
synthesis; placement worst slack +4.8 ps at 56% utilization; clock tree
setup -29.8 ps at SS and clock pin slew 54.6 ps; global route with no
overflow, no slew pin at either corner, setup -37.4 ps at SS (TNS
-244.6 ps) and hold met; detailed route violations after each pass
37,367, 4,314, 2,995, 82, 7, 5, 5 and 0 (R22 record). The machine ran the
detailed route in half of R22's time.

Threshold-flavour ECO
---------------------

The global route's setup miss (R22 record, Setup at global route) came
through the detailed route as -23.1 ps at SS on the extracted layout. The
setup swaps took it to +20.2 ps, the margin of the step::

   routed, test_mode 0                slow setup   -23.1 hold    18.6, fast setup   218.5 hold     5.0
   port clocks under 38 ps            381 port registers, worst 13.5 to 13.5 ps from the mean, 0 swaps
   after setup swaps, test_mode 0     slow setup    20.2 hold    18.6, fast setup   218.5 hold     5.0
   slew under 260 ps                  5 swaps, 0 drivers without a faster flavour
   slew pins over 320 ps fast         0
   hold under 5 ps                    0 swaps in the test modes, 0 in shift
   after the ECO, shift               slow hold    18.6, fast hold     4.7
   cells swapped                      144
   flavours after the ECO             R 63428, L 38701, SL 5888
   routed nets with their wires       108902 of 108902

Final stage
-----------

The final report meets setup and hold at SS, TT and FF with the flow's
extraction, and has 108,017 cells without fill and taps (5.5% SLVT) and
18,187 um2 of cell area with taps, 59% of the core with the macros. Its
clock slew line, which reads every input pin on a clock net, is over
60 ps on one pin at TT::

   clock pin slew slow           66.0 ps at clkbuf_leaf_6__090422_/A, 3 pins over 60 ps
   clock pin slew typical        61.3 ps at clkbuf_leaf_6__090422_/A, 1 pins over 60 ps
   clock pin slew fast           60.1 ps at clkbuf_leaf_6__090422_/A, 1 pins over 60 ps

That pin is the input of one of eight BUFx8 leaf buffers on the net
clknet_1_1__leaf__090422_, driven by a BUFx24 (L flavour) below the clock
gate of u_frag.beat_fire. The sign-off's clocks check judges the clock
pins of the registers and macros, not the inputs of tree buffers
(Sign-off S23, below). The flow does not
stop on this line. The tree met 54.6 ps after the clock tree stage.

Own checks and shift power
--------------------------

Every own check passed, and each failing case failed: the placement
check; eight scan chains of 3,135 (seven) and 3,136 flip-flops, and the
shift simulation over 3,208 cycles; the capture of the BIST multiplexers
(5,760 capture bits); the BIST on the final netlist in 23,114 cycles, with
row 45, bit 21 reported by each of the 12 macros; the X-propagation check;
rtl-equiv with 25,411 registers paired; the register audit with 25,396
register bits. The chain description that the flow writes equals the
committed Scan chains document. The flip-flops by unit equal R20's (25,411
in all). The shift power run read 45.5 mW, with a static drop of 0.84% on
VDD and 1.11% on VSS (estimates: fakeram views are typical-only).

Sign-off S23
------------

S23 is ``signoff run signoff/tte.toml --record`` on this layout. When the
machine stopped, about 66 minutes in, it had reported these checks, each
passed: lock, design, size, structure, equiv, placement, lvs, grid, bench
(17 of 17), coverage, power, ir, rtl (7 of 7), gatesim (24 of 24), drc (3
of 3), mutants (2 of 2), crossings (15 of 15), parasitics, electrical (31
of 31), corners (20 of 20) and slack (102 of 102). Rebuilt, frozen and
antenna had nothing to judge. Macros, routing, clocks, sdc, constrained,
exceptions, goals, levels, faults and record had not reported, so S23 has
no verdict, and the figures of its report were not read.

The clocks check reads the clock pins of the registers and macros
(``signoff help timing``: clock-pin slew at typical at most 60 ps on
ASAP7). The pin over 60 ps in the final report is a tree buffer's input,
so it is not among them; whether S23's clocks check passes was not seen.

What was not run
----------------

S23 did not end, and the machine stopped with R23's build folder, so its
remaining checks, its figures, runs/signoff.csv and the layout picture
were lost. No release run was made. R24 lays out the same commit again
(R24 record).
