Trial layout of the release 1.1 RTL (R17)
=========================================

R17 is ``make final NUM_CORES=8`` (detailed route on 10 threads) in the
working build folder at commit c6c90ac's RTL, constraints and flow (the
commits after it change the bench, its models and documents). It is a
trial, not a run of record: the build folder held an older layout, so the
stages ran because their inputs had changed, not from an empty folder, and
no full sign-off was run on it. It shows whether the RTL change of N5
keeps closure, and it was read stage by stage against R16.

.. image:: r17_layout.png

Stage figures
-------------

Figures from the flow's own reports (the flow's extraction), each against
R16, the layout of release 1.0.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - R17
     - R16
   * - synthesis
     - cells, area, flip-flops
     - 93,006, 27,659.4 um2, 23,941
     - 91,589, 27,513.8 um2, 23,812
   * - placement
     - worst setup, total, utilization
     - -22.5 ps, -28.4 ps, 55%
     - -3.3 ps, -4.7 ps, 54%
   * - clock tree
     - setup WNS and TNS at the slow corner; hold buffers
     - -0.8 ps, -1.2 ps; 2,727 and 210
     - -1.8 ps, -5.0 ps; 2,857 and 213
   * - global route
     - overflow, setup and hold
     - 0, met at both corners
     - 0, met at both corners
   * - detailed route
     - violations after each iteration, time, peak memory
     - 35,554, 4,267, 2,597, 72, 3, 3, 0; 2 h 05; 41.8 GB
     - 35,988, 4,303, 2,682, 56, 9, 9, 0; 2 h 04; 42.2 GB
   * - threshold-flavour ECO
     - setup at SS, hold at FF, routed and after; swaps
     - -21.6 to +20.1 ps; -4.0 to +0.1 ps; 163
     - -21.3 to +20.0 ps; -1.0 to +0.8 ps; 168
   * - final
     - setup and hold WNS at SS, TT and FF; clock pin slew at SS
     - 0.0 at every corner; 59.1 ps, 0 pins over 60 ps
     - setup 0.0, hold -4.4, -4.1 and -4.7 ps; 69.3 ps, 11 pins over
   * - final
     - cells without fill, SLVT share
     - 102,044, 5.9%
     - 101,245, 5.3%

The placement's worst path runs from u_frag.r2_valid to
u_chunk.chunk_last[1] through the chunk allocator; the clock tree and
global route repairs close it, as they did R16's. The flow's final stage
read hold at -4.4 ps in R16 where the sign-off read +0.78 ps; the hold
figure that counts is the sign-off's, which was not run on R17.

Checks run on R17
-----------------

``signoff run --only rtl,equiv`` with a copy of the sign-off configuration
that names R17's routed database (4 jobs): equiv 6 of 6 items (75 s), rtl 7
of 7 items (891 s, 32 of 73,656 compare points on 20,000 random cycles).

The clean-clone CI run CI4 (.ci/run on d8192b0, empty HOME) ran beside
R17's final stage and passed in 828 s.

``signoff run --only slack`` on R17's final database (8 jobs, 2,116 s):
102 of 102 items pass; worst setup +14.9 ps (capture mode at SS,
u_mbist.bus_wbit_q to u_buffer.u_bank3_hi.capture_q[101]), +20.2 ps in func
mode; worst hold +0.058 ps at FF in every mode, from the flip-flop
u_buffer.pin_wdata[24] straight to wd_in[24] of u_buffer.u_bank2_lo's
macro. That path has no cell between register and macro pin, so the ECO's
hold step, which slows combinational cells, cannot lengthen it (it swapped
one cell elsewhere); a larger hold margin at macro inputs in the clock tree
or global route repair would. The margin passes, but by 58 fs.

Not run on R17: the other sign-off checks, the own checks on the final
netlist, the shift power run and the hand-off.
