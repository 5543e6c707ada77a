======================
Dokoso-TTE integration
======================

The chip uses ``tte`` as a hard macro, one instance in each of its four
receive slices. Each instance takes the MAC stream on its west edge, hands the
terminated stream to the classifier on its east edge, and has its register
port, TAP, clocks, resets and test controls on its south edge. The block is
supplied only through its M9 straps, from bumps directly above it.

These notes describe run R24, the layout of the RTL that mends design
review P1 to P3, and its sign-off S24, which gives SIGNOFF PASS with
nothing pending (see the README). ``make handoff`` built and read back
every view of R24. Figures marked R24 come from R24's final database, its
DEF, its abstract and its hand-off views, and figures marked S24 from its
sign-off. ``make handoff-figures`` prints the same edge, layer,
direction, bit count and first and last position for every port of R24
as for release 1.1 (R19), whose pins are those of release 1.0. R19's DEF
is not at hand, so R24's pins have not been compared with it pin by pin.

Against release 1.1 the ports are the same, but rx_ready can also fall
while five or more fragment headers wait in the reassembly intake, and
REASM_DONE counts when readout has read a datagram's last beat
(Specification, Pipeline and latency, Completion and readout).

Views
=====

``make handoff`` writes the views of the final layout into build/handoff and
reads them back in plain sta, stopping on an unmatched constraint or a port
or arc missing from a view. On the R24 layout each view has 662 pins and
970 arcs.

.. table:: Hand-off views

   ===================================  ================================================
   view                                 contents
   ===================================  ================================================
   tte.gds                              layout with the cells' and macros' layouts merged
   tte.lef                              abstract: outline, signal pins on M4 and M5,
                                        obstructions on M1 to M7, VDD and VSS straps on
                                        M8 and M9 as pins
   tte_slow.lib, tte_typical.lib,       timing models of func mode at SS, TT and FF,
   tte_fast.lib                         each written with one corner loaded and without
                                        a driving cell on the ports
   tte.v, tte_pwr.v                     netlist without and with supply pins
   tte_slow.spef, tte_typical.spef,     extracted parasitics (one rule set serves all
   tte_fast.spef                        three corners)
   sdc/tte_MODE_CORNER.sdc              stand-alone constraints of func, shift, capture,
                                        bist and tap at each corner, with the clock
                                        latencies and port budgets expanded
   tte_scan_chains.txt                  scan chains for ATPG: chain, position, cell,
                                        clock, edge, inversion and lockup latches
   ===================================  ================================================

The port budget reference register differs between corners, so the
constraints come one file a corner. The timing models leave out the board
driver that the block's own constraints assume, and their clock tree paths
read 9 to 21 ps shorter at SS than the insertion delays given under Clocks
(R24, rising edge: core_clk 308.4 and 433.7 ps against 317.4 and 444.4,
reg_clk 131.5 and 145.2 against 149.1 and 166.0, tck 200.4 and 231.6
against 209.3 and 242.2, least and most).

Placement
=========

Outline
-------

.. table:: Outline (R24)

   ===================  ===========================================================
   figure               value
   ===================  ===========================================================
   die                  336.96 × 170.64 µm (57,498.9 µm²), origin at the south-west
                        corner
   core                 332.64 × 166.32 µm, 2.16 µm inside the die on every side
   macros               12, in one row flush with the north edge of the core
                        (y = 168.48 µm)
   orientation          R0 only, because the abstract declares no symmetry
   supply               VDD 0.7 V and VSS
   ===================  ===========================================================

The die size is a limit of the Specification (at most 57,500 µm²), so it will
not change between layouts.

Pins
----

All signal pins are 0.024 µm wide and reach 0.084 µm into the die from its
edge. They stand 0.096 µm apart, which is every second track of their layer,
packed into short windows beside the registers that take them. Within a window
the bits of a bus are not in bit order and are interleaved with the other
ports of the window, so the position of each bit must be taken from the
abstract. The north edge has no pins.

.. table:: West edge, M4 at x = 0 (R24)

   ========  ===  ====  ==================
   port      dir  bits  y (µm)
   ========  ===  ====  ==================
   rx_data   in   256   57.996 to 82.860
   rx_sop    in   1     59.244
   rx_eop    in   1     61.260
   rx_ready  out  1     62.028
   rx_valid  in   1     63.468
   rx_bytes  in   5     82.956 to 83.340
   ========  ===  ====  ==================

.. table:: East edge, M4 at x = 336.96 µm (R24)

   ========  ===  ====  ==================
   port      dir  bits  y (µm)
   ========  ===  ====  ==================
   tx_data   out  256   55.692 to 83.340
   tx_valid  out  1     55.788
   tx_sop    out  1     55.884
   tx_ready  in   1     55.980
   tx_meta   out  24    56.076 to 58.284
   tx_eop    out  1     58.380
   tx_bytes  out  5     79.020 to 79.404
   ========  ===  ====  ==================

.. table:: South edge, M5 at y = 0 (R24)

   ==========  ===  ====  ==========================================
   port        dir  bits  x (µm)
   ==========  ===  ====  ==========================================
   reg_addr    in   12    bits 1:0 at 2.220 and 2.316, bits 11:2 from
                          111.360 to 112.236
   reg_ack     out  1     104.748
   reg_we      in   1     104.844
   reg_wdata   in   32    104.940 to 107.916
   reg_rst_n   in   1     108.012
   reg_req     in   1     108.108
   reg_rdata   out  32    108.204 to 111.180
   reg_clk     in   1     111.276
   scan_en     in   1     148.524
   scan_in     in   8     148.620 to 149.292
   test_mode   in   1     168.012
   scan_out    out  8     168.108 to 168.876
   core_clk    in   1     168.492
   core_rst_n  in   1     168.972
   tdo         out  1     224.652
   tms         in   1     224.748
   tdi         in   1     224.844
   trst_n      in   1     224.940
   tck         in   1     225.036
   ==========  ===  ====  ==========================================

reg_addr bits 1 and 0 are not read by the block and may be tied. The 265
ingress pins occupy 25.3 µm of the west edge and the 289 egress pins 27.6 µm
of the east edge, so the neighbours' buses must converge on M4 within a few
micrometres of the edge.

Keep-outs
---------

The abstract obstructs M1 to M7 over the die from y = 0 to 169.079 µm (R24),
and gives the M8 and M9 straps of VDD and VSS as pins. A strip of 1.56 µm along
the north edge is left open by the abstract, although no shape of the block
lies in it. The chip should treat the whole outline as blocked on
M1 to M9 and route nothing over the block. Pins are reached from outside the
outline on their own layer.

Inside the block, signals are routed on M2 to M7, and M1 is used only within
cells. Supply uses the M1 and M2 rails, M5, M8 and M9. The Pad layer is not
used. The layout defines no blockages, so the obstruction of the abstract is
the only keep-out that the chip sees. The wire lengths below, the
outline, the pins and the straps are those that ``make handoff-figures``
prints from the final DEF and the abstract.

.. table:: Signal wire length by layer (R24)

   =====  ==================
   layer  wire length (µm)
   =====  ==================
   M2     151,847
   M3     307,620
   M4     216,265
   M5     90,198
   M6     170,556
   M7     12,248
   =====  ==================

Clocks and resets
=================

core_clk (909 ps), reg_clk (4.0 ns) and tck (20 ns) are asynchronous to each
other. Each clock port drives BUFx24 buffers at its pin (two for reg_clk),
which root the block's own trees. The insertion delays below run from the port
to the register and macro clock pins. The least and most values are for the
rising edge on the R24 layout with the func constraints and the
BUFx4_ASAP7_75t_R driver that they assume, without on-chip variation derate,
from an STA session of the hand-off netlist and parasitics
(``make handoff-figures``). The mean is taken over the registers on port
paths, and it is the reference of every port budget.

.. table:: Clock insertion delay (ps)

   ========  ======  ======================  =================  ======================
   clock     corner  least (R24)             mean at the port   most (R24)
                                             registers (R24)
   ========  ======  ======================  =================  ======================
   core_clk  SS      317.4                   392.9              444.4
   core_clk  TT      238.4                   296.7              334.9
   core_clk  FF      193.3                   242.0              273.3
   reg_clk   SS      149.1                   158.5              166.0
   reg_clk   TT      108.2                   115.0              122.0
   reg_clk   FF      85.8                    91.2               98.7
   tck       SS      209.3                   229.3              242.2
   tck       TT      158.9                   172.6              181.1
   tck       FF      131.0                   140.8              147.4
   ========  ======  ======================  =================  ======================

The least core_clk delay is at the clock pin of the context memory macro
(u_frag.u_context.u_macro) at every corner. Its load comes from the
typical-only view at every corner, so that figure is an estimate. The most is at the
flip-flop u_readout.meta_ttype[0] at SS and TT and u_readout.meta_tag[0]
at FF. The means equal the sign-off's clock arrivals of S24.

core_rst_n, reg_rst_n and trst_n are active low. core_rst_n and reg_rst_n pass
through two-flop synchronizers in every mode, and trst_n resets
the TAP asynchronously. Their minimum lengths and the outputs during reset are
given in the Specification (Resets) and in the Interface (Ports).

Modes
=====

The block is timed in five modes. The table gives the state that each mode
requires at the clock, reset and test ports, with the shortest clock periods
that are timed. The two scan modes also hold
every macro idle, because test_mode forces each wrapper's chip enable and
write enable low.

.. table:: Port states by mode

   ==========  =============  ================  ================  =============  =============
   port        func           shift             capture           bist           tap
   ==========  =============  ================  ================  =============  =============
   core_clk    909 ps         tester clock,     one at-speed      909 ps         909 ps
                              10 ns or slower   pulse (909 ps)
   reg_clk     4.0 ns         the same tester   held low in the   4.0 ns         4.0 ns
                              clock and edge    capture cycle
   tck         any            any               any               20 ns          20 ns
   trst_n      0              0                 0                 1              1
   test_mode   0              1                 1                 0              0
   scan_en     0              1                 0                 0              0
   core_rst_n  1 after reset  1                 1, static         1 after reset  1 after reset
   reg_rst_n   1 after reset  1                 1                 1 after reset  1 after reset
   scan_in     0              chain data        chain data        0              0
   scan_out    not used       chain data        chain data        not used       not used
   traffic     yes            no                no                idle           yes
   ==========  =============  ================  ================  =============  =============

While trst_n is low the TAP stays in Test-Logic-Reset, so tck may run or
stop. The states of core_rst_n and reg_rst_n in the scan modes, and reg_clk
held low in the capture cycle, are those of the project's scan simulations. In
func mode scan_out follows the last flip-flop of each chain, so it toggles and
must be left unconnected or ignored. In bist mode the BIST select is set
through the TAP, and the block holds rx_ready low while it runs. The tap mode
times TAP accesses while traffic flows, so trst_n may be released in mission
use.

Port timing
===========

Every port is registered directly at its edge. Each external delay is counted
from the mean clock arrival at the block's port registers at each corner
(given under Clocks), so a neighbour register clocked at that arrival has the
whole outside share. The outside shares of the stream ports are those of the
Specification (Port budgets). The register port and the TAP take half of
their period outside, and tdo is counted from the falling edge of tck that
launches it. The minimum external delay is 0 on every port, so the block holds
any input whose outside path arrives no earlier than its mean clock arrival.
A neighbour whose clock leads that arrival must delay its data by the lead,
less the hold slack below. Every input is modelled as driven by a
BUFx4_ASAP7_75t_R, and every output drives 4 fF.

.. table:: Port budgets and margins

   ============================  ========  ===================  ============  ============  ========
   ports                         clock     outside the block    setup slack,  hold slack,   mode
                                           (max)                SS (R24)      FF (R24)
   ============================  ========  ===================  ============  ============  ========
   rx_valid, rx_sop, rx_eop,     core_clk  360 ps               183.8 ps      4.8 ps        func
   rx_bytes, rx_data
   rx_ready                      core_clk  360 ps               216.3 ps      133.4 ps      func
   tx_valid, tx_sop, tx_eop,     core_clk  410 ps               156.8 ps      23.7 ps       func
   tx_bytes, tx_data, tx_meta
   tx_ready                      core_clk  410 ps               41.6 ps       27.3 ps       func
   reg_rst_n, reg_req, reg_we,   reg_clk   2.0 ns               1,643.8 ps    21.8 ps       func
   reg_addr, reg_wdata
   reg_ack, reg_rdata            reg_clk   2.0 ns               1,832.4 ps    41.2 ps       func
   core_rst_n                    core_clk  454.5 ps             116.1 ps      40.5 ps       func
   core_rst_n                    core_clk  454.5 ps             115.9 ps      42.7 ps       capture
   test_mode, scan_en            core_clk  5.0 ns               4,234.0 ps    16.0 ps       shift
   scan_in                       core_clk  5.0 ns               4,719.8 ps    14.5 ps       shift
   scan_out                      core_clk  5.0 ns               4,701.9 ps    71.7 ps       shift
   trst_n, tms, tdi              tck       10 ns                9,359.4 ps    37.0 ps       tap
   tdo                           tck fall  10 ns                9,849.9 ps    44.0 ps       tap
   ============================  ========  ===================  ============  ============  ========

The margins come from ``make handoff-figures``: an STA session of R24's
hand-off netlist and parasitics for each mode and corner, with the block's
constraints read after the parasitics, as the sign-off reads them. The
hold margin of the ingress inputs, 4.8 ps at FF on rx_data[151], is the
smallest of the port margins. S24 gives the block's worst hold slack as
+5.0 ps at FF on a path inside u_frag, so the sign-off reads that input
path at least 0.2 ps more favourably than this session.

With 27 ps of setup uncertainty, the block keeps 522 ps of the ingress cycle
and 472 ps of the egress cycle. tx_ready is the tightest port, because it
enables the egress register and its skid buffer in the cycle in which it
arrives. In bist and tap modes the release of trst_n is also bounded to one
tck period at the reset pin of the tdo register.

The mean is a fair reference only while the port registers stand close to it.
Sign-off requires each of them within 5% of the period of the mean (45.45 ps
for core_clk). The synchronizers stay in the reset path in every mode (design
review L1), so core_rst_n and reg_rst_n reach only the synchronizers' first
stage. In S24 the largest distance from the mean is 34.0 ps at SS for
core_clk in every at-speed mode, capture included, at u_egress.tx_data[60],
over 575 port registers. The threshold-flavour ECO of the flow measures
the 381 port registers of the timed port paths of func mode and swaps the
flavour of the clock buffers of any that lies more than 38 ps from the
mean. In R24 none did (13.5 ps at most).

Power
=====

Grid
----

The block's grid has rails on M1 and M2 (0.018 µm at a 0.54 µm pitch), thin
M5 straps that collect the rails under each M9 strap (0.12 µm at 8 µm), M5
straps over the macros (0.12 µm at 2.16 µm), and 2.0 µm straps on M8 and M9 at
a pitch of 8 µm for each net. VDD and VSS alternate every 4 µm on M8 and M9.
M8 runs east to west and M9 north to south. In the abstract the M8 and M9
straps are pins, and the top connects to those of M9.

.. table:: Supply straps (R24)

   =====  =====  ======  ========  ===============================  =================
   layer  net    straps  width     centres (µm)                     extent (µm)
   =====  =====  ======  ========  ===============================  =================
   M9     VSS    42      2.0 µm    x = 3.16 + 8k, 3.16 to 331.16    y = 2.151 to
                                                                    168.489
   M9     VDD    41      2.0 µm    x = 7.16 + 8k, 7.16 to 327.16    y = 2.151 to
                                                                    168.489
   M8     VSS    21      2.0 µm    y = 3.16 + 8k, 3.16 to 163.16    internal
   M8     VDD    21      2.0 µm    y = 7.16 + 8k, 7.16 to 167.16    internal
   =====  =====  ======  ========  ===============================  =================

Bumps
-----

The sign-off of the block feeds it from bumps at a 50 µm pitch with 16 µm
pads, VDD and VSS alternating. The bumps stand at x = 25 + 50i (i = 0 to 6)
and y = 25 + 50j (j = 0 to 2) from the block's origin, and a bump is VDD where
i + j is even. That gives 11 VDD and 10 VSS bumps. Each M9 strap of a bump's
net that lies wholly under its pad is a source of the IR analysis, 21 for VDD
and 16 for VSS.

The chip's bumps must land on this grid, which places a VDD bump at
(25, 25) µm from the origin of every instance. The chip's own straps must not
cross the block on M1 to M9. A bump over the block connects to the M9 straps
of its net only. For any other bump positions, the drop figures below do not
hold and must be analysed again.

Drop
----

The sign-off limit on static drop is 3% of the 0.7 V supply (21 mV) on each
rail. It is counted from ideal sources on the M9 straps under the bumps to the
cell pins, so it belongs wholly to the block's own grid. The drop in the
package, the bumps and anything above M9 is outside this figure and must be
held by the chip.

.. table:: Power and static drop (S24, estimates)

   ==========================  ========  =====================  =====================
   workload                    power     VDD drop               VSS drop
   ==========================  ========  =====================  =====================
   traffic at 1.1 GHz, TT      89.6 mW   1.93% (13.5 mV)        2.37% (16.6 mV)
   scan shift at 100 MHz, TT   45.5 mW   0.84%                  1.11%
   ==========================  ========  =====================  =====================

Of the 89.6 mW, 64.2 mW is in the macros and 1.7 mW is leakage. The average
supply current of one instance on the traffic workload is 128 mA, an average
of 11.6 mA for each VDD bump. The scan shift figures come from the shift run
of the same ``make signoff`` (power and drop checks alone, on the scan shift
workload).

Test
====

Scan
----

Scan covers the 25,081 flip-flops of core_clk and reg_clk in eight chains,
from scan_in[i] to scan_out[i]. Chain 7 holds 3,136 flip-flops and the
others 3,135 (R24). Chain 3 runs core_clk, reg_clk and core_clk again, with the
lockup latches scan_lockup_3_0 and scan_lockup_3_1 where it changes clock. The
330 flip-flops of the TAP are not scanned. The order, ends and inversion count
of every chain are given in the Scan chains document, which is generated from
the R24 layout.

A shift runs with test_mode and scan_en high, trst_n low, and core_clk and
reg_clk driven from one tester clock with a common edge. The shift mode is
timed at 10 ns (100 MHz), and a full load takes 3,136 cycles. A bit leaves
scan_out after as many cycles as its chain has flip-flops, inverted when the
chain's inversion count is odd (chains 0 to 6 in R24), because the
scan flip-flops have only an inverted output. Hold is met in every mode in
S24, with a worst slack of +5.0 ps at FF in shift mode.

A capture runs with scan_en low and test_mode high. The capture mode times it
at speed, and S24 meets setup in that mode at every corner (+20.2 ps at
SS). The project's own simulations of the final netlist (R24) shift 3,208
cycles through all eight chains, and capture with one cycle of the 100 MHz
tester clock and reg_clk held low. At-speed capture has therefore
been timed but not simulated.

Memory BIST
-----------

The BIST is run through the TAP, with test_mode and scan_en low, core_clk at
speed and traffic idle. The steps are those of the BIST register map (Running
the BIST).

#. Release trst_n and core_rst_n, and wait until the initialization sweep has
   finished.
#. Select MBIST_CTRL (instruction 0x8) and update it with 0x1FFF, which sets
   START for all 12 macros.
#. Select MBIST_STATUS (instruction 0x9) and capture it until DONE (bit 0)
   reads 1. Then shift out its 290 bits, which hold PASS and one failure
   record for each macro.
#. Update MBIST_CTRL with 0x0000 to clear START.
#. Apply a core reset before traffic, because the memory contents are
   undefined after the BIST.

.. table:: BIST length (core_clk cycles)

   ===========================================================  ======  ==========================
   measure                                                      cycles  source
   ===========================================================  ======  ==========================
   march engine, from START in the core domain to DONE          23,045  Specification (Memory
                                                                        BIST)
   through the TAP, Update-DR of START to the first Capture-DR  23,180  S24, bench on RTL
   that reads DONE
   the same on the final netlist                                23,114  R24, project's BIST
                                                                        simulation
   limit                                                        30,000  Specification
   ===========================================================  ======  ==========================

A run through the TAP takes about 21 µs at 1.1 GHz. Every instance answers
IDCODE with 0x17E5_A0FB. tdo is driven low outside Shift-IR and Shift-DR,
so the four TAPs must be chained or selected and never joined directly. The
bist mode meets setup and hold at every corner in S24.

Estimates
=========

The SRAM macros have a typical view only, which serves every corner with a 10%
derate each way. The figures below rest on that view and are estimates:

* the power and static drop under Power, which also rest on the macro power
  that the Specification assumes,
* every slack of a path to or from a macro pin, in every mode,
* the least core_clk insertion delay at every corner, at the clock pin of the
  context memory macro.

No port path passes a macro, so the port budgets and their margins do not
rest on that view.
