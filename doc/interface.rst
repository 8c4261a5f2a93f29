========================================
Ovenbird-FTND Detector Cluster Interface
========================================

1 Cluster ports
===============

The cluster ``ftnd_cluster`` has the ports below. The outputs listed with a clock are
driven from flops, and the inputs go to a flop first. In releases 1.3 and 2.3 ``in_ready``
and ``out_valid`` also pass an AND with rst_n (section 7.2). The budget is the external
delay that the port's logic must allow for against the clock named.

==================  ====  =====  ========  ===========  ==========================================
Port                Dir   Width  Clock     Budget       Function
==================  ====  =====  ========  ===========  ==========================================
clk                 in    1                             core clock, 1.0 GHz or 1.101 GHz by grade
axi_clk             in    1                             AXI clock, clk divided by 2, same origin
rst_n               in    1      async                  core reset, active low
axi_rst_n           in    1      async                  AXI domain reset, active low
in_valid            in    1      clk       0.4 ns       ingress beat valid
in_ready            out   1      clk       0.4 ns       ingress beat accepted
in_data             in    32     clk       0.4 ns       four samples, sample 0 (earliest) in 7:0
out_valid           out   1      clk       0.5 ns       egress word valid
out_ready           in    1      clk       0.5 ns       egress word accepted
out_llr             out   24     clk       0.5 ns       four LLRs, earliest symbol in 5:0
s_axi_awvalid       in    1      axi_clk   1.0 ns       write address valid
s_axi_awready       out   1      axi_clk   1.0 ns       write address ready
s_axi_awaddr        in    12     axi_clk   1.0 ns       write byte address
s_axi_awprot        in    3      axi_clk   1.0 ns       not used
s_axi_wvalid        in    1      axi_clk   1.0 ns       write data valid
s_axi_wready        out   1      axi_clk   1.0 ns       write data ready
s_axi_wdata         in    32     axi_clk   1.0 ns       write data
s_axi_wstrb         in    4      axi_clk   1.0 ns       write byte strobes
s_axi_bvalid        out   1      axi_clk   1.0 ns       write response valid
s_axi_bready        in    1      axi_clk   1.0 ns       write response ready
s_axi_bresp         out   2      axi_clk   1.0 ns       OKAY or SLVERR
s_axi_arvalid       in    1      axi_clk   1.0 ns       read address valid
s_axi_arready       out   1      axi_clk   1.0 ns       read address ready
s_axi_araddr        in    12     axi_clk   1.0 ns       read byte address
s_axi_arprot        in    3      axi_clk   1.0 ns       not used
s_axi_rvalid        out   1      axi_clk   1.0 ns       read data valid
s_axi_rready        in    1      axi_clk   1.0 ns       read data ready
s_axi_rdata         out   32     axi_clk   1.0 ns       read data
s_axi_rresp         out   2      axi_clk   1.0 ns       OKAY or SLVERR
tck                 in    1                             test clock, 50 MHz, asynchronous
tap_tms             in    1      tck       8 ns         test mode select
tap_tdi             in    1      tck       8 ns         test data in
tap_tdo             out   1      tck       8 ns         test data out, falling edge
tap_trst_n          in    1      async                  TAP reset, active low
scan_en             in    1      async                  scan enable request, synchronized
test_mode           in    1      static                 test mode
scan_in             in    N      shift     1.8 ns       scan chain inputs
scan_out            out   N      shift     1.8 ns       scan chain outputs
==================  ====  =====  ========  ===========  ==========================================

N is 8 x ``PART_SCAN_CHAINS`` + ``TOP_SCAN_CHAINS`` = 8 x 8 + 6 = 70. Scan bits 8P to 8P+7
belong to partition ``u_partP`` and bits 64 to 69 to the top-level chains. A scan port is
timed against the shift clock of its chain, which is shift_clk0 for the top-level chains
and shift_clk q for the partitions of column q. Until scan insertion, ``scan_out`` is low
and ``scan_in`` is not read.

The budgets are the same in both speed grades. In the 1.1 GHz grade of release 2.1, clk has
a period of 0.908 ns in func, capture and mbist and of 1.0 ns in shift, and axi_clk has
a period of 1.816 ns, or 2.0 ns in shift (Detector Cluster Specification, section 15.1).
A budget is the external delay in nanoseconds, so the chip's side of a port path keeps its
time and the block's side loses the slack of its clock, as listed below.

==================================  =========  ================================================
Ports                               Clock      Time lost inside the block in the 1.1 GHz grade
==================================  =========  ================================================
in_valid, in_ready, in_data         clk        92 ps
out_valid, out_ready, out_llr       clk        92 ps
s_axi_*                             axi_clk    184 ps
tap_tms, tap_tdi, tap_tdo           tck        none
scan_in, scan_out                   shift      none, because clk runs at 1.0 GHz in shift
==================================  =========  ================================================

2 Partition ports
=================

The partition ``ftnd_part`` has the ports below, all synchronous to the rising edge of its
port ``clk``. The outputs are driven from flops, and the inputs except ``clk`` and the
scan ports pass one flop stage first. The input registers have no reset, and rst_n
resets the control state, valid bits and counters behind them. A transfer presented while
rst_n is low is dropped, and one in the first cycle after rst_n rises is taken. After
reset the shadow set and both active sets are zero.

==========  ====  ================  ========================================================
Port        Dir   Width             Function
==========  ====  ================  ========================================================
clk         in    1                 pair clock, ``shift_clk`` in shift mode
rst_n       in    1                 synchronous reset, active low, synchronized by the top
smp_valid   in    1                 the beat on smp_data belongs to this partition
smp_mark    in    1                 the window that starts with this beat is marked
smp_data    in    32                four samples, sample 0 (earliest) in bits 7:0
smp_credit  out   1                 one pulse for each beat that leaves the ingress FIFO
llr_valid   out   1                 one output word on llr_data
llr_data    out   24                four 6-bit LLRs, earliest symbol in bits 5:0
llr_credit  in    1                 one pulse returns one credit
coef_valid  in    1                 coefficient bus word valid
coef_index  in    4                 1 to 15 writes g(index) into the shadow set, 0 commits
coef_data   in    8                 tap value
coef_busy   out   1                 a commit has not yet been taken by both engines
mbist_run   in    1                 BIST mode and start
mbist_done  out   1                 March finished
mbist_fail  out   1                 a miscompare was seen
scan_en     in    1                 scan enable from the top's clock generator
test_mode   in    1                 test mode
scan_in     in    PART_SCAN_CHAINS  scan chain inputs
scan_out    out   PART_SCAN_CHAINS  scan chain outputs, low until insertion
==========  ====  ================  ========================================================

3 Streams of the cluster
========================

3.1 Ingress
-----------

A beat is transferred on a rising edge of clk at which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` does not depend on ``in_valid`` in the same cycle. Beat j of the
stream after rst_n carries stream samples 4j to 4j+3, with sample 4j+i in bits 8i+7 to 8i
of ``in_data``. ``in_ready`` is low in reset (section 7.2) and stays low until the tap set
has been sent after rst_n (STATUS bit ``core_ready``). Beats taken after rst_n falls and
before ``in_ready`` falls are lost with the stream that rst_n ends. ``in_ready`` also falls
when a memory BIST run starts and stays low until the next rst_n, also after MBIST_CTRL
has been cleared, because the run leaves the partitions' state invalid. The source may
hold ``in_valid`` low for any number of cycles, and ``in_valid`` may fall before its beat
has been taken.

3.2 Egress
----------

A word is transferred on a rising edge of clk at which ``out_valid`` and ``out_ready`` are
both high. Once ``out_valid`` is high, it stays high and ``out_llr`` stays unchanged until
the word is transferred. Word w after rst_n carries the LLRs Q2 of symbols 4w to 4w+3,
with symbol 4w+i in bits 6i+5 to 6i. The words of window k are words 32k to 32k+31, and
windows leave in stream order. ``out_valid`` is low in reset (section 7.2) until words of
the new stream arrive, and from the start of a memory BIST run until the next rst_n. A
BIST start and rst_n are the only exceptions to the rule above, because they flush a word
that is offered at that time.

The specification defines the values of Q2 bit for bit (Detector Cluster Specification,
section 2). Words are delivered for complete windows only. The words of the last 128
symbols of a stream stay in the cluster until the next 128 samples have arrived.

4 Partition buses
=================

4.1 Sample bus and credits
--------------------------

The top sends a beat to a partition only while it holds one of that partition's
``SMP_FIFO_BEATS`` (16) credits. The partition counts the beats it receives to find window
boundaries, because a window is 40 beats and its windows arrive back to back. Its windows
alternate between engine 0 and engine 1, starting with engine 0 after reset.
``smp_mark`` is read only on the first beat of a window. ``smp_credit`` pulses once for
each beat that leaves the FIFO. While the FIFO drains into a loading engine, the pulse
comes at most 8 cycles after the beat's arrival at the port. A beat must not arrive at a
full FIFO.

4.2 LLR stream and credits
--------------------------

The partition holds ``LLR_CREDITS`` (12) credits after reset and sends a word on
``llr_valid`` only while it holds a credit. Each window gives 32 words in symbol order,
and windows leave in arrival order, engine 0's first after reset. Each ``llr_credit``
pulse returns one credit, which the partition can use 2 cycles later. The first word of a
window follows the last out_ram write of that window by 5 cycles.

4.3 Coefficient bus
-------------------

A word with ``coef_index`` 1 to 15 writes ``coef_data`` into g(index) of the shadow set.
A word with ``coef_index`` 0 is a commit. ``coef_busy`` is high at the port 2 cycles after
the commit word (3 at most) and stays high until both engines have taken the shadow set,
which each engine does when it starts the load of a marked window. The cluster sends no
word while ``coef_busy`` is high or within the guard described in section 5.3. A shadow
write therefore does not meet a pending commit inside the partition.

4.4 BIST
--------

``mbist_run`` selects the BIST multiplexers. The March starts when ``mbist_run`` rises and
stops and clears when it falls. ``mbist_done`` rises 2566 cycles after ``mbist_run`` rises
at the port. ``mbist_done`` and ``mbist_fail`` are levels that hold until ``mbist_run``
falls. While ``mbist_run`` is high, functional macro requests are ignored. rst_n must be
pulsed before traffic resumes. All of this section holds in releases 1.0 and 1.1.

Partition edges are counted at the partition's port, where edge 1 is the first rising clk
edge that samples ``mbist_run`` high, or low for its fall. The partition issues no output
RAM read from edge 1 on, but a word whose read was issued before edge 1 still leaves.
``llr_valid`` can therefore be high after edges 1 to 4, and is low after edge 5 and every
later edge while ``mbist_run`` stays high. These words are words of the stream and use the
credits of section 4.2. When ``mbist_run`` falls, the read-out resumes from the output RAM,
which the March has overwritten. From edge 5 after the fall the partition sends such words
while it holds credits, until rst_n. Their content is not defined.

At the cluster the collector closes the egress before the partitions see ``mbist_run``, so
that neither kind of word is offered at ``out_valid``. From then until rst_n the
collector takes no word from its buffers and returns no credit, so each partition sends at
most ``LLR_CREDITS`` (12) words after the fall. Cluster edges are rising clk edges counted
from the rising tck edge of Update-DR that writes MBIST_CTRL = 1 (section 6). The table
below gives what the partition sends and what the cluster's egress shows in each interval
of a BIST run started during traffic, with the intervals in partition edges.

===========================  ===================================  ========================================
Interval                     Partition, ``llr_valid``             Cluster, ``out_valid`` and ``out_llr``
===========================  ===================================  ========================================
Update-DR to the rise        words of the stream                  words of the stream (section 3.2), with
                                                                  ``out_valid`` low after cluster edge 16
                                                                  at the latest and after partition edge 1
Edges 1 to 4 after the rise  words of the stream whose read was   ``out_valid`` low, and these words are
                             issued before edge 1                 held in the collector
Edge 5 to the fall           low                                  ``out_valid`` low, and ``out_llr`` holds
                                                                  the last word offered, or the next word
                                                                  of the stream where the closing edge
                                                                  loads it, which is never offered
Fall to rst_n                words read from the overwritten      ``out_valid`` low, ``out_llr`` unchanged,
                             output RAM, from edge 5 after the    and these words are held in the
                             fall, while credits last             collector
After rst_n                  words of the new stream              ``out_valid`` low until word 0 of the new
                                                                  stream, and no word held before rst_n
                                                                  leaves
===========================  ===================================  ========================================

The bounds of 4 partition edges and 16 cluster edges are those that the testbenches assert.
The check run bist_egress of ``make check-bist-egress``, with the settings of release 1.1
that ``make signoff`` gives it, simulates the cluster RTL with five BIST runs started during
traffic and ``out_ready`` low in 20% of the cycles. It compares every word at ``out_llr``
and every stream word at the partitions' ports with the model's zero-tap case, and fails
where a row of the table does not hold. It measured the last ``llr_valid`` after partition
edge 4, ``out_valid`` low after cluster edge 5, on which ``mbist_run`` rises at the
partitions' ports, and up to 12 words from one partition after the fall, none of which
reached ``out_llr``. The RTL of release 1.0 gives the same figures. With the grade's
settings at clk 0.908 ns the closing edge loaded the next word of the stream into
``out_llr`` in one of the five runs. The check fails on an
RTL copy that reads the output RAM during the BIST and on one that reopens the egress when
the run ends, as ``make check-bist-egress-faults`` shows.

In release 1.0 ``mbist_fail`` rises on a miscompare of any read data that a wrapper
returns while ``mbist_run`` is high. A functional read issued in the three cycles before
the start is compared with the March pattern and can raise it, so the result is valid only
for a run that starts with the macros idle. In release 1.1 ``mbist_fail`` rises only on a
miscompare of the data of the BIST controller's own reads, and the result is valid also
for a run that starts during traffic (Detector Cluster Specification, section 10.2).

5 Registers
===========

5.1 Register map
----------------

The AXI4-Lite slave decodes byte addresses with 32-bit data. Its registers are listed
below.

================  ================  ======  ============================================================
Offset            Name              Access  Content
================  ================  ======  ============================================================
0x000             ID                RO      0x46544E44
0x004             STATUS            RO      bit 0 ``commit_pending``, bit 1 ``core_ready``, other bits 0
0x008             COMMIT            WO      writing 1 to bit 0 commits the shadow set, reads 0
0x040 + 4m        TAP_m             RW      bits 7:0 shadow g(m), m = 1 to 15, other bits read 0
0x0C0 + 4m        COMMITTED_TAP_m   RO      bits 7:0 g(m) of the last committed set, m = 1 to 15
================  ================  ======  ============================================================

``commit_pending`` is high while a committed set waits to be sent or has not yet been
taken by all 16 engines, while rst_n holds the transfer unit, and during its start-up of
16 clk cycles after rst_n. ``core_ready`` is high once ``in_ready`` has been enabled after
rst_n and the tap resend. It falls when a memory BIST run starts and stays low until the
next rst_n and tap resend.

5.2 Access rules
----------------

The responses of the slave are given below.

=============================================  ======================================
Access                                         Outcome
=============================================  ======================================
read of a register in the map                  value, OKAY
write of TAP_m with wstrb[0] = 1               bits 7:0 written, OKAY
write of COMMIT with wstrb[0] = 1, bit 0 = 1   commit, OKAY
write of COMMIT with bit 0 = 0                 no effect, OKAY
write of TAP_m or COMMIT with wstrb[0] = 0     no effect, OKAY
write of ID, STATUS or COMMITTED_TAP_m         ignored, OKAY
read of any other address                      data 0, SLVERR
write of any other address                     ignored, SLVERR
=============================================  ======================================

All 12 address bits are decoded. An address with bits 1:0 not zero, and the offsets 0x040
and 0x0C0 (m = 0), are other addresses.

The slave accepts AW and W together. ``s_axi_awready`` and ``s_axi_wready`` are high
together for one cycle, one cycle after an edge that sees both valids high while
``s_axi_bvalid`` is low, and ``s_axi_bvalid`` follows one cycle after the handshake.
``s_axi_arready`` is high for one cycle, one cycle after an edge that sees
``s_axi_arvalid`` high while ``s_axi_rvalid`` is low, and ``s_axi_rvalid`` follows one
cycle after the handshake. The slave holds one write and one read at a time.
``s_axi_awprot``, ``s_axi_arprot``, ``s_axi_wdata`` bits 31 to 8 (bits 31 to 1 for
COMMIT) and ``s_axi_wstrb`` bits 3 to 1 are not used.

5.3 Tap writes and commits
--------------------------

A TAP_m write takes effect in the register file in the cycle of its handshake, also while
a commit is pending and with no sample traffic, and its response follows at once. A
COMMIT write copies the shadow set into the committed set in the cycle of its handshake
and sets ``commit_pending``. The transfer unit then sends the committed set to the
partitions as soon as no earlier commit is pending there. It sends 15 words (index 1 to
15) and one commit word, waits 16 clk cycles, and then waits until ``coef_busy`` is low in
all partitions. Tap sets and their windows follow the commit rule of the Detector
Cluster Specification, section 7. A window takes the new set when its first beat enters
the sample broadcast (the distributor's output register) on a later clk edge than the
commit word.

The commit word enters the broadcast at the times below. The partitions are free when
``coef_busy`` is low at the ports of all eight partitions, which is the case once every
engine has started the load of one of the windows marked for the previous set.

==============================================  ==============================================
Case                                            Commit word in the broadcast
==============================================  ==============================================
COMMIT while the partitions are free and no     on the 22nd rising clk edge after the COMMIT
set is being sent                               handshake
COMMIT waiting for the partitions               on the 26th rising clk edge after the edge on
                                                which ``coef_busy`` falls at the last
                                                partition's port
COMMIT while a set is being sent, with its      18 clk cycles later than that set's commit
handshake at least 4 clk edges before that      word would have been, for each such COMMIT,
set's commit word enters the broadcast, that    because the transfer restarts with the new set
is, by the 18th rising clk edge after the
handshake of a COMMIT that started a transfer
from free partitions
COMMIT while a set is being sent, with a later  unchanged for the set being sent, and the new
handshake, from the 20th edge on in the case    set waits for the partitions as in the second
above                                           row
==============================================  ==============================================

The 26 cycles are the longest time from the partitions being free to the commit word. A
source that pauses the stream at a window boundary, so that the next window takes the new
set, must keep it paused until the partitions are free and 26 more clk cycles have passed.
With the partitions already free, 22 clk cycles after the COMMIT handshake are enough.

6 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. The
instructions and their data registers are listed below.

==============  ======  =====  =====================================================
Instruction     Code    Bits   Data register
==============  ======  =====  =====================================================
IDCODE          0001    32     0x1F7D0001, the instruction after reset
MBIST_CTRL      1000    1      written at Update-DR, captures the value it holds
MBIST_STATUS    1001    10     captured at Capture-DR as shown below
BYPASS          1111    1      all other codes select BYPASS as well
==============  ======  =====  =====================================================

The MBIST_STATUS bits are listed below. The data registers shift LSB first. ``tap_tdo``
changes on the falling edge of tck and is 0 outside Shift-IR and Shift-DR.

======  ==============  ==========================================================
Bit     Name            Meaning
======  ==============  ==========================================================
0       done            all eight partitions have finished the March
1       fail            a partition has seen a miscompare, reads 0 while done is 0
9:2     fail_part       bit p+2 is the fail flag of partition p, reads 0 while done is 0
======  ==============  ==========================================================

Writing 1 into MBIST_CTRL starts the BIST in all partitions. Writing 0 stops it and
clears done and fail.

MBIST_STATUS is loaded on the rising tck edge that leaves Capture-DR. The BIST sequencer
sets and clears done on clk edges, and tck edges are counted here from the first rising
tck edge after such a clk edge, which is edge 1. A capture reads done = 1 from edge 5
after the clk edge that sets done, or from edge 6 when that clk edge comes so close before
edge 1 that the first synchronizer flop takes the change one edge late. A capture never
returns done = 1 with fail bits other than those of the run that set done.

rst_n during or after a BIST run clears done and the fail bits in the sequencer on one clk
edge, about two clk cycles after rst_n falls. A capture on edge 1 or 2 after that clk edge
still reads the status of the run that set done, for example 0x3FF after a run in which
every partition failed, and a capture from edge 3 on reads 0. With the late synchronizer
flop of the case above, a capture on edge 3 also reads the old status, and the reads of 0
start on edge 4. While MBIST_CTRL holds 1, the BIST starts again after rst_n rises
(section 8). MBIST_STATUS then reads 0 during the new run and reads its result once that
run is done.

7 Resets
========

7.1 Each reset alone
--------------------

Each reset is asserted asynchronously and released synchronously in its domain. The
table below gives what each one does alone, and its minimum length.

==============  =================  ============================================================
Reset           Minimum length     Effect alone
==============  =================  ============================================================
rst_n           16 clk cycles      The distributor, collector, partitions, transfer unit, clk
                                   side of the BIST sequencer and clock generator are cleared.
                                   Windows in flight are lost, and the stream restarts with
                                   window 0. The register file keeps its shadow and committed
                                   sets, and the committed set is sent again before
                                   ``in_ready`` rises. Without a COMMIT since axi_rst_n the
                                   set is zero and is not sent.
axi_rst_n       8 axi_clk cycles   The AXI slave and register file are cleared, with all taps
                                   at 0 and no COMMIT waiting to be sent. A transfer that has
                                   not yet sent its commit word is abandoned. A set whose
                                   commit word has already been sent is still taken by the
                                   engines, and STATUS ``commit_pending`` stays high until
                                   they have taken it. The partitions keep their active sets
                                   and the sample stream continues.
tap_trst_n      10 ns, tck may     The TAP goes to Test-Logic-Reset with IDCODE selected, and
                be stopped         MBIST_CTRL is cleared, which ends a BIST run.
==============  =================  ============================================================

After rst_n and axi_rst_n together, all taps are zero. A reset shorter than its minimum
length has no defined effect.

7.2 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset:

* In releases 1.3 and 2.3 ``in_ready`` and ``out_valid`` fall within D of the fall of rst_n
  at the pins, in every reset and from every power-up state. D is one clk period of the
  grade, 1.0 ns or 0.908 ns. A receiver with the output delay of section 1 sees both ports
  low by the 3rd rising clk edge that samples rst_n low (Detector Cluster Specification,
  section 9). Both ports can change at any time from the fall of rst_n and carry no
  transfer until the 3rd edge. The flops that take them must be cleared asynchronously by
  the same rst_n, and at power-up rst_n must be low at least D before the first rising clk
  edge (Detector Cluster Integration Notes, section 3). ``in_ready`` stays low until the
  committed set has been sent again.
* In releases 1.0 to 1.2 and 2.0 to 2.2 ``in_ready`` and ``out_valid`` are low from the 5th
  rising clk edge after rst_n falls, on which the distributor and the collector enter
  reset. ``in_ready`` stays low until the committed set has been sent again. In the first
  reset after power-up both ports hold their power-up values until that entry, which comes
  on the 6th edge at the latest, depending on the power-up state of the clock generator
  (Detector Cluster Specification, section 9). Until then a beat can be taken, and a word
  can be offered that belongs to no stream.
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` fall on the 3rd rising edge of axi_clk after axi_rst_n falls, on which
  the AXI slave and register file enter reset, and stay low while the release pipeline
  holds the AXI domain. A handshake can still take place on the first three edges, and its
  response can then be lost with the reset. At power-up, with rst_n and axi_rst_n asserted
  together, the AXI clock gate and test multiplexer hold their power-up states until the
  clock generator enters reset on the 3rd clk edge. These outputs then fall by the 5th
  rising edge of axi_clk, and a handshake can take place up to and including that edge.
* The TAP stays in Test-Logic-Reset while tap_trst_n or its release synchronizer holds it.

The check run powerup of ``make check-powerup`` simulates the first reset of the cluster
RTL from each of the eight power-up codes of the clock generator's state register. It
takes every value of the generator's cycle counter and internal scan enable, every ring
value in SHIFT and every power-up pair of the core synchronizer's two ordinary flops. The
other reset-path flops and the flops that drive both ports start in three ways: with every
reset stage released and both ports high, at random, and unknown, 4,416 starts in all.

On the RTL of releases 1.3 and 2.3 the check has two rules. The rst_n rule fails where
``in_ready`` or ``out_valid`` is high at any time while rst_n is low, and the partition
rule where either is high on an edge after the distributor, the collector or any partition
has entered reset. The check also fails where after the release ``out_valid`` rises or
``in_ready`` does not rise on the edge of section 7.3. Both ports were low from the first
step after rst_n fell in every start, at clk 1.0 ns and 0.908 ns. Each rule has a fault run
of its own. The partition rule, with the rst_n rule off, fails on the RTL of releases 1.2
and 2.2, and the starts on which it fails include the 111 from SHIFT in which ``in_ready``
was high after a partition had entered reset. The rst_n rule, with the partition rule off,
fails on the RTL of release 1.3 or 2.3 with the AND of ``in_ready`` removed. The same check
runs on the final netlist of each grade from SHIFT, CLOSE, SETTLE and CAPTURE.

On the RTL of releases 1.0 to 1.2 and 2.0 to 2.2 the check fails where ``in_ready`` or
``out_valid`` is not low after the entry edge that the specification gives for the code,
or after the distributor or the collector has entered reset, and where after the release
``out_valid`` rises or ``in_ready`` does not rise on the edge of section 7.3. Both ports
were last high on the 5th edge from OPEN, HOLD and the unused codes and on the 6th from
SHIFT, CLOSE, SETTLE and CAPTURE, each time on the edge on which the distributor and the
collector entered reset. The same figures came from the sources of release 1.1 and of the
1.1 GHz grade, the latter at clk 0.908 ns. With the bound of ``in_ready`` one edge short the
check fails, as ``make check-powerup-faults`` shows.

7.3 First cycle after a reset
-----------------------------

The outcome of an access in the first cycle after each reset ends is given below.

==============  ===============================================================================
Reset           Access in the first cycle after release
==============  ===============================================================================
rst_n           A beat offered on ``in_valid`` waits, because ``in_ready`` stays low until the
                partitions hold the committed set. ``in_ready`` rises on the 25th rising clk
                edge after rst_n rises when no set is resent, and on the 44th when the
                committed set is resent, unless axi_rst_n holds the AXI domain. A COMMIT
                whose handshake comes by the 39th rising clk edge after rst_n rises restarts
                the resend and moves the rise of ``in_ready`` 18 edges later for each such
                COMMIT (the 62nd edge for one). A later COMMIT does not move the rise. Window
                0 then takes the resent set, and the new set follows by the commit rule
                (section 5.3). The first beat taken carries stream samples 0 to 3.
                An AXI or TAP access is not affected by rst_n and completes normally.
                STATUS reads ``core_ready`` = 0 until ``in_ready`` is enabled.
axi_rst_n       An AXI read or write offered in the first axi_clk cycle waits, because the
                ready outputs stay low while the release pipeline holds the AXI domain. No
                handshake takes place on the first five rising edges of axi_clk after
                axi_rst_n rises, and a waiting access is taken on the sixth or seventh.
                The registers then read as after reset, with all taps 0.
tap_trst_n      The release passes a two-flop synchronizer on tck. The TAP stays in
                Test-Logic-Reset on the first two rising edges of tck after tap_trst_n
                rises, whatever tap_tms is, and leaves it at the earliest on the third.
                tap_tms must be held high until that edge, so that the first state change
                comes on a known edge.
==============  ===============================================================================

8 Requests that meet
====================

The outcome of each case in which two requests meet on one address or resource is given
below.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
AXI write and read of one register whose   The read returns the value before the write.
handshakes complete in the same cycle
AXI write and read of different            Independent, and the order is free.
registers in the same cycle
TAP_m write while a commit is pending      The shadow value is written at once, OKAY. The
                                           pending set is not changed.
COMMIT while a commit is pending           The committed set is overwritten at once, OKAY.
                                           Only the latest set is sent once the partitions
                                           are free, and an intermediate set may not reach
                                           the detector. ``commit_pending`` stays high until
                                           the latest set has been taken.
COMMIT while the transfer unit is          The transfer unit starts again with the new set,
sending an earlier set                     or sends the earlier set first, depending on the
                                           edge of the handshake (section 5.3). No partition
                                           takes a mix of two sets.
COMMIT in the cycle of a STATUS read       The read returns the value before the write.
COMMIT with no sample traffic              Completes at once. The set is sent, and the engines
                                           take it on the first 16 windows that follow.
BIST start during traffic                  ``in_ready`` and ``out_valid`` fall and stay low
                                           until the next rst_n, and a word on ``out_llr``
                                           that was not taken is lost with the windows in
                                           flight. The register file keeps its sets. rst_n
                                           must be pulsed after the BIST before traffic
                                           resumes. In release 1.0 a functional macro read
                                           that is in flight at the start is compared as a
                                           BIST read, so the fail bits of such a run are not
                                           valid, and a BIST run whose result counts starts
                                           after rst_n with ``in_valid`` held low. In
                                           release 1.1 such a read is not compared, and the
                                           fail bits are valid.
BIST stop (MBIST_CTRL = 0) before done     The March stops, and done and fail are cleared.
                                           ``in_ready`` stays low until rst_n.
rst_n during a BIST run                    The BIST sequencer's clk side is cleared. MBIST_CTRL
                                           still holds 1, and the BIST starts again after
                                           rst_n ends and closes the ingress and egress
                                           again.
rst_n while a commit is pending            The pending set is the committed set, and it is
                                           sent after rst_n before ``in_ready`` rises.
axi_rst_n while a set is being sent        A transfer without its commit word is abandoned.
                                           The shadow words already sent are replaced by the
                                           next transfer, and the active sets stay as they
                                           were. After the commit word the transfer finishes.
axi_rst_n during sample traffic            The stream and the partitions are not affected.
tap_trst_n during sample traffic           The stream and the partitions are not affected.
tap_trst_n during a BIST run               MBIST_CTRL is cleared, which ends the run.
                                           ``in_ready`` and ``out_valid`` stay low until
                                           rst_n.
=========================================  ====================================================

9 Test ports
============

``scan_en`` and ``test_mode`` are set for a mode and held while it lasts. ``scan_en`` is
synchronized with two flops and acts only through the clock generator. A change of
``scan_en`` goes through this sequence:

1. The current ring round is finished, up to and including ring bit 3.
2. All clock gates are closed for 8 clk cycles.
3. The internal scan enable switches, and the gates stay closed for 8 more clk cycles.
4. Into shift, the gates reopen with the ring at bit 0. Into capture, exactly two clk pulses
   reach all pairs and the top level together, and one axi_clk pulse reaches the AXI
   domain. The gates then stay closed until ``scan_en`` rises again.

A shift cycle therefore lasts 4 ns with the pairs 1 ns apart, and all pairs get the same
number of shift pulses. In the 1.1 GHz grade this needs clk at 1.0 GHz while the block
shifts, as the Detector Cluster Integration Notes, section 2, state. The first shift pulse
of pair 0 comes at least 16 clk cycles after the synchronized ``scan_en`` rises, and scan
data must be stable from then on.
