=======================================
r02: first full pass and whole sign-off
=======================================

1 Run
=====

``make signoff THREADS=8`` from a clean checkout of commit 9c21504 and an
empty build folder: synthesis, floorplan, placement, clock tree, routing,
final, ECO, then the whole sign-off run and the own checks on the ECO
database.

2 Flow
======

Table 1 gives the figures of each stage from the flow's own timing (flow
constraints, slow and fast corners, the kit's nominal RC rules).

.. table:: Table 1. Stage figures

   =========  ==============  =============  ==========  ==========  ==============================
   Stage      Setup slow      Setup fast     Hold slow   Hold fast   Notes
   =========  ==============  =============  ==========  ==========  ==============================
   placement  +0.533          (not timed)    (ideal)     (ideal)     ideal clocks
   CTS        +0.867          +2.588         +0.300      +0.100      core_clk skew 0.273 ns at slow
   final      +0.735          +2.719         +0.301      +0.089      0 DRC, 0 antenna violations
   ECO        +0.735          +2.718         +0.404      +0.134      150 hold buffers, 0 DRC
   =========  ==============  =============  ==========  ==========  ==============================

The clock tree is rooted at (922.6, 495.2) um, in the centre band below table
B. The program and bank SRAMs hang on the branch of their capture registers,
which are clocked late as planned. These lines are from the ECO log::

   core_clk  slow    3260     1.110     1.570   0.460
   sram                     corner  flops       min      mean       max
   u_bank0_ram.u_macro      slow      32     0.245     0.247     0.249
   u_bank1_ram.u_macro      slow      32     0.241     0.243     0.244
   u_program_ram.u_macro    slow      48     0.289     0.290     0.291

3 Sign-off
==========

Every check passed but ``record``, which needs the figures of a whole run in
runs/signoff.csv. These lines are from the sign-off report::

   PASS  slack        39 of 39 items passed, 242 s
   PASS  clocks       16 of 16 items passed, 550 s
   PASS  gatesim      20 of 20 items passed, 563 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  lvs          12 of 12 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 2333 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ranohira_dsp: run once with --record, and commit it
   SIGNOFF FAIL ranohira_dsp (not signed off): 29 passed; failed: record

The main figures were setup slack +0.549 ns (func, slow), hold slack
+0.113 ns (fast), clock latency 1.428 ns, skew 0.407 ns, port skew 0.098 ns,
clock slew 62 ps, power 13.35 mW on the workload, static IR drop 0.04 % and
utilization 55.5 %. The rtl check rests 142 of 11,299 compare points, all in
the multiplier partial products, on random cycles rather than proof.

4 Own checks
============

The floorplan check, the utilization, clock and link slack reports and the
reset check passed. The link slack minimum was +0.579 ns (ALU1 a from IMM).
The scan flush failed its trace on six shift paths::

   FAIL chain 1 position 73 shifts from rebuffer516 (sg13g2_inv_1), expected u_execute.u_mac_0.u_readout.sample_shift[2]$_DFF_PP0_

The shift simulation itself passed every chain. Timing repair had put
inverter pairs on those paths, and the trace allowed only buffers and delay
cells. The trace now counts inversions and fails an odd count (commit
c46a522), and it fails as it should on a copy with one inverter of such a
pair turned into a buffer.
