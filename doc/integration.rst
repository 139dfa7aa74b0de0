================================
Ranohira-DSP integration notes
================================

1 Block
=======

Ranohira-DSP is delivered as one flat hard block, ``ranohira_dsp``, in IHP
SG13G2. It holds five SRAM macros and about 29,000 standard cells. Signals use
Metal1 to Metal5. The supply pins are TopMetal1 straps, and TopMetal2 is left
to the chip. The north edge abuts the power-management block and has no pins.

2 Clocks and resets
===================

Table 1 lists the clock and reset inputs.

.. table:: Table 1. Clocks and resets

   ==========  ===========  ====================================================
   Port        Frequency    Notes
   ==========  ===========  ====================================================
   core_clk    120 MHz      driven by a buffer of sg13g2_buf_8 strength; 25 MHz
                            in scan shift
   ring_clk    25 MHz       asynchronous to core_clk
   core_rst_n  async        active low, released inside through a synchronizer
   ring_rst_n  async        active low, released inside through a synchronizer
   ==========  ===========  ====================================================

Insertion delay from the core_clk pin to every flip-flop and SRAM clock pin is
at most 2.7 ns at the slow corner, with skew within 0.6 ns. The signed-off
layout measures 1.212 to 1.812 ns at slow and 0.518 to 0.874 ns at fast, with
sign-off's parasitics, so its skew at slow is at the 0.6 ns limit. The
program SRAM is the earliest sink, since it is clocked about 0.29 ns ahead of
its IR on purpose. The chip balances
this core against the host MCU and the decimator at that figure. Each reset
must be held low for at least three ring_clk cycles. Either reset may be
asserted alone. The interface specification gives what each does.

3 Port budgets
==============

Port delays count from the mean clock arrival at the block's port registers.
Table 2 gives the budget that the chip may use outside the block.

.. table:: Table 2. Port budgets in the functional mode

   =====================  =========  =======  ===========  ======
   Ports                  Clock      Budget   Load         Edge
   =====================  =========  =======  ===========  ======
   sample_*               core_clk   3.3 ns   10 fF        west
   result_*               core_clk   3.3 ns   10 fF        east
   host_*                 core_clk   4.2 ns   20 fF        south
   ring_*                 ring_clk   18 ns    20 fF        south
   scan_*, resets         core_clk   4.2 ns   20 fF        south
   =====================  =========  =======  ===========  ======

In the scan shift mode every port has 16 ns in and out. result_ready reaches
the result output register's enable and the result FIFO's pop without a
boundary register.

4 Test
======

scan_en and scan_mode are 0 in functional use. For scan, both are 1 during
shift, and scan_mode bypasses the reset synchronizers. There are eight chains,
scan_in[7:0] to scan_out[7:0]. Chain 7 is on ring_clk and the others on
core_clk.

5 Supplies
==========

VDD and VSS enter on TopMetal1 straps. The SRAMs' VDDARRAY is tied to VDD
inside the block. Static IR drop inside the block is at most 3 % of the supply
on each rail, measured from those straps. The chip's own drop from its pads to
these straps comes on top.

6 Views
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

7 Timing models against the block's own timing
==============================================

The Liberty models were compared with the block's own timing on the
signed-off layout, built at commit 39cc1c0. At each corner the block was
timed flat from the final netlist, that corner's SPEF and the functional SDC.
The model was timed as the only cell of a top with the block's clocks,
drivers, loads and derates, propagated clocks and zero port delays. Setup and
hold are the times that data at an input needs before and after the clock
edge at the block's clock pin. The output times are the latest and earliest
arrival at an output after that edge. ``make views-check`` repeats the
comparison for every port. Table 3 gives representative ports, with the
model's figure less the block's as the difference.

.. table:: Table 3. Timing models against the block (ns)

   ==============  ========  ==========  ==========  ======  ==========  ==========  ======
   Port            Figure    Slow block  Slow model  Diff    Fast block  Fast model  Diff
   ==============  ========  ==========  ==========  ======  ==========  ==========  ======
   host_valid      setup     0.261       0.238       -0.023  0.126       0.114       -0.013
   host_valid      hold      0.491       0.515       +0.023  0.345       0.358       +0.013
   host_ready      latest    3.484       3.504       +0.020  1.358       1.369       +0.011
   host_ready      earliest  2.972       2.988       +0.016  1.168       1.178       +0.010
   sample_valid    setup     -0.182      -0.205      -0.023  0.018       0.006       -0.012
   sample_valid    hold      0.829       0.852       +0.023  0.419       0.432       +0.013
   sample_ready    latest    2.386       2.407       +0.021  0.979       0.991       +0.011
   sample_ready    earliest  2.110       2.126       +0.017  0.867       0.877       +0.010
   result_ready    setup     1.109       1.086       -0.022  0.495       0.483       -0.012
   result_ready    hold      0.588       0.612       +0.024  0.346       0.360       +0.013
   result_valid    latest    2.291       2.312       +0.021  0.957       0.968       +0.011
   result_valid    earliest  2.034       2.050       +0.017  0.854       0.863       +0.010
   ring_in_valid   setup     2.272       2.260       -0.012  0.986       0.981       -0.005
   ring_in_valid   hold      0.188       0.199       +0.011  0.133       0.137       +0.005
   ring_out_valid  latest    1.281       1.287       +0.006  0.535       0.539       +0.004
   ring_out_valid  earliest  1.145       1.149       +0.005  0.479       0.482       +0.003
   ==============  ========  ==========  ==========  ======  ==========  ==========  ======

Over every port of the four interfaces, the model asks for up to 23 ps less
setup than the block at slow and 13 ps less at fast, and gives earliest output
times up to 17 ps and 10 ps late. Both are optimistic, and the chip should
keep that much margin on these paths. The hold and latest output figures are
pessimistic by at most 25 ps. Ring ports are timed against ring_clk.

The clock-to-output arcs of the models leave out the block's derates. The
chip must therefore apply its 5 % cell derate to the block instance too.
Without it the earliest output times came out up to 0.17 ns late at slow and
0.07 ns at fast, which would hide hold misses at the chip.

The views' extraction holds 1.2 % more capacitance than sign-off's at both
corners (424.1 against 419.1 pF at slow) and the same resistance within
0.5 %, since the layout tool's extractor differs from sign-off's. Single nets
differ more, by a median of +5.6 % and by more than 30 % for one net in
twenty. Timed with sign-off's SPEF instead, the block's port figures moved by
at most 46 ps at slow and 13 ps at fast. Its worst setup slack at slow was
0.549 ns with sign-off's SPEF and 0.469 ns with the views', and hold at fast
was 0.113 ns with either.
