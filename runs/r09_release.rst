===================
r09: release 1.0
===================

1 Run
=====

At commit c517ed0, from a clean checkout with an empty build folder, three
commands ran one after the other at THREADS=8: ``make signoff`` (synthesis,
every layout stage, the whole ``signoff run`` and the own checks), then
``signoff run signoff/ranohira_dsp.toml -j 8 --release`` into a folder of its
own, then ``make views``. The layout came out the same as r08's, byte for
byte (6_eco.def sha256 37fd4399...). Release 1.0 is this commit, c517ed0.

2 Sign-off
==========

``make signoff`` passed every check. These lines are from its report::

   PASS  bench        15 of 15 items passed, 172 s
   PASS  slack        39 of 39 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 562 s
   PASS  gatesim      22 of 22 items passed, 669 s
   PASS  coverage     3 of 3 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  lvs          12 of 12 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 2364 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv of r08
and found all 17 within 2 %. The own checks all passed: the floorplan check
(721 items), the clock report, the link slack report (152 links, minimum
+0.756 ns), the worst paths report, the scan flush of all eight chains, the
four-state reset check and the status capture check (11 of 11 bench runs).

The release run gave::

   PASS  bench        15 of 15 items passed, 410 s
   PASS  slack        39 of 39 items passed, 444 s
   PASS  clocks       16 of 16 items passed, 551 s
   PASS  gatesim      22 of 22 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 894 s
           note: survivor 100 (control): rtl/status_receiver.sv:36: ... acknowledge stuck at 0 in '!acknowledge'
   PASS  rtl          7 of 7 items passed, 899 s
           note: not a full proof: 141 of 11299 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1062 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

With nothing in signoff/pending, the release bars passed. The release run
left the kit's extra DRC rules out on its own account, as its note says; the
``make signoff`` run before it ran them and passed.

3 Views
=======

``make views`` built the GDS (45.3 MB), the netlist without and with supply
pins, the LEF, the Liberty models and SPEF at slow and fast, and the SDC of
func and shift from the ECO database, and ``make views-check`` read them back
in all six sessions::

   views check block_fast_func: passed
   views check block_fast_shift: passed
   views check block_slow_func: passed
   views check block_slow_shift: passed
   views check macro_fast: passed
   views check macro_slow: passed

The models differ from the block's own timing by at most 22 ps at slow and 13
ps at fast over every port (integration notes, Section 10). When the read-back
was written (commit 39cc1c0), it was seen to fail once on each kind of damaged
view (a LEF without the pin host_data[5], a slow Liberty without host_valid's
hold arc, a slow SPEF without the net host_valid, a func SDC with a ``source``
line, and an empty folder), each with exit 2 and a message naming the fault.

4 Figures against the README
============================

Table 1 compares the release run's figures with the README's, which come
from r08.

.. table:: Table 1. Release figures

   =====================================  ===============  ===============
   Figure                                 README (r08)     r09
   =====================================  ===============  ===============
   Setup slack, func, slow (ns)           +0.649           +0.649
   Hold slack, fast (ns)                  +0.124           +0.124
   core_clk skew, slow, every sink (ns)   0.222            0.222
   core_clk insertion, slow (ns)          1.380 to 1.602   1.380 to 1.602
   Link slack minimum, slow (ns)          +0.756           +0.756
   Power on the workload (mW)             13.23            13.23
   IR drop                                0.04 %           0.04 %
   Placed cells, without fill             31,129           31,129
   Control mutants caught                 19 of 20         19 of 20
   =====================================  ===============  ===============

5 Not run
=========

The views read-back does not read the GDS. The comparison of the views'
extraction with sign-off's, and of the models without derates, was made on
the r04 layout and not repeated.
