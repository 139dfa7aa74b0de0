=======================================================
r18: the compact derivative's floorplan, by attempt
=======================================================

1 Run
=====

The compact derivative lays release 1.2's function out in an outline sized
at 70 % starting utilization: a die of 1426.08 x 1020.60 um and a core of
1375.20 x 967.68 um (specification, Section 14). Synthesis of the patched RTL
with release 1.0's settings gave 26,554 cells, 3,377 of them registers. Each
attempt below ran ``make DERIVATIVE=compact route`` (and ``eco`` for the
last ones) at THREADS=8 from the synthesized netlist, and was judged at
placement and global route: the route stage's global route with the flow's
layer adjustments (Metal2 0.3, Metal3 to Metal5 0.15), its congestion report,
the setup slack after the route stage's repair at slow, and the unit map of
the placement. The attempts ran at commits b89ade9 to 93489d6, with the
settings changed between them in flow/derivative_compact.tcl. A floorplan
and placement takes about 20 seconds, and a run to the routed layout about
three minutes.

2 Channels open to placement
============================

The first attempt kept release 1.0's structure with both channels at 60 um
and the placement density at 0.65. Setup was met with room at placement
(+0.610 ns), but the global route ran 591 tracks over the adjusted capacity
on 333 gcell edges. Every hot edge lay inside channel C2 within 150 um of
the column's ends, with horizontal demand (report excerpt):

::

   violation type: Horizontal congestion
     srcs: ... net:u_execute.u_mac_3.u_readout.result\[0\] ... net:u_front_end.cw_a\[10\] ...
     comment: capacity:29 usage:30 congestion:1
     bbox = (331.2000, 561.6000) - (338.4000, 568.8000) on Layer -
   [INFO GRT-9011] Tightest area (331.2, 590.4) (360.0, 619.2) um: 127% of what
   detailed routing can fill; 4.6% of the die is above 100%.

The unit map showed the placer filling both channels with MAC and register
file logic, whose local wires met the table A half of the CW on its way out
of C2. The second attempt gave C2 its old 90 um and C1 50 um. The placer
filled the wider channel too, and the overflow doubled (1,209 tracks on 700
edges, six of them short of physical tracks).

3 Channels held for routes
==========================

From the third attempt on, a soft placement blockage covers each channel
below the rows within 20 um of its SRAM's pin edge, so the placer keeps
logic out and only the capture registers and the repair's buffers stand
there. The floorplan script writes the blockages, and the floorplan check
compares them with the plan. Table 1 gives each attempt. Overflow is tracks
over the adjusted capacity at the first global route and after the repair
(attempts 1 and 2 at the first only). Only attempt 2 had edges short of
physical tracks.

.. table:: Table 1. Floorplan attempts

   =======  ===========  ========  =======  ==================  =================  =======================  ================
   Attempt  C1, C2 (um)  Blockage  Density  Placement WNS (ns)  Overflow (tracks)  Setup after repair (ns)  Final setup (ns)
   =======  ===========  ========  =======  ==================  =================  =======================  ================
   1        60, 60       none      0.65     +0.610              591                +0.526
   2        50, 90       none      0.65     +0.963              1,209              +0.496
   3        50, 90       soft      0.70     +0.117              30, 42             +0.618
   4        50, 70       soft      0.70     +0.297              86, 92             +0.211
   5        45, 60       soft      0.70     +0.361              45, 48             +0.644                   +0.692
   6        45, 60       soft      0.65     +0.520              34, 49             +0.325
   7        45, 60       soft      0.62     +0.573              10, 8              +0.823                   +0.870
   8        45, 60       soft      0.60     +0.885              34, 32             +0.584                   +0.491
   =======  ===========  ========  =======  ==================  =================  =======================  ================

Release 1.0's layout runs 4 tracks over at its first global route. With the
blockages the overflow left the channels, and what remains lies in the band
at the column's ends. The placement density sets how far the cells spread
into the band and the wings, and the results do not fall evenly with it,
since each density gives another placement. Attempt 7 ran 10 tracks over on
9 edges at the first global route and 8 on 7 edges after the repair, all with
free tracks, the tightest area at 108 % of what detailed routing can fill and
1.4 % of the die above 100 % (release 1.0: 112 % and 1.2 %). Its detailed
route ended with no violation, and the flow's timing ECO stage left setup at
+0.870 ns at slow and hold at +0.111 ns at fast on the flow's extraction.
Its settings are the derivative's: C1 45 um and C2 60 um (47.54 and 62.66
um on the row grid), soft channel blockages, placement density 0.62 against
a start density of 56.2 %.

4 Port buffer
=============

A partial sign-off run (slack, electrical, clocks, placement, macros, grid
and IR drop) on attempt 5's layout failed one item:

::

   FAIL  electrical   18 of 19 items passed, 198 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Placement's repair had buffered core_rst_n, so the clock tree stage's
buffer_ports left the port alone, and the stage's setup repair then removed
that buffer. The tree, route and timing ECO stages now put back a buffer at
any input port that drives no buffer, inverter or delay cell, after their
repairs (flow/port_buffers.tcl). The step does nothing where every port keeps
its buffer, so release 1.0's, the grade's and ECO 1's layouts rebuilt byte
for byte after it (6_eco.def sha256 37fd4399... and 81b4297f..., 7_eco1.def
7de18628..., from a clean checkout at commit 93489d6). In attempt 7 a repair
buffer stands at core_rst_n, and slack and IR drop passed on attempt 5.

5 Floorplan check
=================

The floorplan check now derives the plan from the synthesized netlist and the
settings, as the floorplan stage does, and compares the die, the macro places
and the channel blockages with it, and the order of the ports along each edge
with the netlist's port list. It was run on three broken copies of attempt
7's routed DEF and failed each:

::

   two host pins swapped:     FAIL  the south edge holds its ports out of order,
                                    first difference at host_data[1]
   table B one site west:     FAIL  u_table_b_ram.u_macro is at (320.16, 453.6), planned [320.64, 453.6]
   one channel blockage gone: FAIL  no soft blockage over the channel at [320.64, 577.38, 1105.12, 615.04]

It passed on the unbroken DEF (733 items), and on the released layouts of
run r17 (release 1.0 and ECO 1 731 items, the grade 732).
