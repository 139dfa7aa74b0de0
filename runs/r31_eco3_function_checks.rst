.. ============================================================================
.. r31_eco3_function_checks.rst : ECO 3, function checks
.. ============================================================================

======================================
r31: ECO 3, function checks
======================================

1 Run
=====

ECO 3's RTL, model and bench are the released files with the patches of ECO
1, ECO 2, the deep-memory derivative and ECO 3 (``eco/eco3_*.patch``). The
specification's Sections 17.1 and 17.2 and the interface specification's
Section 9 stated the change before the RTL patch landed. Its cases are the
derivative's, unchanged, and 14 new ones under the ``eco3_`` prefix, written
from the patched model by ``tests/cases/generate_eco3.py``. The checks below
ran on the sources of commit 2d58ef7, in working trees, and CI's chains ran
on a clean clone of the same sources with an empty home and build folder (``.ci/run``, 8 min 0 s for all five
chains, with ECO 3's bench with coverage in the deep flow chain). Table 1
lists them.

.. table:: Table 1. Function checks of ECO 3

   ==================================================  ============================================  ===========
   Command                                             Result                                        Time
   ==================================================  ============================================  ===========
   ``make ECO=eco3 bench`` (sign-off's lock, design,   every check passes                            10 min 54 s
   bench, coverage and mutants)
   ``make ECO=eco3 bench`` with BENCH_CHECKS of        every check passes (in CI too)                7 min 1 s
   lock, design, bench and coverage
   ``make ECO=eco3 seeded-faults``                     12 runs pass as the RTL stands, and each of   1 min 56 s
                                                       the four faults fails 4 to 8 of them
   ``make ECO=eco3 cw-bit-check``                      no released table A word sets bit 54          1 s
   ``make ECO=eco3 eco-cases``                         the derivative's 26 cases built again         8 s
                                                       unchanged, the 14 ECO 3 cases written
   ==================================================  ============================================  ===========

2 Cases and tests
=================

The 14 cases are a halt on each flag alone, no halt with no flag set, the
bit on a frozen CW, the meetings with a HALT opcode, a breakpoint and the
HALT, START and RESUME commands taken in each cycle from -1 to 38 round the
halting cycle, readouts in flight, a saturating readout issued three cycles
before the halting CW, a resume and a second halt, a kernel that saturates
after its last sat_halt CW and ends at its HALT, and a kernel in the upper
half. Each halt's status word was worked by hand and checked against the
model. The new tests share five of the derivative's twelve runs:
units+sat_halt_flags, ring+sat_halt_trace,
breakpoints+upper_targets+sat_halt_upper, restart+sat_halt_commands and
saturation+sat_halt_meetings.

The two traced cases, eco3_late_readout (H4) and eco3_in_flight, are judged
at every core_clk edge of their scripts at the ports: host_ready, every
pushed word on the result port one edge after its push, and the status read
over the ring at each halt. The check was seen to fail on a scratch trace
whose saturated word loads a cycle early, on one whose run halts a cycle
early, and with the result port's latency off by one either way. The
eco3_after_last case (H3) reads 0x0507 at its HALT, where a saturation halt
on MAC 0 reads 0x0503.

The first bench patch was written against an earlier RTL patch, in which a
RESUME taken in the halting cycle lost to the halt, and against four-word
trace rows. Against the final RTL its command sweep passed, and the trace
runs failed until the patch read the six-word rows::

   fail run/test=ring+sat_halt_trace: BENCH FAIL ring+sat_halt_trace: eco3_late_readout: runs of the trace
   against the script's commands: expected 00000003, seen 000001d0

3 Bench, coverage and mutants
=============================

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 204 s
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 653 s
   figures: bench_macs_per_cycle=4 bench_cycles=441

Lines are covered in full (453 of 453) and branches at 99.46 % (185 of 186),
the one left being the scan-mode arm of the reset synchronizer. The
mutants check caught 30 of 30 (3 proved equivalent, 2 set aside) and 19 of
20 in control logic. The survivor is release 1.0's known one, the status
receiver's acknowledge stuck at 0 in its capture term, which changes nothing
at the ports. On a copy of ECO 3's RTL with it, the bench's
ring+sat_halt_trace and units+sat_halt_flags runs pass alone and fail with
the status capture check ("status copy captured twice in one transfer").

4 Seeded faults
===============

.. table:: Table 2. Seeded faults

   ============================  ================================================================
   Fault                         Runs that fail
   ============================  ================================================================
   pc_bit9_low                   8 of 12
   host_index_bit10_low          8 of 12
   eco3_sat_halt_ignored         5 of 12 (sat_halt_flags, _trace, _upper, _commands, _meetings)
   eco3_sat_halt_without_flag    4 of 12 (sat_halt_flags, _trace, _commands, _meetings)
   ============================  ================================================================

5 Not checked
=============

The new tests share the derivative's runs under the twelve-run limit. The
model's PC and status columns of the traces are used only where a probe
reads them at the ports, through BREAK0 and the status word. The bench's
run times were measured on a machine shared with layout runs.
