=====================================================
r17: release run of release 1.2, three configurations
=====================================================

1 Run
=====

At commit 2d5f944, the commit of release 1.2, three clean checkouts with
empty build folders ran side by side at THREADS=8, each sign-off run with
five parallel checks (SIGNOFF_JOBS=5):

- release 1.0: ``make eco``, ``make signoff-run SIGNOFF_FLAGS=--release``,
  ``make own-checks``;
- the 135 MHz grade: ``make GRADE=135 signoff SIGNOFF_FLAGS=--release``;
- ECO 1: ``make ECO=eco1 signoff SIGNOFF_FLAGS=--release``, which built
  release 1.0's layout in its own build folder first, then
  ``make ECO=eco1 views``.

Release 1.0's ``make signoff`` goes on to ECO 1 by itself. Here its two
halves ran in separate checkouts, so that all three sign-off runs could run
at once. The commit holds ECO 1's bench as it stood after r16, with the
tests added to it since.

2 Results
=========

All three gave SIGNOFF PASS under the release bars, with nothing open. These
lines are from ECO 1's report::

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  frozen       5 of 5 items passed, 159 s
   PASS  bench        16 of 16 items passed, 534 s
   PASS  slack        39 of 39 items passed, 544 s
   PASS  clocks       16 of 16 items passed, 711 s
   PASS  lvs          12 of 12 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 1017 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranohira_dsp_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 ended ``SIGNOFF PASS ranohira_dsp: 30 passed`` and the grade
``SIGNOFF PASS ranohira_dsp_135: 30 passed``, each with the record check
passing against its rows. Table 1 gives the main figures, which equal r16's
for ECO 1 and r13's and r14's for the other two. The command time runs from
synthesis to the end of the own checks, the three sharing the machine.

.. table:: Table 1. Release run figures

   =================  ===========  =============  ============
   Figure             Release 1.0  135 MHz grade  ECO 1
   =================  ===========  =============  ============
   Setup, slow        +0.649 ns    +0.319 ns      +0.628 ns
   Hold, fast         +0.124 ns    +0.139 ns      +0.125 ns
   Power (typical)    13.227 mW    14.589 mW      13.254 mW
   Synthesized cells  26,713       26,601         26,742
   Command time       21.8 min     21.6 min       24.1 min
   =================  ===========  =============  ============

Every own check passed in all three: the floorplan check (721, 722 and 721
items), the clock report, the link slack report, the worst paths report, the
scan flush (3,365, 3,365 and 3,377 flops in 8 chains), the four-state reset
check and the status capture check (11, 11 and 12 bench runs). ECO 1's
hand-off views were built and read back by the views check (six sessions
passed), and release 1.0's views were built in its checkout for the
comparison in the integration notes (Section 13). Their LEF files are equal
byte for byte.

3 Layouts
=========

Each layout came out byte for byte as its signed-off one: release 1.0's
6_eco.def sha256 37fd4399... (in both release 1.0's and ECO 1's build
folders), the grade's 81b4297f..., and ECO 1's 7_eco1.def 7de18628..., as
in r16.
