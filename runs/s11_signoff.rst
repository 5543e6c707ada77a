Sign-off of the R11 layout (S11)
================================

Run S11 is ``make final`` on the R11 routed database, then ``signoff run
signoff/tte.toml -j 10 --record`` in every mode (func, shift, capture, bist
and tap) at the slow, typical and fast corners, at commit 7ada109, whose
flow scripts are those of 3cb4d2c. It wrote runs/signoff.csv. The project's
own checks ran on the same final layout and netlist, with the commands of
``make own-checks``; the capture and BIST simulations ran side by side
rather than one after the other.

.. image:: r11_layout.png

Final stage
-----------

Lines from the final report, with extracted parasitics::

   setup wns slow               -58.1 ps
   setup tns slow             -1317.4 ps
   hold wns slow                  0.0 ps
   hold wns fast                  0.0 ps
   clock pin slew slow           59.9 ps at clkbuf_leaf_12__084809_/A, 0 pins over 60 ps
   clock pin slew typical        54.0 ps at clkbuf_leaf_12__084809_/A, 0 pins over 60 ps
   clock pin slew fast           52.8 ps at clkbuf_leaf_86_core_clk_regs/A, 0 pins over 60 ps

Setup lost 6 ps against global route (-52.4 ps in R11's global route). The
worst path, the same in every at-speed mode, runs from _152089_, a core_clk
flip-flop with a generated name, through four placement buffers (323 ps) and
two HB4xp67 hold cells (213 ps in all) ahead of the D pin of
u_frag.r1_header[104], and its launching clock leaf arrives 68 ps after the
capturing one. No setup repair ran after detailed routing.

Sign-off
--------

The verdict is FAIL: 21 checks pass, among them bench, coverage, mutants,
gatesim, equiv, lvs, power, ir, placement, grid, macros, corners,
parasitics, sdc, constrained and exceptions; rtl and electrical are open on
the pending list; five fail:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - routing
     - 6 of 7; nothing fails under the M4 spacing row
     - the ways no longer abut; the row is removed
   * - drc
     - 3 of 4; nothing fails under the M6.W.2 row
     - four cut rows in the grid's via stacks; the row is removed
   * - slack
     - 98 of 106; setup -58.1 ps in func, capture, bist and tap at SS
       (77, 230, 132 and 132 endpoints); nothing fails under the hold,
       output hold and recovery rows
     - the path of the final stage above; hold and recovery are met in every
       mode, so those rows are removed
   * - clocks
     - 53 of 56; port skew 59.7 ps at SS and 49.0 ps at TT in capture mode
       against 45.45 ps, 7 of 2,575 port registers; nothing fails under the
       clock slew row
     - in capture mode core_rst_n reaches the synchronous reset of the
       core_clk registers through the reset bypass, and the bank pin
       registers of the buffer (u_buffer.pin_ce[2] at 468 ps against a mean
       of 409 ps) arrive late; the clock slew row is removed
   * - crossings
     - 12 of 15; trst_n to u_tap.tdo unlisted in bist and tap mode, and the
       entry for u_regport.cross_addr to scan_out matches nothing
     - the bounded release of trst_n makes it an asynchronous input, and
       chain 3 now ends in core_clk; with the entry replaced, a run of the
       crossings check alone passes (15 of 15)

Open on the pending list: rtl (5 outputs, 7,969 of 23,799 registers and 23
macro inputs differ, as on the floorplan netlist) and electrical (167 pins
over 320 ps at SS, worst 357 ps; 379 ps at FF).

Figures of the run::

   power_mw=88.588 setup_slack_ns=-0.058136 hold_slack_ns=0.003849
   cell_area_um2=16525 wire_length_um=9.3152e+05 synth_cells=91085
   drop/VDD  1.8847 % (at most 3), 13.2 mV at input68 (2.457, 67.23)
   drop/VSS  2.3121 % (at most 3), 16.2 mV at clkbuf_slew_217826 (200.826, 115.56)
   mutants   28 of 30 and 17 of 20 caught (93.3 % and 85 %)

Power and IR drop rest on the fakeram power that the specification assumes
and on typical-only macro views, so they are estimates. The scan shift
variant (``-D variant=shift --only power,ir``, run after the full run) gave
44.2 mW at 100 MHz and drops of 0.82% on VDD and 1.10% on VSS, so the
traffic drop of 2.31% (VSS) is the figure against the 3% limit.

Own checks on the final layout
------------------------------

Lines from the own checks::

   pass  utilization 56.2% (54% at the floorplan, 52% to 60% once placed)
   cells 100302: LVT 35609, RVT 59428, SLVT 5265 (5.2%, limit 35%)
   scan chains: 8 chains, lengths 2939 to 2940, longest hop 110.8 um
   XCHECK PASS
   SCAN PASS: 8 chains, 3012 shift cycles
   SCAN FAIL: 1 of 8 chains                      (the netlist with one SI tied low)
   CAPTURE PASS: 12 wrappers, 4 patterns, 5760 capture bits checked
   CAPTURE FAIL: 2 of 5760 capture bits wrong    (one multiplexer bit tied low)
   BIST PASS: good memories, DONE 1 PASS 1, no records, 23114 core_clk cycles
   BIST PASS: 12 faulty macros reported at address 45 bit 21, PASS 0, 23114 core_clk cycles
   BIST FAIL: 1 errors                           (link macro address bits swapped)

Each failing case failed as its target requires. The capture simulation
of the bad netlist missed only u_chunk.u_link.capture_q[5], in the two
patterns that expect a 1 there, one through each multiplexer input.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - S9
     - S11
   * - setup, func, SS
     - -72.8 ps, 102 endpoints
     - -58.1 ps, 77 endpoints
   * - setup, capture, SS
     - -430 ps, 3,521 endpoints
     - -58.1 ps, 230 endpoints
   * - hold, worst mode
     - -237 ps (shift)
     - met
   * - recovery (trst_n)
     - -43 ps
     - met
   * - clock pin slew
     - 129.8 ps at TT, 57 pins over
     - passes
   * - signal slew over 320 ps at SS
     - 135 pins, worst 540 ps
     - 167 pins, worst 357 ps
   * - routing and drc markers
     - 1 and 522
     - 0 and 0
   * - power, traffic, TT
     - 88.7 mW
     - 88.6 mW
