========================
Dokoso-TTE design review
========================

Findings R1 to R13 come from the review of the architecture plan before
design work, S1 to S4 from a second review, L1 from the sign-off of the
first layout, L2 from the rtl check of release 1.0, and P1 to P3 from tests at
the ports of release 1.1. The fixes below are part of the
Specification. A bench run is named by its test plusarg (for example
``+test=reasm``), and a sign-off check by its name in the sign-off command.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With tx_ready only registered, a one-cycle drop of tx_ready lets the
       output register load the next beat, so the beat shown is lost and a beat
       is later sent twice. Waiting for the registered copy halves the egress
       rate.
     - serious
     - tx_ready holds the egress register and a two-entry skid buffer in its
       own cycle (about 470 ps for about 300 enables), and only its registered
       copy stalls the pipeline.
     - bench ``backpressure`` and ``random``, sign-off ``slack`` in func mode
   * - R2
     - With back-to-back two-beat packets, a grant to a reassembled packet that
       freezes the realigner either overwrites the packet in its second stage
       or deadlocks.
     - serious
     - Arbitration at the realigner fetch at packet boundaries, from
       registered state. Only the delay line waits, and rx_ready falls when it
       fills.
     - bench ``backpressure`` and ``random``
   * - R3
     - Readout stalled the whole ingress, so two-beat fragments were taken one
       every four cycles instead of two.
     - serious
     - Fragments leave the delay line for the buffer ahead of the arbitration
       point. Link and bank ports are budgeted for intake and readout together,
       with the rotated bank mapping.
     - bench ``workload``, figure fragment_cycles (at most 2.0)
   * - R4
     - A 1,480-byte first fragment has 12 chunks, and its tail was allocated
       about 35 cycles after its context write. An adjacent fragment then
       overwrote its first link and leaked 11 chunks.
     - serious
     - The chunk count follows from the IPv4 total length at the header, so
       that many chunks are reserved and the head and tail are taken at once.
       Inner chunks link to the reserved tail.
     - bench ``reasm`` (multi-chunk fragments in and out of order, free count
       back to 256) and ``timeout``
   * - R5
     - The completing fragment's hole update ends about ten cycles after its
       header, while its beats are still in the delay line, so readout read
       unwritten beats and stale links.
     - serious
     - The chain enters the readout queue when the completing fragment's last
       beat and last link are written, marked by a flag with that beat.
     - bench ``reasm`` (completing fragment the longest)
   * - R6
     - A stall that gates the edge after a way read lets the macro output
       change before it is used, so the held header is compared with the wrong
       row. Context, link and bank reads behave alike.
     - serious
     - Each read is captured in the next cycle by a register that loads only
       for that read, and the stages ahead of the delay line never stall. The
       compare works from registered way data.
     - bench ``backpressure`` (tx_ready drop at every offset around lookup,
       context and readout reads, with register accesses)
   * - R7
     - Ethernet, two VLAN tags, IPv4, UDP and VXLAN at one layer a stage need
       six stages, which costs two cycles of latency margin.
     - moderate
     - Ethernet and both VLAN tags are decoded in one stage from the fixed
       offsets 12, 16 and 20, and the key is ready at cycle 4.
     - bench ``headers`` (two VLAN tags and 40 bytes of IPv4 options at
       constant latency), figure latency_cycles
   * - R8
     - A table write just after a core reset alone was erased by the sweep,
       which reaches row 200 about 200 cycles later.
     - moderate
     - Register accesses are not acknowledged until the sweep has finished.
     - bench ``regs`` and ``resets`` (table write in the first cycle after
       core_rst_n, read back after the sweep)
   * - R9
     - F0 with MF set and 1,001 bytes, then F1 at offset 126, completes with
       F1's data at byte 1,001 instead of 1,008.
     - moderate
     - A fragment with MF set whose payload is empty or not a multiple of 8
       bytes is dropped and counted in FRAG_DROP_BADLEN.
     - bench ``reasm`` (R9 case and its counter)
   * - R10
     - At 200 mW, nine VDD bumps carry about 32 mA each, and a resistor-mesh
       estimate gave 2.9% to 3.2% static drop against the 3% limit.
     - moderate
     - The power is estimated from the first synthesized netlist. M8 and M9
       straps are 2.0 µm at 8 µm pitch or less for each rail (6 µm above
       about 150 mW), each M9 strap under a pad of at least 16 µm is a
       source, and the via stacks use double cuts.
     - sign-off ``ir`` on the workload activity, and the scan shift figure of
       the project's IR analysis
   * - R11
     - tdo changes on the falling edge of tck, so an output delay of 50%
       against the rising edge leaves about −0.1 ns whatever the layout.
     - moderate
     - The output delay is referenced to the falling edge that launches tdo,
       with the reason in the constraints. This leaves 10 ns on chip and
       10 ns to the board, as the integration notes state.
     - sign-off ``slack`` and ``sdc`` in tap mode
   * - R12
     - Where a macro clock arrives late at the top of its 84 µm edge, its
       inputs need about 100 ps of hold, not 50 ps, so three to five delay
       cells on each of about 1,560 inputs.
     - moderate
     - Macro clock pins are balanced on the register tree after clock tree
       synthesis, and the cell plan counts about 7,800 hold cells.
     - sign-off ``slack`` (hold at the fast corner in every mode), cell count
       after routing in the run table
   * - R13
     - The kit's models of three macros OR each write into the stored word and
       the 64 × 256 model is an empty stub, so a March test fails on good
       memories.
     - moderate
     - The project's behavioural models, in which a write replaces the word
       and the testbench can plant a stuck bit.
     - bench ``bist`` and ``bist_stuck``
   * - S1
     - A fragment frame shorter than its IPv4 total length ends before its
       reserved tail is written and linked, so readout would follow an
       unwritten link and the unused reservations would never return.
     - serious
     - The datagram is aborted, or discarded at readout if it has completed.
       On the early eop the last written chunk is linked to the reserved tail
       and the unused reservations return to the free count. A trailer beyond
       the total length is not stored.
     - bench ``reasm`` (second review case 1, free count back to 256)
   * - S2
     - A chunk freed after its last beat but before its link was read can be
       taken and relinked by intake, and readout then follows a wrong pointer.
     - serious
     - A chunk is freed only after its last beat has been read and its link
       has been read and captured, or when it is the datagram's last chunk.
     - bench ``reasm`` (second review case 2)
   * - S3
     - The multiplexer outputs at the macro pins are not observed by scan, and
       the functional read branch is not exercised by the BIST.
     - moderate
     - In test_mode the BIST compare register captures the macro's write-data
       pins and an observe register captures {ce, we, addr} at the pins.
       During the BIST, compare reads also load the functional capture
       register, and both registers are compared.
     - bench ``bist`` and ``bist_stuck``, the project's scan shift simulation
       of the final netlist
   * - S4
     - A fragment with MF clear inside a closed hole sets a second end for its
       datagram, and one with an empty payload closes the open-ended hole
       without data.
     - serious
     - A fragment with MF clear is accepted only inside the open-ended hole and
       with a non-empty payload. In a closed hole it aborts the datagram, and
       with an empty payload it is dropped as a bad length.
     - bench ``reasm`` (second review case 4)
   * - L1
     - test_mode bypassed the reset synchronizers, so in an at-speed capture
       cycle core_rst_n reached the synchronous reset of every core_clk
       register and several clock gate enables. Those registers became port
       registers, seven of them 59.7 ps from the mean against 45.45 ps, and
       the path from core_rst_n to a clock gate enable missed setup by 9.3 ps
       after the ECO (S11, R12).
     - moderate
     - The synchronizers stay in the reset path in every mode. Scan controls
       the resets through the synchronizers' second stage, which is on a
       chain, and the reset ports reach only the first stage.
     - bench ``resets``, the project's scan capture simulation, sign-off
       ``clocks`` and ``slack`` in capture mode
   * - L2
     - Registers that store a value that never varies, or a copy of another
       register, without reset (bits 1:0 of payload starts and strip
       lengths, reserved tx_meta bits, the BIST compare registers of every
       memory wrapper and others: 515 register bits in R16's synthesized
       netlist). Synthesis removed or merged them, so the netlist had no
       register to compare with, and the sign-off's rtl check failed on the
       registers that read them (S16).
     - moderate
     - Constant bits are not stored, and fields are narrowed to what varies.
       Equal registers inside a unit are one register. Copies that a unit
       or a memory wrapper keeps for its own place are kept in synthesis as
       written, from a list that synthesis and the own equivalence check
       read.
     - the project's register audit (``make register-audit``), sign-off
       ``rtl`` on the synthesized netlist (N5-B), ``make rtl-equiv``
   * - P1
     - A datagram whose UDP and tunnel headers continue past its offset-0
       fragment (a 16-byte offset-0 payload ahead of a GENEVE option, or an
       8-byte one ahead of a VXLAN header) left with bytes that lie in no
       payload. Readout took the extra strip inside the first segment only,
       and the offset-0 check compared the frame length, padding and
       trailer included, with the strip.
     - serious
     - Readout carries the rest of the strip into the following segments,
       and a segment that it covers sends no byte. The offset-0 fragment
       must hold 16 bytes of payload. A datagram no longer than its strip
       sends nothing and counts in REASM_DROP_MISS.
     - bench ``reasm`` (split tunnel headers) and the random fragment
       traffic of ``backpressure``, ``resets``, ``tap``, ``bist`` and
       ``random``
   * - P2
     - One-beat fragments back to back overflowed the four-entry header
       queue. A header that found it full was dropped and counted as a bad
       length, and a datagram whose fragments came behind such a burst was
       never sent.
     - serious
     - The intake queues 14 headers, and rx_ready falls while five or more
       wait, which leaves room for the headers of every frame already
       accepted. Only a header of bad length is dropped at the queue. An
       assertion in the RTL fails any run in which a header finds no room,
       and a proof shows that no input sequence makes it fail.
     - bench ``backpressure`` (cut one-beat fragments); ``make
       header-proof``
   * - P3
     - A core reset cleared the BIST pass bit and records in the edge that
       cleared done, while the TAP still saw done for two tck edges, so a
       capture of MBIST_STATUS could read DONE 1 and PASS 0 on good
       memories.
     - moderate
     - The pass bit and a copy of each record load only in the cycle after
       done is set and are kept through a core reset or a new start.
     - bench ``bist`` (status across a core reset)
