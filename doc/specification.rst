.. |LAT| replace:: 15

========================
Dokoso-TTE specification
========================

Design
======

Dokoso-TTE terminates VXLAN and GENEVE tunnels for one 200GbE receive slice.
Packets arrive from the MAC as a 256-bit stream of 32-byte beats. The outer
Ethernet, VLAN, IPv4, UDP and tunnel headers are parsed within a header window,
the outer destination and VNI are looked up in a two-way termination table of
512 entries, and a terminated packet leaves towards the classifier without its
outer headers. Outer IPv4 fragments addressed to one of eight local tunnel
endpoints are reassembled in a 32 KiB buffer first and then leave through the
same realigner as unfragmented packets.

The block is one flat level, ``tte``, built in ASAP7 with core_clk at 1.1 GHz
(909 ps). It contains about 91,000 cells after synthesis and 12 SRAM macros.
The parameter ``HDR_BEATS`` sets the header window depth in beats (default 5,
legal 3 to 5). It sets the deepest header stack that can be terminated, not
the rate.

The RTL is frozen from commit 4476133. A later change to it needs a reason
from a sign-off report, a review finding or a failing test, and the commit
that makes the change names that reason.

The ports, the register map and the handshakes are given in the Interface
document. The TAP instructions and the BIST records are given in the BIST
register map.

.. table:: Performance

   ===========================  ================================================  ===============
   figure                       requirement                                       bench figure
   ===========================  ================================================  ===============
   unfragmented packet latency  constant, at most 18 core_clk cycles              latency_cycles
   header rate                  one 64-byte packet every two cycles, sustained    header_cycles
   fragment rate                one fragment every two cycles while readout runs  fragment_cycles
   memory BIST length           fewer than 30,000 core_clk cycles                 bist_cycles
   ===========================  ================================================  ===============

Packet processing
=================

Parse
-----

All outer fields are big-endian on the wire. The Ethernet type is at bytes 12
and 13. A type of 0x8100 or 0x88A8 is a VLAN tag, and the next type is then
read at bytes 16 and 17. A second tag is handled in the same way, with the next
type at bytes 20 and 21, so the L2 header is 14, 18 or 22 bytes long. A third
tag (a TPID at bytes 20 and 21) makes the packet NOT_TUNNEL.

The outer header is IPv4 when the type is 0x0800, the version is 4 and IHL is
at least 5. The IPv4 header is IHL × 4 bytes (20 to 60). Checksums are not
checked. A packet with MF set or a non-zero fragment offset is a fragment and
is handled as described under Reassembly. It is not decapsulated directly.

An unfragmented packet must carry UDP (protocol 17). The UDP destination port
selects the tunnel:

* Port 4789 is VXLAN. The header is 8 bytes, the I flag (bit 3 of byte 0,
  0x08) must be set, and the VNI is bytes 4 to 6.
* Port 6081 is GENEVE. The version (bits 7:6 of byte 0) must be 0, and the
  protocol type (bytes 2 and 3) must be 0x6558. The option length is
  (byte 0 & 0x3F) × 4 bytes, the header is 8 bytes plus the options, and the
  VNI is bytes 4 to 6.
* Any other port makes the packet NOT_TUNNEL.

The strip length is the L2 length plus IHL × 4 plus 8 (UDP) plus the tunnel
header length. A strip longer than the header window (HDR_BEATS × 32 bytes)
gives TOO_DEEP. A packet whose length is not greater than the strip contains no
inner frame and is NOT_TUNNEL. The remaining tunnel packets are looked up.

The checks are applied in the following order, and the first that fails sets
the status:

#. Not IPv4, or a third VLAN tag, gives NOT_TUNNEL.
#. A fragment goes to the fragment path.
#. A protocol other than UDP gives NOT_TUNNEL.
#. A wrong port, a clear I flag, a GENEVE version other than 0 or a GENEVE
   protocol type other than 0x6558 gives NOT_TUNNEL.
#. A strip longer than the window gives TOO_DEEP.
#. A packet length not greater than the strip gives NOT_TUNNEL.
#. The packet is looked up.

A field that lies beyond the packet's last valid byte reads as zero, which then
fails one of the checks. The fields that decide the status lie inside the
window.

With HDR_BEATS at 5 the window is 160 bytes. The deepest VXLAN stack (two tags,
60 bytes of IPv4 header) is 22 + 60 + 8 + 8 = 98 bytes and always fits. GENEVE
options fit up to 60 bytes under that stack, and up to 108 bytes under a plain
Ethernet and 20-byte IPv4 header. With HDR_BEATS at 3 (96 bytes) the deepest
VXLAN stack would be TOO_DEEP.

Lookup
------

The lookup key is 7 bytes, the outer destination address (4 bytes) followed by
the VNI (3 bytes), both in wire order. The hash is the CRC-32 of IEEE 802.3 as
zlib computes it (reflected, polynomial 0xEDB88320, initial value and final XOR
0xFFFFFFFF) over these 7 bytes, with the first wire byte taken first. Bits 7:0
of the hash are the row index in both termination ways.

.. table:: Termination entry (64 bits)

   =====  ===============================
   bits   field
   =====  ===============================
   63     valid
   62     tunnel type (0 VXLAN, 1 GENEVE)
   61:30  outer destination IPv4 address
   29:6   VNI
   5:0    tag, returned in tx_meta
   =====  ===============================

The destination and the VNI are held as numbers with the first wire byte in
the most significant bits (10.0.0.1 is 0x0A000001 in bits 61:30).

A way hits when its entry is valid and its type, destination and VNI equal the
packet's. Way 0 is checked first and wins when both ways hit. The entry number
is {way, index} (9 bits). A hit gives TERMINATED, and a miss gives LOOKUP_MISS.

Output of unfragmented packets
------------------------------

A terminated packet loses its outer headers up to the strip length and leaves
as the inner Ethernet frame, together with any outer trailer. Any other packet
passes unchanged. The status, tunnel type, entry and tag travel in tx_meta with
the first beat. The output bytes and tx_meta are given in the Interface
document.

Pipeline and latency
====================

An unfragmented packet passes through a fixed pipeline. The parse walker has
five stages, S0 to S4, and each stage takes the next beat of the packet, so a
packet moves one stage with each of its beats and one stage a cycle once it
has ended. The header stages and the lookup never stall. Meanwhile the beats
wait in the delay line, which holds 16 beats. A packet leaves the delay line
when its decision has reached the decision queue, and a terminated packet is
read from its first payload beat, which frees the header beats in front of it
at once. HDR_BEATS sets only the limit of the strip check, so the pipeline is
the same for HDR_BEATS 3, 4 and 5.

.. table:: Pipeline from rx to tx (core_clk edges after the first beat is accepted)

   ======  ===========================================================
   edge    step
   ======  ===========================================================
   0       first beat registered at the rx port
   1       beat written to the delay line, S0 decodes Ethernet and both
           VLAN tags
   2       S1, IPv4 header
   3       S2, UDP port, tunnel bytes and local address match
   4       S3, tunnel checks, strip length and lookup key
   5       S4, status and frame length, CRC index registered in the same
           cycle, both termination ways read in cycle 5
   6, 7    way data captured by the wrapper at edge 7
   8       compare and decision
   9       decision queue
   10, 11  realigner fetch of the first and second piece
   12      rotate in 8-byte steps
   13      byte rotate, merge and realigner output
   14      tx register
   ======  ===========================================================

S0 decodes Ethernet and both VLAN tags at once, because their type fields lie
at the fixed offsets 12, 16 and 20. S4 takes the fifth beat only for the frame
length. The realigner holds the first piece of every packet for one cycle, also
when it is a whole beat or the only piece, so the first beat leaves at edge 14
whatever the strip length.

The latency LAT is |LAT| core_clk cycles. It is counted from the edge at which
the first beat is accepted (rx_valid and rx_ready high) to the edge at which the
first output beat can be taken (tx_valid and tx_sop registered at edge 14 and
sampled with tx_ready at edge 15). All unfragmented packets have this latency,
whatever their header stack and status, under these conditions:

* tx_ready has been high while the packet passed,
* no reassembled packet was being sent,
* the reassembly intake did not hold the delay line, and
* the packet's beats arrived in consecutive cycles.

A two-beat packet can be accepted every two cycles. rx_ready falls only in
these cases:

* the delay line holds more than 13 beats, because tx_ready is low, because a
  reassembled packet holds the realigner, or because the reassembly intake
  cannot take a fragment beat (fb_ready low),
* the cycle after a cycle in which the reassembly intake held a fragment beat,
  so that each held cycle is taken back at the input and the delay line returns
  to its normal depth,
* five or more fragment headers wait in the reassembly intake, from the next
  cycle until fewer than five wait,
* the initialization sweep after a core reset has not finished,
* the memory BIST owns the macros (MBIST_CTRL start set), and
* core reset.

Only the delay line, the realigner and the egress register wait. tx_ready
enables the egress register in the cycle in which it arrives. The realigner
advances on a registered signal that is high while the egress register and its
two-entry skid buffer hold at most two beats, and the skid buffer takes the
beat that is already on its way. The read data of each macro is captured in
the cycle after its read by a register that loads only for that read.

Reassembly
==========

Fragment path
-------------

A fragment is reassembled when its protocol is 17 and its outer destination
equals LOCAL_IP[i] with LOCAL_VALID[i] set. When several entries match, the
lowest i is used. Other fragments pass unchanged with status FRAG_PASS.

The fragment offset o (13 bits) and the extent are counted in 8-byte units. The
payload length p is the IPv4 total length less IHL × 4, and a total length
below IHL × 4 counts as p = 0. A fragment covers the units o to
e = o + ⌈p / 8⌉ − 1 of its datagram.

A datagram is identified by its outer source address, its identification and
the local index i (51 bits). The context slot is bits 5:0 of the CRC-32 (as for
the lookup) over 7 bytes: the source address (4 bytes), the identification (2
bytes), both in wire order, and i (1 byte).

Fragment processing
-------------------

Fragment headers reach the reassembly intake from the lookup, which never
stalls, one a cycle at most, and are served one every two cycles. The intake
queues up to 14 headers. rx_ready falls while five or more wait, and the
headers of the at most ten frames already accepted by then still find room, so
no header is lost for lack of room. A header of bad length (check 1) can be
dropped as it arrives, and no other header is dropped at the queue.

The context table has 64 slots. A new context starts with one open-ended hole,
units 0 to 8191. Each fragment on the reassembly path is checked in this order:

#. With MF set, a payload that is empty or not a multiple of 8 bytes drops the
   fragment as a bad length. With MF clear, an empty payload does the same.
#. A slot that is valid with another key, or that is still being released
   after an abort or a timeout, drops the fragment as a collision.
#. A free slot receives a new context.
#. The fragment must lie inside one hole (first ≤ o and e ≤ last). Otherwise it
   is dropped as an overlap. This covers duplicates, partial overlaps and
   fragments beyond the end that an earlier last fragment has set.
#. A fragment with MF clear in a hole that is not the open-ended one aborts the
   datagram.
#. A datagram length o × 8 + p above MAX_DGRAM aborts the datagram, whatever
   MF is.
#. The hole is split. A fragment with MF set leaves [first, o − 1] when
   o > first and [e + 1, last] when e < last. A fragment with MF clear leaves
   [first, o − 1] only, when o > first. More than four holes abort the datagram.
#. The fragment needs n = ⌈(payload_start + p) / 128⌉ chunks, where
   payload_start is the L2 length plus IHL × 4. Fewer than n unreserved chunks
   abort the datagram.
#. The fragment is accepted and counted in FRAG_RX. A fragment at offset 0 also
   records its termination result (hit and entry) in the context, and its
   extra strip (8 bytes plus the tunnel header), tunnel type and tag are kept
   for readout.
#. When no hole is left, the datagram completes and its context is freed.

Aborting a datagram releases its context, and the fragment that caused the
abort is not stored. The slot stays busy until the release has freed the
datagram's stored chunks, and a fragment of any key that falls in the slot
meanwhile is dropped as a collision. A fragment that arrives after the release
has finished opens a new context. A first fragment that aborts (oversize or
no chunks), or is dropped as an overlap, on a free slot creates no context, so
the slot stays free and no release reads its row.

A fragment that arrives after its datagram has completed, such as a late
duplicate, opens a new context as well. It is counted in FRAG_RX, and the
context ends by a timeout or an abort.

The UDP and tunnel headers of a datagram begin in its offset-0 fragment, and
GENEVE options and the inner frame can continue into later fragments. The
offset-0 fragment is checked as an unfragmented packet is (port, I flag,
GENEVE version and protocol type, strip within the window), except that its
payload must hold the UDP header and the first 8 bytes of the tunnel header
(p ≥ 16) in place of a frame longer than the strip. The frame length, which
can include padding or a trailer, is not compared with the strip. The key of
the fragment is looked up, and a fragment that fails these checks records
hit = 0.

Drops and aborts
----------------

.. table:: Causes and counters

   ================  =========================================  ===============================  ===================
   cause             condition                                  result                           counter
   ================  =========================================  ===============================  ===================
   bad length        check 1                                    fragment dropped                 FRAG_DROP_BADLEN
   collision         check 2                                    fragment dropped                 FRAG_DROP_COLLISION
   overlap           check 4                                    fragment dropped                 FRAG_DROP_OVERLAP
   closed hole       check 5                                    datagram aborted                 REASM_ABORT
   oversize          check 6                                    datagram aborted                 REASM_ABORT
   fifth hole        check 7                                    datagram aborted                 REASM_ABORT
   no chunks         check 8                                    datagram aborted                 REASM_ABORT
   truncation        frame ends before payload_start + p bytes  datagram aborted, or discarded   REASM_ABORT
                                                                at readout when complete
   timeout           context age reaches TIMEOUT                datagram released                REASM_TIMEOUT
   termination miss  offset-0 fragment recorded hit = 0         completed datagram discarded at  REASM_DROP_MISS
                                                                readout
   no inner frame    datagram length at most 8 bytes plus the   completed datagram discarded at  REASM_DROP_MISS
                     tunnel header                              readout, no byte sent
   ================  =========================================  ===============================  ===================

A fragment frame that ends before payload_start + p bytes is truncated. The
truncation is found when the fragment's last beat reaches the buffer. If the
datagram is still open it is aborted then. If it has already completed, it is
discarded at readout. This includes a datagram that a later fragment completed
at its header before the truncated fragment's last beat arrived, so the
truncation must mark that pending completion and not only the context of its
own fragment, which may already hold a new datagram. Either way the datagram is
not sent and is counted once in REASM_ABORT, not in REASM_DONE or
REASM_DROP_MISS. On the early eop, the last chunk written is linked to the
fragment's reserved tail chunk and its unused reservations return to the free
count, so that the chain can still be walked and all its chunks are freed.
Bytes beyond the total length (a trailer) are not stored.

Context word
------------

The valid bit, busy bit and age of each slot are flip-flops. The rest of a
context is one 256-bit word of the 64 × 256 macro.

.. table:: Context word

   ==================================================================  ====
   field                                                               bits
   ==================================================================  ====
   key (outer source, identification, local index)                     51
   four holes, first and last in 8-byte units (13 bits each)           104
   per hole, tail chunk of the data to its left and head chunk of the  64
   data to its right
   head chunk of the datagram and tail chunk of the last piece         16
   termination result of the offset-0 fragment (hit, entry)            10
   spare                                                               11
   ==================================================================  ====

The context is read at even cycles and written at odd cycles, which gives one
fragment every two cycles. The read data is registered, the hole update takes
one cycle, and the result is written back in the following odd cycle. The next
fragment has read its word by then, so when it falls in the same slot the
whole updated word is forwarded to it in place of the read data, also when the
update has just created the context. Fragments are therefore processed as if
one at a time in arrival order.

Three kinds of operation share the even cycles, in this order of priority: the
check that follows a truncated fragment, the next fragment header, and a
scrubber operation (an expiry check or the read of a released context). A
scrubber operation that has waited 16 even cycles goes ahead of a fragment
header while fewer than three headers are queued. The forwarding serves all
three kinds. The scrubber reads the word of a released context only after the
update that released it has been written back.

Chunks and links
----------------

The buffer holds 256 chunks of 128 bytes (four beats). Chunk c is row c of
every bank, and beat k of chunk c is in bank (k + c) mod 4, so that a stream of
beats visits the banks in turn and short fragments do not all start in one
bank. Each bank is a pair of 256 × 128 macros, the low half holding bits 127:0
of the beat. Every bank access is registered beside its bank before it
reaches the macros, so read data returns three cycles after the grant. Writes
pass the same register and keep their order with reads.

Each fragment is stored as received from the start of a fresh chunk, up to
payload_start + p bytes. The outer destination MAC of its first beat is
replaced by a descriptor that carries the payload start and payload length,
which readout uses to strip the fragment's header.

Free chunks are a 256-bit bitmap in flip-flops with a free count. When a
fragment is accepted, its n chunks are reserved and its head and tail chunks
are taken at once (find-first and find-last), so the context write holds real
pointers and a fragment cannot run out of chunks midway. Inner chunks are taken
as the beats arrive, each linked from the one before, and the last inner chunk
is linked to the reserved tail. Head and tail chunks are taken in the even
cycle of the hole update and inner chunks only in odd cycles, so the two never
take the same chunk. A 1,480-byte fragment behind a 14-byte L2 and a
20-byte IPv4 header (payload_start 34) needs 12 chunks, for example.

The link memory (256 × 32) holds one next-chunk pointer for each chunk. When a
fragment lands next to a piece already stored, its tail is linked to its
successor in offset order through the hole's tail and head pointers, which
needs at most two link writes at one header. Link writes from intake pass
through a write queue of four entries.

.. table:: Memory port load at full rate

   ==========================  =======================================================================
   memory port                 load
   ==========================  =======================================================================
   context (64 × 256)          one read and one write a fragment, 100% at one fragment every two
                               cycles, truncation checks and scrubber in the remaining even cycles
   termination (2 × 256 × 64)  one read a header, at most 50%, register access and sweep in idle slots
   link (256 × 32)             intake F − 1 links for a datagram of F fragments plus one for each
                               inner chunk, readout one read a chunk, together 100% at one two-beat
                               fragment every two cycles and about 54% at line rate
   each buffer bank            intake and readout together average one access a cycle with the
                               rotated mapping
   ==========================  =======================================================================

Completion and readout
----------------------

A datagram completes when its last fragment has arrived and no hole is left.
Its chain enters the readout queue when the completing fragment's last beat and
last link have been written. A flag that travels with that beat marks the
moment. Every earlier accepted fragment of the datagram has written its beats
and links by then, because intake stores fragments in arrival order. Datagrams
leave in completion order.

Readout walks the chain from the datagram's head chunk and sends each fragment
to the realigner as one segment with its header stripped. The datagram's
first 8 bytes plus the tunnel header (the extra strip of the offset-0
fragment) are stripped as well, from as many segments as they span, and a
segment that they cover entirely sends no byte. The packet's bytes and
tx_meta are given in the Interface document. A completed datagram whose
offset-0 fragment recorded hit = 0, or that is marked for discard, is
discarded when readout takes it from the queue. Any other datagram is counted
when readout has read its last beat, in REASM_DONE, or in REASM_DROP_MISS if
the strip covered all its bytes (no inner frame), in which case no byte
of it is sent.

A chunk is freed after its last beat has been read and its link has been read
and captured, or when it is the datagram's last chunk. A chunk that is freed
earlier could be taken and relinked by intake before readout follows its link.

Timeout and release
-------------------

Each context records the tick at which it was created, from one free-running
counter of 256 core_clk cycles. The scrubber compares the ages with TIMEOUT one
slot a cycle, and a datagram whose age has reached TIMEOUT is released and
counted in REASM_TIMEOUT. TIMEOUT = 0 disables the timeout. The release
therefore takes place between (TIMEOUT − 1) × 256 and TIMEOUT × 256 cycles
after the context was created, plus up to 64 cycles for the scan, plus the time
needed to free its chunks. When the scrubber is still busy with another slot as
the scan reaches an expired context, that context waits for the next scan of 64
cycles. At the reset value of 4096 ticks the release comes after about 0.95 ms.

When a fragment completes its datagram in the cycle in which the age reaches
TIMEOUT, the completion wins and the timeout is ignored. A fragment that is
accepted before the expiry without completing the datagram stays, and the
release waits for its beats.

The scrubber frees the pieces of a timed-out or aborted datagram by walking
their chains in idle link cycles. It starts on a datagram only after every
fragment accepted into it has written its last beat and last link. The walk
takes the pieces from the context word, each from its head chunk to the left
tail of the hole that follows it or to the last tail, and never follows the link of a
piece's end chunk, which is stale. The context row is therefore kept, and the
slot busy, until the walk has freed the last chunk.

Output order
------------

Pass-through packets leave in their order of arrival, and reassembled packets
leave in their order of completion. The two streams are not ordered against
each other. They meet at the realigner fetch, where the arbiter grants at packet
boundaries from registered state, and a granted packet is sent whole. The
grant alternates between the streams. After a delay-line packet a waiting
reassembled packet goes first, and after a reassembled packet the delay line
goes first, so a pass-through packet waits for at most one reassembled packet.
When no pass-through beat is at the head of the delay line at the boundary
after a reassembled packet, the arbiter leaves that cycle idle and offers the
next grant to the reassembled stream.

A pass-through packet at the head of the delay line waits while a reassembled
packet is sent, and its latency is then longer than LAT. The delay line has one
head, so the packets queued behind the waiting packet wait as well. Fragments
leave the delay line for the buffer at its head, ahead of the arbitration
point, so intake continues while a reassembled packet is sent only as long as no
pass-through packet is waiting at the head. The fragments queued behind a
waiting pass-through packet are held with it, and rx_ready falls when the delay
line fills.

Resets
======

The three resets are active low, one for each clock domain. Internal flip-flops
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
Each raw reset passes through a two-flop synchronizer (``tte_sync``) of its own
domain and becomes the active-high internal ``core_reset`` or ``reg_reset``.
The synchronizers stay in the reset path in test_mode too. Their flip-flops
are on the scan chains, so scan controls every reset through the second
stage, and in an at-speed capture cycle the reset ports reach only the
first stage. The TAP is the
exception, because IEEE 1149.1 requires trst_n to act without tck. Its
flip-flops use asynchronous reset cells and are not in the scan chains.
The release of trst_n must settle within one tck period. While trst_n is
low the TAP stays in Test-Logic-Reset, where the falling-edge tdo register
loads its own reset value, so a release that comes after the next falling
edge leaves tdo unchanged.

.. table:: Reset lengths

   ==========  ===================  ==================
   reset       minimum low time     clock during reset
   ==========  ===================  ==================
   core_rst_n  8 core_clk cycles    core_clk must run
   reg_rst_n   8 reg_clk cycles     reg_clk must run
   trst_n      1 tck cycle (20 ns)  tck may be stopped
   ==========  ===================  ==================

Eight cycles cover the two synchronizer stages and keep the internal reset high
for at least six edges, which is more than any stage needs. A synchronous
reset is part of the enable of every flip-flop that it clears, so the clock
gates that synthesis infers are open while core_reset is high.
The resets may be asserted and released in any order and combination. Each
then has the effect that it has alone.

Core reset
----------

A core reset loses all packets in flight. An egress beat that was shown but
not taken is withdrawn, and tx_valid falls during the reset. All contexts,
chunks, counters and configuration registers return to their reset values. The
BIST engine stops and its done flag clears. The pass bit and the records of
the last finished run are kept, and MBIST_STATUS reads all zero once the TAP
has seen done fall. If MBIST_CTRL start is still set when the reset ends, the
BIST begins again from the start, so start must be cleared before the core
reset that precedes traffic.

After the reset ends, the initialization sweep writes zero to all rows of both
termination ways and of the link memory, one row a cycle, which takes 256
cycles and a few more to finish. rx_ready stays low and register accesses are
not acknowledged until the sweep has finished (INIT_DONE set), so that no write
lands in a row that the sweep has yet to clear. A register access that is
pending on the register side is held and served after the sweep. If MBIST_CTRL
start is set when the reset ends, the BIST owns the macros from then on, so the
sweep clears nothing, although INIT_DONE is still set after it.

A core reset can start while the core side is serving a register access, after
it has seen the request and before the register side has seen the acknowledge.
The access is then either completed before the reset or lost. The register side
still waits for the acknowledge and the access is served after the sweep, so a
write can be applied twice. Every register write is idempotent, but the
reset clears the registers, so a replayed write finds the others at their reset
values. In particular a TABLE write that is replayed after a core reset stores
0 in bits 63:32, because TBL_WDATA_HI has been cleared. TBL_WDATA_HI and the
TABLE write must then be repeated. A read that is acknowledged across a core
reset can return stale data.

Register reset
--------------

A register reset returns the register-side handshake to idle and holds reg_ack
low. An access in progress is abandoned on the register side, and a write that
the core has already performed stays. The core-side configuration is not
affected. reg_req is sampled from the first reg_clk edge after reg_reset falls.
The register side forwards a new request only after it has seen the core-side
acknowledge low.

TAP reset
---------

trst_n puts the TAP in Test-Logic-Reset. In that state, whether it is reached
through trst_n or through tms, IDCODE is loaded into the instruction register
and MBIST_CTRL is cleared. Clearing start stops a running BIST. The engine
returns to idle and keeps its done flag until the next start, and its pass
bit and records until a later run sets done.
Traffic is not affected.

Clocking and modes
==================

Clocks
------

.. table:: Clocks

   ========  ========  ================================  ============
   clock     period    domain                            source
   ========  ========  ================================  ============
   core_clk  0.909 ns  datapath, reassembly, registers,  south centre
                       BIST engine, macros
   reg_clk   4.0 ns    register port handshake           south edge
   tck       20 ns     TAP and its data registers        south edge
   ========  ========  ================================  ============

The three clocks are asynchronous to each other. Setup uncertainty is 27 ps
and hold uncertainty 8 ps in all modes.

Modes
-----

Each mode is timed with separate constraints, and the case analysis holds the
named controls. BIST select is the register ``run_q`` in ``u_mbist``, whose
output net is ``bist_run``.

.. table:: Modes and case analysis

   =======  ========  =========================  ===  =====================================  ===============================
   mode     core_clk  reg_clk                    tck  held by case analysis                  timed
   =======  ========  =========================  ===  =====================================  ===============================
   func     0.909     4.0                        20   test_mode 0, scan_en 0, trst_n 0,      mission paths
                                                      BIST select 0
   shift    10        10, same edge as core_clk  20   test_mode 1, trst_n 0                  scan_en free, chains through
                                                                                             lockup latches
   capture  0.909     4.0                        20   test_mode 1, scan_en 0, trst_n 0       at-speed launch and capture
   bist     0.909     4.0                        20   test_mode 0, scan_en 0, BIST select 1  march engine to every macro
   tap      0.909     4.0                        20   test_mode 0, scan_en 0                 TAP, its data registers and the
                                                                                             TAP to core handshake
   =======  ========  =========================  ===  =====================================  ===============================

Periods are in ns. test_mode and scan_en are static in mission mode.

Clock-domain crossings
----------------------

All crossings go through ``tte_sync`` (two flip-flops without reset, stages
``stage1_q`` and ``stage2_q``).

.. table:: Crossings

   =========================  ===================  ==========================================================
   signal                     direction            scheme
   =========================  ===================  ==========================================================
   register request           reg_clk to core_clk  request synchronized, write flag, address and data held
                                                   stable while the request is high
   register acknowledge       core_clk to reg_clk  acknowledge synchronized, read data held stable while it
                                                   is high
   MBIST_CTRL start and mask  tck to core_clk      start and mask synchronized together, mask used as it
                                                   arrives and static while start is set
   BIST done                  core_clk to tck      done synchronized, pass bit and records loaded only in the
                                                   core_clk cycle after done is set and kept through a core
                                                   reset or a new start, captured only while the
                                                   synchronized done is set
   core_rst_n, reg_rst_n      raw port to domain   two-flop synchronizer, in every mode
   trst_n                     raw port to TAP      asynchronous reset of the TAP flip-flops
   =========================  ===================  ==========================================================

Clock gating
------------

Synthesis infers the clock gates, one ICGx1_ASAP7_75t_R cell for each enable
that several flip-flops share, and their test enable is joined to scan_en. No
stall reaches a pipeline stage through a clock gate, because the stages ahead
of the delay line never stall.

Port budgets
------------

Port budgets are counted from the mean clock arrival at the port registers.
Each port is registered directly at its edge, so a port path is one flip-flop
and a short wire.

.. table:: Port budgets

   ==========================  ===================  =================================
   ports                       outside the block    left on chip
   ==========================  ===================  =================================
   rx_* inputs, rx_ready       360 ps               909 − 360 − 27 = 522 ps
   tx_* outputs, tx_ready      410 ps               909 − 410 − 27 = 472 ps
   reg_*                       50% of 4.0 ns        2.0 ns less uncertainty
   tms, tdi                    50% of 20 ns         10 ns less uncertainty
   tdo                         referenced to the    10 ns on chip, 10 ns to the board
                               falling edge of tck
   test_mode, scan_en, scan_*  50% of the period    the other half of the period
   ==========================  ===================  =================================

tx_ready is the one port that feeds more than a register. It enables the egress
register and the skid buffer in the cycle in which it arrives, about 300
register enables in the 472 ps left on chip. tdo changes on the falling edge of
tck, and an output delay of 50% against the rising edge would leave about −0.1
ns whatever the layout. Its output delay is therefore referenced to the falling
edge that launches it.

Floorplan
=========

Outline
-------

The outline is a limit of this specification and was fixed at RTL freeze.
The die is 336.96 × 170.64 µm (57,498.9 µm²) and must not exceed 57,500 µm².
It holds a core of 332.64 × 166.32 µm with a margin of 2.16 µm on every side
for the pins. Data flows from west to east.

The core is a 2:1 rectangle sized so that the synthesized cells, scan
flip-flops included, and the macros fill 54% of it. The netlist of the frozen
RTL has 14,925 µm² of cells when every flip-flop is counted at the size of its
scan cell (run P8), and the macros take 14,548 µm².

.. table:: Macro area

   ===============  =====  ============  ==========
   macro            count  size (µm)     area (µm²)
   ===============  =====  ============  ==========
   fakeram_256x128  8      16.72 × 84.0  11,236
   fakeram_256x64   2      16.72 × 42.0  1,404
   fakeram7_64x256  1      33.25 × 46.8  1,556
   fakeram7_256x32  1      8.36 × 42.0   351
   total            12                   14,548
   ===============  =====  ============  ==========

The core area is (14,925 + 14,548) / 0.54 = 54,580 µm². A 2:1 rectangle of
that area is 2h × h with h = √(54,580 / 2) = 165.2 µm. The height is rounded
up to 166.32 µm, a whole multiple of 2.16 µm (8 rows and 45 M4 tracks), so the
core is 332.64 × 166.32 µm (55,324.7 µm²) and the cells and macros fill 53.3%
of it at the start.

.. table:: Planned and measured size

   ===============================  ==============  ===============================  =========
   figure                           first estimate  measured                         run
   ===============================  ==============  ===============================  =========
   cells after synthesis            43,100          97,460                           R24
   sequential cells                                 25,413                           R24
   hold cells                       about 7,800     3,510                            R24
   cells in the final netlist,      about 50,000    108,017                          R24
   without fill and taps
   cell area at the floorplan,      7,200 µm²       14,925 µm²                       P8
   scan cells counted
   cell area in the final layout,                   18,187 µm²                       R24
   taps counted
   core                             284 × 142 µm    332.64 × 166.32 µm               R24
   utilization                      54%             53.3% at the floorplan, 56%      P8, R24
                                                    after placement, 59% final
   ===============================  ==============  ===============================  =========

The reasons for the growth are given under Cell budget.

Macro placement
---------------

All 12 macros stand along the north edge, flush with it. The buffer row holds
the four banks, each a pair of 256 × 128 macros facing a shared pin channel,
with the low half mirrored. The two termination ways are stacked in the
north-west column with their pins facing west to the lookup logic. The
context and link macros are stacked in the north-east corner with their pins
facing the reassembly logic beside them. Stacked macros stand one halo pair
(2.16 µm) apart, so the columns are 42 + 2.16 + 42 = 86.16 µm and
46.8 + 2.16 + 42 = 90.96 µm tall. Abutted ways break the M4 spacing rule,
because the lowest output pin of a way lies 48 nm above its bottom edge
(run R9).
The macros take 16.72 + 8 × 16.72 + 33.25 = 184 µm of the 332.64 µm north
edge. The remaining 149 µm hold four gaps of 2.16 µm between back-to-back
macros and six pin channels of 23.4 µm each (the lookup channel, the four bank
channels and the context channel), with the lookup and reassembly logic beside
the end columns.

The buffer macros are 84 µm tall, so 166.32 − 84 = 82.32 µm remain below the
row, and about 81.2 µm after the halo under the row. This band holds the 256-bit
datapath. Write data leaves the delay line once and runs east under the buffer
row, and each bank takes it up its channel. Read data comes down each channel
onto a registered bus that runs east to the realigner. The halos and channel
widths are derived in the floorplan document.

Pins
----

.. table:: Pins by edge

   =====  ==============================================================  ====  =======
   edge   ports                                                           pins  pitch
   =====  ==============================================================  ====  =======
   west   rx_valid, rx_sop, rx_eop, rx_bytes, rx_data, rx_ready           265   0.54 µm
   east   tx_valid, tx_sop, tx_eop, tx_bytes, tx_data, tx_meta, tx_ready  289   0.49 µm
   south  register port (81), TAP (5), test and scan (18),                106   2.7 µm
          core_clk and core_rst_n (2)
   =====  ==============================================================  ====  =======

The register port is placed in the west part of the south edge, core_clk,
core_rst_n and the scan ports in the centre, and the TAP in the east part.

Power grid and bumps
--------------------

Signals use M1 to M7, and power uses M8 and M9 besides the M1 rails and the
straps over the macros. The power is estimated from the first synthesized
netlist and the grid is sized from that figure. At the typical corner the
estimate lies between about 65 and 200 mW, a density of 65 / 0.0553 = 1.2 to
200 / 0.0553 = 3.6 W/mm² over the 0.0553 mm² core. The macros add 27 mW
(8 × 2.5 + 2 × 1.5 + 3.0 + 1.0).

Bumps are modelled at a 50 µm pitch over the block, VDD and VSS alternating.
The 336.96 × 170.64 µm die holds a 7 × 3 array, 11 bumps for VDD and 10 for
VSS. At 200 mW and 0.7 V each VDD bump carries 286 mA / 11 = 26 mA. The static
drop limit is 3% of the supply on each rail (21 mV at 0.7 V).

M8 and M9 carry 2.0 µm straps at a pitch of 8 µm or less for each rail, or
6 µm or less if the estimate is above about 150 mW. A bump pad of at least
16 µm then covers at least two M9 straps of its rail, and each M9 strap under a
pad is a source point for the IR analysis. The via stacks to the rails use
double cuts.

Clock tree and hold
-------------------

The core_clk tree starts from the south centre. The macro clock pins are joined
to the register tree after clock tree synthesis. Macro inputs need 50 ps of
hold at every corner, and about 100 ps where a macro clock arrives late at the
top of its 84 µm edge.

.. table:: Macro inputs

   ===============  =====  ==============================  =====
   macro            count  inputs (address, ce, we, data)  total
   ===============  =====  ==============================  =====
   fakeram_256x128  8      8 + 2 + 128 = 138               1,104
   fakeram_256x64   2      8 + 2 + 64 = 74                 148
   fakeram7_64x256  1      6 + 2 + 256 = 264               264
   fakeram7_256x32  1      8 + 2 + 32 = 42                 42
   total                                                   1,558
   ===============  =====  ==============================  =====

Three to five delay cells on each of the about 1,560 macro inputs give up to
about 7,800 hold cells after routing.

Cell budget
-----------

The first estimate was 43,100 cells at synthesis, to which about 7,800 hold
cells and the clock tree would add, about 50,000 instances in all. It
expected HDR_BEATS to move the total by about 3,000 cells a beat and set it,
within 3 to 5, to the value whose count lies nearest 50,000. Synthesis gave
86,103, 85,275 and 85,185 cells for 3, 4 and 5 (run S1), because the parse
walker keeps one header record a stage whatever the window, so HDR_BEATS is 5.
The locked ceiling is 100,000 cells.

The block has about twice the estimated cells (table Planned and measured
size under Outline), because its queues are built of flip-flops. The delay
line holds 16 beats of 263 bits (data, eop and length). The fragment path
queues 14 headers, four beats and 16 decisions, readout keeps five beats
ahead of the realigner, and the scrubber keeps a creation tick for each of the
64 contexts. These stores hold 11,625 flip-flops, 46% of the total. Every
stored bit is a scan flip-flop of 0.36 µm² with its share of a read
multiplexer, and the sequential cells take 9,267 µm², 51% of the cell area of
the final layout (R24).

.. table:: Flip-flops by unit (final netlist of R24)

   ==================  ==========  =================================================
   unit                flip-flops  largest stores
   ==================  ==========  =================================================
   u_frag              6,880       decision queue 2,000, header queue 1,910, beat
                                   queue 1,052
   u_ingress           5,281       delay line 4,208, decision entries 480
   u_buffer            2,751       wrappers' read and compare registers 2,048, bank
                                   write data 256
   u_readout           2,459       output queue 1,431
   u_scrub             1,407       creation ticks 1,024
   u_realign           1,198       four beat stages 1,024
   u_regs              998         counters 480, LOCAL_IP 256
   u_parse             985         header bytes of S0 and S1 328
   u_lookup            971         way read and compare registers 256, key pipeline
   u_egress            864         skid buffer 568, tx register 282
   u_chunk             541         free chunk map 256
   u_mbist             660         failure records 273 and their copies 273
   u_tap               330         MBIST_STATUS 290, not scanned
   u_regport           82          held address, write and read data 74
   others              4           reset synchronizers 4
   total               25,411
   ==================  ==========  =================================================

Test
====

Scan
----

Scan covers all core_clk and reg_clk flip-flops. There are eight chains
(scan_in[7:0] to scan_out[7:0]) with lengths within two flip-flops of each
other. They are stitched in placement order after global placement and
stitched again along the clock leaves once the clock tree is built, so that
consecutive flip-flops of a chain mostly share a leaf and need no hold
buffer between them. The chain description is generated from the database
of the final layout. A lockup latch (DLLx1) is inserted wherever
a chain passes from one clock to the other. Because the scan ports are timed
against core_clk, a chain that holds reg_clk flip-flops starts and ends in
core_clk, with its reg_clk part in the middle between two lockup latches.
The scan flip-flops are SDFH cells,
which have only QN, so a chain inverts from cell to cell. scan_out is tied low
in the RTL and driven by the stitched chains. Clock gates take scan_en on their
test enable, and the reset synchronizers are controlled through their second
stage. The TAP flip-flops
have asynchronous reset and stay out of the chains.

With test_mode set, each SRAM wrapper holds the macro's ce_in and we_in low, so
a shift never writes a macro. In the same mode the wrapper's BIST compare
register captures the macro's write-data pins (the multiplexer outputs) in
place of the read data, and an observe register captures {ce, we, addr} at the
macro pins, so that scan capture observes every multiplexer output.

The project's scan capture simulation shows this on a netlist with its
chains. It loads four patterns through the chains, applies one capture cycle
with scan_en low and reg_clk held, and unloads the chains. Two patterns select
the BIST side of every multiplexer with both values of bist_wbit and put the
inverse on the functional side, and two select random functional data and its
inverse, so every capture bit is seen at 0 and at 1 through the BIST input.
Each capture register is loaded with the inverse of its expected value. The
same patterns must fail on a copy of the netlist with bit 5 of the link
wrapper's multiplexer output tied low, and only at that bit. Bits 8 to 31 of
the link wrapper carry a constant 0 on the functional side, so 24 of the
1,440 multiplexer bits are seen at only one value through that input.

Memory BIST
-----------

The BIST multiplexers sit at the macro pins inside each wrapper, so the
functional path to a macro gains one multiplexer and no wire. Read data goes to
one functional capture register and one BIST compare register and to nothing
else. The access time of the macros is 218 ps, or 240 ps with the 10% derate
for a view that exists only at the typical corner.

The march engine runs March C- (10 operations a word) on all 12 macros at once
at core_clk under one sequencer over addresses 0 to 255. A macro of width W
uses log2(W) + 1 data backgrounds. The 256-bit context macro needs nine, which
gives 9 × 10 × 256 = 23,040 operations, one a cycle. The bus register, the
compare in the wrapper and the done flag add 5 cycles, so a run takes 23,045
core_clk cycles from its start to done. That is 6,955 cycles (23%) inside the
30,000-cycle limit. During compare reads the
functional capture register also loads, and the wrapper compares both
registers, so the functional read branch is tested with known data. Each macro
has a compare of its own and records its first failing read. The elements,
backgrounds, records and the TAP access are given in the BIST register map.

The BIST runs while the start bit of MBIST_CTRL, synchronized to core_clk, is
set. A run begins when the synchronized bit rises or when a core reset ends
with it set, and clearing the bit stops the run. The macro mask selects the
macros whose failures are recorded and enter the pass bit. Every macro is still
exercised, because all of them share one BIST bus. While start is set, rx_ready
is low and termination table accesses from the register port wait. The memory
contents are undefined after a BIST, and a core reset must be applied, with
start cleared, before traffic.

The kit's models of three of the macros OR each write into the stored word,
and the 64 × 256 has only an empty stub. Simulation therefore uses the project's
behavioural models, in which a write replaces the word, a read with ce_in high
and we_in low loads rd_out, and rd_out holds otherwise. The testbench can plant
a stuck bit in any of them.

Model checking
==============

Two Murphi models of the reassembly were checked with rumur before the RTL was
written. ``make model`` builds and runs both outside CI. It fails when a
checker reports an error (an assertion, an invariant, a read of an undefined
value, a stuck state, a liveness failure or a cover point never reached) or
when a run takes longer than 300 s.

The message model (``model/reassembly.m``) has two datagrams of two to four
8-byte units, two context slots that the two keys may share, and a buffer of
four chunks. Up to four fragments are sent in any order, each of any range
inside its datagram, so duplicates, overlaps and slot collisions arise.
Fragment headers run up to two fragments ahead of their beats, and any frame
can end early. A context can time out at any time, and aborts come from the
hole limit, oversize, buffer exhaustion and a last fragment in a closed hole.
A message that the state of its datagram does not expect is an error. The model
checks that every chunk belongs to at most one datagram or to the free pool,
that the free count matches the free chunks, that every reassembled datagram
equals the bytes sent in offset order, that no unwritten chunk or link is read,
and that traffic always drains with every chunk freed.

The pipeline model (``model/context_pipeline.m``) runs cycle by cycle. It holds
the header register, the context read at even cycles, the registered read
data, the hole update, the write at odd cycles, the one-deep forwarding from
the result register, the free-chunk flip-flops with reservation at the header,
the link write queue of four ahead of the readout and scrubber link reads, the
intake beats, the completion queue entered after the last beat and last link,
and the scrubber, which takes an idle even cycle for its context read. It has
two slots, two datagrams of up to three units, three chunks and three
fragments. It checks that every hole update and every scrubber read sees the
current context word, checks ownership, data and order at readout, and checks
that traffic always drains with every chunk freed.

.. table:: Results of make model (rumur 2025.02.02, two threads)

   ==============  =======  ===========  ====  =============================================
   model           states   rules fired  time  result
   ==============  =======  ===========  ====  =============================================
   message model   720,026  3,031,235    27 s  no error, every cover point reached, no stuck
                                                state but the drained one
   pipeline model  519,889  1,021,402    47 s  no error, every cover point reached, traffic
                                                drains with every chunk freed
   ==============  =======  ===========  ====  =============================================

Findings
--------

The findings force the rules below. Each is also stated in its section under
Reassembly.

.. list-table:: Rules forced by the models
   :header-rows: 1
   :widths: 8 92

   * - finding
     - rule
   * - F1
     - The release of a datagram waits until every fragment accepted into it
       has written its last beat and last link, and the slot stays busy
       meanwhile.
   * - F2
     - A truncation marks a completion that a later fragment has made at its
       header, and the datagram is then discarded at readout.
   * - F3
     - A completion enters the readout queue only after the completing
       fragment and every earlier accepted fragment of the datagram have
       written their beats and links.
   * - F4
     - A truncated fragment links its last written chunk to its reserved tail.
   * - F5
     - The forwarding carries the whole context word, also for a context that
       the previous update created.
   * - F6
     - A first fragment that aborts leaves no row for a release to walk. The
       design creates no context for it.
   * - F7
     - The scrubber reads a released context only after the update that
       released it has been written back.
   * - F8
     - A completion in the cycle in which the age reaches TIMEOUT wins over
       the timeout.
   * - F9
     - A release walk ends each piece where the context word says and never
       follows the stale link of an end chunk, so the row is kept and the slot
       busy until the walk ends.
   * - F10
     - A fragment that arrives after its datagram has completed opens a new
       context, which is counted in FRAG_RX and ends by a timeout or an abort.
   * - F11
     - Head and tail chunks are taken in even cycles and inner chunks in odd
       cycles, so the two allocations never hand out the same chunk.

Each counterexample below was found with the rule broken in a copy of the
model, and each becomes a bench case.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 8 46 46

   * - finding
     - fragment sequence
     - bench case
   * - F1
     - A first fragment of 2 units with MF set is accepted with two chunks
       reserved. The context times out before its beats are written, and the
       release reads a link that was never written.
     - ``+test=timeout``: a first fragment of two or more chunks (300-byte
       payload, MF set) with TIMEOUT 1 and its beats held back across the tick
       by a stall. The free count returns to 256 and REASM_TIMEOUT reads 1.
   * - F2
     - A (offset 0, 2 units, MF set) is accepted. B (offset 2, 1 unit, MF
       clear) completes the datagram at its header. A's frame then ends after
       its first chunk, and readout reads A's unwritten tail.
     - ``+test=reasm``: A with about 200 payload bytes cut short and the last
       fragment B right behind it. No packet is sent, REASM_ABORT reads 1,
       REASM_DONE 0, and the free count returns to 256.
   * - F3
     - F1 (offset 0, 1 unit, MF set) and F2 (offset 1, 1 unit, MF clear) are
       sent back to back. Readout starts at F2's header and reads F1's chunk
       before it is written.
     - ``+test=reasm``: two fragments back to back with the completing one the
       longest (the R5 case), reassembled bytes checked.
   * - F4
     - A first fragment of 2 units with MF set ends after its first chunk. The
       release walk of the abort reads an unwritten link.
     - ``+test=reasm``: a first fragment of three chunks that ends after its
       first chunk. The free count returns to 256 and REASM_ABORT reads 1.
   * - F5
     - F1 (offset 0, 1 unit, MF set) creates the context, and its duplicate
       follows two cycles later. The duplicate reads the slot before F1's write
       and would be accepted.
     - ``+test=reasm``: a minimum fragment and its duplicate back to back on
       rx, FRAG_DROP_OVERLAP 1 and one completion. The same with the first
       fragments of two keys that share a slot, FRAG_DROP_COLLISION 1.
   * - F6
     - A fragment at offset 1 of 1 unit with MF set aborts in an empty slot at
       the hole limit, and the release reads a row that was never written for
       this context.
     - ``+test=reasm``: a datagram completed in a slot, then a first fragment
       in that slot with o × 8 + p above MAX_DGRAM. REASM_ABORT reads 1 and the
       free count returns to 256 without a double release.
   * - F7
     - The same fragment as for F6, with the scrubber choosing and reading the
       slot in the even cycle of the aborting update.
     - ``+test=reasm``: the case of F6.

Decisions and limits
--------------------

The models take these decisions. A unit stands for 8 bytes, and the open end
(8191) is unit 7 in the message model and unit 3 in the pipeline model. There
is one chunk a unit, and a fragment has at most three chunks in the message
model and two in the pipeline model. A context has one hole instead of four,
so the hole limit is reached with two fragments (a middle fragment first),
while two pieces and both adjacency links at one header are still reached.
MAX_DGRAM is 3 units, and datagrams of 4 units exercise the oversize abort. A
fragment at offset 0 with MF clear is never sent, because it is not a fragment,
and a last fragment inside a closed hole is sent only as the last fragment of a
run. Allocation is find-first for head and inner chunks and find-last for the
tail. Readout and release free a chunk in the step in which they read its link.
The scrubber's choice of slot is registered, and its read goes in the next free
even cycle (F7). For F6 the pipeline model writes the fresh context word even
when the first fragment aborts, and the design takes the other way and creates
no context. For F8 the models give the completion priority, as the design does.

Neither model covers four holes, the exact byte lengths and the descriptor, bad
lengths (they drop before any state is read), the termination result (its
discard at readout works like a truncation after completion), the tunnel header
strip, the bank mapping, the readout beat timing, the realigner arbitration,
the counters, reset, BIST, register accesses, more than two keys or the age
counter, in whose place a timeout can come in any cycle. The pipeline model
leaves out inner chunks, so F11 is not checked by either model.
