====================
Dokoso-TTE interface
====================

Ports
=====

The top module is ``tte`` with the parameter ``HDR_BEATS`` (default 5, legal 3
to 5). Byte 0 of a beat is bits 7:0 of the data bus and is the first byte on
the wire. All resets are active low.

.. table:: Ingress (core_clk, west edge)

   ========  ===  =====  ==============================================================
   port      dir  width  description
   ========  ===  =====  ==============================================================
   rx_valid  in   1      beat valid
   rx_sop    in   1      first beat of a packet
   rx_eop    in   1      last beat of a packet
   rx_bytes  in   5      valid bytes in an eop beat, 0 means 32, ignored on other beats
   rx_data   in   256    beat data
   rx_ready  out  1      beat accepted when rx_valid is also high, driven by a register
   ========  ===  =====  ==============================================================

.. table:: Egress (core_clk, east edge)

   ========  ===  =====  ========================================================
   port      dir  width  description
   ========  ===  =====  ========================================================
   tx_valid  out  1      beat valid
   tx_sop    out  1      first beat of a packet
   tx_eop    out  1      last beat of a packet
   tx_bytes  out  5      valid bytes in an eop beat, 0 means 32, 0 on other beats
   tx_data   out  256    beat data
   tx_meta   out  24     packet result, valid while tx_sop is high, 0 otherwise
   tx_ready  in   1      beat taken when tx_valid is also high
   ========  ===  =====  ========================================================

All egress outputs are driven by registers.

.. table:: Register port (reg_clk, south edge)

   =========  ===  =====  ============================================================
   port       dir  width  description
   =========  ===  =====  ============================================================
   reg_clk    in   1      register port clock, 4.0 ns
   reg_rst_n  in   1      register port reset
   reg_req    in   1      request, four-phase
   reg_we     in   1      1 for a write, stable while reg_req is high
   reg_addr   in   12     byte address, bits 1:0 ignored, stable while reg_req is high
   reg_wdata  in   32     write data, stable while reg_req is high
   reg_ack    out  1      acknowledge
   reg_rdata  out  32     read data, valid while reg_ack is high
   =========  ===  =====  ============================================================

.. table:: TAP (tck, south edge)

   ======  ===  =====  =================================================
   port    dir  width  description
   ======  ===  =====  =================================================
   tck     in   1      test clock, 20 ns
   trst_n  in   1      TAP reset, asynchronous
   tms     in   1      test mode select
   tdi     in   1      test data in
   tdo     out  1      test data out, changes on the falling edge of tck
   ======  ===  =====  =================================================

.. table:: Clock, reset and test (south edge)

   ==========  ===  =====  =======================================
   port        dir  width  description
   ==========  ===  =====  =======================================
   core_clk    in   1      core clock, 0.909 ns
   core_rst_n  in   1      core reset
   test_mode   in   1      scan test mode, static
   scan_en     in   1      scan shift enable
   scan_in     in   8      scan chain inputs
   scan_out    out  8      scan chain outputs, tied low in the RTL
   ==========  ===  =====  =======================================

.. table:: Outputs during reset

   ========  ===========================================================================
   output    value
   ========  ===========================================================================
   rx_ready  0 during core reset and until INIT_DONE is set, and while BIST start is set
   tx_valid  0 during core reset
   reg_ack   0 during register reset. Not raised during core reset or the sweep, except
             for an access that the core completed just before the reset, whose
             acknowledge can arrive up to three reg_clk cycles after the reset takes
             effect. Its write has been cleared by the reset, and its read data can be
             stale.
   tdo       0 outside Shift-DR and Shift-IR
   scan_out  0 in the RTL
   ========  ===========================================================================

Packet streams
==============

Beats and packets
-----------------

A beat moves at a core_clk edge at which valid and ready are both high. A
packet begins with a beat that has sop set and ends with a beat that has eop
set, and a one-beat packet has both. Each beat before the last carries 32
bytes. The number of valid bytes in the last beat is given by rx_bytes or
tx_bytes, and the bytes above that count are don't-care.

Ingress
-------

rx_ready comes from a register, so a beat that is offered in the cycle in which
rx_ready falls is not taken and must be offered again. The sender may leave
idle cycles inside a packet. The outcome of a stream that is not framed
correctly (a beat outside a packet, or sop inside a packet) is not defined.

Egress
------

Once tx_valid is high, it stays high and tx_sop, tx_eop, tx_bytes, tx_data and
tx_meta stay unchanged until the beat is taken. The receiver may hold tx_ready
low for any number of cycles, and tx_ready may change in any cycle. The one
exception is a core reset, which withdraws a beat that has been shown.

tx_meta
-------

.. table:: tx_meta fields

   =====  ===========  =====================================================================
   bits   field        values
   =====  ===========  =====================================================================
   2:0    status       0 TERMINATED, 1 NOT_TUNNEL, 2 LOOKUP_MISS, 3 TOO_DEEP, 4 FRAG_PASS
   4:3    tunnel type  0 none, 1 VXLAN, 2 GENEVE, set for TERMINATED and LOOKUP_MISS, else 0
   13:5   entry        {way, index} of the hit, TERMINATED only, else 0
   19:14  tag          tag of the hit entry, TERMINATED only, else 0
   20     reassembled  1 for a packet sent from the reassembly buffer
   23:21  reserved     0
   =====  ===========  =====================================================================

A packet with any status other than TERMINATED leaves byte for byte as it was
received, with the same byte count in its last beat. A terminated packet leaves
as its bytes from the strip length to the end of the frame. A reassembled
packet is the concatenation of its fragments' payloads in offset order,
without the datagram's UDP and tunnel headers, which begin in the offset-0
fragment and can continue into later ones. It leaves with status TERMINATED,
the reassembled bit set, and the tunnel type, entry and tag of the offset-0
fragment. A datagram whose payloads end before its inner frame begins sends
no byte.

Register port
=============

Handshake
---------

An access is a four-phase handshake on reg_clk:

#. The master raises reg_req with reg_we, reg_addr and reg_wdata stable.
#. The block raises reg_ack. For a read, reg_rdata is valid while reg_ack is
   high.
#. The master drops reg_req.
#. The block drops reg_ack, and the master may then start the next access.

The request crosses to core_clk and the acknowledge crosses back through
two-flop synchronizers, so an access takes several cycles of both clocks. It
has no fixed length, and the master must wait for reg_ack. reg_ack rises only
after INIT_DONE is set, except for an access that the core completed just
before a core reset. Its acknowledge can arrive up to three reg_clk cycles
after the reset takes effect, its write has been cleared by the reset, and its
read data can be stale. A termination table access also waits while the BIST
start bit is set.

Register map
------------

Registers are 32 bits wide at byte addresses. Other addresses read 0 and
ignore writes. Bits outside the listed fields read 0 and ignore writes.

.. table:: Registers

   ==========================  ===================  ======  ===========  ==========================================================
   address                     name                 access  reset        description
   ==========================  ===================  ======  ===========  ==========================================================
   0x000                       ID                   RO      0x7E7E_0001  block identifier
   0x004                       STATUS               RO      see below    initialization, BIST and buffer state
   0x008                       MAX_DGRAM            RW      9216         [15:0] largest reassembled datagram in bytes
   0x00C                       TIMEOUT              RW      4096         [15:0] reassembly timeout in ticks of 256 core_clk cycles,
                                                                         0 disables it
   0x010                       LOCAL_VALID          RW      0            [7:0] bit i enables LOCAL_IP[i]
   0x020 + 4i                  LOCAL_IP[i]          RW      0            [31:0] local tunnel endpoint address i (i = 0 to 7),
                                                                         bits 31:24 hold the first wire byte
   0x080                       TBL_WDATA_HI         RW      0            bits 63:32 of the next table write
   0x084                       TBL_RDATA_HI         RO      0            bits 63:32 of the last table read
   0x100                       RX_PKTS              RO      0            packets accepted at rx, counted at sop, fragments included
   0x104                       TX_PKTS              RO      0            packets sent at tx, counted at sop
   0x108                       TERMINATED           RO      0            packets sent with status TERMINATED, reassembled included
   0x10C                       LOOKUP_MISS          RO      0            packets sent with status LOOKUP_MISS
   0x110                       NOT_TUNNEL           RO      0            packets sent with status NOT_TUNNEL
   0x114                       TOO_DEEP             RO      0            packets sent with status TOO_DEEP
   0x118                       FRAG_PASS            RO      0            packets sent with status FRAG_PASS
   0x11C                       FRAG_RX              RO      0            fragments accepted into a context
   0x120                       REASM_DONE           RO      0            reassembled datagrams, counted when readout has read the last beat
   0x124                       FRAG_DROP_OVERLAP    RO      0            fragments dropped as overlaps
   0x128                       FRAG_DROP_BADLEN     RO      0            fragments dropped for a bad length
   0x12C                       FRAG_DROP_COLLISION  RO      0            fragments dropped for a busy slot
   0x130                       REASM_ABORT          RO      0            datagrams aborted, or discarded after truncation
   0x134                       REASM_TIMEOUT        RO      0            datagrams released on timeout
   0x138                       REASM_DROP_MISS      RO      0            completed datagrams discarded for a termination miss or no inner frame
   0x800 + 4 × (256w + index)  TABLE                RW      swept to 0   termination entry of way w at row index
   ==========================  ===================  ======  ===========  ==========================================================

The counters are 32 bits wide and wrap. Reading does not clear them, and a core
reset does. The status counters (TX_PKTS, TERMINATED, LOOKUP_MISS, NOT_TUNNEL,
TOO_DEEP, FRAG_PASS) count at tx and RX_PKTS counts at rx. The reassembly
counters count the events defined under Drops and aborts in the
Specification. Each event is counted, also when two events for one counter
fall in the same cycle.

.. table:: STATUS

   =====  ===============  ====================================================
   bits   field            description
   =====  ===============  ====================================================
   0      INIT_DONE        initialization sweep finished
   1      BIST_RUNNING     MBIST_CTRL start is set and the BIST owns the macros
   7:2    reserved         0
   16:8   FREE_CHUNKS      unreserved buffer chunks, 256 when idle
   23:17  ACTIVE_CONTEXTS  valid reassembly contexts, 0 to 64
   31:24  reserved         0
   =====  ===============  ====================================================

Because no access is acknowledged before INIT_DONE, STATUS always reads with
bit 0 set. An idle block reads 0x0001_0001.

Termination table access
------------------------

A write to TABLE stores the 64-bit entry {TBL_WDATA_HI, reg_wdata} at the
addressed way and row. A read of TABLE returns bits 31:0 of the entry in
reg_rdata and loads bits 63:32 into TBL_RDATA_HI. The entry format is given
under Lookup in the Specification.

Concurrent requests
===================

The table lists the places where two requests can meet on one address or
resource, with the outcome or the statement that the order is free. A
reference model must accept either outcome where the order is free.

.. table:: Outcomes of concurrent requests

   =======================  ================================  ======================================================================
   resource                 requests                          outcome
   =======================  ================================  ======================================================================
   termination table row    register write and lookup         A lookup sees the entry wholly before or wholly after the write
                                                              (64 bits at once). The write is seen by every packet whose first beat
                                                              is accepted after reg_ack has been seen high for it. For packets
                                                              accepted earlier the order is free.
   termination way ports    register access and lookup        Register accesses use the slots that lookups leave idle (lookups use
                                                              at most one in two), so lookups are not delayed.
   termination way ports    register access and sweep         The access is not acknowledged until the sweep has finished.
   configuration registers  register write and traffic        A write to LOCAL_VALID or LOCAL_IP applies to every packet whose first
                                                              beat is accepted after reg_ack has been seen high for it. For earlier
                                                              packets the order is free. A change of MAX_DGRAM or TIMEOUT while
                                                              datagrams are open may or may not apply to them.
   counters                 register read and count event     The read returns the value of one cycle between the arrival of the
                                                              request and reg_ack. The order is free.
   context port             intake and scrubber               Intake reads at even cycles and writes at odd cycles. An even cycle
                                                              goes to the check of a truncated fragment first, then to the next
                                                              fragment header, then to the scrubber. A scrubber operation that has
                                                              waited 16 even cycles goes ahead of a header while fewer than three
                                                              headers are queued.
   context slot             two fragments of one slot         The second fragment sees the result of the first through the bypass.
                                                              Fragments take effect in arrival order.
   context slot             fragment and timeout of its       A fragment processed in the tick in which its datagram expires is
                            datagram                          either applied before the release or dropped as a collision. The order
                                                              is free.
   context slot             fragment and truncation of an     Truncation is found when the truncated fragment's last beat reaches
                            earlier fragment of its datagram  the buffer. A later fragment of the datagram that is processed before
                                                              then is applied to the context and aborted with it. One processed
                                                              after then is dropped as a collision, or opens a new context once the
                                                              release has finished. The order is free.
   link port                intake write and readout read     Intake writes go first through a queue of four, and readout reads use
                                                              the remaining cycles. They never meet on one row, because a chain is
                                                              read only after its last link is written and a chunk is taken again
                                                              only after its link has been read.
   link port                scrubber and intake or readout    The scrubber walks released chains in idle link cycles, after every
                                                              link of the datagram has been written.
   bank ports               intake write and readout read     Intake writes go first and readout reads wait. They never meet on one
                                                              row, for the same reasons as on the link port.
   free chunk pool          reservation and release in one    Both take effect. Whether the reservation sees the released chunks is
                            cycle                             free.
   realigner input          reassembled and pass-through      The arbiter grants at packet boundaries, and a granted packet is sent
                            packets                           whole. After a delay-line packet a waiting reassembled packet goes
                                                              first, and after a reassembled packet the delay line goes first. Each
                                                              stream keeps its own order, and otherwise the order between the
                                                              streams is free.
   macros                   BIST and any other request        While MBIST_CTRL start is set the BIST owns all macros. rx_ready is
                                                              low, and table register accesses wait until start is cleared. Other
                                                              registers are served. Traffic must be idle when the BIST starts, and
                                                              the outcome for packets in flight is not defined. Memory contents are
                                                              undefined after a BIST, and a core reset must follow before traffic.
   register port            access and core reset             Described under Resets in the Specification. A write may be applied
                                                              twice, and a read acknowledged across the reset may be stale.
   =======================  ================================  ======================================================================
