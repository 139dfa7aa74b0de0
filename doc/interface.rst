====================================
Ranohira-DSP interface specification
====================================

1 Ports
=======

Every input and output is registered at the boundary, except result_ready,
which drives the result output register's load enable and the result FIFO's
pop directly. Table 1 lists the ports.

.. table:: Table 1. Ports

   ==================  ====  =====  =========  ======  =============================================
   Port                Dir   Width  Clock      Edge    Function
   ==================  ====  =====  =========  ======  =============================================
   core_clk            in    1                 south   core clock, 120 MHz
   core_rst_n          in    1      async      south   core reset, active low
   host_valid          in    1      core_clk   south   host word valid
   host_data           in    32     core_clk   south   host word
   host_ready          out   1      core_clk   south   host word accepted
   sample_valid        in    1      core_clk   west    sample valid
   sample_data         in    32     core_clk   west    sample word
   sample_ready        out   1      core_clk   west    sample accepted
   result_ready        in    1      core_clk   east    result taken
   result_valid        out   1      core_clk   east    result valid
   result_data         out   32     core_clk   east    result word
   ring_clk            in    1                 south   ring clock, 25 MHz
   ring_rst_n          in    1      async      south   ring reset, active low
   ring_in_valid       in    1      ring_clk   south   ring byte valid, from the previous node
   ring_in_data        in    8      ring_clk   south   ring byte
   ring_out_valid      out   1      ring_clk   south   ring byte valid, to the next node
   ring_out_data       out   8      ring_clk   south   ring byte
   scan_en             in    1      static     south   scan shift enable
   scan_mode           in    1      static     south   scan mode, bypasses reset synchronizers
   scan_in             in    8      both       south   scan chain inputs
   scan_out            out   8      both       south   scan chain outputs
   ==================  ====  =====  =========  ======  =============================================

In the functional mode scan_en and scan_mode are 0, and scan_out is driven
low in the RTL. Scan chains are stitched in the layout.

2 Stream and host ports
=======================

The three core_clk data ports use valid and ready. A word is transferred at a
rising edge of core_clk at which valid and ready are both high. A sender
holds valid and data until the word is transferred.

* Sample port. sample_ready is registered. The core takes one word a cycle in
  sustained flow when the program pops one a cycle. A word taken at the end of
  cycle t can be popped from cycle t + 2, and with no pops the port takes four
  words before sample_ready falls.
* Result port. result_valid and result_data come from an output register. The
  word moves at exactly the edge at which result_ready is high, and the
  register reloads from the result FIFO at that edge. An empty output register
  (result_valid low) loads from the FIFO without waiting for result_ready, so
  up to five pushed words can wait in the core. A word pushed at the end of
  cycle t loads an empty output register at the end of cycle t + 1. Every
  pushed word appears once, in push order. The core can send one word a
  cycle.
* Host port. host_ready is registered. It is high exactly while the core is
  halted and out of reset, and falls at the edge at which the core starts
  running. The loader takes one word a cycle.

While a domain is in reset none of its ports accepts a transfer: host_ready,
sample_ready, result_valid and ring_out_valid are low.

3 Host loader
=============

The loader is closed after a core reset. While closed and halted it accepts
host words and discards them, so that a transfer that a reset cut off drains.
A LOAD command on the ring opens it, and it then expects a header word. A
header is followed by its count of data words, which are written with
auto-increment. Another header may follow. A LOAD command always returns the
loader to expecting a header and abandons a transfer in progress. Table 2
gives the header word.

.. table:: Table 2. Host header word

   =======  ===========  =====================================================
   Bits     Field        Meaning
   =======  ===========  =====================================================
   31:29    memory       0 program, 1 table A, 2 table B, 3 bank 0, 4 bank 1;
                         5 to 7: the data words are accepted and dropped
   28:19    index        first word index
   18:8     count        number of data words, 0 to 2047
   7:0      (ignored)
   =======  ===========  =====================================================

The word index counts 32-bit words and increments after each data word,
wrapping at 1024. For the 64-bit memories, entry = index / 2, and an even
index writes bits 31:0 and an odd index bits 63:32 through the bit mask. For
the program SRAM all 10 index bits are used, for the tables bits 8:0, and for
the data banks bits 8:0 with one word an entry. The deep-memory derivative
takes an eleventh index bit from header bit 7 (Section 8).

The loader is busy from the header until its last data word is written, and
while a word is in its registers. Otherwise it is idle. A word taken at the
end of cycle t is in the registers in cycle t + 1, and a data word is written
at the end of it, so after the last data word the loader is idle from cycle
t + 2.

4 Register ring
===============

The ring is a daisy chain of nodes on ring_clk. The node forwards every byte
from ring_in to ring_out with one cycle of latency. ring_out_data repeats
ring_in_data of the cycle before, also while ring_in_valid is low. A packet is three bytes
on consecutive cycles with ring_in_valid high: a header, data bits 7:0 and
data bits 15:8. A cycle with ring_in_valid low ends any partial packet, which
then has no effect on this node. After a ring reset the node frames and serves
packets from the third ring_clk cycle on (Section 6). Table 3 gives the header.

.. table:: Table 3. Ring packet header

   =====  ========  ===================================================
   Bits   Field     Meaning
   =====  ========  ===================================================
   7:5    node      node address; this core is node 1
   4      done      set by the node that served the packet
   3      write     1 write, 0 read
   2:0    register  register address (Table 4)
   =====  ========  ===================================================

The node serves a packet whose node field is 1 and whose done bit is 0. It
forwards the header with done set. For a read it replaces both data bytes with
the register's value. It takes the value once, in the cycle of the data 7:0
byte, and returns it in both bytes. A write takes effect after the third byte. All other
packets pass unchanged. Table 4 is the register map.

.. table:: Table 4. Ring registers

   ====  ==========  ======  ========================================================
   Addr  Name        Access  Bits
   ====  ==========  ======  ========================================================
   0     CONTROL     W       2:0 command: 1 START, 2 HALT, 3 RESUME, 4 LOAD; reads 0
   1     STATUS      R       the core's status word (Table 5)
   2     START_ADDR  R/W     8:0 start address
   3     BREAK0      R/W     8:0 breakpoint address, 15 enable
   4     BREAK1      R/W     8:0 breakpoint address, 15 enable
   5-7   (none)      R       read 0, writes ignored
   ====  ==========  ======  ========================================================

Unused bits read 0 and are ignored on write, so a CONTROL write takes its
code from bits 2:0 alone. Writes to STATUS are ignored. A write to CONTROL
with another code sends no command.
The deep-memory derivative's addresses take bits 9:0 (Section 8).
Ring reset clears START_ADDR, BREAK0, BREAK1 and the status copy.

The status word is copied continuously from the core. Table 5 gives its bits.

.. table:: Table 5. Status word

   ======  ==============  ================================================================
   Bit     Name            Meaning
   ======  ==============  ================================================================
   0       halted          the core is halted
   1       started         a start was taken since core reset
   2       stop_halt_op    stopped by a HALT opcode
   3       stop_break0     stopped by breakpoint 0
   4       stop_break1     stopped by breakpoint 1
   5       stop_ring       stopped by a HALT command
   6       resume_ignored  a resume came with no program started
   7       refused         a start, or a resume of a started program, came while the
                           loader was busy
   8       loader_open     the loader has been opened by LOAD
   9       loader_busy     the loader is busy
   13:10   saturated       ECO 1 and later: bit 10 + N, MAC N's output register loaded
                           a saturated readout since the last start (with ECO 2, since
                           the last start or restart)
   15:14                   0
   ======  ==============  ================================================================

Bits 2 to 7 are cleared only by the next start or resume that is taken. A
resume with no program started sets bit 6 whether or not the loader is busy. A
HALT command to a halted core changes nothing. A core reset clears all status
bits except halted, which it sets.

Bits 13:10 are added by functional ECO 1. Release 1.0 and the 135 MHz grade
read them as 0. Saturation flag N is set at the edge at which MAC N's output
register loads a readout whose rounded value lies outside -2^31 to 2^31 - 1
(Ranohira-DSP core specification, Section 5.3). A readout whose rounded value
is in range sets nothing, even at 0x7FFFFFFF or 0x80000000. Both accumulators
and both product modes count. The flags are sticky. A start that is taken and
a core reset clear them. RESUME, HALT (command or opcode), breakpoints, LOAD,
and refused or ignored commands leave them. A ring reset clears the ring's
status copy only, which the next status transfer refreshes.

The flags count every output register load after the cycle in which a start
is taken, whichever program issued the readout. The MAC pipeline holds in the
start cycle, so no load falls in it, and a readout issued before the start
that is still in the pipeline loads in one of the five cycles after it (at the
end of cycle S + 1 to S + 5 for a start taken in cycle S, or later while the
new program's first CW is frozen). A saturated readout of that kind therefore
sets its flag in the new program. A halted core holds its MAC pipeline too, so
a readout issued just before a HALT opcode or command loads only after the
next resume or start. Firmware that reads the flags after a kernel lets the
kernel run at least five cycles past its last readout before it halts.

Functional ECO 2 of the compact derivative adds one clear. A RESUME that is
taken while the core is halted, one that restarts a started program, clears
bits 13:10 as a taken start does, so that the flags describe the run since the
last start or restart. A RESUME that reaches a running core is also taken by
run control: it clears bits 2 to 7 and changes nothing else. It leaves the
flags, so that a stray RESUME cannot wipe a saturation that the run has
already shown. A refused resume and an ignored resume (no program started)
leave them too. In the RTL the flags' clear is start_taken | (resume_taken &
!running). Release 1.0, the 135 MHz grade, ECO 1 and the compact derivative
without ECO 2 keep the rule of the paragraphs above, under which only a start
clears.

Under ECO 2 nothing meets the clear of a restart either. The core is halted in
the resume's cycle R, so its pipeline holds there: no readout loads, and no
HALT opcode or breakpoint fires at the end of cycle R. A readout that was
frozen at the halt loads in one of the cycles after the resume (at the end of
cycle R + 1 to R + 5, or later while the pipeline is frozen) and sets its flag
in the new run. Table 8 gives the requests that meet a resume.

5 Commands and crossings
========================

A write to CONTROL makes a command in the ring node. The command crosses to
core_clk as a four-phase request and acknowledge, each level through a
two-flop synchronizer. Its payload is the command code, START_ADDR, BREAK0 and
BREAK1 as they stand when its request is raised, so a waiting command takes
them as it leaves the node. The payload registers have no reset. They change
only while the request and the synchronized acknowledge are both low, and they
are captured on the receiver's rising request. The node holds one waiting
command behind the one in flight. A newer command replaces the waiting one.

On an idle node the core acts on a command within one ring_clk cycle and five
core_clk cycles after the ring_clk edge that takes the third byte of its
CONTROL write. The node sends the next command four to eight ring_clk cycles
plus at most three core_clk cycles after the core acts. While the core is out
of reset, the ring's status copy is at most 14 ring_clk cycles older than the
core's status word. The node is not idle in the first four ring_clk cycles
after a core or ring reset, because its command sender arms only then, so a
command that the sender takes in cycle 3 or 4 is sent at the end of cycle 5
(Section 6).

The core acts on every command that it receives. It also loads its breakpoint
addresses and enables from the payload of each one, so a breakpoint written on
the ring takes effect with the next command. They are loaded with the
command's code, so they are in effect in the cycle in which the core acts on
the command, a resume's cycle included. A core reset disables both
breakpoints until the next command. Table 6 gives the actions.

.. table:: Table 6. Commands

   =======  =========================================================================
   Command  Action in the core
   =======  =========================================================================
   START    if the loader is idle: PC = start address, refill, run; else refused
   HALT     halted state set
   RESUME   if the loader is idle and a program was started: run; else refused or
            ignored
   LOAD     loader expects a header
   =======  =========================================================================

The status word crosses the other way by the same handshake. The core repeats
the transfer continuously: it loads the payload from the current status while
the request and the synchronized acknowledge are low, raises the request, and
drops it once the acknowledge is seen.

A sender and a receiver each arm two cycles after their own reset ends. A
sender launches nothing and keeps its payload while it is in reset and until
it is armed, so that its acknowledge synchronizer shows the other side's level
first. A command request that is already high when the command receiver arms
is acknowledged without being acted on. The status receiver captures a request
that is high when it arms, because the status payload is always the current
state. While the core is in reset its status sender is held, so the ring's
status copy keeps its last value until the first transfer after the reset.
The command sender is reset by the core reset as well as by the ring reset
(Section 6).

6 Resets of one domain
======================

core_rst_n and ring_rst_n are asserted asynchronously and released through
two-flop synchronizers: core_rst_n through one on core_clk and one on
ring_clk, and ring_rst_n through one on ring_clk. Each must be held low for at
least three ring_clk cycles. In scan_mode the synchronizers are bypassed.

A core reset alone clears the pipeline, the FIFOs, the loader and the core's
crossing ends. The core comes out halted, with its loader closed. The ring
keeps running and forwarding. Through its synchronizer on ring_clk the core
reset also clears the ring node's command sender, so the request in flight
falls and a waiting command is dropped. The sender stays in reset until two
ring_clk cycles after core_rst_n rises, counted as for a ring reset below with
core_rst_n in place of ring_rst_n. A CONTROL write whose third byte is taken
while core_rst_n is low or in cycle 1 or 2 sends no command. One taken in
cycle 3 may send none, because the synchronizer sees core_rst_n rise up to one
core_clk period after the port (the bound on that path), and one taken in
cycle 4 or later is acted on. The packet itself is forwarded and served as in
Section 4, with done set, so writes to START_ADDR, BREAK0 and BREAK1 take
effect, and done does not show whether a command was sent. A master that needs
to know reads STATUS, for example bit 8 after a LOAD. This timing assumes that
core_clk runs when core_rst_n rises: the core's command receiver must arm
within six core_clk cycles, before the node sends its first command at the end
of cycle 5, or that command is acknowledged without action (Section 5). The
ring's status copy is refreshed by the next status transfer. The SRAM contents
are undefined after the reset (Ranohira-DSP core specification, Section 8), so
the host reloads every memory that the next program uses before it sends
START.

A ring reset alone clears the ring node, its registers, its waiting command and
its status copy, and drops its requests. The core keeps running, and the SRAMs
keep their contents. A command whose request the core had already sampled
before the reset completes with its held payload, since that payload has no
reset. No other command, status change or transfer appears in the core.

The synchronizer releases the ring node two ring_clk cycles after ring_rst_n
rises. Cycles after a ring reset are counted by the rising edges of ring_clk
at which ring_rst_n is high: cycle n ends with the n-th such edge, and a byte
on ring_in in cycle n is taken at that edge. Table 7 gives the node's
behaviour in each cycle. Cycles after a core reset are counted the same way
on core_clk. host_ready and sample_ready rise at the end of cycle 3, so the
first host word or sample is taken at the end of cycle 4.

.. table:: Table 7. Ring node after a ring reset

   ===========  ================================================  =============================================
   Cycle        Byte on ring_in                                   ring_out
   ===========  ================================================  =============================================
   1, 2         dropped, since the node is still in reset         ring_out_valid low, ring_out_data 0x00
   3            taken, and the first valid byte from cycle 3      ring_out_valid low, ring_out_data 0x00
                on is a header
   4 and later  taken as in Section 4                             the byte of the cycle before, as in Section 4
   ===========  ================================================  =============================================

A packet is served only if its header arrives in cycle 3 or later. A write of
that kind takes effect after its third byte, as in Section 4. A packet whose
header arrives in cycle 1 or 2 is not served and has no effect. Its bytes from
cycle 3 on are framed as a packet of their own, so the first of them is taken
as a header. If that byte has node field 1 and done bit 0, it goes on with done
set, and if its write bit is 0 the byte after it is replaced by the low byte
of the register that it names. Such a remainder holds at most two bytes, so it
writes nothing unless the next packet follows it without an idle cycle.

A STATUS read whose header arrives in cycle 3 or 4 returns 0x0000, the cleared
copy. If the core is out of reset throughout the ring reset, the first status
transfer after it loads the copy at the end of cycle 5, and a STATUS read whose
header arrives in cycle 5 or later returns the status word of the latest
transfer. While the core is
in reset the copy stays 0x0000 until the first transfer after the core reset
(Section 5).

7 Contention
============

Table 8 gives the outcome wherever two requests meet on one address or
resource.

.. table:: Table 8. Contention outcomes

   =================================================  ===========================================================
   Case                                               Outcome
   =================================================  ===========================================================
   Both RF write ports name one entry                 write port 1 wins
   RF read and write of one entry in one cycle        the read returns the old value
   Load and store on one bank                         cannot be encoded; one opcode a bank
   Load in the cycle after a store to that address    the load returns the stored word
   Host write against fetch                           cannot meet: the host port is open only while halted
   Start or resume while the loader is busy           refused, refused flag set, loader unchanged
   Start while the last host word is in the loader    refused (the loader is busy)
   Host word in the cycle a start is taken            it is a header or is discarded, never a write
   LOAD taken in cycle L while a host word is in the  a data word taken at the end of cycle L - 1 is dropped with
   loader                                             the transfer, and a word taken at the end of cycle L is the
                                                      first header
   CONTROL write during a core reset, or taken in     no command is sent, and a command that waits in the node
   ring_clk cycle 1 or 2 after core_rst_n rises       when the core reset asserts is dropped; in cycle 3 one may
                                                      be sent or not, and from cycle 4 on it is (Section 6)
   Ring command during a ring reset                   lost with the ring's registers
   Second command while one is in flight              waits in the node; a third replaces it
   Breakpoint during a freeze                         fires when the freeze ends and the PC is loaded
   Breakpoint and HALT opcode in one cycle            halts once; both stop flags set
   Start during a freeze                              the start overrides it; the frozen CW is discarded
   Pop and port push on the sample FIFO in one cycle  both take place
   Push and port pop on the result FIFO in one cycle  both take place
   Push while the full flag is set                    freeze, even if the port takes a word that cycle
   Saturated readout loads in a taken start's cycle   cannot meet: the MAC pipeline holds, and the load sets its
                                                      flag after the start (ECO 1)
   Saturated readout loads as a HALT is taken         the flag and halted are set at the same edge (ECO 1)
   Saturated readout loads during a core reset        cannot meet: the reset holds the flags clear (ECO 1)
   Status transfer as a saturation flag is set        the flag is in the next transfer (ECO 1)
   Resume to a running core as a saturated readout    the flags keep their value and the load sets its flag
   loads                                              (ECO 2)
   Resume to a running core as a HALT opcode or a     the core halts, the stop flag is set, and the flags keep
   breakpoint fires                                   their value (ECO 2)
   Restart by RESUME whose frozen readout saturates   the flags are cleared at the end of cycle R and the
                                                      readout sets its flag at the end of R + 1 to R + 5, or
                                                      later while frozen (ECO 2)
   Saturated readout loads in a restart's cycle       cannot meet: the MAC pipeline holds in cycle R (ECO 2)
   =================================================  ===========================================================


8 Deep-memory derivative
========================

The deep-memory derivative, ``ranohira_dsp_deep``, has the ports, protocols
and timing of Sections 1 to 7 with a program SRAM of 1024 entries and data
banks of 1024 words (Ranohira-DSP core specification, Section 16). Its host
header takes index bit 10 from bit 7, which the other configurations ignore.
Table 9 gives its header word.

.. table:: Table 9. Host header word of the deep-memory derivative

   =======  ===========  =====================================================
   Bits     Field        Meaning
   =======  ===========  =====================================================
   31:29    memory       as in Table 2
   28:19    index        first word index, bits 9:0
   18:8     count        number of data words, 0 to 2047
   7        index        first word index, bit 10
   6:0      (ignored)
   =======  ===========  =====================================================

The 11-bit word index increments after each data word and wraps at 2048. For
the program SRAM, entry = index / 2 over all 11 bits, so the index reaches
every one of its 2048 words, and a whole program takes two headers. The tables
use index bits 8:0 and wrap every 512 words. The data banks use bits 9:0
with one word an entry and wrap every 1024 words.

A header whose bits 7:0 are zero writes the same words as in release 1.0 as
long as its transfer stays within release 1.0's depths: program indices 0 to
1023, table indices 0 to 511 and bank indices 0 to 511. Load images made for
release 1.0 therefore load unchanged. This holds only for headers whose bits
7:0 are zero. A header with bit 7 set, and a transfer that runs past those
depths, write other words than in release 1.0.

Table 10 gives the ring registers whose fields are wider in the derivative.
The other registers are as in Table 4, and unused bits read 0.

.. table:: Table 10. Ring registers of the deep-memory derivative

   ====  ==========  ======  ========================================================
   Addr  Name        Access  Bits
   ====  ==========  ======  ========================================================
   2     START_ADDR  R/W     9:0 start address
   3     BREAK0      R/W     9:0 breakpoint address, 15 enable
   4     BREAK1      R/W     9:0 breakpoint address, 15 enable
   ====  ==========  ======  ========================================================


9 ECO 3
=======

ECO 3 of the deep-memory derivative, ``ranohira_dsp_deep_eco3``, has the
ports, protocols, commands and ring registers of Section 8. It adds one stop,
the saturation halt, which a control word with bit 54 set takes when a
saturation flag is set (Ranohira-DSP core specification, Section 17.1). The
status word keeps the layout of Table 5, and Table 11 gives the bits whose
meaning ECO 3 widens.

.. table:: Table 11. Status word bits of ECO 3

   ======  ==============  ================================================================
   Bit     Name            Meaning
   ======  ==============  ================================================================
   0       halted          the core is halted, by one of the stops of Table 5 or by a
                           saturation halt
   5:2     stop causes     as in Table 5. A saturation halt sets none of them
   13:10   saturated       as in Table 5, since the last start or restart. A CW with bit 54
                           set that executes while one of them is set halts the core
   ======  ==============  ================================================================

A saturation halt leaves bits 7:2 clear, so with the loader open the status
word reads 0x0103 with the flags in bits 13:10, for example 0x0503 for MAC
0 alone. It is the only stop of a started program with bits 5:2 all clear,
which is how firmware tells it from the others. The flags are set and
cleared as under ECO 2. The halt clears nothing, so the host reads at the
halt every flag that loaded up to the halting edge. A RESUME restarts the
halted core and clears the flags and bits 2 to 7 at the end of its cycle.
