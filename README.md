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

![layout of run R13: macros in purple, cell rows, pins by edge, M8 and M9 straps of VDD (red) and VSS (blue)](runs/r13_layout.png)

The design is **not signed off** and **not released**. The RTL is frozen
from commit 4476133, with one change since, for a reason from the sign-off
report (commit 43f50e5, design review L1: the reset synchronizers stay in
the reset path in test mode). The last full sign-off run is S11 on layout
R11 (scripts of commit 3cb4d2c), whose verdict is FAIL. The newest layout
is R13 (commit 43f50e5), which went through every stage to GDS and the
project's own checks, and through the timing groups of the sign-off alone
(run S13T). The table gives S13T's figures where that run measured them and
S11's for the rest. R13 is described under Current work. Later commits
change the global route stage (G14), so a layout built from them differs
from R13. Each open item stands in `signoff/pending` with its figure and
cause.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| unfragmented latency | constant, at most 18 cycles | 15 cycles, constant in every run | bench on RTL, 4476133 |
| header rate | one 64-byte packet every 2 cycles | 2.00 cycles per header | bench workload run, 4476133 |
| fragment rate | one fragment every 2 cycles while readout runs | 2.00 cycles per fragment | bench workload run, 4476133 |
| BIST length | under 30,000 core_clk cycles | 23,180 through the TAP | bench bist run, 4476133 |
| BIST diagnosis | macro, address and bit of a failing cell | reported for one macro and for every macro | bench, 4476133 |
| bench | every run passes, on RTL and netlists | 12 of 12 runs; 24 of 24 on the synthesized and final netlists | S11, 3cb4d2c |
| coverage | 90% of lines and of branches | passed, one written exclusion | S11, 3cb4d2c |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | S11, 3cb4d2c |
| outline | die at most 57,500 um2 | 336.96 x 170.64 um (57,499 um2) | R11, R12, R13 |
| utilization | 54% at the start | 54% after placement (R13), 56.2% final (R11) | R13, R11 |
| core_clk setup, every at-speed mode, slow corner | no negative slack | -17.6 ps in func (30 endpoints), -36.2 ps in capture and tap, -31.4 ps in bist | S13T on R13, 43f50e5 |
| hold, every mode and corner | no negative slack | -0.19 ps at FF, one scan_in port path | S13T on R13, 43f50e5 |
| clock pin slew | 60 ps at the typical corner | 47.9 ps at TT | S13T on R13, 43f50e5 |
| port skew | 45.45 ps | 31.7 ps at SS in every at-speed mode, capture included | S13T on R13, 43f50e5 |
| signal slew | 320 ps | 118 pins over, worst 369.7 ps at SS | S13T on R13, 43f50e5 |
| routing | no overflow, no DRC | no overflow, 0 router violations (R13); no DRC marker (S11 on R11) | R13, S11 |
| SLVT share | at most 35% of cells | 5.2% of 100,302 cells | S11, 3cb4d2c |
| cells | sign-off ceiling 1.5 x 100,000 after synthesis | 91,085 after synthesis, 100,302 final | S11, 3cb4d2c |
| static IR drop | 3% per rail, worse of traffic and scan shift | 2.31% (VSS, traffic at 88.6 mW); scan shift 0.82% VDD, 1.10% VSS at 44.2 mW (estimates) | S11, 3cb4d2c |
| scan | eight chains within two flip-flops | 8 chains of 2,939 and 2,940 flip-flops, two lockup latches; shift simulation passes | S11, 3cb4d2c |
| scan capture of the BIST multiplexers | a multiplexer fault is caught | passes on the final netlist, fails at exactly the broken bit | S11, 3cb4d2c |
| BIST on the final netlist | passes on good memories, reports a failing cell | 23,114 cycles; row 45, bit 21 reported by each of the 12 macros | S11, 3cb4d2c |
| rtl equivalence | the final netlist equals the RTL | fails; registers of equal function are not paired even under one name (tool, run N1) | N1 |
| CI time | about 20 minutes | 31.9 minutes on a clean clone of a976796 with nothing beside it (its function checks ended at 18.8 minutes); 24.8 minutes in CI1 | a976796, CI1 |

Every slack, power and IR figure that involves the macros rests on the
fakeram views, which are typical-only, so these figures are estimates.

## Current work

Layout R13 is `make own-checks` on a clean clone of commit 43f50e5 with an
empty build folder. Against R12 it takes three changes, each with its run
record:

- The reset synchronizers stay in the reset path in test mode, so
  core_rst_n no longer reaches every register's reset in an at-speed
  capture cycle (design review L1). The bench passes with its reset case
  changed to the synchronizer's latency, and the scan capture bench holds
  both synchronizers at 1 (R13).
- Global route runs setup repair once more after hold repair, around the
  hold cells, then hold repair with 20 ps of setup margin (G13: R12's global
  route from -60.4 to +0.1 ps).
- The synthesis of commit 9c06df0 (registers out of memory read ports,
  arrays mapped without widening, exact flip-flop names, N1).

R13 in func mode at the slow corner, by the flow's parasitics: -3.3 ps after
placement, -1.8 ps after the tree, -2.9 ps at global route with no overflow,
0 router violations after 2 hours of detailed routing on 10 threads, and at
the final stage -17.6 ps of setup (TNS -151 ps), -6.8 ps of hold at the slow
corner and -6.7 ps at the fast one, and a clock pin slew of 66.0 ps at TT (7
pins over 60 ps). The own checks pass on its final netlist (R13 record).
The timing groups of the sign-off alone on R13 (S13T, no sign-off) read
-17.6 ps in func, -36.2 ps in capture and tap and -31.4 ps in bist at the
slow corner, hold 0.19 ps short on one scan_in port path at FF, and 118
signal pins over the slew limit, all loads of one placement buffer with 109
loads. Port skew (31.7 ps in capture, against 59.7 ps in S11) and clock pin
slew (47.9 ps at TT) pass in every mode. The other checks, power and IR were
not run on R13.

The ECO stage does not serve the chain yet. Its repair works: on R13's
routed layout it took setup from -17.6 ps to +10.1 ps and repaired hold with
152 cells (E13). But a routing session that starts from a saved database
reroutes every net, as E12 found, so routing the ECO costs a second full
detailed route of about 2 hours, and the final stage still takes the
detailed route.

An own RTL-to-netlist check (`make rtl-equiv`, N2) stands in for the rtl
check of the sign-off, which leaves registers of equal function unpaired. It
pairs every netlist flip-flop by name but has no verdict yet: 457 of its
points fail at one cycle, 311 of them in u_regs, and its proofs hang in
single SAT calls. It is not among the own checks, and its failing case has
not been run.

Global route now also splits nets over 64 loads and keeps 15 ps of setup
margin in its second setup pass (G14, judged at global route only: setup
met, 135 nets split), for the slew net and the 15 ps that R13 lost in
routing. The next full run takes them.

Known and open: the ECO's routing; setup and hold that worsen from global
route to the routed layout (R13); hold cells on pins that
a setup-critical path shares with a short one (C12); the rtl check and the
own check that stands in for it.

## Use

The project needs these installed tools on PATH: `signoff` (the project's
sign-off command, which decides what is signed off), OpenROAD with
OpenROAD-flow-scripts in /opt/orfs, Yosys with read_slang, Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of the flow.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement, the placement checks and the four-state reset check |
| `make ci` | the test command: lint and `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement with scan stitching, then `signoff run --early` on the placed database beside the reset check, the placement and scan chain checks and their failing cases. It keeps to 8 threads and takes about 25 minutes. |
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
