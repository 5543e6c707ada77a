Threshold-flavour ECO on the R13 routed layout (E14)
====================================================

Run E14 is the first run of the threshold-flavour ECO stage
(flow/scripts/vt_eco.tcl, make target ``vt-eco``) on R13's routed database,
on 4 threads. The ECO that inserts buffers (E13) repairs the routed layout
but needs a second full detailed route of about two hours (E12). This stage
changes only the threshold flavour of cells (R, L or SL), which keeps each
cell's footprint and pin shapes, so every wire stays valid and no routing
follows. The final stage now takes its database.

What the stage does
-------------------

1. It extracts the routed layout as the final stage does and reads each
   mode's worst slack with the case analysis of that mode.
2. Setup: ``repair_timing -setup -sequence vt_swap`` with a 20 ps margin,
   once with test_mode at 0 and once at 1, with buffering, sizing, pin
   swaps, cloning and removal switched off.
3. Slew: the drivers of pins over 260 ps at the slow corner take the next
   faster flavour, in two rounds.
4. Hold: on each path under 5 ps of hold slack at the fast and slow
   corners, in every mode and then in shift mode, combinational cells take
   the next slower flavour while their output keeps 40 ps of setup slack.
5. It checks every cell against its state before the ECO (place,
   orientation, placement status, the net on each pin) and that a changed
   cell kept its function, width and height, and stops if anything else
   changed.

The first attempt stopped at the first swap with signal 11 in
GlobalRouter::addDirtyNet: the resizer reports each swapped cell to the
global router, which held no nets in a session that had not routed. An
incremental global route that is started and never ended loads them, and
no net is routed again.

Figures
-------

Lines from the stage's report (flow's extraction)::

   routed, test_mode 0                slow setup   -36.2 hold    -5.6, fast setup   228.7 hold    -5.4
   routed, test_mode 1                slow setup   -36.2 hold    -5.6, fast setup   228.7 hold    -5.4
   routed, shift                      slow hold     4.3, fast hold    -0.0
   [INFO RSZ-0051] Resized 267 instances: 0 up, 0 up match, 0 down, 267 VT
   after setup swaps, test_mode 0     slow setup    20.1 hold     3.3, fast setup   226.5 hold    -0.4
   slew under 260 ps                  11 swaps, 7 drivers without a faster flavour
   hold under 5 ps                    1 swaps in the test modes, 0 in shift
   after the ECO, test_mode 0         slow setup    20.1 hold    13.7, fast setup   226.5 hold     2.7
   after the ECO, test_mode 1         slow setup    20.1 hold    19.2, fast setup   276.0 hold     2.7
   after the ECO, shift               slow hold    14.7, fast hold     2.7
   cells swapped                      279
   flavours after the ECO             R 59574, L 35786, SL 5279

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction of the routed layout
     - R13 routed
     - after the ECO
   * - setup WNS at the slow corner, test_mode 0 (func, BIST)
     - -36.2 ps
     - +20.1 ps
   * - setup WNS at the slow corner, test_mode 1 (capture)
     - -36.2 ps
     - +20.1 ps
   * - hold WNS at the fast corner, every mode
     - -5.4 ps
     - +2.7 ps
   * - SLVT cells
     - 5,003 of 100,639 (5.0%)
     - 5,279 (5.2%)
   * - cells added, removed, moved or reconnected
     - (none)
     - 0
   * - wall time, peak memory
     - (none)
     - 16.7 minutes, 4.8 GB

The test_mode 0 figure of -36.2 ps is the path that S13T gave in capture
mode (u_mbist.bist_run to the write data of u_bank2_hi's macro, -36.2 ps),
so on that path this extraction and the sign-off's agree. The stage's
earlier func line of -17.6 ps (E13, R13's final report) holds the BIST
select at 0 and so leaves those paths out.

Slew: the worst net of S13T (net15713, driven by the BUFx5 place15714 to
109 loads, 370 ps here) is not repaired by a flavour swap: its driver's
pins remain over the search limit. The fanout limit at global route (G14)
splits such nets in the next layout.

Hold: the single hold swap and the setup swaps together left 2.7 ps at the
fast corner, under the 5 ps aim. The setup guard of 40 ps is read with
the test controls free, where scan shift paths count at speed, which
stops most candidates.

The ECO database of E14 was not taken to a final stage or signed off. Its
figures are the flow's own extraction. The stage runs in the chain from
commit fe25116, so the run of record is its first measure by the sign-off.

The first attempt extracted the layout and wrote its parasitics before it
stopped. The two later runs, the second one with the committed script,
read those parasitics from a copy of the script that leaves out the
extraction step, and gave the same figures; the stage itself extracts,
which adds about 4 minutes.

Failing case of the stage's proof
---------------------------------

``make vt-eco-bad`` runs the stage through tests/cases/vt_eco_resize.tcl,
which resizes the first BUFx2 it finds to the BUFx3 of the same flavour
inside the first setup repair. It was run with the target's commands by
hand on the routed database of R14 (beside the sign-off run of that
layout, in a folder of its own, 18.7 minutes on 4 threads), since make in
the record's clone would have hashed that build's stage inputs while its
run was going on. openroad ended with status 1 and wrote no database, and
both lines that the target looks for were there::

   failing case: place14650 resized from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
   Error: vt_eco_resize.tcl, 22 vt eco: 1 changes beyond flavour swaps:
     {place14650 changed from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L}

A first try of the case stopped earlier with "no BUFx2_ASAP7_75t_R to
resize": the layout has BUFx2 only in the L and SL flavours, so the case
now takes any flavour.

Weakness: the stage's first report line
---------------------------------------

The stage reads the constraints before the parasitics. The port budgets
of the constraints follow the clock latency that the session computes when
they are read, so the first line ("routed") times the port paths against
budgets from a layout without wire parasitics, and every later line against
budgets from the extracted one. On R14 a fresh session on the ECO's
database in the same order reads hold at the fast corner as -5.6 ps on the
scan_in[7] path, where the stage's own later lines read +0.1 ps; the
budgets are the likely cause of the difference, which was not traced
further. The sign-off's figure decides; the next version of the stage should read the
constraints after the parasitics.

Fixed in commit c6c90ac: the stage reads the constraints after the
parasitics. Run on R16's routed database (4 threads, 23 minutes), its first
four lines now read what the later lines read, for example "routed,
test_mode 0: slow setup -21.3 hold 5.9, fast setup 222.4 hold -1.0" where
R16's report read hold -4.0 and -4.4; every later line, the 168 swaps and
the routed nets (102,334 of 102,334 with their wires) are the same as in
R16's report.

The lost wires, and the fix (R14, R14F)
---------------------------------------

In the run of record R14 the stage swapped 274 cells and its proof
passed, but the sign-off found 535 open nets: every net on a swapped cell
had lost its wire in the stage's session, and the proof compared cells,
places and connections, not wires. The first fix (commit 092fb70) ended the
incremental global route before the swaps, which had kept the wire of one
cell swapped by hand, and added the wire comparison; run on R14's route, it
stopped the stage with "535 changes beyond flavour swaps: {wire of _000052_
removed} ...", so the resizer's swaps themselves take the wires. The
stage (commit 52439a9) now decides the swaps in its session and applies
them to a fresh copy of the routed database by a plain master swap. On
R14's route (R14F, 15.3 minutes on 8 threads)::

   cells swapped                      274
   flavours after the ECO             R 59627, L 35895, SL 5494
   swaps applied to the routed copy   274
   routed nets with their wires       102105 of 102105

The final netlist is the same as R14's, and the sign-off's LVS, DRC and
timing groups pass on it (S14F).
