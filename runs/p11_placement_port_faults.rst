Placement of the RTL with the port-fault fixes (P11, P12)
=========================================================

Runs P11 and P12 are ``make place`` on 8 threads in a build folder of their
own, on the RTL with the three fixes of design review P1 to P3 and the
constraints, flow and outline of release 1.1. P11 took the RTL of commit
6aff415 and P12 that of commit a67962e.

P11 stopped at the end of placement on the flow's own check:

::

   worst slack max -228.0
   tns max -15888.5
   Design area 30929 um^2 56% utilization.
   Warning: There are 274 unconstrained endpoints.
   Error: place.tcl, 75 unconstrained endpoints or unclocked registers in func mode

Every worst path started at ``u_frag.spill_read[0]``, the read pointer of
the new spill queue of fragment headers. It fanned out to 110 bits of a
10:1 read multiplexer ahead of the slot hash and the header field logic
(1,073 ps of arrival against 845 ps required). The spill was turned into
a shift register whose head is always entry 0, so the header logic sees
a 2:1 multiplexer between the arriving header and the head, as it did
before the spill existed (commit a67962e).

The 274 unconstrained endpoints were the scan inputs behind the new pass
and status registers of the BIST result. Their load enable contained
run_q, which func mode holds at 0, so the clock gate that synthesis made
for them passed no clock in that mode. Their load now follows done_q, one
cycle after done rises (commit 4050616).

P12 on both changes:

::

   worst slack max 4.8
   tns max 0.0
   Design area 30985 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - figure, func mode, slow corner, placement parasitics
     - P11
     - P12
   * - cells after synthesis (flow count)
     - 96,387
     - 97,460
   * - setup WNS
     - -228.0 ps
     - +4.8 ps
   * - setup TNS
     - -15.9 ns
     - 0.0 ns
   * - unconstrained endpoints
     - 274
     - 0
   * - design area
     - 30,929 um2 (56%)
     - 30,985 um2 (56%)

Release 1.1 had 93,006 cells after synthesis in the flow (R19). The fixes
add about 1,160 register bits in the fragment header intake, 273 BIST
result copies and 42 bits in readout, counted from the RTL. The rise of
4,454 cells was not broken down by unit. Nothing after placement was run
on P12 in this record: clock tree, routing and sign-off of the new RTL
are still to be done.
