==============================================
r10 to r12: closure of the 135 MHz grade
==============================================

1 Starting point
================

The grade takes the frozen RTL (commit dddffe6) to a core_clk period of
7.407 ns in the outline, pins and SRAM places of release 1.0. Every other
limit is release 1.0's. At 8.333 ns, run r08 left these path classes with
the least setup slack at slow. Table 1 gives their slack less the 0.926 ns
that the shorter period takes.

.. table:: Table 1. Classes of r08 projected to 7.407 ns

   ==========================================  ===============  ===================
   Class (first path)                          r08 at 8.333 ns  Projected at 7.407
   ==========================================  ===============  ===================
   Freeze to run control (read pointer)        +0.648           -0.278
   CW and immediate to ALU 1 result            +0.744           -0.182
   Program SRAM to IR                          +0.970           +0.044
   Data bank to LS register                    +0.979           +0.053
   ALU loop                                    +1.022           +0.096
   ==========================================  ===============  ===================

Attempts were judged after the clock tree stage, and then after routing with
the layout extracted as sign-off extracts it (the kit's rules and cut
resistances, capacitance scaled by 1.12 at slow). That extraction agreed with
sign-off's own within 1 ps on the grade's ECO layout.

2 r10: synthesis at the grade's period
======================================

Commits 40a096a and 2eb5ac7, ``make GRADE=135 cts``. Synthesis at 7.407 ns
gave 26,606 cells (26,718 at 8.333 ns), and its estimate missed the clock by
0.03 ns on the freeze path. The die was kept at 1631.04 x 1164.24 um by the
floorplan's kept outline, and utilization came to 53.12 %.

The first clock tree stage (40a096a) read -5.52 ns of setup at slow on
recovery paths from the core reset synchronizer to MAC 3. The tree's detour
step had hung three core_clk loads, two of them MAC 3 readout clock gates, on
ring_clk nets. It took every net fed straight from a clock port as one
branch. The branch head now names the port (2eb5ac7). Release 1.0's tree
moved no load, so its layout is unchanged, which the rebuild at 40a096a
showed byte for byte.

After the tree (2eb5ac7) the functional setup slack at slow, with placement
parasitics, was:

.. table:: Table 2. Worst setup slack by class after the tree, r10

   =====================================  ===========
   Endpoints                              Slack (ns)
   =====================================  ===========
   IR (program SRAM)                      +0.02
   LS registers (data banks)              +0.07
   ALU 1 result                           +0.29
   Run control running (freeze)           +0.34
   Host loader index                      +0.35
   =====================================  ===========

The freeze path runs from the sample FIFO's read pointer on the west edge
(x = 247 um), through the freeze term and the next PC in the middle
(x = 835 to 950 um), to the breakpoint compare beside the PC and the run
control on the east side of the SRAM column (x = 1229 to 1245 um). Its wire
segments cost about 2 ns. The run control's state registers already lay
beside the PC (PC at x = 1209, running at x = 1245), so the placement step
that r08 named was not needed. The SRAM read paths became the limit: the
program SRAM's access takes 6.82 ns at slow with the derate, and its capture
registers were clocked only 0.06 ns after it.

3 r11: SRAM clock offsets and a repair margin
=============================================

Commit 8e5cc5e, ``make GRADE=135 final``. Two settings of the grade only:

- The program SRAM and both banks hang on their capture registers' branch
  0.25 to 0.35 ns ahead of them, as r04 had 0.2 to 0.3 ns. The tables keep
  0 to 0.1 ns. The paths into those SRAMs had over 1 ns of slack after the
  tree in r10.
- Timing repair aims at a setup margin of 0.3 ns, since in r08 paths that the
  placement estimate passed lost up to 0.2 ns by sign-off.

.. table:: Table 3. Worst setup slack by class, r11

   =====================================  ==========  ====================
   Endpoints                              After tree  Routed, kit extraction
   =====================================  ==========  ====================
   IR (program SRAM)                      +0.29       +0.32
   LS registers (data banks)              +0.35       +0.36
   ALU 1 result                           +0.47       +0.11
   ALU 0 result                           +0.61       +0.25
   MAC 3 multiplier                       +0.66       +0.23
   Run control running (freeze)           +0.44       +0.44
   =====================================  ==========  ====================

The clock tree's skew over every sink rose from 0.17 to 0.40 ns at slow with
placement parasitics, inside the 0.6 ns limit, since the three SRAMs now lead
the tree. The routed layout had no overflow and no routing or antenna
violation. Its setup slack was +0.316 ns with the stages' nominal extraction
and +0.107 ns with the kit's, so the nominal extraction again read about
0.2 ns too much.

4 r12: ECO on the kit's extraction
==================================

Commit 37a4e9c. The ECO stage of the grade extracts each corner as sign-off
does and repairs to the same 0.3 ns margin. It placed 264 cells anew and
routed 492 nets again, with no violation. From the ECO log::

   before   slow  setup   0.107     0.000   hold   0.257     0.000
   before   fast  setup   1.944     0.000   hold   0.083     0.000
   after    slow  setup   0.319     0.000   hold   0.402     0.000
   after    fast  setup   1.944     0.000   hold   0.140     0.000

Sign-off's timing checks alone on that layout
(``signoff run signoff/ranohira_dsp_135.toml --only parasitics,slack,clocks,electrical``)
passed all four, with setup +0.319 ns at slow and hold +0.139 ns at fast.
``make GRADE=135`` at commit f821ad8 rebuilt the same ECO layout byte for byte
(6_eco.def sha256 81b4297f...), and the floorplan check (721 items), the
utilization report (56.2 %), the link slack report and the worst paths report
passed on it with sign-off's parasitics.

.. table:: Table 4. Worst setup slack by class with sign-off's parasitics, r12

   =====================================  ===========  ===========
   Class                                  r12 (ns)     Projected
   =====================================  ===========  ===========
   Program SRAM to IR                     +0.319       +0.044
   Data bank to LS register               +0.354       +0.053
   ALU 1 result (sample read, CW)         +0.38        -0.182
   ALU 0 result                           +0.40        (n/a)
   Run control running (freeze)           +0.47        -0.278
   ALU loop                               +0.714       +0.096
   =====================================  ===========  ===========

The least link slack is +0.377 ns (ALU 1 a from the sample stream). Every
class the grade was expected to miss now passes with at least 0.3 ns, so no
further attempt was made. The whole sign-off of this layout is run r13.

5 Not checked here
==================

The r12 sign-off ran the timing checks only. The scan flush, the four-state
reset check and the status capture check ran in r13.
