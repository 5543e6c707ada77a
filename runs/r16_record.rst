Run of record R16 and its sign-off S16
======================================

R16 and S16 are one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``
on a clean clone of commit caf674c with an empty build folder: synthesis to
GDS, then the own checks, the sign-off in every mode and the shift power run
side by side. It is the run of record of release 1.0.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time
     - stage
   * - 19:47 to 19:52
     - synthesis
   * - 19:52 to 20:17
     - floorplan, power grid and placement
   * - 20:17 to 20:32
     - clock tree
   * - 20:32 to 20:57
     - global route
   * - 20:58 to 23:08
     - detailed route, 10 threads, 0 violations after 2 h 04 min, 42.2 GB
       at peak
   * - 23:08 to 23:27
     - threshold-flavour ECO
   * - 23:27 to 23:43
     - final stage: fill, checks, GDS, netlist, timing views
   * - 23:43 to 01:48
     - own checks, sign-off in every mode, shift power run

Detailed routing took about 5 minutes longer than R15's. The release run
REL15 and trial runs of the own RTL equivalence check ran beside the first
hour of the run, and the runs of record of that check (N4) beside the ECO
and the final stage.

The same layout as R15
----------------------

R15 was built in the clone of R14's run and kept R14's synthesis to clock
tree by their input hashes. R16 rebuilt every stage from nothing, and gives
the same layout. Compared between the two build folders:

.. list-table::
   :header-rows: 1

   * - file
     - R16 against R15
   * - 1_synth.v
     - equal except the source paths in the attributes
   * - 3_place_timing.rpt, 4_cts.rpt, 5_1_global_route.rpt
     - equal
   * - detailed route
     - the same violation count after every iteration (35,988, 4,303,
       2,682, 56, 9, 9, 0)
   * - 5_4_vt_eco.rpt
     - equal: -21.3 to +20.0 ps at SS, hold +0.8 ps at FF, 168 swaps,
       102,334 of 102,334 routed nets kept
   * - 6_final.v
     - equal, byte for byte
   * - 6_final.def
     - equal apart from the header lines

So the figures of the R15 record and of the documents, which come from R15
and S15, are R16's too.

Sign-off S16
------------

The sign-off ran from 23:43 to 01:48 on the final layout, beside the own checks and
the shift power run. Its verdict line::

   SIGNOFF OPEN tte (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes except rtl, which is open on the tool row alone::

   OPEN  rtl          4 of 6 items passed, 2174 s
           fail registers: 2298 of 23892 registers' next states differ from the RTL: u_buffer.pin_ce, ...
           fail macros: 8 of 1570 macro inputs differ from the RTL: u_buffer.u_bank3_lo.u_macro/ce_in, ...
           note: 507 registers of the RTL have no partner: u_frag.decision_mem[15][66], ...

Every figure of S16's report equals S15's except the RTL simulation time
(10.5 s against 8.8 s), and the renewed runs/signoff.csv is equal to S15's
line for line. make signoff ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - check
     - S16
   * - slack
     - 102 of 102: setup +20.0 ps at SS, hold +0.78 ps at FF, in every mode
   * - clocks
     - 55 of 55: clock pin slew 48.1 ps at TT, port skew 30.5 ps at SS
   * - electrical
     - 31 of 31: worst slew 271.7 ps at SS
   * - routing, drc, lvs
     - 6 of 6 (0 of 102,337 nets open), 3 of 3, 7 of 7
   * - power, ir
     - 88.8 mW; drop 1.87% VDD, 2.24% VSS (estimates)
   * - shift power run
     - 44.3 mW; drop 0.82% VDD, 1.10% VSS (estimates)
   * - bench, gatesim, coverage, mutants
     - 17 of 17, 24 of 24, 4 of 4, 2 of 2 (28 of 30 and 17 of 20)
   * - crossings, structure, equiv
     - 15 of 15, 7 of 7, 6 of 6

The own checks passed on R16's final layout: placement, SLVT share, scan
chains (8 chains of 2,935 and 2,936 flip-flops), the reset check and its
failing case, scan shift (3,008 shift cycles) and capture with their failing
cases, and BIST on the final netlist (23,114 core_clk cycles, the injected
fault reported by all 12 macros).

runs/signoff.csv is renewed from S16. The R15 record's analysis of the five
surviving mutants holds for S16, whose mutant runs give the same survivors.

What the rtl failure turned out to be (N5): not a fault of the check, but
registers of the RTL that synthesis removed as constants or merged with
equal ones; with those fixed in the RTL and the synthesis script, the check
passes on the synthesized netlist (N5-B) and on a routed layout (R17).
