=======================
r23: release run of 1.4
=======================

1 Run
=====

Release 1.4 is commit 25bac0c. Five clean checkouts of it, each with an
empty build folder, ran at THREADS=8 side by side, each sign-off with four
parallel checks and ``--release``:

- ``make eco`` and ``make signoff-run own-checks``: release 1.0
- ``make GRADE=135 signoff``: the 135 MHz grade
- ``make ECO=eco1 signoff``, which built release 1.0's layout first: ECO 1
- ``make DERIVATIVE=compact eco``, ``signoff-run own-checks`` and ``views``:
  the compact derivative with its spare pool
- ``make ECO=eco2 signoff`` and ``views``, which built the compact
  derivative's layout first: ECO 2

Nothing was open: signoff/pending is empty, and ``signoff lock`` passed.

2 Results
=========

Every configuration ended SIGNOFF PASS under the release bars, with its
record check passing against the figures in runs/signoff.csv, and every own
check passed::

   SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults

ECO 2's run, in part::

   PASS  frozen       15 of 15 items passed, 221 s
   PASS  slack        39 of 39 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

Table 1 gives each final DEF. Release 1.0's, the grade's and ECO 1's equal
those of release 1.3 (run r20), and the compact derivative's and ECO 2's
those of runs r21 and r22, byte for byte.

.. table:: Table 1. Final layouts of release 1.4

   ================  ==========  ==================  ==============
   Configuration     DEF         sha256              Sign-off (s)
   ================  ==========  ==================  ==============
   Release 1.0       6_eco.def   37fd4399...         1,542
   135 MHz grade     6_eco.def   81b4297f...         1,593
   ECO 1             7_eco1.def  7de18628...         1,645
   Compact           6_eco.def   57b5ae0f...         1,497
   ECO 2             7_eco2.def  90701d84...         1,670
   ================  ==========  ==================  ==============

The times include each layout build. The compact derivative's and ECO 2's
views were built under the name ranohira_dsp_compact and read back at both
corners and in KLayout; both LEFs have sha256 289607c0...

3 Not run
=========

The views of release 1.0, the grade and ECO 1 were not built again, since
their layouts are release 1.3's byte for byte.
