===========================================================================
r21: compact derivative with stream FIFO regions and spare pool, signed off
===========================================================================

1 Run
=====

The compact derivative gets two changes to its layout: the sample and result
FIFOs are held by their pins in inclusive placement regions, and a pool of
30 spare-cell clusters is added after global placement (specification,
Sections 14.2 and 14.5). The outline, pins, macro places, channels, their
blockages and the supply grid are release 1.3's.

The final run was ``make DERIVATIVE=compact signoff-run own-checks
SIGNOFF_FLAGS=--record`` from a clean checkout of commit bbb12e1 with an empty
build folder, at THREADS=8. It took 36 minutes, and its 6_eco.def has sha256
57b5ae0f...

2 Attempts
==========

Each change was first built alone, from release 1.3's layout (6_eco.def
c00eaa3d...).

- Regions alone (commit 9e2ae1c): result_data's clock-to-output at slow fell
  from 3.343 to 2.451 ns. Sign-off's slack group gave setup +0.367 ns and
  hold +0.107 ns, and its clocks group a skew of 0.306 ns at slow. A region
  density of 0.7 in place of 0.6 left 22 tracks over at global route and was
  dropped.
- Pool alone (commit b4b9a78): SIGNOFF PASS with setup +0.511 ns, hold
  +0.116 ns, skew 0.283 ns, 13.73 mW. Its first sign-off failed only the
  record check, since the pool moved power and the excepted endpoints by
  more than 2 %, and was run again with ``--record``.

With both, the clock tree stage stopped on its own check of the plan::

   clock root: clkbuf_0_core_clk at (243.4, 442.3) um
   Error: 3_cts.tcl, 76 the root of core_clk is not a single cell in the centre band below table B

The tree builder sets the root among its first branches, and with the
register file and the sample FIFO in the west wing the sinks' weight lies
west. The root's first branches stood at (176.6, 291.1), (243.8, 820.3) and
(1105.4, 374.2) um. The clock tree stage now moves a root that stands outside
the band to the band's middle above the clock pin, (703.7, 336.4) um, and
legalizes it with the rest (commit bbb12e1). The stage's own report then gave
a skew of 0.353 ns at slow, against 0.187 ns before the move. Release 1.0, the
grade and ECO 1 keep their roots in the band, so their layouts do not change.

3 Results
=========

Sign-off passed every check::

   PASS  equiv        6 of 6 items passed, 371 s
   PASS  slack        39 of 39 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 482 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1912 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ranohira_dsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed. The floorplan check found the 30 clusters and 600
cells of the pool as planned and FIXED, 390 gates with inputs tied and
outputs open, and both pin regions with every FIFO cell inside (2,789
passed). The scan flush shifted through 3,437 flip-flops in 8 chains, the 60
spare flip-flops among them.

.. table:: Table 1. The compact derivative before and after

   ================================  ==================  ========================================
   Item                              r19                 r21
   ================================  ==================  ========================================
   core_clk setup, slow              +0.412 ns           +0.250 ns
   Hold, fast                        +0.112 ns           +0.119 ns
   Shift mode setup, slow            +15.33 ns           +15.03 ns
   core_clk insertion, slow          1.212 to 1.429 ns   1.389 to 1.921 ns
   core_clk insertion, fast          0.535 to 0.638 ns   0.582 to 0.910 ns
   core_clk skew, slow and fast      0.217 and 0.104 ns  0.531 and 0.329 ns
   Link slack, minimum               +0.585 ns           +0.249 ns
   Static IR drop                    0.58 mV             0.49 mV
   Power on the workload, typical    12.93 mW            13.90 mW
   Placed cells                      31,580              32,532, or 31,932 without the pool
   Starting utilization              70.04 %             70.67 %, or 70.04 % without the pool
   Final utilization                 73.5 %              74.5 %, or 73.9 % without the pool
   result_data clock-to-output       3.343 / 1.296 ns    2.318 / 0.968 ns (slow / fast)
   Largest distance to a cluster     none                443 um (322 um outside the channels)
   ================================  ==================  ========================================

The result_data rows come from the flow's extraction of each corner on each
final layout, as sign-off extracts them; release 1.0 gives 2.663 and 1.106 ns.
Insertion and skew come from the own clock report on sign-off's parasitics.
The layout picture (doc/images/layout_compact.png) draws the pool's cells in
yellow, and the unit map (doc/images/unit_map_compact.png, Figure 2 of the
specification) gives the pool its own colour; both were drawn from this run's
layout by ``make DERIVATIVE=compact layout-picture unit-map``.

The worst setup path runs from the sample FIFO's read pointer through the
freeze into the register file entries (+0.249 ns), now that both sit in the
west wing, and it is also the minimum of the link slack report. Skew rose to
0.531 ns, inside the 0.6 ns limit, mostly from the root's move: the root's
wires to its western branches grew by up to 570 um. Hold is limited by the
FIFOs' own shift paths (+0.119 ns).

4 Open
======

- The clock root's move costs about 0.2 ns of skew and the same of setup
  slack. A root placed in the band before the tree is built, or a tree
  balanced after the move, was not tried.
- Sign-off was run with ``--record`` and not ``--release`` here; run r23 runs
  the release bars.
