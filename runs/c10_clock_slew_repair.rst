Clock slew repair and setup in every at-speed mode (C10, R11)
=============================================================

Runs C10 and R11 are ``make cts`` and ``make grt`` on 8 threads at commit
3cb4d2c, from synthesis on, on the P8 floorplan (ways 2.16 um apart, four
cut rows in the grid's via stacks). They are the first runs of the clock slew
repair, the setup repair in both values of test_mode and the hold repair under
the shift constraints.

Diagnosis
---------

The S9 layout missed the clock pin slew limit (129.8 ps against 60 ps at the
typical corner) because leaf buffers stood up to 60 um from their
flip-flops, and clock gates (ICGx1) drove their branches unaided. It missed
setup by up to 430 ps in capture, bist and tap mode because the flow repaired
setup only in func mode, where test_mode holds the BIST paths off, and it
missed hold by 237 ps in shift mode, where the flow never timed reg_clk
against core_clk from one tester clock.

Fix
---

After the tree, each clock net over 55 ps at the slow corner has its clock
gate upsized to ICGx4, or its buffer moved once to the centre of its loads
and then upsized from BUFx4 to BUFx24; a net still over has its far half
split off behind a BUFx12, and each clock port gets a BUFx24. Setup is then
repaired with test_mode at 0 and again at 1, and hold with every test
control free and again under the shift constraints, with the HB delay cells
allowed. Global routing repairs slew first with the controls free.

Lines from the clock tree stage::

   clock slew round 1: 47 nets over 55.0 ps
   clock slew: _084809_ 135.4 ps, clock gate _152039_
   clock slew: core_clk 94.1 ps, buffer at the port
   clock slew round 5: 0 nets over 55.0 ps
   [INFO RSZ-0032] Inserted 2868 hold buffers.
   [INFO RSZ-0032] Inserted 210 hold buffers.
   Design area 31225 um^2 56% utilization.

Stage report of C10 (func mode, placement parasitics)::

   setup wns slow               -17.1 ps
   setup tns slow              -245.9 ps
   hold wns slow                  0.0 ps
   hold wns fast                  0.0 ps
   macro input hold              11.8 ps
   clock pin slew                54.9 ps

The setup pass with test_mode at 0 ended at -0.03 ps and the pass with
test_mode at 1 at -19.8 ps, on the enable of a clock gate. The second pass
moved func mode back to -17.1 ps.

Lines from global routing (R11)::

   [INFO RSZ-0038] Inserted 63 buffers in 31 nets.
   [INFO RSZ-0046] Found 231 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 230 hold buffers.
   global route overflow            0
   grt setup wns slow           -52.4 ps
   grt setup tns slow          -763.2 ps
   grt hold wns slow              0.0 ps

Within the stage, setup repair reached +0.12 ps in func mode and -6.8 ps with
test_mode at 1. The figure of -52.4 ps is read after the incremental global
route that follows the hold repair, so it rests on wires that the repair
did not see. R10 (on the C9 tree without these repairs) read -51.2 ps.

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - C9 / R10
     - C10 / R11
   * - clock pin slew after the tree, slow corner
     - 135.4 ps
     - 54.9 ps
   * - hold buffers after the tree
     - 3,001
     - 3,078
   * - setup WNS after the tree, func
     - -20.0 ps
     - -17.1 ps
   * - setup WNS at global route, func
     - -51.2 ps
     - -52.4 ps
   * - overflow
     - 0
     - 0

With no overflow and setup 52 ps short, R11 was taken into detailed
routing. The same runs, made on another machine from the same commit
before, gave the same figures to the tenth of a picosecond.
