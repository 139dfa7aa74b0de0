====================================================
r20: release run of release 1.3, four configurations
====================================================

1 Run
=====

At commit 35d826b, the commit of release 1.3, four clean checkouts with empty
build folders ran side by side at THREADS=8, each sign-off run with four
parallel checks (SIGNOFF_JOBS=4):

- release 1.0: ``make eco``, ``make signoff-run SIGNOFF_FLAGS=--release``,
  ``make own-checks``, then ``make views``;
- the 135 MHz grade: ``make GRADE=135 signoff SIGNOFF_FLAGS=--release``;
- ECO 1: ``make ECO=eco1 signoff SIGNOFF_FLAGS=--release``, which built
  release 1.0's layout in its own build folder first;
- the compact derivative: ``make DERIVATIVE=compact signoff
  SIGNOFF_FLAGS=--release``, then ``make DERIVATIVE=compact views``.

The commit holds ECO 1's bench with the ring reset test (a STATUS read and a
write started in each ring cycle after a ring reset until the node serves,
ring_out judged in every cycle), the reference model that holds the execute
pipelines in a start's cycle, and the proof that the sample FIFO's word
register needs no reset at the FIFO's ports. The derivative shares ECO 1's
patched bench.

2 Results
=========

All four gave SIGNOFF PASS under the release bars, with nothing open, and
each record check passed against its rows (r08 for release 1.0, r13 for the
grade, r16 for ECO 1 and r19 for the derivative). These lines are from the
derivative's report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  lvs          12 of 12 items passed, 936 s
   PASS  bench        16 of 16 items passed, 987 s
   PASS  slack        39 of 39 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1100 s
   PASS  gatesim      24 of 24 items passed, 1133 s
   PASS  mutants      2 of 2 items passed, 1200 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranohira_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 ended ``SIGNOFF PASS ranohira_dsp: 30 passed``, the grade
``SIGNOFF PASS ranohira_dsp_135: 30 passed`` and ECO 1 ``SIGNOFF PASS
ranohira_dsp_eco1: 31 passed``, with its bench (16 of 16 items, the new ring
reset test in the saturation run), coverage and mutants passing. Table 1
gives the main figures, which equal those of the recorded runs. The command
time runs from synthesis to the end of the own checks, the four sharing the
machine.

.. table:: Table 1. Release run figures

   =================  ===========  =============  ============  ===========
   Figure             Release 1.0  135 MHz grade  ECO 1         Compact
   =================  ===========  =============  ============  ===========
   Setup, slow        +0.649 ns    +0.319 ns      +0.628 ns     +0.412 ns
   Hold, fast         +0.124 ns    +0.139 ns      +0.125 ns     +0.112 ns
   Power (typical)    13.227 mW    14.589 mW      13.254 mW     12.926 mW
   Synthesized cells  26,713       26,601         26,742        26,549
   Command time       23.2 min     23.0 min       25.1 min      23.9 min
   =================  ===========  =============  ============  ===========

Every own check passed in all four: the floorplan check, now against the
plan derived from the netlist (731, 732, 731 and 733 items), the clock report,
the link slack report, the worst paths report, the scan flush (3,365, 3,365,
3,377 and 3,377 flops in 8 chains), the four-state reset check and the
status capture check (11, 11, 12 and 12 bench runs).

3 Layouts and views
===================

Each layout came out byte for byte as its signed-off one: release 1.0's
6_eco.def sha256 37fd4399... (in both release 1.0's and ECO 1's build
folders), the grade's 81b4297f..., ECO 1's 7_eco1.def 7de18628... and the
derivative's 6_eco.def c00eaa3d.... The derivative's views were built as
``ranohira_dsp_compact`` and read back by the views check (the GDS and six
sessions passed). Release 1.0's views were built too, and nine of the ten
files equal run r17's byte for byte. The GDS differs, since the layout stage
writes its time into it. The views' timing netlist now keeps antenna cells,
and release 1.0's layout has none.

4 Not run
=========

ECO 1's and the grade's views were not built in this run. CI ran on the same
commit separately.
