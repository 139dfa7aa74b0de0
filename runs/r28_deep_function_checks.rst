.. ============================================================================
.. r28_deep_function_checks.rst : deep-memory derivative, function checks
.. ============================================================================

====================================================
r28: deep-memory derivative, function checks
====================================================

1 Run
=====

The deep-memory derivative's RTL, model and bench are the released files with
ECO 1's, ECO 2's and the derivative's own patches (``eco/deep_*.patch``). Its
cases are ECO 2's, with the six that rest on release 1.0's depths made again
under the ``deep_`` prefix, and five new ones (specification, Table 28). The
checks below ran in CI's chains on a clean clone at commit 741aaa9, with an
empty home and build folder (``.ci/run``, 9 min 35 s for all five chains,
while a layout ran beside it). Table 1 lists them.

.. table:: Table 1. Function checks of the derivative

   ==================================================  ======================================  =======
   Command                                             Result                                  Time
   ==================================================  ======================================  =======
   ``make DERIVATIVE=deep bench`` (sign-off's lock,    every check passes                      453 s
   design, bench, coverage and mutants)
   ``make DERIVATIVE=deep held-word-proof``            both units proved, both bad copies      about
                                                       fail as expected                        1 min
   ``make DERIVATIVE=deep capture-check``              12 of 12 runs pass                      about
                                                                                               1 min
   ``make DERIVATIVE=deep seeded-faults``              12 runs pass as the RTL stands, each    about
                                                       fault fails 8 of the 12                 4 min
   ==================================================  ======================================  =======

2 Bench, coverage and mutants
=============================

Sign-off's bench checks gave::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 453 s
   figures: bench_macs_per_cycle=4 bench_cycles=441

Table 2 gives the figures.

.. table:: Table 2. Bench figures

   =============================  ==========================================  =========
   Figure                         Result                                      Bar
   =============================  ==========================================  =========
   Bench runs                     12 of 12 BENCH PASS                         every run
   MACs per cycle, cycles         4.00, 441 (workload loop at entry 720)      3.6
   Lines covered                  100 %, 448 of 448                           90 %
   Branches covered               99.45 %, 182 of 183                         90 %
   Mutants caught, all            30 of 30, 3 proved equivalent, 2 set aside  85 %
   Mutants caught, control        19 of 20                                    70 %
   =============================  ==========================================  =========

The design check allows twelve bench runs and ECO 2 uses twelve, so the four
new tests share runs with ECO 2's nearest ones (``+test=host+upper_loads``,
``+test=breakpoints+upper_targets``, and the two reset runs). The uncovered
branch is the scan-mode arm of the reset synchronizer, as in every release.
The surviving control mutant is release 1.0's known one, the status
receiver's acknowledge stuck at 0 in its capture term, which only reloads a
payload held for the whole transfer. The status capture check catches it; a
hand run of the mutated copy through ``make capture-check`` stopped each of
six runs with "status copy captured twice in one transfer".

3 Seeded faults
===============

``make DERIVATIVE=deep seeded-faults`` runs the twelve runs in the simulator
on the RTL as it stands and on two copies with one fault each. Both faults
fail the same 8 runs (random twice, host, breakpoints, both reset runs,
workload and restart)::

   12 runs pass on the RTL as it stands
   pc_bit9_low in front_end.sv: 8 of 12 runs fail
   BENCH FAIL breakpoints+upper_targets: wrap result 0: expected 57a00001, seen dec001e8
   host_index_bit10_low in host_loader.sv: 8 of 12 runs fail
   BENCH FAIL breakpoints+upper_targets: breakpoint stop 0: 0 of 14 results after 23840 cycles

The target was seen to fail on a sed script that changes nothing and on a
change that every run passes.

4 Proofs
========

The held-word proofs compare the derivative's sample FIFO and host loader
(11-bit index) with copies of the same units whose word registers are enabled
on ready alone, from reset on, with scan_en held low::

   held_sample_word: PASS, expected PASS
   held_sample_word_read with head_shows_word.sed: FAIL, expected FAIL
   held_host_word: PASS, expected PASS
   held_host_word_read with header_without_word.sed: FAIL, expected FAIL

A loader with index bit 10 forced to 0 also fails the proof. The netlist's
equivalence with the derivative's RTL ran in the flow chain of the same CI
run (synthesized and placed netlists) and in sign-off (run r27).

5 Not run
=========

The gate-level runs of the new tests ran only inside sign-off's gatesim
(run r27). No second mutant draw was run.
