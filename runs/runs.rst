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
From r10 on, the configuration column tells release 1.0 (120 MHz) from the
135 MHz grade. r10 stopped at the clock tree stage, with placement
parasitics. r11 gives the routed layout extracted as sign-off extracts it,
and r12 sign-off's timing checks alone. ECO 1 is functional ECO 1 on release
1.0's layout, and r15 gives a partial sign-off run (every check but the
bench's) on its last attempt. Compact is the compact derivative, and r18
gives its chosen floorplan at the route stage, with the flow's extraction
after the timing ECO stage. ECO 2 is metal-only ECO 2 on the compact
derivative's spare pool. From r21 on, the compact derivative's area holds
its pool, and the first r21 row gives the pool's sign-off without the stream
FIFOs' pin regions. The CTS row of r21 is the first build with both, before
commit bbb12e1 moved the clock root, and the route row of r22 the first ECO 2
stage on that layout. Low pow is the low-power revision; its attempts of r25
that did not land as a commit ran in the working build (work) or in clean
checkouts with one setting changed (clone), as its record gives, and their
setup is sign-off's at slow where sign-off ran and the flow's otherwise.
Deep is the deep-memory derivative, and the ECO row of r27 gives the ECO stage's
own extraction, as sign-off extracts, where the stage stopped. The ECO 3 rows
of r30 give the attempt's failing figure, and its sign-off row the global
route of the ECO's own nets, which the detailed router settled.
The rows of r26 give each layout's global route counted again, as tracks over
the adjusted capacity in its record; ECO 1 and ECO 2 keep their base's. Overflow counts gcell edges short of tracks;
r18's global route also ran 8 tracks over the adjusted capacity, which its
record gives. The r33 rows give the own checks of the eight released
layouts, the placement of the five layouts built from scratch with the chain
end rule off, and a sign-off run under the release bars with a pending row
of the project's own. Rev B is revision B of the deep-memory derivative;
the r34 rows give its clock tree attempts, timed by sign-off's timing group
alone. From r37 on every configuration carries the core reset of the command
sender. The r37 rows give the first layouts with it, whose own checks found
the faults that its record gives, and the r38 rows every configuration laid
out again, ECO 2 and ECO 3 anew, with the ECO 2 row at a1d0611 giving
sign-off's worst setup slack alone. The r39 rows give the same layouts,
byte for byte, signed off with the locked bench's mended core_reset test,
coverage and mutants.

.. table:: Table 1. Runs

   ====  =======  =======  =========  =========  ======  ========  ========  =====  =============  ====================================
   Run   Commit   Config   Stage      WNS (ns)   TNS     Hold      Overflow  DRC    Cell area um2  Record
   ====  =======  =======  =========  =========  ======  ========  ========  =====  =============  ====================================
   r01   ecab69a  1.0      placement  +0.533     0       (ideal)   0         (n/a)  465,277        trial placement (r01_trial_placement)
   r02   9c21504  1.0      sign-off   +0.549     0       +0.113    0         0      478,918        first full pass (r02_first_full_pass)
   r03   c46a522  1.0      sign-off   +0.549     0       +0.113    0         0      478,918        SIGNOFF PASS (r03_signoff_record)
   r04   aabbb4a  1.0      own check  +0.579     0       (n/a)     0         0      478,918        own checks (r04_own_checks)
   r05   33e9f38  1.0      sign-off   +0.623     0       +0.126    0         (n/a)  (n/a)          skew attempt 1 (r05_skew_closure)
   r06   33e9f38  1.0      CTS        +0.870     0       +0.100    (n/a)     (n/a)  (n/a)          skew attempt 2 (r05_skew_closure)
   r07   33e9f38  1.0      sign-off   +0.649     0       +0.124    0         (n/a)  479,025        skew attempt 3 (r05_skew_closure)
   r08   974f047  1.0      sign-off   +0.649     0       +0.124    0         0      479,025        SIGNOFF PASS (r08_closure_signoff)
   r09   c517ed0  1.0      release    +0.649     0       +0.124    0         0      479,025        release 1.0 (r09_release)
   r10   2eb5ac7  135 MHz  CTS        +0.02      0       +0.100    (n/a)     (n/a)  (n/a)          grade baseline (r10_grade_closure)
   r11   8e5cc5e  135 MHz  route      +0.107     0       +0.083    0         0      (n/a)          SRAM offsets, margin (r10_grade_closure)
   r12   37a4e9c  135 MHz  sign-off   +0.319     0       +0.139    0         (n/a)  490,786        ECO on kit extraction (r10_grade_closure)
   r13   fbd3810  135 MHz  sign-off   +0.319     0       +0.139    0         0      490,786        SIGNOFF PASS, recorded (r13_grade_signoff)
   r13   fbd3810  1.0      sign-off   +0.649     0       +0.124    0         0      479,025        SIGNOFF PASS, release bars (r13_grade_signoff)
   r14   9e9f54d  135 MHz  release    +0.319     0       +0.139    0         0      490,786        release 1.1 (r14_release_1_1)
   r14   9e9f54d  1.0      release    +0.649     0       +0.124    0         0      479,025        release 1.1 (r14_release_1_1)
   r15   3aa4ee1  ECO 1    sign-off   +0.628     0       +0.125    0         0      479,974        ECO 1 layout attempts (r15_eco1_layout)
   r16   d59f3d7  ECO 1    sign-off   +0.628     0       +0.125    0         0      479,974        SIGNOFF PASS, recorded (r16_eco1_signoff)
   r17   2d5f944  135 MHz  release    +0.319     0       +0.139    0         0      490,786        release 1.2 (r17_release_1_2)
   r17   2d5f944  1.0      release    +0.649     0       +0.124    0         0      479,025        release 1.2 (r17_release_1_2)
   r17   2d5f944  ECO 1    release    +0.628     0       +0.125    0         0      479,974        release 1.2 (r17_release_1_2)
   r18   93489d6  Compact  route      +0.870     0       +0.111    0         0      (n/a)          floorplan attempts (r18_compact_floorplan)
   r19   93489d6  Compact  sign-off   +0.412     0       +0.112    0         0      482,465        SIGNOFF PASS, recorded (r19_compact_signoff)
   r20   35d826b  1.0      release    +0.649     0       +0.124    0         0      479,025        release 1.3 (r20_release_1_3)
   r20   35d826b  135 MHz  release    +0.319     0       +0.139    0         0      490,786        release 1.3 (r20_release_1_3)
   r20   35d826b  ECO 1    release    +0.628     0       +0.125    0         0      479,974        release 1.3 (r20_release_1_3)
   r20   35d826b  Compact  release    +0.412     0       +0.112    0         0      482,465        release 1.3 (r20_release_1_3)
   r21   b4b9a78  Compact  sign-off   +0.511     0       +0.116    0         0      491,701        pool alone (r21_compact_pool_signoff)
   r21   82f64da  Compact  CTS        (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          root check stopped (r21_compact_pool_signoff)
   r21   bbb12e1  Compact  sign-off   +0.250     0       +0.119    0         0      495,856        SIGNOFF PASS, recorded (r21_compact_pool_signoff)
   r22   e3e0ae1  ECO 2    route      (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          DRT-0073 at a spare pin (r22_eco2_signoff)
   r22   b753aa7  ECO 2    sign-off   +0.250     0       +0.119    0         0      495,856        SIGNOFF PASS, recorded (r22_eco2_signoff)
   r23   25bac0c  1.0      release    +0.649     0       +0.124    0         0      479,025        release 1.4 (r23_release_1_4)
   r23   25bac0c  135 MHz  release    +0.319     0       +0.139    0         0      490,786        release 1.4 (r23_release_1_4)
   r23   25bac0c  ECO 1    release    +0.628     0       +0.125    0         0      479,974        release 1.4 (r23_release_1_4)
   r23   25bac0c  Compact  release    +0.250     0       +0.119    0         0      495,856        release 1.4 (r23_release_1_4)
   r23   25bac0c  ECO 2    release    +0.250     0       +0.119    0         0      495,856        release 1.4 (r23_release_1_4)
   r24   56f9d6b  Low pow  proofs     (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          patch checks (r24_low_power_rtl_checks)
   r25   5337c3c  Low pow  sign-off   +0.155     0       +0.128    18        0      483,946        die over its goal (r25_low_power_signoff)
   r25   (work)   Low pow  final      (n/a)      (n/a)   (n/a)     51        (n/a)  (n/a)          skew 0.689 ns (r25_low_power_signoff)
   r25   (work)   Low pow  route      -0.507     -0.554  (n/a)     14        (n/a)  (n/a)          not routed (r25_low_power_signoff)
   r25   (clone)  Low pow  sign-off   +0.373     0       +0.112    85        (n/a)  (n/a)          buffers alone (r25_low_power_signoff)
   r25   (clone)  Low pow  sign-off   +0.180     0       +0.124    0         (n/a)  (n/a)          8x tree buffers (r25_low_power_signoff)
   r25   20459e2  Low pow  sign-off   +0.450     0       +0.118    0         0      485,145        SIGNOFF PASS, recorded (r25_low_power_signoff)
   r26   8c2becd  1.0      release    +0.649     0       +0.124    0         0      479,025        release 1.5, GR 4 tracks (r26_release_1_5)
   r26   8c2becd  135 MHz  release    +0.319     0       +0.139    0         0      490,786        release 1.5, GR 31 tracks (r26_release_1_5)
   r26   8c2becd  ECO 1    release    +0.628     0       +0.125    0         0      479,974        release 1.5 (r26_release_1_5)
   r26   8c2becd  Compact  release    +0.250     0       +0.119    0         0      495,856        release 1.5, GR 8 tracks (r26_release_1_5)
   r26   8c2becd  ECO 2    release    +0.250     0       +0.119    0         0      495,856        release 1.5 (r26_release_1_5)
   r26   8c2becd  Low pow  release    +0.450     0       +0.118    0         0      485,145        release 1.5, GR 3 tracks (r26_release_1_5)
   r27   3474404  Deep     final      (n/a)      (n/a)   (n/a)     (n/a)     0      (n/a)          skew 0.639 ns (r27_deep_signoff)
   r27   2054790  Deep     sign-off   -0.126     -0.720  +0.062    (n/a)     0      488,540        bench not yet patched, 317 fF (r27_deep_signoff)
   r27   7321bf7  Deep     CTS        (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          bank 1 fits no branch (r27_deep_signoff)
   r27   (work)   Deep     ECO        -0.033     -0.033  +0.126    (n/a)     (n/a)  (n/a)          skew 0.645 ns (r27_deep_signoff)
   r27   8ba8c59  Deep     sign-off   +0.155     0       +0.071    17        0      502,545        SIGNOFF PASS, recorded (r27_deep_signoff)
   r28   741aaa9  Deep     bench      (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          function checks in CI (r28_deep_function_checks)
   r29   51e1ab3  1.0      release    +0.649     0       +0.124    4         0      479,025        release 1.6 (r29_release_1_6)
   r29   51e1ab3  135 MHz  release    +0.319     0       +0.139    31        0      490,786        release 1.6 (r29_release_1_6)
   r29   51e1ab3  ECO 1    release    +0.628     0       +0.125    0         0      479,974        release 1.6 (r29_release_1_6)
   r29   51e1ab3  Compact  release    +0.250     0       +0.119    8         0      495,856        release 1.6 (r29_release_1_6)
   r29   51e1ab3  ECO 2    release    +0.250     0       +0.119    0         0      495,856        release 1.6 (r29_release_1_6)
   r29   51e1ab3  Low pow  release    +0.450     0       +0.118    3         0      485,145        release 1.6 (r29_release_1_6)
   r29   51e1ab3  Deep     release    +0.155     0       +0.071    17        0      502,545        release 1.6 (r29_release_1_6)
   r30   (work)   ECO 3    ECO        (n/a)      (n/a)   (n/a)     (n/a)     0      (n/a)          A_DOUT[54] 119.3 fF (r30_eco3_signoff)
   r30   (work)   ECO 3    ECO        (n/a)      (n/a)   (n/a)     1         (n/a)  (n/a)          wide rule: overflow (r30_eco3_signoff)
   r30   30b894d  ECO 3    sign-off   +0.152     0       +0.071    1         0      502,545        SIGNOFF PASS, recorded (r30_eco3_signoff)
   r31   2d58ef7  ECO 3    bench      (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          function checks (r31_eco3_function_checks)
   r32   2d58ef7  1.0      release    +0.649     0       +0.124    4         0      479,025        release 1.7 (r32_release_1_7)
   r32   2d58ef7  135 MHz  release    +0.319     0       +0.139    31        0      490,786        release 1.7 (r32_release_1_7)
   r32   2d58ef7  ECO 1    release    +0.628     0       +0.125    0         0      479,974        release 1.7 (r32_release_1_7)
   r32   2d58ef7  Compact  release    +0.250     0       +0.119    8         0      495,856        release 1.7 (r32_release_1_7)
   r32   2d58ef7  ECO 2    release    +0.250     0       +0.119    0         0      495,856        release 1.7 (r32_release_1_7)
   r32   2d58ef7  Low pow  release    +0.450     0       +0.118    3         0      485,145        release 1.7 (r32_release_1_7)
   r32   2d58ef7  Deep     release    +0.155     0       +0.071    17        0      502,545        release 1.7 (r32_release_1_7)
   r32   2d58ef7  ECO 3    release    +0.152     0       +0.071    1         0      502,545        release 1.7 (r32_release_1_7)
   r33   a872f15  all 8    own check  (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          released own checks (r33_released_own_checks)
   r33   f46ee26  5 bases  placement  (n/a)      (n/a)   (ideal)   (n/a)     (n/a)  (n/a)          chain end rule off (r33_released_own_checks)
   r33   a872f15  Deep     sign-off   +0.155     0       +0.071    (n/a)     0      502,545        --release with own row (r33_released_own_checks)
   r34   588ced1  Rev B    ECO        (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          skeleton: skew 0.602 ns (r34_deep_b_clock_tree)
   r34   8b27ae3  Rev B    sign-off   +0.141     0       +0.132    (n/a)     (n/a)  (n/a)          attempt 1, timing (r34_deep_b_clock_tree)
   r34   67110f8  Rev B    sign-off   +0.157     0       +0.128    (n/a)     (n/a)  (n/a)          attempt 2, timing (r34_deep_b_clock_tree)
   r35   420ddc0  Rev B    sign-off   +0.248     0       +0.116    6         0      504,124        SIGNOFF PASS, recorded (r35_deep_b_signoff)
   r36   ec2ad4e  1.0      release    +0.649     0       +0.124    4         0      479,025        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  135 MHz  release    +0.319     0       +0.139    31        0      490,786        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  ECO 1    release    +0.628     0       +0.125    0         0      479,974        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  Compact  release    +0.250     0       +0.119    8         0      495,856        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  ECO 2    release    +0.250     0       +0.119    0         0      495,856        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  Low pow  release    +0.450     0       +0.118    3         0      485,145        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  Deep     release    +0.155     0       +0.071    17        0      502,545        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  ECO 3    release    +0.152     0       +0.071    1         0      502,545        release 1.8 (r36_release_1_8)
   r36   ec2ad4e  Rev B    release    +0.248     0       +0.116    6         0      504,124        release 1.8 (r36_release_1_8)
   r37   25edc15  5 bases  layout     (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          outlines drifted (r37_core_reset_first_layouts)
   r37   25edc15  ECO 1    ECO        (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          reset net: no room (r37_core_reset_first_layouts)
   r37   25edc15  ECO 3    ECO        (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          no usable spare (r37_core_reset_first_layouts)
   r37   2abfa66  1.0      sign-off   +0.108     0       +0.128    (n/a)     0      480,050        SIGNOFF OPEN (r37_core_reset_first_layouts)
   r37   2abfa66  135 MHz  sign-off   +0.261     0       +0.135    (n/a)     0      486,201        SIGNOFF OPEN (r37_core_reset_first_layouts)
   r37   2abfa66  Compact  sign-off   +0.292     0       +0.089    (n/a)     0      492,934        SIGNOFF OPEN, ECO 2 not reached (r37)
   r37   2abfa66  Low pow  sign-off   +0.527     0       +0.110    (n/a)     0      482,135        reset X check fails (r37)
   r38   4639235  1.0      sign-off   +0.108     0       +0.128    10        0      480,050        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   4639235  135 MHz  sign-off   +0.261     0       +0.135    66        0      486,201        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   4639235  ECO 1    sign-off   +0.109     0       +0.128    0         0      481,001        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   4639235  Compact  ECO        (n/a)      (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          ECO 2 mapping: no spares (r38_core_reset_layouts)
   r38   a1d0611  ECO 2    sign-off   -0.310     (n/a)   (n/a)     (n/a)     (n/a)  (n/a)          setup missed (r38_core_reset_layouts)
   r38   43873c4  Compact  sign-off   +0.518     0       +0.096    26        0      497,753        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   43873c4  ECO 2    sign-off   +0.287     0       +0.103    13        0      500,725        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   4639235  Low pow  sign-off   +0.288     0       +0.115    12        0      482,266        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   4639235  Deep     sign-off   +0.176     0       +0.133    17        0      506,074        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   4639235  ECO 3    sign-off   +0.193     0       +0.124    6         0      507,466        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r38   4639235  Rev B    sign-off   +0.223     0       +0.107    19        0      510,955        SIGNOFF OPEN, recorded (r38_core_reset_layouts)
   r39   d1b2d3c  1.0      sign-off   +0.108     0       +0.128    10        0      480,050        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  135 MHz  sign-off   +0.261     0       +0.135    66        0      486,201        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  ECO 1    sign-off   +0.109     0       +0.128    0         0      481,001        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  Compact  sign-off   +0.518     0       +0.096    26        0      497,753        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  ECO 2    sign-off   +0.287     0       +0.103    13        0      500,725        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  Low pow  sign-off   +0.288     0       +0.115    12        0      482,266        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  Deep     sign-off   +0.176     0       +0.133    17        0      506,074        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  ECO 3    sign-off   +0.193     0       +0.124    6         0      507,466        SIGNOFF PASS, recorded (r39_signoff)
   r39   d1b2d3c  Rev B    sign-off   +0.223     0       +0.107    19        0      510,955        SIGNOFF PASS, recorded (r39_signoff)
   ====  =======  =======  =========  =========  ======  ========  ========  =====  =============  ====================================
