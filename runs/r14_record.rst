Run of record R14 and its sign-off S14
======================================

R14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the
repository with its build folder linked to an empty cache folder, on this
machine. S14 is the sign-off part of that run. The verdict is FAIL: the
threshold-flavour ECO of that commit took the wires of 535 nets, which the
sign-off's LVS found open. R14F is the same routed layout with the ECO
fixed (commit 52439a9), taken to the final stage by the stage commands of
that commit, and S14F is the sign-off's layout and timing groups on it.

How the run went
----------------

The chain started at 07:41 on commit 0724f7e with an empty build folder.
It was restarted twice, and once its pending list was renewed, each time
at a commit that changed none of the inputs of the stages already built,
so that make kept those stages by their input hashes:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what happened
   * - 07:41
     - 0724f7e
     - synthesis, floorplan, power grid, placement (07:47 to 08:03), clock
       tree (08:03 to 08:15); global route begun
   * - 08:21
     - fe25116
     - make stopped one minute into global route and started again with
       the threshold-flavour ECO in the chain; global route again (to
       08:35), detailed route (08:36 to 10:21)
   * - 10:25
     - e27a929
     - make stopped as the ECO began and started again, so that the own
       checks, the sign-off and the shift power run go side by side
   * - 10:48
     - ff2c49b
     - the pending list of the clone renewed while the final stage ran,
       before the sign-off read it (setup and hold rows removed after the
       ECO's figures, slew row renewed)

The stage inputs of synthesis to detailed route are the same in all four
commits.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's parasitics, func mode at the slow corner unless named)
   * - placement
     - -3.3 ps; 30,060 um2 of cells, 54% utilization
   * - clock tree
     - -1.8 ps; clock pin slew 54.6 ps; macro input hold +10.2 ps
   * - global route
     - 0 overflow; setup and hold met at both corners; 135 fanout
       violations split with 370 buffers in 164 nets (the limit of 64 from
       G14)
   * - detailed route
     - 0 violations after 1 hour 44 minutes on 10 threads, 41.7 GB at peak
       (R13: 2 hours)
   * - threshold-flavour ECO
     - -24.8 ps before (test_mode at 0 and at 1), +20.0 and +20.3 ps after,
       274 cells swapped; hold at the fast corner +0.1 ps after
   * - final
     - 107,706 cells routed; 31,363 um2 with the macros (57%); SLVT 5,494
       of 101,016 cells (5.4%)

Own checks
----------

All own checks passed on R14's final netlist and database, each with its
failing case failing as it should: placement check, SLVT share (5.4%,
limit 35%), scan chain description and rules (8 chains of 2,935 and 2,936
flip-flops, chain 3 with two lockup latches), reset check (XCHECK PASS; the
case without reset gives XCHECK FAIL), scan shift simulation (8 chains,
3,008 shift cycles; the broken chain case fails 1 of 8), scan capture
simulation of the BIST multiplexers (12 wrappers, 4 patterns, 5,760
capture bits; the broken multiplexer case misses exactly the broken bit)
and the BIST simulation (23,114 core_clk cycles on good memories; with a
stuck cell at row 45, bit 21 every one of the 12 macros reports it).
R14 and R14F have the same final netlist (compared byte for byte), and
the same placement, so these results hold for R14F.

The ECO's loss of wires
-----------------------

The stage's proof compared cells, places and connections, but not wires.
The resizer's swaps took the wires of the 535 nets on the 274 swapped
cells, and the final stage, which has no check of unrouted nets, wrote the
layout and GDS. The sign-off found it: LVS with 535 open nets and 18
database shapes missing from the GDS, and parasitics with 535 nets without
wires at every corner. The stage now checks the wires (E14F below), and
with that check it stopped on the same database (535 of 102,105 routed nets
without their wires) until the swaps were applied to a fresh copy of the
routed database.

Sign-off S14 on R14
-------------------

Figures of S14 (signoff 1.6d, 8 jobs). The routing, exceptions and
constrained groups, and with them the verdict line and runs/signoff.csv,
had not ended when this record was written; S14 is a FAIL already by
lvs, drc, parasitics and slack.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv
     - pass
   * - bench, coverage, gatesim, mutants
     - pass (17 of 17 bench items, 24 of 24 gatesim items)
   * - power, ir
     - pass
   * - lvs
     - fail: 535 of 102,110 nets open, 18 database shapes missing from the
       GDS
   * - drc
     - fail: M2.S.6 (370), M3.S.6 (2,670), V1.M2.EN.2 (27,662) and V1.S.3
       (17) on the sampled windows, and the 18 shapes of LVS; none of
       these is left on R14F (S14F)
   * - rtl
     - open (tool row): 2,275 of 23,891 registers and 8 macro inputs
   * - grid, placement, crossings (15 of 15), corners
     - pass
   * - parasitics
     - fail: 535 nets without parasitics at SS, TT and FF
   * - electrical
     - open (slew row): 1,766 pins over 320 ps at SS, 172 at TT, worst
       450.2 ps on SE pins of the scan_en tree
   * - clocks, sdc, macros
     - pass (55 of 55, 49 of 49, 19 of 19)
   * - slack
     - fail: setup met in every mode and corner; hold -21.1 ps at FF
       (u_buffer.pin_wdata[70] to the write data of u_bank2_lo's macro),
       20 endpoints, and -6.8 ps at TT, on nets that had lost their wires

Power and IR drop on the scan shift workload (the shift run of the same
make signoff): 44.2 mW, drop 0.81% on VDD and 1.10% on VSS, both under the
3% limit (estimates, typical-only macro views).

Sign-off groups S14F on R14F
----------------------------

``signoff run signoff/tte.toml -j 7 --only lvs,drc,routing,slack,clocks,electrical``
in a clone of commit 52439a9 whose build folder held R14F:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lvs
     - pass, 7 of 7
   * - drc
     - pass, 3 of 3 (123 of 612 windows sampled)
   * - slack
     - pass, 102 of 102: setup and hold in every mode at every corner
   * - electrical
     - open (slew row): 1,769 pins over 320 ps at SS, 172 at TT, none at
       FF, worst 450.2 ps on SE pins of the scan_en tree
   * - clocks
     - pass: clock pin slew 52.2 ps at TT, port skew 31.1 ps at SS for
       core_clk
   * - routing
     - pass, 6 of 6: 0 opens, 0 shorts, 0 rule violations
   * - figures
     - setup +20.0 ps at SS; hold +0.09 ps at FF in bist mode, +0.55 ps
       in func (scan_in[7] to u_readout.walk_chunk[0][0]/SI)

Surviving mutants
-----------------

S14's mutants check passed its limits (27 of 30 caught in the draw of all
logic, 16 of 20 in the control draw, 3 equivalent), and 7 mutants survived.
None has a better test yet; each stays listed here until one catches it:

- 9: tte_buffer.sv line 56, the bank read grant condition stuck at 1 in
  bank_ce.
- 16: tte_egress.sv line 107, next_valid and the last beat stuck at 1 in
  tx_meta.
- 27: tte_frag.sv line 537, bit 15 of hole | holes[i] stuck at 0.
- 92: tte_parse.sv line 387, move[3] stuck at 1 in pr_first_strip.
- 93: tte_ingress.sv line 254, take && !in_packet stuck at 0 for
  packet_meta.
- 108: tte_chunk.sv line 363, the clear of job_wait stuck at 1.
- 109: tte_frag.sv line 895, current.skip == 1 stuck at 1 in packet_last.
