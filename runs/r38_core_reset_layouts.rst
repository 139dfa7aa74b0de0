.. ============================================================================
.. r38_core_reset_layouts.rst : every configuration with the sender's core reset
.. ============================================================================

===============================================================
r38: every configuration with the core reset of the ring sender
===============================================================

1 Run
=====

Clean checkouts of commit 4639235 with empty build folders ran::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 THREADS=8

for release 1.0 (going on to ECO 1), the grade, the low-power revision, the
deep-memory derivative, revision B and ECO 3, side by side. Each built its
layout from synthesis, ran sign-off with ``--record`` and then every own
check. Every layout keeps its released outline and ends each chain on a reset
flop, and ECO 3 is laid out anew with the derivative's settings. The
derivative's run also went on to ECO 3 and was stopped there by hand, since
ECO 3 ran in a checkout of its own.

The compact derivative's run went on to ECO 2, and ECO 2 failed (Section 4).
After two fixes, clean checkouts of commit 43873c4 ran the compact
derivative and ECO 2 again in the same way, ECO 2 with SIGNOFF_JOBS=4. Their
figures below are from those runs.

2 Sign-off
==========

All nine configurations ended with the same verdict, for example::

   OPEN  coverage     1 of 2 items passed
   OPEN  bench        14 of 15 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 22 items passed
   SIGNOFF OPEN ranohira_dsp (not signed off): 25 passed; open: bench, coverage,
     mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The four open items are the rows of signoff/pending for the locked bench's
core_reset test (run r37). Every other check passed, crossings, constrained
and exceptions included. The path from core_rst_n to the clears of the new
synchronizer is timed under the port's bound::

   Endpoint: u_ring_core_reset_sync.u_synchronizer.data_out$_DFF_PN0_
   7.0466   data arrival time (the port at 6.0702)
   1.0048   slack (MET)

The record check was not applicable, since each run wrote its configuration's
rows of runs/signoff.csv again.

3 Own checks
============

Every own check passed in all nine configurations:

- floorplan check, with every chain ending on a reset flop that is not a
  spare and none on a synchronizer's first stage;
- utilization, clock report, link slack and worst paths (Table 1);
- scan flush through every chain;
- four-state reset check on the RTL, the synthesized netlist and the final
  layout netlist, so the misses of the deep-memory derivative and ECO 3 in
  signoff/pending (run r33) are gone, and their rows with them;
- status capture check, with the core_reset run as its listed miss and no
  capture failure in it;
- the core_reset stand-in, passing with the samples armed and failing at the
  status read after the HALT and START without the core reset patch;
- the bench of ring commands around a core reset, passing;
- for ECO 3 the spare listing, the proof of its final netlist and its seeded
  faults, 4 of 4 caught (pc_bit9_low and host_index_bit10_low by 7 of 11
  runs, eco3_sat_halt_ignored by 5, eco3_sat_halt_without_flag by 4), and
  for revision B the spare listing (403 gates, 62 flip-flops and 31 diodes
  usable, every SRAM output in reach) and the proof of its final netlist.

Chain 7 holds 112 flops in release 1.0, two more than before, the flops of
the new synchronizer. The pin documents written again from this run's
layouts of release 1.0, the grade and the compact and deep-memory
derivatives equal release 1.8's but for the run named in their heading.

4 ECO 2
=======

At commit 4639235 ECO 2's metal-only mapping stopped on the compact
derivative's new layout::

   Error: eco2_layout.tcl, 31 eco2: no circuit of two spare cells gives keep
     from the 19 nets that may be routed again

Commit a1d0611 lays ECO 2 out anew with the derivative's settings, as ECO 3.
Its sign-off then failed on setup at slow::

   fail setup/func/slow_1p08V_125C: -0.30961 ns (at least 0),
     u_execute.u_mac_1.u_readout.result[31]$_DFF_PP0_/Q to
     u_execute.u_alu_0.result[17]$_DFF_PP0_/D; 22 of 7425 endpoints miss

The flow's ECO stage had read +0.276 ns on its nominal extraction. MAC 1's
readout register drove 197 fF in sign-off's extraction, with a 1.17 ns slew,
through a chain of weak gates. Commit 43873c4 gives the compact derivative
the ECO stage of the grade and the deep-memory derivative: parasitics
extracted as sign-off extracts them and a setup margin of 0.1 ns, which also
applies in the clock tree and route stages. The derivative and ECO 2 were
then laid out again, and both passed every timing check.

5 Figures
=========

Table 1 gives the main figures against release 1.8's (run r36).

.. table:: Table 1. Run r36 and this run

   ==================  ===================  ===================  =================  =============
   Configuration       Setup slow (ns)      Hold fast (ns)       Skew slow (ns)     Power (mW)
   ==================  ===================  ===================  =================  =============
   Release 1.0         +0.649 to +0.108     +0.124 to +0.128     0.222 to 0.359     13.23 to 13.55
   135 MHz grade       +0.319 to +0.261     +0.139 to +0.135     0.485 to 0.448     14.59 to 14.36
   ECO 1               +0.628 to +0.109     +0.125 to +0.128     0.222 to 0.359     13.25 to 13.58
   Compact             +0.250 to +0.518     +0.119 to +0.096     0.531 to 0.416     13.90 to 14.04
   ECO 2               +0.250 to +0.287     +0.119 to +0.103     0.531 to 0.262     13.90 to 13.87
   Low-power           +0.450 to +0.288     +0.118 to +0.115     0.419 to 0.391     10.91 to 10.95
   Deep                +0.155 to +0.176     +0.071 to +0.133     0.524 to 0.577     12.52 to 12.40
   ECO 3               +0.152 to +0.193     +0.071 to +0.124     0.525 to 0.503     12.52 to 12.54
   Revision B          +0.248 to +0.223     +0.116 to +0.107     0.467 to 0.431     12.65 to 12.64
   ==================  ===================  ===================  =================  =============

Release 1.0's worst path now runs from a load/store register to the run
control's running flag (+0.107 ns), and its SRAM rows have 1.00 ns and more.
The low-power revision's workload energy is 203.7 nJ over 18,613.7 ns against
its goal of 221.6 nJ. The deep-memory derivative's skew at slow is 0.577 ns
against the 0.6 ns limit. Global route overflow was 10 tracks in release 1.0,
66 in the grade, 26 in the compact derivative, 13 in ECO 2, 12 in the
low-power revision, 17 in the deep-memory derivative, 19 in revision B and 6
in ECO 3, each cleared by detailed routing.

6 Views
=======

After the run, ``make views`` built the views of all nine layouts and read
them back. The first attempt failed the views check in every configuration::

   problem: core_rst_n has the arcs {core_clk setup, ring_clk setup} in the
     timing model, not {core_clk setup}

since core_rst_n now also clears ring_clk registers. The check now expects
both arcs (scripts/check_views.tcl), and every views check then passed.
``make lef-compare`` found the LEF of the grade, ECO 1 and the low-power
revision equal to release 1.0's, ECO 2's equal to the compact derivative's,
and ECO 3's and revision B's equal to the deep-memory derivative's, in size
and every pin shape.

7 Not checked
=============

The views were not compared with release 1.8's, which were not rebuilt.
Coverage and mutants did not run (Section 2). The spare pools of the compact
and deep-memory derivatives were not listed, since no configuration maps a
change onto them any more.
