Layout with the reset synchronizers kept in test mode (R13)
===========================================================

Run R13 is ``make own-checks`` on a clean clone of commit 43f50e5, with
build/ linked to an empty cache folder, on the default thread counts (8, and
10 for detailed routing). It takes the RTL with the reset synchronizers in
the reset path in every mode (design review L1), the synthesis of commit
9c06df0 and the second setup pass at global route (G13). The ECO stage is
not in the chain.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, func mode, slow corner, flow's parasitics
     - R12
     - R13
   * - placement setup WNS and TNS
     - -22.2 ps, -72.5 ps
     - -3.3 ps, -4.7 ps
   * - after the tree, setup WNS and TNS
     - -73.1 ps
     - -1.8 ps, -5.0 ps
   * - after the tree, clock pin slew (SS)
     - 54.7 ps
     - 54.6 ps
   * - after the tree, macro input hold
     -
     - +10.2 ps
   * - global route setup WNS and TNS
     - -60.4 ps, -969.0 ps
     - -2.9 ps, -3.6 ps
   * - global route overflow
     - 0
     - 0

Synthesis gave 27,514 um2 of cells (25.3% of it in flip-flops), and
placement reached 54% of the core. The tree took 2,857 hold buffers and 8
clock slew buffers, and global route 292 more hold buffers.

At global route the setup repair with test_mode at 1 found no violation, so
the path from core_rst_n to the clock gate enables of R12 (-24.6 ps there) is
gone with the bypass. The second setup pass found no violation after hold
repair. The last -2.9 ps comes from the incremental global route after
legalization.

Detailed route and final stage
------------------------------

The detailed route converged to no violation in 2 hours on 10 threads,
through 36,096, 4,413 and 60 violations after its first three iterations
(R12: 34,986, 4,103 and 2,596). The final stage reports, by the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - figure, func mode
     - global route
     - final
   * - setup WNS and TNS, slow corner
     - -2.9 ps, -3.6 ps
     - -17.6 ps, -151.3 ps
   * - hold WNS, slow, typical and fast corner
     - met
     - -6.8, -6.2 and -6.7 ps
   * - clock pin slew, typical corner
     - 54.6 ps after the tree (slow)
     - 66.0 ps at clkbuf_4_7_0_core_clk_regs/A, 7 pins over 60 ps

The final layout has 107,329 cells before fill.

Own checks, hand-off views and picture
--------------------------------------

``make own-checks`` passed on the final layout: placement, SLVT share, the
scan chain description and rules, the reset check, the scan shift
simulation, the scan capture simulation of the BIST multiplexers (5,760
capture bits, with both reset synchronizers loaded at 1) and the BIST
simulation, each with its failing case. ``make handoff`` built every view
and read them back in 25 minutes. ``make picture`` drew runs/r13_layout.png.

Sign-off timing (S13T)
----------------------

The timing groups of the sign-off were run alone on the final layout
(``signoff run signoff/tte.toml --only slack,clocks,electrical``), which is
no sign-off. The rest of the checks, the power and IR runs and the record
were not run on R13.

.. list-table::
   :header-rows: 1

   * - item, slow corner unless named
     - S11 (R11)
     - S13T (R13)
   * - setup, func
     - -58.1 ps, 77 endpoints
     - -17.6 ps, 30 endpoints
   * - setup, capture, bist and tap
     - -58.1 ps
     - -36.2, -31.4 and -36.2 ps, on the BIST write-data paths into the macros
   * - hold, every mode
     - met
     - -0.19 ps at FF on one scan_in port path
   * - signal slew over 320 ps
     - 167 pins, worst 357 ps
     - 118 pins, worst 369.7 ps, loads of one placement buffer with 109 loads
   * - port skew in capture mode
     - 59.7 ps, 7 registers over 45.45 ps
     - 31.7 ps, none over
   * - clock pin slew, typical corner
     - 54.0 ps
     - 47.9 ps

The clocks group passed every item except the stale pending row for port
skew in capture mode, which the clone still carried and which is now
removed. The sign-off reads less clock pin slew than the final stage of the
flow (66.0 ps).
