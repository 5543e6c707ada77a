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

![layout of run R15: macros in purple, cell rows, pins by edge, M8 and M9 straps of VDD (red) and VSS (blue)](runs/r15_layout.png)

The design is **not signed off** and **not released**. The run of record
is R15 with its sign-off S15, `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10` at commit e5d2769. R15 was built in the clone of the run
of record R14, so make kept R14's synthesis, placement and clock tree by
their input hashes and built global route, detailed route, the
threshold-flavour ECO and the final stage anew (R15 record).

S15 gives SIGNOFF FAIL, and the one item that fails is a row of the
pending list that nothing fails under any more: the signal slew row, which
the sign-off asks to remove because slew now passes in every mode and
corner. The row is removed after S15, so the pending list holds the rtl row
alone, and the electrical group run alone on R15 with that list passes 31
of 31 items (S15E). Every other check of the design passes, and the project's own
checks pass on the final layout. The sign-off's rtl check is open: its
failure is a fault of the tool and stands in `signoff/pending` (registers
of equal function left unpaired even under one name; N1, N3, S15). Its
stand-ins are the bench on the synthesized and final netlists (gatesim)
and the equivalence of the final netlist with the synthesized one (equiv),
both passed in S15. The project's own RTL-to-netlist check (`make
rtl-equiv`, N2) has no verdict yet.

The RTL is frozen from commit 4476133, with one change since, for a
reason from the sign-off report (commit 43f50e5, design review L1). There
is no release 1.0: the release run (`signoff run --release`) takes as long
as the sign-off and has not been run on R15.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| unfragmented latency | constant, at most 18 cycles | 15 cycles, constant in every run | bench on RTL, 4476133 |
| header rate | one 64-byte packet every 2 cycles | 2.00 cycles per header | bench workload run, 4476133 |
| fragment rate | one fragment every 2 cycles while readout runs | 2.00 cycles per fragment | bench workload run, 4476133 |
| BIST length | under 30,000 core_clk cycles | 23,180 through the TAP | bench bist run, S15 |
| BIST diagnosis | macro, address and bit of a failing cell | reported for one macro and for every macro | bench, 4476133 |
| bench | every run passes, on RTL and netlists | 17 of 17 bench items; 24 of 24 on the synthesized and final netlists | S15, e5d2769 |
| coverage | 90% of lines and of branches | passed, one written exclusion | S15, e5d2769 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20; 5 survivors, traced by hand to outputs they cannot change (R15 record) | S15, e5d2769 |
| outline | die at most 57,500 um2 | 336.96 x 170.64 um (57,499 um2) | R15 |
| utilization | 54% at the start | 54% after placement, 57% final | R15 |
| core_clk setup, every at-speed mode | no negative slack at any corner | met in every mode and corner (102 of 102 slack items): worst +20.0 ps at SS | S15, e5d2769 |
| hold, every mode and corner | no negative slack | met: worst +0.78 ps at FF in every mode (u_frag.header_mem[2][112] to r1_header[112]), +2.7 ps at TT, +5.3 ps at SS | S15, e5d2769 |
| clock pin slew | 60 ps at the typical corner | 48.1 ps at TT in every mode, 0 of 23,814 clock pins over | S15, e5d2769 |
| port skew | 45.45 ps | 30.5 ps at SS for core_clk in every at-speed mode | S15, e5d2769 |
| signal slew | 320 ps | met in every mode and corner: worst 271.7 ps at SS and 256.8 ps at TT (S14F: 1,769 pins over) | S15, e5d2769 |
| routing, DRC, LVS | no overflow, no DRC, LVS clean | no overflow, 0 router violations; routing 6 of 6 (0 of 102,337 nets open, 0 shorts); DRC 3 of 3 and LVS 7 of 7 passed | S15, e5d2769 |
| SLVT share | at most 35% of cells | 5.3% of 101,245 cells | R15 |
| cells | sign-off ceiling 1.5 x 100,000 after synthesis | 91,589 after synthesis (91,577 by the sign-off's count), 101,245 final | R15, S15 |
| static IR drop | 3% per rail, worse of traffic and scan shift | traffic 1.87% VDD, 2.24% VSS at 88.8 mW; scan shift 0.82% VDD, 1.10% VSS at 44.3 mW (estimates) | S15, e5d2769 |
| clock-domain crossings | every crossing listed and passed | 15 of 15 items | S15, e5d2769 |
| scan | eight chains within two flip-flops | 8 chains of 2,935 and 2,936 flip-flops, two lockup latches; shift simulation passes | R15 own checks |
| scan capture of the BIST multiplexers | a multiplexer fault is caught | passes on the final netlist (5,760 capture bits), fails at exactly the broken bit | R15 own checks |
| BIST on the final netlist | passes on good memories, reports a failing cell | 23,114 cycles; row 45, bit 21 reported by each of the 12 macros | R15 own checks |
| rtl equivalence | the final netlist equals the RTL | open: registers of equal function are not paired even under one name (tool; N1, N3, S15: 2,298 of 23,892 registers and 8 macro inputs) | S15, e5d2769 |
| CI time | about 20 minutes | 13.4 minutes on a clean clone of e5d2769 beside the final stage and S15 (CI3); 31.9 minutes before | CI3, e5d2769 |

Every slack, power and IR figure that involves the macros rests on the
fakeram views, which are typical-only, so these figures are estimates.

## Current work

R14's signal slew came from the fanout split at global route, which drove
each part of the scan_en tree and other large nets from a BUFx2 with 64
loads and left them at up to 520 ps. Global route now runs the slew repair
a second time after the split and reports the slew pins over the limit
(0 in R15). On R15's routed layout the threshold-flavour ECO took setup
from -21.3 to +20.0 ps with 168 swaps and kept all 102,334 routed wires,
and S15 found no pin over 320 ps (worst 271.7 ps at SS).

Two of the seven mutants that survived S14 are now caught by new bench
cases, and the other five were traced by hand to outputs they cannot
change (R15 record). CI now places without the timing-driven pass of
global placement in its own build folder, beside the function checks, and
took 13.4 minutes (CI2, CI3).

Open:

- rtl equivalence: the sign-off's check leaves registers of equal
  function unpaired (tool row, tried again with signoff 1.6d in N3 and
  S15). The own check written to stand in (`make rtl-equiv`, N2) has no
  verdict.
- Release 1.0: a whole sign-off run with the slew row removed, which
  should give SIGNOFF OPEN, and the release run on its layout are the next
  work.
- Hold is met by a small margin: +0.78 ps at FF on one path of u_frag.
- The stage's report of the threshold-flavour ECO times port paths against
  budgets read before the parasitics (E14 record).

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
