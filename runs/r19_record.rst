Run of record R19 and its sign-off S19
======================================

R19 is one ``make signoff`` on a clean clone of commit 4ee8ab1 with an empty
build folder: synthesis to GDS, then the own checks and the shift power run
side by side. The make was given ``SIGNOFF_FLAGS="--record --release"``, and
the sign-off refused that pair at once ("CI and releases compare figures
with the record; write it in a run of your own"). So S19, the sign-off of
record, is ``signoff run signoff/tte.toml -j 10 --record`` started by hand
in the same clone 13 minutes later, and REL19, the release run, is
``signoff run signoff/tte.toml -j 14 --release`` after it, each with its
own output folder. Both read the layout of R19 and the configuration of
4ee8ab1; the release run also reads the runs/signoff.csv that S19 wrote,
which is the one committed.

.. image:: r19_layout.png

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time
     - stage
   * - 18:57 to 19:00
     - synthesis
   * - 19:00 to 19:16
     - floorplan, power grid and placement
   * - 19:16 to 19:25
     - clock tree
   * - 19:25 to 19:44
     - global route
   * - 19:44 to 21:32
     - detailed route, 10 threads, 0 violations after 1 h 42 min, 42.2 GB
       at peak
   * - 21:32 to 21:52
     - threshold-flavour ECO
   * - 21:52 to 22:06
     - final stage: fill, checks, GDS, netlist, timing views
   * - 22:06 to 23:03
     - own checks and the shift power run (make)
   * - 22:19 to 23:54
     - sign-off S19, by hand, 10 cores
   * - 23:55 to the end of the session
     - release run REL19, by hand, 14 cores (see below for two earlier
       starts)

make handoff (with its read-back) ran in the same clone from 22:07, beside
the sign-off, then make handoff-figures; make picture ran on the final
DEF.

R19 against R18
---------------

Synthesis, placement, the clock tree and global route of R19 give the same
reports as R18's, and the detailed route gave the same violation counts in
each pass (35,414, 4,029, 2,460, 80, 8, 8 and 0). This time the flow
repeated between two build folders. The threshold-flavour ECO, which now
holds the port step (E15), wrote the same report as on the copy of R18's
routed database::

   port clocks under 38 ps            382 port registers, worst 47.2 to 32.2 ps from the mean, 2 swaps
   after the ECO, test_mode 0         slow setup    20.0 hold    20.7, fast setup   232.7 hold     1.5
   cells swapped                      160

The final netlist differs from R18's in the flavour of four cells only:
the two clock buffers of the port step (clkbuf_leaf_229_core_clk_regs and
clkbuf_5_12_0_core_clk_regs, L to SL) and two data buffers (place10733 and
place10737), which R18's setup swaps had made SL and R19's leave at L. The
DEF differs in those four cells and in the fill beside them, so the pins,
wires and straps are R18's.

Sign-off S19
------------

The verdict line::

   SIGNOFF PASS tte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote its 17 figures to runs/signoff.csv, which is
committed from this run. The pending list is empty.

.. list-table::
   :header-rows: 1

   * - check
     - S19
   * - slack
     - 102 of 102: setup +20.0 ps at SS in every at-speed mode
       (u_frag.chunk_return_tail[5] to u_chunk.chunk_first[0]); hold
       +1.5 ps at FF (rx_eop to u_ingress.rxq_eop), +3.1 ps in bist mode,
       +9.5 ps at TT, +20.7 ps at SS
   * - clocks
     - 55 of 55: clock pin slew 48.6 ps at TT; port skew 32.2 ps at SS on
       u_core_reset_sync.stage1_q, 0 of 577 port registers over 45.45 ps
       (S18: 47.2 ps)
   * - crossings
     - 15 of 15 (the BIST records' entry takes 274 crossings)
   * - rtl
     - 7 of 7: 323 of 323 outputs, 23,889 of 23,921 registers' next states
       proved, clocks and resets 23,921 of 23,921, 1,570 of 1,570 macro
       inputs, 0 differences in 64 random runs of 20,000 cycles
   * - equiv, structure
     - 6 of 6, 7 of 7
   * - electrical, corners, parasitics, sdc, constrained, exceptions
     - 31 of 31, 20 of 20, 3 of 3, 49 of 49, 40 of 40, 3 of 3; signal slew
       273.2 ps at SS at worst
   * - routing, drc, lvs
     - 6 of 6 (0 of 103,021 nets open), 3 of 3, 7 of 7
   * - power, ir
     - 89.7 mW; drop 1.89% VDD and 2.24% VSS (estimates)
   * - shift power run
     - 44.7 mW; drop 0.83% VDD and 1.10% VSS (estimates)
   * - bench, gatesim, coverage, mutants, goals
     - 17 of 17, 24 of 24, 4 of 4 (99.7% of lines and of branches), 2 of 2
       (28 of 30 and 17 of 20), 5 of 5

The rtl check's registers item reads "23889 of 23921 registers' next
states proved equal to the RTL" and passes; the report does not say in
that line how the other 32 were settled, and this record does not go
further into the check.

The own checks of the make passed, each failing case failing as it
should: placement, SLVT share (5.8% of 102,061 cells), scan chains, the
reset check, scan shift (8 chains, 3,024 shift cycles), scan capture of
the BIST multiplexers (5,760 capture bits), BIST on the final netlist
(23,114 core_clk cycles; row 45, bit 21 reported by each of the 12
macros), the RTL equivalence of the synthesized netlist and the register
audit (23,926 bits). The make itself ended with an error only for the
refused sign-off command.

Release run REL19
-----------------

``signoff run signoff/tte.toml --release`` cannot write the record, so it
runs after the record run, on the committed runs/signoff.csv. It was
started three times on R19's layout in the clone:

- at 22:30 with 5 cores, beside S19: stopped at 22:48 by a memory guard of
  the session (stop the release run when less than 3.5 GB is available),
  after lock, design, size, structure, equiv and lvs had passed. Each
  sign-off run held about 16 GB in its main process, and the own checks'
  simulations, the gate-level compiles of S19 and make handoff-figures ran
  beside them; make handoff-figures was stopped too, and run again after
  S19.
- at 23:05 with 4 cores, beside S19 (guard at 5 GB): stopped at 23:44,
  after lock, design, size, structure, equiv, lvs, placement, bench,
  coverage and power had passed.
- at 23:55 with 14 cores, alone once S19 had ended, on the new
  runs/signoff.csv: not ended when this record was written (00:53).
  By then 20 checks had passed and none had failed: lock, design, size, structure, equiv, bench, coverage, lvs, gatesim, rtl, drc, mutants, crossings, power, placement, parasitics, electrical, grid, corners, slack. The
  timing audit of the shift and tap modes was still running, and ir,
  macros, clocks, sdc, constrained, exceptions, routing, goals and the
  record comparison had not reported. It ends with the session, so the
  release run has to be made again.

Hand-off
--------

``make handoff HANDOFF_DEPS=`` wrote every view of R19 and read it back:
each timing view has 662 pins and 970 arcs, and every constraint file of
the five modes and three corners was read with every object matched; the
failing cases failed. The steps took 35 minutes one after another. The
scan chain description in the documents was generated from R19's final
database by the own checks. ``make handoff-figures`` then gave the port
margins and clock insertion delays of the integration notes, and
scripts/layout_figures.py the wire lengths, pins, straps and obstruction.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R19 and S19
     - R16 and S16
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (rtl)
   * - cells after synthesis (sign-off count)
     - 92,994
     - 91,577
   * - flip-flops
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
     - +1.5 ps at FF
     - +0.78 ps at FF
   * - port skew, core_clk at SS
     - 32.2 ps
     - 30.5 ps
   * - signal wire length
     - 940,119 um
     - 943,232 um
   * - power, traffic and scan shift (estimates)
     - 89.7 mW and 44.7 mW
     - 88.8 mW and 44.3 mW

The figures come from S19's report.json and the shift run's. Power and
drop rest on the fakeram views, which are typical-only, so they are
estimates.
