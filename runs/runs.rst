Runs
====

Each row is one run of the flow on the full block. WNS and TNS are func mode
at the slow corner. Hold, overflow and DRC are given once the stage that
measures them has run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - placement
     - -353.3
     - -427.1
     - not run
     - not run
     - not run
     - 28,983 (55%)
     - First placement of the full block (P1)
   * - P2
     - placement
     - -56.9
     - -2.3
     - not run
     - not run
     - not run
     - 28,779 (55%)
     - Placement after the first restructuring (P2)
   * - P3
     - placement
     - -132.6
     - -6.2
     - not run
     - not run
     - not run
     - 29,468 (55%)
     - Placement with the intake beat buffer (P3)
   * - P4
     - placement, stopped at the final check
     - -13.3
     - -0.04
     - not run
     - not run
     - not run
     - 30,124 (54%)
     - Placement with registered bank pins and scan chains (P4)
   * - P5
     - placement
     - -55.0
     - -0.24
     - not run
     - not run
     - not run
     - 29,743 (54%)
     - Placement with every scan path timed (P5)
   * - P6
     - placement
     - -15.5
     - -0.03
     - not run
     - not run
     - not run
     - 30,010 (54%)
     - Placement within the aim (P6)
   * - C6
     - clock tree
     - -2.3
     - -0.01
     - -15.9
     - not run
     - not run
     - 32,697 (59%)
     - Clock tree on the P6 placement (C6)
   * - R6
     - global route; detailed route stopped in its second iteration
     - -27.3 (global route)
     - -0.22
     - 0.0
     - 0
     - 36,470 after the first iteration
     - not measured
     - Routing of the C6 clock tree (R6)
   * - C7
     - clock tree (trial on the P6 database)
     - -9.3
     - -0.01
     - 0.0
     - not run
     - not run
     - 31,283 (57%)
     - Scan chains along the clock leaves, a trial on P6 (C7)
   * - P7
     - placement
     - -4.8
     - -0.005
     - not run
     - not run
     - not run
     - 30,034 (54%)
     - Placement after the header queue fix (P7)
   * - C8
     - clock tree
     - -29.1
     - -0.04
     - 0.0
     - not run
     - not run
     - 31,203 (56%)
     - Clock tree on the P7 placement (C8)
   * - R8
     - global route; detailed route ended in its second iteration
     - -37.7 (global route)
     - -0.16
     - 0.0
     - 0
     - 43,316 after the first iteration
     - not measured
     - Routing of the C8 clock tree (R8)
   * - R9
     - detailed route of the R8 global route
     - -72.8 (final, extracted)
     - -1.77
     - -1.0 (slow corner)
     - 0
     - 1 after 60 iterations
     - 31,321 (57%)
     - Detailed routing of the R8 global route (R9)
   * - S9
     - final, GDS and sign-off in every mode
     - -72.8 (func, SS); -430.3 in capture
     - -1.77
     - -236.9 (shift, SS)
     - 0
     - 1 routing marker, 522 DRC markers
     - 31,321 (57%)
     - Sign-off of the R9 layout (S9)
   * - P8
     - placement with the ways apart and four-row grid vias
     - 4.3
     - 0.0
     - not run
     - not run
     - not run
     - 30,012 (54%)
     - no record; figures in the S9 record's closing lines
   * - C9
     - clock tree on P8
     - -20.0
     - -0.31
     - 0.0
     - not run
     - not run
     - 31,206 (56%)
     - no record; 3,001 hold buffers
   * - R10
     - global route on C9; detailed route stopped after its second iteration
     - -51.2 (global route)
     - -0.75
     - 0.0
     - 0
     - 36,007 after the first iteration, 4,337 after the second
     - not measured
     - no record; 247 hold buffers at global route
   * - C10
     - clock tree on P8, with clock slew repair and setup repair in both test_mode values
     - -17.1
     - -0.25
     - 0.0
     - not run
     - not run
     - 31,225 (56%)
     - Clock slew repair and setup in every at-speed mode (C10, R11)
   * - R11
     - global route on C10, then detailed route
     - -52.4 (global route); -58.1 (final, extracted)
     - -0.76; -1.32
     - 0.0
     - 0
     - 0 after 8 iterations
     - 31,267 (57%)
     - Clock slew repair and setup in every at-speed mode (C10, R11); Detailed routing of the R11 global route (R11)
   * - S11
     - final, GDS and sign-off in every mode
     - -58.1 (func, SS); -58.1 in capture, bist and tap
     - -1.32
     - +3.8, met in every mode
     - 0
     - 0 routing markers, 0 DRC markers
     - 31,267 (57%)
     - Sign-off of the R11 layout (S11)
   * - N1
     - synthesis and floorplan, five variants, rtl check alone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Register names through synthesis and the rtl check (N1)
   * - E11
     - ECO repair on the R11 routed layout; its routing was killed out of memory
     - +5.2 (flow's extraction; -58.1 before)
     - 0
     - met within 10 ps in every mode
     - not run
     - not run
     - not run
     - Repair on the routed R11 layout (E11)
   * - P9
     - placement with a fanout limit of 24, dropped
     - -232.5
     - -27.6
     - not run
     - not run
     - not run
     - not run
     - Placement with a fanout limit (P9, dropped)
   * - P10
     - placement, synthesis variant A of N1, fixed outline
     - -22.2
     - -0.07
     - not run
     - not run
     - not run
     - 30,055 (54%)
     - Clock slew repair, port skew and hold cells after the tree (C12)
   * - C12
     - clock tree (two earlier tries stopped in the slew repair)
     - -73.1
     - -0.96
     - 0.0
     - not run
     - not run
     - 31,311 (57%)
     - Clock slew repair, port skew and hold cells after the tree (C12)
   * - R12
     - global route, detailed route, ECO repair; ECO routing failed (out of memory on 10 threads, 1.5 million violations on 4)
     - -60.4 at global route, -61.0 routed, +10.1 after the ECO repair (flow's extraction)
     - -0.97 at global route
     - -17.8 routed, at least +3.0 after the ECO repair
     - 0
     - 0 router violations after the detailed route
     - not measured
     - Routing and ECO of the rebuilt block (R12)
   * - CI1
     - make ci on a clean clone, before and after
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - CI time (CI1)
   * - E12
     - ECO on the R12 routed layout with guides for the changed nets; its routing session rerouted every net and was stopped
     - not measured
     - not measured
     - not measured
     - 0 (867 nets globally routed)
     - 0 at 10% of the first iteration
     - not measured
     - ECO routing with guides (E12)
   * - G13
     - global route of R12's tree with a second setup repair after hold repair
     - +0.1 (-60.4 in R12)
     - 0
     - met
     - 0
     - not run
     - not measured
     - Setup repair around the hold cells at global route (G13)
   * - R13
     - full chain to GDS and the own checks from an empty build folder (commit 43f50e5)
     - -2.9 at global route, -17.6 final (flow's extraction)
     - -0.15 final
     - -6.8 final
     - 0
     - 0 router violations
     - 30,060 (54%) after placement
     - Layout with the reset synchronizers kept in test mode (R13)
   * - E13
     - ECO repair on the R13 routed layout, not routed
     - +10.1 (flow's extraction; -17.6 before)
     - 0
     - +10.0 at the repair's last step
     - not run
     - not run
     - not measured
     - ECO repair on the R13 routed layout (E13)
   * - S13T
     - sign-off timing groups alone (slack, clocks, electrical) on R13, no sign-off
     - -17.6 (func), -36.2 (capture, tap), -31.4 (bist)
     - -0.151 (func)
     - -0.19 at FF, one endpoint
     - not run
     - not run
     - not run
     - Layout with the reset synchronizers kept in test mode (R13)
   * - G14
     - global route of R13's tree with a fanout limit of 64 and a 15 ps setup margin in the second pass
     - met (-2.9 in R13)
     - 0
     - met
     - 0
     - not run
     - not measured
     - Fanout limit and setup margin at global route (G14)
   * - N3
     - rtl check of signoff 1.6d alone on R13
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - The rtl check of signoff 1.6d on R13 (N3)
   * - E14
     - threshold-flavour ECO on the R13 routed layout, no final stage
     - +20.1 with test_mode at 0 and at 1 (flow's extraction; -36.2 before)
     - 0
     - +2.7 at the fast corner (-5.4 before)
     - 0 (no wire changed)
     - not run
     - not measured
     - Threshold-flavour ECO on the R13 routed layout (E14)
   * - R14
     - run of record: make signoff from an empty build folder, with the threshold-flavour ECO; the ECO lost the wires of 535 nets
     - +20.0 after the ECO (flow's extraction; -24.8 routed)
     - 0
     - +0.1 at the fast corner (flow's extraction)
     - 0
     - 0 router violations
     - 31,363 (57%) with the macros
     - Run of record R14 and its sign-off S14
   * - S14
     - sign-off of R14 in every mode, with --record
     - met in every mode and corner
     - 0
     - -21.1 at FF, 20 endpoints, on nets without wires
     - not judged
     - LVS: 535 open nets; DRC markers around them
     - (as R14)
     - Run of record R14 and its sign-off S14
   * - R14F
     - R14's detailed route through the fixed ECO (52439a9) and the final stage
     - +20.0 (flow's extraction)
     - 0
     - +0.1 at the fast corner (flow's extraction)
     - 0
     - 0 router violations
     - 31,363 (57%) with the macros
     - Run of record R14 and its sign-off S14
   * - S14F
     - sign-off's lvs, drc, routing, slack, clocks and electrical groups alone on R14F
     - met in every mode and corner
     - 0
     - met in every mode and corner
     - 0; routing 6 of 6 (0 opens, 0 shorts)
     - DRC 3 of 3, LVS 7 of 7
     - (as R14)
     - Run of record R14 and its sign-off S14
   * - CI2
     - .ci/run on a clean clone of abcf276, placement without the timing-driven pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - CI time (CI2, CI3)
   * - CI3
     - .ci/run on a clean clone of e5d2769, early run on 10 cores
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - CI time (CI2, CI3)
   * - R15
     - R14's clock tree through global route with a second slew repair, detailed route, threshold-flavour ECO and final stage
     - +20.0 after the ECO (flow's extraction; -21.3 routed)
     - 0
     - +0.8 at the fast corner (flow's extraction in the ECO)
     - 0
     - 0 router violations
     - 31,430 (57%) with the macros
     - Run of record R15 and its sign-off S15
   * - S15
     - sign-off of R15 in every mode, with --record; FAIL on a stale pending row alone, rtl open
     - met in every mode and corner (+20.0)
     - 0
     - met in every mode and corner (+0.78 at FF)
     - 0; routing 6 of 6 (0 opens, 0 shorts)
     - DRC 3 of 3, LVS 7 of 7
     - (as R15)
     - Run of record R15 and its sign-off S15
   * - S15E
     - sign-off's electrical group alone on R15 with the slew row removed from the pending list
     - not run
     - not run
     - not run
     - not run
     - not run
     - (as R15)
     - Run of record R15 and its sign-off S15
   * - N4
     - own RTL equivalence check with ABC on R16's synthesized netlist, and its failing case
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Own RTL equivalence check with ABC (N4)
   * - REL15
     - signoff run --release on R15 with the rtl row alone pending, stopped after 66 minutes for memory; rtl failed, 21 checks passed, no verdict
     - met in every mode and corner (slack 102 of 102)
     - 0
     - met in every mode and corner
     - 0 (routing not reached)
     - DRC 3 of 3, LVS 7 of 7
     - (as R15)
     - Release run on R15 (REL15)
   * - R16
     - synthesis to GDS in one make signoff on a clean clone of caf674c with an empty build folder; the same layout as R15
     - +20.0 after the ECO (flow's extraction; -21.3 routed)
     - 0
     - +0.8 at the fast corner (flow's extraction in the ECO)
     - 0
     - 0 router violations
     - 31,430 (57%) with the macros
     - Run of record R16 and its sign-off S16
   * - S16
     - sign-off of R16 in every mode, with --record; SIGNOFF OPEN, rtl open on the tool row alone
     - met in every mode and corner (+20.0)
     - 0
     - met in every mode and corner (+0.78 at FF)
     - 0; routing 6 of 6 (0 opens, 0 shorts)
     - DRC 3 of 3, LVS 7 of 7
     - (as R16)
     - Run of record R16 and its sign-off S16
   * - N5-A
     - synthesis and floorplan of the RTL without constant and merged registers (before the BIST tracking stages were kept); register audit and sign-off rtl check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Registers that synthesis removed, and the rtl check on the synthesized netlist (N5)
   * - N5-B
     - the same at commit c6c90ac; register audit PASS, sign-off rtl PASS (7 of 7), rtl-equiv PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Registers that synthesis removed, and the rtl check on the synthesized netlist (N5)
   * - R17
     - trial: make final in the working build folder with the RTL of c6c90ac; rtl and equiv on its routed database pass, slack on its final database passes (102 of 102)
     - +20.1 after the ECO (flow's extraction; -21.6 routed); sign-off +14.9 (capture), +20.2 (func)
     - 0
     - +0.1 at the fast corner (flow's extraction in the ECO); sign-off +0.058 at FF
     - 0
     - 0 router violations
     - 31,641 (57%) with the macros
     - Trial layout of the release 1.1 RTL (R17)
   * - CI4
     - .ci/run on a clean clone of d8192b0 with an empty HOME, beside R17's final stage and rtl check: passed in 828 s (a run on 83e4ad7 before it failed the reset check's build under Icarus Verilog, fixed in c7de559 and d8192b0)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Trial layout of the release 1.1 RTL (R17)
   * - R18
     - make signoff --record on a clean clone of 5e0a337 with an empty build folder, to GDS and sign-off: SIGNOFF FAIL on crossings (stale BIST record names in the configuration) and clocks (port skew 47.2 ps at SS); own checks stopped at the BIST netlist test's compile
     - +20.0 after the ECO (flow's extraction; -26.9 routed); sign-off +20.0 at SS
     - 0
     - +1.5 at the fast corner (flow's extraction in the ECO); sign-off +1.1 at FF
     - 0
     - 0 router violations; sign-off drc 3 of 3
     - 16,899 cells, 57.2% with the macros
     - Run of record R18 and its sign-off S18
   * - E15
     - the threshold-flavour ECO with the port register clock step, on a copy of R18's routed database: port registers from 47.2 to 32.2 ps off the core_clk mean with 2 clock buffer swaps
     - +20.0 after the ECO (flow's extraction)
     - 0
     - +1.5 at the fast corner (flow's extraction)
     - not run
     - not run
     - not run
     - Port register clocks in the threshold-flavour ECO (E15)
   * - R19
     - make signoff on a clean clone of 4ee8ab1 with an empty build folder, to GDS and the own checks; sign-off S19 (--record) by hand on that layout: SIGNOFF PASS, 28 checks passed, nothing pending; release 1.1
     - +20.0 after the ECO (flow's extraction; -26.9 routed); sign-off +20.0 at SS
     - 0
     - +1.5 at the fast corner (flow's extraction in the ECO); sign-off +1.5 at FF
     - 0
     - 0 router violations; sign-off drc 3 of 3
     - 16,899 cells, 57.2% with the macros
     - Run of record R19 and its sign-off S19
   * - REL19
     - signoff run --release on R19 after S19, with the renewed runs/signoff.csv: 20 checks passed and none failed before the session ended; no verdict
     - (as S19)
     - (as S19)
     - (as S19)
     - (as S19)
     - (as S19)
     - (as R19)
     - Run of record R19 and its sign-off S19
   * - P11
     - placement of the RTL with the fixes of design review P1 to P3 (6aff415); stopped on 274 unconstrained endpoints
     - -228.0
     - -15.9
     - not run
     - not run
     - not run
     - 30,929 (56%)
     - Placement of the RTL with the port-fault fixes (P11, P12)
   * - P12
     - placement of a67962e (shifted header spill, BIST result load after done)
     - +4.8
     - 0.0
     - not run
     - not run
     - not run
     - 30,985 (56%)
     - Placement of the RTL with the port-fault fixes (P11, P12)
   * - R20
     - make signoff SIGNOFF_FLAGS=--record on a clean clone of 83d0b2f (the RTL that mends design review P1 to P3) with an empty build folder, to GDS, the own checks and sign-off S20: not ended (the machine stopped), electrical failed
     - +20.0 after the ECO (flow's extraction; -20.2 routed); sign-off slack passed 102 of 102, figures lost
     - 0
     - +3.1 at the fast corner (flow's extraction in the ECO); sign-off figures lost
     - 0
     - 0 router violations; sign-off drc 3 of 3
     - 18,078 um2 of cells with taps, 59% with the macros
     - Run of record R20 and its sign-off S20
   * - R21
     - make signoff SIGNOFF_FLAGS=--record on a clean clone of 04d277d (slew repair at global route with a 30% margin, nets over 48 loads split): stopped in the detailed route's third pass (2,776 violations) when the machine stopped; its reports up to global route equal R22's
     - -37.4 at global route
     - -0.245 at global route
     - 0.0 at global route
     - 0
     - not run
     - 30,985 (56%) after placement
     - Run of record R22
   * - R22
     - make cts, then make signoff SIGNOFF_FLAGS=--record at c4eec76 with an empty build folder; detailed route 0 violations after 4 h 11 min; ECO, final stage and sign-off S22 not read, and the build folder lost with the machine
     - -37.4 at global route
     - -0.245 at global route
     - 0.0 at global route
     - 0
     - 0 router violations
     - 30,985 (56%) after placement
     - Run of record R22
   * - R23
     - make cts, then make signoff SIGNOFF_FLAGS=--record at e89aaab (R22's inputs) with an empty build folder, to GDS, the own checks (all passed) and hand-off; sign-off S23 passed 21 checks and had not ended when the machine stopped, and the build folder was lost with it
     - +20.2 after the ECO (flow's extraction; -23.1 routed, -37.4 at global route)
     - 0
     - +4.7 at the fast corner in shift (flow's extraction in the ECO); sign-off slack passed 102 of 102, figures not read
     - 0
     - 0 router violations; sign-off drc 3 of 3
     - 18,187 um2 of cells with taps, 59% with the macros
     - Run of record R23
   * - R24
     - make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 NUM_CORES=12 ROUTE_CORES=10 at e89aaab (R23's inputs) with an empty build folder on a 2.0 GHz machine, over two sessions through the build folder; reports equal R23's to GDS, own checks and hand-off passed; sign-off S24 SIGNOFF PASS, 28 checks passed, nothing pending
     - +20.2 (S24; -23.1 routed, -37.4 at global route)
     - 0
     - +5.0 at FF (S24)
     - 0
     - 0 router violations; sign-off drc 3 of 3
     - 17,992 um2 of cells (S24), 59% with the macros
     - Run of record R24 and its sign-off S24
