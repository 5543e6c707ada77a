Own RTL equivalence check with ABC (N4)
=====================================

The sign-off's rtl check leaves registers of equal function unpaired (the
tool row of the pending list), and the own check of N2, built on Yosys's
equiv passes, hung in single SAT calls and gave no verdict. The check is now
written around a combinational proof in ABC, and it proves the synthesized
netlist of R16 (the same file as R15's) equal to the RTL model. The failing case, one XOR gate turned
into an XNOR, fails at the outputs that the gate reaches.

Method
------

``scripts/rtl_equiv`` (``make rtl-equiv``, ``make rtl-equiv-bad``) builds
two models and compares them.

.. list-table::
   :header-rows: 1

   * - side
     - how it is built
   * - RTL
     - read with read_slang and the options of the synthesis frontend, then
       the generic passes of the synthesis script: proc, flatten, the
       register arrays to flip-flops, ``synth -run :fine`` and ``synth -run
       fine:`` with -noabc, splitnets. Undefined values become 0.
   * - netlist
     - every flip-flop becomes a process that loads a register named after
       the instance on its root clock, traced through inverters, with the
       clock gates in front of it turned into a load enable (ENA or SE).
       The set and reset pins of DFFASRHQNx1 become an asynchronous reset
       or set when the other pin is tied high. Cell functions come from the
       TT Liberty files of the R, L and SL flavours.

Both models are then cut at their flip-flops and macros, in the Yosys JSON
netlist. A flip-flop becomes an input for its present value and an output
for the value it loads at the next edge, with an asynchronous set or reset
as a multiplexer ahead of it. A macro becomes an output for each input pin
and an input for each output pin. A flip-flop of the RTL model takes the
name of the netlist flop among the names of its output net, which pairs the
registers that synthesis merged under either name. Yosys joins the two cut
models into one miter and ABC (``&cec -m``) proves its output 0. Where ABC
finds a difference, the compared outputs are evaluated under its
counterexample and the ones that differ are listed. The clock and edge of
every paired register are compared apart.

What is proved is that every register load, output port and macro input of
the netlist equals the RTL model's in every state in which the paired
registers agree. The generic passes (FSM recoding, removal of constant and
equal registers, width reduction, arithmetic extraction, mapping to generic
gates) run on both sides and are not proved, nor is the initial state.

Results
-------

``make rtl-equiv RTL_EQUIV_NETLIST=<R16>/1_synth.v`` at the commit of this
record, beside R16's final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - N2 (Yosys equiv passes)
     - N4
   * - netlist flip-flops
     - 23,812
     - 23,812
   * - flip-flops of the RTL model
     - 24,380 register bits, 576 without a netlist flop
     - 23,812
   * - registers paired
     - 23,812 by name
     - 23,812, none on one side only
   * - registers on another clock or edge
     - not compared
     - 0
   * - compared outputs (register loads, ports, macro inputs)
     - 25,367 points
     - 23,883 ports
   * - verdict
     - none: stopped after 11.5 minutes, 2,522 proved and 457 failed
     - RTL-EQUIV PASS
   * - wall time, peak memory
     - over 13 minutes
     - 716 s (ABC 437 s), 2.8 GB

The registers that the sign-off's rtl check lists as unpaired or differing
(u_buffer.pin_ce[2], the BIST expected values, the observe registers of the
lower banks, 507 RTL registers without a partner in REL15) all pair here.
The RTL model has exactly the netlist's flip-flops because it went through
the passes that removed the constant ones (decision_mem bits 26, 27, 49, 50
and 66, for example) and merged the equal ones, and because a merged
flip-flop takes whichever of its names the netlist kept (u_bank0_hi or
u_bank0_lo). ABC's log ends::

   Final SAT:        Nodes =   2623.  Time =   344.95 sec
   Networks are equivalent.  Time =   436.60 sec

The failing case
----------------

``make rtl-equiv-bad`` turns the first XOR2x2_ASAP7_75t_R of the netlist
(_085061_) into XNOR2x2 and runs the check on that copy. It must fail by the
proof, with at least one failing output named. It did, in 280 s::

   abc                not equivalent
   failing output     u_buffer.pin_we[1].d[0]
   failing output     u_buffer.pin_ce[3].d[0]
   failing output     u_buffer.pin_ce[1].d[0]
   failing output     u_buffer.pin_addr[3][6].d[0]
   failing output     u_buffer.pin_addr[1][7].d[0]
   failing output     u_buffer.pin_addr[1][5].d[0]
   failing output     u_buffer.pin_addr[1][3].d[0]
   RTL-EQUIV FAIL 7 compared outputs differ (cec.log)

ABC disproved the miter in 0.1 s. The names come from evaluating the
compared outputs under its counterexample, which also sets the miter output
to 1, as the check requires. The broken gate lies in the bank pin logic of
u_buffer.

The check runs in ``make own-checks`` and therefore in ``make signoff``,
with its failing case. It was not part of S16, which ran at the commit
before it.

What the check does not cover
-----------------------------

- The generic passes of Yosys, as said above. The sign-off's rtl check
  does not trust them, and it is that check which stays open.
- The final netlist. Its equivalence with the synthesized netlist is the
  sign-off's equiv check (6 of 6 items in S15).
- Undefined values of the RTL are compared as 0, which is the choice
  synthesis made. A netlist that chose differently at such a point would
  fail here although it is a legal implementation.

What the rtl failure turned out to be (N5): not a fault of the check, but
registers of the RTL that synthesis removed as constants or merged with
equal ones; with those fixed in the RTL and the synthesis script, the check
passes on the synthesized netlist (N5-B) and on a routed layout (R17).
