========================================
r04: own checks on the signed-off layout
========================================

1 Run
=====

``make own-checks THREADS=8`` at commit aabbb4a. The stamps had changed with
the constraints' views mode, so the flow ran again from synthesis; its ECO
database came out byte for byte as the one that r03 signed off (sha256
af27af07...). The reports read sign-off's slow and fast parasitics from r03.

2 Results
=========

Every own check passed. Table 1 gives the figures.

.. table:: Table 1. Own checks

   ====================  ===========================================================
   Check                 Result
   ====================  ===========================================================
   Floorplan check       721 items passed; utilization 55.5 %; macros N and FS as
                         planned; eight chains, seven of 465 flops on core_clk and
                         one of 110 on ring_clk
   Clock report, slow    core_clk insertion 1.212 to 1.812 ns, skew 0.600 ns;
                         ring_clk 0.642 to 0.680 ns, skew 0.038 ns
   Clock report, fast    core_clk insertion 0.518 to 0.874 ns, skew 0.357 ns
   Planned skew, slow    IR 0.287 to 0.290 ns after the program SRAM's A_CLK,
                         bank 0 and bank 1 registers 0.246 to 0.257 ns
   Link slack, slow      152 links, minimum +0.579 ns (ALU1 a from IMM)
   Scan flush            all eight chains shift 1,870 cycles exactly
   Reset check           RTL and synthesized netlist, no control output unknown
   ====================  ===========================================================

3 Finding
=========

With sign-off's slow parasitics, which scale the nominal capacitance by 1.12,
the core_clk skew over flip-flop and SRAM clock pins is 0.600 ns, exactly at
the limit. The earliest sink is the program SRAM's A_CLK, which hangs early
on purpose so that the IR is clocked 0.29 ns after it, and the latest are
registers of the table B half of the CW. The flow's own nominal extraction
gave 0.460 ns (r02), and sign-off's clocks check, which counts registers
only, 0.407 ns. The target is met, with no margin.
