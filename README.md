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

![layout of run R19: macros in purple, cell rows, pins by edge, M8 and M9 straps of VDD (red) and VSS (blue)](runs/r19_layout.png)

Release **1.1** is **signed off**: its sign-off of record gives SIGNOFF
PASS with nothing pending. The RTL of the current commit is not: it mends
three faults found since (design review P1 to P3). Its layout R20 failed
the sign-off, and the sign-off of R23 did not end (Current work).

Release 1.1 is the layout of run R19 at commit 4ee8ab1: RTL, constraints,
flow scripts and sign-off configuration. R19 is one `make signoff` on a
clean clone of that commit with an empty build folder, from synthesis to
GDS, the own checks and the shift power run, and its sign-off S19 is
`signoff run signoff/tte.toml --record` on that layout (R19 record). S19
gives SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. runs/signoff.csv holds
S19's figures. The release run (`signoff run signoff/tte.toml --release`)
on the same layout, REL19, passed its first 20 checks and had not ended
when the session closed, so it has no verdict (R19 record). R19's build
folder is gone, so REL19 cannot be repeated without rebuilding that
layout.

What changed from release 1.0 (R16 at caf674c, SIGNOFF OPEN on the rtl
check alone):

- RTL (commit c6c90ac, design review L2): no register holds a constant or
  a copy that synthesis removes, so the sign-off's rtl check, which failed
  in S16 on 2,298 registers, passes (7 of 7 items). No function and no
  port changed.
- Bench: the memory models plant up to three stuck bits (83e4ad7).
- Sign-off configuration: the BIST records' crossing names follow the RTL
  (7263434).
- Flow: the threshold-flavour ECO reads the constraints after the
  parasitics (E14) and swaps the clock buffers of a port register more
  than 38 ps from the core_clk mean (E15); the port skew at SS went from
  47.2 ps in R18 to 32.2 ps in S19, under the bound of 45.45 ps.
- Own checks: the register audit (N5); the BIST netlist test reads the
  models' planted faults as an array (0f55bac).

| figure | release 1.1 (R19, S19) | release 1.0 (R16, S16) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS, nothing pending | SIGNOFF OPEN, rtl pending |
| cells after synthesis (sign-off count) | 92,994 | 91,577 |
| flip-flops | 23,941 | 23,812 |
| placed cells | 102,061 | 101,245 |
| cell area | 16,898.7 um2 | 16,688.1 um2 |
| worst setup, every mode and corner | +20.0 ps at SS | +20.0 ps at SS |
| worst hold, every mode and corner | +1.5 ps at FF | +0.78 ps at FF |
| port skew, core_clk at SS | 32.2 ps | 30.5 ps |
| power, traffic and scan shift (estimates) | 89.7 mW and 44.7 mW | 88.8 mW and 44.3 mW |

Release 1.0 (commit caf674c) stays named and buildable.

The RTL is frozen from commit 4476133. Each change since names its reason:
commits 43f50e5 (design review L1) and c6c90ac (L2) a sign-off report,
commits a622ea6 (P1), 472f6ff (P2) and 6aff415 (P3) failing bench cases, and
commits 4050616 (P3) and a67962e (P2) the placement report of the merged
changes.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| unfragmented latency | constant, at most 18 cycles | 15 cycles, constant in every run | bench on RTL, 4476133 |
| header rate | one 64-byte packet every 2 cycles | 2.00 cycles per header | bench workload run, 4476133 |
| fragment rate | one fragment every 2 cycles while readout runs | 2.00 cycles per fragment | bench workload run, 4476133 |
| BIST length | under 30,000 core_clk cycles | 23,180 through the TAP | bench bist run, S19 |
| BIST diagnosis | macro, address and bit of a failing cell | reported for one macro and for every macro | bench, 4476133 |
| bench | every run passes, on RTL and netlists | 17 of 17 bench items; 24 of 24 on the synthesized and final netlists | S19, 4ee8ab1 |
| coverage | 90% of lines and of branches | passed (99.7% of lines and of branches), one written exclusion | S19, 4ee8ab1 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | S19, 4ee8ab1 |
| outline | die at most 57,500 um2 | 336.96 x 170.64 um (57,499 um2) | R19 |
| utilization | 54% at the start | 55% after placement, 57% final | R19 |
| core_clk setup, every at-speed mode | no negative slack at any corner | met in every mode and corner (102 of 102 slack items): worst +20.0 ps at SS | S19, 4ee8ab1 |
| hold, every mode and corner | no negative slack | met: worst +1.5 ps at FF in func, shift, capture and tap (rx_eop to u_ingress.rxq_eop), +3.1 ps in bist, +9.5 ps at TT, +20.7 ps at SS | S19, 4ee8ab1 |
| clock pin slew | 60 ps at the typical corner | 48.6 ps at TT in every mode, 0 of 23,943 clock pins over | S19, 4ee8ab1 |
| port skew | 45.45 ps | 32.2 ps at SS for core_clk in every at-speed mode (u_core_reset_sync.stage1_q) | S19, 4ee8ab1 |
| signal slew | 320 ps | met in every mode and corner: worst 277.3 ps at FF, 273.2 ps at SS and 267.9 ps at TT (S14F: 1,769 pins over) | S19, 4ee8ab1 |
| routing, DRC, LVS | no overflow, no DRC, LVS clean | no overflow, 0 router violations; routing 6 of 6 (0 of 103,021 nets open, 0 shorts); DRC 3 of 3 and LVS 7 of 7 passed | S19, 4ee8ab1 |
| SLVT share | at most 35% of cells | 5.8% of 102,061 cells | R19 |
| cells | sign-off ceiling 1.5 x 100,000 after synthesis | 93,006 after synthesis (92,994 by the sign-off's count), 102,061 final | R19, S19 |
| static IR drop | 3% per rail, worse of traffic and scan shift | traffic 1.89% VDD, 2.24% VSS at 89.7 mW; scan shift 0.83% VDD, 1.10% VSS at 44.7 mW (estimates) | S19, 4ee8ab1 |
| clock-domain crossings | every crossing listed and passed | 15 of 15 items | S19, 4ee8ab1 |
| scan | eight chains within two flip-flops | 8 chains of 2,951 and 2,952 flip-flops, two lockup latches; shift simulation passes (3,024 cycles) | R19 own checks |
| scan capture of the BIST multiplexers | a multiplexer fault is caught | passes on the final netlist (5,760 capture bits), fails at exactly the broken bit | R19 own checks |
| BIST on the final netlist | passes on good memories, reports a failing cell | 23,114 cycles; row 45, bit 21 reported by each of the 12 macros | R19 own checks |
| rtl equivalence | the final netlist equals the RTL | rtl 7 of 7 items passed (323 of 323 outputs, 23,889 of 23,921 registers' next states proved, 1,570 of 1,570 macro inputs, 0 differences in 64 random runs); equiv 6 of 6 against the synthesized netlist; the register audit finds a flip-flop for each of 23,926 register bits. Release 1.0 failed rtl (S16: 2,298 of 23,892 registers) | S19, 4ee8ab1; R19 own checks |
| CI time | about 20 minutes | 13.8 minutes on a clean clone of d8192b0 beside R17's final stage, with the register audit (CI4); 13.4 minutes on e5d2769 (CI3) | CI4, d8192b0 |

Every slack, power and IR figure that involves the macros rests on the
fakeram views, which are typical-only, so these figures are estimates.

## Current work

The RTL after release 1.1 mends three faults, each with bench cases that
failed on release 1.1 and pass now (design review, Specification and
commits 9b7d160 to a67962e):

- P1: a datagram whose UDP and tunnel headers continue past its offset-0
  fragment left with bytes outside its payloads. Readout now carries the
  strip across fragments, the offset-0 fragment needs 16 bytes of payload,
  and a datagram with no inner frame sends nothing (REASM_DROP_MISS).
- P2: bursts of one-beat fragments overflowed the four-entry header queue.
  The intake now queues 14 headers and lowers rx_ready while five or more
  wait.
- P3: a capture of MBIST_STATUS just after a core reset could read DONE 1
  and PASS 0. The pass bit and the records now cross to the TAP from
  copies loaded in the cycle after done is set.

On the current commit the bench passes 17 of 17 items (`make bench`).
Its first layout, R20, failed the sign-off's electrical check on the signal
slew limit at FF, on one net of 64 loads in u_regs (R20 record). The flow
now splits nets over 48 loads at global route, repairs slew there with a
30% margin and counts slew pins at both corners (commit 04d277d).

Runs R22 and R23 lay out the current commit with that flow (R22 and R23
records). Their global route has no overflow and no pin over the slew
limit at either corner, but misses setup at SS by 37.4 ps (TNS
-244.6 ps), where R20 met it. The last hold repair of that stage put a
hold cell (HB4xp67, R flavour) on a net that feeds both a scan input and
six functional paths of u_ingress. The threshold-flavour ECO after
routing took setup from -23.1 ps to +20.2 ps at SS in R23. R23 reached GDS
with 0 router violations, its own checks and hand-off passed, and its
sign-off S23 passed the 21 checks it reported before the machine stopped
and took the build folder with it; S23 has no verdict. R24 lays out the same commit again on an empty build folder (R24 record): its reports equal R23's up to the detailed route, which ended with 0 violations, and the session stopped before its ECO and sign-off. Until a
layout of this RTL signs off, the figures in this README's tables and the
integration notes stay release 1.1's. The Specification's measured size
and flip-flops by unit are R23's, and the Scan chains document equals the
description that R23's own checks wrote from its final layout.

Open:

- Hold repair at global route with the test controls free can delay a
  functional load that shares its net with a scan input (R22 record).
  Hold cells for a scan input should drive that input alone.
- R22 and R24 ran on machines whose cores run at 2.0 GHz, where the
  stages took 1.2 to 2 times as long as in R21 and R23 (R22 and R24
  records). The flow to GDS with the sign-off then takes about nine
  hours, so a layout's stages are best kept in a build folder that
  outlives the machine's restarts. The detailed route takes half of it:
  37,367 violations after its first pass, 23,737 of them on M2 and V2
  (R24 record). Moving global route demand off M2 is the change to try
  for a shorter route, with a new layout and sign-off after it.
- The final report of R23 reads a clock slew of 61.3 ps at TT on one
  pin, the input of a BUFx8 leaf buffer below the clock gate of
  u_frag.beat_fire, driven by a BUFx24 in the L flavour (R23 record).
  The sign-off's limit of 60 ps is on register and macro clock pins, but
  the tree should meet it on every pin: a faster flavour for that driver
  in the threshold-flavour ECO is the fix to try.
- Hold is met by a small margin: +1.5 ps at FF in S19 on rx_eop to
  u_ingress.rxq_eop (an input port path), +0.78 ps in release 1.0. A
  larger hold margin at the fast corner before routing is the fix to try.
- The port step of the threshold-flavour ECO measures 382 port registers,
  those of the timed paths from inputs and to outputs in func mode; the
  sign-off's clocks check counts 577 for core_clk. Its 38 ps target lies
  7.45 ps under the bound for the difference. S19's worst is the
  register that the step repaired (32.2 ps).
- R19 repeated R18 up to the ECO (the same reports to global route and
  the same violation counts in every detailed route pass), but R17 and R18
  differed from the detailed placement on, at the same thread counts, so
  the flow is not shown to repeat between build folders.
- Register bits that nothing reads are not audited, and the context
  memory's BIST record keeps address bits 7:6.
- The bound of 14 header entries is proved (`make header-proof`) with
  the units off the path from rx_valid to the header queue, the lookup
  and context memories and init_done left free, so the proof holds in
  the full design. It has no margin: with 13 entries the proof fails.
  Whether the full design can fill all 14 is not shown. The failing case
  (`make header-proof-bad`) is a bounded search that finds its
  counterexample at step 46.

## Use

The project needs these installed tools on PATH: `signoff` (the project's
sign-off command, which decides what is signed off), OpenROAD with
OpenROAD-flow-scripts in /opt/orfs, Yosys with read_slang, Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of the flow.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement, the placement checks and the four-state reset check |
| `make ci` | the test command: lint and `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement with scan stitching in build/ci (global placement without its timing-driven pass), then `signoff run --early` on that placed database beside the reset check, the placement and scan chain checks, the register audit and their failing cases, the failing case of the layout figures, and the header queue proof with its failing case |
| `make header-proof` | proof (ABC pdr, unbounded) that the fragment header queue never overflows; `make header-proof-bad` must find a counterexample with one spill entry fewer |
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
