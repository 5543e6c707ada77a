Port register clocks in the threshold-flavour ECO (E15)
=======================================================

S18 failed the sign-off's port skew bound on one register: the first stage
of the core reset synchronizer was clocked 47.2 ps after the mean arrival of
core_clk at SS, against 45.45 ps (5% of the period). The flow did not
watch that bound, so earlier layouts met it by margin alone (30.5 ps in
S16). The threshold-flavour ECO now measures it and repairs it with swaps
of clock buffers, which keep every wire.

What the step does
------------------

Before the setup swaps, the stage lists the port registers: the flip-flops
at the end of a path from an input and at the start of a path to an
output, in func mode. It reads the mean arrival of core_clk at each corner
with the constraints' own helper, and for each port register the arrival
of its rising edge midway between early and late, as that helper does.
A register further than 38 ps from the mean at either corner has the
buffers of its clock path swapped to the next faster flavour (the next
slower if it is early), from the leaf upwards and no further than two
levels above it, until it is within 38 ps. The margin of 7.45 ps under the
bound allows for the difference between the flow's extraction and the
sign-off's. The stage's proof that only flavours changed covers these
swaps too.

Run on R18's routed layout
--------------------------

The stage ran on a copy of R18's routed database (8 threads, 13 minutes)
and wrote::

   port clocks under 38 ps            382 port registers, worst 47.2 to 32.2 ps from the mean, 2 swaps
   after port clock swaps, test_mode 0 slow setup   -26.9 hold    20.7, fast setup   232.7 hold    -0.1
   after the ECO, test_mode 0         slow setup    20.0 hold    20.7, fast setup   232.7 hold     1.5
   cells swapped                      160
   routed nets with their wires       103018 of 103018

The two swaps were clkbuf_leaf_229_core_clk_regs (to SL: 47.2 to 39.1 ps)
and clkbuf_5_12_0_core_clk_regs above it (to SL). The measure agreed with
the sign-off's for the failing register before the swaps (47.26 against
47.24 ps in an STA session of the final database). Setup and hold after
the ECO equal R18's.

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - R18's ECO
     - with the port step
   * - worst port register from the core_clk mean
     - 47.2 ps (not measured by the stage)
     - 32.2 ps
   * - setup at SS, hold at FF after the ECO
     - +20.0 ps, +1.5 ps
     - +20.0 ps, +1.5 ps

The stage's failing case (the repair that also resizes one buffer, as
``make vt-eco-bad`` runs it) still stops the stage on the same copy, after
the port step, with "vt eco: 1 changes beyond flavour swaps" and no
database written.

A clean-clone CI run (.ci/run on 8615ba6, empty HOME) passed in 10 minutes
beside these runs.

Not run: the final stage and the sign-off's clocks check on this result.
The step's figure is the flow's extraction, and the sign-off's port skew
comes with the next run of record.
