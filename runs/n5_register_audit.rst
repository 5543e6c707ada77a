Registers that synthesis removed, and the rtl check on the synthesized netlist (N5)
=================================================================================

The rtl check of S16 failed with 26 registers listed as differing
(u_buffer.pin_ce, check_bit_expected_q and check_byte_pattern_q of all 12
memory wrappers, res_lo) and 507 RTL register bits listed as only in the
RTL. N1, N3 and S16 read this as a fault of the check (registers of equal
function left unpaired under one name). It was not one: the check pairs the
registers by name and reports a difference in their next state, and the
differences come from registers that synthesis had removed. N5 lists those
registers, changes the RTL and the synthesis script so that none is
removed, and runs the check again on the synthesized netlist.

The register audit
------------------

``scripts/register_audit`` (``make register-audit``, failing case
``make register-audit-bad``) reads the RTL as the synthesis script reads it
(arrays mapped to flip-flops without widening, registers out of memory read
ports), drops the registers that nothing reads, and looks for a flip-flop of
each remaining register bit's name in the synthesized netlist. With
``--explain`` it also runs Yosys's constant passes to a fixed point and then
its merge pass, and says for each missing bit whether it became a constant
or was merged with an equal register.

On R16's synthesized netlist and the RTL of release 1.0 (commit 2de301b,
``--explain``, 13 minutes): 515 of 24,312 register bits have no flip-flop,
257 of them constant 0, 40 constant 1, 217 equal to another register and 1
kept under another name. The sign-off counts 23,892 RTL registers and N4
paired 23,812 flip-flops; the difference of 80 between those two counts is
a net figure, since the check also drops registers of its own. The full
list, bit by bit with its reason, is runs/n5_audit_release_1_0.txt, which
the script wrote.

.. list-table:: RTL register bits without a flip-flop in R16's synthesized netlist
   :header-rows: 1

   * - registers
     - bits
     - why synthesis removed them
     - change
   * - check_byte_pattern_q[0] of the 12 memory wrappers
     - 12
     - constant 0: byte 0's index bits 3 and up are 0 in every background
     - not stored; byte 0's expected bits are the bit part alone
   * - upper bits of each wrapper's failing-bit index (bist_fbit[7] of the
       buffer banks, [7:6] of the lookup ways, [7:5] of the link memory),
       named after the BIST's result_fbit
     - 15
     - constant 0: the index of a 128, 64 or 32-bit word has 7, 6 or 5 bits
     - the wrapper stores only those bits (fail_bit_q)
   * - compare_background_q and compare_wbit_q of the 12 wrappers
     - 59
     - equal: all load the same BIST bus, and were merged into one set
     - kept in every wrapper (flow/kept_registers.txt)
   * - check_q, compare_q, read_q and observe_q of the low half of each
       buffer bank; observe_q[8:0] of lookup way 1
     - 61
     - equal to the high half's (way 0's): both halves share control and
       address
     - kept in every wrapper
   * - u_buffer desc_bank_q, _qq, _qqq; u_readout read_q, _qq, _qqq
     - 9
     - equal to u_readout's descriptor chunk bits 1:0 and to u_buffer's read
       pipeline
     - kept in each unit: the buffer's registers sit beside the banks
   * - strip lengths and payload starts, bits 1:0, in u_parse (s3_, pr_),
       u_lookup (l1_, l2_, fh_first_strip) and res_lo[0]
     - 27
     - constant (2'b10, and 2'b00 for the first strip): the outer headers
       are 34 bytes and a multiple of 4 more, the tunnel headers a multiple
       of 4
     - carried as bits 2 and up ([6:2], [7:2], res_lo [4:1])
   * - u_frag header_mem, r1_header, r2_header, decision_mem, current
     - 121
     - the same constant descriptor bits, and two equal pairs: the
       more-fragments flag and the descriptor's MF bit, the tail byte
       count's bit 0 and the payload length's bit 0
     - a descriptor type holds the varying bits and descriptor_word gives
       the 40 bits that the buffer stores; the more flag is the
       descriptor's MF; the tail byte count holds bits 4:1
   * - tx_meta's reserved bits 23:21 (and bit 20 before the realigner) in
       u_ingress, u_lookup, u_realign and u_egress; tag, status and fixed
       bits in u_readout's tag and output queue; u_realign.s1_meta
     - 189
     - constant, or equal (s1_meta and meta_hold load the same value in the
       same cycle)
     - the metadata is carried as bits 20:0 (19:0 from the lookup), the
       readout queues tag, entry and tunnel type only, s1_meta is gone
   * - u_readout.part_base[1:0]
     - 2
     - constant 0: the part base steps by 4 beats
     - held as bits 11:2
   * - u_frag.w_reserve; u_chunk.chunk_last_valid
     - 2
     - equal to w_ev_rx; equal to chunk_first_valid
     - one register each; chunk_last_valid is chunk_first_valid
   * - u_mbist.record_q: failing-bit bits above each macro's index
     - 15
     - constant 0 (reset and load)
     - each record holds its macro's index bits
   * - u_parse frame length bits
     - 3
     - constant 0: one beat length has 6 bits, two 7
     - held at those widths

Which register of these reached which differing register of S16 is traced
below, from points.txt. From the RTL: the read pipeline of u_readout
feeds its credit count and so buf_read_req, the bank requests and
u_buffer.pin_ce; compare_background_q feeds check_bit_expected_q and
check_byte_pattern_q; res_lo's bit 0 was a constant.

One more merge appeared once the wrappers kept their copies: the first
stage of u_mbist.track_background_q loads what the wrappers'
compare_background_q load (run N5-A's audit: 4 bits missing). Its tracking
stages are now packed registers, kept as written.

Kept registers
--------------

flow/kept_registers.txt lists, as Yosys cell patterns with their reasons,
the registers that synthesis keeps as the RTL writes them; the synthesis
script and the own equivalence check read it, and a pattern that matches no
cell stops synthesis (seen once: the first pattern for the packed tracking
stages matched nothing and synthesis stopped).

Results
-------

Each run is a synthesis and floorplan in its own build folder on 3
threads, then ``signoff run --only rtl`` with a copy of the sign-off
configuration whose files name that synthesized netlist and floorplan
database (4 jobs).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and script
     - register audit
     - sign-off rtl check
   * - N5-A
     - the changes above, before the tracking stages were packed and kept
     - FAIL, 4 of 23,926 bits (u_mbist.track_background_q[0])
     - PASS, 7 of 7 items, 1,019 s; 33 of 73,816 compare points rest on
       20,000 random cycles (header_mem bits 130 to 141 and others)
   * - N5-B
     - commit c6c90ac
     - PASS, 23,926 register bits
     - PASS, 7 of 7 items, 940 s; 32 of 73,656 compare points rest on
       20,000 random cycles (header_mem bits 130 to 141 and others)

On N5-B's netlist the own check ``make rtl-equiv`` (N4) pairs all 23,941
flip-flops and passes (24,012 compared outputs, 338 s), and the register
audit's failing case (u_egress.tx_valid renamed) fails at exactly that
register.

Bench and mutants
-----------------

``make function`` (bench, coverage and mutants, 6 jobs) on commit c6c90ac
passed the bench (17 of 17) and coverage, and the mutants with 7
survivors. The RTL change moved the draw, and two new survivors changed the
failing-bit index of a memory wrapper: 27, bit 81 of bank0_hi's mismatch
inverted in the index tree, and 29, one constant of the context memory's
index tree (bit pair 218 and 219). Neither shows with the bench's stuck
bits at bit 45 of one bank and bit 21 of every macro, since the index tree
then takes the lower half. The models and the bench now plant up to three
faults (plusargs stuck, stuck2 and stuck3), and the first stuck-bit run adds
bit 100 of bank0_hi stuck at 0 and bit 218 of the context memory stuck at
1, whose records must be exact. On the same RTL the bench then passed (17
of 17) and the mutants caught 28 of 30 and 17 of 20 (1,190 s); the 5
survivors are the 5 of the R15 record (numbers 9, 28, 92, 93 and 106 in
this draw).

Roots in the check's list
-------------------------

``scripts/trace_roots`` reads the RTL of release 1.0 (commit caf674c) down
to bit-level gates with no register removed or merged, builds the graph of
which register bits feed which, and reads S16's points.txt. A root is a
group of RTL-only bits that no other RTL-only bit reaches. The script wrote
runs/n5_root_trace.txt (Yosys 1 min 15 s, 1.8 GB).

Followed along every path, the graph says little: 18,837 of the 24,380
register bits form one loop, and only bit 0 of each wrapper's
check_byte_pattern_q, whose load is constant, stands ahead of it. Followed
only through RTL-only bits, so that a register the check did pair stops
the walk, it gives 168 roots in 24 groups, and these are the removals that
the audit lists:

.. list-table:: Roots of S16's rtl failure, paths through RTL-only bits
   :header-rows: 1

   * - root
     - target bits reached
     - among them
   * - u_readout read_q, read_qq and read_qqq (merged copies, a loop of three)
     - 1,412
     - u_buffer.pin_ce and pin_addr, ce_in of the 8 buffer macros, the low banks' read data registers
   * - u_frag.header_mem, 8 constant bits
     - 397
     - w_word, decision_mem, r1_header, free_chunks
   * - u_chunk.chunk_last_valid (equal to chunk_first_valid)
     - 274
     - free_map, chunk_first, chunk_last
   * - compare_background_q of each wrapper type
     - 240, 16, 42 and 47
     - check_byte_pattern_q, check_bit_expected_q, bist_fail, bist_fbit
   * - compare_wbit_q of each wrapper type
     - 112, 14, 30 and 17
     - check_bit_expected_q, bist_fail, bist_fbit
   * - bit 0 of check_byte_pattern_q of each wrapper type
     - 72, 7, 16 and 10
     - the bit itself, bist_fail, bist_fbit
   * - u_parse.s3_payload_start[1]
     - 101
     - header_mem of u_frag
   * - u_realign.s1_meta, 21 bits
     - 42
     - al_meta, flush_meta
   * - u_parse.s3_strip[1]
     - 6
     - res_lo[1]

The smaller groups are res_lo bits 0, 2, 3 and 4, bit 20 of u_readout's
out_meta, the wrappers' observe_q, bit 66 of nine decision_mem entries and
one check_bit_expected_q bit. In that view no root reaches 34 bits, every
one of them listed by the check as undecided: header_mem bits 136 to 141,
u_lookup.index_q, u_readout.tag_eop_q and u_scrub.scrub_link_row[0].

The fan-in cones are structural, so they can name a register that does not
change the result. The 280 names only in the final netlist are not traced,
and 276 of them are also flip-flop names of the RTL, so part of the 507
RTL-only bits follow from pairs that the check could not make rather than
from a removal. The trace was not repeated on the RTL of commit c6c90ac,
on whose synthesized netlist the check passes (N5-B).

What this does not cover
------------------------

The check ran on the synthesized netlist with the floorplan's cells, not on
a final layout; the layout of this RTL and its sign-off are the next run of
record. Register bits that nothing reads are not listed by the audit:
synthesis removes them whatever their value, and the rtl check does not
compare them.
