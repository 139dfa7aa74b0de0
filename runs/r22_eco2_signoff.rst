====================================================================
r22: metal-only ECO 2 on the compact derivative's spares, signed off
====================================================================

1 Run
=====

ECO 2 clears the saturation flags at a resume taken while the core is
halted, as at a taken start. The compact derivative's flags take the next
state D_old & keep, where keep = running | !flags_clear. A taken start
already clears them in D_old, and no readout loads while the core is halted,
so the product differs from D_old only in the cycle of such a resume.

The layout of this run is the compact derivative of the spare pool's branch
at commit 736a464 (6_eco.def sha256 ca200f85...), with ECO 2's bench, model
and cases and the ECO 2 files as they stand at commit ebc7212. On main at f6ab1ed,
the derivative also holds its stream FIFOs in pin regions, and with both the
regions and the pool the clock tree stage stops on its own check::

   clock root: clkbuf_0_core_clk at (243.4, 442.3) um
   Error: 3_cts.tcl, 76 the root of core_clk is not a single cell in the centre band below table B

With the pool alone the root stands at (816.5, 434.7) um. ECO 2's stage
depends on neither, and finds its nets and spares again on a new layout.

In that tree, at THREADS=8, ``make ECO=eco2 eco`` ran the stage in 20 s,
``make ECO=eco2 eco-netlist equiv NETLIST=build/eco2/netlist/ranohira_dsp.v``
took 12 s, and ``make ECO=eco2 signoff-run own-checks SIGNOFF_FLAGS=--record``
took 33 minutes. A second run of the stage wrote the same 7_eco2.def
(sha256 407923b9...).

2 Mapping
=========

The stage finds the literals of keep by their function over the command,
loader and run registers, which it evaluates on all 256 of their states. A
net whose wiring reaches Metal4 or above may not be routed again, and in this
layout flags_clear (on Metal4) and running (on Metal5) are such nets. The
stage therefore searched circuits of up to two spare cells over the 22
classes of usable nets, and kept the 32 of two cells. It takes the one that
adds the least wire. Each flag gate is the free spare of a fitting kind with
the shortest route round the macros to its register and the gate ahead of
it. A Manhattan distance had sent flag 1 across table B, and its two nets
routed 1,090 um each and missed setup by 1.14 ns.

Table 1 lists the spares used. The distance is the longest route round the
macros to a cell of the start layout that the spare joins.

.. table:: Table 1. Spare cells used by ECO 2

   ==========  ===================  ============  ==================  ==========================
   Role        Spare                Cell          Place (um)          Distance (um)
   ==========  ===================  ============  ==================  ==========================
   Keep input  spare_r1c6_nand2_1   nand2_1       1151.04, 264.60     250
   Keep        spare_r1c6_or2_1     or2_1         1146.72, 264.60     240
   Flag 0      spare_r1c4_and2_1    and2_1        798.24, 264.60      240
   Flag 1      spare_r3c1_mux2_1    mux2_1        292.80, 589.68      430
   Flag 2      spare_r3c6_mux2_1    mux2_1        1152.48, 589.68     20
   Flag 3      spare_r3c6_and2_1    and2_1        1141.92, 585.90     110
   ==========  ===================  ============  ==================  ==========================

A mux2 with A0 held low by its tie cell serves as an AND2. The change
rewired 19 nets: the four old next states, three literals (_03926_, which is
!running, _23328_ and _00834_), six tie nets of the spares' inputs and six
new nets (eco2_keep, eco2_keep_input, eco2_saturated_next[3:0]).

3 Layout
========

The stage reads the derivative's final DEF into a scratch session, applies
the mapping, turns the wiring of the 31,835 other routed nets into special wiring
and routes the 19 nets on Metal2 and Metal3. Nothing else can move. The
route ended with no violation and no antenna fault, so the pool's diodes
stayed free. A splice script puts the routed nets into the final DEF. The
start database takes the same edits and that wiring, and written as DEF it
equals the splice byte for byte.

The changed nets grew from 79 um on Metal2 and 114 um on Metal3 to 1,719 um
and 2,677 um. Compared with the start DEF, only wires and vias on Metal2 and
Metal3 differ, with Via1 and Via2 (and the Metal1 enclosures of the Via1
cuts). The special nets and every cell, fill included, are unchanged.

4 Sign-off
==========

Sign-off passed every check, and wrote 15 figures to runs/signoff.csv. These
lines are from its report::

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  frozen       15 of 15 items passed, 286 s
   PASS  bench        16 of 16 items passed, 468 s
   PASS  slack        39 of 39 items passed, 535 s
   PASS  gatesim      24 of 24 items passed, 775 s
   PASS  rtl          7 of 7 items passed, 886 s
   PASS  lvs          12 of 12 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ranohira_dsp_compact_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check counts no cell added, removed, resized or moved, and 19
nets routed again. Its layers are those above Metal3, since the check
compares the wires and vias of each layer it names with the start. Every own
check passed, the status capture check on all twelve bench runs included.
``make ECO=eco2 views`` wrote views named ranohira_dsp_compact, the views
check read them back, and the LEF equals the derivative's byte for byte
(sha256 d34cf258...).

5 Figures
=========

Table 2 gives ECO 2's figures beside the derivative's with the pool, which
its record gives (Table 20 of the specification).

.. table:: Table 2. ECO 2 against its start layout

   ==============================  ======================  =================
   Item                            Compact, with the pool  ECO 2
   ==============================  ======================  =================
   core_clk setup, slow            +0.511 ns               +0.510 ns
   Hold, fast                      +0.116 ns               +0.116 ns
   core_clk insertion, slow        1.302 to 1.585 ns       1.302 to 1.585 ns
   core_clk insertion, fast        0.562 to 0.673 ns       0.562 to 0.673 ns
   Link slack, minimum             +0.570 ns               +0.570 ns
   Static IR drop                  0.06 % (0.67 mV)        0.06 % (0.67 mV)
   Power on the workload, typical  13.73 mW                13.74 mW
   ==============================  ======================  =================

The flag paths through the spares keep +0.82 ns at slow by the stage's own
extraction. The worst path of the layout is unchanged.
