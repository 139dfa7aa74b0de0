===================
r14: release 1.1
===================

1 Run
=====

At commit 9e9f54d, which holds the grade's record from r13, two clean
checkouts with empty build folders ran side by side at THREADS=8:
``make GRADE=135 signoff SIGNOFF_FLAGS=--release`` and then
``make GRADE=135 views`` for the 135 MHz grade, and
``make signoff SIGNOFF_FLAGS=--release`` for release 1.0. Both layouts came
out as before, byte for byte: the grade's as r12's and r13's (6_eco.def
sha256 81b4297f...), release 1.0's as r09's (37fd4399...). Release 1.1 is this
commit, 9e9f54d.

2 Sign-off
==========

With nothing in signoff/pending, both configurations passed every check
under the release bars. These lines are from the grade's report::

   PASS  slack        39 of 39 items passed, 322 s
   PASS  bench        15 of 15 items passed, 539 s
   PASS  clocks       16 of 16 items passed, 627 s
   PASS  gatesim      22 of 22 items passed, 876 s
   PASS  mutants      2 of 2 items passed, 1111 s
           note: survivor 100 (control): rtl/status_receiver.sv:36: ... acknowledge stuck at 0 in '!acknowledge'
   PASS  rtl          7 of 7 items passed, 1278 s
           note: not a full proof: 141 of 11299 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 1412 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranohira_dsp_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

And from release 1.0's::

   PASS  bench        15 of 15 items passed, 323 s
   PASS  slack        39 of 39 items passed, 670 s
   PASS  clocks       16 of 16 items passed, 766 s
   PASS  gatesim      22 of 22 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  lvs          12 of 12 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each record check found all 17 figures within 2 % of runs/signoff.csv, the
grade's against r13 and release 1.0's against r08. The release runs left the
kit's extra DRC rules out on their own account, as the note says; r13 ran
them on both layouts and passed. Every own check passed in both: the
floorplan check (722 and 721 items), utilization, the clock report, the link
slack report, the worst paths report, the scan flush of all eight chains, the
four-state reset check and the status capture check (11 of 11 bench runs,
at 7.407 and 8.333 ns). Each command took about 33 minutes.

3 Views of the grade
====================

``make GRADE=135 views`` built the GDS (46.7 MB), the netlist without and
with supply pins, the LEF (1631.04 x 1164.24 um, 144 pins), the Liberty
models and SPEF at slow and fast, and the SDC of func and shift, in
build/g135/views, and ``make views-check`` read them back in all six
sessions::

   views check block_fast_func: passed
   views check block_fast_shift: passed
   views check block_slow_func: passed
   views check block_slow_shift: passed
   views check macro_fast: passed
   views check macro_slow: passed

Against the grade's own timing, the models differ by at most 23 ps at slow
and 13 ps at fast on the host, sample and result ports, and by up to 38 ps at
slow and 19 ps at fast on the ring ports (integration notes, Section 10).
Release 1.0's views were not built again. Its views script moved its
extraction into a shared procedure at commit 37a4e9c, and the slow SPEF and
Liberty that it then wrote from r09's layout equalled r09's byte for byte.

4 Figures
=========

Every figure of both configurations equals r13's (Table 1 of the r13 record).
