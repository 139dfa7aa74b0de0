=============================
r01: trial netlist, placement
=============================

1 Run
=====

The first full-size synthesis and placement, from a clean build folder at
commit ecab69a, with ``make ci-flow THREADS=4``. The RTL holds four MACs.

2 Cell count and MAC count
==========================

Synthesis at the slow corner gave 26,655 cells (five SRAMs and 105 clock gates
among them) and 3,361 flip-flops. Placement with scan flip-flops, the scan
enable tree and repair buffers gave 30,274 cells, against the plan's estimate
of about 29,000. A unit-by-unit trial synthesis gave the split in Table 1.

.. table:: Table 1. Cells by unit, hierarchical trial synthesis

   ========================  ================  ===========
   Unit                      Cells             Flip-flops
   ========================  ================  ===========
   Register file             8,213             1,152
   Each MAC                  3,118 to 3,144    317
   ALU 0, ALU 1              1,559, 1,566
   Load/store                464
   Front end                 380
   Sample and result FIFO    325, 323
   Ring node                 215
   Host loader               179
   ========================  ================  ===========

A MAC is about 3,100 cells, so three MACs would give about 27,200 placed cells
and five about 33,400. Four comes nearest 29,000, so the MAC count stays at
four and the CW layout of the specification stands.

3 Placement
===========

The outline follows from 53 % utilization at 1.4 : 1: die 1629.12 x
1164.24 um, core 1579.20 x 1111.32 um. After placement the utilization is
54.8 %. These lines are from the placement log::

   setup at slow, functional constraints
   worst slack max 0.533
   tns max 0.000
   u_front_end.ir[18]$_DFF_PP0_/D                                  7.75  6.76  0.99 (MET)
   u_execute.u_load_store.g_bank[1].value[1]$_DFF_PP0_/D           7.75  6.73  1.02 (MET)
   u_front_end.cw_b[3]$_DFF_PP0_/D                                 7.75  5.43  2.32 (MET)
   Total          1713789        292901           17.09%             0 /  0 /  0

The worst path ends on the run state (``u_run_control.running``), which the
freeze logic feeds. The 512-word SRAM paths (program SRAM to IR 0.99 ns, bank
1 to its load/store register 1.02 ns) keep their margin without the planned
clock skew, which is not applied before the clock tree. The link slack report
gives 0.673 ns as its minimum (ALU1 b from IMM), with the IMM register output
carrying 0.141 pF.

4 Findings
==========

A first attempt put the MACs into the wings with region fences. Only flip-flops
and clock gates keep their unit names after flat synthesis, so the fences held
registers but shut out their logic, and placement missed by 0.21 ns. The
fences were dropped. The placer now puts the register file in the east wing
and the result FIFO in the centre band, which differs from the plan's
floorplan. The capture registers of the SRAMs are pre-placed under their
pins, and lie within 35 um of them.

Global routing of the placement converged to zero overflow in six extra
iterations, with Metal4 the fullest layer at 20.9 %.

5 Not run
=========

No clock tree, routing or sign-off timing was run here. Hold and the planned
useful skew are therefore not yet measured.
