============================
Dokoso-TTE BIST register map
============================

The memory BIST of the 12 SRAM macros is started, stopped and read through an
IEEE 1149.1 TAP. The TAP runs on tck and is reset asynchronously by trst_n. The
march engine runs on core_clk and tests all macros at once under one
sequencer. The start bit and the mask cross to core_clk, and the done flag
crosses back, through two-flop synchronizers.

TAP instructions
================

The instruction register is 4 bits wide and captures 0b0001. Codes that are
not listed select BYPASS. Data registers shift LSB first, so bit 0 leaves on
tdo first. tdo changes on the falling edge of tck and is driven to 0 outside
Shift-DR and Shift-IR. Update-IR and Update-DR take effect on the rising edge
of tck that leaves the Update state, half a tck cycle later than the falling
edge that IEEE 1149.1 names. In Test-Logic-Reset, whether it is reached through
trst_n or through tms, the instruction register is loaded with IDCODE and
MBIST_CTRL is cleared.

.. table:: Instructions

   ====  ============  =========  ===========  ================================================
   code  instruction   DR length  access       contents
   ====  ============  =========  ===========  ================================================
   0x1   IDCODE        32         read         0x17E5_A0FB, the instruction after TAP reset
   0x8   MBIST_CTRL    16         read, write  start and macro mask
   0x9   MBIST_STATUS  290        read         done, pass and one failure record for each macro
   0xF   BYPASS        1          read         0
   ====  ============  =========  ===========  ================================================

MBIST_CTRL
==========

.. table:: MBIST_CTRL (reset value 0x0000)

   =====  ========  ================================================
   bits   field     description
   =====  ========  ================================================
   0      START     1 runs the BIST, 0 stops it
   12:1   MASK      bit 1 + m set records failures of macro m
   15:13  reserved  read as 0, writes ignored
   =====  ========  ================================================

Capture-DR loads the current value and Update-DR writes the shifted value.
START and MASK reach core_clk together through one synchronizer, and the
engine runs while the synchronized START is 1. A run begins when the
synchronized START rises, and begins again from the start when a core reset
ends with START still 1. Clearing START stops the run. DONE is kept until the
next start or core reset, and PASS and the records until a later run sets
DONE.

MASK selects the macros whose failures are recorded and enter PASS. Every
macro is exercised whatever the mask, because all macros share one BIST bus.
The engine uses the mask as it arrives, so while START is 1 the register may be
written again only to clear START, with the mask unchanged.

MBIST_STATUS
============

Capture-DR loads a snapshot of the status. PASS and the records are loaded in
the core_clk cycle after DONE is set, long before the TAP can see DONE, and do
not change until a later run sets DONE again. A core reset or a new start clears DONE but not the result, because
the TAP sees DONE through a two-flop synchronizer and can still see it set for
two tck edges after it has fallen. While the synchronized DONE is 0 the
snapshot is all zero. A capture therefore returns either DONE 1 with the result
of the last finished run, or all zero.

.. table:: MBIST_STATUS (290 bits, read only)

   ==========  ========  =============================================
   bits        field     description
   ==========  ========  =============================================
   0           DONE      the sequence has finished
   1           PASS      no macro set in MASK failed, valid with DONE
   2 + 24m to  RECORD m  failure record of macro m (m = 0 to 11)
   25 + 24m
   ==========  ========  =============================================

.. table:: Failure record (24 bits, at bit 2 + 24m)

   =====  ==========  ===========================================
   bits   field       description
   =====  ==========  ===========================================
   0      FAIL        a read of this macro returned a wrong value
   8:1    ADDRESS     address of the first failing read
   16:9   BIT         lowest failing bit in the word of that read
   20:17  BACKGROUND  data background of that read (0 to 8)
   23:21  ELEMENT     march element of that read (0 to 5)
   =====  ==========  ===========================================

A record holds the first failing read of its macro and is not changed by later
failures. The record of a macro that is left out by the mask stays zero.

Macro index
===========

.. table:: Macros

   ==  ===================  ===============  =========  ===========
   m   wrapper instance     macro            words      backgrounds
   ==  ===================  ===============  =========  ===========
   0   u_buffer.u_bank0_lo  fakeram_256x128  256 × 128  0 to 7
   1   u_buffer.u_bank0_hi  fakeram_256x128  256 × 128  0 to 7
   2   u_buffer.u_bank1_lo  fakeram_256x128  256 × 128  0 to 7
   3   u_buffer.u_bank1_hi  fakeram_256x128  256 × 128  0 to 7
   4   u_buffer.u_bank2_lo  fakeram_256x128  256 × 128  0 to 7
   5   u_buffer.u_bank2_hi  fakeram_256x128  256 × 128  0 to 7
   6   u_buffer.u_bank3_lo  fakeram_256x128  256 × 128  0 to 7
   7   u_buffer.u_bank3_hi  fakeram_256x128  256 × 128  0 to 7
   8   u_lookup.u_way0      fakeram_256x64   256 × 64   0 to 6
   9   u_lookup.u_way1      fakeram_256x64   256 × 64   0 to 6
   10  u_frag.u_context     fakeram7_64x256  64 × 256   0 to 8
   11  u_chunk.u_link       fakeram7_256x32  256 × 32   0 to 5
   ==  ===================  ===============  =========  ===========

Buffer bank b holds macros 2b (low half, beat bits 127:0) and 2b + 1 (high
half). The macro inside each wrapper is the instance ``u_macro``.

March test
==========

The engine applies March C- with several data backgrounds. March C- detects
stuck-at, transition and coupling faults between cells of different words. The
backgrounds add the coupling faults between bits of one word. The stuck-at and
coupled-cell fault models are those described in *Functional Testing of
Semiconductor Random Access Memories* (ACM Computing Surveys, 1983), Abstract.
Collecting the failing address and bit at the operating speed of the memory,
for diagnosis, is described in *A data acquisition methodology for on-chip
repair of embedded memories*, Abstract.

.. table:: March C- elements

   =======  =====  ==========  =====
   element  order  operations  count
   =======  =====  ==========  =====
   0        up     w0          1
   1        up     r0, w1      2
   2        up     r1, w0      2
   3        down   r0, w1      2
   4        down   r1, w0      2
   5        up     r0          1
   =======  =====  ==========  =====

Up runs addresses 0 to 255 and down runs 255 to 0. Element 5 may run in either
order and runs up. A w0 writes the background pattern and a w1 its inverse. A
read r0 expects the pattern and r1 its inverse.

.. table:: Data backgrounds

   ==========  =============  ================================
   background  pattern bit i  pattern from bit 0 upwards
   ==========  =============  ================================
   0           0              all zeros
   1           bit 0 of i     0xAAAA_AAAA repeated
   2           bit 1 of i     0xCCCC_CCCC repeated
   3           bit 2 of i     0xF0F0_F0F0 repeated
   4           bit 3 of i     0xFF00_FF00 repeated
   5           bit 4 of i     0xFFFF_0000 repeated
   6           bit 5 of i     32 zeros, then 32 ones, repeated
   7           bit 6 of i     64 zeros, then 64 ones, repeated
   8           bit 7 of i     128 zeros, then 128 ones
   ==========  =============  ================================

The sequence runs all six elements for background 0, then for background 1,
and so on to background 8. A macro of width W uses the backgrounds 0 to
log2(W) and makes no access during the others. The 64-row context macro makes
no access at addresses 64 to 255 and sees address bits 5:0.

One operation is issued each core_clk cycle, so the sequence takes
9 × 10 × 256 = 23,040 cycles. The bus register, the compare in the wrapper and
the setting of DONE add 5 cycles, so a run takes 23,045 core_clk cycles from
its start in the core domain to DONE. Seen from the TAP, the synchronizers on
START and DONE and the polling of MBIST_STATUS add to this. The bench figure
bist_cycles counts from the Update-DR that sets START to the Capture-DR that
first reads DONE as 1.

Running the BIST
================

#. Traffic must be idle.
#. Load MBIST_CTRL and update it with START = 1 and the mask (the value
   0x1FFF starts a run on all macros). rx_ready falls and termination table accesses wait.
#. Load MBIST_STATUS and capture it until DONE reads 1. PASS and the records
   are then valid.
#. Update MBIST_CTRL with START = 0.
#. Apply a core reset before traffic, because the memory contents are
   undefined after the BIST. START must be 0 by then, or the BIST runs again
   after the reset.

As an example, bit 45 of address 77 of u_buffer.u_bank2_hi stuck at 1 is macro
5. Its record (MBIST_STATUS bits 122 to 145) reads FAIL 1, ADDRESS 77, BIT 45,
BACKGROUND 0 and ELEMENT 1, because the first read of that word (r0 of element
1 with the all-zero background) returns a 1 in bit 45. PASS reads 0.

TAP sequence
============

The sequence below starts the BIST on all macros and reads every failure
record, as the BIST testbench does. tms and tdi change on the falling edge of
tck and tdo is sampled on the rising edge. Values are given one for each tck
cycle, in the order they are applied. Every scan starts and ends in
Run-Test/Idle, where tms may stay 0 for any number of cycles.

.. table:: Scans

   =======  ==================================================  ==========================  ======
   scan     tms                                                 tdi                         cycles
   =======  ==================================================  ==========================  ======
   IR scan  1, 1, 0, 0, then 0, 0, 0, 1 while shifting, then    the 4-bit code, LSB first,  10
            1, 0                                                during the shifting cycles
   DR scan  1, 0, 0, then 0 while shifting except 1 on the      the value, LSB first,       N + 5
            last of the N bits, then 1, 0                       during the shifting cycles
   =======  ==================================================  ==========================  ======

The IR scan passes Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR,
Exit1-IR and Update-IR. The DR scan passes Select-DR-Scan, Capture-DR,
Shift-DR, Exit1-DR and Update-DR. In the shifting cycles of either scan, tdo
gives the captured register from bit 0 up, so an IR scan reads 1, 0, 0, 0.

.. table:: Starting the BIST and reading the result

   ====  =====================================  ==========================================================
   step  TAP action                             effect
   ====  =====================================  ==========================================================
   1     trst_n low, released with tms 1, then  Test-Logic-Reset, then Run-Test/Idle
         tms 0 for one cycle
   2     IR scan of 0x8                         MBIST_CTRL selected
   3     DR scan of 16 bits, value 0x1FFF       START 1 and MASK 0xFFF, on the rising edge that leaves
                                                Update-DR
   4     IR scan of 0x9                         MBIST_STATUS selected
   5     tms 1 once, then tms 0, 0, 1, 1, 1     each poll passes Capture-DR, one Shift-DR cycle, Exit1-DR
         for each poll                          and Update-DR back to Select-DR-Scan, and tdo in its third
                                                cycle is DONE. Polls repeat until DONE reads 1.
   6     tms 0, 1, 1, 0                         back to Run-Test/Idle through Capture-DR, Exit1-DR and
                                                Update-DR
   7     DR scan of 290 bits, tdi 0             tdo gives MBIST_STATUS from bit 0
   8     IR scan of 0x8                         MBIST_CTRL selected
   9     DR scan of 16 bits, value 0x0000       START cleared, and tdo gives 0x1FFF
   ====  =====================================  ==========================================================

Update-DR writes nothing while MBIST_STATUS is selected, so the polls of
step 5 leave the BIST running. In the 290 bits of step 7, DONE is bit 0 and
PASS is bit 1. The record of macro m gives its first failing read as follows,
each field LSB first.

.. table:: First failing read of macro m in MBIST_STATUS

   ========  ======================  =====================================
   field     bits                    meaning
   ========  ======================  =====================================
   FAIL      2 + 24m                 1 if macro m returned a wrong value
   ADDRESS   3 + 24m to 10 + 24m     address of the first failing read
   BIT       11 + 24m to 18 + 24m    lowest failing bit of that read
   ========  ======================  =====================================

ADDRESS and BIT are valid only where FAIL is 1. A core reset must follow
before traffic, as described in Running the BIST.
