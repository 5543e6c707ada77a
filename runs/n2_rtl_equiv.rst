Own RTL equivalence check of the synthesized netlist (N2)
=========================================================

The rtl check of the sign-off leaves registers unpaired even where the netlist
flip-flop carries the name of its RTL register, so the project needs its own
proof that the synthesized netlist implements the RTL. Together with the
equiv check of the sign-off (final layout netlist against the synthesized
one), this would close the chain from RTL to layout. The check was run on the
synthesized netlist of commit 9c06df0 (variant E of N1) and did not finish: it
gives no verdict on that netlist yet.

Method
------

The check (scripts/rtl_equiv, make target ``rtl-equiv`` in flow/equiv.mk)
runs Yosys in three steps.

1. The RTL is read with read_slang and the options of the synthesis frontend.
   It is elaborated like the synthesis script up to the flip-flops (proc,
   flatten, ``memory -nomap -nordff -nowiden``, memory_map), so that every
   register bit has the name that synthesis gives its flip-flop. A copy of
   this design is taken through ``fsm -encfile`` to recover the state
   encodings that synthesis chose.
2. The netlist is copied and prepared. Every ICG is removed, and the flops it
   clocked get ``ENA | SE`` as a load enable. Every flop keeps its library
   cell but drives a private net, and its register value gets a wire named
   exactly after the instance, which all readers then use. Cell functions
   come from the TT Liberty files of the R, L and SL flavours. The four SRAM
   macros are black boxes on both sides.
3. ``equiv_make`` pairs the wires of equal name (register bits, outputs) and
   the inputs of the macro instances. The three recoded state registers are
   paired through the encoding map. The compare points are split into shards
   that run in parallel. Each point is tried with ``equiv_simple -seq 1``, and
   points that fail are tried again with ``-seq 2``, which covers registers
   that synthesis merged into an equal one. ``equiv_status`` of each shard
   gives the counts.

The last line is ``RTL-EQUIV PASS`` only if every compare point is proved and
no netlist flop is without an RTL register (apart from an entry in the
committed list of the script, which is empty). RTL registers without a
netlist flop do not fail the check. They are free variables in every proof,
so a point that depends on one of them cannot be proved. Each is listed in
removed_registers.txt. A missing input, a Yosys crash, a time limit that
runs out or an equiv_status line that is missing makes the check fail.

Pairing on the committed synthesis
----------------------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - sign-off rtl check
     - own check
   * - RTL register bits
     - not reported
     - 24,380
   * - netlist flip-flops
     - 23,812
     - 23,812 (271 ICGs converted to enables)
   * - registers left unproved or unpaired
     - 3,123 (2,270 unmatched, 26 differing, 44 undecided, 783 on one side only)
     - not reached (see below)
   * - netlist flops without an RTL register
     - not reported
     - 0
   * - RTL register bits without a netlist flop
     - not reported
     - 576
   * - state registers paired through their encoding
     - 0
     - 3 (u_regs, u_regport and u_tap state_q, 23 netlist bits)
   * - compare points
     - not reported
     - 25,367 (register bits, outputs, macro inputs)
   * - macro inputs unpaired
     - 8 (ce_in)
     - 0 (12 macro instances paired by name)

Names such as u_buffer.pin_ce[2], the check_bit_expected_q and
check_byte_pattern_q bits, compare_background_q and observe_q all pair by
name here. The 576 RTL bits without a flop include, among others,
decision_mem[*][26], [27], [49], [50] and [66] of u_frag, 40 bits of
u_parse.s1_bytes and the observe_q bits of the lower banks. Why synthesis
removed each of them was not examined.

Run
---

::

   scripts/rtl_equiv --netlist <variant E>/1_synth.v --out <dir> --jobs 3

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - RTL elaboration and state encodings
     - 29 s
     - 0.5 GB
   * - netlist preparation and pairing
     - 87 s
     - 3.6 GB
   * - proofs, 3 shards
     - stopped after 11.5 min
     - 1.2 GB per shard

The shards were stopped after 11.5 minutes. At that point 2,522 points had
been proved and 457 had failed at one cycle, and each of the three shards had
been stuck for 2 to 11 minutes in a single SAT call. The logs are buffered,
so only the neighbourhood of those points is known (after tx_data[192] in one
shard and after u_lookup.l1_ip_id[5] in the other two). The stop gave
``RTL-EQUIV FAIL proof shard 0: yosys exited with -15``, as it should.
An earlier serial run of equiv_simple over all points got through 9,264
points in 13 minutes (7,446 proved) before it hung in the same way.

Most of the points that failed at one cycle are u_regs registers
(311 of 457: cfg_local_ip, tbl_wdata, cross_rdata, tbl_rdata_hi_q and
others). One possible cause is that the encoding recovered from the RTL for
u_regs.state_q differs from the one in the netlist. This was not checked. The rest (u_ingress pointers,
u_mbist.step_q, pin_ce and pin_we of u_buffer) had not yet reached the
two-cycle pass.

Not done
--------

- No run reached a verdict on the committed netlist. It is unknown whether
  the remaining points can be proved in about 40 minutes on 4 threads.
  equiv_simple has no per-point limit, so a single hard cone blocks its
  whole shard until the shard time limit (2,400 s) ends it with a failure.
- The failing case (``make rtl-equiv-bad``) was not run. It turns the first
  XOR2x2_ASAP7_75t_R of the netlist copy into an XNOR2 (one line, checked
  with diff). Until the netlist itself passes, that case fails for reasons
  other than the broken gate, so it does not yet show that the check detects
  the gate.
- Clocks are not compared. The SAT model of Yosys ignores clock nets, so
  the check proves next-state functions only. A flop on the wrong clock or
  edge would not be found.
- The reduced check (sign-off's unpaired registers proved, the rest assumed
  equal by name) was not built.

Next steps, in order: compare the u_regs encoding with the netlist (the
one-hot bit that each state sets after reset), move the proofs to ABC on a
combinational model cut at the paired registers, with a conflict limit for
each point, then run the failing case.
