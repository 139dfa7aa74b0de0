.. ============================================================================
.. r37_core_reset_first_layouts.rst : first layouts with the sender's core reset
.. ============================================================================

=========================================================
r37: first layouts with the core reset of the ring sender
=========================================================

1 Cause
=======

The ring node's command sender ran on the ring reset alone. A command written
during a core reset, or waiting in the node when it asserted, was sent once the
core's receiver armed, behind the request in flight that the receiver
acknowledged without action. The locked bench's core_reset test now writes a
HALT and a START during a core reset and expects STATUS 0x0001. On the frozen
RTL it read 0x0002 (running, started)::

   BENCH FAIL core_reset: after a HALT and a START written during a core reset,
     ring register 1: expected 00000001, seen 00000002 (at 14494.700 ns)

eco/core_reset_rtl.patch (commit 25edc15) resets the sender with the AND of
the ring reset and a new reset synchronizer on ring_clk for core_rst_n. Every
configuration applies it first.

2 The locked test
=================

With the patch, the HALT and START check passes, and the same run fails later,
in the full run of the streams case that follows::

   BENCH FAIL core_reset: final results: 0 of 297 results after 50240 cycles

The test's second core reset calls core_reset_assert, which sets sample_drop,
so the sample driver clears its limit, and nothing arms the samples again
before that full run. No RTL can pass it. With arm_samples() added before that
run, in a copy outside the repository, the run passed on the patched RTL with
seeds 4, 11, 12 and 13 and failed on the frozen RTL at the HALT and START
check. Sign-off's bench, gatesim, coverage and mutants items of the run are
listed in signoff/pending, and make core-reset-standin runs that copy as an
own check (commit 2abfa66). Sign-off's bench gave 14 of 15 items::

   OPEN  bench        14 of 15 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 22 items passed

3 First layouts (commit 25edc15)
================================

The six base layouts were built from clean checkouts with THREADS=8. Three of
them sized their die from the netlist and came out with another outline:
release 1.0 1632.00 x 1164.24 um against 1631.04 x 1164.24, the compact
derivative 1429.44 x 1020.60 against 1426.08 x 1020.60, and the deep-memory
derivative 1816.80 x 1296.54 against 1817.76 x 1300.32. Commit 2abfa66 keeps
their released outlines as frozen_outline.

ECO 1's layout script stopped::

   Error: eco1_layout.tcl, 263 eco1: no net among 15 candidates has room for another sink

It had taken the status copy's reset from every ring node register, which now
included the sender's own reset. Limited to the status receiver's nets, none
had room, so it now takes every ring node net but the sender's. The ECO then
added 31 cells, moved none and routed with 0 violations.

ECO 3's metal-only mapping stopped on the derivative's new layout::

   eco3: no cluster holds a usable flip-flop and multiplexer within 324 um of DOUT[54]

4 Sign-off (commit 2abfa66)
===========================

Clean checkouts of 2abfa66 ran make signoff SIGNOFF_FLAGS=--record with
SIGNOFF_JOBS=3 and THREADS=8, six side by side. Release 1.0, the grade, the
compact derivative and the low-power revision each ended::

   SIGNOFF OPEN ranohira_dsp (not signed off): 25 passed; open: bench, coverage,
     mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The crossings check passed with the new synchronizer, and the new path from
core_rst_n to its clears is timed under the port's bound, at slow in the
low-power revision's layout::

   Endpoint: u_ring_core_reset_sync.u_synchronizer.data_out$_DFF_PN0_
   7.1202   data arrival time
   8.0966   data required time (max_delay 8.333, recovery 0.236)
   0.9763   slack (MET)

Table 1 gives the figures against release 1.8's layouts (run r36).

.. table:: Table 1. Sign-off figures, run r36 and this run

   ==================  ====================  ====================  ===========  ===========
   Configuration       Setup slow (ns)       Hold fast (ns)        Power (mW)   IR (mV)
   ==================  ====================  ====================  ===========  ===========
   Release 1.0         +0.649 to +0.108      +0.124 to +0.128      13.23 to     0.50 to
                                                                   13.55        0.45
   135 MHz grade       +0.319 to +0.261      +0.139 to +0.135      14.59 to     0.57 to
                                                                   14.36        0.46
   Compact             +0.250 to +0.292      +0.119 to +0.089      13.90 to     0.49 to
                                                                   14.01        0.61
   Low-power           +0.450 to +0.527      +0.118 to +0.110      10.91 to     0.49 to
                                                                   10.88        0.47
   ==================  ====================  ====================  ===========  ===========

The own checks found three faults:

- The low-power revision's chain 4 and the deep-memory derivative's chain 4
  ended on registers without a reset (u_status_sender.payload[11] in the
  derivative), so the four-state reset check failed on their layout netlists
  with 19 unknown samples of scan_out[4]. Those layouts were stitched with
  scan_end_on_reset off. Release 1.0's and the grade's passed.
- make DERIVATIVE=compact signoff went on to ECO 2 with DERIVATIVE still set
  from the command line, and the sub-make stopped (GRADE, ECO and DERIVATIVE
  cannot be combined).
- On the derivative's layout at its kept outline, ECO 3's mapping stopped
  again, on another search::

     eco3: no net with flag 2's level may gain a sink

Revision B's own checks passed, its spare listing giving 403 gates, 62
flip-flops and 31 diodes usable and every SRAM output in reach. The sign-off
runs of the deep-memory derivative and revision B were stopped by hand before
their verdicts, as were ECO 1's, once the fixes below changed every layout.

5 Fixes
=======

Commit 4639235 sets scan_end_on_reset in every configuration, lays ECO 3 out
anew with the derivative's settings (its mapping scripts stay in the tree and
run at ec2ad4e), and clears GRADE and DERIVATIVE when make signoff goes on to
an ECO. Run r38 rebuilt every layout from that commit.

6 Not checked
=============

The figures of this run's layouts are not carried on: every layout was built
again in run r38. Views were not built.
