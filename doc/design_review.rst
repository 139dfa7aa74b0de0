============================
Ranohira-DSP design review
============================

1 Scope
=======

The architecture plan was reviewed against the customer's requirements before
any design work. Each finding below is a case that fails on the plan as it was
first written, worked through step by step. The plan was then fixed, and the
specification carries each fix. Table 1 gives the first review, and Table 2 a
second one of the fixed plan. A later change of the architecture gets the same
review. Table 3 gives that of functional ECO 1, Table 4 that of the compact
derivative, Table 5 that of its spare pool and metal-only ECO 2, Table 6
that of the low-power revision, and Tables 7 to 10 those of the deep-memory
derivative, ECO 3, revision B and the core reset of the command sender.

2 First review
==============

Table 1 lists the findings, their severity, the fix and the test or run that
covers each. Test names are runs of the top-level testbench.

.. table:: Table 1. First review

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   R1    A freeze stopped every register and SRAM. Out of reset the  critical  The freeze holds only the pipeline registers      streams, host
         core is halted, so host words were never written, the                 and masks the pipeline's own SRAM requests.
         start command was never seen, and a pop of an empty sample            FIFOs, flags, port registers, loader, crossing
         FIFO froze the FIFO's own write side forever.                         ends, run state and reset synchronizers run on
                                                                               the free clock.
   R2    The 512-word SRAMs were budgeted at the table SRAM's 5.22   high      6.6 ns budget; capture registers within 100 um    runs r01, r02; r08: slack
         ns. Program SRAM to IR and bank to LS register had 0.1 to             of the pins, no logic between, same clock         0.970 ns (IR) and 0.979 ns (LS)
         0.3 ns, not 1.8 ns.                                                   branch. Clocked 0.2 to 0.3 ns late up to r04,     with 0.03 to 0.09 ns of skew
                                                                               then 0 to 0.1 ns from r07, since r04 showed
                                                                               1.18 ns of slack.
   R3    Commands crossed as toggles. A ring reset alone turned a    high      Four-phase request and acknowledge levels. A      core_reset, ring_reset
         toggle into a start from address 0, and a core reset alone            receiver arms two cycles after its reset and
         made a start come out of reset by itself.                             does not act on a request already high.
   R4    A registered result_ready left the block unable to tell     high      result_ready drives the output register's load    streams, workload
         whether the word on the port was taken, so words repeated,            enable and the FIFO pop directly.
         dropped or moved at half rate.
   R5    A goal of 3.6 MACs a cycle cannot be met with three MACs    high      Goal 0.9 N, 3.6 for four MACs.                    workload
         and is only 72 % of peak with five.
   R6    With five MACs table A needed 65 bits.                      medium    Table A carries the MAC fields, three read        specification Table 2
                                                                               addresses and the PC select.
   R7    A breakpoint compared the PC with its address, so after a   medium    A breakpoint fires when the PC is loaded with     breakpoints
         resume the frozen PC matched again and never moved on.                its address.
   R8    After a core reset the SRAM outputs still hold old words.   medium    Front-end valid bits cleared by reset; a          core_reset, ring; four-state
         A resume before any start executed them.                              resume with no program started is ignored and     reset simulation
                                                                               flagged.
   R9    Skew measured over clock-gate pins read a 0.35 ns flop      medium    Insertion and skew balanced and measured on       clock report (r08: 0.222 ns at slow)
         spread as 0.65 ns.                                                    flip-flop and SRAM clock pins only.
   R10   The clock root at the core centre lies inside table B.      low       Root in the centre band below table B.            r02: root at (922.6, 495.2) um
   R11   A start taken while the last host word is still in the      low       Start and resume are taken only while the         host
         loader collides with the first fetch on the program SRAM.             loader is idle, and are refused otherwise.
   ====  ==========================================================  ========  ================================================  ===============================

3 Second review
===============

A second review of the fixed plan found the cases in Table 2. Each held for
the plan and is settled in the specification.

.. table:: Table 2. Second review

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   S1    A start cannot clear a CW that waits on an empty sample     high      A start overrides the freeze, loads the PC,       restart
         FIFO, because the freeze holds PC, IR and CW. The core                clears the valid bits and discards the CW in
         hangs, or the old CW runs first and takes the new                     EX with all its effects.
         program's sample.
   S2    A ring reset after the core's first synchronizer flop has   medium    Payload registers have no reset and change only   ring_reset (reset swept after a
         sampled a start request clears the start address before               while the request and the synchronized            start)
         the core captures it, so the core starts at a wrong                   acknowledge are both low.
         address.
   S3    A halt sent while a start waits for a busy loader is lost   medium    Start and resume are refused at once while the    restart, host
         or overtaken, so the core runs after the last command was             loader is busy, with a status flag. The node
         halt.                                                                 keeps one waiting command and a newer one
                                                                               replaces it.
   S4    A ring reset alone discards the core's status transfer      medium    The discard rule applies to commands only. The    breakpoints, core_reset
         when the receiver arms, so a breakpoint stop during the               core repeats the status transfer continuously.
         reset is never shown.
   S5    After a core reset in mid-load, the next data word is       medium    After a core reset the loader is closed and       core_reset
         taken as a header and overwrites an arbitrary memory.                 discards host words until a LOAD command opens
                                                                               it.
   S6    A core reset during a host write, a store or a fetch can    medium    Rule rather than fix: all five SRAMs are          core_reset (resets in a program
         write a wrong SRAM word, because the registers that drive             undefined after core_rst_n is asserted, and the   transfer, in fetches and in
         its address, enable and write enable are reset                        host reloads every memory that a program uses     stores, each followed by a full
         asynchronously inside its setup window. A later start uses            before the next start. A ring reset alone does    reload and run)
         the word.                                                             not touch the SRAMs.
   ====  ==========================================================  ========  ================================================  ===============================

4 Review of functional ECO 1
============================

Functional ECO 1 adds per-MAC saturation flags to the status word on release
1.0's routed layout. A review of the change before its RTL found the cases in
Table 3. Each is settled in the patched RTL, the ECO's bench or its flow.

.. table:: Table 3. Review of functional ECO 1

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   E1    The cycle of a taken start has advance low, and every       high      The flags run on the free-running clock, as the   saturation (flags held and
         readout clock gate is enabled by advance, so a flag or                run state does. They are set from the readout's   cleared: saturate, halt, start
         pulse register behind such a gate never sees the start's              load condition and its out-of-range term, and     a program that clips nothing,
         clear and shows a clip in the next program.                           cleared by the taken start.                       read STATUS)
   E2    The model and test cases serve release 1.0, the grade and   high      The flags exist only in the model as patched for  release 1.0's and the grade's
         the ECO, and the locked bench compares all 16 status bits.            the ECO. The ECO's cases are its own              bench in CI, from a clean
         Three readouts of the units case saturate, so a model                 (tests/cases/eco1_*, generated with their         checkout
         with the flags in place makes release 1.0 and the grade               generator) and only the patched bench reads
         fail.                                                                 them. The released cases are unchanged.
   E3    A pulse register between the readout and the flag lets a    medium    The flag is set at the edge at which the output   saturation (HALT command and
         HALT taken in the cycle in which a saturated readout                  register loads, with no register between.         START swept over the cycles
         loads show halted one cycle before the flag, so a status                                                                around a saturated readout's
         transfer launched then reports halted without the clip.                                                                 load)
   E4    The status capture check binds to the status receiver       low       The check runs on the patched RTL. The ECO's      ECO 1's capture check; the
         module, which a flat netlist lacks, so on the ECO's                   netlist is covered by the bench's STATUS reads    gate-level runs of sign-off
         netlist it would find no instance.                                    in sign-off's gate-level simulation.
   E5    A second bench with mutants adds 17 to 21 minutes to CI.    low       CI runs the ECO's bench with coverage and         CI (run time in run r16)
                                                                               mutants and release 1.0's bench without
                                                                               mutants, since its RTL and bench are locked.
                                                                               Release 1.0's mutants stay in make signoff.
   ====  ==========================================================  ========  ================================================  ===============================

5 Review of the compact derivative
==================================

The compact derivative lays release 1.2's function out from scratch in an
outline sized at 70 % starting utilization, 23 % under release 1.0's die.
A review of the change before its layout found the cases in Table 4. Each is
settled in the derivative's configuration, its floorplan or its views.

.. table:: Table 4. Review of the compact derivative

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   D1    Locking ECO 1's bench patch along with its RTL patch would  medium    Only ECO 1's RTL patch is locked. The bench       the lock check with the new
         forbid the ring reset and sample FIFO tests that the                  patch gains the new tests and loses no check.     tests in (run r20)
         derivative's release adds to ECO 1's bench.
   D2    The first area budget of the outline left out channels C1   high      Channels C1 and C2 narrow to 45 and 60 um on the  placement and global route of
         and C2. With both at 90 um the centre band under table B              site and row grid (47.54 and 62.66 um), soft      each floorplan (run r18), and
         is about 160 um tall (140 um inside the pin keep-outs),               blockages keep logic out of them below their      the derivative's sign-off
         which holds about 66,000 um2 of cells at the outline's                capture rows, and the band is 235.8 um tall.      (run r19)
         average density, against the 72,739 um2 of ALUs,                      Specification, Section 14.
         load/store unit, streams and loader that release 1.0
         placed there.
   D3    With the RTL's top name, the derivative's LEF would be      high      The derivative's views are renamed at the views   make DERIVATIVE=compact
         ranohira_dsp at another size and with other pin positions,            stage to ranohira_dsp_compact: LEF macro,         views-check (run r19)
         beside release 1.0's, so a chip library could pair one                Liberty cell and libraries, GDS top cell,
         abstract with the other GDS.                                          netlist modules, SPEF design and file names.
   D4    The grade's variable builds in build/g<name> without        medium    One variable, DERIVATIVE=compact, builds in       the three released layouts
         patching, ECO=... runs an ECO on release 1.0's database,              build/compact from its own patched copy of the    rebuilt byte for byte after the
         and a new variable with neither would chain ECO 1's                   sources, does not chain to ECO 1, and names its   change (run r20)
         sign-off and write over release 1.0's pictures.                       documents and pictures with a _compact suffix.
   D5    Release 1.0's utilization (0.53), floorplan check band      medium    The derivative sets its own utilization (0.70),   the derivative's floorplan
         ({0.50 0.62}) and placement density (0.50) fail at 70 %:              band ({0.68 0.80}) and placement density (0.62,   check and early check in CI
         the core comes out at release 1.0's size, the check fails             above the 56 % start density) in its settings     (run r19 for the routed
         the placed design, and global placement refuses a density             file.                                             layout)
         below the cells' share of the free core.
   ====  ==========================================================  ========  ================================================  ===============================

6 Review of the spare pool and metal-only ECO 2
===============================================

The compact derivative gains a pool of spare cells, and ECO 2 changes its
function in metal alone on that layout (interface specification, Section 4).
A review of the change before its layout found the cases in Table 5. Each is
settled in the pool's script, the ECO's stage or its configuration.

.. table:: Table 5. Review of the spare pool and ECO 2

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   M1    Rerouting on the routed database moves neighbouring wires   high      The masks that may change are fixed before the    ECO 2's sign-off with the
         and clock trunks on any layer, and the flow's ECO stage               run: Metal1 to Metal3 with Via1 and Via2. Every   frozen base layers, clock tree
         adds diodes and fill, so the changed masks would come out             other net is held as special wiring while the     and masks above Metal3
         as all of them, and a list of masks read off the result               changed nets are routed, and an antenna fault is  (run r22)
         could not fail.                                                       mended in those layers or by a pool diode.
   M2    ECO=eco2 alone would read release 1.0's settings, database  high      ECO=eco2 brings its base: the compact settings    ECO 2's floorplan check and
         and view name and apply no ECO 1 patch, so the floorplan              and plan, build/compact's netlist and final       views check, and the released
         check would derive release 1.0's plan and the views would             database, ECO 1's patches and then ECO 2's, and   layouts byte for byte (runs
         be named ranohira_dsp.                                                the view name ranohira_dsp_compact.               r22, r23)
   M3    A resume of a halted core meets no readout, HALT opcode or  high      Only a restart of a halted core clears; a resume  ECO 2's bench cases, cycle by
         breakpoint, but a RESUME to a running core is also taken,             to a running core keeps the flags; the rule for   cycle
         so a clear widened to every taken resume would wipe a flag            a frozen readout is stated.
         already shown.
   M4    A spare flip-flop with its clock tied stops the scan        medium    Spare flip-flops are inserted after global        scan flush counting them and the
         stitching, one inserted after stitching fails the                     placement and before stitching, on the free-      derivative's clock report (run
         floorplan check's chain count, and a dont_touch one stops             running tree and on the chains, held by FIXED     r21)
         the tree builder.                                                     placement, not dont_touch.
   M5    A second bench with mutants beside ECO 1's would take CI    medium    ECO 2's mutants replace ECO 1's in CI, which      CI time of the landing commit
         past 30 minutes, and the ECO's logic check needs a                    stay in make signoff, and the mapping runs on
         database that CI does not build.                                      the placed database.
   ====  ==========================================================  ========  ================================================  ===============================

7 Review of the low-power revision
==================================

The low-power revision lays release 1.0's function out anew in the same
outline, with the same pins, SRAMs and grid, for 10 % less power on the
workload run (specification, Section 15). A review of the request before any
change found the cases in Table 6. Each is settled in the revision's patch,
its configuration or its run record.

.. table:: Table 6. Review of the low-power revision

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   P1    The gates on advance and host_ready and the SRAM enables    high      Each remaining measure is estimated from release  The estimate and before-and-
         named as measures are already in release 1.0. Beside the              1.0's breakdown by group, unit and phase before   after tables of run r24
         SRAMs' 5.10 mW, 8.13 mW is left, of which the goal of                 it is taken, and the estimates are summed
         1.32 mW is 16 %.                                                      against the goal.
   P2    With only mode, corner and workload fixed, a power window   high      The specification's limits hold the run's length  The workload_ns goal in the
         over the idle tail lets release 1.0's own netlist meet                to 18,400 to 18,800 ns. The configuration names   revision's sign-off (run r24)
         both goals, and a Liberty of the project's own could be               no window and no Liberty of its own.
         named for the SRAMs.
   P3    The run is about 20 % kernel and 80 % host load, ring       medium    The record gives the power of each phase and of   Phase tables of run r24, before
         traffic, resets and tail, so a gate on the halted core                the kernel window alone, before and after, as     and after
         could meet the goal with the kernel's power unchanged.                the project's own estimates.
   P4    The abstract check compares size and pin shapes only,       medium    The integration notes compare the slow and fast   Integration notes, Section 16
         while a new layout moves port arcs, the pins' antenna                 Liberty port arc by port arc, the pins' antenna   (make liberty-compare,
         figures and the clock insertion.                                      figures and the insertion at each corner with     antenna-compare, clock-compare)
                                                                               release 1.0's.
   P5    A gate that holds a register where the frozen RTL           medium    Equivalence with the frozen RTL is proved         make DERIVATIVE=low_power
         overwrites it makes the patched RTL unequal to the frozen             register by register with the two patched units   frozen-equiv and
         RTL register by register.                                             in the reference, and each unit is proved equal   held-word-proof, in CI
                                                                               to its frozen copy at its ports, by a proof
                                                                               that fails on a patch reading the held word.
   ====  ==========================================================  ========  ================================================  ===============================

8 Review of the deep-memory derivative
======================================

The deep-memory derivative has ECO 2's function with a 1024 x 64 program SRAM,
two 1024 x 32 data banks and the low-power revision's clock gates, laid out
from scratch (specification, Section 16). A review of the request against the
block as built, its released patches and the kit's SRAM models found the
cases in Table 7.

.. table:: Table 7. Review of the deep-memory derivative

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   V1    By the budget rule the 1024-word SRAMs' reads into IR and   high      The program SRAM and both banks are clocked       Table 29 of the specification,
         the load/store registers miss by 0.20 to 0.35 ns without              0.30 to 0.40 ns ahead of their capture            sign-off setup and the clock
         a lead, and the low-power gates put the capture registers             registers on the free-running tree, which         report of the derivative's run
         behind the pipeline gate while the SRAMs must stay on the             wait at the tree's latest arrival, planned        record
         free-running tree.                                                    before the RTL and counted in the skew.
   V2    The released patches do not stack: the low-power patch      high      The derivative applies ECO 1's and ECO 2's        make DERIVATIVE=deep from a
         fails hunk 1 of rtl/ranohira_dsp.sv and of                            patches and its own, which carries the three      clean checkout, and
         rtl/run_control.sv after ECO 1's and ECO 2's.                         gates rebased onto ECO 2.                         make DERIVATIVE=deep
                                                                                                                                 held-word-proof in CI
   V3    Release 1.0's cases fail under ECO 2's function (units      medium    The derivative runs ECO 2's case set, and the     The derivative's bench in CI
         expects status 0x0107 where the flags give 0x3D07,                    cases that depend on the depths are made again
         eco1_sticky 0x1507 where the clear gives 0x0507).                     from its model under its own prefix.
   V4    Every place for an eleventh index bit breaks some header    medium    Header bit 7 is index bit 10, and the promise of  The host-load cases and
         that release 1.0 accepts (with bit 7, header 0x00000180               equal words is limited to headers whose bits 7:0  hostmem on the derivative's
         writes word 0 on release 1.0 and word 1024 here).                     are zero (interface specification).               bench
   V5    A second mutant run beside ECO 2's adds 17 to 21 minutes    medium    The derivative's mutants replace ECO 2's in CI,   CI time of the landing commit
         to CI.                                                                and ECO 2's run in make signoff.
   ====  ==========================================================  ========  ================================================  ===============================

9 Review of ECO 3
=================

ECO 3 adds a saturation halt to the deep-memory derivative in the metal
layers alone (specification, Section 17). A review of the change against
release 1.6's layout, its spare pool and the project's equivalence step found
the cases in Table 8.

.. table:: Table 8. Review of ECO 3

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   H1    The equivalence step leaves out every spare cell with a     high      A spare flip-flop whose data input is not on a    make ECO=eco3 equiv on the
         clock pin and ties its Q low, so the used flip-flop is                tie net counts as used, stays in the proved       mapped netlist, and its failure
         dropped, sat_halt is stuck at 0 in the proved netlist and             netlist, and takes the name of the RTL register   on a copy with the data input
         the proof fails however right the mapping is.                         it holds.                                         tied low again (run r30)
   H2    The used gates' outputs and the diodes' pins lie under the  high      The layout stage deletes and lists the Metal2     The splice's check, sign-off
         Metal2 guard, and ECO 2's splice stops on any difference              obstructions over the used spares, and a          routing with no markers, and a
         in BLOCKAGES.                                                         diode's before its net is routed again. The       scratch run that put a pool
                                                                               splice takes BLOCKAGES only as the base's less    diode on a net (run r30)
                                                                               exactly the listed rectangles.
   H3    With stop_halt_op set, a saturation halt on MAC 0 and a     high      The saturation halt sets no stop cause bit, so    eco3_after_last and the flag
         kernel that saturates after its last sat_halt CW and ends             it reads 0x0503 and the finished kernel 0x0507.   cases on ECO 3's bench
         at its HALT both read 0x0507, and firmware would resume a                                                               (run r31)
         finished kernel.
   H4    A readout issued three cycles before the halting CW loads   medium    Kernels put sat_halt six advancing cycles or      eco3_late_readout, checked
         after the resume's clear, so the host does not see its                more after the block's last readout, as Section   cycle by cycle at the ports,
         flag and the next sat_halt CW halts on the old block.                 17.1 of the specification derives.                and eco3_in_flight (run r31)
   H5    The used flip-flop's Q gains loads, so its scan-out net is  medium    make spare-reach lists each flip-flop and diode   make spare-reach on the
         routed again and must stay on Metal1 to Metal3, and the               as usable or not with its reasons, without        derivative and on ECO 3, and
         reach check skipped flip-flops and diodes.                            failing on the derivative's layout, and the       its failure on a bad database
                                                                               mapping takes only usable cells.                  (run r30)
   ====  ==========================================================  ========  ================================================  ===============================

10 Review of revision B
=======================

Revision B of the deep-memory derivative takes ECO 3's function into its RTL
and is laid out anew in the derivative's outline with every scan chain ending
on a reset flop. A review of the change against release 1.7, its records and
the scan stitch found the cases in Table 9.

.. table:: Table 9. Review of revision B

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   B1    The chain end check runs in CI on the derivative's placed   high      The check fails a chain end only where the        CI at 4f1c069 (r36), and the
         DEF, whose chain 2 ends on payload[13], so a check that               layout's scan_end_on_reset setting is on, and     check failing on the
         fails every chain end without a reset fails CI from its               elsewhere prints a note with the chain and the    derivative's DEF with the rule
         landing and adds an unlisted floorplan failure to the                 flop (specification, Section 12).                 on (run r33)
         derivative's and ECO 3's own checks.
   B2    Every scan flip-flop is an sdfrbp type and a register       high      A flop counts as reset when no tie cell holds     The check on the derivative's
         without a reset has RESET_B tied high, so a rule on the               its RESET_B, directly or through buffers, in the  placed DEF, whose chain ends
         cell type passes the broken chain 2, and a trace of                   scan stitch and the check alike. The check        on a payload register (run
         RESET_B back to core_rst_n stops at the reset                         follows the DEF's SCD and Q nets.                 r33)
         synchronizer's scan_mode mux and fails every good end.
   B3    Table A and the program SRAM are 784.48 um wide, their      medium    Revision B's plan derives the reach of each       make DERIVATIVE=deep_b
         pins face channels of 47.54 and 62.66 um that the outline             SRAM's output pins and may place small guarded    spare-reach: every SRAM output
         and pins cannot widen, and the pool drops any cluster                 clusters in the channels where it shows the       in reach, and the reach table
         that touches a placement blockage, so no cluster reaches              room they take; pins out of reach are listed.     (specification, Table 44; r35)
         their middle output pins within table A's 324 um.
   B4    A spare flip-flop's data and Q pins sit on its own scan     medium    Revision B routes the spare flip-flops' scan      make DERIVATIVE=deep_b
         nets, which the stitch makes after placement and the                  nets on Metal2 and Metal3 only and keeps spare    spare-reach, 61 of 62 usable,
         router lifts to Metal4, the usual reason why 52 of the                flip-flops off chain ends, and its plan sets      and the chain end check (r35)
         derivative's 62 are unusable, and a spare flip-flop at a              how many flip-flops must be usable.
         chain end runs its Q to a scan_out pin.
   B5    signoff/pending is one file for all nine configurations,    medium    One trial settles which, and release gates are    The trial in run r33 and its
         and a row without a colon names none of them, so                      a table per configuration with the sign-off       Table 1; release 1.8's gates
         --release either refuses every configuration while the                verdict and every own check side by side.         (run r36, Table 2)
         derivative's and ECO 3's rows stand, or ignores them and
         prints SIGNOFF PASS for two that are not signed off.
   ====  ==========================================================  ========  ================================================  ===============================

11 Review of the core reset of the command sender
=================================================

The core reset now also resets the ring node's command sender, through a
third reset synchronizer on ring_clk, in every configuration (interface
specification, Sections 5 and 6). The change adds a crossing of core_rst_n
into ring_clk. A reviewer who had no part in it got the requirements, the
specifications and the plan of the change, and worked the cases in Table 10
through them. Twenty-two other cases held, among them a core reset at every
phase of the four-phase handshake, resets overlapping in either order, the
shortest reset, and the status crossing, which the change leaves as it was.

.. table:: Table 10. Review of the core reset of the command sender

   ====  ==========================================================  ========  ================================================  ===============================
   Item  Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  ===============================
   C1    The synchronizer on ring_clk sees core_rst_n up to one      medium    Cycle 3 may send no command, cycle 4 and later    make core-reset-window: cycles
         core_clk period (the bound on that path) after the port,              are acted on, and the ring master ends its first  1 to 6 at 16 release phases
         so a rise 5 ns before a ring_clk edge is not seen at it,              CONTROL write in cycle 4 or later (interface      (run r38)
         and a CONTROL write taken in cycle 3, counted at the port,            specification, Section 6; integration notes,
         is dropped. The first text limited this to a flip-flop's              Section 4).
         resolution time and said in one place that cycle 3 is
         acted on.
   C2    A command taken in cycle 3 or 4 after a core reset waits    medium    Section 5 states that the node is not idle in     make core-reset-window, cycles
         for the sender to arm and is sent at the end of cycle 5,              the first four cycles after a reset and when      3 and 4
         one ring_clk cycle later than the idle-node bound of                  such a command is sent.
         Section 5.
   C3    A dropped CONTROL write is still served with done set, so   medium    No change of the ring protocol: a command         make core-reset-window reads
         a master cannot tell, and a dropped LOAD leaves the loader            written during a core reset was served and        STATUS after every case
         closed while the host's words are taken and discarded.                discarded before the change too. The documents
                                                                               say that done does not show a sent command, and
                                                                               that a master reads STATUS (bit 8 after a LOAD).
   C4    The window rests on core_clk running when core_rst_n        medium    The integration notes require core_clk to run     Integration notes, Sections 4
         rises: with core_clk starting 300 ns later the receiver               when core_rst_n rises, so that the receiver arms  and 7 (by statement, not
         arms after the first request rises and acknowledges it                within six core_clk cycles, and both reset ports  simulated)
         without action. In scan_mode core_rst_n now also clears               to stay high while shifting. Releasing the
         chain 7's sender.                                                     sender from the receiver's armed flag would add
                                                                               a crossing from core_clk and was not taken.
   C5    The status copy's bound of 14 ring_clk cycles fails during  medium    The bound holds for a core out of reset, as       Interface specification,
         a core reset, in which the copy keeps the word from before            Section 5 now says.                               Section 5 (by statement)
         the reset.
   C6    ECO 3's metal-only mapping needs a usable spare flip-flop   medium    On the derivatives' new layouts ECO 3's mapping   The sign-off of ECO 2 and ECO
         within 324 um of table A's DOUT[54], and on a new layout              found no usable spare (run r37) and ECO 2's no    3 on their new layouts (run
         of the derivative none may be usable.                                 two cells that give its keep term (run r38), so   r38)
                                                                               both are laid out anew with their derivatives'
                                                                               settings, and their mapping scripts stay in the
                                                                               tree, outside the build.
   C7    The receiver arms within six core_clk cycles of the port's  low       The documents give six.                           By count, in this review
         rise, not five.
   C8    That the existing bound on core_rst_n reaches the new       low       Sign-off's constrained and exceptions checks      Runs r37 and r38
         synchronizer's clears on ring_clk was claimed, not shown.             pass on every layout with the new paths, and the
                                                                               recovery path from core_rst_n to the new
                                                                               synchronizer is reported under the one core_clk
                                                                               period bound.
   C9    A chain could end on the new synchronizer's first stage.    low       The stitch never ends a chain on a *first_stage*  Floorplan check and crossings
                                                                               flop (sync_first_stage_patterns), the floorplan   on every layout (r37, r38)
                                                                               check fails one that does, and sign-off's
                                                                               crossings check too.
   C10   The plan named no test of the change.                       low       The locked core_reset test writes a HALT and a    Sign-off's bench and gatesim
                                                                               START during a core reset, and the window bench   (run r39), make
                                                                               covers the cases above.                           core-reset-window
   ====  ==========================================================  ========  ================================================  ===============================
