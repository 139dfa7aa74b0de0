===============================================================
r13: whole sign-off of the 135 MHz grade, and release 1.0 again
===============================================================

1 Run
=====

At commit fbd3810, two clean checkouts with empty build folders ran side by
side at THREADS=8: ``make GRADE=135 signoff`` for the grade and
``make signoff SIGNOFF_FLAGS=--release`` for release 1.0. Each rebuilt
synthesis and every layout stage.

The grade's first command asked sign-off for ``--record --release`` at once,
which it refused before any check ran (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). The grade
was then signed off with ``--record`` alone on the layout already built
(``make GRADE=135 signoff-run SIGNOFF_FLAGS=--record``), and its own checks
ran after it (``make GRADE=135 own-checks``). Its release run is r14.

2 The 135 MHz grade
===================

The layout is the one that r12 built, byte for byte (6_eco.def sha256
81b4297f...). Sign-off passed every check. These lines are from its report::

   PASS  bench        15 of 15 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  gatesim      22 of 22 items passed, 957 s
   PASS  slack        39 of 39 items passed, 1037 s
   PASS  clocks       16 of 16 items passed, 1093 s
   PASS  power        4 of 4 items passed, 1205 s
   PASS  mutants      2 of 2 items passed, 1285 s
   PASS  rtl          7 of 7 items passed, 1371 s
   PASS  ir           2 of 2 items passed, 1391 s
   PASS  lvs          12 of 12 items passed, 1830 s
   PASS  drc          3 of 3 items passed, 3121 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=14.589 period_ns=7.407 setup_slack_ns=0.31898 hold_slack_ns=0.13859 ...
   SIGNOFF PASS ranohira_dsp_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check reads the die at 1,898,922 um2, inside the frozen outline's
goal, and the size check 24,603 logic cells against the ceiling of 58,000.
The rows of runs/signoff.csv under ranohira_dsp_135 are this run's.

Every own check passed on the grade's layout, with sign-off's parasitics:
the floorplan check (722 items, the kept outline among them), utilization
(56.2 %), the clock report, the link slack report (152 links, minimum
+0.377 ns, ALU 1 a from the sample stream), the worst paths report, the scan
flush of all eight chains (3,365 flip-flops), the four-state reset check and
the status capture check (11 of 11 bench runs at 7.407 ns).

3 Release 1.0 at the same commit
================================

The layout came out as r09's, byte for byte (6_eco.def sha256 37fd4399...),
and ``make signoff`` passed under the release bars, with every own check::

   PASS  bench        15 of 15 items passed, 806 s
   PASS  slack        39 of 39 items passed, 1054 s
   PASS  clocks       16 of 16 items passed, 1100 s
   PASS  gatesim      22 of 22 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1791 s
   PASS  lvs          12 of 12 items passed, 1833 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole command took 41 minutes. Its figures equal r08's (Table 1).

4 Figures
=========

Table 1 compares the two configurations, both from this run.

.. table:: Table 1. Figures of r13

   =====================================  ===============  ===============
   Figure                                 1.0, 120 MHz     Grade, 135 MHz
   =====================================  ===============  ===============
   Setup slack, func, slow (ns)           +0.649           +0.319
   Hold slack, fast (ns)                  +0.124           +0.139
   Setup slack, shift, slow (ns)          +17.10           +16.57
   core_clk skew, slow, every sink (ns)   0.222            0.485
   core_clk skew, fast, every sink (ns)   0.154            0.213
   core_clk skew, registers (ns)          0.211            0.225
   core_clk insertion, slow (ns)          1.380 to 1.602   1.130 to 1.615
   Link slack minimum (ns)                +0.756           +0.377
   Synthesized cells                      26,713           26,601
   Placed cells without fill              31,129           32,531
   Cell area without fill (um2)           479,025          490,786
   Utilization, final                     55.5 %           56.2 %
   IR drop                                0.04 %           0.05 %
   Power on the workload (mW)             13.23            14.59
   Sustained MAC rate                     4.00             4.00
   =====================================  ===============  ===============

The grade's skew over every sink is larger because the program SRAM and both
banks lead their capture registers by about 0.32 ns on purpose. It stays
0.115 ns inside the limit.

5 Not run
=========

The grade's views were built in r14, not here.
