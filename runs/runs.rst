==================
Ranohira-DSP runs
==================

1 Run table
===========

Each row is one run of the flow from a clean build folder at the named commit.
Setup and hold are at the slow and fast corners with 5 % OCV and the
specification's uncertainty. Runs up to placement use ideal clocks and
placement parasitics, so their hold column is empty. Later runs give the
sign-off figures, from its own extraction, and r04 gives the link slack
report's minimum. r05 and r07 ran sign-off's timing checks alone, and r06
stopped at the clock tree stage, with estimated parasitics. Area is the standard-cell area without fill.

.. table:: Table 1. Runs

   ====  =======  =========  =========  ======  ========  ========  =====  =============  ====================================
   Run   Commit   Stage      WNS (ns)   TNS     Hold      Overflow  DRC    Cell area um2  Record
   ====  =======  =========  =========  ======  ========  ========  =====  =============  ====================================
   r01   ecab69a  placement  +0.533     0       (ideal)   0         (n/a)  465,277        trial placement (r01_trial_placement)
   r02   9c21504  sign-off   +0.549     0       +0.113    0         0      478,918        first full pass (r02_first_full_pass)
   r03   c46a522  sign-off   +0.549     0       +0.113    0         0      478,918        SIGNOFF PASS (r03_signoff_record)
   r04   aabbb4a  own check  +0.579     0       (n/a)     0         0      478,918        own checks (r04_own_checks)
   r05   33e9f38  sign-off   +0.623     0       +0.126    0         (n/a)  (n/a)          skew attempt 1 (r05_skew_closure)
   r06   33e9f38  CTS        +0.870     0       +0.100    (n/a)     (n/a)  (n/a)          skew attempt 2 (r05_skew_closure)
   r07   33e9f38  sign-off   +0.649     0       +0.124    0         (n/a)  479,025        skew attempt 3 (r05_skew_closure)
   r08   974f047  sign-off   +0.649     0       +0.124    0         0      479,025        SIGNOFF PASS (r08_closure_signoff)
   r09   c517ed0  release    +0.649     0       +0.124    0         0      479,025        release 1.0 (r09_release)
   ====  =======  =========  =========  ======  ========  ========  =====  =============  ====================================
