.. ============================================================================
.. low_power_rtl_checks.rst : low-power RTL patch against release 1.0
.. ============================================================================

=============================================
Low-power revision: RTL checks on the patch
=============================================

1 Run
=====

The low-power revision changes two things in release 1.0's RTL
(``eco/low_power_rtl.patch``). A clock gate, u_pipeline_gate, enabled by
running | start_taken, now sits above the front end and the execute stage,
and the sample FIFO's word register is gated by sample_valid & sample_ready
instead of sample_ready, so that it holds between offered samples. The first
change should alter no register. The second leaves the word register unequal
to the frozen RTL's, but only where no port reads it.

The checks ran at commit 7307c52 with ``THREADS=4``, from an empty
``build/low_power`` but for the bench, which ran at 7d41398 with the same
RTL, patch and bench. Table 1 lists them.

.. table:: Table 1. Checks

   =================================================  ================================  =======
   Command                                            Result                            Time
   =================================================  ================================  =======
   ``make DERIVATIVE=low_power bench``                5 of 5 checks pass                237 s
   ``make DERIVATIVE=low_power held-word-proof``      proved, and failed on the bad     13 s
                                                      copy as expected
   ``make DERIVATIVE=low_power frozen-equiv``         proved, and not proved on the     152 s
                                                      bad patch as expected
   ``make DERIVATIVE=low_power capture-check``        11 of 11 runs pass                10 s
   ``make DERIVATIVE=low_power fifo-word-proof``      proved, and failed with           39 s
                                                      word_valid unreset as expected
   =================================================  ================================  =======

The time of ``frozen-equiv`` includes synthesis of the patched RTL (45 s)
and of the bad patch (47 s).

2 Bench, coverage and mutants
=============================

Sign-off's bench checks ran on the patched RTL with release 1.0's locked
bench (``signoff run signoff/ranohira_dsp_low_power.toml --only
lock,design,bench,coverage,mutants``)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  mutants      2 of 2 items passed, 236 s
   SIGNOFF PARTIAL ranohira_dsp_low_power (not signed off): 5 passed

Table 2 gives the figures.

.. table:: Table 2. Bench figures

   =============================  ==========================================  =========
   Figure                         Result                                      Bar
   =============================  ==========================================  =========
   Bench runs                     11 of 11 BENCH PASS                         every run
   MACs per cycle, cycles         4, 441                                      (recorded)
   Lines covered                  100 %, 442 of 442                           90 %
   Branches covered               99.45 %, 180 of 181                         90 %
   Mutants caught, all            30 of 30, 3 proved equivalent, 2 set aside  85 %
   Mutants caught, control        19 of 20                                    70 %
   =============================  ==========================================  =========

The uncovered branch is the scan-mode arm of the reset synchronizer
(``reset_synchronizer.sv`` line 23). The control survivor is release 1.0's
own, the status receiver's acknowledge stuck at 0 in its capture term
(``status_receiver.sv`` line 36). It changes nothing at the ports, since the
status payload is held for the whole transfer, so no test at the ports can
kill it, and the bench and its released cases are locked. The status capture
check catches it on the patched RTL as well. With that one change in a copy
of the patched sources, run by hand, the 5 runs tried (units, ring, streams,
host and workload) all stop with "status copy captured twice in one
transfer". One of the mutants
proved equivalent is the pipeline gate held open (start_taken stuck at 1 in
its enable), as expected of a gate that only saves power.

3 Held sample word
==================

``make DERIVATIVE=low_power held-word-proof`` proves the patched sample FIFO
equal to the frozen one at sample_ready, head and empty, from reset on, for
any clock, reset, sample and pop inputs (``tests/formal/sample_fifo_held.sv``,
PDR, unbounded). The frozen ``rtl/sample_fifo.sv`` and the patched copy are
read side by side under their own module names. The bad copy applies
``tests/formal/head_shows_word.sed`` to both FIFOs, so that head shows the
word register while the FIFO is empty, and only the held word can then tell
them apart::

   held_word: PASS, expected PASS
   held_word_read with head_shows_word.sed: FAIL, expected FAIL

The proof took 6 s and the counterexample was found at step 4.

The proof holds scan_en low. With scan_en free the same proof fails at head
in 6 steps, because a high scan enable opens the entry gates, which then load
the word register. In the netlist those flip-flops shift the scan chain
instead, so the difference is confined to the RTL's scan mode.

``make DERIVATIVE=low_power fifo-word-proof`` now reads the derivative's
patched copy (commit 7307c52; it had read the frozen ``rtl/``). The patched
word register is proved invisible at the ports without its reset, and the
proof fails with word_valid unreset.

4 Equivalence with the frozen RTL
=================================

The equivalence tool compares a netlist with RTL, so the patched RTL is
reached through its synthesized netlist. ``make DERIVATIVE=low_power
frozen-equiv`` proves that netlist, register by register from any paired
state, first against the patched RTL and then against the frozen RTL with the
patched ``sample_fifo.sv`` in place of the frozen one. Both proofs passed, the
second in 13 s. Because the pairing is one to one and by name, the two proofs
together make the patched RTL equal to that reference register by register.
Section 3 then covers the one substituted module at its ports from reset.

Against the fully frozen RTL the same netlist fails, and the 32 bits of the
sample FIFO's word register are the only points that differ, which is the
reason for the substitution. With scan_en free the tool finds a run in which
the designs part at a bank SRAM's data input, through the scan enable as in
Section 3. With scan_en held low it finds no such run and ends without a
proof either way.

The bad patch (``tests/equiv/pipeline_gate_running.sed``) enables the
pipeline gate by running alone. The proof of its netlist does not pass and
names 15 points that differ: cw_valid, pc[0] to pc[8], fetch_valid, ir_valid,
table_valid and the ring node's two break enables. The tool ends this run
without a proof either way (exit 2), not with a finding of inequality,
because it reached none of these points by a run from reset. The start
command arrives through the ring, too deep for its search. The target
therefore requires a failed run that names the PC. Run by hand in the simulator,
the same bad patch failed 4 of the 5 bench runs tried (random, streams,
workload and restart), and passed units.

The proof of the patch rests on these assumptions:

- Clock gates are taken as the enables of their registers, so that the
  pipeline gate, which the frozen RTL lacks, needs no partner. Glitches on
  gated clocks are left to timing and gate-level simulation.
- Glitches on clocks and resets are not checked, and the SRAMs are compared
  at their pins, as in every equivalence run of the project.
- The sample FIFO is equal only at its ports, from a core reset, with
  scan_en low (Section 3).

5 Status capture check
======================

``make DERIVATIVE=low_power capture-check`` ran the bench's 11 runs in the
simulator with the bound check that the ring's status copy loads once per
four-phase transfer. Every run passed.

6 Not run
=========

The bench and its checks were not run on a synthesized or laid-out netlist,
and the patch's power saving is not measured here. The held-word proof does
not cover scan mode. The equivalence proof of the bad patch ends without a
trace, so the inequality of that patch rests on the points that differ and on
the bench runs.
