Floorplan
=========

Dokoso-TTE is one flat block with the twelve SRAM macros in a single row
along the north edge and the 256-bit datapath in the band beneath them.
Packets enter on the west edge and leave on the east edge, so the datapath
runs west to east under the macro row. The register port, the TAP, the test
controls and the core clock enter on the south edge. The floorplan is built
by ``flow/scripts/floorplan.tcl``, which finds every object by query on the
synthesized netlist and derives each size below from it.

Outline
-------

The core is a 2:1 rectangle sized so that the synthesized cells and the
macros fill 54% of it. Cells are counted as scan cells, because every
DFFHQN flip-flop of core_clk and reg_clk is replaced by the SDFH cell of the
same drive (1.35 um wide instead of 1.08 um) before placement.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.54}, \qquad
   H = \sqrt{A_{core} / 2}, \qquad W = 2H

The height is rounded up to a multiple of 2.16 um, which is a whole number
of rows (0.27 um) and of M4 tracks (0.048 um), so that every macro placed
flush with the north edge has its M4 pins on track. The die adds a margin of
2.16 um on every side for the pins.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - first synthesis of the RTL
   * - cell area, scan cells counted
     - 7,200 um2
     - 13,490 um2
   * - macro area
     - 14,550 um2
     - 14,548 um2
   * - core (W x H)
     - 284 x 142 um
     - 324.00 x 162.00 um
   * - die (W x H)
     - 288 x 146 um
     - 328.32 x 166.32 um

The first synthesis of the RTL gave 86,097 cells, of which 20,515 are
flip-flops, against the plan's 44,000. The outline first followed the
netlist. Since RTL freeze it is fixed: a core of 332.64 x 166.32 um in a die
of 336.96 x 170.64 um (57,499 um2, within the specification's limit of
57,500 um2), sized from the netlist of that time at 54% utilization, and the
floorplan script states it as numbers.

Macros
------

Every fakeram macro has all its signal pins on its left edge, on M4, and its
supply rails on M4 across its whole width. The script places each macro by
its instance name, so the order below holds whatever the netlist order is.
All positions are on a 0.432 um grid in x (sites and M5 tracks) and a
0.048 um grid in y (M4 tracks).

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - orientation
     - position
   * - u_lookup.u_way0.u_macro
     - fakeram_256x64
     - 16.72 x 42.0
     - R0
     - north-west, flush with the north edge, one channel from the west edge
   * - u_lookup.u_way1.u_macro
     - fakeram_256x64
     - 16.72 x 42.0
     - R0
     - directly below way 0
   * - u_buffer.u_bank\ *b*\ _lo.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - MY
     - flush with the north edge, pins facing east
   * - u_buffer.u_bank\ *b*\ _hi.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - R0
     - flush with the north edge, one channel east of its low half
   * - u_frag.u_context.u_macro
     - fakeram7_64x256
     - 33.25 x 46.8
     - R0
     - north-east corner, flush with the north and east edges
   * - u_chunk.u_link.u_macro
     - fakeram7_256x32
     - 8.36 x 42.0
     - R0
     - below the context macro, left edges aligned

The termination ways face west towards the lookup logic. Each buffer bank is
a pair of 256x128 macros whose pins face one shared channel, the low half
mirrored and the high half as drawn, so that the bank's wrapper logic, its
BIST multiplexers and its capture registers sit in one channel between the
two pin edges. Banks follow each other west to east in bank order. The
context and link macros face west towards the reassembly logic in the channel
between the last bank and the east column.

Halos and channels
------------------

Every macro has a keep-out of 1.08 um (four rows) on each side, where
``tapcell`` cuts the rows. It keeps cells clear of the macro edges and gives
the pin escapes on M4 room to turn. Two macros that stand back to back, with
no pins between them, are placed 2.16 um apart, so their keep-outs meet and
no row is left between them.

The six pin channels share the rest of the core width equally. They are the
lookup channel west of the ways, the four bank channels and the channel in
front of the context and link macros.

.. math::

   C = \frac{W - W_{way} - 8 W_{bank} - W_{context} - 4 \times 2.16}{6}

At W = 284 um (plan) this gives 15.2 um. At W = 324 um (first synthesis)
it gives 21.9 um. A bank channel carries the pins of two macros, 2 x 267
wires (128 write data, 128 read data, 8 address, chip enable, write enable,
clock), which leave the channel southwards. The vertical layers M3, M5 and
M7 offer about 64 tracks per um together (pitches 0.036, 0.048 and
0.064 um), so a 15.2 um channel has about 970 vertical tracks and the bank
needs 55% of them. The lookup channel carries 2 x 139 wires and the context
channel 521 + 75.

The band under the buffer row is H - 84 - 1.08 um high, 57 um in the plan
and 77 um at the first synthesis. It holds the ingress, parse, hash, delay
line, realigner and egress logic, and the write and read buses that run
east along the foot of the buffer row.

Pins
----

Pins are placed by ``place_pins`` inside a region for each interface, on M4
on the west and east edges and on M5 on the south edge. The stream pins are
kept to the band under the macro row, beside the logic that registers them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - region
   * - ingress
     - rx_*
     - west
     - from the core's south edge to the top of the band
   * - egress
     - tx_*
     - east
     - from the core's south edge to the top of the band
   * - register port
     - reg_*
     - south
     - western third
   * - clock, reset and test
     - core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out
     - south
     - 40 um around the centre, core_clk exactly at the centre
   * - TAP
     - tck, trst_n, tms, tdi, tdo
     - south
     - eastern third

The north edge has no pins.

Taps
----

``tapcell`` places TAPCELL_ASAP7_75t_L at a distance of 25 um in every row,
with end caps at both ends of every row segment, so that no cell lies further
than 30 um from a tap along either well. Rows in the channels and beside the
macros are segments of their own and get their own taps.

Power grid
----------

Signals use M1 to M7. Supply uses the cell rails on M1 and M2, thin collector
straps on M5, and straps of 2.0 um on M8 and M9. The M9 straps run north to
south and the M8 straps east to west, each at a pitch of 8 um for each net,
VDD and VSS alternating every 4 um.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per net (um)
     - connects to
   * - M1, M2 rails
     - 0.018
     - 0.54
     - each other, M5
   * - M5 collector straps
     - 0.12
     - 8.0, under each M9 strap
     - rails, M8
   * - M5 macro straps
     - 0.12
     - 2.16, over each macro
     - macro rails on M4, M8
   * - M8 straps
     - 2.0
     - 8.0
     - M5, M9
   * - M9 straps
     - 2.0
     - 8.0
     - M8, block pins

An M8 strap lies over the rails of both nets, so the rails beneath it cannot
reach M9 by a straight via stack, and ``pdngen`` refuses the grid. A thin M5
strap under each M9 strap therefore collects the rails of its net and meets
the M8 straps of the same net. It takes 0.24 um of every 8 um of M5, 3% of
the layer. The M5 to M8 and M8 to M9 connections use a cut pitch of
0.114 um, because the default via arrays on V6 and V8 stand closer than the
DRC deck allows.

The strap pitch follows the power of the first synthesized netlist. Up to
about 150 mW the 8 um pitch holds the static drop within 3% with bumps at
50 um, and above that the pitch must be 6 um (``strap_pitch`` in
``flow/scripts/pdn.tcl``). ``report_power`` on the placed netlist of the first
synthesis, at the typical corner with an input activity of 0.2 and before the
clock tree is built, gave 85 mW, of which 37 mW is in the macros. That is
1.6 W/mm2 over the 324 x 162 um core, so the pitch stays at 8 um. The figure
is an estimate, because the macros have a typical view only and the clock
tree is missing. The bump pads and source points are set in the sign-off
configuration.

Clocks
------

core_clk enters at the centre of the south edge and its tree starts there.
Until the tree is built, clock wires are estimated with the resistance of M5,
where the tree will run, instead of the platform's estimate. The macro clock
pins must be joined to the register tree after CTS, so that the macros and
the registers around them share one insertion delay. Clock gates are inferred by
synthesis, one ICGx1_ASAP7_75t_R for each enable that several flip-flops
share. Their test enable is joined to scan_en in the floorplan stage for the
gates of core_clk and reg_clk. reg_clk and tck enter on the south edge
beside their interfaces. The TAP flip-flops on tck keep their own cells and
stay out of the scan chains.

The tree builder leaves some branches with their driver tens of um from the
loads. Gated branches with a hundred or more sinks got no leaf buffers and an
average sink wire of about 75 um, and the clock ports drove their root
buffers across half the die. After the tree, every clock net whose loads see
more than 55 ps at the slow corner on placement parasitics is repaired in
rounds: a clock gate becomes ICGx4, a buffer moves to the centre of its loads
and is then upsized, a net that still fails has its far half split off behind
a new BUFx12, and each clock port gets a BUFx24 at its pin. The limit is
60 ps at the typical corner, so 55 ps at the slow corner leaves room for the
routed wires.

Timing repair
-------------

The flow times func mode. Setup is repaired after the tree and after global
routing with scan_en held at 0 and test_mode, trst_n and the BIST select
free, which covers func, capture, bist and tap in one pass. Hold is repaired
twice: with every test control free under the at-speed clocks, then with
the shift constraints, where core_clk and reg_clk come from one tester clock
and their paths into each other (functional D pins of the register port and
the lockup latches) are timed for hold.

Scan cells
----------

After the floorplan, every DFFHQN flip-flop whose clock traces back to
core_clk or reg_clk becomes the SDFH cell of the same drive under the same
instance name. SE is joined to scan_en. SI is joined to the flip-flop's own D
net until the chains are stitched after global placement, so that no SI pin
is left without a driver.

Placement checks
----------------

``scripts/check_placement.tcl`` reads the placed database and fails on any
of the rules below. ``make check-placement`` runs it on the placed design,
followed by ``scripts/slvt_share`` on the placed netlist.
``make check-placement-bad`` runs it on ``tests/cases/bad_floorplan.def``, a
small layout with a square outline, a misplaced and wrongly turned macro, a
cell in a keep-out, pins on wrong edges and layers, no routing layer limit, no
supply grid and an unswapped flip-flop. The target passes only if the check
rejects it.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
   * - outline
     - core aspect 2:1 within 1%
   * - utilization
     - cells and macros over the core, 52% to 60% once placed
   * - macros
     - all 12 present, fixed, inside the core, no overlap, orientation and
       row as in the macro table
   * - keep-outs
     - no cell within 1.08 um of a macro
   * - pin sides
     - rx_* west, tx_* east, every other port south
   * - pin layers
     - M4 or M5
   * - signal layers
     - the design's routing layers end at M7
   * - supply layers
     - straps only on M1, M2, M5, M8 and M9, with M8 and M9 present
   * - scan
     - no DFFHQN left on core_clk or reg_clk, SE of every SDFH and of
       every clock gate of those clocks traced to scan_en
   * - SLVT share
     - at most 35% of the cells
