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
Makefile builds them (``make views``). The netlist has no supply pins. The
Liberty models are written one corner a session, without port driving cells.
The SPEF and the models use the kit's nominal RC rules at both corners, so
they read slightly better than sign-off, which scales capacitance by 1.12 at
slow and 0.88 at fast.
