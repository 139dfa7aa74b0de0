=====================================================
r25: low-power revision, layout attempts and sign-off
=====================================================

1 Run
=====

The low-power revision (``make DERIVATIVE=low_power``, specification Section
15) was laid out six times at THREADS=8, each from the synthesis of the
patched RTL (run r24), and then signed off with ``--record`` from a clean
checkout of commit 20459e2 with an empty build folder::

   make DERIVATIVE=low_power signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

Release 1.0's breakdown comes from its own layout (6_eco.def sha256
37fd4399..., rebuilt byte for byte) and a sign-off power run on it
(``signoff run signoff/ranohira_dsp.toml --only power``), which gave 13.227
mW and 246.2 nJ, as run r08 did. Its timing figures at each corner come from
``--only slack,clocks,ir`` on the same layout. ``make power-tables`` made the
breakdowns of both layouts.

2 Where release 1.0's power goes
================================

Table 1 gives release 1.0's power by group. Sign-off's own groups (macro
5.100, clock 2.226, sequential 3.631 and combinational 2.270 mW) are the sums
of these rows.

.. table:: Table 1. Release 1.0's workload power by group, before and after

   ==============================  =======  ===========  =======  ===========
   Group                           Cells    Before (mW)  Cells    After (mW)
   ==============================  =======  ===========  =======  ===========
   SRAMs                           5        5.100        5        4.464
   Clock tree above the gates      98       1.169        54       0.640
   Clock gates                     105      0.229        106      0.107
   Clock branches below the gates  631      0.827        659      0.884
   Flip-flops                      3,365    3.631        3,365    2.966
   Repair and port buffers         5,660    1.199        5,915    0.796
   Logic                           21,270   1.071        21,423   1.053
   Total                           31,134   13.227       31,527   10.910
   ==============================  =======  ===========  =======  ===========

Table 2 gives the units that take the most, and Table 3 the phases of the
workload run: the program and table load (990 host words, 2,658.5 to
11,013.7 ns), the ring set-up before and after it, the kernel from the start
to the last of six results (445 cycles, 12,617.7 to 16,326.3 ns), and the
rest (resets, status polls, idle tail). The phase figures come from the
project's own simulation of the workload on each final netlist, with
OpenSTA on sign-off's typical parasitics, and are estimates. Energy does not
add up over windows, since OpenSTA prices each SRAM clock edge by the mean
duties of its enables over the window, so a short busy window gives the SRAMs
more energy than a long one (the sum of the phases is 319.0 nJ before and
275.9 nJ after, against 245.8 nJ and 202.7 nJ over the whole run).

.. table:: Table 2. Units, sign-off's whole run (mW)

   =========================  ======  =====
   Unit                       Before  After
   =========================  ======  =====
   clock tree                 1.997   1.524
   u_program_ram              1.412   1.190
   repair and port buffers    1.199   0.796
   u_table_b_ram              1.188   0.975
   u_table_a_ram              1.173   0.961
   u_sample_fifo              0.711   0.141
   u_execute.u_register_file  0.703   0.660
   u_bank1_ram                0.690   0.697
   u_bank0_ram                0.688   0.681
   u_execute.u_mac_0 to 3     2.404   2.328
   u_front_end                0.350   0.322
   u_host_loader              0.315   0.236
   =========================  ======  =====

.. table:: Table 3. Power by phase (mW), the project's estimate

   ======================  =========  ======  ======  ======
   Phase                   Time (ns)  Before  After   Change
   ======================  =========  ======  ======  ======
   Program and table load  8,355.2    10.542  9.192   -1.350
   Ring set-up             3,408.8    5.888   1.242   -4.646
   Kernel                  3,708.6    52.411  51.512  -0.899
   Rest                    3,141.1    5.249   1.223   -4.026
   Whole run               18,613.7   13.207  10.891  -2.316
   ======================  =========  ======  ======  ======

Outside the kernel release 1.0 spends about 5.2 to 5.9 mW with the core
halted. Of that, the tree above the gates and the gates take 1.5 mW, the
sample word register and the sample entries' data pins 0.6 mW, and the host
word register with the SRAM data and mask inputs and the repair buffers of
its bus about 1.5 mW: the bench offers changing data on both buses in cycles
without valid, and both word registers took it whenever ready was high.

3 Estimates before the change
=============================

Table 4 gives each measure's estimate from Tables 1 and 2, the line that
calls for it, and what was measured.

.. table:: Table 4. Measures

   ============================  ==================================  =============  ====================
   Measure                       Line                                Estimate (mW)  Measured (mW)
   ============================  ==================================  =============  ====================
   Pipeline gate                 tree above the gates, clock gates   0.3 to 0.4     0.64 with the next
                                                                                    three (attempt 1)
   Root set before the tree      tree above the gates                (none)
   Tree buffers of 8x at most    tree, branches                      0.1 to 0.2     0.13 (attempt 5c),
                                                                                    not kept
   Smaller cells on slack        logic, repair buffers               under 0.1      not separated, not
                                                                                    kept
   Sample word register          flip-flops                          0.5 to 0.6     0.57 (attempt 1)
   Host word register            SRAMs, flip-flops, repair buffers   0.9 to 1.3     1.06 (attempt 2)
   Sum                                                               1.8 to 2.6     2.32 (record)
   ============================  ==================================  =============  ====================

The estimates sum to more than the goal's 1.32 mW, with the two word
registers alone at 1.4 to 1.9 mW. The pipeline gate's estimate is the tree
and gate power that feeds only the front end and the execute stage, for the
80 % of the run outside the kernel. The breakdown of release 1.0 was made
beside the first attempt, and the host word register's measure followed it.

4 Attempts
==========

Table 5 gives each attempt. Attempts 1 to 4 ran in the working build, and
5a to 5c side by side in three clean checkouts.

.. table:: Table 5. Layout attempts

   =======  ==========================================  ========  ========  ========  ======  ========================================
   Attempt  Change                                      Power     Setup     Skew      GR      Result
                                                        (mW)      (ns)      (ns)      over
   =======  ==========================================  ========  ========  ========  ======  ========================================
   1        pipeline gate, sample word register, root   12.018    (n/a)     (n/a)     (n/a)   power alone measured
            set before the tree, 8x tree buffers,
            SRAM clocks in the tree, smaller cells on
            slack
   2        host word register (commit 5337c3c)         10.960    +0.155    0.246     442     sign-off FAIL: die area 1,907,300 um2
                                                                                              over the goal, outline sized from the
                                                                                              netlist
   3        release 1.0's die, no smaller cells         (n/a)     (n/a)     0.689     782     stopped at the final stage: skew over
                                                                                              0.6 ns, clock branches detoured round
                                                                                              channel C2's east mouth
   4        placer aims at 90 % of the capacity         (n/a)     -0.507    (n/a)     756     stopped before detailed routing: the
                                                                                              same mouth at 127 %
   5b       release 1.0's tree buffers alone            11.043    +0.373    (n/a)     636     routed, mouth still over
   5a       soft channel blockages and release          10.910    +0.450    0.309     3       kept (commit 20459e2)
            1.0's tree buffers
   5c       soft channel blockages, 8x buffers          10.783    +0.180    0.494     5       not kept
   =======  ==========================================  ========  ========  ========  ======  ========================================

Power is sign-off's; setup is sign-off's at slow where it ran, and the flow's
estimate otherwise. Skew is the flow's clock report at slow over every sink.
GR over is the tracks over the adjusted capacity at the last global route.

In attempt 2 the worst setup path ran from the sample FIFO's read pointer
through the head multiplexer to an ALU result, with 1x cells driving 50 to
100 fF at slews up to 1.3 ns: the recovery after timing repair had made them
smaller on a slack that the placement estimate overstated by 0.4 ns. The
recovery was dropped. The outline of attempt 2 came from the revision's own
netlist at 53 %, 8,400 um2 larger than release 1.0's die, so the settings
now keep release 1.0's outline, as the grade does.

Attempts 3 and 4 show the cause of the congestion: the placer put logic into
channel C2 up to its east mouth, where the register file's read buses and
the CW's table A half meet (global route at 1180 to 1210 um, 648 to 691 um,
127 % of capacity). Release 1.0's placement had left that mouth clear by
chance; the revision's netlist, 323 cells larger after synthesis, moved the
register file up to the mouth. The compact derivative's soft blockages below
the capture rows cured it at once (3 and 5 tracks over). With them, 8x
buffers saved 0.13 mW but cost 0.27 ns of setup and 0.19 ns of skew, so
release 1.0's buffer list was kept.

5 Sign-off
==========

The clean checkout rebuilt the layout of attempt 5a byte for byte (6_eco.def
sha256 e6406fad...), and sign-off passed with every own check::

   PASS  bench        15 of 15 items passed, 567 s
   PASS  gatesim      22 of 22 items passed, 657 s
   PASS  power        4 of 4 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ranohira_dsp_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals read power_mw 10.910 (at most 11.9), workload_energy_nj 203.08
(at most 221.6), workload_ns 18,614 (18,400 to 18,800) and die_area_um2
1,898,922. The own checks passed: the floorplan check, utilization 55.9 %,
the clock report, the link slack report (minimum +0.666 ns, ALU0 b from the
immediate), the scan flush of 3,365 flip-flops in eight chains, the
four-state reset check and the status capture check in all 11 runs. The
tables of Sections 2 and 6 were made from attempt 5a's power run on the same
layout, whose figures equal the record's.

6 Before and after
==================

Table 6 sets the revision against release 1.0 (run r08's layout).

.. table:: Table 6. Release 1.0 and the low-power revision

   =========================================  ======================  ======================
   Figure                                     Release 1.0 (r08)       Revision (r25)
   =========================================  ======================  ======================
   Power on the workload, typical (mW)        13.227                  10.910
   Energy over the run (nJ)                   246.2                   203.1
   Run length (ns)                            18,613.7                18,613.7
   SRAMs, clock, flip-flops, other (mW)       5.100, 2.226, 3.631,    4.464, 1.631, 2.966,
                                              2.270                   1.849
   Kernel window, typical (mW), estimate      52.41                   51.51
   Outside the kernel, typical (mW),          7.88                    5.22
   estimate
   Whole run at slow with leakage (mW),       10.78 (leakage 0.034)   8.88 (leakage 0.035)
   estimate
   Setup, func, slow / typical / fast (ns)    +0.649 / +2.780 /       +0.450 / +2.517 /
                                              +3.218                  +3.036
   Hold, func, slow / typical / fast (ns)     +0.386 / +0.219 /       +0.384 / +0.235 /
                                              +0.124                  +0.118
   Setup, shift, slow (ns)                    +17.10                  +16.37
   core_clk insertion, slow (ns)              1.380 to 1.602          1.676 to 2.095
   core_clk insertion, fast (ns)              0.614 to 0.768          0.725 to 0.947
   core_clk skew, every sink, slow / fast     0.222 / 0.154           0.419 / 0.222
   (ns)
   Sign-off clock skew, registers (ns)        0.211                   0.255
   Link slack minimum, slow (ns)              +0.756                  +0.666
   Static IR drop (mV)                        0.50                    0.49
   Synthesized cells                          26,713                  27,036
   Placed cells, without fill                 31,129                  31,522
   Cell area (um2)                            479,025                 485,145
   Global route, tracks over                  4                       3
   =========================================  ======================  ======================

The margins given up for power are 0.20 ns of setup at slow, 6 ps of hold at
fast, and 0.20 ns of skew over every sink at slow. The earliest sink is
table B's clock pin: the tree builder balanced the SRAMs with the rest, and
their capture registers are clocked 0.01 to 0.35 ns after them at slow
(table B 0.28 to 0.35 ns), where release 1.0 held every SRAM within 0.1 ns
ahead of its registers by branches of its own. The insertion delay
grows by up to 0.49 ns at slow, within the 2.7 ns limit, because the tree
passes the pipeline gate and then each unit's gate. The clock root, set
before the tree was built, stands at (805.0, 370.4) um in the centre band,
and the pipeline gate at (814.1, 646.4) um, the centre of its 83 gates. Release 1.0's figures at
typical and fast and for hold at slow come from ``--only slack,clocks,ir`` on
its rebuilt layout, which repeats run r08's.

7 Not run or not checked
========================

The phase and kernel figures, and the slow-corner power, are the project's
estimates, not sign-off's; the slow estimate scales sign-off's typical
extraction by 1.12, since no slow extraction is kept with the power run.
The measures of attempt 1 were not separated, and the smaller cells' saving
was never measured alone. The soft channel blockages are placement guidance
in the DEF; they are not in the LEF, which equals release 1.0's.
