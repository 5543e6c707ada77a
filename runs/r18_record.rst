Run of record R18 and its sign-off S18
======================================

R18 and S18 are one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``
on a clean clone of commit 5e0a337 with an empty build folder: synthesis to
GDS, then the own checks, the sign-off in every mode and the shift power run
side by side. It was meant as the run of record of release 1.1. The
sign-off fails on two checks, so it is not one, and runs/signoff.csv keeps
release 1.0's figures.

.. image:: r18_layout.png

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time
     - stage
   * - 13:25 to 13:30
     - synthesis
   * - 13:30 to 13:53
     - floorplan, power grid and placement
   * - 13:53 to 14:07
     - clock tree
   * - 14:07 to 14:32
     - global route
   * - 14:32 to 16:16
     - detailed route, 10 threads, 0 violations after 1 h 44 min, 41.8 GB
       at peak
   * - 16:16 to 16:29
     - threshold-flavour ECO
   * - 16:29 to 16:40
     - final stage: fill, checks, GDS, netlist, timing views
   * - 16:40 to 17:56
     - own checks, sign-off in every mode, shift power run

make handoff ran beside the sign-off from 16:50 and again, with its
read-back, from commit 4cd15d1 after it; make handoff-figures and make
picture ran on the final layout after the sign-off.

R18 against the trial R17
-------------------------

Synthesis, the placement's timing report, the clock tree report and the
global route report of R18 equal R17's. The layouts still differ from the
detailed placement on: R18 mirrors 25,616 cells where R17 mirrored 25,615,
and the clock tree's sink wire lengths differ in the second decimal. The
detailed route then gave 35,414, 4,029, 2,460, 80, 8, 8 and 0 violations
(R17: 35,554, 4,267, 2,597, 72, 3, 3, 0). Both runs used 8 threads and 10
for routing, so the flow does not repeat exactly from one build folder to
another at these settings. R16 had repeated R15 exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - R18
     - R17
   * - threshold-flavour ECO
     - setup at SS, hold at FF, routed and after; swaps
     - -26.9 to +20.0 ps; -0.1 to +1.5 ps; 160
     - -21.6 to +20.1 ps; -4.0 to +0.1 ps; 163
   * - final
     - clock pin slew at SS
     - 58.9 ps, 0 pins over 60 ps
     - 59.1 ps, 0 pins over 60 ps

Sign-off S18
------------

The verdict line::

   SIGNOFF FAIL tte (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failures::

   FAIL  crossings    9 of 15 items passed, 1634 s
           fail unlisted/func: 273 crossings with no [[crossing]] entry: u_mbist.g_record[0].record_q[7] (core_clk) to u_tap.dr_q[9] (tck).
           fail qualified/u_mbist.mbist_pass: u_mbist.record_q: matches no crossing that an earlier entry has not taken
   FAIL  clocks       51 of 55 items passed, 3943 s
           fail port_skew/func/SS/core_clk: 0.047241 ns (at most 0.04545), u_core_reset_sync.stage1_q/CLK at 0.4357, mean 0.3884; 1 of 577 port registers over

The crossings failure is the sign-off configuration's. Commit c6c90ac gave
each macro its own BIST record (u_mbist.g_record[m].record_q), and the
crossing entry still named u_mbist.record_q. N5-B and R17 ran the rtl,
equiv and slack checks only, so it showed first here. The entry now names
the new records (commit 7263434), and ``signoff run --only crossings`` on
R18 with it passes.

The clocks failure is the layout's. The first stage of the core reset
synchronizer, a port register of core_rst_n, is clocked 47.2 ps after the
mean arrival at SS, against a bound of 45.45 ps, in func, capture, bist and
tap modes. It hangs on the leaf buffer clkbuf_leaf_229_core_clk_regs (16 sinks),
twelve buffers from the clock port, three of them delay buffers that
balance the register tree against the rest. In R17 the same register arrived 7.6 ps
earlier in an STA session of its final database, and R16 had 30.5 ps at
worst. Nothing in the flow watches this bound, so it passed before by
margin, not by design. The threshold-flavour ECO now swaps the clock
buffers of a port register that lies more than 38 ps from the mean (see
the E15 record).

.. list-table::
   :header-rows: 1

   * - check
     - S18
   * - slack
     - 102 of 102: setup +20.0 ps at SS, hold +1.1 ps at FF (bist mode), +2.1 ps in func
   * - clocks
     - 51 of 55: clock pin slew 48.6 ps at TT; port skew 47.2 ps at SS, failed in four modes
   * - crossings
     - 9 of 15, failed on the stale BIST record names
   * - electrical, corners, parasitics
     - 31 of 31, 20 of 20, 3 of 3
   * - routing, drc, lvs
     - 6 of 6, 3 of 3, 7 of 7
   * - power, ir
     - 89.7 mW; drop 2.24% at worst (estimates)
   * - shift power run
     - 44.7 mW, ir passed (estimates)
   * - bench, gatesim, coverage, mutants
     - 17 of 17, 24 of 24, 4 of 4, 2 of 2
   * - rtl, equiv, structure
     - 7 of 7, 6 of 6, 7 of 7

The own checks failed at one step: the testbench of the BIST simulation on
the final netlist did not compile, because it read the memory models'
planted fault as one bit, and the models hold up to three since commit
83e4ad7. CI does not build that testbench, so it was not seen before. With
the testbench fixed (commit 0f55bac), the BIST simulation on R18's final
netlist passes (23,114 core_clk cycles, row 45 bit 21 reported by each of
the 12 macros) and its failing case fails. The other own checks passed in
the run, and the failing cases that run with them failed: placement, SLVT share, scan chains,
the reset check, scan shift (3,024 shift cycles), scan capture of the BIST
multiplexers (5,760 capture bits), the RTL equivalence of the synthesized
netlist and the register audit (23,926 bits).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R18 and S18
     - R16 and S16
   * - cells after synthesis (sign-off count)
     - 92,994
     - 91,577
   * - flip-flops (RTL registers paired)
     - 23,941
     - 23,812
   * - placed cells
     - 102,061
     - 101,245
   * - cell area
     - 16,898.7 um2
     - 16,688.1 um2
   * - worst setup, every mode and corner
     - +20.0 ps at SS
     - +20.0 ps at SS
   * - worst hold, every mode and corner
     - +1.1 ps at FF
     - +0.78 ps at FF
   * - power, traffic and scan shift (estimates)
     - 89.7 mW and 44.7 mW
     - 88.8 mW and 44.3 mW

The figures of R18 come from S18's report.json. Power and drop rest on the
fakeram views, which are typical-only, so they are estimates.
