=======================
r26: release run of 1.5
=======================

1 Run
=====

Release 1.5 is commit 8c2becd. Six clean checkouts of it, each with an empty
build folder, ran at THREADS=8 side by side, each sign-off with four parallel
checks and ``--release``:

- ``make eco`` and ``make signoff-run own-checks``: release 1.0
- ``make GRADE=135 signoff``: the 135 MHz grade
- ``make ECO=eco1 signoff``, which built release 1.0's layout first: ECO 1
- ``make DERIVATIVE=compact eco``, ``signoff-run own-checks`` and ``views``:
  the compact derivative with its spare pool
- ``make ECO=eco2 signoff`` and ``views``, which built the compact
  derivative's layout first: ECO 2
- ``make DERIVATIVE=low_power signoff`` and ``views``: the low-power revision

Nothing was open: signoff/pending is empty, and ``signoff lock`` passed.
Each checkout then counted its global routes again with ``make
route-overflow``.

2 Results
=========

Every configuration ended SIGNOFF PASS under the release bars, with its
record check passing against the figures in runs/signoff.csv, and every own
check passed (the floorplan check, utilization, clock report, link slack,
worst paths, scan flush, four-state reset and status capture check)::

   SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ranohira_dsp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

The low-power revision's run, in part::

   PASS  slack        39 of 39 items passed, 1726 s
   PASS  power        4 of 4 items passed, 1754 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2102 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

Its floorplan check passed 737 items, with release 1.0's die, SRAM places and
ports and the two soft channel blockages. Table 1 gives each final DEF.
Release 1.4's five layouts repeat those of run r23 byte for byte, and the
revision's that of run r25.

.. table:: Table 1. Final layouts of release 1.5

   ================  ==========  ==================  ============  ==============
   Configuration     DEF         sha256              Power (mW)    Time (s)
   ================  ==========  ==================  ============  ==============
   Release 1.0       6_eco.def   37fd4399...         13.227        2,464
   135 MHz grade     6_eco.def   81b4297f...         14.589        2,474
   ECO 1             7_eco1.def  7de18628...         13.254        2,645
   Compact           6_eco.def   57b5ae0f...         13.897        2,568
   ECO 2             7_eco2.def  90701d84...         13.898        2,652
   Low-power         6_eco.def   e6406fad...         10.910        2,479
   ================  ==========  ==================  ============  ==============

The times include each layout build and the route overflow count, with six
runs sharing the machine.

3 Global route overflow
=======================

Table 2 gives the overflow of every layout's global route, counted again
from its route log (``make route-overflow``). The first figure is the final
congestion report of the global route before timing repair, the second the
last overflow line, after the incremental route of the repaired nets, from
which detailed routing starts. ECO 1 and ECO 2 route only their changed nets
and report no overflow of their own, so their base layout's figures stand
for them. The compact derivative's route, 10 tracks over in release 1.3, is
8 tracks over on 7 gcell edges in release 1.4's layout, which release 1.5
keeps.

.. table:: Table 2. Global route overflow of release 1.5's layouts

   ==================  =============  ============================  =====================
   Configuration       Tracks over,   Last overflow line            Edges short of tracks
                       first route
   ==================  =============  ============================  =====================
   Release 1.0         4              4 tracks on 4 gcell edges     0
   135 MHz grade       31             31 tracks on 31 gcell edges   0
   ECO 1               4              release 1.0's                 0
   Compact             8              8 tracks on 7 gcell edges     0
   ECO 2               8              the compact derivative's      0
   Low-power           3              3 tracks on 3 gcell edges     0
   ==================  =============  ============================  =====================

Every overflow lies on edges with free tracks, and every detailed route ends
with no violation. ``make ECO=eco1 route-overflow`` and ``make ECO=eco2
route-overflow`` fail, as the script does on a log without a global route.

4 Views
=======

``make DERIVATIVE=compact views``, ``make ECO=eco2 views`` and ``make
DERIVATIVE=low_power views`` built each configuration's views and read them
back (seven checks each, all passed). The revision's LEF equals release
1.0's in size and in all 144 pins' shapes (``make lef-compare`` against
release 1.0's views of the same layout, 37fd4399...). Its Liberty, antenna
and insertion comparisons with release 1.0 (integration notes, Section 16)
were made on the same layout in run r25.

5 Not run
=========

The views of release 1.0, the grade and ECO 1 were not built in this run;
they were built and compared in earlier runs and from the same layouts.
