.. ============================================================================
.. r39_signoff.rst : sign-off of every configuration with the mended bench
.. ============================================================================

==========================================================
r39: sign-off of every configuration with the mended bench
==========================================================

1 Run
=====

Clean checkouts of commit d1b2d3c with empty build folders ran::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 THREADS=8

for release 1.0 (going on to ECO 1), the grade, the compact derivative
(going on to ECO 2), the low-power revision, the deep-memory derivative
(going on to ECO 3) and revision B, six side by side. Each built its layout
from synthesis, ran sign-off with ``--record`` and then every own check.
``signoff lock`` passed and ``signoff/pending`` was empty. The bench is the
locked one, which arms the samples again before the last full run of its
core_reset test, and no RTL, constraint or flow file changed after run r38.

.. table:: Table 1. Run times, layout, sign-off and own checks

   ====================================  ========
   Checkout                              Time (s)
   ====================================  ========
   Low-power revision                    1,955
   135 MHz grade                         1,994
   Compact derivative, then ECO 2        3,473
   Revision B                            3,521
   Release 1.0, then ECO 1               3,671
   Deep-memory derivative, then ECO 3    6,361
   ====================================  ========

2 Sign-off
==========

Every configuration ended SIGNOFF PASS::

   SIGNOFF PASS ranohira_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_compact_eco2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_deep_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ranohira_dsp_deep_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable, since each run wrote its
configuration's rows of runs/signoff.csv again; they equal the rows of run
r38 value for value. Table 2 gives the bench, gate-level, coverage and
mutant items.

.. table:: Table 2. Bench, netlists, coverage and mutants

   ==============  ======  =======  ===============  ================  =======  =======
   Configuration   Bench   Gatesim  Lines            Branches          Mutants  Control
   ==============  ======  =======  ===============  ================  =======  =======
   Release 1.0     15/15   22/22    100 %, 442/442   99.45 %, 180/181  30/30    19/20
   135 MHz grade   15/15   22/22    100 %, 442/442   99.45 %, 180/181  30/30    19/20
   ECO 1           16/16   24/24    100 %, 448/448   99.45 %, 182/183  30/30    19/20
   Compact         16/16   24/24    100 %, 448/448   99.45 %, 182/183  30/30    19/20
   ECO 2           16/16   24/24    100 %, 448/448   99.45 %, 182/183  30/30    19/20
   Low-power       15/15   22/22    100 %, 442/442   99.45 %, 180/181  30/30    19/20
   Deep            16/16   24/24    100 %, 448/448   99.45 %, 182/183  30/30    19/20
   ECO 3           16/16   24/24    100 %, 453/453   99.46 %, 185/186  30/30    19/20
   Revision B      16/16   24/24    100 %, 453/453   99.46 %, 185/186  30/30    19/20
   ==============  ======  =======  ===============  ================  =======  =======

Bench and gatesim count sign-off's items; every bench run passed on the RTL,
the synthesized netlist and the final netlist, the core_reset run included.
The mutant columns count the mutants caught; besides them, two mutants
(three in the low-power revision and the deep-memory configurations) were
proved equivalent and two were set aside by rule. The limits are 90 % of
lines and branches, 85 % of all mutants and 70 % of control mutants.

The uncovered branch is the same in all nine: the scan-mode arm of the reset
synchronizer (``reset_synchronizer.sv`` line 23), which a bench in the
functional mode does not take. The surviving control mutant is the same in
all nine, and is release 1.0's known one::

   survivor 100 (control): rtl/status_receiver.sv:36:
     u_ring_node.u_status_receiver.acknowledge stuck at 0 in '!acknowledge',
     in the logic of u_ring_node.u_status_receiver.capture

It changes nothing at the ports, since the status payload is held for the
whole transfer, and the bench is locked. The status capture check is the
test that catches it. In a copy of this run's patched sources of release
1.0 with that one change made by hand, the bench's ring and core_reset runs
passed without the check and failed with it, and in such a copy of revision
B's sources the ring run failed with it::

   BENCH FAIL ring: status copy captured twice in one transfer (at 873.700 ns)
   BENCH FAIL core_reset: status copy captured twice in one transfer (at 873.700 ns)

3 Own checks
============

Every own check passed in all nine configurations, and every ``make
signoff`` exited 0:

- floorplan check, utilization, clock report, link slack and worst paths;
- scan flush through every chain (3,367 flops in release 1.0, the grade and
  the low-power revision, 3,379 in ECO 1, 3,439 in the compact derivative
  and ECO 2, 3,452 in the deep-memory derivative, 3,453 in ECO 3 and revision B);
- four-state reset check on the RTL, the synthesized netlist and the final
  layout netlist;
- status capture check, every bench run passing, the core_reset run
  included;
- the bench of ring commands around a core reset, passing;
- for ECO 3 the spare listing (403 gates, 16 of 62 flip-flops and 31 diodes
  usable), the proof of its final netlist (EQUIVALENT) and its seeded faults,
  with all 12 bench runs passing on the RTL as it stands and each fault
  failing some (pc_bit9_low and host_index_bit10_low 8 of 12 runs,
  eco3_sat_halt_ignored 5, eco3_sat_halt_without_flag 4), and for revision
  B the spare listing (403 gates, 62 flip-flops and 31 diodes usable) and
  the proof of its final netlist (EQUIVALENT).

4 Layouts
=========

Every final DEF equals that of run r38 byte for byte (Table 3), so every
figure of run r38 stands: timing, clock, power, IR drop, areas and cell
counts, and the pictures and generated documents made from it.

.. table:: Table 3. Final DEFs of runs r38 and r39

   ==============  ================  ========
   Configuration   DEF               sha256
   ==============  ================  ========
   Release 1.0     6_eco.def         e4dab224
   135 MHz grade   6_eco.def         064816c2
   ECO 1           7_eco1.def        72699259
   Compact         6_eco.def         f26ce23e
   ECO 2           6_eco.def         b6741c5d
   Low-power       6_eco.def         0b23c3a9
   Deep            6_eco.def         4a002708
   ECO 3           6_eco.def         aae229c9
   Revision B      6_eco.def         e6437932
   ==============  ================  ========

5 Not checked
=============

The views were not built again in this run; those of run r38's layouts,
which these equal, were built and read back. No release run was made.
