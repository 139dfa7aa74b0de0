=====================================================
r15: the layout stage of functional ECO 1, by attempt
=====================================================

1 Run
=====

Functional ECO 1 adds four sticky saturation flags to the status word. The
ECO stage (eco/eco1_layout.tcl) edits release 1.0's routed database, which
``make eco`` rebuilt byte for byte at THREADS=8 (6_eco.def sha256
37fd4399...). Each attempt below ran ``make ECO=eco1 eco`` at THREADS=8 and
was judged on the stage's own extraction, which is sign-off's (the kit's RC
rules and cut resistances, capacitance scaled by 1.12 and 0.88), with the
flow's constraints. On the same extraction and constraints the start layout
reads setup +0.569 ns at slow and hold +0.124 ns at fast, on the path from
the sample FIFO's read pointer to the run state. Each attempt takes about 30
seconds.

2 Attempts
==========

The first attempt recomputed each readout's range check from its 41-bit
shift register: the carry of the rounding into bit 31 is the AND of
shifted[31:0], and the rounded value is in range when shifted[40:33] are all
ones with shifted[32] or that carry, or all zeros with neither. That took 19
gates a MAC, and 102 cells in all. Three faults showed in its reports and
were mended in turn.

- The constraints had been read before the new registers existed, so the
  four new status copy registers had no crossing bound, and their inputs
  were timed as a core_clk to ring_clk path (-1.827 ns). The stage now reads
  the constraints after the edits.
- The first flags took the free-running leaf nearest to their MAC, which
  clocked only clock gates and is balanced to their early pins. The flags
  arrived at 0.900 ns against 1.612 ns for the latest register, a skew of
  0.712 ns over the limit of 0.6 ns. A flag now takes the nearest leaf that
  clocks registers.
- A flag 155 um from its leaf's sinks slowed that leaf, and the start
  layout's worst path launches from it (+0.472 ns). Each flag is now placed
  at its leaf's sinks, which gave +0.551 ns.

Synthesis of the patched RTL shares the range check with the result
register's saturation, and the synthesized difference is 25 cells (12
registers, 13 logic cells, from ``make ECO=eco1 eco-difference``). The
released netlist has that term too, without a name. The second attempt finds
it: among the nets within ten cells of the result register's inputs, the
stage evaluates each one's cone of the shift register on 112 values (the
range ends, the rounding carry and pseudo-random words) and takes a net whose
value equals the in-range term on all of them. Five nets of each MAC matched,
buffered copies of one term, and the stage takes the first by name. Each flag
then needs two gates. A partial sign-off run on this layout found two more
faults, both in names.

- A cell and a net with the same name stopped the netlist reader
  (``Cannot add cell `\eco1_mac0_bit31' because a signal with the same name
  was already created``). Cells and nets now have names of their own.
- The database keeps register names with escaped brackets. A new register
  named with plain brackets was written so that its pin dropped out of
  sign-off's extraction, and 44 nets failed the parasitics check. New names
  are escaped as the database's are.

The equivalence script read design.json alone, so it compared ECO 1's
netlists with the released RTL and found twelve registers without a partner.
It now takes the design file, and both the patched synthesis and the ECO
layout's netlist are proved equal to the patched RTL.

A partial sign-off run (every check but the bench's, the record and the
faults) on the last layout then passed 22 checks and failed two. The goals
check found no throughput figure, since the bench did not run. The equiv
check compared the layout with a fresh synthesis of the patched RTL and left
three registers undecided::

   ERROR equiv        5 of 6 items passed, 1308 s
           error registers: 3 of 3377 registers' next states are undecided: u_execute.u_mac_3.u_multiplier.low_low[10], u_execute.u_mac_3.u_multiplier.low_low[11], u_execute.u_mac_3.u_multiplier.low_low[9]

The fresh synthesis maps the unchanged multipliers in another form (277
cells in the cone of low_low[10] in release 1.0's netlist, 238 in the new
one), and the proof of a multiplier's cone against another form runs out of
its budget. The layout keeps release 1.0's form. The ECO's netlist is
therefore release 1.0's synthesized netlist with the same logic edits
(eco/eco1_netlist.tcl, ``make ECO=eco1 eco-netlist``), which the
equivalence tool proves equal to the patched RTL (EQUIVALENT, strict). With
it as sign-off's synthesized netlist the equiv check passed in 43 s. The
fresh synthesis still gives the synthesized difference and is proved equal
to the patched RTL as well.

A repair with the flow's hold margin of 0.1 ns added 114 hold buffers on
paths of the start layout that hold between 0.1 ns and 0.124 ns. The stage
now repairs only what fails (slew, capacitance or fanout limits, negative
setup or hold), with no margin, and the repair may not size or remove a cell
of the start layout.

3 Results
=========

Table 1 compares the attempts. Cells are those added to the start layout,
fill aside.

.. table:: Table 1. ECO 1 layout attempts (stage's own extraction)

   ===========================================  =====  =========  =========  ==========
   Attempt                                      Cells  Setup, ns  Hold, ns   Skew, ns
   ===========================================  =====  =========  =========  ==========
   Start layout (release 1.0)                   0      +0.569     +0.124     0.222
   Range check recomputed, flags on any leaf    102    +0.472     +0.122     0.712
   Range check recomputed, flags at their leaf  102    +0.551     +0.122     0.217
   In-range term tapped                         30     +0.548     +0.122     0.219
   ===========================================  =====  =========  =========  ==========

The last attempt added 29 cells and one fanout buffer, moved no cell of the
start layout, and routed with no violation. On it the partial sign-off run
read setup +0.628 ns and hold +0.125 ns (release 1.0: +0.649 ns and
+0.124 ns), 13.254 mW on the released bench's workload, 30 cells added and
none moved, removed or resized, and 94 nets routed again. The whole sign-off
run is r16.
