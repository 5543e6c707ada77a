# Dokoso-TTE

Dokoso-TTE is the tunnel termination and reassembly engine of one 200GbE
receive slice of the DPU. A 256-bit packet stream enters from the MAC, the
outer Ethernet, VLAN, IPv4, UDP and VXLAN or GENEVE headers are parsed and
looked up in a two-way termination table of 512 tunnels, and terminated
packets leave towards the classifier without their outer headers.
Fragmented outer datagrams addressed to one of eight local tunnel endpoints
are reassembled in a 32 KiB buffer first. The block is one flat level, `tte`,
in ASAP7 at 1.1 GHz (core_clk 909 ps) with 12 SRAM macros, scan and a memory
BIST run through an IEEE 1149.1 TAP.

![routed block, run R9: M2 to M7 of the GDS](runs/r9_layout.png)

The design is **not signed off**. The RTL is frozen from commit 4476133. The
block has been taken to GDS once (runs R9 and S9), and `signoff run` has run
in every mode on that layout: 21 checks pass and seven fail. The crossing
entries written since pass in a run of that check alone, and the other six
failures are listed with their figures and causes in `signoff/pending`. The record is
`runs/signoff.csv`. Two of the failures, the abutted termination ways and
the tall M6 pads of the power grid, are corrected in the scripts and have run
through global routing (runs P8, C9 and R10), and detailed routing of R10
was stopped after its second iteration, so the committed scripts do not
rebuild the S9 layout exactly.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| unfragmented latency | constant, at most 18 cycles | 15 cycles, constant in every run | bench on RTL, commit 4476133 |
| header rate | one 64-byte packet every 2 cycles | 2.00 cycles per header | bench workload run, commit 4476133 |
| fragment rate | one fragment every 2 cycles while readout runs | 2.00 cycles per fragment | bench workload run, commit 4476133 |
| BIST length | under 30,000 core_clk cycles | 23,180 through the TAP | bench bist run, commit 4476133 |
| power | an input of the IR drop target | 88.7 mW on the traffic workload at TT (an estimate) | S9 |
| BIST diagnosis | macro, address and bit of a failing cell | reported for one macro (bist_stuck) and for every macro (bist_stuck on u_macro) | bench, commit 4476133 |
| bench | every run passes, on RTL and netlists | 12 of 12 runs pass; the bench also passes on the synthesized and final netlists (gatesim, 24 of 24) | S9, commit f9ce085 |
| coverage | 90% of lines and of branches | passed, one written exclusion | S9 |
| mutants | 26 of 30 and 14 of 20 caught | passed (93% and 85%) | S9 |
| core_clk setup, func, slow corner | no negative slack | -72.8 ps on the routed layout, 102 endpoints (+4.3 ps after placement in P8, -51.2 ps at global route in R10) | S9, P8, R10 |
| setup and hold in shift, capture, bist and tap | no negative slack | setup -430 ps (capture), -396 ps (bist, tap); hold -237 ps (shift, reg_clk to core_clk on D pins); recovery -43 ps (trst_n) | S9 |
| routing | no overflow, no DRC | 1 M4 spacing marker (abutted ways) and 522 M6.W.2 markers (power grid pads), both corrected in the scripts and not yet routed | R9, S9 |
| clock pin slew | 60 ps at the typical corner | 129.8 ps, 57 of 23,845 clock pins over | S9 |
| utilization | 54% at the start | 54% after placement, 56.6% in the final layout | P7, S9 |
| SLVT share | at most 35% of cells | 4.7% of 100,753 cells in the final netlist | S9 |
| cells | about 50,000 (sign-off ceiling 1.5 x 100,000 after synthesis) | 91,085 after synthesis, 100,753 in the final netlist without fill and taps | S9 |
| HDR_BEATS | 3 to 5, cell count nearest 50,000 | 5 (85,185 cells; 3 and 4 give 86,103 and 85,275) | S1 |
| scan | eight chains within two flip-flops | eight chains of 2,939 and 2,940 flip-flops, one lockup latch; the shift simulation passes on the final netlist | S9 |
| static IR drop | 3% per rail, worse of traffic and scan shift | 2.19% (VSS, traffic), the worse of traffic (VDD 1.77%, VSS 2.19% at 88.7 mW) and scan shift at 100 MHz (VDD 0.74%, VSS 0.98% at 44.3 mW); estimates, with the fakeram power that the specification assumes | S9 |
| BIST on the final netlist | passes on good memories, reports a failing cell | passes in 23,114 cycles; row 45, bit 21 reported by each of the 12 macros | S9 |

Every slack, power and IR figure involving the macros rests on the fakeram
views, which are typical-only, so these figures are estimates.

## Use

The project needs these installed tools on PATH: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in /opt/orfs, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of the flow.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement, the placement checks and the four-state reset check |
| `make ci` | the test command: lint, `signoff run --only lock,design,bench,mutants,coverage`, the reset check and its failing case, the flow through placement with scan stitching, the placement and scan chain checks with their failing cases, and `signoff run --early` on the placed database |
| `make bench` | the testbench runs through signoff |
| `make model` | the Murphi models of the reassembly protocol (outside CI; needs the Debian package rumur) |
| `make signoff` | the flow to GDS, then the project's own checks on the final layout (placement, SLVT share, scan chain description and rules, reset check, scan shift simulation, BIST simulation, each with its failing case), `signoff run` in every mode, and power and IR drop again on the scan shift workload (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make grt`, `make route` | the flow up to global routing, and detailed routing from the saved global route (10 threads, about 2 hours and 43 GB) |
| `make bump-sources` | the power source points of the sign-off configuration, from the bumps over the power grid |

`build/` holds every result; it may be a link to a cache folder. Open items
stand in `signoff/pending`.

## Not done

No ECO has run on a routed database, so the setup, slew and hold misses of S9
stand as routed. The scan shift power and IR drop were judged in a run of
those two checks alone, not in the full run. The cause of the rtl check's 89 differing points is not
known. A scan capture simulation that shows a fault in a wrapper's write-data
multiplexer caught has not been written. The corrected floorplan and grid have
not been routed.

## Documents

The specification, the interface, the BIST register map, the floorplan and
the design review table are in `doc/`. Run records are in `runs/`.
