==================================================
r16: whole sign-off of functional ECO 1, recorded
==================================================

1 Run
=====

At commit d59f3d7, a clean checkout with an empty build folder ran
``make ECO=eco1 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at
THREADS=8. Make first built release 1.0's layout from synthesis to its ECO
stage, which came out byte for byte as release 1.0's (6_eco.def sha256
37fd4399...). It then copied and patched the sources, synthesized the patched
RTL, wrote the ECO's netlist, ran the ECO stage (7_eco1.def sha256
7de18628..., as in r15's last attempt) and signed it off. The whole command
took 33 minutes. CI (.ci/run on a clean clone with an empty HOME) passed at
the same commit in 12 minutes 10 seconds, with ECO 1's bench, coverage and
mutants in it.

2 Sign-off
==========

Sign-off passed every check. These lines are from its report::

   PASS  equiv        6 of 6 items passed, 122 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  frozen       5 of 5 items passed, 192 s
   PASS  slack        39 of 39 items passed, 216 s
   PASS  gatesim      24 of 24 items passed, 511 s
   PASS  power        4 of 4 items passed, 560 s
   PASS  coverage     3 of 3 items passed, 616 s
   PASS  rtl          7 of 7 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 656 s
   PASS  lvs          12 of 12 items passed, 808 s
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ranohira_dsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The rows of runs/signoff.csv under ranohira_dsp_eco1 are this run's. The
mutants check left one survivor, the status receiver's acknowledge stuck at 0
in its capture term, the same one as release 1.0's, which the status capture
check catches. Table 1 gives the frozen figures and the ECO's against release
1.0's (run r08, repeated byte for byte since).

.. table:: Table 1. ECO 1 against release 1.0

   ==================================  ===============  ===============
   Figure                              Release 1.0      ECO 1
   ==================================  ===============  ===============
   Cells added                         (start)          30
   Cells removed, resized, moved       (start)          0, 0, 0
   Nets routed again                   (start)          94
   Setup, slow, func                   +0.649 ns        +0.628 ns
   Hold, fast                          +0.124 ns        +0.125 ns
   Shift setup, slow                   +17.10 ns        +17.10 ns
   core_clk insertion, slow            1.380-1.602 ns   1.380-1.602 ns
   core_clk skew, slow / fast          0.222 / 0.154    0.222 / 0.154
   Power on the workload (typical)     13.227 mW        13.254 mW
   Static IR drop                      0.50 mV          0.50 mV
   Synthesized cells (sign-off count)  26,713           26,742
   Bench throughput                    4.00 MACs/cycle  4.00 MACs/cycle
   ==================================  ===============  ===============

The synthesized cells are those of the ECO's netlist, release 1.0's
synthesized netlist with the ECO's edits. The goals check read cells_moved at
0 and cells_added at 30, against the ceiling of 50, twice the synthesized
difference of 25 cells.

3 Own checks
============

Every own check passed on the ECO's layout, with sign-off's parasitics: the
floorplan check (721 items), utilization (55.6 %), the clock report (every
sink, the twelve new registers among them, within 2.7 ns and a skew of
0.6 ns), the link slack report (152 links, minimum +0.749 ns at ALU 1 b from the immediate; release
1.0: +0.756 ns), the worst paths
report, the scan flush (3,377 flops in 8 chains, the new ones where the ECO
stage stitched them), the four-state reset check on the patched RTL, the
fresh synthesis and the ECO layout's netlist, and the status capture check on
the patched RTL (12 of 12 bench runs).

4 Not run or not recorded
=========================

The bench at d59f3d7 is the first edition of ECO 1's. The tests added after
it (a JUMPR whose operand and immediate differ, the reset value of every
result source, and a payload check in the status capture check) first ran
in sign-off in the release run r17. Release 1.0 and the 135 MHz grade were
not signed off in this run; both passed at commit e8587fd an hour before,
with layouts byte for byte the same, and again in r17.
