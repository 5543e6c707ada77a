# Dokoso-TTE

Dokoso-TTE is the tunnel termination and reassembly engine of one 200GbE
receive slice of the DPU. A 256-bit packet stream enters from the MAC, the
outer Ethernet, VLAN, IPv4, UDP and VXLAN or GENEVE headers are parsed and
looked up in a two-way termination table of 512 tunnels, and terminated
packets leave towards the classifier without their outer headers.
Fragmented outer datagrams addressed to one of eight local tunnel endpoints
are reassembled in a 32 KiB buffer first. The block is one flat level, `tte`,
in ASAP7 at 1.1 GHz (core_clk 909 ps) with 12 SRAM macros, scan and a memory
BIST run through an IEEE 1149.1 TAP. The chip places it four times, once in
each receive slice.

![layout of run R15, the same layout as R16: macros in purple, cell rows, pins by edge, M8 and M9 straps of VDD (red) and VSS (blue)](runs/r15_layout.png)

The design is **not signed off**. It is released as **1.0**, which the
sign-off leaves open on its rtl check.

Release 1.0 is the layout of run R16 at commit caf674c: RTL, constraints,
flow scripts and sign-off configuration. R16 and its sign-off S16 are one
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` on a clean clone of
that commit with an empty build folder, from synthesis to GDS, the own
checks, the sign-off in every mode and the shift power run (R16 record).
S16 gives SIGNOFF OPEN: every check passes except rtl. Release 1.0 listed
that failure as a fault of the tool. It was not one: the RTL of release 1.0
held registers that never vary or copy another register, which synthesis
removed or merged, so the netlist had no register to compare them with
(design review L2, run N5). The release run of 1.0 (REL15 on R15's layout)
failed on the same check and was stopped after 66 minutes; it had passed
the 21 other checks that it reached. R16 is the same layout as R15, whose
figures the documents give.

Release 1.1 is in progress. Its RTL (commit c6c90ac) stores no constant
and no copy that synthesis removes, and keeps the copies that each unit and
memory wrapper holds for its own place; the sign-off's rtl check passes on
its synthesized netlist (N5-B), as do the register audit and the own
equivalence check. Its first run of record, R18, failed the sign-off on
two checks, whose causes are fixed but not yet rerun (Current work), so
the figures below are release 1.0's.

The RTL is frozen from commit 4476133, with two changes since, each for a
reason from a sign-off report: commit 43f50e5 (design review L1) and
commit c6c90ac (design review L2).

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| unfragmented latency | constant, at most 18 cycles | 15 cycles, constant in every run | bench on RTL, 4476133 |
| header rate | one 64-byte packet every 2 cycles | 2.00 cycles per header | bench workload run, 4476133 |
| fragment rate | one fragment every 2 cycles while readout runs | 2.00 cycles per fragment | bench workload run, 4476133 |
| BIST length | under 30,000 core_clk cycles | 23,180 through the TAP | bench bist run, S16 |
| BIST diagnosis | macro, address and bit of a failing cell | reported for one macro and for every macro | bench, 4476133 |
| bench | every run passes, on RTL and netlists | 17 of 17 bench items; 24 of 24 on the synthesized and final netlists | S16, caf674c |
| coverage | 90% of lines and of branches | passed, one written exclusion | S16, caf674c |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20; 5 survivors, traced by hand to outputs they cannot change (R15 record) | S16, caf674c |
| outline | die at most 57,500 um2 | 336.96 x 170.64 um (57,499 um2) | R16 |
| utilization | 54% at the start | 54% after placement, 57% final | R16 |
| core_clk setup, every at-speed mode | no negative slack at any corner | met in every mode and corner (102 of 102 slack items): worst +20.0 ps at SS | S16, caf674c |
| hold, every mode and corner | no negative slack | met: worst +0.78 ps at FF in every mode (u_frag.header_mem[2][112] to r1_header[112]), +2.7 ps at TT, +5.3 ps at SS | S16, caf674c |
| clock pin slew | 60 ps at the typical corner | 48.1 ps at TT in every mode, 0 of 23,814 clock pins over | S16, caf674c |
| port skew | 45.45 ps | 30.5 ps at SS for core_clk in every at-speed mode | S16, caf674c |
| signal slew | 320 ps | met in every mode and corner: worst 271.7 ps at SS and 256.8 ps at TT (S14F: 1,769 pins over) | S16, caf674c |
| routing, DRC, LVS | no overflow, no DRC, LVS clean | no overflow, 0 router violations; routing 6 of 6 (0 of 102,337 nets open, 0 shorts); DRC 3 of 3 and LVS 7 of 7 passed | S16, caf674c |
| SLVT share | at most 35% of cells | 5.3% of 101,245 cells | R16 |
| cells | sign-off ceiling 1.5 x 100,000 after synthesis | 91,589 after synthesis (91,577 by the sign-off's count), 101,245 final | R16, S16 |
| static IR drop | 3% per rail, worse of traffic and scan shift | traffic 1.87% VDD, 2.24% VSS at 88.8 mW; scan shift 0.82% VDD, 1.10% VSS at 44.3 mW (estimates) | S16, caf674c |
| clock-domain crossings | every crossing listed and passed | 15 of 15 items | S16, caf674c |
| scan | eight chains within two flip-flops | 8 chains of 2,935 and 2,936 flip-flops, two lockup latches; shift simulation passes | S16 own checks |
| scan capture of the BIST multiplexers | a multiplexer fault is caught | passes on the final netlist (5,760 capture bits), fails at exactly the broken bit | S16 own checks |
| BIST on the final netlist | passes on good memories, reports a failing cell | 23,114 cycles; row 45, bit 21 reported by each of the 12 macros | S16 own checks |
| rtl equivalence | the final netlist equals the RTL | release 1.0: failed (S16: 2,298 of 23,892 registers and 8 macro inputs), from registers that synthesis removed (L2). The RTL of c6c90ac passes the check on its synthesized netlist (7 of 7 items), and its register audit finds a flip-flop for each of its 23,926 register bits | S16, caf674c; N5-B, c6c90ac |
| CI time | about 20 minutes | 13.8 minutes on a clean clone of d8192b0 beside R17's final stage, with the register audit (CI4); 13.4 minutes on e5d2769 (CI3) | CI4, d8192b0 |

Every slack, power and IR figure that involves the macros rests on the
fakeram views, which are typical-only, so these figures are estimates.

## Current work

Release 1.1: the RTL no longer holds registers that synthesis removes
(commit c6c90ac, design review L2). The register audit lists the 515
register bits of release 1.0 that had no flip-flop, each with its reason,
and the sign-off's rtl check passes on the synthesized netlist of the new
RTL (N5). The bench plants up to three stuck bits, which catches the two
mutants that the change brought into the draw (N5). The threshold-flavour
ECO reads the constraints after the parasitics (E14 record).

A trial layout of the new RTL, R17, routed with 0 violations and closed in
the flow's own reports; the sign-off's rtl, equiv and slack checks pass on
it (R17 record). The first run of record of the new RTL, R18 (a clean
clone of 5e0a337 with an empty build folder, 4.5 hours to the sign-off's
end), gives SIGNOFF FAIL on two checks, so it is not released (R18
record). Every other check passes on it, rtl among them, with setup
+20.0 ps at SS and hold +1.1 ps at FF.

- crossings: the sign-off configuration still named the BIST record as
  u_mbist.record_q, which the RTL change split into one record for each
  macro. The entry now names them, and the check passes on R18 with it.
- clocks: the first stage of the core reset synchronizer is clocked
  47.2 ps after the mean core_clk arrival at SS, over the port skew bound
  of 45.45 ps. The threshold-flavour ECO now swaps the clock buffers of a
  port register that lies more than 38 ps from the mean; on R18's routed
  layout it takes the worst port register from 47.2 to 32.2 ps with two
  swaps, in the flow's extraction (E15).
- The own BIST simulation on the final netlist did not compile after the
  memory models gained three planted faults; fixed, it passes on R18.

Open:

- Release 1.1 has no layout of record yet: one `make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder
  (about 3.3 hours of flow and 1.3 of sign-off in R18), then `signoff run
  signoff/tte.toml --release` on that layout with nothing beside it, then
  `make handoff` and `make handoff-figures` for the integration notes.
- The flow does not repeat exactly between build folders: R18 and R17
  differ from the detailed placement on (one cell mirrored), at the same
  thread counts.
- Hold is met by a small margin: +0.78 ps at FF in release 1.0, +1.1 ps in
  S18 (bist mode) and +0.058 ps in R17, on a path from the flip-flop
  u_buffer.pin_wdata[24] straight to a macro data pin, which the ECO's hold
  step cannot lengthen. A larger hold margin at macro inputs before
  routing is the fix to try.

## Use

The project needs these installed tools on PATH: `signoff` (the project's
sign-off command, which decides what is signed off), OpenROAD with
OpenROAD-flow-scripts in /opt/orfs, Yosys with read_slang, Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of the flow.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement, the placement checks and the four-state reset check |
| `make ci` | the test command: lint and `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement with scan stitching in build/ci (global placement without its timing-driven pass), then `signoff run --early` on that placed database beside the reset check, the placement and scan chain checks, the register audit and their failing cases, and the failing case of the layout figures |
| `make bench` | the testbench runs through signoff |
| `make model` | the Murphi models of the reassembly protocol (outside CI; needs the Debian package rumur) |
| `make grt`, `make route` | the flow up to global routing, and detailed routing from the saved global route (about 2 hours and 43 GB at 10 threads) |
| `make vt-eco` | the threshold-flavour ECO on the extracted routed layout: setup, slew and hold repaired by swaps between the R, L and SL flavours of a cell, which move no pin, so no routing follows; the final stage takes its result (E14) |
| `make vt-eco-bad` | the failing case of that ECO's proof: a repair that also resizes one buffer must stop the stage |
| `make eco`, `make eco-route` | repair with new buffers on the extracted routed layout, and routing of the repaired nets, outside the chain to GDS: the routing session reroutes every net, like the detailed route (E12) |
| `make rtl-equiv` | the own equivalence check of the synthesized netlist against the RTL, with ABC, about 12 minutes (N4); `make rtl-equiv-bad` is its failing case |
| `make register-audit` | every RTL register bit that something reads has a flip-flop of its name in the synthesized netlist, under a minute (N5); `make register-audit-bad` is its failing case, and `scripts/register_audit --explain` says why a missing bit was removed |
| `make final` | fill, the final checks, GDS, netlist and one timing view a corner, from the threshold-flavour ECO's database |
| `make own-checks` | the project's own checks on the final layout, each with its failing case, side by side: placement, SLVT share, scan chain description and rules, reset check, scan shift simulation, scan capture simulation of the BIST multiplexers, BIST simulation, the RTL equivalence of the synthesized netlist and the register audit |
| `make signoff` | the flow to GDS, then side by side `make own-checks`, `signoff run` in every mode, and power and IR drop again on the scan shift workload (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff` | the hand-off views of the final layout in build/handoff, read back in plain sta |
| `make handoff-figures` | the figures of the integration notes: port margins and clock insertion delays from the hand-off views, one sta session for each mode and corner, and the outline, pins, signal wire length by layer, M8 and M9 straps and the abstract's obstructions from the final DEF and the abstract (`scripts/layout_figures.py`); `make layout-figures-bad` is the failing case of the latter, a pin off the die's edge |
| `make picture` | the layout picture of the final layout |
| `make bump-sources` | the power source points of the sign-off configuration, from the bumps over the power grid |

`build/` holds every result; it may be a link to a cache folder. Open items
stand in `signoff/pending`.

## Documents

The specification, the interface, the integration notes, the BIST register
map, the scan chains, the floorplan and the design review table are in
`doc/`. Run records are in `runs/`, with the table of runs in
`runs/runs.rst`.
