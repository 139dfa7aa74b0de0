.. ============================================================================
.. r30_eco3_signoff.rst : ECO 3, mapping and layout attempts and sign-off
.. ============================================================================

======================================================
r30: ECO 3, mapping and layout attempts and sign-off
======================================================

1 Run
=====

Metal-only ECO 3 (``make ECO=eco3``, specification Section 17) was mapped and
routed on release 1.6's routed layout of the deep-memory derivative, at
THREADS=8 in the working build folder, and then signed off with ``--record``
from a clean checkout of commit 30b894d with an empty build folder::

   make ECO=eco3 signoff SIGNOFF_FLAGS=--record

The run took 37 min 47 s, the derivative's layout included, which it rebuilt
byte for byte (DEF sha256 32fef3e5...). ECO 3's DEF is the working build's,
sha256 246a47e5... Its bench was the derivative's bench on ECO 3's RTL,
since ECO 3's bench patch landed after it. ECO 3's bench and seeded faults
are in run r31. Table 1 lists the attempts.

.. table:: Table 1. Attempts

   ===  ========  =========================================  ==========================================================
   #    Commit    Change                                     Result
   ===  ========  =========================================  ==========================================================
   1    (work)    flip-flop and multiplexer in cluster r2c5  routed clean; sign-off: A_DOUT[54] at 119.3 fF against
                                                             64 fF; equivalence undecided
   2    (work)    the tree's wide-spacing rule on            global routing overflowed (GRT-0116)
                  A_DOUT[54], cluster r2c6
   3    (work)    cluster within 324 um of the pin (r3c7),   global routing: one track of overflow beside cluster r2c4
                  default rule
   4    8e6e884   the detailed router settles the overflow   routed clean, 0 electrical violations; sign-off partial
                                                             runs pass
   5    30b894d   as 4                                       SIGNOFF PASS, recorded
   ===  ========  =========================================  ==========================================================

2 Attempts
==========

The mapping found one join off the worst path, B2 of the hold term's a22oi
gate (Section 17.3), and attempt 1 put the held bit's flip-flop and
multiplexer in cluster r2c5, 577 um of route from table A's DOUT[54]. The
route was clean, but sign-off's electrical check failed::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table_a_ram.u_macro/A_DOUT[54] 119.3 fF (at most 64)

The mapping now keeps the flip-flop's cluster within the route that the
limit allows. Attempt 2 gave the net the clock tree's non-default rule, whose
wider spacing would cut the coupling, and global routing stopped with
overflow, since the rule cannot reach a pin 0.25 um from A_BM[54]. Attempt 3
took cluster r3c7, 310 um from the pin on the default rule, and global
routing left one Metal2 track of overflow beside cluster r2c4, where the
remaining guard is counted as full::

   violation type: Vertical congestion
           srcs: net:spare_r2c4_low_1
           comment: capacity:0 usage:1 congestion:1

With ``-allow_congestion`` the detailed router, which sees the guard's
openings, routed all 24 nets with no violation, and the stage's own
extraction found no pin over its capacitance or slew limit.

The first proof of the mapped netlist ended undecided twice. The RTL held
sat_halt in the front end, whose clock is the pipeline's gated clock, while
the spare flip-flop stands on the free-running tree, so the register moved
into run control (95174df). The equivalence step then kept all 62 spare
flip-flops, since it judged each one after it had already left out its tie
cell, and without a common name the proof did not pair the used flip-flop
with the RTL register. After the fix (77046d6) the derivative's own final
netlist proves equal too, which it had not. The mapped netlist proves
equal to the RTL with ECO 3's patch::

   build/eco3/netlist/ranohira_dsp.v: scan held off, exit 0
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...

On a copy whose flip-flop has its data input on the tie net again, the
equivalence step leaves the flip-flop out and the proof fails::

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, ...

3 Sign-off
==========

::

   PASS  frozen       15 of 15 items passed, 107 s
   PASS  electrical   19 of 19 items passed, 1512 s
   PASS  slack        39 of 39 items passed, 1512 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  rtl          7 of 7 items passed, 1607 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.15151 hold_slack_ns=0.070645 ...
   SIGNOFF PASS ranohira_dsp_deep_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts no cell added, removed, resized or moved and 24 nets routed
again. The final DEF differs from the derivative's in NETS and BLOCKAGES
alone, and BLOCKAGES by the 26 listed Metal2 obstructions. Table 41 of the
specification gives the figures beside the derivative's.

The own checks pass but one: floorplan check (2,857 items), clock report
(skew 0.525 ns at slow), link slack (+0.321 ns), worst paths, scan flush
(3,450 flip-flops in eight chains), capture check (12 of 12 runs), spare
listing (396 of 403 free gates clear, 9 of 62 flip-flops and 31 of 31 diodes
usable) and the proof of the mapped netlist. The four-state reset check
passes on the RTL and on ECO 3's synthesized netlist and fails on the
layout's netlist::

   7_eco3: FAIL in 0.2 s, see build/eco3/xcheck/7_eco3.log
     XCHECK FAIL at 75.006 ns: scan_out is 00000x00

Chain 2 ends on the status sender's payload[13], which has no reset, so
scan_out[2] reads X in the functional mode until the first status transfer.
The derivative's layout netlist fails the same way
(``scripts/reset_xcheck.py --netlist build/deep/scan/6_eco.v``), and its
record ran the check on the synthesized netlist alone. It stands as a miss.

4 Other checks
==============

``make DERIVATIVE=deep spare-reach`` on the derivative lists 403 of 403 free
gates clear, 10 of 62 flip-flops usable (39 with the data pin and 25 with Q
under wiring that reaches Metal4, 15 with a scan-out net on Metal4) and 31 of
31 diodes. It failed, as it should, on a copy of the database with a Metal4
net's Metal2 wire over a free gate (2 of 403 covered).

The route left no antenna fault, so a scratch copy of the layout stage that
forced the diode path onto net10104 (not committed) took the nearest usable
diode, spare_r2c4_antennanp_1, 6.0 um from a load, deleted its guard
obstruction before the route, and passed the splice with 27 listed
rectangles and the database's comparison with the spliced DEF.

The views (``make ECO=eco3 views views-check``) pass, with the LEF equal to
the derivative's byte for byte and every Liberty arc within 0.004 ns
(integration notes, Section 18).

5 Not checked
=============

The plan's budgets rest on the placement's estimate for every net. The
antenna repair by a pool diode was seen only in the forced scratch run.
