Run of record R15 and its sign-off S15
======================================

R15 is the layout of R14's clock tree taken through a new global route, in
which the slew repair runs a second time after the fanout split, and through
detailed routing, the threshold-flavour ECO and the final stage. S15 is
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on it: the own
checks, the sign-off in every mode and the shift power run side by side.

How the run went
----------------

R15 was built in the clone of R14's run, whose build folder held R14's
stages, so make kept every stage whose inputs had not changed:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what happened
   * - 07:41 to 08:15
     - 0724f7e
     - synthesis to clock tree, from an empty build folder (R14)
   * - 14:05 to 16:58
     - 051d9de
     - global route (to 14:27), detailed route (14:27 to 16:32),
       threshold-flavour ECO (16:32 to 16:50) and final stage
   * - 17:05
     - e5d2769
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``; every stage
       up to date by its input hash

The commits after 051d9de change the bench, CI, the placement check and
documents, none of them an input of a stage. The bench changes (f3809a9)
are part of S15's function checks.

Global route
------------

In R14 the fanout limit of 64 at global route (G14) split the scan_en tree
and other placement buffer nets with BUFx2 buffers of 64 loads each, which
the same repair_design call left at up to 520 ps on the global route's
estimate and 450 ps at sign-off (1,769 pins over 320 ps at SS in S14F). A
second repair_design call now follows the first, and the stage reports the
slew pins over the limit with the test controls free:

.. list-table::
   :header-rows: 1

   * - figure at global route, flow's parasitics
     - R14
     - R15
   * - first repair: slew and fanout
     - 31 slew, 135 fanout violations; 370 buffers in 164 nets
     - the same
   * - second repair
     - none
     - 110 slew violations; 99 cells resized, 207 buffers in 103 nets
   * - endpoints under 0 ps before the first setup pass
     - 978 (G14, the same script on R13's tree)
     - 476
   * - hold cells
     - 293 (G14)
     - 294
   * - slew pins over 320 ps at SS, test controls free
     - not reported (520 ps on the scan_en tree in a later probe)
     - 0
   * - overflow; setup and hold after legalization
     - 0; met
     - 0; met

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's parasitics, func mode at the slow corner unless named)
   * - placement, clock tree
     - those of R14: -3.3 ps and -1.8 ps
   * - global route
     - 0 overflow, setup and hold met at both corners, 0 slew pins
   * - detailed route
     - 0 violations after 7 iterations (35,988, 4,303, 2,682, 56, 9, 9, 0)
       in 2 hours on 10 threads, 42.5 GB at peak; 943,231 µm of wire,
       1,159,253 vias
   * - threshold-flavour ECO
     - -21.3 ps before (test_mode at 0 and at 1), +20.0 ps after; hold at
       the fast corner from -4.4 to +0.8 ps; 168 cells swapped (10 for
       slew under 260 ps, 3 hold swaps); all 102,334 routed nets keep their
       wires
   * - final
     - 101,245 cells without fill and taps, 3,364 of them hold cells;
       16,883 µm² of cells with taps, 57% of the core with the macros;
       SLVT 5,375 cells (5.3%)

Sign-off S15
------------

signoff 1.6d, 10 jobs, with the own checks and the shift power run beside
it, from 17:05 to 18:50. The verdict line::

   SIGNOFF FAIL tte (not signed off): 26 passed; failed: electrical; open: rtl;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical group failed on one item, the pending row of the slew
limit, because nothing failed under it any more::

   fail pending/slew/*: nothing fails under the pending row tte:electrical:slew/*: remove the row

The row stood in the pending list of the run's commit, written while slew
still failed on R14F. It was removed after S15, and the electrical group
alone on R15 with the new pending list (run S15E, commit dd7c52d,
``signoff run signoff/tte.toml -j 8 --only electrical``) passed 31 of 31
items in 2,247 s.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, grid, placement, corners,
       parasitics, macros (19 of 19), sdc (49 of 49), constrained (40 of
       40), exceptions, goals
     - pass
   * - bench, coverage, gatesim, mutants
     - pass: 17 of 17 bench items, 24 of 24 gatesim items, mutants 28 of 30
       and 17 of 20 caught (S14: 27 and 16)
   * - crossings
     - pass, 15 of 15
   * - lvs, drc
     - pass, 7 of 7 and 3 of 3 (123 of 612 windows sampled)
   * - routing
     - pass, 6 of 6: 0 of 102,337 signal nets open, 0 shorts, 0 rule
       violations
   * - slack
     - pass, 102 of 102: setup +20.0 ps at SS (u_frag.inner_left[0] to
       u_chunk.chunk_first[0]); hold +0.78 ps at FF in every mode
       (u_frag.header_mem[2][112] to u_frag.r1_header[112]), +2.7 ps at TT,
       +5.3 ps at SS
   * - clocks
     - pass, 55 of 55: clock pin slew 48.1 ps at TT; port skew 30.5 ps at SS
       for core_clk in every at-speed mode
   * - electrical
     - slew and capacitance pass in every mode and corner: worst slew
       271.7 ps at SS (place13470/A) and 256.8 ps at TT (S14F: 1,769 pins
       over 320 ps at SS, worst 450.2 ps); the stale pending row fails
   * - power, ir
     - pass: 88.8 mW on the traffic workload at TT, drop 1.87% on VDD and
       2.24% on VSS (estimates, typical-only macro views)
   * - rtl
     - open (tool row): 2,298 of 23,892 registers and 8 macro ce_in inputs
       differ, u_buffer.pin_ce again among them

The shift run of the same command gave 44.3 mW and a drop of 0.82% on VDD
and 1.10% on VSS on the scan shift workload. runs/signoff.csv holds S15's
figures.

Own checks
----------

All own checks passed on R15's final netlist and database, and each failing
case failed as it should: placement check, SLVT share (5.3%, limit 35%),
scan chain description and rules (8 chains of 2,935 and 2,936 flip-flops,
chain 3 with two lockup latches; the generated description is the same as
R14's), reset check, scan shift simulation (3,008 shift cycles; the broken
chain case fails 1 of 8), scan capture simulation of the BIST multiplexers
(5,760 capture bits; the broken multiplexer case misses only
u_chunk.u_link.capture_q[5], in two patterns) and the BIST simulation
(23,114 core_clk cycles on good memories; with a stuck cell at row 45,
bit 21 every one of the 12 macros reports it). ``make handoff`` built
and read back every view of R15 (662 pins and 970 arcs in each timing
model) and its failing cases failed as they should.

Surviving mutants
-----------------

S14 left seven survivors. The bench now catches two of them, and the other
five were traced by hand to outputs that they cannot change. The mutated
bench of S14 was rebuilt from the new bench files and run with the
sign-off's settings for each of the seven. No design file changed.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 16
     - tte_egress.sv line 107, next_valid and the last beat stuck at 1 in
       tx_meta
     - caught in all 12 runs: the monitor now checks that tx_meta reads
       zero in every cycle without tx_sop, as the Interface gives it (Ports),
       and not only on valid beats
   * - 109
     - tte_frag.sv line 895, current.skip == 1 stuck at 1 in packet_last
     - caught by the reasm run alone, through its drain time-out of 100,000
       cycles: a new case sends a one-beat fragment of good length that its
       frame cuts short inside a burst of bad-length fragments, so that one
       queued header stands for two or three dropped headers
   * - 9
     - tte_buffer.sv line 56, the bank read grant stuck at 1 in bank_ce
     - not caught: the extra reads reload the wrapper's read register, which
       the readout samples only three cycles after its own grant, and the
       scan observe register, which no mode of the Specification shows
   * - 27
     - tte_frag.sv line 537, bit 15 of hole | holes[i] stuck at 0
     - not caught: the OR of loop step 2 matters only when two holes fit
       one fragment, and every split leaves separate holes
   * - 92
     - tte_parse.sv line 387, move[3] stuck at 1 in pr_first_strip
     - not caught: the register reloads every cycle but holds its value in
       the cycle in which u_lookup takes it
   * - 93
     - tte_ingress.sv line 254, take && !in_packet stuck at 0 for
       packet_meta
     - not caught: packet_meta reaches the realigner only on beats after
       the first, where the held metadata is used instead
   * - 108
     - tte_chunk.sv line 363, the clear of job_wait stuck at 1
     - not caught: a job's wait count never exceeds the link queue count,
       and the queue writes an entry every cycle in which it is not empty,
       so a count that is not zero is counted down anyway

The five are judged unobservable by reading the RTL, not by a proof: the
sign-off's own proof ran out of time on each. The bench time of the 12 runs
went from 12.1 s to 11.3 s in the sign-off's bench group (the machine was
loaded, so the two are within noise). Two weaknesses remain: only the reasm
run catches 109, through a time-out, and no random run makes one queued
header stand for several dropped ones. A comment in tte_frag.sv says that a
one-beat fragment always has a bad length, which is not so for a 32-byte
frame to a local address ending in .0.0; the design handles that case as a
truncation, and the comment stays as it is under the RTL freeze.

Not done
--------

The release run (``signoff run --release``) was not run on R15, and no
whole run of the command has been made with the slew row removed (only the
electrical group, S15E). The hold margin at
FF is +0.78 ps on a path inside u_frag. The final stage's own report gives
hold -4.4 ps at the slow corner for the same layout; it reads the
constraints before the parasitics and is not the sign-off's figure.
