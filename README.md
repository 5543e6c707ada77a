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

![layout of run R14F: macros in purple, cell rows, pins by edge, M8 and M9 straps of VDD (red) and VSS (blue)](runs/r14f_layout.png)

The design is **not signed off** and **not released**. The run of record
is R14 with its sign-off S14: `make signoff SIGNOFF_FLAGS=--record` on a
clean clone with an empty build folder, whose sign-off ran at commit
ff2c49b (the R14 record gives its two restarts, which kept every stage
already built). S14 gives FAIL. Most of that comes from the
threshold-flavour ECO of that commit, which took the wires of 535 nets, so
that LVS finds them open. Commit 52439a9 fixes the ECO. R14F is R14's
detailed route taken through the fixed ECO and the final stage by that
commit's stage commands, and S14F is the sign-off's layout and timing
groups alone on R14F (no full sign-off). A clean checkout of 52439a9 has the
stage inputs of R14F, but was not built from scratch. The RTL is frozen
from commit 4476133, with one change since, for a reason from the sign-off
report (commit 43f50e5, design review L1). The table gives S14F's figures
for layout and timing, and S14's for the rest; R14 and R14F have the same
netlist, cell for cell. Each open item stands in `signoff/pending` with
its figure and cause. S14 had not ended when this was written, so
runs/signoff.csv is not yet renewed from it. There is no release 1.0: the
sign-off's release bars allow nothing open, and signal slew and the rtl
check are open, so `signoff run --release` was not run.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| unfragmented latency | constant, at most 18 cycles | 15 cycles, constant in every run | bench on RTL, 4476133 |
| header rate | one 64-byte packet every 2 cycles | 2.00 cycles per header | bench workload run, 4476133 |
| fragment rate | one fragment every 2 cycles while readout runs | 2.00 cycles per fragment | bench workload run, 4476133 |
| BIST length | under 30,000 core_clk cycles | 23,180 through the TAP | bench bist run, 4476133 |
| BIST diagnosis | macro, address and bit of a failing cell | reported for one macro and for every macro | bench, 4476133 |
| bench | every run passes, on RTL and netlists | 17 of 17 bench items; 24 of 24 on the synthesized and final netlists | S14, ff2c49b |
| coverage | 90% of lines and of branches | passed, one written exclusion | S14, ff2c49b |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20; 7 survivors listed in the R14 record, without a better test yet | S14, ff2c49b |
| outline | die at most 57,500 um2 | 336.96 x 170.64 um (57,499 um2) | R14 |
| utilization | 54% at the start | 54% after placement, 57% final | R14 |
| core_clk setup, every at-speed mode | no negative slack at any corner | met in every mode and corner: worst +20.0 ps at SS (102 of 102 slack items) | S14F on R14F, 52439a9 |
| hold, every mode and corner | no negative slack | met: worst +0.09 ps at FF in bist mode, +0.55 ps in func (S14 on R14 missed by 21.1 ps at FF on nets that had lost their wires) | S14F on R14F, 52439a9 |
| clock pin slew | 60 ps at the typical corner | 52.2 ps at TT, in every mode (S14F; 55 of 55 clock items in S14) | S14F on R14F, 52439a9 |
| port skew | 45.45 ps | 31.1 ps at SS for core_clk in every at-speed mode (S14F) | S14F on R14F, 52439a9 |
| signal slew | 320 ps | **missed**: 1,769 pins over at SS and 172 at TT, worst 450.2 ps at SS on SE pins of the scan_en tree; none at FF | S14F on R14F, 52439a9 |
| routing, DRC, LVS | no overflow, no DRC, LVS clean | no overflow, 0 router violations; routing 6 of 6 (0 opens, 0 shorts); DRC 3 of 3 and LVS 7 of 7 passed (S14 on R14: 535 open nets and their DRC markers) | S14F on R14F, 52439a9 |
| SLVT share | at most 35% of cells | 5.4% of 101,016 cells | R14 |
| cells | sign-off ceiling 1.5 x 100,000 after synthesis | 91,589 after synthesis, 101,016 final | R14 |
| static IR drop | 3% per rail, worse of traffic and scan shift | passed on the traffic workload (S14; its figures had not been written out when this was written); scan shift 0.81% VDD, 1.10% VSS at 44.2 mW (estimates) | S14, ff2c49b |
| clock-domain crossings | every crossing listed and passed | 15 of 15 items | S14, ff2c49b |
| scan | eight chains within two flip-flops | 8 chains of 2,935 and 2,936 flip-flops, two lockup latches; shift simulation passes | R14 own checks |
| scan capture of the BIST multiplexers | a multiplexer fault is caught | passes on the final netlist (5,760 capture bits), fails at exactly the broken bit | R14 own checks |
| BIST on the final netlist | passes on good memories, reports a failing cell | 23,114 cycles; row 45, bit 21 reported by each of the 12 macros | R14 own checks |
| rtl equivalence | the final netlist equals the RTL | open: registers of equal function are not paired even under one name (tool; N1, N3, S14) | S14, ff2c49b |
| CI time | about 20 minutes | 32.2 minutes on a clean clone of 52439a9, beside two sign-off runs; 31.9 minutes with nothing beside it on a976796 | 52439a9, a976796 |

Every slack, power and IR figure that involves the macros rests on the
fakeram views, which are typical-only, so these figures are estimates.

## Current work

R14 was built from an empty build folder through every stage (R14
record): -3.3 ps after placement, -1.8 ps after the tree, setup and hold
met at global route with no overflow, 0 router violations after 1 hour 44
minutes of detailed routing on 10 threads, and -24.8 ps on the routed
layout by the flow's extraction. The new threshold-flavour ECO stage (E14)
then swaps cells between the R, L and SL flavours, which share one
footprint and one set of pin shapes, so no wire has to change: 274 swaps
took setup to +20.0 ps. The final stage takes the ECO's database, so
`make signoff` runs the ECO.

In R14 the ECO's session lost the wires of the 535 nets on the swapped
cells, which its proof did not compare and the sign-off found (LVS opens,
parasitics, and DRC markers around them). The stage now decides the swaps
in its session, applies them to a fresh copy of the routed database, and
stops if a routed net there has lost or changed its wire (commit 52439a9).
On R14's route that gave R14F, with every wire kept, and S14F passed LVS,
DRC, setup and hold in every mode and corner.

Open:

- Signal slew (S14F): the fanout limit of 64 that global route took on
  (G14) split the scan_en tree with BUFx2 buffers that drive 64 scan
  enables each, 450 ps at SE pins at the slow corner. A larger drive moves
  pins, so the threshold-flavour ECO cannot repair it; the ECO that adds
  and resizes cells needs a second detailed route (E12, E13). The next
  attempt is to size the fanout buffers at global route, before routing.
- rtl equivalence: the sign-off's check leaves registers of equal
  function unpaired (tool row, tried again with signoff 1.6d in N3). The
  own check written to stand in (`make rtl-equiv`, N2) has no verdict.
- The stage's report times port paths against budgets read before the
  parasitics (E14 record).
- No complete sign-off of R14F: S14F ran the layout and timing groups
  alone; the other groups ran on R14, whose netlist is the same.


## Use

The project needs these installed tools on PATH: `signoff` (the project's
sign-off command, which decides what is signed off), OpenROAD with
OpenROAD-flow-scripts in /opt/orfs, Yosys with read_slang, Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of the flow.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement, the placement checks and the four-state reset check |
| `make ci` | the test command: lint and `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement with scan stitching in build/ci (global placement without its timing-driven pass), then `signoff run --early` on that placed database beside the reset check, the placement and scan chain checks and their failing cases |
| `make bench` | the testbench runs through signoff |
| `make model` | the Murphi models of the reassembly protocol (outside CI; needs the Debian package rumur) |
| `make grt`, `make route` | the flow up to global routing, and detailed routing from the saved global route (about 2 hours and 43 GB at 10 threads) |
| `make vt-eco` | the threshold-flavour ECO on the extracted routed layout: setup, slew and hold repaired by swaps between the R, L and SL flavours of a cell, which move no pin, so no routing follows; the final stage takes its result (E14) |
| `make vt-eco-bad` | the failing case of that ECO's proof: a repair that also resizes one buffer must stop the stage |
| `make eco`, `make eco-route` | repair with new buffers on the extracted routed layout, and routing of the repaired nets, outside the chain to GDS: the routing session reroutes every net, like the detailed route (E12) |
| `make rtl-equiv` | the own equivalence check of the synthesized netlist against the RTL, which has no verdict yet (N2) |
| `make final` | fill, the final checks, GDS, netlist and one timing view a corner, from the threshold-flavour ECO's database |
| `make own-checks` | the project's own checks on the final layout, each with its failing case, side by side: placement, SLVT share, scan chain description and rules, reset check, scan shift simulation, scan capture simulation of the BIST multiplexers and BIST simulation |
| `make signoff` | the flow to GDS, then side by side `make own-checks`, `signoff run` in every mode, and power and IR drop again on the scan shift workload (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff` | the hand-off views of the final layout in build/handoff, read back in plain sta |
| `make picture` | the layout picture of the final layout |
| `make bump-sources` | the power source points of the sign-off configuration, from the bumps over the power grid |

`build/` holds every result; it may be a link to a cache folder. Open items
stand in `signoff/pending`.

## Documents

The specification, the interface, the integration notes, the BIST register
map, the scan chains, the floorplan and the design review table are in
`doc/`. Run records are in `runs/`, with the table of runs in
`runs/runs.rst`.
