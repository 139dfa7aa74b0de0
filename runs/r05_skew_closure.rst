======================================
r05 to r07: core_clk skew at its cause
======================================

1 Starting point
================

Run r04 measured the core_clk skew over every flip-flop and SRAM clock pin at
0.600 ns at slow with sign-off's parasitics, exactly at the specification's
0.6 ns. The earliest sink was the program SRAM's A_CLK (1.212 ns), hung
0.29 ns ahead of the IR as planned useful skew, and the latest were the table
B half of the CW (1.812 ns). Two findings on the r04 database set the
attempts below.

- The SRAM paths did not need the useful skew. Program SRAM to IR had
  1.18 ns of setup slack and bank to LS register 1.20 ns, with 0.29 and
  0.25 ns of skew.
- 95 % of the registers lay within 1.40 to 1.56 ns. The outliers were three
  gated branches (the table B half of the CW, the MAC1 multiplier's first
  stage, the immediate). Their clock gates hung on one tree net in channel
  C2, whose loads lay below table B and in channel C1. The tree builder had
  estimated that net straight across the SRAMs, but only horizontal Metal5
  crosses them, so the route went round the column's end. The net carried
  0.41 pF, its wire took 0.22 ns, and the CW B gate's input slew was
  0.47 ns. After the tree stage the skew read 0.273 ns, and 0.600 ns once
  routed.

Each attempt ran the flow from the clock tree stage at THREADS=8 and was
judged on the clock report after the clock tree stage (estimated
parasitics) and again after sign-off's extraction (``signoff run --only
parasitics,slack,clocks,electrical``, then the clock report on its SPEF).

2 Attempts
==========

r05 took the window of the program SRAM and the banks from 0.2 to 0.3 ns down
to 0 to 0.1 ns ahead of their capture registers. The tree above the gates
stayed the same, since the SRAMs are off the clock while it is built. The
table B SRAM, left to the tree builder, became the earliest sink, and the CW B
branch still the latest.

r06 added a step after the tree that moves a load which only a wire round an
SRAM's end reaches onto an earlier net of its branch near it, behind buffers
chosen to restore the planned arrival. It moved four loads, among them the CW
B gate, which now hangs from the root net behind two buffers. After the tree
stage the skew read 0.282 ns, with table B's A_CLK the earliest sink at
1.211 ns, 0.23 ns ahead of its registers. r06 was judged at the tree stage
only.

r07 hung all five SRAMs on their capture registers' branch with the 0 to
0.1 ns window, the tables included. With the tables off the clock while it is
built, the tree builder produced a different tree, in which the CW B gate no
longer hangs across the column. The detour step then found nine loads behind an SRAM
but no earlier net within 400 um for any of them, and moved none. These loads
are clock gates of MAC1 in the channels and the IR gate, whose SRAM hangs on
the same net.

3 Results
=========

Table 1 compares the attempts with r04.

.. table:: Table 1. Skew attempts

   =================================  ========  ========  ============  ========
   Figure                             r04       r05       r06           r07
   =================================  ========  ========  ============  ========
   Skew after the tree stage (ns)     0.273     0.251     0.282         0.116
   Skew, sign-off slow (ns)           0.600     0.391     (not routed)  0.222
   Skew, sign-off fast (ns)           0.357     0.203     (not routed)  0.154
   Insertion, sign-off slow (ns)      1.212 to  1.291 to  (not routed)  1.380 to
                                      1.812     1.682                   1.602
   Setup slack, slow (ns)             +0.549    +0.623    (not routed)  +0.649
   Hold slack, fast (ns)              +0.113    +0.126    (not routed)  +0.124
   =================================  ========  ========  ============  ========

r07 meets the aim of 0.55 ns with 0.33 ns to spare and gains 0.10 ns of setup
slack. The worst setup path moved from the CW B register to the ALU (launched
late by the CW B branch) to the freeze logic (Section 11 of the
specification). Its capture registers lie 0.03 to 0.09 ns after each SRAM at
slow. r07's flow settings are those of commit 33e9f38, and the whole
sign-off of r08 rebuilt its layout from a clean checkout.

4 Not done
==========

r06 was not routed, because r07 had replaced its cause (the table SRAMs left
to the tree builder) before a route was worth its time. The detour step stays
in the flow and reports the loads it cannot move. The clock gates of MAC1 in
channels C1 and C2 are still fed round the column's end, which the routed
figures above include.
