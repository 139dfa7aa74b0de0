================================
r03: whole sign-off with record
================================

1 Run
=====

``signoff run signoff/ranohira_dsp.toml -j 8 --record`` at commit c46a522, on
the ECO database that ``make signoff`` had built from a clean checkout for
r02. The RTL and the flow inputs were unchanged since r02, so the layout was
not rebuilt; only the bench had gained the restart run and the second
review's tests. The run wrote runs/signoff.csv, whose absence was the one
failure of r02.

2 Result
========

Every check passed. These lines are from the report::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ranohira_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 1 compares the main figures with r02.

.. table:: Table 1. Figures of r02 and r03

   ===============================  ==========  ==========
   Figure                           r02         r03
   ===============================  ==========  ==========
   Setup slack, func, slow (ns)     +0.549      +0.549
   Hold slack, fast (ns)            +0.113      +0.113
   Clock skew (ns)                  0.407       0.407
   Power on the workload (mW)       13.35       13.35
   Static IR drop (%)               0.04        0.04
   Mutants caught, all / control    29 / 19     30 / 19
   Bench runs                       10          11
   Verdict                          FAIL        PASS
   ===============================  ==========  ==========

3 Notes
=======

The rtl check rests 142 of 11,299 compare points, all in the multiplier
partial products, on 20,000 random cycles rather than proof. The equiv check
proves the final netlist against the synthesized one in full. The surviving
control mutant is the status receiver's acknowledge stuck at 0 in its
capture term, which changes nothing at the ports (see the README).

The own checks of ``make signoff`` were run again at commit aabbb4a, after
the floorplan check learned to read the routed layout (run r04).
