=======================================================
r19: whole sign-off of the compact derivative, recorded
=======================================================

1 Run
=====

At commit 93489d6, a clean checkout with an empty build folder ran
``make DERIVATIVE=compact signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` at
THREADS=8. Make copied and patched the sources into build/compact/src,
synthesized them with release 1.0's settings, ran the layout from floorplan
to the timing ECO stage with the settings of run r18's attempt 7 (6_eco.def
sha256 c00eaa3d..., as that attempt's), signed the layout off and ran the own
checks. The whole command took 27 minutes. At the same commit, a second clean
checkout rebuilt release 1.0's, the grade's and ECO 1's layouts byte for byte
(6_eco.def sha256 37fd4399... and 81b4297f..., 7_eco1.def 7de18628...).

2 Sign-off
==========

Sign-off passed every check, and wrote 15 figures to runs/signoff.csv. These
lines are from its report::

   PASS  slack        39 of 39 items passed, 495 s
   PASS  bench        16 of 16 items passed, 570 s
   PASS  clocks       16 of 16 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 722 s
   PASS  power        4 of 4 items passed, 736 s
   PASS  lvs          12 of 12 items passed, 739 s
   PASS  ir           2 of 2 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  drc          3 of 3 items passed, 1427 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ranohira_dsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die area goal reads 1,455,460 um2 against its ceiling of 1,460,000. The
rtl check rests 137 of 11,335 compare points on random cycles, as ECO 1's
does, and the mutants check keeps release 1.0's control survivor (the status
receiver's acknowledge), which the status capture check catches.

3 Own checks
============

Every own check passed: the floorplan check (721 items), utilization, the
clock report, the link slack report, the worst paths, the scan flush through
all eight chains (3,377 flops), the four-state reset check on the RTL and the
synthesized netlist, and the status capture check on all twelve bench runs.
The floorplan check of this commit did not yet compare the die, the macro
places, the channel blockages and the port order with the plan; that version
passed on the same layout with 733 items (run r18).

4 Figures
=========

Table 1 gives the derivative's figures beside release 1.0's (run r08) and
ECO 1's (run r16). Timing and power are sign-off's, with its own extraction.
Insertion and skew are the clock report's on every flip-flop and SRAM clock
pin of core_clk.

.. table:: Table 1. Compact derivative against release 1.0 and ECO 1

   =========================  =====================  =====================  =====================
   Figure                     Release 1.0 (r08)      ECO 1 (r16)            Compact (r19)
   =========================  =====================  =====================  =====================
   Setup, slow                +0.649 ns              +0.628 ns              +0.412 ns
   Hold, fast                 +0.124 ns              +0.125 ns              +0.112 ns
   Shift setup, slow          +17.10 ns              +17.10 ns              +15.33 ns
   Insertion, slow            1.380 to 1.602 ns      1.380 to 1.602 ns      1.212 to 1.429 ns
   Insertion, fast            0.614 to 0.768 ns      0.614 to 0.768 ns      0.535 to 0.638 ns
   Skew, slow and fast        0.222, 0.154 ns        0.222, 0.154 ns        0.217, 0.104 ns
   Workload power, typical    13.23 mW               13.25 mW               12.93 mW
   IR drop                    0.50 mV (0.04 %)       0.50 mV (0.04 %)       0.58 mV (0.05 %)
   Cells placed, no fill      31,129                 31,159                 31,580
   Cells synthesized          26,713                 26,742                 26,549
   Die area                   1,898,922 um2          1,898,922 um2          1,455,457 um2
   Utilization, start         53.16 %                53.16 %                70.04 %
   Utilization, final         55.5 %                 55.6 %                 73.5 %
   Link slack, minimum        +0.756 ns              +0.749 ns              +0.585 ns
   =========================  =====================  =====================  =====================

The shorter wires of the smaller die cut the clock insertion by about 0.17 ns
and the workload power by 2 %. Setup is 0.237 ns below release 1.0's. The
worst path now runs from the host loader's word valid through the freeze to
MAC 0's readout clock gate (+0.410 ns), the specification's freeze row, which
had 1.580 ns in release 1.0: MAC 0 lies in the west wing and the loader by
the south edge, and the freeze reaches every clock gate. The next paths run
from the CW's B half into the register file, which now fills the band
(+0.570 ns). The minimum link slack is ALU 0's operand A from register file
read port 0 (+0.585 ns). The table B capture registers are clocked up to
0.136 ns after their SRAM at slow, 0.036 ns past the tree's planned window,
with 2.059 ns of setup slack on the table read.

5 Pictures
==========

The layout picture (doc/images/layout_compact.png) and the unit map
(doc/images/unit_map_compact.png, specification Section 14) were drawn from
this run's routed layout with ``make DERIVATIVE=compact layout-picture`` and
``unit-map``, and the pin, link slack and clock documents of the derivative
with ``make DERIVATIVE=compact doc-tables RUN=r19 COMMIT=93489d6``. MAC 1
fills the west wing's upper part and MAC 0 the wing below it down to the
south-west corner, MAC 2 and 3 the east wing's upper half, the ALUs,
streams and load/store unit lie at the band's west end and in the west wing
at the sample pins' height, and the register file fills the band's centre
and east and the east wing's lower half.

.. figure:: ../doc/images/layout_compact.png
   :width: 100 %

   Figure 1. Routed layout of the compact derivative, run r19

.. figure:: ../doc/images/unit_map_compact.png
   :width: 100 %

   Figure 2. Standard cells of the compact derivative by unit, run r19

6 Not run
=========

The views were not built in this run. The floorplan check's comparison with
the plan came after this commit (Section 3).

7 Views
=======

``make DERIVATIVE=compact views`` on the same layout (6_eco.def c00eaa3d...)
first failed its check at slow in the functional mode::

   Warning 1648: build/compact/views/ranohira_dsp_compact_slow.spef line 1373385, instance ANTENNA_1:A not found.
   views check block_slow_func: failed, 3 problems

The route stage had put one antenna diode (sg13g2_antennanp) on net1335, whose
pin the SPEF holds, while the timing netlist left antenna cells out. Release
1.0's, the grade's and ECO 1's layouts have no antenna cell, so this had not
shown. The timing netlist now keeps antenna cells, which the kit's Liberty
models. The views were then written and read back at both corners, and each
interface of the timing models stays within 0.028 ns of the block's own
timing.
