The rtl check of signoff 1.6d on R13 (N3)
=========================================

Run N3 is the rtl check of the sign-off alone on R13's final layout
(``signoff run signoff/tte.toml -j 4 --only rtl``), on signoff 1.6d, as a new
try of the tool row of signoff/pending. It took 991 s and 10.7 GB. The
verdict is unchanged, and the row stays.

Lines of the check::

   fail registers: 2300 of 23890 registers' next states differ from the RTL:
     u_buffer.pin_ce, u_buffer.u_bank0_hi.check_bit_expected_q, ...
   fail macros: 8 of 1570 macro inputs differ from the RTL:
     u_buffer.u_bank3_lo.u_macro/ce_in, ...
   pass ports, outputs (323 of 323), clocks (23,606), resets (23,606)

points.txt lists 2,274 unmatched registers, 793 registers found on one
side only, 38 undecided and 26 differing ones, and the 8 unmatched macro
inputs. As in N1, u_buffer.pin_ce[2] appears both as "only in the final
netlist" and as "only in the RTL". The registers found only in the RTL are
mostly the BIST check registers of the wrappers (check_byte_pattern_q,
check_bit_expected_q, observe_q), decision_mem of u_frag and s1_meta of
u_realign.

Not done: the own check that would stand in (make rtl-equiv, N2) still has
no verdict.

What it turned out to be (N5): not a fault of the check. The differing
registers follow from registers that synthesis removed as constants or
merged with equal ones; N5 lists them, and with the RTL and the synthesis
script changed the check passes on the synthesized netlist (N5-B).
