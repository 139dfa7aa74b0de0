================================
Ranohira-DSP integration notes
================================

1 Block
=======

Ranohira-DSP is delivered as one flat hard block, ``ranohira_dsp``, in IHP
SG13G2. The die is 1631.04 x 1164.24 um. It holds five SRAM macros and
31,129 standard cells without fill. Signals use Metal1 to Metal5. The
supply pins are TopMetal1 straps, and TopMetal2 is left to the chip. The north
edge abuts the power-management block and has no pins. The figures in these
notes are from run r08 at commit 974f047, with sign-off's parasitics, unless
a section names another source.

The block comes in two configurations, release 1.0 has a functional ECO, a
compact derivative carries the ECO's function in a smaller outline, and the
derivative has a metal-only ECO of its own.
Release 1.0 runs core_clk at 120 MHz.
The 135 MHz grade is built from the same RTL in the same outline, with the
same pins, SRAM places, supplies and port budgets, so both have the same
abstract. Inside, the grade has its own netlist and layout (32,531 standard
cells without fill). Its figures are from run r13 at commit fbd3810, and
where they differ from release 1.0's, the tables give both. Functional ECO 1
adds saturation flags to release 1.0's routed layout, and Section 13 gives
what it changes for the chip. Section 14 gives what differs for the chip in
the compact derivative, ``ranohira_dsp_compact``, and Section 15 what
ECO 2 changes in it.

2 Pins
======

The document "Ranohira-DSP block pins" lists every pin by edge with its
direction, layer and position, generated from the routed layout. Table 1 sums
it up. Signal pins are 0.2 x 0.72 um on Metal2 (south edge) and 0.72 x 0.2 um
on Metal3 (west and east edges), at a pitch of 4.8 um and 4.2 um.

.. table:: Table 1. Pins by edge

   ======  =====================================================  =====
   Edge    Interfaces                                             Pins
   ======  =====================================================  =====
   South   host load port (west part), core_clk and core_rst_n     74
           (centre), scan, ring_clk, ring_rst_n and the ring
           (east part)
   West    sample stream in                                        34
   East    result stream out                                       34
   North   none                                                    0
   ======  =====================================================  =====

3 Clocks
========

Table 2 lists the clock inputs. Each is driven by a buffer of sg13g2_buf_8
strength, as constrained.

.. table:: Table 2. Clocks

   ========  ===========  ===========  ====================================
   Port      func         shift        Notes
   ========  ===========  ===========  ====================================
   core_clk  120 MHz,     25 MHz       every SRAM and 3,255 flip-flops
             135 MHz in
             the grade
   ring_clk  25 MHz       25 MHz       asynchronous to core_clk; ring node
                                       and the ring-side crossing ends
   ========  ===========  ===========  ====================================

Table 3 gives the insertion delay from each clock pin to every flip-flop and
SRAM clock pin, which the chip balances against the host MCU and the
decimator. The specification's limit is 2.7 ns at most, with skew within
0.6 ns. The document "Ranohira-DSP clock figures" gives the earliest and
latest sink of each and the SRAM offsets, and its edition for the 135 MHz
grade gives the grade's.

.. table:: Table 3. Insertion delay and skew

   ===========  ========  ======  ==============  ==============  ========
   Release      Clock     Corner  Earliest (ns)   Latest (ns)     Skew
   ===========  ========  ======  ==============  ==============  ========
   1.0          core_clk  slow    1.380           1.602           0.222
   1.0          core_clk  fast    0.614           0.768           0.154
   1.0          ring_clk  slow    0.641           0.683           0.042
   1.0          ring_clk  fast    0.279           0.298           0.019
   135 MHz      core_clk  slow    1.130           1.615           0.485
   135 MHz      core_clk  fast    0.486           0.699           0.213
   135 MHz      ring_clk  slow    0.853           0.917           0.065
   135 MHz      ring_clk  fast    0.390           0.406           0.016
   ===========  ========  ======  ==============  ==============  ========

In release 1.0 each SRAM's capture registers are clocked 0 to 0.1 ns after
the SRAM's A_CLK, and no sink is clocked early on purpose. In the 135 MHz
grade the program SRAM and both data banks are clocked about 0.32 ns ahead of
their capture registers at slow, to give the SRAM read paths time. They are
the grade's earliest core_clk sinks, and its skew over the flip-flops alone
is 0.225 ns.

4 Resets
========

Table 4 gives the reset inputs. The interface specification gives each
reset's effect in full.

.. table:: Table 4. Resets

   ==========  ========  ===============================  ====================================================
   Port        Domain    Assertion and release            Effect
   ==========  ========  ===============================  ====================================================
   core_rst_n  core_clk  low active; asserted at any      pipeline, FIFOs, loader and the core's crossing ends
                         time, released through two-flop  cleared, and the ring node's command sender with its
                         synchronizers on core_clk and    waiting command; the core comes out halted with its
                         on ring_clk; at least three      loader closed; host_ready, sample_ready and
                         ring_clk cycles low              result_valid low while in reset; SRAM contents
                                                          undefined after it, so the host reloads what a
                                                          program uses
   ring_rst_n  ring_clk  as core_rst_n, through one       ring node, its registers, waiting command and status
                         synchronizer on ring_clk         copy cleared; ring_out_valid low while in reset;
                                                          the core keeps running
   ==========  ========  ===============================  ====================================================

Either reset may be asserted alone. Neither creates a command, a status change
or a transfer in the other domain. In scan_mode the synchronizers are
bypassed, so the reset ports act directly.

A command written on the ring during a core reset is dropped, and so is one
that waits in the node when the core reset asserts. The node's command sender
leaves reset two ring_clk cycles after core_rst_n rises, so a CONTROL write
whose third byte arrives in those two cycles is dropped too, and one in the
third cycle may be. The ring master therefore ends its first CONTROL write
after a core reset in the fourth ring_clk cycle or later, counting the rising
edges of ring_clk at which core_rst_n is high. The node still serves a
dropped write with done set, so a master that must know reads STATUS (bit 8
after a LOAD). core_clk must run when core_rst_n rises, so that the core's
receiver arms within six core_clk cycles, before the node can send a command.
The interface specification (Section 6) gives the rule in full.

5 Register ring
===============

The ring is a daisy chain on ring_clk, and this core is node 1. Table 5 gives
its protocol. The interface specification gives the registers, the status
word and the commands.

.. table:: Table 5. Ring protocol

   =================  ================================================================
   Item               Rule
   =================  ================================================================
   Latency            every byte is forwarded from ring_in to ring_out one ring_clk
                      cycle later
   Packet             three bytes on consecutive cycles with ring_in_valid high:
                      header, data 7:0, data 15:8; a gap ends a partial packet
   Header             7:5 node, 4 done, 3 write, 2:0 register
   Served packets     node field 1 and done 0; the header goes on with done set, and
                      a read replaces both data bytes
   Writes             take effect after the third byte
   Commands           START, HALT, RESUME and LOAD, written to CONTROL; each crosses
                      to core_clk as a four-phase request and acknowledge through
                      two-flop synchronizers
   Status             copied from the core continuously by the same handshake
   After ring reset   the first packet's header in the third ring_clk cycle or later,
                      and STATUS current from the fifth
   =================  ================================================================

After a ring reset the ring master sends nothing in the first two ring_clk
cycles, which end with the first two rising edges of ring_clk at which
ring_rst_n is high, because the node is still in reset and drops every byte.
Its first packet starts in the third cycle or later. A STATUS read whose header
arrives in the third or fourth cycle returns 0x0000, so a master that needs the
core's status starts that read in the fifth cycle or later. Bytes that other
nodes forward to this one in the first two cycles are lost. The interface
specification (Section 6) gives the node's behaviour cycle by cycle. A master
that does not release ring_rst_n away from the rising edge of ring_clk cannot
tell which edge the synchronizer sees first, and waits one cycle more.

6 Port budgets
==============

Port delays count from the mean clock arrival at the block's port registers.
Table 6 gives the delay that the chip may use outside the block, as the
block's constraints set it, with the driver and load they assume. Hold is
constrained with a minimum delay of 0 on every port.

.. table:: Table 6. Port budgets in the functional mode

   ===================================  =========  =======  ============  ===========  ======
   Ports                                Clock      Budget   Driver        Load         Edge
   ===================================  =========  =======  ============  ===========  ======
   sample_*                             core_clk   3.3 ns   sg13g2_buf_4  10 fF        west
   result_*                             core_clk   3.3 ns   sg13g2_buf_4  10 fF        east
   host_*                               core_clk   4.2 ns   sg13g2_buf_4  20 fF        south
   ring_in_*, ring_out_*                ring_clk   18 ns    sg13g2_buf_4  20 fF        south
   scan_en, scan_mode, core_rst_n       core_clk   4.2 ns   sg13g2_buf_4  20 fF        south
   scan_in[6:0], scan_out[6:0]          core_clk   4.2 ns   sg13g2_buf_4  20 fF        south
   scan_in[7], scan_out[7], ring_rst_n  ring_clk   4.2 ns   sg13g2_buf_4  20 fF        south
   ===================================  =========  =======  ============  ===========  ======

In the scan shift mode every port has 16 ns in and out, and the outputs drive
20 fF. result_ready reaches the result output register's enable and the result
FIFO's pop without a boundary register.

7 Test
======

scan_en and scan_mode are 0 in functional use. For shift, both are 1.
scan_en selects the scan input of every flip-flop and opens every clock gate
through its test enable. scan_mode bypasses the reset synchronizers, so both
reset ports are held high while shifting. core_rst_n then clears the ring
node's command sender on chain 7 as well as the core's registers. Table 7
gives release 1.0's chains (run r38).

.. table:: Table 7. Scan chains

   ========  ===========  ============  ========  =========
   Chain     Scan in      Scan out      Clock     Length
   ========  ===========  ============  ========  =========
   0 to 6    scan_in[n]   scan_out[n]   core_clk  465 each
   7         scan_in[7]   scan_out[7]   ring_clk  112
   ========  ===========  ============  ========  =========

No chain mixes clocks, and none ends on a synchronizer's first stage. A flush
of every chain through the final netlist passes (``make scan-flush``). The
SRAMs' BIST inputs are tied inactive inside the block, so the SRAMs have no
test access of their own. The chip tests them through the host load port and
the data path, or not at all.

The hand-off netlists of releases 1.6 to 1.8 of the deep-memory derivative
and ECO 3 drive one scan output from a register without a reset, so it is
unknown after reset in functional use (Section 19). Every layout since then
ends each chain on a reset flop.

8 Supplies and power
====================

VDD and VSS enter on TopMetal1 straps (Table 2 of "Ranohira-DSP block pins").
The SRAMs' VDDARRAY is tied to VDD inside the block, so the block has one
supply pair. Static IR drop inside the block is 0.50 mV (0.04 % of the
supply) on the workload, fed from those straps. Of the specification's 3 % per
rail, the block takes that share, and the rest is the chip's, from its pads to
the straps.

The 135 MHz grade takes 0.57 mV (0.05 %) on the same workload (run r13).
Table 8 gives the power on the sustained workload, at 120 MHz in release 1.0
(run r08) and at 135 MHz in the grade (run r13).

.. table:: Table 8. Power on the workload

   ====================  ==============  ==============
   Part                  1.0, 120 MHz    Grade, 135 MHz
   ====================  ==============  ==============
   Internal              10.22 mW        11.20 mW
   Switching             3.00 mW         3.38 mW
   Leakage               0.007 mW        0.008 mW
   Total, all on VDD     13.23 mW        14.59 mW
   Of it, SRAMs          5.10 mW         5.55 mW
   Of it, clock network  2.23 mW         2.52 mW
   Workload run time     18.61 us        17.09 us
   Energy of the run     246.2 nJ        249.4 nJ
   ====================  ==============  ==============

The grade runs the same workload in 8 % less time for 1 % more energy. The
workload run also loads the program over the host port and sets up and
starts the run over the ring, whose clock stays at 25 MHz, so its run time
does not scale with core_clk alone.

The figure is sign-off's power check. It is computed at the typical corner
(1.2 V, 25 C) with the typical Liberty of the cells and SRAMs and the
extracted typical parasitics. The activity comes from the bench's sustained
workload run, simulated on the final netlist, and covers at least 95 % of the
pins, clock pins included. Glitches are not counted. The SRAMs' share rests on
the internal power tables of the kit's SRAM Liberty models, which are not
characterized against this design's access pattern, so it is an estimate.
Leakage at the slow corner (125 C) was not computed and is several times the
typical figure.

9 Views
=======

The hand-off views are the GDS, the final netlist, the block LEF, Liberty
models at the slow and fast corners, the SPEF and the SDC of each mode. The
Makefile builds them (``make views``) and reads them back
(``make views-check``). The netlist has no supply pins, and a second netlist
(``ranohira_dsp_pg.v``) holds every cell with its supply connections. The
Liberty models are written one corner a session, without port driving cells.
Each corner is extracted as sign-off extracts it, with the kit's RC rules and
cut resistances and with capacitance scaled by 1.12 at slow and 0.88 at fast.
The SDC files are standalone and need only the Liberty and the netlist.

Each configuration builds its own views. ``make views`` writes release 1.0's
to build/views, ``make GRADE=135 views`` the 135 MHz grade's to
build/g135/views and ``make ECO=eco1 views`` ECO 1's to build/eco1/views.
These three sets carry the same cell name (``ranohira_dsp``), the same library
names and the same file names, and their LEF files describe the same outline
and pins. They are told apart only by the folder, so a chip must take every
view of one configuration from one folder. The grade's SDC files set core_clk
to 7.407 ns.

The compact derivative's views (``make DERIVATIVE=compact views``, in
build/compact/views) are named ``ranohira_dsp_compact``. The name is used for
the LEF macro, the Liberty cell and its libraries
(``ranohira_dsp_compact_slow`` and ``ranohira_dsp_compact_fast``), the module
of both netlists, the SPEF design, the SDC's design, the GDS top cell and
every file name. The RTL's top stays ``ranohira_dsp``, so the views are renamed
as they are written, and the cells inside the GDS (the kit's cells, the SRAMs
and the vias) keep their names. The derivative is laid out in another, smaller
outline, so its LEF gives another size and other pin positions, and its clock
insertion delays and Liberty timing are its own. A chip that places the
derivative must take them from its views, not from release 1.0's.

10 Timing models against the block's own timing
===============================================

The Liberty models were compared with the block's own timing on the
signed-off layout of run r08, with the views that ``make views`` built from it
with the views script of commit d7940b6. At each corner the block was
timed flat from the final netlist, that corner's SPEF and the functional SDC.
The model was timed as the only cell of a top with the block's clocks,
drivers, loads and derates, propagated clocks and zero port delays. Setup and
hold are the times that data at an input needs before and after the clock
edge at the block's clock pin. The output times are the latest and earliest
arrival at an output after that edge. ``make views-check`` repeats the
comparison for every port. Table 9 gives representative ports, with the
model's figure less the block's as the difference.

.. table:: Table 9. Timing models against the block (ns)

   ==============  ========  ==========  ==========  ======  ==========  ==========  ======
   Port            Figure    Slow block  Slow model  Diff    Fast block  Fast model  Diff
   ==============  ========  ==========  ==========  ======  ==========  ==========  ======
   host_valid      setup     0.366       0.345       -0.021  0.135       0.122       -0.012
   host_valid      hold      0.397       0.418       +0.022  0.348       0.361       +0.013
   host_ready      latest    3.390       3.408       +0.018  1.345       1.356       +0.011
   host_ready      earliest  2.902       2.916       +0.014  1.163       1.172       +0.010
   sample_valid    setup     -0.216      -0.236      -0.020  -0.015      -0.027      -0.012
   sample_valid    hold      0.847       0.868       +0.021  0.450       0.462       +0.012
   sample_ready    latest    2.381       2.400       +0.019  1.003       1.014       +0.011
   sample_ready    earliest  2.108       2.123       +0.015  0.892       0.901       +0.010
   result_ready    setup     1.118       1.097       -0.021  0.475       0.463       -0.012
   result_ready    hold      0.586       0.607       +0.022  0.366       0.379       +0.013
   result_valid    latest    2.296       2.314       +0.018  0.980       0.991       +0.011
   result_valid    earliest  2.037       2.052       +0.015  0.874       0.883       +0.010
   ring_in_valid   setup     2.317       2.308       -0.010  0.998       0.994       -0.004
   ring_in_valid   hold      0.161       0.171       +0.011  0.124       0.129       +0.005
   ring_out_valid  latest    1.249       1.255       +0.006  0.525       0.529       +0.003
   ring_out_valid  earliest  1.118       1.123       +0.005  0.471       0.474       +0.003
   ==============  ========  ==========  ==========  ======  ==========  ==========  ======

Over every port of the four interfaces, the model asks for up to 21 ps less
setup than the block at slow and 12 ps less at fast, and gives earliest output
times up to 15 ps and 10 ps late. Both are optimistic, and the chip should
keep that much margin on these paths. The hold and latest output figures are
pessimistic by at most 22 ps. Ring ports are timed against ring_clk.

The 135 MHz grade's models, from run r14, differ from the grade's own timing
by at most 23 ps at slow and 13 ps at fast on the host, sample and result
ports, in the same directions. On the ring ports they differ by up to 38 ps
at slow and 19 ps at fast, which is small against the ring ports' 18 ns
budgets.

The clock-to-output arcs of the models leave out the block's derates. The
chip must therefore apply its 5 % cell derate to the block instance too.
Without it the earliest output times came out up to 0.17 ns late at slow and
0.07 ns at fast on the r04 layout, which would hide hold misses at the chip.

On the r04 layout, the views' extraction held 1.2 % more capacitance than
sign-off's at both corners (424.1 against 419.1 pF at slow) and the same resistance within
0.5 %, since the layout tool's extractor differs from sign-off's. Single nets
differ more, by a median of +5.6 % and by more than 30 % for one net in
twenty. Timed with sign-off's SPEF instead, the block's port figures moved by
at most 46 ps at slow and 13 ps at fast. Its worst setup slack at slow was
0.549 ns with sign-off's SPEF and 0.469 ns with the views', and hold at fast
was 0.113 ns with either.

11 Density and fill
===================

The block holds no fill shapes. The routing and ECO stages place filler cells
(sg13g2_fill_1 to sg13g2_fill_8) in the empty row sites, and no stage inserts
fill shapes on any layer, so the block's densities are those of its cells,
SRAMs, wires and supply straps. Sign-off's DRC ran the kit's KLayout deck on
the block (862 rules, run r09 at commit c517ed0) without the density rules, so
the block's densities were not checked. The chip's fill must cover the block's
area too and bring it within the limits of Table 10 on every layer listed. An
800 um window can lie wholly inside the block, and such a window can be met
only by fill inside its outline. TopMetal2 is empty in the block (Section 1).

Table 10 gives the kit's density limits, from the IHP SG13G2 design rules,
Sections 5.6 to 5.25, as the kit's KLayout density deck applies them. Global
density is taken over the whole chip, and window density over any 800 x 800 um
area of it. Drawn and filler shapes count together, less any metal slits.

.. table:: Table 10. Density limits by layer

   ================  ==========  ==========  ==========  ==========  =================================
   Layer             Global min  Global max  Window min  Window max  Rules
   ================  ==========  ==========  ==========  ==========  =================================
   Activ             35 %        55 %        25 %        65 %        AFil.g, AFil.g1, AFil.g2, AFil.g3
   GatPoly           15 %        none        none        none        GFil.g
   Metal1            35 %        60 %        25 %        75 %        M1.j, M1.k, MFil.h, MFil.k
   Metal2 to Metal5  35 %        60 %        25 %        75 %        Mn.j, Mn.k, MFil.h, MFil.k
   TopMetal1         25 %        70 %        none        none        TM1.c, TM1.d
   TopMetal2         25 %        70 %        none        none        TM2.c, TM2.d
   ================  ==========  ==========  ==========  ==========  =================================

Fill only raises a density. A window inside the block above its maximum would
need a change to the block itself.

12 Not checked or estimated
===========================

- The SRAMs' power and the SRAM Liberty models' timing are the kit's; the
  power share is an estimate (Section 8).
- Leakage and power at the slow and fast corners were not computed.
- The SRAMs have no BIST access, so no memory test was run.
- Crosstalk delay and noise were not analysed.
- The views read-back does not read the GDS, which is the ECO stage's merged
  stream, copied.
- The timing models are written without the block's crossing exceptions, so
  they may hold paths between the two clocks that the block does not time.
- The models' figures differ from the block's own timing by up to 22 ps in
  release 1.0 and 38 ps in the 135 MHz grade (Section 10), and the chip must
  apply its cell derate to the block.
- The comparison of the views' extraction with sign-off's, and the figures
  without the derate, were made once on the r04 layout and not repeated.
- Electromigration of signal and supply wires was not checked.
- The four-state reset check runs its bench clock at 8.333 ns for both
  configurations, without cell delays, so the period does not enter it.
- The layer density rules were not checked on the block, so the chip's fill
  must bring the block's area within the kit's density windows on Activ,
  GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 (Section 11).

13 Functional ECO 1
===================

Functional ECO 1 adds four sticky saturation flags to the status word (bits
13:10, interface specification, Section 4). It is built on release 1.0's
routed layout, which keeps every cell in place, and only its layout holds the
flags. Release 1.0 and the 135 MHz grade read those bits as 0. The ECO is
signed off with its own configuration, ``ranohira_dsp_eco1``, under release
1.0's limits. Its figures are from run r16 at commit d59f3d7.

The ECO adds 30 cells to release 1.0's 31,129 (twelve registers, 17 gates and
one fanout buffer), moves, removes or resizes none, and routes 94 nets again.
The die, pins, SRAM places, supplies and port budgets are release 1.0's.
Table 11 gives what changes in each view. ``make ECO=eco1 views`` writes the
views to build/eco1/views, under the same cell, library and file names as
release 1.0's, so a chip takes every view of the ECO from that folder.

.. table:: Table 11. ECO 1 views against release 1.0's

   ===============  ==========================================================
   View             Change
   ===============  ==========================================================
   LEF              none, byte for byte
   GDS              the new cells and their wires, and fill around them
   Netlists         twelve registers and 18 cells more, and the held byte's
                    bits 5:2 fed through one gate each
   Liberty, slow    ring_in_data[4] and [5] hold constraints 0.11 to 0.14 ns
                    lower; core_clk minimum period 0.021 ns longer; setup
                    constraints of ring_in_valid, ring_rst_n and scan_mode
                    against ring_clk up to 0.013 ns higher; sample_ready
                    clock to output 0.009 ns later; every other arc within
                    0.008 ns
   Liberty, fast    ring_in_data[4] and [5] hold constraints 0.04 to 0.05 ns
                    lower; ring_in_data[3] setup constraint 0.010 ns higher;
                    every other arc within 0.006 ns
   SPEF             the new cells' nets and the nets routed again
   SDC              the four new status copy registers in the status
                    crossing's bound, and another register as the reference
                    pin of the port budgets; every value is the same
   ===============  ==========================================================

The Liberty rows compare the views that ``make views`` and
``make ECO=eco1 views`` built in run r17, each arc at the largest entry of
its table (``make liberty-compare`` with ``COMPARE_LARGEST=1``). The hold constraints of ring_in_data[4]
and [5] fall because the held byte's bits 5:2 now pass one more gate. The
views check read the ECO's views back at both corners, and its models stay
within 0.022 ns of the block's own timing, as release 1.0's do.

The flags are clocked from free-running core_clk leaves that clock registers,
so the insertion delay and skew stay within release 1.0's figures (Table 3).
The status copy bits are clocked by the status receiver's capture gate, as the
other copy bits are, and the ring read of STATUS passes through one more gate
before the held byte. On the workload the ECO takes 13.25 mW, against 13.23
mW for release 1.0, and its IR drop is the same 0.50 mV.

Firmware that reads the flags should note two timings of the status copy. A
core reset alone clears the flags in the core, but the ring's copy keeps them
until the first status transfer after the reset, as for every other status
bit. A readout that is still in the MAC pipeline when a start is taken, or
when the core halts, loads after the next start or resume and sets its flag
then (interface specification, Section 4).

14 Compact derivative
=====================

The compact derivative, ``ranohira_dsp_compact``, has ECO 1's function
(release 1.0's RTL with the saturation flags), laid out from scratch at
120 MHz in a die of 1426.08 x 1020.60 um (specification, Section 14). Its
pins keep release 1.0's edges and order, and its SRAMs, supplies, layers,
clocks, modes, port budgets, insertion and skew limits are release 1.0's.
Since release 1.4 its layout holds a pool of 30 spare-cell clusters, and its
stream FIFOs stand by their pins (specification, Sections 14.2 and 14.5).
Its figures are from run r21 at commit bbb12e1, with sign-off's parasitics,
and its views from ``make DERIVATIVE=compact views`` on that layout in run
r22. The LEF keeps release 1.3's size and every pin shape, which
``make DERIVATIVE=compact lef-compare`` checks against another abstract;
only antenna figures and obstructions differ. Table 12 gives what differs for
the chip from release 1.0 and ECO 1.

.. table:: Table 12. Compact derivative against release 1.0

   ======================  ======================================================
   Item                    Compact derivative
   ======================  ======================================================
   Name                    ranohira_dsp_compact in every view (Section 9)
   Outline, LEF size       1426.08 x 1020.60 um (1,455,457 um2), against
                           1631.04 x 1164.24 um
   Pin positions           the same edges and order, at the positions of the
                           document "Ranohira-DSP block pins, compact
                           derivative"; the west and east pins are centred on
                           the band at 335.7 um, and the south pins sit either
                           side of the banks, which start 256.32 um from the
                           west edge
   Supply pins             TopMetal1 straps at the same 50.4 um pitch, 27 VDD
                           and 28 VSS shapes over the shorter height
   core_clk insertion      1.389 to 1.921 ns at slow, 0.582 to 0.910 ns at
                           fast (release 1.0: 1.380 to 1.602 and 0.614 to
                           0.768 ns), skew 0.531 and 0.329 ns
   ring_clk insertion      0.631 to 0.692 ns at slow, 0.270 to 0.294 ns at fast
   Liberty, slow           result_data clock to output up to 0.35 ns earlier,
                           host_data setup constraints up to 1.06 ns higher,
                           core_rst_n and scan_mode setup constraints up to
                           1.76 and 1.24 ns higher, ring_in setup constraints
                           up to 0.61 ns lower, core_clk minimum period
                           0.34 ns longer
   Liberty, fast           result_data up to 0.13 ns earlier, host_data setup
                           constraints up to 0.53 ns higher, core_rst_n and
                           scan_mode up to 0.72 and 0.61 ns higher
   Power on the workload   13.90 mW at the typical corner (release 1.0: 13.23)
   IR drop                 0.49 mV (0.04 %)
   Spare cells             30 clusters, 600 cells (450 gates and flip-flops),
                           for metal-only changes such as ECO 2 (Section 15)
   Status word             bits 13:10 hold the saturation flags, as in ECO 1
   ======================  ======================================================

The Liberty rows compare the slow and fast models of the derivative's views
of run r22 with release 1.0's of run r20, each arc at the largest entry of its
table (``make liberty-compare`` with ``COMPARE_LARGEST=1``). Every port budget of release 1.0 holds in
the derivative at sign-off. Release 1.3's derivative had result_data up to
0.95 ns later than release 1.0, from the result FIFO's place at the band's
west end; the FIFO now stands by the result pins. The longer minimum period
follows the lower setup slack (+0.250 ns). The causes of the higher
host_data, core_rst_n and scan_mode constraints were not traced. The views check read
the derivative's views back at both corners.
Firmware sees the same status word and flag timing as in ECO 1 (Section 13).

15 ECO 2
========

ECO 2 makes a RESUME that restarts a halted core clear the saturation flags,
as a taken start does (interface specification, Section 4). A RESUME to a
running core leaves them. It is a metal-only change of the compact
derivative, mapped onto six spare cells of its pool, and only its layout has
it; release 1.0, the grade, ECO 1 and the compact derivative keep the clear
at a start alone. Its figures are from run r22 at commit b753aa7, on the
derivative's layout of run r21, and give releases 1.4 to 1.8. ECO 2 is now
laid out anew with the derivative's settings (Section 21).

The base layers are the derivative's: no cell is added, removed, moved or
resized, fill included, and sign-off's frozen check found the cells, clock
tree, pins, outline and every mask above Metal3 unchanged. The change alters
Metal1 to Metal3 with Via1 and Via2 alone, which were decided before the run;
in practice it added Metal2, Metal3, Via1 and Via2 shapes, with the Metal1
pads under the Via1 cuts. A chip that has taken the derivative's GDS changes
those masks alone. Table 13 gives what changes in each view.
``make ECO=eco2 views`` writes them to build/eco2/views, under the
derivative's name ranohira_dsp_compact.

.. table:: Table 13. ECO 2 views against the compact derivative's

   ===============  ==========================================================
   View             Change
   ===============  ==========================================================
   LEF              none, byte for byte
   GDS              the wiring of 24 nets on Metal1 to Metal3, Via1 and Via2
   Netlists         six spare cells joined to the logic, and the four flag
                    registers fed through them
   Liberty, slow    every arc within 0.001 ns
   Liberty, fast    core_clk minimum period 0.076 ns longer; every other arc
                    within 0.001 ns
   SPEF             the 24 nets routed again
   SDC              none
   ===============  ==========================================================

The chip takes the GDS, the netlists, the SPEF and the Liberty models of
ECO 2 in place of the derivative's, and keeps the LEF. Setup and hold, the
clock insertion and skew, the link slack, the IR drop (0.49 mV) and the
power on the workload (13.90 mW) are those of the derivative within 0.001 ns
and 0.001 mW. Firmware that reads the flags after a restart by RESUME sees
only the saturations of the run since that restart.


16 Low-power revision
=====================

The low-power revision is release 1.0's block laid out anew for about 18 %
less power on the workload run (specification, Section 15). It keeps release
1.0's function at the ports, the outline, every pin, the SRAM places and the
supply grid, and its views carry the name ``ranohira_dsp``, so that a chip can
take it in place of release 1.0 with its floorplan, netlist and pin places
unchanged. Its figures are from run r25 at commit 20459e2.

``make DERIVATIVE=low_power views`` writes the views to build/low_power/views.
The LEF equals release 1.0's in size and in every pin's shapes (``make
lef-compare``), but every other view changes, and the chip must time its
paths to the block again with the revision's models. Table 14 gives what
changes in each view.

.. table:: Table 14. Low-power views against release 1.0's

   ===============  ==========================================================
   View             Change
   ===============  ==========================================================
   LEF              size and pin shapes equal; antenna figures of 101 of
                    the 144 pins differ (Table 17)
   GDS              a new layout inside the same outline and grid
   Netlists         a new synthesis with a clock gate above the front end and
                    execute stage, and two word registers gated on valid
   Liberty          port arcs and the clock insertion change (Tables 15, 16)
   SPEF             a new extraction
   SDC              none
   ===============  ==========================================================

The chip balances its clocks against this block, so Table 15 gives the
insertion delay at each corner beside release 1.0's. The figures come from
the clock report on each layout's view SPEF (``make clock-compare``), over
every flip-flop and SRAM clock pin. core_clk reaches the block's sinks up to
0.49 ns later at slow and 0.18 ns later at fast than in release 1.0, because
the tree now goes through the pipeline gate to the front end and execute
stage and the SRAMs hang on the tree in place of their own short branches.
The Liberty models carry the same change in their min_clock_tree_path and
max_clock_tree_path arcs (1.288 and 1.495 ns at slow in release 1.0, 1.587
and 1.991 ns in the revision).

.. table:: Table 15. Clock insertion delay by corner (ns)

   ========  ======  ==============  ==============  =============  ========
   Clock     Corner  Release 1.0     Revision        Latest change  Skew
   ========  ======  ==============  ==============  =============  ========
   core_clk  slow    1.394 to 1.611  1.678 to 2.102  +0.491         0.425
   core_clk  fast    0.622 to 0.773  0.725 to 0.950  +0.177         0.225
   ring_clk  slow    0.646 to 0.688  0.742 to 0.774  +0.086         0.031
   ring_clk  fast    0.281 to 0.300  0.317 to 0.337  +0.037         0.020
   ========  ======  ==============  ==============  =============  ========

Table 16 lists the port arcs that move by 0.1 ns or more, as ranges over each
bus, with every arc taken at an input and clock transition of 0.1 ns and a
load of 0.02 pF (``make liberty-compare``, whose report gives all 778 arcs at
each corner). Outputs leave later, since the tree is longer, and the hold
requirements of the inputs grow by the same cause. Every budget of the
specification still holds in the revision's own sign-off. At fast, where a
chip closes hold, host_valid, sample_valid, sample_data and result_ready need
0.12 to 0.21 ns more hold than in release 1.0.

.. table:: Table 16. Port arcs that change by 0.1 ns or more (ns)

   ==============  ===========  ======  ================  ================  ================
   Pin             Arc          Corner  Release 1.0       Revision          Change
   ==============  ===========  ======  ================  ================  ================
   result_data     clock to Q   slow    2.182 to 2.536    2.769 to 3.044    +0.368 to +0.741
   result_valid    clock to Q   slow    2.136 to 2.184    3.029 to 3.051    +0.847 to +0.912
   sample_ready    clock to Q   slow    2.209 to 2.263    3.112 to 3.124    +0.852 to +0.913
   host_ready      clock to Q   slow    3.003 to 3.177    3.353 to 3.494    +0.317 to +0.351
   ring_out_data   clock to Q   slow    1.186 to 1.257    1.320 to 1.404    +0.134 to +0.179
   scan_out        clock to Q   slow    2.007 to 3.126    2.585 to 3.514    +0.249 to +1.032
   host_valid      hold         slow    0.131 to 0.276    0.674 to 0.810    +0.534 to +0.543
   result_ready    hold         slow    0.355 to 0.467    0.879 to 1.082    +0.524 to +0.615
   sample_data     hold         slow    0.547 to 0.826    0.984 to 1.132    +0.200 to +0.538
   sample_valid    hold         slow    0.657 to 0.726    0.961 to 1.057    +0.304 to +0.331
   host_data       hold         slow    0.688 to 0.813    0.836 to 1.097    +0.024 to +0.357
   result_ready    setup        slow    0.893 to 0.936    0.241 to 0.296    -0.695 to -0.597
   sample_data     setup        slow    -0.581 to -0.240  -0.828 to -0.633  -0.504 to -0.130
   ring_rst_n      setup        slow    1.524             1.010             -0.514
   result_data     clock to Q   fast    0.965 to 1.079    1.183 to 1.313    +0.168 to +0.312
   result_valid    clock to Q   fast    0.944 to 0.959    1.299 to 1.305    +0.341 to +0.361
   sample_ready    clock to Q   fast    0.962 to 0.981    1.329 to 1.332    +0.350 to +0.369
   host_ready      clock to Q   fast    1.230 to 1.287    1.354 to 1.401    +0.113 to +0.124
   host_valid      hold         fast    0.229 to 0.284    0.396 to 0.443    +0.159 to +0.167
   result_ready    hold         fast    0.256 to 0.303    0.412 to 0.491    +0.156 to +0.189
   sample_data     hold         fast    0.288 to 0.413    0.445 to 0.512    +0.046 to +0.211
   sample_valid    hold         fast    0.359 to 0.385    0.480 to 0.517    +0.121 to +0.132
   result_ready    setup        fast    0.241 to 0.242    0.012 to 0.043    -0.230 to -0.198
   ==============  ===========  ======  ================  ================  ================

A new layout also changes the gates and wires that each pin reaches, and with
them the antenna figures of the abstract. Table 17 gives the pins whose area
ratio changes most (``make antenna-compare``, whose report gives every figure
of every pin). The largest ratio is now 97.7, at ring_rst_n, against 72.7
in release 1.0 and the kit's limit of 200. A chip that joins these pins with long wires
on one layer checks them again with the revision's figures.

.. table:: Table 17. Pin antenna figures that change most

   ===============  ==============  ==============  ==============  ==============
   Pin              Gate area um2   Gate area um2   Area ratio      Area ratio
   \                release 1.0     revision        release 1.0     revision
   ===============  ==============  ==============  ==============  ==============
   ring_rst_n       0.1807          0.1807          32.4            97.7
   core_rst_n       1.4508          0.7254          4.8             64.0
   host_data[15]    0.1807          0.1092          33.6            57.4
   result_ready     0.1807          0.1092          31.3            56.0
   host_data[3]     0.1807          0.1092          32.4            55.6
   ring_in_data[5]  0.1807          0.1807          35.2            3.8
   core_clk         1.4508          1.4508          14.4            1.9
   ===============  ==============  ==============  ==============  ==============

The revision's power on the workload run is 10.91 mW and 203.1 nJ at the
typical corner against release 1.0's 13.23 mW and 246.2 nJ. Most of the
saving falls while the core is halted (specification, Section 15), so a chip
that keeps the core running saves less: over the kernel alone the project's
estimate is 51.5 mW against 52.4 mW. Firmware sees no difference, and the
bench's runs are release 1.0's.

17 Deep-memory derivative
=========================

The deep-memory derivative ``ranohira_dsp_deep`` has ECO 2's function with a
1024 x 64 program SRAM and two 1024 x 32 data banks, and the low-power
revision's clock gates, laid out from scratch (specification, Section 16). Its
ports, port budgets, pin edges and order, clocks, modes and supplies are
release 1.0's, and firmware sees the wider addresses of the interface
specification's Section 8. Its figures are from run r27 at commit 8ba8c59,
whose views were built from that run's layout with ``make DERIVATIVE=deep
views views-check``.

The views carry the new name in the LEF macro, the Liberty cell and library,
the GDS top cell, the netlists and the SPEF and SDC files, since the abstract
is new. Table 18 gives the abstract against release 1.0's.

.. table:: Table 18. Abstract of the deep-memory derivative

   ================  ==========================  ==========================
   Item              Release 1.0                 Deep-memory derivative
   ================  ==========================  ==========================
   Macro             ranohira_dsp                ranohira_dsp_deep
   Size (um)         1631.04 x 1164.24           1817.76 x 1300.32
   Pins              144 on the same edges       144, same edges and order
   Blockages         Metal1 to Metal5 and        the same over the new
                     TopMetal1 over the block    outline
   Supply pins       TopMetal1 straps, 50.4 um   the same pitch
   ================  ==========================  ==========================

The pins keep their edges and order, but not their places, since the edges
are longer (``make lef-compare`` finds every pin moved). The core_clk and
core_rst_n pins stay in the gap between the data banks at the south centre.

Table 19 gives the clock insertion at each corner beside release 1.0's, from
the clock report on each layout's view SPEF over every flip-flop and SRAM
clock pin (``make clock-compare``). core_clk reaches the block's sinks up to
0.72 ns later at slow than in release 1.0, because the die is larger, the
tree goes through the pipeline gate, and the capture registers of the program
SRAM and the banks wait for the tree's latest sinks while the SRAMs are
clocked 0.31 to 0.42 ns ahead of them (specification, Section 16.5). The skew
of 0.525 ns is within the specification's 0.6 ns, and a chip balances its
clocks against the derivative's figures, not release 1.0's.

.. table:: Table 19. Clock insertion delay by corner (ns)

   ========  ======  ==============  ==============  =============  ========
   Clock     Corner  Release 1.0     Derivative      Latest change  Skew
   ========  ======  ==============  ==============  =============  ========
   core_clk  slow    1.394 to 1.611  1.806 to 2.331  +0.720         0.525
   core_clk  fast    0.622 to 0.773  0.766 to 1.086  +0.313         0.320
   ring_clk  slow    0.646 to 0.688  0.787 to 0.860  +0.172         0.073
   ring_clk  fast    0.281 to 0.300  0.332 to 0.366  +0.066         0.034
   ========  ======  ==============  ==============  =============  ========

Table 20 lists the port arcs that move most, as ranges over each bus, with
every arc at an input and clock transition of 0.1 ns and a load of 0.02 pF
(``make liberty-compare LIBERTY_REFERENCE_NAME=ranohira_dsp``, whose report
gives all 778 arcs at each corner). Outputs leave later and inputs need more
hold, from the longer tree. Every budget of the specification holds in the
derivative's own sign-off.

.. table:: Table 20. Port arcs that change most (ns)

   ==============  ===========  ======  ================  ================  ================
   Pin             Arc          Corner  Release 1.0       Derivative        Change
   ==============  ===========  ======  ================  ================  ================
   result_valid    clock to Q   slow    2.139 to 2.184    2.690 to 2.727    +0.542 to +0.551
   sample_ready    clock to Q   slow    2.211 to 2.263    2.706 to 2.724    +0.460 to +0.495
   result_data     clock to Q   slow    2.185 to 2.536    2.530 to 2.670    +0.039 to +0.440
   host_ready      clock to Q   slow    3.005 to 3.177    3.393 to 3.523    +0.346 to +0.388
   scan_out        clock to Q   slow    1.202 to 3.126    1.343 to 3.900    +0.141 to +1.185
   host_valid      hold         slow    0.131 to 0.276    1.036 to 1.147    +0.871 to +0.906
   result_ready    hold         slow    0.355 to 0.467    0.893 to 1.172    +0.538 to +0.705
   sample_data     hold         slow    0.547 to 0.826    1.132 to 1.293    +0.332 to +0.663
   sample_data     setup        slow    -0.581 to -0.240  -0.975 to -0.768  -0.611 to -0.248
   ring_rst_n      setup        slow    1.524             3.444             +1.921
   result_valid    clock to Q   fast    0.944 to 0.959    1.105 to 1.118    +0.158 to +0.160
   host_valid      hold         fast    0.229 to 0.284    0.475 to 0.515    +0.232 to +0.247
   result_ready    hold         fast    0.256 to 0.303    0.413 to 0.508    +0.157 to +0.205
   sample_data     hold         fast    0.288 to 0.413    0.455 to 0.524    +0.050 to +0.213
   ==============  ===========  ======  ================  ================  ================

The antenna figures change with the new layout (``make antenna-compare``).
Of the 90 pins with an area ratio, 60 differ from release 1.0's. The largest
ratio is 93.8, at core_rst_n (4.8 in release 1.0), then sample_data[15]
(68.9) and core_clk (65.8), all under the kit's limit of 200. A chip that
joins these pins with long wires on one layer checks them again with the
derivative's figures.

The derivative's power on the workload run is 12.52 mW at the typical corner,
against release 1.0's 13.23 mW and ECO 2's 13.90 mW (specification, Section
16.7). The spare pool's obstructions guide routing inside the block only and
are not part of the abstract.

18 ECO 3
========

This section gives releases 1.7 and 1.8, in which ECO 3 added a saturation
halt to the deep-memory derivative in Metal1 to Metal3 with Via1 and Via2
alone, on release 1.6's routed layout (specification, Section 17). ECO 3 is
now laid out anew with the derivative's settings (Section 21). Its views keep the name ``ranohira_dsp_deep``,
since the abstract does not change, and a chip takes them in place of the
derivative's. Firmware sees CW bit 54 as sat_halt and the status word of the
interface specification's Section 9. The figures are from run r30, whose
views were built from that run's layout with ``make ECO=eco3 views
views-check``.

Table 21 gives ECO 3's views against the derivative's.

.. table:: Table 21. ECO 3's views against the derivative's

   ==================  ==================================================
   View                Against the derivative's
   ==================  ==================================================
   LEF abstract        equal byte for byte (``make lef-compare``)
   Mode SDC files      equal byte for byte
   GDS                 Metal1 to Metal3, Via1 and Via2 change
   Netlists            eight spare cells connected, no cell added
   SPEF                the 24 nets routed again change
   Liberty             778 arcs at each corner, largest change 0.004 ns
   ==================  ==================================================

The Liberty models change by 0.004 ns at most at slow (the minimum period
arc, 8.233 to 8.237 ns) and not at all at fast, with every arc at an input
and clock transition of 0.1 ns and a load of 0.02 pF (``make ECO=eco3
liberty-compare LIBERTY_REFERENCE_DIR=build/deep/views``). The clock
insertion arcs move by 0.002 ns at most, so a chip balanced against the
derivative's figures (Table 19) holds with ECO 3.

19 Errata of the hand-off netlists
==================================

The four-state reset check runs every configuration's RTL, synthesized
netlist and final layout netlist from an all-X start through a reset of both
clock domains, with scan_en and scan_mode at 0 (run r33 on the released
layouts). Six configurations pass. In the deep-memory derivative and ECO 3,
scan chain 2 ends on the status sender's payload[13], a register without a
reset, so scan_out[2] follows it. Table 22 gives the erratum.

.. table:: Table 22. Unknown outputs after reset in functional use

   ==================  ===========  =========================================
   Item                Output       Unknown in a four-state simulation
   ==================  ===========  =========================================
   Deep-memory         scan_out[2]  from power-up while core_rst_n is low,
   derivative, 1.6                  and until the fifth rising core_clk edge
                                    after core_rst_n rises
   ECO 3, 1.7          scan_out[2]  the same
   ==================  ===========  =========================================

On the fifth edge the status sender's first launch loads the payload, and
scan_out[2] then carries the status word's bit 13 as it was sent, which has
no meaning in functional use. In silicon the output is a 0 or a 1 during that
time. A chip's gate-level simulation must not treat the unknown value as a
fault: it masks scan_out[2] of these views outside scan tests, or starts from
a random state. The RTL and the synthesized netlists tie scan_out low, so
they show 0. Scan shift is not affected. These are the netlists of releases
1.6 to 1.8. Every layout built since the core reset change ends each chain on
a reset flop, and its final netlist passes the check (Section 21).


20 Revision B of the deep-memory derivative
===========================================

Revision B carries ECO 3's function and the derivative's abstract, laid out
anew (specification, Section 18). Its views keep the name
``ranohira_dsp_deep``, and a chip that placed the derivative or ECO 3 takes
them in place without a change of floorplan. Firmware sees ECO 3's
interface (interface specification, Section 9). Its netlist passes the
four-state reset check, so the erratum of Section 19 does not apply. The
figures are from release run r36 at commit ec2ad4e, whose views were built
and read back with ``make DERIVATIVE=deep_b views views-check``, against the
derivative's views of the same run.

Table 23 gives the views against the derivative's.

.. table:: Table 23. Revision B's views against the derivative's

   ==================  ==================================================
   View                Against the derivative's
   ==================  ==================================================
   LEF abstract        size and all 144 pins' shapes equal
                       (``make lef-compare``)
   Netlists, GDS,      new layout, same name, ports and supply pins
   SPEF
   Liberty             778 arcs at each corner, new figures (Table 25)
   Clock insertion     earlier at every corner (Table 24)
   ==================  ==================================================

Table 24 gives the clock insertion at each corner from the clock report on
sign-off's parasitics of each layout (``make clock-compare``). core_clk
reaches its latest sink 0.117 ns earlier at slow, and the skew over every
sink is 0.467 ns against 0.524 ns, so a chip balanced against the
derivative's figures (Table 19) keeps its clocks.

.. table:: Table 24. Clock insertion by corner (ns)

   ========  ======  ==============  ==============  =============  ==============
   Clock     Corner  Derivative      Revision B      Latest change  Skew
   ========  ======  ==============  ==============  =============  ==============
   core_clk  slow    1.801 to 2.325  1.741 to 2.208  -0.117         0.524 to 0.467
   core_clk  fast    0.767 to 1.085  0.763 to 1.019  -0.066         0.318 to 0.256
   ring_clk  slow    0.780 to 0.855  0.619 to 0.673  -0.182         0.075 to 0.054
   ring_clk  fast    0.330 to 0.364  0.263 to 0.287  -0.077         0.035 to 0.024
   ========  ======  ==============  ==============  =============  ==============

Table 25 lists the port arcs that grow most, as ranges over each bus, with
every arc at an input and clock transition of 0.1 ns and a load of 0.02 pF
(``make DERIVATIVE=deep_b liberty-compare``, whose report gives all 778
arcs at each corner). The stream outputs and some scan outputs leave up to
0.94 ns later at slow and the host and scan inputs need up to 0.97 ns more
hold, from the new placement of their registers and port paths, which the
comparison does not break down further. The setup arcs of the reset and scan_mode inputs fall
by up to 2.1 ns. Every budget of the specification holds in the revision's
own sign-off, but a chip that timed its paths to the derivative with less
margin than these changes times them again.

.. table:: Table 25. Port arcs that grow most (ns)

   ============  ===========  ======  ===============  ===============  ================
   Pin           Arc          Corner  Derivative       Revision B       Change
   ============  ===========  ======  ===============  ===============  ================
   scan_out      clock to Q   slow    1.343 to 3.900   1.165 to 4.348   -0.548 to +1.038
   scan_in       hold         slow    -0.134 to 1.215  -0.003 to 1.459  +0.072 to +0.973
   result_data   clock to Q   slow    2.530 to 2.670   3.146 to 3.508   +0.519 to +0.938
   result_valid  clock to Q   slow    2.690 to 2.727   3.302 to 3.347   +0.575 to +0.657
   sample_ready  clock to Q   slow    2.706 to 2.724   3.281 to 3.334   +0.558 to +0.629
   host_data     hold         slow    0.970 to 1.283   1.352 to 1.473   +0.103 to +0.469
   result_data   clock to Q   fast    1.059 to 1.130   1.337 to 1.479   +0.228 to +0.392
   result_valid  clock to Q   fast    1.105 to 1.118   1.392 to 1.404   +0.275 to +0.299
   host_data     hold         fast    0.412 to 0.547   0.557 to 0.617   +0.021 to +0.195
   ============  ===========  ======  ===============  ===============  ================

The antenna figures change with the layout (``make antenna-compare``). The
largest area ratio is now 54.9, at scan_mode, against the derivative's 93.8
at core_rst_n (now 43.0), all under the kit's limit of 200. The workload power is 12.65 mW at the typical corner, against
the derivative's 12.52 mW (run r35).


21 Core reset of the command sender
===================================

Every configuration now resets the ring node's command sender with the core
as well as with the ring (interface specification, Sections 5 and 6), and
every layout was built again with that change (run r38). Table 26 gives what
changes for a chip.

.. table:: Table 26. Changes for a chip

   ====================  ==============================================================
   Item                  Change
   ====================  ==============================================================
   Outline and pins      unchanged: each layout keeps its released outline, and the
                         pin documents of release 1.0, the grade and the compact and
                         deep-memory derivatives, written again from run r38's
                         layouts, equal release 1.8's line for line
   Ring master           ends its first CONTROL write after a core reset in the fourth
                         ring_clk cycle or later, and reads STATUS where it must know
                         that a command was sent (Section 4)
   core_clk              runs when core_rst_n rises
   core_rst_n            also reaches ring_clk registers, through a two-flop
                         synchronizer whose clears the port's bound of one core_clk
                         period covers (+1.005 ns at slow in release 1.0, run r38,
                         with the port 0.98 ns from the clears)
   Scan                  both reset ports high while shifting; chain 7 holds the two
                         flops of the new synchronizer (112 flops in release 1.0)
   Chain ends            every chain ends on a reset flop, so no scan_out is unknown
                         after reset in functional use (Section 19 no longer applies)
   ECO 2 and ECO 3       laid out anew with their derivatives' settings, since their
                         metal-only mappings found no usable spares on the new
                         layouts, so their base layers are no longer the
                         derivatives'
   Timing views          built from the new layouts and read back with ``make
                         views`` for all nine configurations after run r38; the LEF
                         of the grade, ECO 1 and the low-power revision equals
                         release 1.0's, ECO 2's the compact derivative's, and ECO
                         3's and revision B's the deep-memory derivative's, in size
                         and every pin shape; port arcs and clock insertion differ
                         from release 1.8's, which were not rebuilt for comparison,
                         so a chip times the block again
   core_rst_n arcs       a setup arc to ring_clk beside the one to core_clk in the
                         timing models
   Sign-off              SIGNOFF PASS in all nine configurations with every own
                         check, on layouts equal to run r38's byte for byte (run
                         r39); not released
   ====================  ==============================================================
