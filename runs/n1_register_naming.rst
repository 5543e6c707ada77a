Register names through synthesis and the rtl check (N1)
=======================================================

The rtl check of S11 failed, and failed the same way on the netlist before
scan and layout. Runs N1-A to N1-E are synthesis variants of that netlist, each
taken through the floorplan and checked with ``signoff run --only rtl`` on a
copy of the sign-off configuration that names the floorplan database (about
15 minutes a run, 4 threads, side by side).

Causes found
------------

Three kinds of register lost their RTL names in synthesis:

- The read pointers of 13 flip-flop memories (u_frag.header_mem,
  u_frag.decision_beats, u_readout.out_data and ten others) were merged into
  the memories' read ports by memory_dff. Synthesis then kept a second copy of
  each pointer under a generated name (_152063_ to _152094_, 32 flip-flops),
  and that copy drove every read multiplexer of its memory. One of them,
  _152089_ (header_read of the header queue), is the startpoint of the worst
  setup path of S11.
- Register arrays written for all entries at once (u_mbist.record_q, 12
  entries of 24 bits) were widened by memory_share into 3 words of 96 bits,
  so record_q[1][0] of the RTL became record_q[0][24] of the netlist.
- Bits of multi-bit registers kept the name of their bus only where the flow
  renamed them before splitting the nets.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - registers differing
     - RTL registers without partner
     - netlist registers without partner
     - outputs, macro inputs differing
   * - S11 netlist (floorplan)
     - none
     - 7,963 of 23,800
     - 661
     - 372
     - 5, 23
   * - A
     - registers kept out of read ports (-nordff), nets split before the flip-flops are named
     - 4,250 of 23,849
     - 602
     - 283
     - 0, 0
   * - B
     - A, without the keep on the BIST expected values
     - 4,239 of 23,988
     - 616
     - 81
     - 0, 0
   * - C
     - A, and register arrays mapped to flip-flops before synthesis without widening
     - 2,296 of 23,892
     - 507
     - 276
     - 0, 8
   * - D
     - C, without the keep on the BIST expected values
     - 2,279 of 24,074
     - 500
     - 54
     - 0, 8
   * - E
     - C, and each flip-flop named exactly after its register bit, with no cell type suffix
     - 2,296 of 23,892
     - 507
     - 276
     - 0, 8

What is left
------------

Every remaining difference follows from registers without a partner, and
these fall into groups of registers with equal next-state functions: the BIST
expected values that every wrapper keeps (check_bit_expected_q,
check_byte_pattern_q, compare_background_q), the observe registers, the bank
pin registers pin_ce, and register bits that synthesis found constant
(decision_mem bits 27 and 66, s1_meta). In variant E the flip-flop of such a
register carries exactly the name of the RTL register, and the check still
lists both under "only in"::

   only in the final netlist: u_buffer.pin_ce[2]
   only in the RTL: u_buffer.pin_ce[2]
   only in the final netlist: u_buffer.u_bank0_hi.check_byte_pattern_q[10]
   only in the RTL: u_buffer.u_bank0_hi.check_byte_pattern_q[10]

The netlist instance is ``\u_buffer.pin_ce[2]`` (DFFHQNx1). 'signoff help
logic' says that a register goes by its instance or its output net, so a pair
with one name on both sides that stays unpaired is a fault of the check, and
the rtl row stays open with a reason that starts with 'tool:'. Merging the
equal registers in synthesis (B, D) did not help either.

The layout R12 was built with variant A. The scripts take variant E from the
next full run on.

What it turned out to be (N5): the reading above was wrong. The check
pairs registers by name and lists a pair as "only in" on both sides when
their next states differ; the differences came from registers that
synthesis had removed as constants or merged with equal registers
(compare_background_q of every wrapper, the readout's read pipeline, bits 1:0
of the payload start, and others). With those registers fixed in the RTL or
kept in synthesis, the check passes on the synthesized netlist (N5-B).
