==========================================
Ranohira-DSP core specification
==========================================

1 Design
========

Ranohira-DSP is an exposed-datapath DSP core for an industrial
condition-monitoring controller. It runs vibration and motor-current kernels
that the host MCU loads. It is built as one flat block ``ranohira_dsp`` in
IHP SG13G2 and runs at 120 MHz at the slow corner (1.08 V, 125 C).

There is no instruction decoder. Each cycle a 64-bit compressed instruction is
read from the program SRAM. It carries a 32-bit immediate and two 8-bit
indices, and each index reads one 64-bit word from a lookup-table SRAM. The two
words form the 128-bit control word (CW), which is registered once and sets
every unit's opcode, enable and operand select for one cycle. Operands move
over a fixed, sparse set of links between unit output registers (sources) and
unit inputs (destinations). The link set was pruned for the target kernels in
the manner of Design Space Exploration for an Embedded Processor with Flexible
Datapath Interconnect, Section IV, and is fixed in Section 7.

The core contains:

* a program SRAM (512 x 64) and two lookup-table SRAMs (256 x 64 each),
* a register file of 32 x 32 bits in flip-flops, with four read and two write
  ports,
* two 32-bit ALUs,
* four twin-precision multiply-accumulate units (MACs), each doing one signed
  16 x 16 or two signed 8 x 8 products a cycle into two 40-bit accumulators,
* a load/store unit with one port to each of two 512 x 32 data SRAM banks,
* a PC unit with branches, halt and two breakpoints,
* a sample FIFO and a result FIFO of four entries each,
* a host loader, which writes all five SRAMs from the host port,
* a register-ring node in its own clock domain.

Peak throughput is one CW a cycle, which is four 16 x 16 or eight 8 x 8
multiply-accumulates a cycle. All arithmetic is two's complement and is
bit-exact against the reference model.

The ports, the host load format, the ring packets and the register map are
given in the Ranohira-DSP interface specification.

2 MAC count and RTL freeze
==========================

The MAC count sets the size of the core more than any other parameter. It was
planned at four, with three to five acceptable after trial synthesis. The
count is four (``MAC_COUNT`` in the RTL package). The cell counts that
confirmed it are recorded with the runs. The CW layout, the link table and the
throughput goal below are given for four MACs.

The RTL is frozen at commit dddffe6. A later change of the RTL needs a reason
from a report, a review or a failing test.

3 Pipeline
==========

The front end is four stages ahead of execute. Table 1 lists the stages.

.. table:: Table 1. Pipeline stages

   ======  ==========================================  ==================================
   Stage   Work                                        Register at its end
   ======  ==========================================  ==================================
   F1      PC drives the program SRAM address          program SRAM input latch
   F2      program SRAM read (6.48 ns at slow)         IR, 64 bits
   F3      IR indices drive both table SRAM addresses  table SRAM input latches, immediate
   F4      table SRAM reads (5.22 ns at slow)          CW, 128 bits, and immediate, 32 bits
   EX      operand selects, unit operations            unit output registers
   ======  ==========================================  ==================================

Each front-end stage has a valid bit that reset and a start command clear. A
stage that is not valid carries a no-op, so the CW in EX does nothing until
the first fetched word reaches it. Like the all-zero CW, an invalid CW reads
register-file entry 0 into RF0 to RF3. The SRAM outputs go straight to the IR and
CW registers with no logic between, so the valid bit of the CW qualifies its
enables and opcodes in EX instead.

A branch is resolved in EX and loads the PC at the end of EX. The four words
behind it (in F1 to F4) execute, so every branch has four delay slots.

3.1 Freeze
----------

The only dynamic behaviour is a freeze. The pipeline freezes in a cycle when
any of these holds, each taken from registers only:

* the core is halted,
* the CW in EX pops the sample FIFO and the FIFO's registered empty flag is
  set,
* the CW in EX pushes the result FIFO and the FIFO's registered full flag is
  set.

A freeze holds the pipeline registers (PC, IR, table stage, CW, immediate,
register file, ALU, MAC, load/store and valid bits) through one enable into
their clock gates. It also masks the pipeline's own SRAM enables, register
writes, pushes, pops and branches. Every latency of the static schedule
therefore holds in instruction cycles, whatever the freezes. The SRAMs keep
their outputs between reads, so the pipeline resumes where it stopped.

Everything that ends a freeze or runs while halted stays on the free-running
clock: the stream FIFOs and their flags, the port registers, the host loader
and its SRAM writes, the crossing receivers and senders, the run state and the
reset synchronizers.

Note that a result push that meets a full flag freezes for at least one cycle
even if the port takes a word in that cycle, because the flag is registered.

4 Control word
==============

The CW is the table B word (bits 127:64) above the table A word (bits 63:0).
Table A carries the MAC fields, three register-file read addresses and the PC
operand select. Table B carries the rest, including the fourth read address,
so that each table faces its own units in the floorplan. Table 2 gives the
field budget.

.. table:: Table 2. CW field budget

   =========================================================  ====  ============
   Fields                                                     Bits  Table
   =========================================================  ====  ============
   MAC: a select (3), b select (3), opcode (3), each of 4     36    A
   RF: read addresses 0 to 2, 5 bits each                     15    A
   PC: operand select                                         3     A
   ALU: a select (3), b select (3), opcode (4), each of 2     20    B
   RF: read address 3                                         5     B
   RF: two writes of select (3), address (5), enable (1)      18    B
   Load/store: two address selects, store data select,        13    B
   two 2-bit opcodes
   PC: opcode                                                 3     B
   Streams: result select (3), push (1), pop (1)              5     B
   Total                                                      118
   =========================================================  ====  ============

The bit positions are listed in Table 3. Within a MAC field the a select is
bits 2:0, the b select bits 5:3 and the opcode bits 8:6. Within an ALU field
the selects are at the same places and the opcode is bits 9:6. Within an RF
write field the select is bits 2:0, the address bits 7:3 and the enable bit 8.

.. table:: Table 3. CW bit positions

   =================  =========  ======================  =========
   Field              Bits       Field                   Bits
   =================  =========  ======================  =========
   MAC0               8:0        ALU0                    73:64
   MAC1               17:9       ALU1                    83:74
   MAC2               26:18      RF read address 3       88:84
   MAC3               35:27      RF write 0              97:89
   RF read address 0  40:36      RF write 1              106:98
   RF read address 1  45:41      bank 0 address select   109:107
   RF read address 2  50:46      bank 1 address select   112:110
   PC operand select  53:51      store data select       115:113
   unused, ignored    63:54      bank 0 opcode           117:116
                                 bank 1 opcode           119:118
                                 PC opcode               122:120
                                 result select           125:123
                                 result push             126
                                 sample pop              127
   =================  =========  ======================  =========

The all-zero CW is the no-op. ECO 3 takes bit 54 as ``sat_halt``
(Section 17).

The compressed instruction holds the immediate in bits 31:0, the table A index
in bits 39:32 and the table B index in bits 47:40. Bits 63:48 are ignored.

5 Units
=======

Every unit registers its outputs, and these registers are the link sources.
Reset clears every register of the core, the accumulators included, except
the payload registers of the clock-domain crossings.
The latencies below count cycles of the CW in EX. A result written at the end
of cycle t can be selected by the CW in EX in cycle t + 1 when Table 4 gives a
latency of 1. Table 4 summarizes the units.

.. table:: Table 4. Units

   ============== ===== ======================================= =============== ================
   Unit           Count Function                                Link sources    Latency
   ============== ===== ======================================= =============== ================
   Register file  1     32 x 32 in flip-flops, 4 read, 2 write  RF0 to RF3      read 1
   ALU            2     32-bit add, subtract, logic, shift,     ALU0, ALU1      1
                        compare
   MAC            4     16 x 16 or two 8 x 8, two 40-bit        MAC0 to MAC3    issue to
                        accumulators, rounded readout                           accumulator 4,
                                                                                readout 6
   Load/store     1     one port to each data bank              LS0, LS1        load 2
   PC             1     jump, branch, halt, breakpoints         IMM
   Streams        2     sample FIFO head, result FIFO tail      SMP
   ============== ===== ======================================= =============== ================

5.1 Register file
-----------------

Each read port registers the entry that its CW address names into RF0 to RF3
at the end of the cycle. Each write port writes the source that its select
names into the entry that its address names at the end of the cycle, when its
enable is set. A read in the same cycle as a write to the same entry returns
the old value. When both write ports name the same entry, write port 1 wins.
All 32 entries are general. Reset clears every entry.

5.2 ALU
-------

Each ALU computes from its a and b operands and registers the result in its
output register. The opcodes are listed in Table 5. Shift amounts are
b[4:0]. Comparisons return 1 or 0.

.. table:: Table 5. ALU opcodes

   ====  ======  ==================================
   Code  Name    Result
   ====  ======  ==================================
   0     NOP     output register holds
   1     ADD     a + b
   2     SUB     a - b
   3     AND     a AND b
   4     OR      a OR b
   5     XOR     a XOR b
   6     SLL     a shifted left by b[4:0]
   7     SRL     a shifted right logically by b[4:0]
   8     SRA     a shifted right arithmetically
   9     SLT     1 if a < b signed
   10    SLTU    1 if a < b unsigned
   11    EQ      1 if a = b
   12    MIN     signed minimum
   13    MAX     signed maximum
   14    PASS    a
   15    ABS     absolute value of a (-2^31 stays -2^31)
   ====  ======  ==================================

5.3 MAC
-------

Each MAC has two 40-bit accumulators, ACC0 and ACC1, and one 32-bit output
register (its link source). The pipeline is issue (operand registers), two
multiplier stages and accumulate. The 16 x 16 product is a[15:0] x b[15:0].
The dual 8 x 8 products are a[7:0] x b[7:0] and a[15:8] x b[15:8]. All
operands are signed, and the operand bits above 15 are ignored. Accumulators
wrap modulo 2^40. The opcodes are listed in Table 6.

.. table:: Table 6. MAC opcodes

   ====  =====  ============================================================
   Code  Name   Operation
   ====  =====  ============================================================
   0     NOP    nothing
   1     MUL0   ACC0 = 16 x 16 product
   2     MUL1   ACC1 = 16 x 16 product
   3     ACC0   ACC0 = ACC0 + 16 x 16 product
   4     ACC1   ACC1 = ACC1 + 16 x 16 product
   5     DUAL8  ACC0 = ACC0 + low product, ACC1 = ACC1 + high product
   6     READ0  output register = readout of ACC0
   7     READ1  output register = readout of ACC1
   ====  =====  ============================================================

An operation issued by the CW in EX in cycle t changes its accumulator at the
end of cycle t + 3. A readout issued in cycle t reads the accumulator as left
by every operation issued before cycle t, and its result is in the output
register at the end of cycle t + 5, so the CW in EX in cycle t + 6 can select
it. The output register holds between readouts.

The readout shift amount s is imm[5:0] of the issuing CW. For an accumulator
value A, the readout is

   R = saturate32( floor( (A + h) / 2^s ) ), where h = 2^(s-1) for s > 0 and h = 0 for s = 0.

This is a right shift that rounds half up. The sum A + h is exact, with no
wrap at 40 bits. saturate32 clamps to the range -2^31 to 2^31 - 1. For s of 40
or more the result is 0.

With functional ECO 1, a readout whose rounded value lies outside that range
sets MAC N's saturation flag, status bit 10 + N, at the edge at which the
output register loads. The flags are sticky until the next start that is
taken or a core reset (Ranohira-DSP interface specification, Section 4).
Release 1.0 and the 135 MHz grade have no flags and read those bits as 0.

5.4 Load/store
--------------

The load/store unit has one port to each data bank and takes one access a bank
a cycle. Each bank has its own 2-bit opcode (Table 7) and address select, and
both banks share the store data select. The address is the low 9 bits of the
selected source.

.. table:: Table 7. Load/store opcodes

   ====  =======  ==================================================
   Code  Name     Operation
   ====  =======  ==================================================
   0     NONE     no access
   1     LOAD     read the bank; the data is in LS0 or LS1 two cycles later
   2     STORE    write the store data at the end of the cycle
   3     (none)   no access
   ====  =======  ==================================================

A load in cycle t reads the bank at the end of t, and the word is in LS0 (bank
0) or LS1 (bank 1) at the end of t + 1. A load in cycle t + 1 returns a word
stored in cycle t. LS0 and LS1 hold between loads. A load and a store cannot
meet on one bank, because each bank has one opcode.

5.5 PC unit
-----------

The PC opcode (Table 8) uses the PC operand, chosen by the PC operand select,
and the immediate. Targets are 9 bits. Without a taken branch the PC
increments by one and wraps at 512.

.. table:: Table 8. PC opcodes

   ====  ========  ==========================================================
   Code  Name      Operation
   ====  ========  ==========================================================
   0     NEXT      no branch
   1     JUMP      PC = imm[8:0]
   2     JUMPR     PC = operand[8:0]
   3     BEQZ      PC = imm[8:0] if the operand is 0
   4     BNEZ      PC = imm[8:0] if the operand is not 0
   5     BLTZ      PC = imm[8:0] if the operand is negative
   6     BGEZ      PC = imm[8:0] if the operand is 0 or positive
   7     HALT      the core halts at the end of the cycle
   ====  ========  ==========================================================

The immediate of the CW in EX is also the link source IMM.

5.6 Streams
-----------

The sample FIFO and the result FIFO hold four words each. SMP is the head of
the sample FIFO, and it reads 0 while the FIFO is empty. The pop bit removes
the head at the end of the cycle. The push bit writes the source named by the
result select into the result FIFO at the end of the cycle. The push and pop
are masked by a freeze, so a CW that pops an empty FIFO or pushes a full one
waits in EX until it can complete.

6 Run control
=============

Out of reset the core is halted with a no-op CW and cleared valid bits. The
MCU opens the host loader with a LOAD command on the ring, writes the
memories over the host port and sends START with a start address. The core
then fetches from that address and runs until a HALT opcode, a breakpoint or
a HALT command stops it. RESUME continues a halted core.

A start command loads the PC with the start address, clears the front-end
valid bits and the CW valid bit and clears the halted state, all in one
cycle. The start overrides a freeze. In that cycle the CW in EX is discarded:
none of its writes, pushes, pops, stores, MAC operations or branches takes
place, and the execute pipelines hold. Operations issued before the start (MAC
pipeline, loads) complete in the cycles after it. The
first fetched word is in F1 in the cycle after the start and reaches EX in the
fifth cycle after it.

Start and resume are taken only while the host loader is idle, since the
program SRAM has one port. A start or resume that arrives while the loader is
busy is refused and sets the refused flag in status. A resume with no program
started since reset is ignored and sets the resume-ignored flag. A halt
command sets the halted state at the end of the cycle in which the core
receives it.

A breakpoint fires when the PC is loaded with its address by a sequential
step or a branch, not while the PC equals it, and not by a start. The core
halts at the end of that cycle, with the instruction at the breakpoint in F1.
A resume therefore moves past it, and the next pass through a loop stops
again. A breakpoint cannot fire during a freeze, since the PC is not loaded.

The stop cause flags of the status word are cleared by the next start or
resume that is taken. With functional ECO 1, the saturation flags are cleared
by a start that is taken, and not by a resume.

7 Link table
============

Every destination is an operand select of at most eight sources, driven by a
3-bit CW field. Table 9 lists the sources of each destination by select code.
The MAC rows hold for MAC k, with k from 0 to 3.

.. table:: Table 9. Link table

   ==================  =====  =====  =====  =====  =====  =====  =====  =====
   Destination         0      1      2      3      4      5      6      7
   ==================  =====  =====  =====  =====  =====  =====  =====  =====
   ALU0 a              RF0    ALU0   ALU1   MAC0   MAC1   LS0    IMM    SMP
   ALU0 b              RF1    ALU0   ALU1   MAC2   MAC3   LS1    IMM    RF2
   ALU1 a              RF2    ALU0   ALU1   MAC2   MAC3   LS1    IMM    SMP
   ALU1 b              RF3    ALU0   ALU1   MAC0   MAC1   LS0    IMM    RF1
   MAC k a             RFk    RFk+1  LS0    LS1    SMP    ALU0   ALU1   IMM
   MAC k b             RF0    RF1    RF2    RF3    LS0    LS1    ALU1   IMM
   RF write 0          ALU0   ALU1   MAC0   MAC1   LS0    LS1    SMP    IMM
   RF write 1          ALU1   ALU0   MAC2   MAC3   LS1    LS0    SMP    IMM
   bank 0 address      ALU0   ALU1   RF0    RF1    RF2    RF3    IMM    LS0
   bank 1 address      ALU1   ALU0   RF0    RF1    RF2    RF3    IMM    LS1
   store data          ALU0   ALU1   MAC0   MAC1   MAC2   MAC3   SMP    RF0
   PC operand          ALU0   ALU1   RF0    RF1    RF2    RF3    LS0    SMP
   result data         MAC0   MAC1   MAC2   MAC3   ALU0   ALU1   LS0    SMP
   ==================  =====  =====  =====  =====  =====  =====  =====  =====

RFk+1 is RF((k + 1) mod 4), so MAC3 a select 1 is RF0.

The forwarding path of a link runs from its source register through the
destination's select into the destination register (or the SRAM pin for the
bank addresses and store data). Every implemented link is one cycle, and its
worst setup slack at the slow corner is reported for each link by the link
slack report.

8 Memories
==========

Each SRAM stands behind a wrapper, with its BIST inputs tied inactive and
A_DLY tied to 1. Table 10 lists them.

.. table:: Table 10. Memories

   ==============  ================================  =================  ============  ===========
   Role            Macro                             Size (um)          Clock to Q    Orientation
   ==============  ================================  =================  ============  ===========
   Program         RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34    6.48 ns       N
   Table A         RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78    5.22 ns       N
   Table B         RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78    5.22 ns       N
   Data bank 0     RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34    6.45 ns       FS
   Data bank 1     RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34    6.45 ns       FS
   ==============  ================================  =================  ============  ===========

Each SRAM's chip enable is the pipeline's request without the freeze, or the
loader's write. The loader writes with the read enable low, so the SRAM output
keeps the last word that the pipeline read. A host write while halted
reaches the program word at the PC and the table words of the instructions in
F1 to F3, which are read after it (Table 1). Words in later stages keep what
was read. Only a start refetches. Every SRAM output goes to one register and
to nothing else.

The contents of all five SRAMs are undefined after core_rst_n is asserted.
The registers that drive each SRAM's address, chip enable and write enable
are cleared asynchronously, so a reset during a host write, a store or a fetch
can change them inside the SRAM's setup window and write a wrong word. The host
must reload every memory that a program uses before the next start. A ring
reset alone does not touch the SRAMs.

9 Floorplan
===========

The outline is derived in Table 11. Utilization is standard cells and macros
over the core area. The figure is recomputed from the netlist at RTL freeze
and then fixed.

.. table:: Table 11. Outline

   ============================  ============================================
   Item                          Value
   ============================  ============================================
   Macro area                    495,900 um2
   Standard cells, estimate      455,000 um2 (3,300 scan flip-flops at 64 um2
                                 and 25,700 other cells at 9.5 um2)
   Core at 53 %                  1,794,000 um2
   Die at 1.4 : 1, 25 um margin  about 1,645 x 1,175 um
   Core                          about 1,595 x 1,125 um
   ============================  ============================================

At RTL freeze the outline was derived again from the frozen netlist, with
every flip-flop counted at the scan flip-flop's area: 3,365 scan flip-flops
(213,696 um2), 23,348 other cells (223,904 um2) and the macros (495,903 um2)
give a core target of 1,761,328 um2. On the site and row grid this is a die
of 1631.04 x 1164.24 um and a core of 1580.16 x 1111.32 um (1,756,063 um2,
53.16 % utilization), with core margins of 25.44 um at the sides and 26.46 um
at the top and bottom. These are the figures of the outline at RTL freeze,
for the limits.

The three 64-bit SRAMs are 784 um wide, so no two fit side by side. They are
stacked as a front-end column at the north centre, about 610 um tall.
Channel C1 (90 um, between the program SRAM and table A) holds the IR and
channel C2 (90 um, between the tables) the table A half of the CW. The table B
half sits along table B's pin edge, and the load/store registers along the
data banks' pin edges. These capture registers are set under their SRAM's
output pins before placement. Only horizontal Metal5 crosses the SRAMs, so no
signal crosses the column vertically, and both channels open to the wings at
each end. The data banks leave an 80 um gap at the south centre for core_clk
and core_rst_n. Pins are placed by edge as the interface specification lists.
The north edge abuts the power-management block and takes no pins.

All other standard cells are placed by timing-driven placement without fences.
Figure 1 shows the routed block of run r08, and Table 12 gives each unit's
cells and position. MAC0, MAC2 and MAC3 share the west wing, MAC1 fills
channels C1 and C2, and the register file fills the east wing. The ALUs, the
load/store unit and the front end sit in the centre band below table B, with
the stream FIFOs either side of the ALUs. The host loader lies along the south
edge and the ring node and run control in the south-east corner.

.. figure:: images/unit_map.png
   :width: 100 %

   Figure 1. Standard cells of the routed block by unit

.. table:: Table 12. Units as placed

   ================  ======  =========  ==============  ===================
   Unit              Cells   Flops      Area (um2)      Centroid (um)
   ================  ======  =========  ==============  ===================
   MAC0              3,070   317        46,788          (243, 282)
   MAC1              2,905   317        45,284          (823, 814)
   MAC2              2,893   317        45,159          (236, 560)
   MAC3              2,943   317        45,839          (255, 792)
   Register file     6,885   1,152      129,693         (1362, 580)
   ALUs              2,938   64         32,017          (793, 331)
   Load/store        605     66         9,585           (758, 339)
   Front end and CW  556     243        18,527          (847, 561)
   Streams           784     338        25,939          (826, 359)
   Host loader       199     60         5,198           (678, 230)
   Ring node         216     110        8,110           (1370, 121)
   Run control       96      64         4,353           (1308, 203)
   ================  ======  =========  ==============  ===================

The plan placed two MACs in each wing and the register file under table B.
After flat synthesis only flip-flops and clock gates keep their unit names, so
region fences that held the MACs in the wings kept their registers but shut
out their logic, and placement missed timing by 0.21 ns (run r01). The worst
paths of the signed-off layout (Section 11) run from the sample FIFO through
the freeze and breakpoint logic to the run control, and from the CW and
immediate registers to the ALUs. None of them involves a MAC or the register
file, so those units were left where the placer put them.

Signals use Metal1 to Metal5. Standard cells get Metal1 rails. Metal5 straps
run horizontally over the whole core and across the SRAMs' Metal4 supply
pins. TopMetal1 straps run vertically and are the block's supply pins.
TopMetal2 is left to the chip. VDDARRAY is tied to VDD. Static IR drop is at
most 3 % of the supply on each rail, fed from the TopMetal1 pins.

10 Clocks
=========

core_clk runs at 120 MHz (8.333 ns) and ring_clk at 25 MHz (40 ns). They are
asynchronous in the functional mode. Uncertainty is 0.25 ns for setup and
0.05 ns for hold. The scan shift mode runs both at 40 ns.

core_clk enters at the south-centre pin and runs up the gap between the data
banks to a root in the centre band below table B. One balanced tree feeds
every flip-flop and SRAM clock pin, with the clock gates as tree cells.
Insertion delay is at most 2.7 ns at every flip-flop and SRAM clock pin, with
skew within 0.6 ns, both measured on those pins and not on clock-gate pins.
The farthest sinks (wing corners, and the program SRAM, reached round the
column) are about 1.9 mm from the pin, which gave an estimate of 2.0 to
2.2 ns at slow. Release 1.0's layout measures 1.698 to 2.056 ns at slow and
0.726 to 0.860 ns at fast, a skew of 0.359 ns and 0.134 ns, with sign-off's
parasitics (run r38).

Every SRAM hangs on the clock branch of its own capture registers (IR, the
two CW halves, the load/store registers), placed within 100 um of the SRAM's
output pins for the 512-word SRAMs and 300 um for the tables, with no logic
between. The registers are clocked 0.05 to 0.15 ns after the SRAM's A_CLK at
slow (run r38). The plan clocked the IR and the load/store registers 0.2 to 0.3 ns after
their SRAM as useful skew, because its budget left those paths 0.1 to 0.3 ns.
The routed block gave them 1.18 ns of slack with that skew (run r04), so the
skew was taken out. With it, the program SRAM had been the earliest sink and
the skew stood at the 0.6 ns limit.

A tree net whose driver and load lie either side of an SRAM is routed round
the column's end, which the tree builder's estimate does not see. The clock
tree stage moves such a load to an earlier net of its branch that reaches it
directly, behind buffers that restore its planned arrival, and lists the
loads for which no such net lies within 400 um. The paths that the capture
registers launch (IR to the table addresses, load/store outputs to the links)
have more than 4 ns to spare.

11 Timing budget
================

Table 13 gives the critical paths at the slow corner, with 5 % OCV and
0.25 ns uncertainty, against the 8.333 ns period. The estimate is the plan's.
The measured slack is the worst of each row on release 1.0's layout with
sign-off's parasitics (run r38, ``make worst-paths``). The last column gives
the same for the 135 MHz grade against its 7.407 ns period (run r38), whose
worst path has 0.261 ns.

.. table:: Table 13. Timing budget

   ====================================================  ==================================  ========  ========  ========
   Path                                                  Estimate (ns)                       Slack     Measured  135 MHz
   ====================================================  ==================================  ========  ========  ========
   Program SRAM to IR, data bank to LS register          6.93 + 0.1 wire + 0.35 scan setup   0.75      1.034     0.261
                                                         + 0.2 clock OCV, capture 0.25 late            1.003     0.350
   The same without the planned skew                                                         0.5       (above)
   Table SRAM to CW register                             5.57 + 0.5 wire + 0.35 + 0.2        1.46      2.321     1.362
   ALU loop                                              0.45 + 0.7 select + 2.2 add         3.9       0.717     0.780
                                                         + 0.4 result mux + 0.2 scan + 0.15
   CW to MAC operand register in a wing                  0.45 + 1.2 wire and fanout          5.4       1.218     2.003
                                                         + 0.7 select + 0.35
   Accumulator loop, 40 bits                             0.45 + 2.5 + 0.35                   4.8       1.594     1.096
   Freeze to every clock gate and SRAM enable            0.45 + 0.6 logic + 1.5 tree + 0.3   5.2       0.570     1.493
   Host input, 4.2 ns budget                             4.2 + 0.6                           3.3       2.125     1.476
   LS register to the run control (not in the plan)                                                    0.107     > 0.261
   Sample FIFO flag to the ALU result (not in the plan)                                                0.250     > 0.261
   ====================================================  ==================================  ========  ========  ========

In release 1.0 the SRAM rows are measured without useful skew, since the
capture registers are clocked 0.05 to 0.15 ns after the SRAM (Section 10). In
the 135 MHz grade the program SRAM and both banks are clocked 0.29 to 0.33 ns
ahead of their capture registers, and the tables 0.07 to 0.10 ns (run r38). The ALU loop and
the accumulator loop are one cycle by architecture, because the compiler's
schedule assumes that any ALU result reaches any linked unit on the next
cycle.

At 120 MHz two paths that the plan did not list set the clock. The worst runs
from the sample FIFO's read pointer through the empty flag, the freeze, the
next PC and the breakpoint compare to the run control's running flag (0.648
ns). The next are the CW and immediate registers into the ALU result
registers (0.744 ns), which the ALU loop's select and adder follow.

The 135 MHz grade is synthesized at its own period, and its layout repairs to
a 0.3 ns setup margin on parasitics extracted as sign-off extracts them. Its
freeze row is the worst path into the running flag (0.47 ns), and its CW and
immediate row is the immediate's link into ALU 1 from the link slack report
(0.53 ns). Both are from run r12's layout, which r13 rebuilt byte for byte,
with sign-off's parasitics. The SRAM read rows set the grade's clock, at
0.319 ns.

12 Test
=======

The design has full scan in eight chains. Seven are on core_clk and one on
ring_clk. No chain mixes clocks, and none ends on a synchronizer's first
stage. In functional use each scan_out follows the last flop of its chain,
so a chain that ends on a register without a reset leaves its scan_out
unknown after reset. Every scan flop is a reset type, and a register without
a reset has RESET_B tied high, so a flop counts as reset when no tie cell
holds its RESET_B, directly or through buffers. The layout setting
scan_end_on_reset makes the scan stitch end every chain on such a flop that
is not a spare, and the floorplan check then fails any other chain end. Every
configuration sets it. Where it is off, the check only notes the chain ends.
The layouts of releases 1.6 to 1.8 of the deep-memory derivative and ECO 3
were stitched with it off and ended chain 2 on the status sender's
payload[13] and chain 6 on a spare flip-flop (run r33). Every register group with an enable has a clock gate (sg13g2_slgcp_1
behind a wrapper), whose test enable is scan_en. Shift runs at 25 MHz. In
scan_mode the reset synchronizers are bypassed, so that the reset ports act
directly.

13 Throughput goal
==================

The sustained workload prints ``FIGURE macs_per_cycle X``, the number of
16 x 16 multiply-accumulates completed per core_clk cycle over its steady
window. The goal is 90 % of the peak, 0.9 N, which is 3.6 for four MACs.

14 Compact derivative
=====================

The compact derivative is the block for a chip floorplan with less room. It
has release 1.2's function (the frozen RTL with ECO 1's RTL patch, so the
saturation flags are in it), synthesized with release 1.0's settings and laid
out from scratch at 120 MHz in a smaller outline. The clocks, modes, port
budgets, pin edges and order, SRAMs, supplies, layers, insertion and skew
limits and every limit of sign-off are release 1.0's. The die area is at most
1,460,000 um2. The views are named ``ranohira_dsp_compact``.

14.1 Outline
------------

The outline is derived as in Section 9, at 70 % starting utilization, from
the patched RTL's synthesized netlist with every flip-flop counted at the scan
flip-flop's area. Table 14 gives the figures.

.. table:: Table 14. Outline of the compact derivative

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   Scan flip-flops                     3,377 (214,460 um2)
   Other cells                         23,172 (221,734 um2)
   Macros                              495,903 um2
   Core at 70 %                        1,331,568 um2
   Die at 1.4 : 1, 25 um margin        1425.39 x 1018.14 um
   Die on the site and row grid        1426.08 x 1020.60 um (1,455,457 um2)
   Core                                1375.20 x 967.68 um at (25.44, 26.46)
   Starting utilization                70.04 %
   ==================================  ==========================================

The die is 23.4 % smaller than release 1.0's 1,898,922 um2. The core keeps
release 1.0's margins of 25.44 um at the sides and 26.46 um at the top and
bottom.

14.2 Floorplan
--------------

The SRAMs keep release 1.0's arrangement and orientations. The kit's SRAM
has its supply pins upright on Metal4, and the grid picks them up with
horizontal Metal5 straps, so a quarter turn would leave the straps parallel
to the pins. The front-end column stands at the north centre and the data
banks on the south edge, with the 80 um gap between them. Table 15 gives the
column's height budget against release 1.0's, from the south edge of the core
upward.

.. table:: Table 15. Height budget of the core (um)

   =================================  ===========  ==========================
   Item                               Release 1.0  Compact derivative
   =================================  ===========  ==========================
   Data banks                         191.34       191.34
   Centre band under table B          303.84       235.80
   Table B                            118.78       118.78
   Channel C2                         92.90        62.66
   Table A                            118.78       118.78
   Channel C1                         92.90        47.54
   Program SRAM                       191.34       191.34
   Above the program SRAM             1.44         1.44
   Core height                        1111.32      967.68
   =================================  ===========  ==========================

Channel C1 holds the IR's capture registers in the rows under the program
SRAM's output pins, and carries the IR to the table addresses and the
immediate's loads, and the program SRAM's address and write data, all of
which leave at the column's ends. Channel C2 holds the table A half of the CW
under table A's output pins and carries its bits out to the wings and the
band. Each channel is covered by a soft placement blockage below the rows
within 20 um of its SRAM's pin edge (22.5 um of C1 and 37.7 um of C2), so
the placer keeps logic out and only the repair's buffers may stand there.
When the placer was free to fill them, the local wires of MAC and register
file logic met the CW bits at C2's mouths, and the global route ran 591
tracks over at 60 um and 1,209 at 90 um (run r18).

The centre band is 235.8 um tall, and 215.8 um inside the pin keep-outs of
table B and the banks, about 169,000 um2 across the column's width, which
holds about 101,000 um2 of cells at the outline's average density of about
0.6. Each wing is 290 um wide outside the keep-outs, against 392 um in
release 1.0. Placement runs at a target density of 0.62, above the start
density of 56.2 % of the free core, and the floorplan check's utilization
band is 68 to 80 %.

The stream FIFOs are held by their pins in inclusive placement regions. The
floorplan derives each region from the signal pins on its edge and the
FIFO's cells in the netlist. It spans the pins' 38 rows (y = 264.60 to
408.24 um), starts 10.08 um inside the core edge and reaches in far enough to
hold the FIFO's cells at a density of 0.6. The sample FIFO (175 cells,
10,950 um2) stands from x = 35.52 to 162.72 um by the west pins, and the
result FIFO (173 cells, 10,823 um2) from x = 1264.80 to 1390.56 um by the
east pins. No other cell may stand in a region, so the port buffers and the
FIFOs' read multiplexers, which lose the unit name in flat synthesis, are
placed around it. The floorplan check holds every cell of each region's
group inside its box. In run r19 the placer had put the result FIFO at the
band's west end, about 0.9 mm from the result pins. Table 16 gives the
result port's timing on the final layout before and after, with each
corner extracted as sign-off extracts it. Clock-to-output is the latest arrival at a
result_data pin after the core_clk edge at its port.

.. table:: Table 16. result_data before and after the regions

   ===============================  ==========  ==========  ===========
   Item                             Run r19     Run r21     Release 1.0
   ===============================  ==========  ==========  ===========
   Clock-to-output, slow            3.343 ns    2.318 ns    2.663 ns
   Clock-to-output, fast            1.296 ns    0.968 ns    1.106 ns
   Setup slack, slow                +2.662 ns   +3.916 ns   +3.531 ns
   Hold slack, fast                 +0.316 ns   +0.104 ns   +0.202 ns
   ===============================  ==========  ==========  ===========

core_clk enters at the south edge in the gap between the data banks, as in
release 1.0, and the tree's root buffer stands in the centre band below
table B. In run r21 the tree builder set the root among its first branches at
x = 243 um, west of table B, because the register file and the sample FIFO
drew the sinks' weight west, and the clock tree stage moved it into the band
above the clock pin. The move lengthens the root's wires to its western
branches, which is most of the skew of 0.53 ns at slow in Table 20. The supply grid keeps release 1.0's straps and pitches: TopMetal1
straps 2.2 um wide at a 50.4 um pitch, which are the block's supply pins,
Metal5 straps 1.4 um wide at 60.48 um over the core and 1.8 um wide at
30.24 um over the SRAMs. The drop grows with the square of the strap pitch
and with the power density, and the placement stage's estimate was 3.1 mV
(0.29 %) at 6.8 mW.

14.3 Units as placed
--------------------

Figure 2 shows the routed derivative of run r21, with the spare pool in
yellow green, and Table 17 gives each unit's cells and position. With the
stream FIFOs in their regions the register file takes the west wing and the
band's west part, MAC 0 the north-west corner and MACs 1 to 3 the east wing,
and the ALUs and the load/store unit stand in the band's centre. The host
loader lies along the south edge, and the ring node and run control in the
south-east corner, as in release 1.0. In run r19, before the regions, the
MACs stood in both wings, the register file in the band's east part and the
east wing, and the ALUs, streams and load/store unit at the band's west end.

.. figure:: images/unit_map_compact.png
   :width: 100 %

   Figure 2. Standard cells of the routed compact derivative by unit

.. table:: Table 17. Units of the compact derivative as placed

   ================  ======  =========  ==============  ===================
   Unit              Cells   Flops      Area (um2)      Centroid (um)
   ================  ======  =========  ==============  ===================
   MAC0              2,960   317        45,650          (209, 828)
   MAC1              3,006   317        46,057          (1232, 824)
   MAC2              2,943   317        45,503          (1257, 331)
   MAC3              2,958   317        45,589          (1239, 629)
   Register file     6,930   1,152      130,363         (253, 398)
   ALUs              2,899   64         31,953          (832, 258)
   Load/store        603     66         9,616           (876, 306)
   Front end and CW  545     243        18,520          (809, 465)
   Streams           724     338        25,461          (855, 334)
   Host loader       181     60         5,004           (783, 205)
   Ring node         226     114        8,413           (1296, 62)
   Run control       128     72         5,135           (1238, 133)
   ================  ======  =========  ==============  ===================

14.4 Results
------------

The derivative was first signed off in run r19 (release 1.3) with release
1.0's limits and its own die area goal, and again in run r21 with its stream
FIFOs by their pins and the spare pool (Table 20). In run r21 setup at slow
is +0.250 ns and hold at fast +0.119 ns, with sign-off's parasitics.
core_clk's insertion delay is 1.389 to 1.921 ns at slow and 0.582 to 0.910
ns at fast, a skew of 0.531 ns and 0.329 ns, within the 0.6 ns limit, and the
minimum link slack is +0.249 ns over the 152 links, from the sample FIFO's
read pointer to a register file entry. result_data now leaves 2.318 ns after
the clock edge at slow, 0.35 ns earlier than in release 1.0 (Table 16). The
final utilization is 74.5 %, and the workload takes 13.90 mW at the typical
corner.

The constraints are release 1.0's, unchanged. Their port budgets count from
the tree's mean arrival at the port registers, which sign-off's clocks check
found within 0.059 ns of one another, and the floorplan check holds every pin
to its edge and to the netlist's order along it, in the new outline.

14.5 Spare cell pool
--------------------

The derivative carries a pool of spare cells, so that a later change of
function can be made in the metal layers alone, with no new base layers. The
pool is 30 clusters on a regular grid over the standard-cell area, each with
the gates that small changes need, two scan flip-flops, an antenna diode and
the tie cells that hold the gates' inputs. Table 18 gives a cluster's cells.

.. table:: Table 18. Cells of a spare cluster

   ====================  =====  ========================================================
   Cell                  Count  Use
   ====================  =====  ========================================================
   sg13g2_inv_1          2      inversion, and a NAND2 or NOR2 made AND2 or OR2
   sg13g2_nand2_1        2      two-input gates
   sg13g2_nor2_1         2      two-input gates
   sg13g2_and2_1         2      enables and qualifiers, such as a change at run control
   sg13g2_or2_1          1      two-input gates
   sg13g2_a21oi_1        1      AND-OR terms
   sg13g2_o21ai_1        1      OR-AND terms
   sg13g2_mux2_1         1      selects and hold loops
   sg13g2_xor2_1         1      compares and parity
   sg13g2_sdfrbpq_1      2      state, on the free-running core_clk tree and a scan chain
   sg13g2_antennanp      1      an antenna fault mended by a metal change
   sg13g2_tielo          4      hold the inputs low, at most 8 each
   ====================  =====  ========================================================

A cluster lies in two rows, 39.36 x 7.56 um. The lower row holds, from
west to east, a tie cell, a flip-flop, the AND2 and OR2 gates, a second tie
cell, the NAND2 gates and the inverters. The upper row holds a tie cell, a
flip-flop, the NOR2 gates and the AOI21, a tie cell, the OAI21, MUX2 and XOR2,
and the diode. Each tie cell holds the inputs of the cells after it in its
row, up to the next tie cell, which is at most 8 inputs, the kit's fanout
limit. Two AND2 gates stand in each cluster, because a coming change needs
four AND2 near run control's registers.

The 30 clusters hold 450 gates and flip-flops, 1.7 % of the 26,549
synthesized cells, which is within the 1 to 2 % that covers a few small
changes in every region of the die. With the tie cells and diodes the pool
has 600 cells and 8,383 um2, 0.63 % of the core.

Placement
~~~~~~~~~

The placement stage adds the pool after global placement and before the scan
chains are stitched. The grid has 8 columns and 6 rows over the core, at a
pitch of 171.90 x 161.28 um, and a cluster is centred on each grid cell's
middle, on the site and row grid. A cluster that would touch a macro, its
halo or pin keep-out, a hard or soft placement blockage, or the two capture
rows that the placement stage gives each SRAM beside its pin keep-out, is left
out, not moved, so the clusters keep the grid's pitch. 18 of the 48 grid
points fall on the SRAMs, their keep-outs and the channels, and the other 30
get a cluster: 22 in the wings and 8 in the centre band under table B.

Every gate, tie cell and diode of the pool and every tie net is dont_touch,
so that repair neither sizes, buffers nor removes them, and every cell of the
pool is FIXED, so that legalization, repair and fill place around it. The
flip-flops are FIXED but not dont_touch, because the clock tree builder stops
on a dont_touch sink. Their clock pin is on the core_clk port's net before the
tree is built, so they join the free-running tree, and their reset is the core
reset of run control's registers. Their data input is tied low, and the scan
stitching puts them in the chains by place like every other flip-flop, so the
scan flush shifts through them. The equivalence proof of the layout's netlist
leaves the free spare cells out and holds the scan data pins that a spare
flip-flop drove low, which it holds from reset in the functional mode.

The floorplan check derives the planned clusters from the layout's rows,
macros and blockages and the settings, and fails on a missing, added, moved,
turned or changed cell of the pool, a cell that is not FIXED, or a spare
flip-flop whose clock does not trace to core_clk or whose reset is not the
core reset.

Results
~~~~~~~

Table 19 gives the pool's figures in the routed layout of run r21.

.. table:: Table 19. Spare cell pool of the routed derivative

   ================================================  ==========================
   Item                                              Value
   ================================================  ==========================
   Clusters                                          30 of 48 grid points
   Spare gates and flip-flops                        450 (60 flip-flops)
   Cells of the pool, with tie cells and diodes      600, 8,383 um2
   Largest distance from a logic cell to a cluster   443 um
   The same outside the areas kept free of spares    322 um
   Median distance                                   82 um
   ================================================  ==========================

Distances run from a cell's centre to the nearest cluster's centre, along x
plus y. The largest is at a tie cell among the program SRAM's capture
registers in channel C1, where no cluster may stand. Outside the channels and
capture rows it is in the gap between the data banks.

Table 20 gives the derivative's sign-off figures of run r21, with the stream
FIFOs' regions and the pool, against run r19's without either. Both layouts
come from the same netlist, outline, pins, macro places, channels and supply
grid. A sign-off of the pool alone, without the regions, gave setup +0.511
ns, hold +0.116 ns, skew 0.283 ns and 13.73 mW (run r21, its record).

.. table:: Table 20. The compact derivative before and after the pool

   ================================  ======================  ========================================
   Item                              Run r19                 Run r21, regions and pool
   ================================  ======================  ========================================
   core_clk setup, slow              +0.412 ns               +0.250 ns
   Hold, fast                        +0.112 ns               +0.119 ns
   Shift mode setup, slow            +15.33 ns               +15.03 ns
   core_clk insertion, slow          1.212 to 1.429 ns       1.389 to 1.921 ns
   core_clk insertion, fast          0.535 to 0.638 ns       0.582 to 0.910 ns
   core_clk skew, slow and fast      0.217 and 0.104 ns      0.531 and 0.329 ns
   Link slack, minimum               +0.585 ns               +0.249 ns
   Static IR drop                    0.05 % (0.58 mV)        0.04 % (0.49 mV)
   Power on the workload, typical    12.93 mW                13.90 mW
   Placed cells                      31,580                  32,532, or 31,932 without the pool
   Starting utilization              70.04 %                 70.67 %, or 70.04 % without the pool
   Final utilization                 73.5 %                  74.5 %, or 73.9 % without the pool
   ================================  ======================  ========================================

The pool adds about 0.8 mW on the workload. The spare flip-flops take 0.31 mW
of it, because they sit on the free-running clock with no clock gate. The
rest lies in the clock tree and the changed placement. The skew and the
lower setup slack come from the clock root's move into the centre band
(Section 14.2); the worst setup path runs from the sample FIFO's read pointer
into the register file, which the placer put in the west wing.

14.6 ECO 2
----------

Releases 1.4 to 1.8 made this change in the metal layers alone, as below.
With the core reset of the ring node's command sender the derivative was laid
out again, and on that layout the mapping found no two spare cells that give
keep from the nets that it may route again (run r38). ECO 2 is now laid out
anew from its RTL with the derivative's settings, outline and pins, and its
mapping scripts run at commit ec2ad4e.

ECO 2 makes a resume that restarts a halted core clear the saturation flags
(interface specification, Section 4), in the metal layers alone, on the
derivative's routed layout of run r21. The flags' next state in the layout is
D_old = mac_saturated | (saturated & !start_taken), whatever form synthesis
gave each bit. The ECO takes D_new = D_old & keep for each flag, with
keep = running | !flags_clear, where flags_clear = start_taken | resume_taken
is the clear of the stop flags. A start already clears the flags in D_old,
and no readout loads while the core is halted, so D_new differs from D_old
only in the cycle of a resume taken while halted.

The mapping script finds every net by its function, not by name. It
evaluates the nets of run control's cone on all states of the command,
loader and run registers, and it knows a spare as a FIXED logic cell whose
inputs are tied and whose output drives nothing, its kind by the library's
function. A net whose wiring reaches Metal4 or above may not be routed again,
so a literal on such a net is taken from a net of equal function on the
allowed layers, and a spare whose pins lie under such wiring is not used.
Each flag gate is the free spare of a fitting kind with the shortest route
round the SRAMs to its register and the gate ahead of it.

The masks that may change were fixed before the run: Metal1 to Metal3 with
Via1 and Via2. The layout stage reads the derivative's final DEF into a
scratch session, applies the mapping, holds every other net's wiring as
special wiring, and routes the changed nets on Metal2 and Metal3, reaching
the pins through Via1. A net whose Metal1 or Metal2 wiring covers a pin that
the change connects is routed again with it, which only nets on the allowed
layers may be. An antenna fault is mended by a layer jump within Metal2 and
Metal3, or else by the nearest free diode of the pool. A splice script puts
the routed nets into the final DEF, and the start database takes the same
edits and wiring. No cell is added, removed, moved or resized, fill included.
Table 21 gives the spares that run r22 used.

.. table:: Table 21. Spare cells used by ECO 2 in run r22

   ===========  ===================  ==============  ===============
   Role         Spare                Cell            Distance (um)
   ===========  ===================  ==============  ===============
   Keep input   spare_r0c7_and2_2    sg13g2_and2_1   150
   Keep         spare_r0c7_a21oi_1   sg13g2_a21oi_1  160
   Flag 0       spare_r2c6_and2_2    sg13g2_and2_1   100
   Flag 1       spare_r4c6_mux2_1    sg13g2_mux2_1   10
   Flag 2       spare_r1c7_and2_1    sg13g2_and2_1   120
   Flag 3       spare_r2c7_and2_1    sg13g2_and2_1   190
   ===========  ===================  ==============  ===============

The distance runs round the macros from a spare to the farthest cell of the
start layout that it joins. A MUX2 with its other data input held low by the
tie cell serves as an AND2. Two cells make keep, because the nets that carry
flags_clear and running reach Metal4 and Metal5. The search built it as an
AOI21 of a command decode net (_00810_) and an AND2 of !running (_03926_)
with a run control net (_23328_), chosen among 18 circuits of two spares that
give keep on every state, and the equivalence proof confirms the result. Of
the 390 free gates, 128 lay under wiring that may not be routed again and
were not used.


15 Low-power revision
=====================

The low-power revision, ``ranohira_dsp_low_power``, is release 1.0's block
laid out anew for less power: the same function at the ports (the frozen RTL,
without the saturation flags), the same outline of 1631.04 x 1164.24 um, the
same pins, SRAM places and supply grid, and views under the name
``ranohira_dsp``, so that a chip can take it in place of release 1.0 with its
floorplan, netlist and pin places unchanged. Its limits are release 1.0's with
two goals on the workload run at the typical corner, over the whole run of
18,400 to 18,800 ns: at most 11.9 mW and 221.6 nJ, 10 % under release 1.0's
13.23 mW and 246.2 nJ (run r08). ``make DERIVATIVE=low_power`` builds it in
build/low_power from the RTL with ``eco/low_power_rtl.patch`` and the settings
``flow/derivative_low_power.tcl``.

15.1 Where the power goes
-------------------------

Release 1.0 already gates every front-end and execute register group on
advance, the loader's word register on host_ready and the SRAMs on advance.
Table 22 breaks its 13.23 mW down by group, from the instance table of its
sign-off power run and a walk of the clock network in the layout (``make
power-tables``, run r25). The whole-run figure hides where each group spends
it. The workload run is about 20 % kernel and 80 % host load, ring traffic,
resets and idle tail, and in the 80 % the core is halted.

.. table:: Table 22. Release 1.0's workload power by group

   ==============================  ======  ==========  =====================================================
   Group                           Cells   Power (mW)  What drives it outside the kernel
   ==============================  ======  ==========  =====================================================
   SRAMs                           5       5.100       data and mask inputs of the three 64-bit SRAMs follow
                                                       the loader's word register, which follows the idle
                                                       host bus
   Clock tree above the gates      98      1.169       every edge, whatever the gates below pass
   Clock gates                     105     0.229       every edge at each gate's clock pin
   Clock branches below the gates  631     0.827       only while the gate is open
   Flip-flops                      3,365   3.631       the sample and host word registers take the idle
                                                       buses' data on most edges (0.34 and 0.22 mW), and the
                                                       sample entries' data pins follow the sample word
   Repair and port buffers         5,660   1.199       mostly the buffers of the loader's word bus to the
                                                       SRAMs
   Logic                           21,270  1.071       the kernel's datapath
   ==============================  ======  ==========  =====================================================

15.2 Measures
-------------

Three RTL changes and two clock tree settings were taken for power, each from
a line of Table 22, and three more layout settings keep the layout within its
limits. Table 23 gives the estimate made from release 1.0's tables beside the
saving measured in run r25.

The RTL changes are a patch that make applies to a copy of the frozen RTL:

- A clock gate, u_pipeline_gate, above the front end and the execute stage,
  enabled by running | start_taken, with scan_en as its test enable. Every
  clock gate below it opens only while the core runs or in the cycle of a
  taken start (advance implies running, and the PC also loads on start), so
  it changes no register. Run control gives its run state as a port.
- The sample FIFO's word register is gated by sample_valid & sample_ready in
  place of sample_ready. It is read only when word_valid follows it, so it
  now holds between offered samples where release 1.0 takes the idle bus.
- The host loader's word register is gated by host_valid & host_ready in
  place of host_ready. It is read by the header and data decode only when
  word_valid follows it, and by the SRAMs only under a write strobe, which
  needs word_valid.

The layout changes are settings of the revision alone:

- The core_clk root, a 16x buffer, is set in the centre band above the clock
  pin before the tree is built, and kept as the tree's first cell. The tree
  builder balances every branch from there. In run r25 it stands at (805.0,
  370.4) um.
- The pipeline gate is set at the centre of the 83 gates it drives before
  the tree is built.
- The SRAM clock pins are balanced by the tree builder on the free-running
  tree. Release 1.0 hangs each SRAM on the branch of its capture registers,
  which now stand behind the pipeline gate, and an SRAM must see every edge
  while the core is halted for the host's writes.
- The outline is release 1.0's die, given as a kept outline as for the
  grade, since the revision's netlist at 53 % gives a die 8,400 um2 larger.
- Channels C1 and C2 get the compact derivative's soft blockages below their
  capture rows. Without them the placer put logic up to channel C2's east
  mouth, which ran at 127 % of the routing capacity at global route, and
  clock branches detoured round it (run r25). The blockages guide placement
  alone and are not in the abstract.

Two further measures were tried and not kept: a tree of buffers up to 8x in
place of 16x saved 0.13 mW for 0.27 ns of setup and 0.19 ns of skew, and
smaller cells on paths with more than 0.2 ns of setup slack left 1x cells on
100 fF loads and sign-off setup at +0.155 ns (run r25).

.. table:: Table 23. Measures, estimated and measured

   =================================  ==================================  =============  =============
   Measure                            Line of Table 22                    Estimate (mW)  Measured (mW)
   =================================  ==================================  =============  =============
   Pipeline gate                      tree above the gates, clock gates   0.3 to 0.4     0.64, with
                                                                                         the tree
                                                                                         settings
   Sample word register               flip-flops                          0.5 to 0.6     0.57
   Host word register                 SRAMs, flip-flops, repair buffers   0.9 to 1.3     1.06
   Sum                                                                    1.7 to 2.3     2.27
   Signed-off layout                                                                     2.32
   =================================  ==================================  =============  =============

The estimates sum to more than the goal's 1.32 mW. The first layout, with
the pipeline gate and the sample word register, took 12.02 mW, 1.21 mW under
release 1.0, of which the sample FIFO's cells give 0.57 mW and the clock
network most of the rest. The host word register then took 1.06 mW more
(run r25). Most of the saving falls outside the kernel: the kernel window
alone takes 51.5 mW against release 1.0's 52.4 mW, an estimate of the
project's own (run r25).

15.3 Results
------------

The revision was signed off with ``--record`` in run r25 at commit 20459e2.
Table 24 sets it against release 1.0. Power on the workload is 10.91 mW and
203.1 nJ, 17.5 % under release 1.0 and inside both goals of 11.9 mW and
221.6 nJ, over the whole run of 18,613.7 ns. Setup at slow is +0.450 ns, hold
at fast +0.118 ns, and every link's forwarding slack at least +0.666 ns.
core_clk reaches its sinks in 1.676 to 2.095 ns at slow, a skew of 0.419 ns
within the 0.6 ns limit. The SRAM clock pins are the earliest sinks, with
their capture registers 0.01 to 0.35 ns after them at slow, which the read
paths take as extra time.

.. table:: Table 24. Release 1.0 and the low-power revision

   =========================================  ==================  ==================
   Figure                                     Release 1.0         Revision
   =========================================  ==================  ==================
   Workload power, typical (mW)               13.23               10.91
   Workload energy (nJ)                       246.2               203.1
   Setup, slow (ns)                           +0.649              +0.450
   Hold, fast (ns)                            +0.124              +0.118
   core_clk insertion, slow (ns)              1.380 to 1.602      1.676 to 2.095
   core_clk skew, every sink, slow (ns)       0.222               0.419
   Link slack minimum (ns)                    +0.756              +0.666
   Static IR drop (mV)                        0.50                0.49
   Placed cells, without fill                 31,129              31,522
   =========================================  ==================  ==================


16 Deep-memory derivative
=========================

The deep-memory derivative, ``ranohira_dsp_deep``, is the block for kernels
and data sets that outgrow release 1.0's memories. It has ECO 2's function,
which is release 1.0's with ECO 1's saturation flags and ECO 2's clear on
restart, with a program SRAM of 1024 x 64 and two data banks of 1024 x 32 in
place of the 512-word ones, and with the low-power revision's three clock
gates (Section 15.2), which change no function. The tables keep their
256 x 64 SRAMs. The block is laid out from scratch at 120 MHz with release
1.0's clocks, modes, ports and port budgets, and its views are named
``ranohira_dsp_deep``. ``make DERIVATIVE=deep`` builds it in build/deep from
the RTL with the patches of ECO 1, ECO 2 and the derivative. Table 25 lists
its memories.

.. table:: Table 25. Memories of the deep-memory derivative

   ==============  ================================  =================
   Role            Macro                             Size (um)
   ==============  ================================  =================
   Program         RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46
   Table A         RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78
   Table B         RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78
   Data bank 0     RM_IHPSG13_1P_1024x32_c2_bm_bist  416.64 x 336.46
   Data bank 1     RM_IHPSG13_1P_1024x32_c2_bm_bist  416.64 x 336.46
   ==============  ================================  =================

16.1 Function
-------------

Sections 3 to 8 and the interface specification hold for the derivative
with the wider addresses of Table 26. Nothing else changes at the ports, and
the pipeline, the control word, the link table, the latencies, the status
word and the commands are ECO 2's.

.. table:: Table 26. Addresses of release 1.0 and the deep-memory derivative

   ==================================  ===============================  ===============================
   Item                                Release 1.0                      Deep-memory derivative
   ==================================  ===============================  ===============================
   PC                                  9 bits, 512 instructions         10 bits, 1024 instructions
   JUMP and branch target              imm[8:0]                         imm[9:0]
   JUMPR target                        operand[8:0]                     operand[9:0]
   START_ADDR, BREAK0, BREAK1 address  ring register bits 8:0           ring register bits 9:0
   Breakpoint compare                  9 bits                           10 bits
   Load/store address                  low 9 bits of the source         low 10 bits of the source
   Words in each data bank             512                              1024
   Host word index                     header bits 28:19, 10 bits       header bit 7 above bits 28:19,
                                                                        11 bits
   Index wrap                          1024                             2048
   Program entry and half              index[9:1], index[0]             index[10:1], index[0]
   Table entry and half                index[8:1], index[0]             index[8:1], index[0]
   Bank word                           index[8:0]                       index[9:0]
   ==================================  ===============================  ===============================

The PC increments by one without a taken branch and wraps from 1023 to 0. A
target of 512 or more loads the PC with it, in the upper half of the program
SRAM, where release 1.0 takes the same immediate to the target less 512. The
immediate's bits 31:10 and the operand's bits 31:10 are ignored, so JUMPR to
an operand of 1024 + k loads k. A start loads the PC with START_ADDR's bits
9:0, so a start address of 512 or more runs from the upper half. A breakpoint
compares all 10 bits, so one at 512 + k fires when the PC is loaded with
512 + k and never at k, and one at 0 fires at the wrap from 1023. The ring
registers keep release 1.0's rule for unused bits. START_ADDR reads bits
15:10 as 0, and BREAK0 and BREAK1 keep their enable in bit 15 and read bits
14:10 as 0, whatever was written there.

A load or store takes the low 10 bits of its address source. Addresses 512
to 1023 reach words of their own, which release 1.0 does not have. Bits 31:10
are ignored, so address 1024 + k reaches word k, and an address of -1 reaches
word 1023.

The host header carries index bit 10 in bit 7, which release 1.0 ignores,
above index bits 9:0 in bits 28:19. Bits 6:0 stay ignored, and the memory in
bits 31:29 and the count in bits 18:8 are as before, so a transfer holds 0 to
2047 data words. The 11-bit index increments after every data word and wraps
from 2047 to 0, whatever the memory. Table 27 gives the word that an index
writes and where a transfer wraps in each memory.

.. table:: Table 27. Host index of the deep-memory derivative

   ==============  ==============================  ===========================================
   Memory          Word written                    Wrap
   ==============  ==============================  ===========================================
   Program         entry index[10:1], bits 31:0    every 2048 words, from entry 1023's bits
                   for an even index and 63:32     63:32 to entry 0's bits 31:0, so that the
                   for an odd one                  index reaches every word
   Table A, B      entry index[8:1], as in         every 512 words, since index bits 10:9 are
                   release 1.0                     ignored
   Bank 0, 1       word index[9:0]                 every 1024 words, since index bit 10 is
                                                   ignored
   Codes 5 to 7    none, the words are dropped
   ==============  ==============================  ===========================================

Since a count holds at most 2047 words, a load of the whole program SRAM
takes two headers. A transfer of more than 1024 words into a bank writes its
first words again after the wrap, and the later word stays. A core reset in a
transfer leaves every SRAM undefined as in Section 8, and the loader closed.

A header whose bits 7:0 are zero writes the same words as on release 1.0
wherever its transfer stays within release 1.0's depths: program indices 0
to 1023, table indices 0 to 511 and bank indices 0 to 511, without a wrap.
Release 1.0's load images, written with those bits zero, therefore load
unchanged. A program or bank header with bit 7 set writes other words than
on release 1.0, which ignores the bit, and so does a transfer that runs past
release 1.0's depths. A program transfer past index 1023 goes on at entry 512, where
release 1.0 wraps to entry 0, and a bank transfer past word 511, or from a
bank index of 512 or more, writes words 512 to 1023, where release 1.0 wraps
to word 0.

The bench runs ECO 2's cases on the derivative, and its model runs them at
both depths. A case whose outcome rests on release 1.0's depths is built
again for the derivative, and Table 28 lists these cases.

.. table:: Table 28. Cases of ECO 2 built again for the derivative

   ====================  ================================================================
   Case                  Reason
   ====================  ================================================================
   random_1              loads and stores at addresses with bit 9 set, which release 1.0
                         folds onto words 0 to 511
   random_2 to random_4  branch targets with bit 9 set, and loads and stores at addresses
                         with bit 9 set
   hostmem               a program across the PC's wrap at 512, loaded across the index
                         wrap at 1024, bank words at indices of 512 and more, and loads
                         from negative addresses, all folded at 512 words
   workload              a prologue at 505 to 511 that runs on into address 0 by the PC's
                         wrap at 512, and loads from a negative pointer folded at 512 words
   ====================  ================================================================

Each copy keeps its case's intent at the new depths. The random
cases take all 1024 words of both banks and targets with random bits above
bit 9, and random_4 runs across the wrap from 1023. The host memory case runs
across the wrap from 1023, loads across the index wrap at 2048 and into bank
indices with bit 10 set. The workload runs its loop at 720, in the upper
half, with the same throughput.

16.2 SRAM read budget and clock lead
------------------------------------

The 1024-word SRAMs are slower to read than release 1.0's. Table 29 gives
their clock to output at slow from the kit's Liberty tables, at the planned
clock slew of 0.19 ns and a load of 10 fF (one register input within 100 um),
and the read paths by the budget rule of Section 11 (1.05 x clock to output +
0.1 ns wire + 0.35 ns scan setup + 0.2 ns clock OCV, against 8.083 ns, the
period less the setup uncertainty).

.. table:: Table 29. SRAM read paths at slow

   ======================  ==============  ===========  ============  ============  ============
   Path                    Clock to        Budget rule  Lead 0.30 ns  Lead 0.40 ns  Release 1.0
                           output (ns)     (ns)         (ns)          (ns)          (ns)
   ======================  ==============  ===========  ============  ============  ============
   Program SRAM to IR      7.364           -0.299       +0.001        +0.101        +0.572
   Data bank to LS output  7.338           -0.272       +0.028        +0.128        +0.609
   ======================  ==============  ===========  ============  ============  ============

The last column is the same rule for release 1.0's 512-word SRAMs (6.496
and 6.461 ns). The 1024-word SRAMs are 0.87 ns slower, 0.91 ns after the
derating. Release 1.0 measured +0.970 ns on these paths with its capture
registers clocked 0 to 0.1 ns after the SRAM (Table 13), which leaves
about +0.01 ns for the derivative without a lead. The 135 MHz grade is the
nearest measured case: its period is 0.93 ns shorter, and with a 0.32 ns
lead it measured +0.319 ns.

The program SRAM and both banks are therefore clocked 0.30 to 0.40 ns ahead
of their capture registers. The SRAMs must see every edge while the core is
halted, since the host loader writes them then, so they stay on the
free-running tree above the pipeline gate, while their capture registers
(IR and the load/store output registers) stand behind the pipeline gate and
the front-end or execute gate. Each SRAM clock pin hangs on the clock net
that feeds the pipeline gate, or the first net above it with fewer than 8
loads, through a chain of up to three buffers or delay cells placed by its
capture registers. The layout stage picks the chain that brings every
capture register 0.30 to 0.40 ns after the SRAM at slow, with a margin of
0.015 ns, and reports it (``3_cts_sram_clocks.txt``). The tables keep
release 1.0's margin of more than 1.4 ns and are balanced with every other
sink.

The split between the SRAM's branch and its registers' branch starts at that
net, so about 1.2 to 1.5 ns of each branch is not common. At 5 % OCV that
costs about 0.1 ns more than release 1.0's branches, which split at the
capture gate. The measured estimate is then +0.2 to +0.3 ns, and the budget
rule, which counts 0.2 ns of clock OCV, gives +0.00 to +0.13 ns.

The lead counts in the skew over every sink. The SRAM clock pins are the
earliest sinks and the capture registers, two gates down, are among the
latest, so the skew is about the lead plus the spread of the gated sinks
above the capture registers, which the 135 MHz grade measured at about
0.17 ns (0.485 ns with a 0.32 ns lead). The estimate is 0.5 to 0.57 ns
against the limit of 0.6 ns. Paths into the SRAMs (address, data and write
enable from the PC, the load/store unit and the host loader) lose the lead
at setup and gain it at hold; they kept more than 1 ns of setup slack in
release 1.0.

16.3 Outline
------------

The outline is derived as in Section 9, at 53 % starting utilization and
1.4 : 1, from the derivative's own synthesized netlist with every flip-flop
counted at the scan flip-flop's area. The spare pool is added at placement
and is not counted. Table 30 gives the figures.

.. table:: Table 30. Outline of the deep-memory derivative

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   Scan flip-flops                     3,388 (215,153 um2)
   Other cells                         23,198 (222,694 um2)
   Macros                              730,673 um2
   Core at 53 %                        2,204,755 um2
   Die at 1.4 : 1, 25 um margin        1816.92 x 1297.80 um
   Die on the site and row grid        1817.76 x 1300.32 um (2,363,670 um2)
   Core                                1766.88 x 1247.40 um at (25.44, 26.46)
   Starting utilization                53.02 %
   ==================================  ==========================================

The die is 24.5 % larger than release 1.0's 1,898,922 um2 and inside the
specification's goal of 2,390,000 um2. The standard cells take 437,847 um2,
about as much as release 1.0's 437,600 um2.

16.4 Floorplan
--------------

The SRAMs keep release 1.0's arrangement and orientations for the reasons of
Section 14.2: the front-end column at the north centre, the data banks on the
south edge either side of the 80 um gap for core_clk and core_rst_n, all
with their pin edges facing the centre band. The program SRAM and the banks
are 145.12 um taller than release 1.0's, and the core is 136.08 um taller,
so with release 1.0's 92.90 um channels the band under table B would shrink
to 148.8 um. Table 31 gives the height budget.

.. table:: Table 31. Height budget of the core (um)

   =================================  ===========  ==========================
   Item                               Release 1.0  Deep-memory derivative
   =================================  ===========  ==========================
   Data banks                         191.34       336.46
   Centre band under table B          303.84       222.98
   Table B                            118.78       118.78
   Channel C2                         92.90        62.66
   Table A                            118.78       118.78
   Channel C1                         92.90        47.54
   Program SRAM                       191.34       336.46
   Above the program SRAM             1.44         0.74
   Core height                        1111.32      1247.40
   =================================  ===========  ==========================

The band holds table B's capture rows, the register file, the load/store
unit over the banks' pin edges, the clock root and the pipeline gate, and in
release 1.0 it also held the ALUs, the front end's logic and the streams,
86,068 um2 of cells in all. Its 202.98 um inside the pin keep-outs of table
B and the banks span 159,000 um2 across the column's width, which holds
about 80,000 um2 at the placement density of 0.5. The channels therefore
take the compact derivative's widths of 47.54 and 62.66 um on the row grid,
with its soft blockages below the capture rows, which keep the channels for
routes and repair buffers (Section 14.2). Channel C1 still carries the IR's
capture rows, the IR to the table addresses and the program SRAM's address
and write data out of the column's ends, and C2 the table A half of the CW
out to the wings.

The wings are 491 um wide, 99 um more than release 1.0's, and hold the four
MACs, two a side, where the MAC fields leave C2, and whatever of the ALUs and
the front end the band does not take. The stream FIFOs are held by their pins
in inclusive regions as in the compact derivative, since the wider die puts
the band's ends 0.5 mm from the east and west pins. The supply grid keeps
release 1.0's straps and pitches.

16.5 Clock tree as built
------------------------

core_clk enters at the south-centre gap between the banks. The clock tree
stage sets the root buffer (sg13g2_buf_16) in the band at (899.5, 472.5) um
and the pipeline gate at the centre of the 83 gates it drives, (926.9,
570.8) um, before the tree is built, as in the low-power revision
(Section 15.2). The plan of Section 16.2 then met three effects that the
first layouts of run r27 showed, and the stages handle each:

- Left where the tree builder put them, IR's registers came 0.30 ns before
  the tree's latest flip-flop, so a 0.34 ns lead gave a skew of 0.639 ns.
  The clock tree stage delays the leaf nets of each planned SRAM's capture
  registers, where needed, until they arrive within 0.08 ns of the latest
  flip-flop at slow (``3_cts_capture_clocks.txt``).
- The tree is built and the SRAM branches chosen on placement parasitics,
  while sign-off extracts with 12 % more capacitance at slow. On sign-off's
  parasitics the sinks came 0.28 ns later on average, the gated sinks up to
  0.36 ns, and the delay-cell branches of the banks hardly at all, so a bank
  came 0.63 ns ahead of its registers. The ECO stage therefore extracts as
  sign-off does and chooses the cells of each SRAM branch again there, for
  a lead of 0.30 to 0.45 ns, and grows a branch by a cell where it is too
  short (``6_eco_sram_clocks.txt``). Bank 1's registers spread over 0.09 ns
  on those parasitics, which is why the window is wider than the clock tree
  stage's 0.30 to 0.40 ns.
- A new first cell in a branch routed the root net again, which moved every
  SRAM by 0.15 to 0.19 ns. The ECO stage keeps each branch's first cell.

Table 32 gives the SRAM branches of the signed-off layout.

.. table:: Table 32. SRAM clock branches at slow (ns)

   ======================  ====================================================  ==============  ==============
   SRAM                    Cells from the root net                               Lead, clock     Lead, final
                                                                                 tree stage      layout
   ======================  ====================================================  ==============  ==============
   Program                 dlygate4sd3, dlygate4sd2, dlygate4sd2                 0.352 to 0.360  0.346 to 0.353
   Data bank 0             buf_2, dlygate4sd3, dlygate4sd3, buf_8                0.348 to 0.351  0.311 to 0.322
   Data bank 1             buf_1, dlygate4sd3, dlygate4sd3, dlygate4sd2          0.305 to 0.393  0.329 to 0.419
   ======================  ====================================================  ==============  ==============

16.6 Spare cell pool
--------------------

The derivative carries the compact derivative's spare clusters (Table 18) on
a grid of 9 columns and 6 rows, one every 196 x 208 um, where the grid point
falls on free rows: 31 clusters, 465 gates and flip-flops, 1.75 % of the
26,591 synthesized cells, and 620 cells of 8,662 um2 with the tie cells and
diodes. The outline is derived without them. Each cluster row ends in its
flip-flop, so that the flip-flop's clock, reset and scan nets stay clear of
the gates.

In the compact derivative the router ran other nets' Metal2 over free spare
pins, and 128 of 390 free gates lay under nets that reach beyond Metal3,
which a metal-only change may not route again. Here the placement stage puts
a Metal2 obstruction over each row's run of gates, open 0.6 um round every
pin of a tie net, and a Via3 obstruction over the same run, so that no other
net reaches the gates' pins on Metal1 or Metal2 and the tie nets stay on
Metal2 and Metal3. The obstructions are not drawn in the GDS, and a
metal-only change deletes those over the spares it uses before it routes.
``make DERIVATIVE=deep spare-reach`` counts the free spares with a pin under
wiring that reaches beyond Metal3 (within 0.3 um, as ECO 2's mapping counts
them). Without the obstructions it found 85 of 403. The same target lists
each spare flip-flop as usable when its data and Q pins are clear and its
tie and scan-out nets stay on Metal1 to Metal3, and each diode when it is
free and its pin clear. On the released layout 10 of the 62 flip-flops are
usable, since each of the others has a pin within 0.3 um of a net that
reaches Metal4, most often its own scan-in or scan-out net,
and all 31 diodes (run r30).

16.7 Results
------------

The derivative gave SIGNOFF PASS from a clean checkout of commit 8ba8c59
(run r27), with every own check passing. Table 33 gives its figures beside
release 1.0's, and Table 34 the rows of the timing budget that the 1024-word
SRAMs change, with sign-off's parasitics (``make worst-paths``).

.. table:: Table 33. Results of the deep-memory derivative

   =====================================  ====================  ====================
   Figure                                 Release 1.0           Deep-memory
                                                                derivative
   =====================================  ====================  ====================
   Setup slack, slow                      +0.649 ns             +0.155 ns
   Hold slack, fast                       +0.124 ns             +0.071 ns
   core_clk insertion, slow               1.380 to 1.602 ns     1.801 to 2.325 ns
   core_clk skew over every sink, slow    0.222 ns              0.524 ns
   Link slack, minimum                    +0.756 ns             +0.320 ns
   Die                                    1,898,922 um2         2,363,670 um2
   Standard-cell area (sign-off)          479,025 um2           502,545 um2
   Final utilization                      55.5 %                56.0 %
   Static IR drop                         0.04 %                0.04 % (0.47 mV)
   MACs a cycle on the workload           4.00                  4.00
   Workload power, typical corner         13.23 mW              12.52 mW
   =====================================  ====================  ====================

.. table:: Table 34. Timing budget rows of the derivative (ns)

   ======================================  ===========  ===========
   Path                                    Release 1.0  Derivative
   ======================================  ===========  ===========
   Program SRAM to IR                      0.970        0.204
   Data bank to LS register                0.979        0.228
   Table SRAM to CW register               2.274        2.114
   ALU loop                                1.022        0.739
   Into the run control's running flag     0.648        0.155
   ======================================  ===========  ===========

The SRAM rows come out as Section 16.2 estimated from release 1.0's
measurement (+0.2 to +0.3 ns). The worst path of the layout ends on the run
control's running flag, as in release 1.0, and starts at ALU 0's result,
through the branch operand, the next PC and the breakpoint compare. It has
0.49 ns less slack than release 1.0's, because it starts on a register behind
the pipeline gate, which the tree clocks up to 0.4 ns later than the
free-running run control, and the larger die lengthens it.

Table 35 gives the workload power by group (``make power-tables``) beside
release 1.0's (run r25) and ECO 2's (run r29), the newest released function.
The 1024-word SRAMs draw as much as the 512-word ones on this run, and the
low-power revision's gates save on the flip-flops and buffers what the
larger die and tree add. The derivative draws 10 % less than ECO 2.

.. table:: Table 35. Workload power by group (mW)

   ==============================  ===========  ===========  ===========
   Group                           Release 1.0  ECO 2        Derivative
   ==============================  ===========  ===========  ===========
   SRAMs                           5.100        5.100        5.090
   Clock tree above the gates      1.169        1.489        1.264
   Clock gates                     0.229        0.229        0.107
   Clock branches below the gates  0.827        0.834        0.924
   Flip-flops                      3.631        3.894        3.263
   Repair and port buffers         1.199        1.310        0.853
   Logic                           1.071        1.042        1.018
   Total                           13.227       13.898       12.520
   ==============================  ===========  ===========  ===========


17 ECO 3
========

ECO 3 gives the deep-memory derivative a saturation halt, in the metal
layers alone, on release 1.6's routed layout. An auto-ranging kernel can then
stop at the first block in which a MAC saturated, so that the host reads
which MAC it was, lowers the front-end gain and resumes, where the kernel
would otherwise run on to its HALT with clipped results. The level is
``ranohira_dsp_deep_eco3``, built by ``make ECO=eco3`` in build/eco3 from the
RTL with the patches of ECO 1, ECO 2, the deep-memory derivative and ECO 3.
Its views keep the name ``ranohira_dsp_deep``, since the abstract does not
change.

Releases 1.7 and 1.8 made the change in the metal layers alone, on the
derivative's routed layout, as Sections 17.2 onwards describe. With the core
reset of the ring node's command sender the derivative was laid out again,
and on that layout the mapping found no usable spare (run r37). The level is
now laid out anew from its RTL with the derivative's settings, outline and
pins, and the mapping scripts run at commit ec2ad4e, on that commit's
derivative.

17.1 Function
-------------

CW bit 54, table A's bit 54, which Table 3 leaves unused, becomes
``sat_halt``. Every other rule is the deep-memory derivative's
(Section 16.1).

A valid CW in EX with sat_halt set, in a cycle in which the pipeline
advances, halts the core at the end of that cycle if any of the four
saturation flags (status bits 13:10) is set at the start of the cycle. The
CW's own operations take place, a branch included, and the words behind it
wait in the front end, so a resume goes on with the next word in program
order. The halt sets no stop cause bit. With every flag clear the bit has no
effect. The bit is held in a register that loads with the CW, on the
pipeline's advance, so a frozen CW keeps its bit. In the RTL the halt is
saturation_stop = advance & cw_valid & sat_halt & (saturated != 0), and it
ends only the running term of run control's next state::

   running_next = start_taken | (((running & !saturation_stop) | resume_taken) & !stop)

A stop of Section 6 (HALT opcode, breakpoint, HALT command) therefore still
wins, and a resume taken in the same cycle keeps the core running. Table 36
gives the outcome wherever a saturation halt meets another event. The
halting cycle is h, a resume of the halted core is taken in cycle R and a
start in cycle S.

.. table:: Table 36. Meetings of a saturation halt

   =================================  ============================================================
   Case                               Outcome
   =================================  ============================================================
   HALT opcode in the same CW         the core halts once with bit 2 set and the flags as they
                                      stand, which reads as the kernel's end
   Breakpoint fires in the same       the core halts once with the breakpoint's bit 3 or 4 set
   cycle
   HALT command taken in the same     the core halts once with bit 5 set
   cycle
   Start taken in the same cycle      the start wins. The CW is discarded with its bit as in
                                      Section 6, the flags are cleared, and the core runs from
                                      the start address
   Resume taken in the same cycle     the resume wins. The core keeps running, bits 2 to 7 are
   (the core runs)                    cleared and the flags are kept, so the next sat_halt CW
                                      halts on them
   Resume of the halted core          cannot meet, because the pipeline holds in cycle R and the
                                      flags are clear at its end. A sat_halt CW in R + 1, such as
                                      the word after the halting one, does not halt
   Freeze (advance low)               no halt while frozen. The bit is held with its CW, which
                                      decides in the cycle the freeze ends, on the flags at its
                                      start. A HALT command in the freeze halts the core before
                                      the CW, and a resume in the freeze is not in the CW's cycle,
                                      so it does not keep the core running
   Readouts in flight                 only flags loaded by the end of cycle h - 1 decide. A
                                      readout issued in h - 5 loads at the end of h, with the
                                      halt, and shows in the status without deciding it. One
                                      issued in h - 4 to h waits in the held MAC pipeline and
                                      loads at the end of R + 1 to R + 5, after ECO 2's clear at
                                      the end of R, or of S + 1 to S + 5 after a start, and sets
                                      its flag in the new run
   =================================  ============================================================

A saturation halt thus sees only the flags of readouts that loaded by the
end of the cycle before it. Table 37 follows a readout of MAC N, issued by
the CW in EX in cycle t, through the registers of its path. Each of them
loads only in a cycle in which the pipeline advances, so the cycles of the
table are advancing cycles and a freeze or a halt moves none of them.

.. table:: Table 37. Registers of a readout from issue to its flag

   ==============================================  ==========================
   Register                                        Loads at the end of cycle
   ==============================================  ==========================
   Operand stage (opcode and shift)                t
   Multiplier stage 1                              t + 1
   Multiplier stage 2, whose slot the readout      t + 2
   holds in cycle t + 3
   Readout sample (accumulator select and shift)   t + 3
   Shift stage                                     t + 4
   Output register and saturation flag N           t + 5
   ==============================================  ==========================

This is the latency of Section 5.3, under which the CW in EX in cycle t + 6
is the first to select the result. The reference model takes the
accumulator at the end of cycle t + 3 and loads the output register and the
flag two cycles later, at the same edge. A sat_halt CW in cycle h reads the
flag register, so it sees the readout when t + 5 <= h - 1, that is h - t >= 6.
A kernel must therefore place sat_halt at least six advancing cycles after
the last readout of the block that it closes, which in straight-line code is
six words or more, delay slots counted as the words they are. At that
distance every readout of the block is in the status word at the halt, and
none is still in the pipeline, so the restart's clear starts the next block
with no flag of the old one. Closer than that, a saturation in the block's
last readouts is missed by its own halt and, after the resume, halts the
next sat_halt CW on the old block.

At a saturation halt the status word reads halted (bit 0) and started
(bit 1) with bits 5:2 clear and one or more of bits 13:10 set. Bits 6 and 7
are clear, because the start or resume that began the run cleared them, and
bit 8 is set once LOAD has opened the loader. With the loader open a halt on
MAC N's flag alone reads 0x0103 + 2^(10 + N), that is 0x0503, 0x0903,
0x1103 or 0x2103. A RESUME restarts the core and clears the flags at the
end of R (ECO 2). Table 38 gives the status bits of every stop.

.. table:: Table 38. Stops of ECO 3 and their status bits

   ==============================  =====  =====  ===============  ============
   Stop                            Bit 0  Bit 1  Bits 5:2         Bits 13:10
   ==============================  =====  =====  ===============  ============
   HALT opcode                     1      1      bit 2            any
   Breakpoint 0                    1      1      bit 3            any
   Breakpoint 1                    1      1      bit 4            any
   HALT command                    1      1      bit 5            any
   Saturation halt                 1      1      none             not zero
   Out of a core reset             1      0      none             zero
   Running or frozen               0      1      none             any
   ==============================  =====  =====  ===============  ============

Stops in one cycle set all of their bits. A saturation halt is the only
stop that leaves the core halted with bit 1 set and bits 5:2 all clear, and
firmware tells it from every other stop by that rule. Bits 13:10 then name
the MACs. Any other stop of a started program sets one of bits 5:2, and a
saturation halt that meets such a stop reads as that stop, with the flags to
show that the block saturated too. A kernel that saturates after its last
sat_halt CW ends at its HALT with bit 2 and the flag set, 0x0507 for MAC 0
with the loader open, where a saturation halt on MAC 0 reads 0x0503, so
firmware never takes a finished kernel for a halted block.

17.2 Compatibility
------------------

A program whose table A words all have bit 54 clear runs on ECO 3 exactly as
on the deep-memory derivative, because the halt then never fires and ECO 3
changes nothing else. The bits above 54 stay unused and ignored. The
reference model with ECO 3's patch builds the 26 cases that the derivative's
bench reads again, and every word of each comes out unchanged
(``make ECO=eco3 eco-cases``).

Every released case folder and load image writes the bit zero.
``make ECO=eco3 cw-bit-check`` reads the host words of the 44 case folders
of the earlier releases (every folder under tests/cases but ECO 3's own),
with the host words of their scripts, and follows each header as the loader
does. It finds 44,563 host words, of which 4,766 write table A, and bit 54
clear in all 2,383 upper halves. The bench's own host words, read in its
source, write the program SRAM, the banks and dropped memories, and no table
A word. Table 3 called bits 63:54 ignored, so a load image made elsewhere
that sets bit 54 halts on ECO 3 whenever a flag is set, where the derivative
runs on, and must be written again with the bit clear.

17.3 Metal-only change
----------------------

ECO 3 is mapped onto the guarded spare pool of release 1.6's routed layout
(Section 16.6) and routed on Metal1 to Metal3 with Via1 and Via2, the masks
fixed before the run. No cell is added, removed, moved or resized, fill
included, and the clock tree is not touched. ``make ECO=eco3`` maps the
change on the derivative's final database and writes its netlist
(``eco-netlist``), then routes it in a session read from the final DEF, with
every other net held as fixed wiring, and splices the routed nets into the
DEF and the database.

The mapping finds every net by its function, evaluated on 1,024 patterns in
which the command, loader and run registers take all their combinations and
every other register, SRAM output and input port a random level. The load
condition is the enable of the CW A register's clock gate, and the mapping
taps a net of the same level. The flags are taken from their hold-buffer
copies, since the flag registers' own nets reach Metal4 and Metal5. The join
is the input pin of running's next state that, forced low wherever the core
advances, gives exactly the RTL's next state with the running term cut. Of
the 120 inputs within six cells of the register, 81 have nets on the
change's masks, and one of them has that function: B2 of the hold term's
a22oi gate, whose net is the running input (running and no HALT command). The pins on the worst path
(+0.155 ns into running in run r27) would cut the resume term as well, which
is why the RTL keeps a resume taken in the halting cycle. After the edits
the mapping evaluates the mapped logic again and stops if it differs from
the RTL's rule on any pattern.

Table 39 gives the spares that the change uses, with the route round the
macros to the farthest logic that each one joins.

.. table:: Table 39. Spare cells used by ECO 3 in run r30

   ================  =====================  ==============  ====================  =============
   Role              Spare                  Cell            Place (um)            Route (um)
   ================  =====================  ==============  ====================  =============
   sat_halt enable   spare_r3c7_mux2_1      mux2_1          1482.72, 756.00       660
   sat_halt          spare_r3c7_sdfrbpq_2   sdfrbpq_1       1500.96, 756.00       10
   Flags 0 and 1     spare_r2c4_nor2_1      nor2_1          904.32, 548.10        660
   Flags 2 and 3     spare_r2c4_nor2_2      nor2_1          906.24, 548.10        570
   Any flag          spare_r2c4_nand2_1     nand2_1         900.48, 544.32        0
   sat_halt issued   spare_r2c4_and2_1      and2_1          891.36, 544.32        220
   Join inverse      spare_r2c4_inv_1       inv_1           904.32, 544.32        270
   Join              spare_r2c4_a21oi_1     a21oi_1         908.16, 548.10        260
   ================  =====================  ==============  ====================  =============

Table A's DOUT[54] may drive 0.064 pF, its Liberty limit. A first route to
cluster r2c5, 577 um along the channel under table A's pins, loaded it with
0.119 pF at slow (0.20 fF per um), so the flip-flop's cluster must lie within
324 um of the pin at 0.17 fF per um, with a tenth in hand. Cluster r3c7, at
310 um beyond the end of the SRAM row, is the only one that does. The
tree's wide-spacing rule, tried on the net, cannot reach a pin 0.25 um from
its neighbour and left global routing with overflow. The write-mask net on
A_BM[54], 0.25 um from DOUT[54], is routed again with it, and the plan checks
before routing that its wiring lies on Metal1 to Metal3.

Before routing, the plan gives each new path's slack with the placement's
estimate for every net (Table 40), and stops the change if any falls under
the derivative's setup margin of 0.1 ns or below zero hold. The join's path
keeps 1.5 ns of setup, and the worst path into running is not lengthened,
since the join enters a gate input of its own.

.. table:: Table 40. Budget of the new paths before routing, run r30 (ns)

   ===================  ==========================  =======  =====
   Path end             Pin                         Setup    Hold
   ===================  ==========================  =======  =====
   sat_halt enable      spare_r3c7_mux2_1/X         1.914    0.492
   sat_halt load        spare_r3c7_sdfrbpq_2/D      1.914    0.492
   Any flag             spare_r2c4_nand2_1/Y        3.302    1.194
   sat_halt issued      spare_r2c4_and2_1/X         1.514    1.186
   Join                 _46448_/B2                  1.514    0.974
   Running              u_run_control.running/D     0.373    0.408
   ===================  ==========================  =======  =====

The used gates lie under the pool's Metal2 guard. Before any route the
layout stage deletes the 26 Metal2 obstructions that overlap the spares used
(18 in cluster r2c4 and 8 in r3c7) and lists them, and keeps the other 1,531
obstructions and every Via3 one. The splice takes BLOCKAGES from the routed
DEF only when they are the base's less exactly the listed rectangles, and the
start database takes the same deletions. A net that breaks the antenna rule
after layer jumps takes the nearest usable pool diode, whose guard
obstruction is deleted and listed before the net is routed again. The route
of run r30 left no antenna fault. The 24 nets routed again are the 21 that
the change rewires (seven new nets, the nine it taps, among them the
flip-flop's scan-out net, which gains two loads, and the five tie nets that
lose the used gates' inputs), the write-mask net, and two nets whose wiring
lay within 0.3 um of a pin that the change connects.

The netlist of the change is proved equal to the RTL with ECO 3's patch,
register by register (``make ECO=eco3 equiv NETLIST=build/eco3/netlist/ranohira_dsp.v``).
The proof leaves out every free spare and keeps a spare flip-flop whose data
input is not on a tie net, with the name of the RTL register that it holds.

17.4 Results
------------

Run r30 signed ECO 3 off with ``--record`` from a clean checkout of commit
30b894d with an empty build folder, after rebuilding the derivative's layout
byte for byte (its DEF's sha256 begins 32fef3e5). Table 41 gives its figures
beside the derivative's of run r27. The worst path is the derivative's, from
ALU 0's result into running, 3 ps shorter of slack from the coupling of the
new wiring.

.. table:: Table 41. The deep-memory derivative and ECO 3

   ==========================================  ==================  ==================
   Figure                                      Derivative, r27     ECO 3, r30
   ==========================================  ==================  ==================
   Setup slack, slow                           +0.155 ns           +0.152 ns
   Hold slack, fast                            +0.071 ns           +0.071 ns
   Program SRAM to IR, bank to LS register     +0.204, +0.228 ns   +0.204, +0.228 ns
   core_clk insertion, slow                    1.801 to 2.325 ns   1.801 to 2.325 ns
   core_clk skew, slow and fast                0.524, 0.318 ns     0.525, 0.318 ns
   Link slack, minimum                         +0.320 ns           +0.321 ns
   Static IR drop                              0.47 mV             0.47 mV
   Workload power, typical                     12.52 mW            12.52 mW
   Cells added, removed, resized, moved        none                none
   Nets routed again                                               24
   Free spare gates, usable flip-flops         403, 10             396, 9
   ==========================================  ==================  ==================

The clock report reads sign-off's parasitics of the final layout. At the
typical corner sign-off loads DOUT[54] with 0.043 pF, the tightest pin
there, against its limit of 0.064 pF, and no pin at any corner is over its
capacitance or slew limit. The scan flush shifts all
3,450 flip-flops of the eight chains, the used spare among them. The
four-state reset check passes on the RTL and the synthesized netlist, and
fails on the layout's netlist, because chain 2 ends on the status sender's
payload[13], which has no reset, so scan_out[2] reads X after a reset in the
functional mode. The derivative's own layout netlist fails the same way (run
r30), and its record ran the check on the synthesized netlist alone.
Releases 1.7 and 1.8 listed both misses in the pending list (run r33); the
new layouts end every chain on a reset flop (run r38).

18 Revision B of the deep-memory derivative
===========================================

Revision B, ``ranohira_dsp_deep_b``, is the deep-memory derivative with ECO
3's function in its RTL, laid out anew in the derivative's outline. It takes
the place of the derivative and ECO 3 in a chip without any change to the
chip: the abstract, pins, SRAMs, supplies and grid are the derivative's, and
the views carry the derivative's name, ``ranohira_dsp_deep``. The new layout
ends every scan chain on a reset flop, and builds the clock tree and the
spare pool on what the derivative and ECO 3 measured.

18.1 Function
-------------

The function is ECO 3's exactly (Sections 17.1 and 17.2). The RTL is the
frozen RTL with the patches of ECO 1, ECO 2, the derivative and ECO 3, the
released files unchanged, so ECO 3's model, cases, bench, seeded faults and
mutants apply as they are. The synthesized and final netlists are proved
equal to that RTL. In ECO 3 the sat_halt register is a spare flip-flop on
the free-running clock. Here it is the same RTL register, synthesized with
the rest and placed by the placer.

18.2 Outline, pins and abstract
-------------------------------

The floorplan stage keeps the derivative's die of 1817.76 x 1300.32 um
(Table 30) rather than deriving it from the revision's own netlist, whose
ECO 3 logic adds a few cells. The pins are placed from the die and the port
order by the same rules, so every pin keeps its place and shape, and the
SRAMs, channels, blockages and supply grid are placed as in Section 16.4.
``make DERIVATIVE=deep_b lef-compare`` with the derivative's LEF as the
reference compares the two abstracts.

18.3 Clock tree
---------------

Revision B keeps the derivative's tree (Section 16.5): the root buffer in
the centre band, the pipeline gate at the centre of its gates, the program
SRAM and both banks hung on the root net through chains of up to four cells
placed by their capture registers, and the capture registers delayed to
within 0.08 ns of the tree's latest flip-flop. What changes is the estimate
on which the clock tree stage builds the tree and chooses the SRAM branches.
It now agrees with sign-off's extraction, so the leads and the skew planned
at that stage are the ones that sign-off measures, and the ECO stage's
second choice of the branch cells remains only as a guard.

18.3.1 Estimate
~~~~~~~~~~~~~~~

The clock tree stage estimates wires from the placement with the platform's
resistance and capacitance per unit length, at the same values for both
corners. Sign-off extracts with the kit's rules and scales the capacitance
by 1.12 at slow and 0.88 at fast. The layout tool prices clock trunks by the
layers on which they will be routed, so the layer values decide the tree's
arrivals and the wire values hardly count. Table 42 compares
the core_clk sink arrivals of three routed layouts on three estimates against
sign-off's parasitics at slow. A negative mean puts the estimate ahead of
sign-off.

.. table:: Table 42. Estimate less sign-off's parasitics, core_clk sinks at slow (ns)

   ======================================  ================  ================  ================
   Estimate                                Derivative, r27   Revision B, r34   Revision B, r34
                                                             attempt 1         attempt 2
   ======================================  ================  ================  ================
   Platform values                         -0.133 (0.144)    -0.040 (0.051)    -0.173 (0.185)
   Resistance x 1.25, corner capacitance   -0.036 (0.065)    +0.034 (0.049)    -0.078 (0.103)
   Resistance x 1.5, corner capacitance    -0.003 (0.050)    +0.052 (0.065)    -0.047 (0.079)
   ======================================  ================  ================  ================

Each cell gives the mean and, in brackets, the rms over the 3,335 or 3,336
sinks. The tool's own forecast from the kit's extraction rules gave -0.183 ns
(0.197 ns rms) on r27 and was not used. Revision B's clock tree stage
estimates with 1.25 times the platform's resistance and sign-off's corner
capacitance on every routing layer and wire kind (``cts_rc_scale``), the fit
over the first two layouts. Over all three it gives 0.076 ns rms against
0.138 ns for the platform's values, and a single sink at slow is off by
-0.21 to +0.16 ns. A factor of 1.5 fits the three layouts slightly better
(0.066 ns rms), but the layouts differ from one another by more than the
two factors do.

Most of what is left comes from the root net, which carries the pipeline
gate and the first cell of each SRAM branch. Its route changes from layout
to layout, and in attempt 2 it put the pipeline gate 0.12 ns later and bank
0's branch 0.05 ns earlier than the estimate. The gated sinks move with the
pipeline gate and the SRAMs do not, so the leads move by as much. The ECO
stage's second choice of the branch cells covers this.

18.3.2 Targets
~~~~~~~~~~~~~~

The SRAM leads follow Section 16.2. At a lead of 0.30 ns the budget rule
leaves +0.001 ns on the program SRAM to IR and +0.028 ns on a bank to its
load/store register (Table 29), so 0.30 ns is the least lead. The lead
counts in the skew, since the SRAM clock pins are the earliest sinks and
the capture registers are held within 0.08 ns of the latest. A lead of
0.40 ns with that capture window gives 0.48 ns, which leaves 0.12 ns under
the 0.6 ns limit for the estimate's error (0.076 ns rms). The ECO stage's guard window is
the derivative's 0.30 to 0.45 ns.

The latest insertion at slow must stay under the 2.7 ns limit by the
estimate's largest single-sink error, 0.21 ns, which gives 2.45 ns at the
clock tree stage. The derivative's fast arrivals are 0.467 of its slow ones
at the latest sink and at most 0.70 of them on the SRAM branches (r27), which
sets the fast targets from the slow ones. The derivative kept +0.071 ns of
hold at fast after repairs to a 0.1 ns margin, and a lead only adds hold
slack on the paths into the SRAMs, so revision B must keep at least that.
Table 43 gives the targets.

.. table:: Table 43. Clock tree targets of revision B

   ==============================  ================  ========================================
   Figure                          Target            Derivation
   ==============================  ================  ========================================
   SRAM lead, slow                 0.30 to 0.40 ns   budget rule below, skew above
   SRAM lead, slow, ECO guard      0.30 to 0.45 ns   the derivative's window (Section 16.5)
   Capture registers, slow         0.00 to 0.08 ns   before the latest flip-flop
   Skew, slow                      0.48 ns           0.40 ns lead + 0.08 ns capture window
   Skew, fast                      0.34 ns           0.70 x 0.48 ns
   Latest insertion, slow          2.45 ns           2.7 ns less 0.21 ns of estimate error
   Latest insertion, fast          1.14 ns           0.467 x 2.45 ns
   Hold slack, fast                +0.071 ns         the derivative's (Table 33)
   ==============================  ================  ========================================

The skew and insertion targets hold on the clock tree stage's estimate and on
sign-off's parasitics of the final layout. The limits of Section 10 (skew
0.6 ns, insertion 2.7 ns) stay the bars.

18.4 Spare cell pool
--------------------

Revision B carries the derivative's spare pool (Section 16.6): 403 spare
gates, 62 flip-flops and 31 diodes in the cell rows of Table 18, with the
Metal2 and Via3 guard over the gates. The pool is placed so that a spare
flip-flop lies within the load limit's reach of every SRAM output, and the
spare flip-flops' own nets are routed so that a metal-only change can take
them.

The figures of this section come from a layout of revision B at commit
ed9fc10, built with ``make DERIVATIVE=deep_b eco`` and measured with ``make
DERIVATIVE=deep_b spare-reach``. Those of the derivative's pool come from
revision B's first layout at commit 588ced1, on the same netlist and
floorplan, whose last stage is the final one, since its ECO stage stopped on
the clock report's skew. Neither layout is a recorded sign-off run. Sign-off's
slack and electrical groups pass on revision B's layout, with setup at
+0.175 ns and hold at +0.119 ns, and the layout's netlist is proved equal to
the RTL. The other sign-off groups were not run.

18.4.1 Reach of the SRAM outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every A_DOUT bus of the three SRAM masters may drive 0.064 pF, at the slow,
typical and fast corners alike. The slow corner binds, because the wire's
capacitance is highest there. Sign-off's extraction at slow gave 0.20 fF per
um on ECO 3's first route along channel C2 (577 um and 119.3 fF, Section
17.3), against the 0.173 fF per um of the placement estimate. A change loads
an output with a multiplexer or flip-flop input, at most 2.73 fF at slow
(sg13g2_mux2_1, A1). With a tenth of the limit kept in hand, an output that
drives nothing else may take

   L = 0.9 x (64 - 2.73) fF / 0.20 fF per um = 275 um

of route. An output that drives a capture register keeps less, because the
register's pin and wire (5 to 13 fF, taken as the pin capacitance and the
net's bounding box at 0.20 fF per um) come off the limit first. ECO 3's reach
of 324 um was taken at 0.17 fF per um, and at 0.20 fF per um such a route
loads an output with 67.5 fF, over its limit.

The route is measured round the macros and their 5 um halos on a 10 um grid,
from the output pin to the data pin of the nearest spare flip-flop, as ECO 3
measured it. The placement stage lists every output out of reach
(``2_place_spare_sram_reach.txt``) and ``make DERIVATIVE=deep_b
spare-reach`` counts the outputs in reach on the final layout. Table 44 gives
the figures of both final layouts.

.. table:: Table 44. Reach of the SRAM outputs at slow

   ===========  =======  ===========  ============  ===========  =================  ==========
   SRAM         Outputs  With a load  Present load  Reach        In reach,          In reach,
                                      (fF)          (um)         derivative's pool  revision B
   ===========  =======  ===========  ============  ===========  =================  ==========
   Program      64       48           5.3 to 8.9    235 to 275   3                  64
   Table A      64       55           5.4 to 12.4   219 to 275   11                 64
   Table B      64       64           5.5 to 9.6    232 to 250   64                 64
   Data bank 0  32       32           5.3 to 7.5    241 to 252   28                 32
   Data bank 1  32       32           5.3 to 9.2    234 to 251   29                 32
   ===========  =======  ===========  ============  ===========  =================  ==========

No output of the final layout is out of reach, and the longest route from an
output to its nearest spare flip-flop is 230 um, against 600 um with the
derivative's pool. The placement listing is made before repair and names
table A's DOUT[54], whose route to ECO 3's logic is estimated at 61 fF until
repair buffers it, after which it is in reach.

18.4.2 Clusters
~~~~~~~~~~~~~~~

The grid keeps the derivative's 9 columns and 6 rows. Table A and the
program SRAM are each 784.48 um wide, and their pins face channels C2 and C1
of 62.66 and 47.54 um, which the outline and pins fix. The grid keeps the
channels free, so its clusters stand 550 to 600 um of route from the middle
outputs of both SRAMs. Three changes place the pool:

- Each of the two channels takes one cluster row at each quarter point of
  the SRAM row (grid columns 3 and 5), on the row next to the SRAM's capture
  rows. Each channel holds one lower and one upper row of Table 18.
- Grid points r0c8 and r5c0, two corners of the wings, get no cluster, so
  that the four channel rows replace two clusters and the pool keeps its
  cells. Of all pairs of grid clusters, this one left the median distance
  from a logic cell to a cluster lowest on the derivative's placement.
- The band's four clusters over the data banks stand 30.24 um (8 rows)
  south of their grid points. At the grid points five bank outputs with
  capture registers lay 250 to 260 um of route from a spare flip-flop in a
  trial layout, beyond their reach of 245 to 251 um. A move of 60.48 um
  reached them too, but in its trial layout sign-off's recovery check from
  core_rst_n to the core reset synchronizer missed by 0.018 ns.

A channel cluster may stand on a channel's soft blockage, but on no halo,
pin keep-out, hard blockage or capture row, and takes the name of the grid
cell that it stands in. Table 45 lists the clusters off the grid.

.. table:: Table 45. Clusters off the grid

   ==========  ==================  =========================  ================
   Cluster     Place (um)          Cells                      Stands
   ==========  ==================  =========================  ================
   spare_r4c3  693.12, 910.98      upper row                  channel C1
   spare_r4c5  1088.16, 910.98     lower row                  channel C1
   spare_r3c3  695.52, 744.66      lower row                  channel C2
   spare_r3c5  1085.76, 744.66     upper row                  channel C2
   spare_r2c2  496.80, 514.08      both rows                  band, moved
   spare_r2c3  693.12, 514.08      both rows                  band, moved
   spare_r2c5  1085.76, 514.08     both rows                  band, moved
   spare_r2c6  1282.08, 514.08     both rows                  band, moved
   ==========  ==================  =========================  ================

Each channel row takes 131 or 149 um2, 1.6 % of channel C1's soft blockage
(17,682 um2) and 0.9 % of channel C2's (29,544 um2). Table 46 gives the room
that the channels kept after the route stage, in revision B against the
derivative's pool. Within the soft blockages the other cells take 8.9 % and
7.7 % of the area, and Metal3 fills about a quarter of its tracks, of which
the spare cells' own nets take about 300 um in each channel. Global routing
of the route stage ends with 14 tracks of overflow on 14 gcell edges, none
of them short of tracks, against 8 on the derivative's pool. Its tightest
area lies in the band at (892.8, 504.0) um, 109 % of what detailed routing
can fill, against 112 % at (446.4, 576.0) um, and no channel holds it.

.. table:: Table 46. Channels after routing, derivative's pool and revision B

   ========================================  ================  ================
   Item                                      Derivative's      Revision B
                                             pool
   ========================================  ================  ================
   Cells in C1's soft blockage               94, 1,483 um2     96, 1,571 um2
   Cells in C2's soft blockage               154, 2,136 um2    147, 2,265 um2
   Metal2 and Metal3 in C1 (um)              674, 7,446        897, 10,200
   Metal2 and Metal3 in C2 (um)              1,676, 10,863     1,979, 16,431
   Metal4 and Metal5 in C1 (um)              999, 11,046       875, 9,335
   Metal4 and Metal5 in C2 (um)              2,708, 19,805     2,331, 16,279
   Global route overflow, route stage        8 tracks          14 tracks
   ========================================  ================  ================

Over the whole die, the logic cells lie at most 286.6 um from a cluster
(x plus y) and half of them within 109.1 um, against 470.2 and 112.5 um with
the derivative's pool, whose largest distance fell in channel C1.

18.4.3 Spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~

In the derivative 52 of the 62 flip-flops were not usable (Section 16.6). In
sg13g2_sdfrbpq_1 the D pin lies 0.18 um from SCD, so the scan-in net covers
D wherever it reaches Metal4, and Q lies at the cell's east edge. Revision B
takes three measures, each behind its own setting:

- The route stage holds the scan-in and scan-out nets of every spare
  flip-flop to Metal2 and Metal3. These are 104 nets: the 62 scan-out nets
  (2,354 um) and 42 scan-in nets driven by other cells (5,211 um), most of
  them functional outputs of the flip-flop ahead in the chain.
- Metal2 is obstructed over every spare flip-flop, open 0.6 um round each of
  its pins, so that no other net runs over D and Q. Via3 stays open for the
  clock and reset, which leave on Metal4.
- A net that the detailed route leaves over a free gate's pin or a spare
  flip-flop's D or Q pin, such as a Metal2 jog through a guard opening, is
  routed again on Metal4 and Metal5 outside its own pins' access. The layout
  of this section routed three nets again. Trial routes without this step
  left one free gate and two flip-flops under such jogs.

At least 56 of the 62 flip-flops must be usable, which is nine tenths of them
and leaves room for a route that takes the odd jog past the guard. ``make
DERIVATIVE=deep_b spare-reach`` fails with fewer. Table 47 gives its figures
for the final layouts, beside the derivative's released layout.

.. table:: Table 47. Usable spare cells of the final layout

   ===========  ================  =================  ======  ==========
   Cells        Derivative, r30   Derivative's pool  Plan    Revision B
   ===========  ================  =================  ======  ==========
   Gates        403 of 403        403 of 403         403     403 of 403
   Flip-flops   10 of 62          24 of 62           56      62 of 62
   Diodes       31 of 31          31 of 31           31      31 of 31
   ===========  ================  =================  ======  ==========

The chain stitching is unchanged, and every chain still ends on a reset flop
that is not a spare.

18.5 Scan chains
----------------

Revision B sets scan_end_on_reset (Section 12), so the scan stitch ends each
chain on a flop whose RESET_B no tie cell holds and which is not a spare,
and the floorplan check fails any other chain end. The chains keep the
derivative's count, clocks and ordering by location, and the flop that ends
a chain is the last such flop of its strip.

18.6 Results
------------

Revision B gave SIGNOFF PASS from a clean checkout of commit 420ddc0 (run
r35), with every own check passing, the four-state reset check on its
final layout netlist included. Table 48 gives its figures beside the
derivative's.

.. table:: Table 48. Results of revision B

   =====================================  ====================  ====================
   Figure                                 Deep-memory           Revision B
                                          derivative
   =====================================  ====================  ====================
   Setup slack, slow                      +0.155 ns             +0.248 ns
   Hold slack, fast                       +0.071 ns             +0.116 ns
   core_clk insertion, slow               1.801 to 2.325 ns     1.741 to 2.208 ns
   core_clk insertion, fast               0.767 to 1.085 ns     0.763 to 1.019 ns
   core_clk skew, slow and fast           0.524, 0.318 ns       0.467, 0.256 ns
   Program SRAM to IR                     +0.204 ns             +0.248 ns
   Data bank to LS register               +0.228 ns             +0.246 ns
   Link slack, minimum                    +0.320 ns             +0.762 ns
   Standard-cell area (sign-off)          502,545 um2           504,124 um2
   Static IR drop                         0.04 % (0.47 mV)      0.07 % (0.80 mV)
   Workload power, typical corner         12.52 mW              12.65 mW
   Usable spare gates, flip-flops,        403, 10, 31           403, 61, 31
   diodes
   SRAM outputs within a spare's reach    135 of 256            256 of 256
   Scan chains ending on a reset flop     6 of 8                8 of 8
   =====================================  ====================  ====================

The worst path of the layout is now a budget row, bank 0 to its load/store
register, where the derivative's ended on the run control's running flag.
Every clock figure meets the targets of Table 43. The ECO stage grew bank
0's branch by one cell and chose bank 1's again. Bank 0's lead grew from
0.34 ns at the clock tree stage to 0.50 ns on the routed extraction, through
the root net's route, so the stage's second choice still serves as a guard.
