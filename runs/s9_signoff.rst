Sign-off of the R9 layout (S9)
==============================

Run S9 is ``make final`` on the R9 routed database, then ``signoff run
signoff/tte.toml -j 8 --record`` in every mode (func, shift, capture, bist and
tap) at the slow, typical and fast corners, at commit 7a53f8b with the
structure entries of the configuration added. It wrote runs/signoff.csv. The
project's own checks ran on the same final layout and netlist.

.. image:: r9_layout.png

The picture shows M2 to M7 of the GDS. The buffer macros stand along the north
edge, with the read and write buses running east on M6 over and under them.

Final stage
-----------

Lines from the final report, with extracted parasitics::

   setup wns slow               -72.8 ps
   setup tns slow             -1774.2 ps
   hold wns slow                 -1.0 ps
   hold wns fast                  0.0 ps
   clock pin slew typical       129.7 ps at u_frag.decision_mem[6][63]$_DFFE_PP_/CLK, 133 pins over 60 ps

Setup lost 35 ps against global route (-37.7 ps in R8). The worst path runs
from the read bank select u_buffer.read_bank_qqq[0] through four placement
buffers and an AO21x1 with 208 ps of delay to the readout's output registers.
Setup is repaired on global route parasitics only, and no repair ran on the
routed database.

Sign-off
--------

The verdict is FAIL. 21 checks pass, among them bench, coverage, mutants,
gatesim (the bench on the synthesized and the final netlist), equiv, lvs,
power, ir, placement, grid, macros, sdc, constrained and exceptions. Seven
fail:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - rtl
     - 89 points differ, 7,875 unmatched
     - not found yet, while equiv and gatesim pass
   * - crossings
     - 370 crossings without an entry
     - no [[crossing]] entry had been written
   * - routing
     - 1 M4 spacing marker
     - the two ways abutted (run R9)
   * - drc
     - 522 markers of M6.W.2
     - 1.99 um M6 pads in the M5 to M8 via stacks of the power grid
   * - slack
     - worst -430 ps (capture, SS), -72.8 ps in func
     - BIST paths never repaired, no repair after routing
   * - clocks
     - clock pin slew 129.8 ps at TT, 57 pins over 60 ps
     - the gated branch of the decision queue
   * - electrical
     - 135 pins over 320 ps at SS
     - no slew repair after routing

Lines from the report::

   FAIL  drc          3 of 4 items passed, 1680 s
           fail rule/M6.W.2: 522 of 'Max. vertical width of M6 : 640nm' at (180.10, 75.16) in tte, ...
   PASS  ir           2 of 2 items passed, 2360 s
   FAIL  slack        76 of 102 items passed, 2539 s
           fail setup/func/SS: -0.072832 ns (at least 0), u_buffer.read_bank_qqq[0]$_DFF_P_/QN to u_readout.out_data[3][193]$_DFFE_PP_/D; 102 of 49150 endpoints miss
           fail setup/capture/SS: -0.43028 ns (at least 0), u_mbist.bus_background_q[2]$_DFF_P_/QN to u_buffer.u_bank0_hi.capture_q[64]$_DFFE_PP_/D; 3521 of 49127 endpoints miss
           fail hold/shift/SS: -0.23691 ns (at least 0), u_regport.cross_wdata[12]$_DFFE_PP_/QN to u_regs.wdata_q[12]$_DFFE_PP_/D; 49 of 72890 endpoints miss
   SIGNOFF FAIL tte (not signed off): 21 passed; failed: rtl, crossings, routing, drc, slack, clocks, electrical

.. list-table:: Figures of S9 (fakeram timing and power are typical-only, so every figure that involves the macros is an estimate)
   :header-rows: 1

   * - figure
     - value
   * - power, func workload, TT
     - 88.7 mW (macros 64.2 mW)
   * - static IR drop, func workload
     - VDD 1.77%, VSS 2.19% (limit 3%)
   * - utilization after fill
     - 56.6% (cells 16,580 um2, macros 14,548 um2, core 55,325 um2)
   * - port skew, core_clk, SS
     - 27.8 ps (at most 45.5 ps)
   * - clock latency, core_clk, SS
     - 399 ps

The project's own checks on the final layout all passed, and each failed on
its bad input: placement and outline (56.3%, 2:1), SLVT share (4.7% of
100,753 cells), the scan chain rules (eight chains of 2,939 and 2,940
flip-flops, one lockup latch), the four-state reset check, the scan shift
simulation through all eight chains, and the BIST simulation, which passes on
good memories and reports row 45, bit 21 in each of the 12 macros.

The port skew and clock arrivals pass in every mode. The signoff.csv figures
are those of this run, so the record check will flag the next layout where
its main figures move by more than 2%.

With the crossing entries written after S9 (synchroniser for the handshake
and BIST control bits, qualified for the held register port data and the BIST
results), ``signoff run --only crossings`` on the same layout passes, 15 of
15 items in every mode. The scan chain end at scan_out[3] is taken on its
reason alone.

The scan shift variant, ``signoff run signoff/tte.toml -D variant=shift
--only power,ir``, ran on the same layout. Its workload shifted 12,000 cycles
at 10 ns through all eight chains of the final netlist, and the bench found
each chain at its length (2,939 or 2,940 flip-flops) with the expected
inversion. Power was 44.3 mW at TT (31.8 mW of it the macros' fixed share),
with every pin annotated, and the static drop 0.74% on VDD and 0.98% on VSS,
so traffic (2.19%) is the worse case. Both figures are estimates.

What was not run: an ECO on the routed database, and a full run with the
crossing entries.

After S9 the floorplan and the power grid were corrected and the flow run
again through global routing in a build folder of its own: placement P8
(+4.3 ps), clock tree C9 (-20.0 ps, 3,001 hold buffers, hold met) and global
route R10 (no overflow, -51.2 ps, 247 hold buffers, hold met). Detailed
routing of R10 (10 threads) left 36,007 violations after the first iteration
(43,316 in R9) and 4,337 after the second (6,131 in R9), with a peak of
42.3 GB, and was stopped there at the end of the working session.
