===========================================
r08: whole sign-off at the frozen outline
===========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 974f047 with an empty build folder. It rebuilt synthesis and every
layout stage, ran the whole ``signoff run`` with ``--record`` against the
limits that now hold the frozen outline as a goal, and then the own checks.
The run took 57 minutes, 48 of them in sign-off (DRC alone 48 minutes of
wall time, beside the other checks). Its ECO database is the one that r07
built, byte for byte (6_eco.def sha256 37fd4399...).

2 Sign-off
==========

Every check passed. These lines are from the report::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  slack        39 of 39 items passed, 354 s
   PASS  clocks       16 of 16 items passed, 595 s
   PASS  gatesim      22 of 22 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1041 s
   PASS  lvs          12 of 12 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 2894 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ranohira_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check reads die_area_um2 = 1.8989e+06 within 1,898,900 to
1,898,945 um2, and the size check 24,544 logic cells against the ceiling of
58,000.

3 Own checks
============

Every own check passed: the floorplan check (721 items), utilization
(55.5 %), the clock report, the link slack report, the worst paths report,
the scan flush of all eight chains and the four-state reset check. The
status capture check joined the own checks after this run.

4 Figures
=========

Table 1 compares r08 with r03 and r04, the last signed-off layout.

.. table:: Table 1. Figures of r03/r04 and r08

   =====================================  ===============  ===============
   Figure                                 r03, r04         r08
   =====================================  ===============  ===============
   Setup slack, func, slow (ns)           +0.549           +0.649
   Hold slack, fast (ns)                  +0.113           +0.124
   Setup slack, shift, slow (ns)          +17.15           +17.10
   core_clk skew, slow, every sink (ns)   0.600            0.222
   core_clk skew, fast, every sink (ns)   0.357            0.154
   core_clk insertion, slow (ns)          1.212 to 1.812   1.380 to 1.602
   Sign-off clock skew, registers (ns)    0.407            0.211
   Link slack minimum, slow (ns)          +0.579           +0.756
   Power on the workload (mW)             13.35            13.23
   IR drop                                0.04 %           0.04 %
   Placed cells, without fill             31,193           31,129
   Cell area (um2)                        478,918          479,025
   DRC, LVS, antennas                     clean            clean
   =====================================  ===============  ===============

The ten worst setup paths at slow and the five worst hold paths at fast in
func, from ``make worst-paths`` on sign-off's parasitics, are listed below.
Seven setup paths start at the sample FIFO's read pointer or the immediate and
CW registers. The hold paths are all ring ports::

   check  corner    slack  class                  start -> end
   setup  slow     0.648  freeze                 u_sample_fifo.read_pointer[0]$_DFF_PP0_/Q -> u_run_control.running$_DFF_PP0_/D
   setup  slow     0.718  freeze                 u_sample_fifo.read_pointer[0]$_DFF_PP0_/Q -> u_host_loader.host_ready$_DFF_PP0_/D
   setup  slow     0.744  CW fanout              u_front_end.imm[15]$_DFF_PP0_/Q -> u_execute.u_alu_1.result[16]$_DFF_PP0_/D
   setup  slow     0.745  freeze                 u_sample_fifo.read_pointer[0]$_DFF_PP0_/Q -> u_run_control.stop_break1$_DFF_PP0_/D
   setup  slow     0.752  CW fanout              u_front_end.imm[18]$_DFF_PP0_/Q -> u_execute.u_alu_1.result[20]$_DFF_PP0_/D
   setup  slow     0.782  CW fanout              u_front_end.imm[15]$_DFF_PP0_/Q -> u_execute.u_alu_1.result[26]$_DFF_PP0_/D
   setup  slow     0.793  freeze                 u_sample_fifo.read_pointer[0]$_DFF_PP0_/Q -> u_run_control.stop_break0$_DFF_PP0_/D
   setup  slow     0.819  CW fanout              u_front_end.imm[18]$_DFF_PP0_/Q -> u_execute.u_alu_1.result[6]$_DFF_PP0_/D
   setup  slow     0.823  CW fanout              u_front_end.cw_b[0]$_DFF_PP0_/Q -> u_execute.u_alu_0.result[17]$_DFF_PP0_/D
   setup  slow     0.830  CW fanout              u_front_end.imm[15]$_DFF_PP0_/Q -> u_execute.u_alu_1.result[4]$_DFF_PP0_/D
   hold   fast     0.123  port                   ring_in_data[2] -> u_ring_node.register_address[2]$_DFF_PP0_/D
   hold   fast     0.126  port                   ring_in_data[7] -> u_ring_node.break1_enable$_DFF_PP0_/D
   hold   fast     0.129  port                   ring_in_data[1] -> u_ring_node.register_address[1]$_DFF_PP0_/D
   hold   fast     0.130  port                   ring_in_data[7] -> u_ring_node.break0_enable$_DFF_PP0_/D
   hold   fast     0.130  port                   ring_in_data[0] -> u_ring_node.break1_address[8]$_DFF_PP0_/D

The freeze class limits the clock. Its worst path runs from the sample FIFO
through the empty flag, the freeze, the next PC and the breakpoint compare to
the run control, which lies in the south-east corner beside the ring node,
about 800 um from the PC. Two of its nets take about 0.6 ns each. The next
step to move it is to place the run control's state registers beside the PC.
The specification's timing budget (Section 11) carries each row's measured
slack from this run.

5 Not run
=========

The bench of this commit predates the reload rule for core resets and the
status capture check, which landed after r08. Their runs are part of the
release run.
