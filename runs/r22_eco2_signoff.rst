====================================================================
r22: metal-only ECO 2 on the compact derivative's spares, signed off
====================================================================

1 Run
=====

ECO 2 clears the saturation flags at a resume taken while the core is
halted, as at a taken start. The flags' next state becomes D_old & keep,
where keep = running | !flags_clear (specification, Section 14.6). The masks
that may change were fixed before the run, in the ECO's configuration: Metal1
to Metal3 with Via1 and Via2.

The final run was ``make ECO=eco2 eco``, then ``make ECO=eco2 signoff-run
own-checks SIGNOFF_FLAGS=--record`` and ``make ECO=eco2 views``, from a clean
checkout of commit b753aa7 with an empty build folder, at THREADS=8. make
built the compact derivative's layout first, byte for byte as in run r21
(6_eco.def sha256 57b5ae0f...). The ECO stage took 20 s, sign-off and the own
checks 30 minutes.

2 Attempts
==========

- On the pool's layout alone (commit ebc7212, before the stream FIFOs' pin
  regions joined it), in a scratch tree, the change routed clean and signed
  off: setup +0.510 ns, hold +0.116 ns. That run is not reproducible from a
  commit and is superseded by this one. It showed that a Manhattan distance
  had sent flag 1's gate across table B (1,090 um a net, setup -1.14 ns), so
  spares are placed by a route round the macros.
- On r21's layout at commit e3e0ae1 the route stopped::

     [ERROR DRT-0073] No access point for spare_r1c6_and2_1/X (sg13g2_and2_1). 2 pins have none

  The derivative's router had run other nets' Metal2 wiring over the free
  spares' pins, which it sees as unconnected. Held as special wiring, that
  metal shut the pins in. Commit 6496e81 keeps the mapping off spares whose
  pins lie under wiring that reaches beyond Metal3 (128 of 390 free gates),
  and routes again with the change every allowed-layer net whose Metal1,
  Metal2 or via shapes lie within 0.3 um of a pin that the change connects.

3 Mapping and layout
====================

.. table:: Table 1. Spare cells used by ECO 2

   ===========  ===================  ==============  =================  ===============
   Role         Spare                Cell            Cluster            Distance (um)
   ===========  ===================  ==============  =================  ===============
   Keep input   spare_r0c7_and2_2    sg13g2_and2_1   r0c7               150
   Keep         spare_r0c7_a21oi_1   sg13g2_a21oi_1  r0c7               160
   Flag 0       spare_r2c6_and2_2    sg13g2_and2_1   r2c6               100
   Flag 1       spare_r4c6_mux2_1    sg13g2_mux2_1   r4c6               10
   Flag 2       spare_r1c7_and2_1    sg13g2_and2_1   r1c7               120
   Flag 3       spare_r2c7_and2_1    sg13g2_and2_1   r2c7               190
   ===========  ===================  ==============  =================  ===============

The distance is the route round the macros from the spare to the farthest
cell of the start layout that it joins. The change rewired 19 nets: the four
old next states (_03994_, _04057_, _04072_, _04117_), the three literals
(_03926_, which is !running, _23328_ and _00810_), six tie nets and six new nets
(eco2_keep, eco2_keep_input, eco2_saturated_next[3:0]). Five more nets lay on
pins that the change connects and were routed again (net6078, net8259,
net9550, net9565 and a spare flip-flop's scan output). Of the 32,437 routed
nets, 32,413 were held as special wiring.

The 24 nets went from 265 to 1,353 um on Metal2 and from 267 to 1,354 um on
Metal3, with 164 Via2 and 102 Via1 cuts. The route ended with no violation,
no antenna fault and no wiring fault, so no spare diode was used. Compared
with the start DEF, the COMPONENTS, SPECIALNETS, PINS, BLOCKAGES, REGIONS,
GROUPS and ROWS sections are unchanged, and only those 24 nets differ.
doc/images/eco2_cells.png draws the ten rewired cells (six spares and the
four flag registers) on the start layout.

4 Sign-off
==========

::

   PASS  equiv        6 of 6 items passed, 78 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  slack        39 of 39 items passed, 215 s
   PASS  frozen       15 of 15 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  rtl          7 of 7 items passed, 727 s
   PASS  lvs          12 of 12 items passed, 808 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ranohira_dsp_compact_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline,
placement, base layers and clock tree, and in every mask above Metal3 (Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2), which its
``layers`` list names. The check compares the layers that it names with the
start, so the list holds the masks that must not change, the complement of
the allowed ones. cells_added, cells_removed, cells_resized and cells_moved
were 0, and nets_rerouted 24. Every own check passed: the floorplan check
with the compact plan, pool and regions (2,789 passed), the clock report, the
link slack report, the scan flush (3,437 flip-flops), the four-state reset
check and the status capture check.

``make ECO=eco2 views`` wrote the views under ranohira_dsp_compact, and the
views check read them back. ECO 2's LEF equals the derivative's byte for byte
(sha256 289607c0...), and scripts/lef_compare.py found its size and all 144
pins' shapes equal to release 1.3's LEF; only antenna figures and
obstructions differ from release 1.3.

5 Figures
=========

.. table:: Table 2. ECO 2 against its start layout

   ==============================  ======================  =================
   Item                            Compact (r21)           ECO 2 (r22)
   ==============================  ======================  =================
   core_clk setup, slow            +0.250 ns               +0.250 ns
   Hold, fast                      +0.119 ns               +0.119 ns
   core_clk insertion, slow        1.389 to 1.921 ns       1.389 to 1.921 ns
   core_clk insertion, fast        0.582 to 0.910 ns       0.582 to 0.910 ns
   Link slack, minimum             +0.249 ns               +0.249 ns
   Static IR drop                  0.04 % (0.49 mV)        0.04 % (0.49 mV)
   Power on the workload, typical  13.897 mW               13.898 mW
   ==============================  ======================  =================

The flag paths through the spares are not among the worst; the ECO stage's
own extraction gave the same worst slack before and after (+0.732 ns setup at
slow, +0.123 ns hold at fast).

6 Not checked
=============

- The access rule (0.3 um round a pin) was set from this case; it is
  conservative, and a pin that it passes could still lack an access point in
  another layout, which the route would then report.
- ECO 2's mapping is proved by the equivalence tool and sign-off's equiv and
  rtl checks; its choice of keep among the 18 circuits is not otherwise
  justified than by added wire.
