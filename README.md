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

![layout of run R24: macros in purple, cell rows, pins by edge, M8 and M9 straps of VDD (red) and VSS (blue)](runs/r24_layout.png)

The current RTL is **signed off**. Its layout R24 (commit e89aaab) and
the sign-off S24 give SIGNOFF PASS with nothing pending: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (R24 record). runs/signoff.csv holds S24's figures. This RTL mends
three faults found after release 1.1 (design review P1 to P3, and Current
work below). R24 is one `make signoff SIGNOFF_FLAGS=--record` from an
empty build folder, from synthesis to GDS, the own checks, the shift power
run and S24, with `make handoff` and `make handoff-figures` after it. The
integration notes describe R24.

Release **1.1** (run R19 at commit 4ee8ab1, sign-off S19, SIGNOFF PASS)
is the last release. Its release run REL19 had no verdict, and R19's build
folder is gone (R19 record). Release 1.0 (R16 at caf674c) stays named and
buildable. Each release is one `make signoff` on a clean clone of its
commit.

| figure | current RTL (R24, S24) | release 1.1 (R19, S19) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS, nothing pending | SIGNOFF PASS, nothing pending |
| cells after synthesis (sign-off count) | 97,448 | 92,994 |
| flip-flops | 25,411 | 23,941 |
| placed cells | 108,017 | 102,061 |
| cell area | 17,991.9 um2 | 16,898.7 um2 |
| signal wire | 948,733 um | 940,119 um |
| worst setup, every mode and corner | +20.2 ps at SS | +20.0 ps at SS |
| worst hold, every mode and corner | +5.0 ps at FF | +1.5 ps at FF |
| port skew, core_clk at SS | 34.0 ps | 32.2 ps |
| power, traffic and scan shift (estimates) | 89.6 mW and 45.5 mW | 89.7 mW and 44.7 mW |

Most of the added flip-flops are in the fragment header queue, which now
has 14 entries instead of four, and in the copies of the BIST results that
the TAP reads (Specification, Cell budget).

The RTL is frozen from commit 4476133. Each change since names its reason:
commits 43f50e5 (design review L1) and c6c90ac (L2) a sign-off report,
commits a622ea6 (P1), 472f6ff (P2) and 6aff415 (P3) failing bench cases, and
commits 4050616 (P3) and a67962e (P2) the placement report of the merged
changes.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| unfragmented latency | constant, at most 18 cycles | 15 cycles, constant in every run | S24 bench, e89aaab |
| header rate | one 64-byte packet every 2 cycles | 2.00 cycles per header | S24 bench, e89aaab |
| fragment rate | one fragment every 2 cycles while readout runs | 2.00 cycles per fragment | S24 bench, e89aaab |
| BIST length | under 30,000 core_clk cycles | 23,180 through the TAP | S24 bench, e89aaab |
| BIST diagnosis | macro, address and bit of a failing cell | reported for one macro and for every macro | bench, 4476133; R24 own checks |
| bench | every run passes, on RTL and netlists | 17 of 17 bench items; 24 of 24 on the synthesized and final netlists | S24, e89aaab |
| coverage | 90% of lines and of branches | passed (99.6% of lines and of branches), one written exclusion | S24, e89aaab |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 | S24, e89aaab |
| outline | die at most 57,500 um2 | 336.96 x 170.64 um (57,499 um2) | R24 |
| utilization | 54% at the start | 56% after placement, 59% final | R24 |
| core_clk setup, every at-speed mode | no negative slack at any corner | met in every mode and corner (102 of 102 slack items): worst +20.2 ps at SS | S24, e89aaab |
| hold, every mode and corner | no negative slack | met: worst +5.0 ps at FF in every mode (u_frag.beat_data_mem[0][204] to u_frag.buf_write_data[204]), +11.6 ps at TT, +18.6 ps at SS | S24, e89aaab |
| clock pin slew | 60 ps at the typical corner | 49.7 ps at TT in every mode, 0 of 25,413 register and macro clock pins over | S24, e89aaab |
| port skew | 45.45 ps | 34.0 ps at SS for core_clk in every at-speed mode (u_egress.tx_data[60], 575 port registers) | S24, e89aaab |
| signal slew | 320 ps | met in every mode and corner: worst 259.2 ps at SS, 235.0 ps at FF and 233.4 ps at TT | S24, e89aaab |
| routing, DRC, LVS | no overflow, no DRC, LVS clean | no overflow, 0 router violations; routing 6 of 6 (0 of 108,905 nets open, 0 shorts); DRC 3 of 3 and LVS 7 of 7 passed | S24, e89aaab |
| SLVT share | at most 35% of cells | 5.5% of 108,017 cells | R24 |
| cells | sign-off ceiling 1.5 x 100,000 after synthesis | 97,460 after synthesis (97,448 by the sign-off's count, 90,453 without buffers and ties), 108,017 final | R24, S24 |
| static IR drop | 3% per rail, worse of traffic and scan shift | traffic 1.93% VDD, 2.37% VSS at 89.6 mW; scan shift 0.84% VDD, 1.11% VSS at 45.5 mW (estimates) | S24, e89aaab |
| clock-domain crossings | every crossing listed and passed | 15 of 15 items | S24, e89aaab |
| scan | eight chains within two flip-flops | 8 chains of 3,135 and 3,136 flip-flops, two lockup latches; shift simulation passes (3,208 cycles) | R24 own checks |
| scan capture of the BIST multiplexers | a multiplexer fault is caught | passes on the final netlist (5,760 capture bits), fails at exactly the broken bit | R24 own checks |
| BIST on the final netlist | passes on good memories, reports a failing cell | 23,114 cycles; row 45, bit 21 reported by each of the 12 macros | R24 own checks |
| rtl equivalence | the final netlist equals the RTL | rtl 7 of 7 items passed (323 of 323 outputs, 25,359 of 25,391 registers' next states proved and 32 compared in 64 random runs of 20,000 cycles with 0 differences, 1,570 of 1,570 macro inputs); equiv 6 of 6 against the synthesized netlist; the register audit finds a flip-flop for each of 25,396 register bits | S24, e89aaab; R24 own checks |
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

The first layout of this RTL, R20, failed the sign-off's electrical check
on the signal slew limit at FF, on one net of 64 loads in u_regs (R20
record). The flow now splits nets over 48 loads at global route, repairs
slew there with a 30% margin and counts slew pins at both corners (commit
04d277d). With that flow, R22, R23 and R24 gave the same reports up to
the detailed route, and R23 and R24 the same reports to GDS. Their global
route misses setup at SS by 37.4 ps (TNS -244.6 ps), because the last
hold repair of that stage put a hold cell (HB4xp67, R flavour) on a net
that feeds both a scan input and six functional paths of u_ingress. The
threshold-flavour ECO after routing takes setup from -23.1 ps to
+20.2 ps at SS with 144 flavour swaps. R22's and R23's build folders were
lost with their machines before their sign-offs ended, and R24 reached
SIGNOFF PASS in S24 (R22, R23 and R24 records).

Open:

- No release run of the current RTL has a verdict (R24 record).
- The sign-off's mutants check passes (27 of 30 and 16 of 20), but two of
  its survivors have no test that catches them yet: header_hold stuck at
  0 in u_frag, which the bench's bursts of one-beat fragments do not
  expose, and a changed index in the skip count of the header spill
  queue, whose lines the bench never reaches (R24 record).
- Hold repair at global route with the test controls free can delay a
  functional load that shares its net with a scan input (R22 record).
  Hold cells for a scan input should drive that input alone.
- On cores at 2.0 GHz the flow to GDS with the sign-off takes about ten
  hours, so R24 ran over two sessions through its build folder (R24
  record). The detailed route takes about half of it, with 37,367
  violations after its first pass, 23,737 of them on M2 and V2. Moving
  global route demand off M2 is the change to try for a shorter route,
  with a new layout and sign-off after it.
- The final report of R24 reads a clock slew of 61.3 ps at TT on one
  pin, the input of a BUFx8 leaf buffer below the clock gate of
  u_frag.beat_fire, driven by a BUFx24 in the L flavour. S24 reads
  49.7 ps at most on the register and macro clock pins, which its limit
  of 60 ps covers, but the tree should meet it on every pin. A faster
  flavour for that driver in the threshold-flavour ECO is the fix to try.
- Hold is met by a small margin: +5.0 ps at FF in S24, and 4.8 ps on
  rx_data[151] in the hand-off session (+1.5 ps in release 1.1). A larger
  hold margin at the fast corner before routing is the fix to try.
- The port step of the threshold-flavour ECO measures 381 port registers,
  those of the timed paths from inputs and to outputs in func mode, and
  found none over 38 ps (13.5 ps at most). The sign-off's clocks check
  counts 575 for core_clk and finds 34.0 ps at u_egress.tx_data[60],
  under its bound of 45.45 ps, so the step does not see every register
  that the sign-off judges.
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
