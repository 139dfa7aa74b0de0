.. ============================================================================
.. r32_release_1_7.rst : release run of 1.7
.. ============================================================================

=======================
r32: release run of 1.7
=======================

1 Run
=====

Release 1.7 is commit 2d58ef7. Eight clean checkouts of it, each with an
empty build folder, ran at THREADS=8 side by side, each sign-off with four
parallel checks and ``--release``:

- ``make eco`` and ``make signoff-run own-checks``: release 1.0
- ``make GRADE=135 signoff``: the 135 MHz grade
- ``make ECO=eco1 signoff``, which built release 1.0's layout first: ECO 1
- ``make DERIVATIVE=compact eco``, ``signoff-run own-checks`` and ``views``:
  the compact derivative with its spare pool
- ``make ECO=eco2 signoff`` and ``views``, which built the compact
  derivative's layout first: ECO 2
- ``make DERIVATIVE=low_power signoff`` and ``views``: the low-power revision
- ``make DERIVATIVE=deep eco``, ``signoff-run own-checks``, ``views`` and
  ``views-check``: the deep-memory derivative
- ``make ECO=eco3 signoff``, which built the derivative's layout first, then
  ``views`` and ``views-check``: ECO 3

Nothing was open: signoff/pending is empty, and ``signoff lock`` passed.

2 Results
=========

Every configuration ended SIGNOFF PASS under the release bars, with its
record check passing against the figures in runs/signoff.csv::

   SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_deep_eco3: 31 passed; not applicable: rebuilt, levels, faults

The own checks of the first seven passed (the floorplan check, utilization,
clock report, link slack, worst paths, scan flush, four-state reset and
status capture check). ECO 3's passed but the four-state reset check, whose
layout netlist reads X on scan_out[2] after a reset, as the derivative's
layout netlist does (run r30): the floorplan check, clock report, link slack,
scan flush of 3,450 flip-flops, capture check (12 of 12 runs), spare listing
(396 of 403 free gates clear), the proof of the mapped netlist, and the
seeded faults, each of which failed 4 to 8 of the 12 runs. ``make ECO=eco3
signoff`` therefore ended with exit status 2, and the views were built after
it by hand in the same checkout.

Table 1 gives each final DEF. Release 1.6's seven layouts repeat those of
run r29 byte for byte, and ECO 3's that of run r30.

.. table:: Table 1. Final layouts of release 1.7

   ================  ==========  ==================  ============  ==============
   Configuration     DEF         sha256              Power (mW)    Time (s)
   ================  ==========  ==================  ============  ==============
   Release 1.0       6_eco.def   37fd4399...         13.227        1,288
   135 MHz grade     6_eco.def   81b4297f...         14.589        1,332
   ECO 1             7_eco1.def  7de18628...         13.254        1,383
   Compact           6_eco.def   57b5ae0f...         13.897        1,319
   ECO 2             7_eco2.def  90701d84...         13.898        1,436
   Low-power         6_eco.def   e6406fad...         10.910        1,261
   Deep-memory       6_eco.def   32fef3e5...         12.520        3,080
   ECO 3             7_eco3.def  246a47e5...         12.522        3,371
   ================  ==========  ==================  ============  ==============

The time is each checkout's whole command list, from synthesis to the last
check, with the eight side by side on one machine. The views of the
derivative and ECO 3 were built and read back under the derivative's name.
The layouts being those of release 1.6, their global routes are r29's.

3 Not run
=========

The views of release 1.0, the grade and ECO 1 were not built in this run,
and the global routes were not counted again.
