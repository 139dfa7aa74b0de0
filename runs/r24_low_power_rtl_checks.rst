.. ============================================================================
.. r24_low_power_rtl_checks.rst : low-power RTL patch against release 1.0
.. ============================================================================

==================================================
r24: low-power revision, RTL checks on the patch
==================================================

1 Run
=====

The low-power revision changes three things in release 1.0's RTL
(``eco/low_power_rtl.patch``). A clock gate, u_pipeline_gate, enabled by
running | start_taken, sits above the front end and the execute stage. The
sample FIFO's word register is gated by sample_valid & sample_ready in place
of sample_ready, and the host loader's by host_valid & host_ready in place of
host_ready, so that both hold between offered words. The first change should
alter no register. The other two leave the word registers unequal to the
frozen RTL's, but only where nothing reads them.

The checks first ran on the patch with the pipeline gate and the sample word
register alone (commits 7d41398 and 7307c52, ``THREADS=4``, from an empty
``build/low_power`` but for the bench). The host word register joined the
patch at commit 5337c3c. Its proof and the equivalence with both word
registers ran at commit 56f9d6b, and the bench, coverage and mutants on the
whole patch ran inside the revision's sign-off runs (run r25). Table 1 lists
the checks on the whole patch.

.. table:: Table 1. Checks on the whole patch

   =================================================  ================================  =======
   Command                                            Result                            Time
   =================================================  ================================  =======
   sign-off's bench, coverage and mutants (run r25)   every check passes                about
                                                                                        12 min
   ``make DERIVATIVE=low_power held-word-proof``      both units proved, and both       20 s
                                                      failed on the bad copies as
                                                      expected
   ``make DERIVATIVE=low_power frozen-equiv``         proved, and not proved on the     129 s
                                                      bad patch as expected
   ``make DERIVATIVE=low_power capture-check``        11 of 11 runs pass                10 s
   ``make DERIVATIVE=low_power fifo-word-proof``      proved, and failed with           39 s
                                                      word_valid unreset as expected
   =================================================  ================================  =======

The time of ``frozen-equiv`` includes synthesis of the bad patch. The
capture check and the FIFO word proof ran on the first patch, whose sample
FIFO, status path and ring node are those of the whole patch.

2 Bench, coverage and mutants
=============================

Sign-off's bench checks ran on the first patch with release 1.0's locked
bench (``signoff run signoff/ranohira_dsp_low_power.toml --only
lock,design,bench,coverage,mutants``), and again on the whole patch inside
the sign-off runs of run r25, with the same verdicts and figures::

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

3 Held word registers
=====================

``make DERIVATIVE=low_power held-word-proof`` proves the patched sample FIFO
equal to the frozen one at sample_ready, head and empty, from reset on, for
any clock, reset, sample and pop inputs (``tests/formal/sample_fifo_held.sv``,
PDR, unbounded). The frozen ``rtl/sample_fifo.sv`` and the patched copy are
read side by side under their own module names. The bad copy applies
``tests/formal/head_shows_word.sed`` to both FIFOs, so that head shows the
word register while the FIFO is empty, and only the held word can then tell
them apart::

   held_sample_word: PASS, expected PASS
   held_sample_word_read with head_shows_word.sed: FAIL, expected FAIL
   held_host_word: PASS, expected PASS
   held_host_word_read with header_without_word.sed: FAIL, expected FAIL

The sample FIFO's proof took 6 s and its counterexample was found at step 4.

The same target proves the patched host loader equal to the frozen one from
reset on, for any host, halt and LOAD inputs (``tests/formal/host_loader_held.sv``,
PDR, unbounded): host_ready, loader_open, loader_busy, the five write
strobes and write_index at every step, and write_data whenever a write
strobe is high, since an SRAM takes it only then. The bad copies apply
``tests/formal/header_without_word.sed``, which decodes a header without an
offered word, so that the header's fields come from the held word in one copy
and from the bus in the other. The formal front end takes the package import
only outside the module header, so the make target moves it to the top of
each copy.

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
patched ``sample_fifo.sv`` and ``host_loader.sv`` in place of the frozen ones.
Both proofs passed. Because the pairing is one to one and by name, the two proofs
together make the patched RTL equal to that reference register by register.
Section 3 then covers the one substituted module at its ports from reset.

Against the fully frozen RTL the netlist of the first patch fails, and the
32 bits of the sample FIFO's word register are the only points that differ,
which is the reason for the substitution. The host word register is
substituted the same way. With scan_en free the tool finds a run in which
the designs part at a bank SRAM's data input, through the scan enable as in
Section 3. With scan_en held low it finds no such run and ends without a
proof either way.

The bad patch (``tests/equiv/pipeline_gate_running.sed``) enables the
pipeline gate by running alone. The proof of its netlist does not pass and
names 15 points that differ on the first patch: cw_valid, pc[0] to pc[8],
fetch_valid, ir_valid, table_valid and the ring node's two break enables. On
the whole patch it names 13, cw_valid and the PC's among them. The tool ends this run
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
- The sample FIFO is equal only at its ports, and the host loader at its
  ports but write_data outside a write strobe, from a core reset, with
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
