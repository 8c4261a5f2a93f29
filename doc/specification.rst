============================================
Ovenbird-FTND Detector Cluster Specification
============================================

1 Design
========

1.1 Function
------------

The cluster detects one real rail (I or Q of one polarization) of a 32 GBd DP-QPSK link
whose symbol spacing is compressed to 0.8 of the Nyquist spacing. Twelve clusters serve
each rail, 48 in all. Each symbol b(n) is +1 or -1, and the matched-filter output is

::

   y(n) = sum over m of g(m) b(n-m) + noise,        g(-m) = g(m)

The detector is max-log-MAP on the Ungerboeck observation model. A trellis of 8 states
covers taps 1 to 3. Pass 1 runs the trellis on y. Pass 2 first removes the tail beyond the
trellis memory on both sides with a soft canceller, which uses soft symbols made from the
pass-1 LLRs, and then runs the trellis again on the cancelled samples. The cluster takes
four 8-bit samples per cycle from the equalizer and delivers four 6-bit LLRs per cycle to
the SD-FEC decoder.

1.2 Levels and units
--------------------

The cluster ``ftnd_cluster`` is the top level and contains eight copies of the hardened
partition ``ftnd_part`` (``u_part0`` to ``u_part7``). Both levels are signed off
separately, each with its configuration and limits. The top level contains the units
below.

===================  =========================================================================
Unit                 Function
===================  =========================================================================
distributor          ingress skid buffer, window cutter, sample broadcast with one credit
                     counter per partition, marking of windows after a tap commit
spine                pipeline registers between the spine units and the partition columns
collector            in-order merge of the eight LLR streams into the egress port
AXI4-Lite slave      register file with the shadow and committed tap sets
transfer unit        sends the committed tap set on the coefficient bus (clk domain)
TAP                  IEEE 1149.1 controller with the BIST instructions
BIST sequencer       starts the partitions' BIST and collects done and fail
clock generator      pair clock gates, shift-phase ring, internal scan enable
reset control        one synchronizer for each reset and clock domain, reset distribution
===================  =========================================================================

The partition contains the units below.

===================  =========================================================================
Unit                 Function
===================  =========================================================================
ingress              16-beat sample FIFO with credit return, window beat count, 4-to-3
                     repacking, load into the sample RAM of the engine that owns the window
scheduler            phase sequence of both engines, canceller interlock
coefficient regs     shadow tap set, and one active set with its eight I(s) per engine
engine 0, engine 1   sample reader, branch metrics, forward and backward ACS arrays,
                     normalizer, LLR unit, word packers
canceller            soft mapper, soft-symbol window and pipelined sum, shared by the engines
llr1 port            arbiter of the single llr1_ram port
egress               arbiter of the single out_ram port, in-order read-out, LLR credits
memory BIST          one March controller for the six macros
===================  =========================================================================

The canceller size K is the parameter ``CANCEL_PAIRS``, which is 12. Values from 6 to 12
are accepted. K changes the canceller's area and the arithmetic of pass 2, but not the
schedule or the throughput.

2 Arithmetic
============

The reference model and the RTL implement this section bit for bit. All values are
two's complement integers unless noted.

2.1 Samples, taps and trellis
-----------------------------

Input samples y(n) have 8 bits. Inside the partition a sample has 9 bits, which holds
both a sign-extended y(n) and a cancelled sample c(n). The taps g(1) to g(15) have 8 bits
each. g(0) is not used, because its term is constant for b = +1 or -1. Taps 1 to 3 form
the trellis and taps 4 to 3+K feed the canceller. Taps above 3+K are stored and ignored.

A symbol b = +1 is the bit d = 0 and b = -1 is d = 1. The state before step n is
s = 4 d(n-1) + 2 d(n-2) + d(n-3). The input bit u = d(n) leads to the next state
s' = 4u + (s >> 1). The two predecessors of s' = 4u + t are therefore 2t and 2t+1.

The interference of a state is

::

   I(s) = g(1) b(n-1) + g(2) b(n-2) + g(3) b(n-3)

It is at most 384 in magnitude and is held in 10 bits. Each engine computes its eight
I(s) values when it takes a tap set. The branch metric is

::

   gamma(n, s, u) = (1 - 2u) (x(n) - I(s))

where x(n) is y(n) in pass 1 and c(n) in pass 2. The magnitude of x - I is at most 640,
which needs 11 bits.

2.2 Recursions
--------------

A window has 160 positions, n = 0 to 159. The recursions are defined on unbounded
integers as follows.

::

   A_0(s)       = 0
   A_n+1(s')    = max over the two predecessors s of  A_n(s) + gamma(n, s, u)
   B_160(s)     = 0
   B_n(s)       = max over u of  B_n+1(4u + (s >> 1)) + gamma(n, s, u)

The ACS arrays keep A and B modulo 2^13 (13-bit wrap) and compare a >= b as
((a - b) mod 2^13) < 2^12. The result is identical to the unbounded one because all
differences that are compared or stored stay below 2^12 in magnitude:

* Each state at step n is reached from each state at step n-3 by one path only. Two paths
  of three steps from the same state differ by at most 3 x 512 in their sample terms and
  9 x 256 in their tap terms. The spread of A_n or B_n over the eight states is therefore
  at most 3840.
* The two candidates of one ACS differ in a single symbol. Flipping one symbol changes the
  branch of that symbol by at most 1280 and the three following branches by at most 768
  together. The candidates therefore differ by at most 2048.

2.3 Stored forward metrics and LLRs
-----------------------------------

The forward phase stores each state's distance below the best state of that step,
saturated at 255:

::

   F_n(s) = min(255, max over r of A_n(r) - A_n(s))         n = 0 .. 159

F_0 is zero in all states. The backward phase forms the LLR of step n from the stored
F_n and the B_n+1 that it has just computed:

::

   V(s, u) = -F_n(s) + gamma(n, s, u) + B_n+1(4u + (s >> 1))
   L(n)    = max over s of V(s, 0)  -  max over s of V(s, 1)

A positive L favours b(n) = +1. V and L are formed from B values taken relative to
state 0 and need 14 bits. The LLRs are scaled by an arithmetic shift right by 3 and
saturated as shown below.

==========  ================================  ========  ==================
LLR         Value                             Width     Positions
==========  ================================  ========  ==================
Q1(n)       clamp(floor(L/8), -15, 15)        5 bits    0 to 159
Q2(n)       clamp(floor(L/8), -31, 31)        6 bits    16 to 143
==========  ================================  ========  ==================

2.4 Soft symbols and canceller
------------------------------

The soft symbol is S(q) = sign(q) T[abs(q)] in units of 1/16, held in 5 bits. T[k] is
15 tanh(k/4) rounded to an integer, as listed below.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k       0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
T       0   4   7  10  11  13  14  14  14  15  15  15  15  15  15  15
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

With S(j) = S(Q1(j)) inside the window and S(j) = 0 for j < 0 or j > 159, the cancelled
sample is

::

   acc(n) = sum for m = 4 to 3+K of g(m) (S(n-m) + S(n+m))
   c(n)   = clamp(y(n) - ((acc(n) + 8) >> 4), -256, 255)

Each product is at most 3840 in magnitude, and a sum of at most 12 terms fits an 18-bit
accumulator. The shift is arithmetic. c(n) replaces y(n) in the sample RAM during P2F.

2.5 Widths
----------

The widths below hold for all accepted values of K.

=========================  =======  ===========================================
Quantity                   Bits     Range
=========================  =======  ===========================================
sample y                   8        -128 .. 127
sample x (y or c)          9        -256 .. 255
tap g(m)                   8        -128 .. 127
interference I(s)          10       -384 .. 384
branch metric              11       -640 .. 640
path metrics A, B          13       modulo 2^13
stored forward metric F    8        0 .. 255, unsigned
V and L                    14
canceller accumulator      18
soft symbol S              5        -15 .. 15
=========================  =======  ===========================================

3 Windows
=========

The distributor cuts the sample stream into windows of 160 samples that overlap their
neighbours by 16 samples on each side. Window k holds stream samples 128k-16 to 128k+143
and retires symbols 128k to 128k+127, which are window positions 16 to 143. In beats of
four samples, window k is stream beats 32k-4 to 32k+35, and its last 8 beats are the first
8 beats of window k+1. Those 8 beats are sent to both partitions at once. Window k is
processed by partition k mod 8 on engine floor(k/8) mod 2.

The stream starts at sample 0 after each rst_n. Samples with a negative index are zero, so
window 0 begins with four zero beats that the distributor makes itself once the first
ingress beat is present. Both recursions start with all states equal, the forward one at
position 0 and the backward one at position 159. The canceller reaches at most 3+K = 15
positions to either side of a retired symbol, and the overlap of 16 covers that reach for
all retired symbols. A window is processed only once all 160 samples have arrived. The
stream has no flush. The last, incomplete window of a stream stays in its partition until
more samples arrive or rst_n is asserted.

4 Memories
==========

4.1 Macros
----------

Each partition holds six single-port macros of the kit behind wrappers (``sram_256x64``,
``sram_64x28``) that add the BIST multiplexers. The macros and their use are listed below.

==========  ===============  ========  ===================================================
Instance    Macro            Owner     Use
==========  ===============  ========  ===================================================
fwd_ram0    fakeram_256x64   engine 0  forward metrics of the current forward phase
fwd_ram1    fakeram_256x64   engine 1
smp_ram0    fakeram7_64x28   engine 0  received samples, replaced by the cancelled samples
smp_ram1    fakeram7_64x28   engine 1  during P2F
llr1_ram    fakeram7_64x28   shared    pass-1 LLRs, one half of 32 words for each engine
out_ram     fakeram7_64x28   shared    pass-2 LLRs, one half of 32 words for each engine
==========  ===============  ========  ===================================================

A wrapper registers the macro inputs behind the BIST multiplexers and registers the read
data. A request made in cycle t reaches the macro in cycle t+1, and its read data can be
used in cycle t+3. A read of a word in the cycle after a write of that word returns the
new word. The project provides the simulation models of both macros, because the kit has
none for fakeram7_64x28.

4.2 Word formats
----------------

The words are laid out as below, where e is the engine. Unused upper bits are zero.

==========  =============  ==========================================================
Macro       Word           Content
==========  =============  ==========================================================
smp_ram     w = 0 .. 53    sample of position 3w+j in bits 9j+8 to 9j, word 53 holds
                           position 159 only
fwd_ram     n = 0 .. 159   F_n(s) in bits 8s+7 to 8s
llr1_ram    32e + w        Q1 of position 5w+j in bits 5j+4 to 5j
out_ram     32e + w        Q2 of position 16+4w+j in bits 6j+5 to 6j
==========  =============  ==========================================================

5 Schedule
==========

5.1 Phases
----------

Each engine takes a window through a load and four phases, as listed below. P1F, P1B, P2F
and P2B are pass-1 forward, pass-1 backward, pass-2 forward and pass-2 backward. One
trellis step enters an engine per cycle at most, and P2F reads llr1_ram through the soft
mapper and the canceller.

=====  =========  =============  ===========================  =======================
Phase  Length     Positions      Reads                        Writes
=====  =========  =============  ===========================  =======================
load   54 words                  ingress FIFO                 smp_ram (y)
P1F    160 steps  0 to 159       smp_ram (y)                  fwd_ram
P1B    160 steps  159 to 0       smp_ram (y), fwd_ram         llr1_ram (Q1)
P2F    160 steps  0 to 159       smp_ram (y), llr1_ram        smp_ram (c), fwd_ram
P2B    144 steps  159 to 16      smp_ram (c), fwd_ram         out_ram (Q2)
=====  =========  =============  ===========================  =======================

P2B runs 144 steps, from position 159 down to 16, because the backward metrics below
position 16 feed no output. A window is loaded only when its engine has issued the last
step of P2B of its previous window. Until then the window's beats stay in the ingress FIFO,
its credits stop, and the stream is throttled. The load starts when the first beat of the
window is at the head of the FIFO, and P1F starts in the next cycle. An engine copies the
shadow set into its active set when it starts the load of a marked window.

P1F has priority over the load on the smp_ram port, and its reader reads a word only after
the load has written it. Its first step comes 8 cycles after the load start. P1F reads one
word in three cycles, so while it runs the load writes two words in three cycles. The load
alone would drain the ingress FIFO at 0.75 beats per cycle, but with P1F running it drains
at most 0.5 beats per cycle (two samples per cycle). This drain rate enters the credit loop
of section 6.1, which paces the stream of the whole cluster.

A backward phase starts its first step only after the last fwd_ram word of the forward
phase before it has been written. P2B also waits until the engine's previous output has
been read out of out_ram, and P2F waits until the canceller is free. When both engines
wait for the canceller, the one that did not use it last goes first.

5.2 Cycle budget
----------------

Each engine must process one window in 736 cycles, so that each partition retires 256
symbols in that time. An engine makes one ACS step per cycle at most, and its period is the
sum of its recursion steps and the idle cycles between its phases. The budget of one window
on one engine and the cycles of the design are given below. The design column is the
steady state of the partition testbench's sustained run (``+test=sustained``) at K = 12.

=============================================  ============  ========
Interval                                       Budget        Design
=============================================  ============  ========
P1F, P1B and P2F steps, 3 x 160                480           480
P2B steps, positions 159 down to 16            144           144
P1F to P1B, idle                                             5
P2F to P2B, idle                                             7
P2B to P1F of the next window, idle                          6
three short turnarounds together               at most 24    18
P1B to P2F, idle                               at most 29    22
engine period                                  at most 677   664
=============================================  ============  ========

The load of the next window starts as soon as P2B has issued its last step, one cycle
before that step reaches the ACS array. The first P1F step follows the load start by 8
cycles, which leaves 6 idle cycles between two windows. The gap from P1B to P2F holds the
last five stages of the LLR pipeline and the time from the last Q1 to the first pass-2
branch metric. The requirement limits that time to 24 cycles, which gives the budget of 29,
and the design takes 17. The budget of 677 cycles leaves 59 cycles of the 736. The
partition testbench's sustained run reports 664 cycles per 256 retired symbols (figure
``cycles_per_256_llrs``).

5.3 Engine pipeline
-------------------

The stages of one trellis step, counted from the cycle t in which it is issued, are given
below.

=====  ==================================================================================
Cycle  Stage
=====  ==================================================================================
t      sample issued, and in a backward phase the fwd_ram read of F_n requested
t+1    x(n) - I(s) for the eight states
t+2    branch metrics registered with both signs, ACS step
t+3    normalizer stage 1 (metrics relative to state 0), LLR stage 1
t+4    normalizer stage 2 and fwd_ram write of F_n, LLR stage 2
t+5    LLR stage 3
t+6    LLR stage 4 (best for u = 0 and u = 1)
t+7    LLR stage 5 (L, shift by 3 and clamp)
t+8    Q1 or Q2 in the word packer, and a full word requests its RAM port
=====  ==================================================================================

Each ACS array is a one-cycle loop of 13-bit modulo metrics and holds nothing else. Stored
forward metrics and LLRs are formed outside the loops from metrics taken relative to
state 0.

The canceller holds the soft symbols S(n-3-K) to S(n+3+K) in a shift register of 2K+7
entries. At the start of a P2F it reads words 0 to 3 of the engine's half of llr1_ram and
loads the entries of positions 0 to K+3 as the words arrive, with the lower K+3 entries at
zero. After that one soft symbol is shifted in per step from a prefetch buffer of two
words. The sum is pipelined over five stages (pair sums, products with the taps of the
engine served, sums of four products, the total, and the rounded subtraction with its
clamp). At K = 12 the third stage forms three sums of four.
c(n) goes to the engine's branch metric unit and, three to a word, back into its smp_ram.

5.4 Shared ports
----------------

The engines keep no fixed offset, and their phases can meet in any way, for example after
reset or after a stall at the egress. Each port with more than one user is arbitrated in
each cycle by the rules below.

============  =======================================  ================================================
Port          Users                                    Rule
============  =======================================  ================================================
smp_ram e     c(n) write-back, sample reader, load     write-back first, then the reader, then the load
fwd_ram e     forward write, backward read             never together, because of the phase sequence
llr1_ram      P1B writes of both engines, canceller    writes first, engine 0 before engine 1, a
              prefetch read                            losing write waits one cycle, and the read takes
                                                       any cycle without a write
out_ram       P2B writes of both engines, read-out     writes first, engine 0 before engine 1, and the
                                                       read-out pauses for a write
canceller     P2F of both engines                      one P2F at a time
============  =======================================  ================================================

The rules also cover the hazards inside one engine, such as the last P1B write to llr1_ram
against the same engine's P2F prefetch. The model and the RTL assert at most one user per
cycle of the canceller and of each macro port, that no beat arrives at a full FIFO, and
that no finished LLR word overwrites one that still waits for its port.

5.5 Throughput
--------------

Each partition must retire 256 symbols in 736 cycles. The cluster then retires
8 x 256 / 736 = 2.78 symbols per cycle. The link needs 32 / 12 = 2.67 samples per cycle
for each cluster, which leaves a margin of 4.3%. The reference model runs the schedule
cycle by cycle and must show at most 736 cycles per 256 retired symbols in each partition
with the ingress at its sustained rate.

An engine needs 664 cycles for a window (section 5.2), so the engines do not set the rate
of the cluster. The stream is paced by the sample credits and the drain rate of a loading
partition (section 6.1). In the cluster testbench's sustained run (``+test=sustained``,
``in_valid`` and ``out_ready`` always high), a round of 16 windows takes 720 cycles, which
is 2844 LLRs per 1000 cycles (figure ``llrs_per_kcycle``). Each partition then retires 256
symbols every 720 cycles, and each engine waits 56 cycles per window for the first beat
of its next window.

6 Flow control
==============

6.1 Sample credits
------------------

The distributor holds one credit counter for each partition, preset to the depth D of the
partition's ingress FIFO (``SMP_FIFO_BEATS`` = 16 beats). A beat is sent to a partition
only while that partition holds a credit, and a beat in the overlap of two windows takes a
credit from each. The partition returns one credit on ``smp_credit`` for each beat that
leaves its FIFO, at most 8 cycles after the beat reached its port while the FIFO drains.

The credit round trip R runs from the send decision to the restored counter. For the
partitions of column 3, the farthest from the distributor, it is 14 cycles: five registers
out (the distributor's output register, three chain stages and the column register), three
cycles in the partition, five registers back (the column register, three chain stages and
the distributor's input register) and the counter. Column 0 takes 8 cycles.

A partition receives the 40 beats of its window while it drains them into the sample RAM
at the load rate r, in beats per cycle. The distributor can send beat n of the window once
n - D beats have left the FIFO and their credits have come back, which is R + (n - D) / r
cycles after the first beat. At 2.78 samples per cycle the stream advances one window
(32 beats) in 46 cycles, and the 33rd beat of a window is the first beat of the next one.
The depth must therefore meet

::

   R + (33 - D) / r  <=  46          D >= 33 - r (46 - R)

The load alone writes one word of three samples per cycle (r = 0.75). While P1F runs it
takes one port cycle in three, which brings r down towards 0.5 (section 5.1). With R = 14
and D = 16 the FIFO must drain at least 17 beats in 32 cycles, an average r of 0.53. The
margin is small, and the sustained throughput measurement is the check that it holds. In
the cluster testbench's sustained run the stream advances one window in 45 cycles (720
cycles for 16 windows). A depth of 18 beats would cover r = 0.5 at this round trip.

6.2 LLR credits
---------------

The collector holds a buffer of ``LLR_CREDITS`` = 12 words for each partition, and each
partition starts with that many credits. The collector merges the streams in window order
and drains one partition at a time. A partition then delivers at most LLR_CREDITS / R
words per cycle for a round trip of R cycles, and the egress needs 2.78 / 4 = 0.70 words
per cycle. The round trip to column 0, the farthest from the collector, is 16 cycles. It
runs from the collector's pop through the credit flop, three chain stages and the column
register, the partition's input register and output flops, and the column register and
chain stages back into the buffer. Column 0 therefore drains at 12 / 16 = 0.75 words per
cycle, above the 0.70 needed. A full word per cycle, which shortens the catch-up after an
``out_ready`` stall, would need LLR_CREDITS = 16.

7 Tap sets
==========

7.1 Commit rule
---------------

Software writes the taps into the shadow set of the register file and then writes COMMIT.
A commit copies the shadow set into the committed set at once. The transfer unit in the
clk domain sends the committed set to the partitions once no earlier commit is pending
there, as 15 words with ``coef_index`` 1 to 15 followed by one commit word with
``coef_index`` 0. A COMMIT while an earlier one is still pending overwrites the committed
set, and only the latest set is sent once the partitions are free. An intermediate set may
then not reach the detector at all. A COMMIT whose handshake comes while a set is being
sent, at least 4 clk edges before its commit word enters the sample broadcast (Detector
Cluster Interface, section 5.3), makes the transfer unit send the new set from its first
word again.

In the cycle in which the commit word enters the sample broadcast, the distributor marks
the next 16 windows whose first beat enters it after that cycle. The coefficient bus and
the sample bus share all registers from there to each partition. A partition therefore
sees the commit word before the first beat of a marked window. Each engine copies the
shadow set into its active set, and computes its I(s), when it starts the load of a marked
window. The canceller uses the active set of the engine that it serves. Sixteen
consecutive windows reach all 16 engines, and the rule below holds for all windows.

   A window is detected with the tap set whose commit word entered the sample broadcast
   last before the window's first beat.

``commit_pending`` in the STATUS register is high from the COMMIT write until the set has
been sent and, after a guard of 16 clk cycles, the ``coef_busy`` outputs of all partitions
are low. Tap writes and COMMIT always complete at once in the register file, also while a
commit is pending and without sample traffic. The partitions are free for the next set
once every engine has taken the pending one, and the clk cycles from that point, or from
the COMMIT, to the commit word are given in the Detector Cluster Interface, section 5.3.

7.2 Taps after a reset
----------------------

The partitions hold zero taps after rst_n. The transfer unit sends a set after rst_n only
when a COMMIT has been written since the last axi_rst_n, because otherwise the committed
set is zero as well.

After power-up, with rst_n and axi_rst_n asserted together, all taps are zero and nothing
is sent. ``in_ready`` rises at the end of the transfer unit's start-up, and the partitions
are free. A COMMIT written before the sample stream starts is therefore sent at once and
marks windows 0 to 15. It covers window 0 when the first ingress beat arrives after the
commit word has entered the broadcast, because the four zero beats that open window 0
wait for that beat.

After rst_n alone, with a set committed since the last axi_rst_n, the transfer unit sends
the committed set, not the uncommitted shadow values, followed by a commit word, before
``in_ready`` rises, and windows 0 to 15 after rst_n are marked. The partitions and the
COMMITTED_TAP registers therefore agree again before the first sample is taken, unless a
COMMIT comes after the 39th rising clk edge after rst_n rises, whose set then follows by
the commit rule (Detector Cluster Interface, section 7.3). Without a COMMIT since
axi_rst_n, rst_n alone behaves as at power-up. ``commit_pending`` is also high while rst_n
holds the transfer unit, during its start-up of 16 clk cycles, and until the engines have
taken a resent set.

8 Clocks and modes
==================

8.1 Clocks
----------

The cluster has three clock inputs and makes four shift clocks, as listed below.

===========================  ======================================  =========  ========================
Clock                        Source                                  Period     Drives
===========================  ======================================  =========  ========================
clk                          port                                    1.0 ns     partitions and top level
axi_clk                      port, clk divided by 2 outside the      2.0 ns     AXI slave and register
                             block, same time origin                            file
tck                          port, asynchronous to both              20 ns      TAP
shift_clk0 to shift_clk3     clk through the pair clock gates        4.0 ns     shift mode only
===========================  ======================================  =========  ========================

In the 1.1 GHz grade of release 2.0, clk and axi_clk have periods of 0.908 ns and 1.816 ns
outside shift (section 15.1).

The tap transfer from the register file into the clk domain needs no synchronizer, because
axi_clk is timed synchronously with clk. The coefficient bus is registered on clk in the
spine before it fans out. Partition pair q is column q of the floorplan, with
``u_part(2q)`` south and ``u_part(2q+1)`` north, and takes the output of pair clock gate q
on its port ``clk``. At the partition level the clock is named ``clk`` in the func,
capture and mbist modes and ``shift_clk`` in shift.

8.2 Modes
---------

The design has the four timing modes below, named alike at both levels.

=======  =======  =========  =================================  ===============================
Mode     scan_en  test_mode  Clocks                             Use
=======  =======  =========  =================================  ===============================
func     0        0          clk, axi_clk, tck                  normal operation
shift    1        1          clk, shift_clk0 to 3, tck          scan load and unload, staggered
capture  0        1          clk, axi_clk, tck                  launch and capture
mbist    0        0          clk, axi_clk, tck                  BIST multiplexers selected
=======  =======  =========  =================================  ===============================

scan_en and test_mode are constant within each mode.

8.3 Clock generator
-------------------

The clock generator runs on the free-running clk. It contains five clock gates (pair gates
0 to 3 and a top gate that opens with pair gate 0), a four-bit one-hot ring that is reset
to bit 0 by rst_n, and the internal scan enable ``scan_en_int``. The gates' test enables
are tied low. The ring and ``scan_en_int`` are on no scan chain. ``scan_en_int`` drives
the scan enable of all scan flops and the test enable of all functional clock gates at
both levels, which opens the functional gates in shift. Eight copies of it, one for each
partition, drive the partitions' ``scan_en`` ports one cycle behind the top level's own.
The ports ``scan_en`` and ``test_mode`` are synchronized with two flops each and act only
through the generator.

In func, all gates are enabled and ``scan_en_int`` is 0. In shift, gate q is enabled in
ring bit q and the top gate in ring bit 0. Each pair clock then pulses once in 4 ns, and
the four pairs pulse 1 ns apart. The AXI domain takes axi_clk through a separate gate, and
in shift it takes the top gate's clock through a test clock multiplexer that
``scan_en_int`` selects.

When the synchronized ``scan_en`` changes, the generator goes through the steps below.

1. It finishes the current ring round, up to and including ring bit 3.
2. It closes all gates and waits 8 clk cycles.
3. It switches ``scan_en_int`` and waits 8 more clk cycles.
4. Into shift, it reopens the gates with the ring at bit 0. Into capture
   (``test_mode`` = 1, ``scan_en_int`` = 0), it passes exactly two clk pulses to all pair
   gates and the top gate together (launch and capture) and one axi_clk pulse to the AXI
   domain, and then keeps all gates closed until ``scan_en`` rises again.

All pairs therefore get the same number of shift pulses, and no flop is clocked while its
scan enable changes. The first shift pulse comes 9 clk cycles after ``scan_en_int``
switches. The AXI gate stays closed in shift.

9 Resets
========

The cluster has three resets, each asserted asynchronously from outside and released
synchronously in its domain. The rst_n and axi_rst_n paths begin with a synchronizer of
two asynchronous-clear flops behind the ``reset_sync`` wrapper, followed by two ordinary
flops that clock the assertion as well, and all synchronously reset flops enter reset on
the same edge. The core synchronizer runs on the free-running clk. The core reset then
passes distribution registers, one to the middle of the spine and two to each end. To the
logic of a partition it passes three, a spine stage and the column register under each
column and the partition's own input register. Other flops are reset synchronously,
because the kit's scan flop has no reset pin. The TAP consists of asynchronous-clear flops
that a two-flop synchronizer on tck clears, which lets it reset with tck stopped. Its
release passes the same synchronizer, so the TAP leaves Test-Logic-Reset only some tck
edges after tap_trst_n rises (Detector Cluster Interface, section 7.3).

The rst_n path reaches the units on fixed clk edges. The table below gives, for each group
of units, the clk edge after the fall of rst_n on which it enters reset and the first edge
after the rise on which it runs again.

=================================  =========  ==========
Units                              Enter      Run again
=================================  =========  ==========
clock generator                    3rd        5th
transfer unit, BIST sequencer      4th        6th
distributor, collector             5th        7th
partitions                         6th        8th
=================================  =========  ==========

The spine and column registers have no reset and are flushed by the resets of their
sources. What each reset does alone, and its minimum length, is given below.

==============  ========  ===================================================  ===================
Reset           Domain    Alone it clears                                      Minimum length
==============  ========  ===================================================  ===================
rst_n           clk       distributor, collector, partitions, transfer unit,   16 clk cycles
                          clk side of the BIST sequencer, clock generator
axi_rst_n       axi_clk   AXI slave and register file (all taps 0, no COMMIT   8 axi_clk cycles
                          waiting to be sent)
tap_trst_n      tck       TAP to Test-Logic-Reset, MBIST_CTRL                  10 ns, tck may be
                                                                               stopped
==============  ========  ===================================================  ===================

After rst_n alone the sample stream restarts with window 0, windows in flight are lost,
and the register file keeps its shadow and committed sets, which are sent again as
described in section 7.2. After axi_rst_n alone, a transfer that has not yet sent its
commit word is abandoned and the partitions keep their active sets. After tap_trst_n
alone, MBIST_CTRL is 0, which ends a BIST run, and the ingress stays closed until the next
rst_n (section 10.2).

The rst_n length is set by the sample credits that the partitions may still return when
the reset starts. A partition sends its last credit pulse before the 6th clk edge after
rst_n falls, and from column 3 that pulse reaches the distributor's counter on the 11th
edge. The distributor is held until the 6th edge after rst_n rises, so rst_n must be low
for at least 5 clk cycles. Beats, LLR words and LLR credits that are in flight when rst_n
falls are flushed sooner. The minimum of 16 cycles covers all of them with margin. The
axi_rst_n length covers the synchronizer and the two ordinary flops, and lets the transfer
unit see the reset and abandon a transfer. No port accepts a transfer while the logic
behind it is in reset (Detector Cluster Interface, section 7).

From releases 1.3 and 2.3 on each of ``in_ready`` and ``out_valid`` is the AND of its skid
buffer's port register and rst_n, ahead of the port buffer. Both ports therefore fall within
D of the fall of rst_n, pin to pin, in every reset, and before any unit enters reset, at
power-up under the condition given below. D is one clk period T of the grade, 1.0 ns or
0.908 ns. The path passes no register and is bounded in the release's own constraints, as
the reset inputs are. The release is unchanged. The skid buffers stay in reset until the 7th
edge after rst_n rises, and the AND never opens onto a set port register. In releases 1.0 to
1.2 and 2.0 to 2.2 both ports are driven from the port registers alone and fall on the edge
on which the distributor and the collector enter reset.

Edge 1 is the first rising clk edge that samples rst_n low, so rst_n falls less than one
period before it, or on it. With a bound B from pin to pin, a port has reached its pin by
edge 1 plus B and the receiving flop one output delay O later (0.4 ns for ``in_ready`` and
0.5 ns for ``out_valid``, Detector Cluster Interface, section 1). The table below gives the
edge by which a receiver sees both ports low for three bounds B, with the figure of
``in_ready`` first where the two differ.

==================  ======================  ======================  ================
Bound B             1.0 GHz grade           1.1 GHz grade           Port seen low by
==================  ======================  ======================  ================
T less O            600 ps, 500 ps          508 ps, 408 ps          2nd edge
T                   1.0 ns                  0.908 ns                3rd edge
2T less O           1.6 ns, 1.5 ns          1.416 ns, 1.316 ns      3rd edge
==================  ======================  ======================  ================

D is T. The rst_n branches that a metal-only fix can lay on the spare cells do not meet T
less O at the slow corner, and 2T less O gives the same edge as T with no time to spare. A
receiver therefore sees both ports low by the 3rd edge, with T less O to spare.

In the first reset after power-up the clock generator's 3-bit state register holds its
power-up code until the generator enters reset. That is the 3rd edge at the latest, when
both ordinary flops of the core synchronizer power up high. From four of the eight codes the
generator can keep the top gate closed on that edge, and the reset then reaches every unit
behind the gate one clk edge later than after a later fall of rst_n. The table below gives
the latest edge for each power-up code, counted from the first rising clk edge that samples
rst_n low, with the edge by which both ports fall in releases 1.0 to 1.2 and 2.0 to 2.2 and
their fall from releases 1.3 and 2.3 on.

=============================================  ============  ==========  ==========  ===============
Power-up code of the clock generator           Distributor,  Partitions  Ports to    Ports in
                                               collector                 1.2, 2.2    1.3, 2.3 on
=============================================  ============  ==========  ==========  ===============
OPEN (0), HOLD (5), unused (6, 7)              5th           6th         5th         within D of
                                                                                     rst_n
SHIFT (1), CLOSE (2), SETTLE (3), CAPTURE (4)  6th           7th         6th         within D of
                                                                                     rst_n
=============================================  ============  ==========  ==========  ===============

A reset-path flop that powers up low makes its unit enter reset earlier, and a partition
can then be in reset before the distributor. From releases 1.3 and 2.3 on both ports fall before
any unit enters reset, from every code, and this case is covered at entry. In the RTL they
fall in the first step after rst_n falls, and the locked testbench's bound of the 5th edge
holds from every code. At power-up a partition whose reset flop powers up low is in reset
from edge 1. To cover it, rst_n must be low from power-on and at least D before the first
rising clk edge (Detector Cluster Integration Notes, section 3).

A beat taken before ``in_ready`` falls is lost in any case (Detector Cluster Interface,
section 3.1). In releases 1.0 to 1.2 and 2.0 to 2.2 ``in_ready`` and ``out_valid`` fall on
the edge on which the distributor and the collector enter reset, so no port accepts a
transfer after those units have entered reset in the first reset either. ``in_ready`` can
still be high on an edge after a partition has entered reset, up to the 6th edge.

The partitions send their last credit pulse before the 7th edge, so the credits need rst_n
low for at least 6 clk cycles, which the minimum of 16 covers. From the release on, the
first reset behaves as every later one.

10 Test
=======

10.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan
register at this level. Its instructions are listed below.

==============  ======  ===================  ==================================================
Instruction     Code    Data register        Content
==============  ======  ===================  ==================================================
IDCODE          0001    32 bits              0x1F7D0001, selected after reset
MBIST_CTRL      1000    1 bit                1 runs the BIST, 0 stops and clears it
MBIST_STATUS    1001    10 bits              done, fail, and one fail bit per partition
BYPASS          1111    1 bit                all other codes select BYPASS too
==============  ======  ===================  ==================================================

The IDCODE holds version 1, part number 0xF7D0 and a manufacturer field of 0. The data
registers are specified in the Detector Cluster Interface, section 6.

10.2 Memory BIST
----------------

The BIST sequencer synchronizes MBIST_CTRL into clk with two flops and drives
``mbist_run`` of all eight partitions. It gathers ``mbist_done`` and ``mbist_fail`` in
clk, where rst_n clears done and the fail bits on one clk edge. The TAP synchronizes done
into tck with two flops and registers the synchronized done on two more tck edges.
MBIST_STATUS shows done only when the synchronized done has been high on three tck edges
in a row. The fail bits are sampled on tck while the synchronized done is low and held
from its rise, and MBIST_STATUS shows them only while it shows done. The fail bits are not
read from clk directly, because such a read would see a clear by rst_n up to two tck edges
before the synchronized done falls. Once the synchronized done has been high on three tck
edges, the held bits have been sampled about one tck cycle or more before any such clear.
tap_trst_n clears the synchronizer, both registers and the held fail bits. What
MBIST_STATUS reads after a run and after rst_n is given in the Detector Cluster Interface,
section 6.

A BIST run overwrites the macros and leaves the partitions' state invalid. The distributor
and the collector therefore close the ingress and the egress when ``mbist_run`` rises and
keep them closed until the next rst_n, also after MBIST_CTRL has been cleared. From the
start of the run, ``in_ready`` and ``out_valid`` stay low, STATUS bit ``core_ready`` reads 0,
and windows in flight are lost. rst_n then restarts the stream as in section 9, with the
tap resend of section 7.2.

Each partition runs March C- on its six macros in parallel at clk, with all-zero and
all-one words, over one address counter from 0 to 255:

::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The 64x28 macros take part for addresses 0 to 63. Read data is compared three cycles after
the read request, which is the wrapper's latency. The algorithm takes 10 operations per
word, and ``mbist_done`` rises 2566 cycles after ``mbist_run`` rises at the partition's
port (2560 operations and the read latency). ``mbist_done`` and ``mbist_fail`` hold until
``mbist_run`` falls, which clears them. All of this holds in releases 1.0 and 1.1.

The two releases differ only in the read data that sets ``mbist_fail``. In release 1.0 the
controller compares all read data that a wrapper marks valid while ``mbist_run`` is high,
and any miscompare sets ``mbist_fail``. A functional read issued in the three cycles before
the start returns after it and is compared with the March pattern, so it can set a false
fail. Release 1.0 allows a start during traffic, but the fail bits of such a run are not
valid.

Release 1.1 changes the comparator by a functional ECO on the routed partition of release
1.0. The controller compares only the read data of its own requests. A three-stage shift
register ``read_issued`` takes a 1 in each cycle in which the controller issues a read
(enable high, write low) and carries it to the cycle in which the data returns, in step
with the three-stage delay of the expected pattern. A miscompare sets ``mbist_fail`` only
when ``read_issued[2]`` is high, so the data of a functional read issued before the start
is not compared, and the fail bits of a run started during traffic are valid. The register
is cleared while ``mbist_run`` is low, so that after a short low pulse of ``mbist_run`` no
bit left from the earlier run qualifies the data of a functional read made during the
pulse.

No address qualifier is added in release 1.1. Once the data of reads issued before the
start is masked, the wrappers return data only for the controller's own reads, and the
64x28 wrappers only at addresses 0 to 63, where they are enabled. A qualifier taken from
the address counter would come three cycles late, and in the ascending elements it would
miss reads of words 61 to 63 of the 64x28 macros.

Release 1.1 keeps the partition's ports, pins and outline, the clocks, the March algorithm
and the run lengths of release 1.0, at the partition and at the cluster (section 13).
Release 2.0 has the comparator of release 1.1 at a faster clk, with the count through the
TAP of section 15.8.

10.3 Scan
---------

Scan uses the kit's mux-D scan flop. Flops are replaced after the floorplan, and the
chains are stitched by location after the first global placement. Each chain lies inside
one partition or inside the top level. No chain crosses a shift phase, and no lockup latch
is needed. A chain holds at most 700 flops, and all chain lengths of the cluster lie
within 10% of each other. The flops that run on the free-running clk (the clock generator
and the core reset synchronizer), the TAP flops, the other reset synchronizers and the
two-flop synchronizers are not scanned.

Each partition has ``PART_SCAN_CHAINS`` = 8 chains and the top level has
``TOP_SCAN_CHAINS`` = 6, which gives the cluster N = 70 scan inputs and outputs. Partition
``u_partP`` takes cluster scan bits 8P to 8P+7, and the top-level chains take bits 64 to
69. The counts are chosen for chains of at most 700 flops with all lengths within 10% of
each other. Until insertion, ``scan_out`` is tied low at both levels.

11 Floorplan
============

The cluster is 561.0 x 230.3 um (2.44:1). Two rows of four partitions stand above a
spine 52 um tall along the south edge, which holds all top-level units. Each partition is
130.5 x 82.6 um (1.58:1). Its size follows from the synthesized cell area and the 53%
utilization, and the cluster's size from the partitions, as derived below.

==========================================  ==================================================
Dimension                                   Derivation
==========================================  ==================================================
partition cells after synthesis             5145 um2 with the macros, less 1756 um2 of
                                            macros = 3389 um2 (23,515 cells, synthesis of the
                                            partition at the slow corner)
partition cells as placed                   about 3865 um2 with the scan flops, repair
                                            buffers and tap cells, 14% above synthesis
                                            (first placement of the partition)
macro area per partition                    2 x 16.72 x 42.0 + 4 x 14.63 x 6.0 = 1756 um2
partition core at 53% utilization           (3865 + 1756) / 0.53 = 10,606 um2, laid out as
                                            2396 sites by 304 rows = 129.38 x 82.08 um
                                            = 10,620 um2
partition die                               the core and 10 sites and one row on each side,
                                            130.46 x 82.62 um, 1.58:1, a whole number of
                                            0.432 um steps (8 sites, 9 M5 tracks) wide
macro edge length                           2 x 16.72 + 4 x 14.63 = 92 of 130.5 um
channel between columns                     12 um, rounded down to 27 steps of 0.432 um
                                            = 11.66 um
cluster width                               4 x 130.46 + 3 x 11.66 = 556.85 um, plus
                                            2.05 um on each side = 560.95 um
spine                                       52.11 um to the south row, so that the band
                                            north of the keep-out is 12 um like the channels
cluster height                              52.11 (spine) + 82.62 + 11.88 (channel, to the
                                            next row) + 82.62 + 1.08 = 230.31 um
cluster aspect ratio                        560.95 / 230.31 = 2.44
keep-out centre                             560.95 / 3 = 187.0 um from the west edge,
                                            keep-out from 167.0 to 207.0 um, under column 1
                                            (144.3 to 274.8 um)
band north of the keep-out                  52.11 - 40 = 12.1 um of spine
==========================================  ==================================================

Utilization counts the cells, tap cells and macros over the partition's core area. The
keep-out for the chip's process and thermal monitor is 40 x 40 um on the south edge, with
its centre a third of the die width from the west edge. It holds no cells and no routing
below M8, and it lies inside the spine under column 1. The distributor stands at the
spine's west end beside the ingress pins and the collector at its east end beside the
egress pins. The AXI slave, TAP, BIST sequencer and clock generator stand in the middle of
the spine east of the keep-out. Spine signals pass north of the keep-out and over the
partitions on M7, which runs north to south.

Each partition has its signal pins on its south edge on M5, and its supply pins on M6. The
south row thus faces the spine with its pins, and the north row the 11.9 um channel
between the rows. The vertical channels are 11.66 um wide. The six macros stand along each
partition's north edge, from west to east fwd_ram0, smp_ram0, llr1_ram, out_ram, smp_ram1
and fwd_ram1. They are mirrored in pairs, so their pin edges face three channels of logic.
The north-edge ports of the cluster sit at the tops of the channels and reach the spine on
M7 over both rows. The edges carry the ports below.

=====================  =================================================  =====================
Edge                   Ports                                              Budget
=====================  =================================================  =====================
west                   in_valid, in_ready, in_data                        0.4 ns against clk
east                   out_valid, out_ready, out_llr                      0.5 ns against clk
north                  s_axi_*                                            1.0 ns against axi_clk
north                  tck, tap_tms, tap_tdi, tap_tdo, tap_trst_n         8 ns against tck
north                  scan_en, test_mode, scan_in, scan_out              1.8 ns against the
                                                                          chain's shift clock
south, east of the     clk, axi_clk, rst_n, axi_rst_n
keep-out
=====================  =================================================  =====================

Partitions route on M1 to M6 and the top level on M1 to M7. M8 and M9 carry the supply
mesh.

12 Power
========

12.1 Grid
---------

M8 and M9 carry the supply mesh from alternating VDD and VSS bumps at a 50 um pitch. The
bumps stand in 11 columns and 5 rows, 54 in all, and none stands over the keep-out. The
lattice is placed so that it leaves equal margins at opposite edges of the die. Each bump
is modelled as its 16 um pad where it covers the M9 straps of its net. The straps are sized
against the 0.4 ohm per square of M8 and M9. Neither layer may be wider than 2 um, and M9
needs 1 um between wide straps.

=========  =====================================  ==============================================
Layer      Straps                                 Reason
=========  =====================================  ==============================================
M9         1.5 um VDD and VSS pairs every 5 um,   each bump feeds a 50 um band between bumps of
           1 um apart                             its net, which stand 100 um apart along it,
                                                  and reaches only the straps under its pad
M8         2 um VDD and VSS pairs every 10 um     spreads each bump's current across the columns
M7         0.544 um pairs, 5.4 um over the        feeds each partition's M6 pins, and takes the
           partitions and 10.8 um over the spine  spine's M6 straps up to the mesh
=========  =====================================  ==============================================

The M8 pairs stand clear of the south row's top edge, where a strap across the edge doubled
the M6 to M7 via arrays. The partitions are fed at their M6 pins. Inside a partition, M5
straps 0.408 um wide at a 1.08 um pitch take the SRAM rails down. The rails are 96 nm tall,
so each via onto them has a 72 nm M4 pad, because M4 may not end in an even multiple of its
24 nm width.

12.2 IR budget
--------------

The static IR drop limit is 3% per rail at 1.25 times the load, which is 2.4% at the load
itself. The drops of the two levels add, and the limit is shared out between them as
below.

===================================  ==========  =====================
Share                                At load     At 1.25 times load
===================================  ==========  =====================
partition grid, M6 pins to cells     0.3%        0.375%
cluster grid, bumps to M6 pins       2.1%        2.625%
total                                2.4%        3.0%
===================================  ==========  =====================

The load is the larger of the full-load functional power (pass 2 in all engines, with
the activity of the sustained run) and the shift power with half the scan cells toggling
per shift (random fill). The SRAM powers for IR are 2.0 mW for a 256x64 and 0.6 mW for a
64x28 at full access, and 0.05 mW idle. With all six macros at full access a partition
draws 6.4 mW in its SRAMs, and the cluster 51.2 mW.

In the functional load every engine and the canceller run at their pass-2 activity. In
the partition testbench's sustained run each engine spends about half of its period in
pass 1, so the average activity of the run weighs pass-2 work at about half. The run on
the partition netlist is therefore dumped over two engine periods in steady state, and
the first whole pass 2 of engine 0 and that of engine 1 are found in the dump from the
scheduler's state registers. Each net takes its switching from the one of these two
windows in which it toggles more, so that every instance of the partition runs at the
higher of its two activities. All eight partitions draw this power, the top level runs
at the activity of the cluster testbench's sustained run, and every SRAM is at full
access. The functional load formed in this way must not be below the load at the average
activity of the whole dump, at either level, and the IR check fails otherwise.

In shift each phase clocks one column of partitions, with the top level on phase 0, and
the shift load is spread over the four clk edges of each 4 ns period. The 1.1 GHz grade
splits the limit again (section 15.5).

13 Sizes and margins
====================

The main margins of the design follow from the figures above and are collected below.

=====================================  ========================  ================  =========
Quantity                               Limit                     Design            Margin
=====================================  ========================  ================  =========
cluster throughput                     2.67 symbols per cycle    2.84              6.6%
engine cycles per window               736                       664               72
ACS path metric spread                 below 4096                at most 3840      256
ACS candidate difference               below 4096                at most 2048      2048
canceller reach at K = 12              16, the overlap           15                1
fwd_ram words                          256                       160               96
smp_ram words                          64                        54                10
llr1_ram and out_ram words per engine  32                        32                0
sample FIFO drain, R = 14, D = 16      0.53 beats per cycle      0.5 to 0.75
LLR drain of column 0, R = 16          0.70 words per cycle      0.75              7%
logic time per clk cycle, slow corner  1000 ps period            about 924 ps
memory BIST                            50,000 clk cycles         2670              47,330
partition aspect ratio                 1.6                       1.58
cluster aspect ratio                   about 2.5                 2.44
channel width                          12 um                     11.66 and 11.88   0.12 um
=====================================  ========================  ================  =========

The throughput and the engine cycles are the figures of the sustained runs of the cluster
and partition testbenches (section 5.5). The memory BIST figure is that of the cluster
testbench's mbist run (``+test=mbist``, figure ``mbist_cycles``), counted in clk cycles
from the Update-DR of the command to the Capture-DR that shows done. The logic time is the
1000 ps period less 30 ps of setup uncertainty, derated by 5% OCV on the data path, and it
bounds the ACS loops and the canceller sum.

The cell counts of the final layout are given below. They count standard cells without
macros, tap, filler and decap cells, from the netlists of synthesis, placement and the
routed ECO stage (layout of commit 3f01209, the database of runs SP2 and SC4).

=====================  ===========  =========  ========  ===============
Level                  Synthesized  Placed     Routed    Locked ceiling
=====================  ===========  =========  ========  ===============
partition              23,503       24,292     26,146    48,000
top level              9,382        14,404     18,634    32,000
cluster, 8 partitions  197,406      208,740    227,802
=====================  ===========  =========  ========  ===============

The partition keeps its planned size of 24,000 cells. The top level was planned at about
16,000 cells, but with 12 canceller tap pairs, the top of their range, it synthesizes to
9,382 and places at 14,404, so its planned size is taken as about 14,000 placed cells.
The locked ceiling of 32,000 stays as it was. As placed, the cluster holds 208,740 cells
and 48 SRAM macros, against the planned 208,000 cells and 48 macros.

14 RTL freeze
=============

The RTL is frozen at commit b514f6d, whose last change limited the ingress assertion on the
sample credits to functional operation and left the netlist unchanged. A later change of
the RTL needs a reason from a sign-off report, a review or a failing test, and is made as an
ECO on the frozen design.

14.1 Outlines
-------------

The freeze outlines follow from the placed partition at 53% utilization, with the aspect
ratios and channel widths of section 11. The placed partition takes 5724 um2 of cells, tap
cells and macros (placement of the partition at RTL freeze), so 53% utilization needs
10,800 um2 of core.

==========================================  ==================================================
Dimension                                   Derivation
==========================================  ==================================================
partition core at 53% utilization           5724 / 0.53 = 10,800 um2, laid out as 2413 sites
                                            by 307 rows = 130.30 x 82.89 um = 10,801 um2
partition die                               core and 10 sites and one row on each side,
                                            rounded up to 305 steps of 0.432 um,
                                            131.76 x 83.43 um = 10,993 um2, 1.58:1
cluster width                               4 x 131.76 + 3 x 11.66 + 2 x 2.05 = 566.14 um
cluster height                              52.11 + 83.43 + 11.88 + 83.43 + 1.08 = 231.93 um
cluster die                                 566.14 x 231.93 um = 131,304 um2, 2.44:1
==========================================  ==================================================

The layout as built is up to 2% smaller than these outlines, 130.46 x 82.62 um for a partition
(10,779 um2, 53.9% placed utilization) and 560.95 x 230.31 um for the cluster
(129,193 um2).

14.2 Release 1.1 ECO
--------------------

Release 1.1 changes the memory BIST comparator (section 10.2) by a functional ECO on the
partition's routed database of release 1.0 (11_eco). The RTL, testbenches, design files and
flow of release 1.0 are not changed, so make still rebuilds release 1.0 and signs it off
(``make signoff-1.0``). The comparator change is held in eco/mbist_comparator.patch, and the
new tests and the fault hook of the SRAM models in eco/bench.patch. make applies both to a
copy of rtl/ and tb/. The partition keeps its ports, pins and outline, so the cluster's
placement and routing of release 1.0 are reused. ``make signoff`` builds release 1.0 at
both levels, then the ECO, runs the project's own checks on the 1.1 netlists (settings
ECO1_CHECK_SETTINGS in checks/checks.mk) and signs off both ECO configurations.

The stages of the ECO are listed below. Their rules are in flow/eco1.mk, and ``make eco1``
runs them from the copy to the cluster. Results stand in build/ftnd_part/ and
build/ftnd_cluster/ unless another folder is given.

================  =================  ==============================  ==============================
Stage             Target             Script                          Result
================  =================  ==============================  ==============================
patched copy      eco-source         flow/eco_design.py              build/eco1/src with both
                                                                     patches applied, and
                                                                     build/eco1/designs/\*.json,
                                                                     which name the copy
synthesis         eco-synth          synthesis script of the flow    12_1_synth.v, the patched
                                                                     partition RTL synthesized
cones             eco-part           flow/eco_cone.py                12_1_cone.tcl
patch             eco-part           flow/part/eco1_patch.tcl        12_2_patch.odb
repair, routing   eco-part           flow/part/eco1_repair.tcl       12_eco1 (database, DEF,
                                                                     netlist, SPEF)
views             eco-views          flow/part/views.tcl             views_eco1/ with the LEF and
                                                                     the Liberty of each corner
GDS               eco-gds            flow/gds.py                     ftnd_part_eco1.gds
cluster           eco-top            flow/top/eco1_database.tcl,     12_eco1, ftnd_cluster_eco1.gds
                                     flow/gds.py,                    and views_eco1/ of the cluster
                                     flow/top/views.tcl
frozen table      eco-frozen         flow/eco_frozen.py              eco1_frozen.toml, compared
                                                                     with signoff/
                                                                     ftnd_part_eco1_frozen.toml
sign-off          signoff-eco-part,  signoff/ftnd_part_eco1.toml,    build/signoff/ftnd_part_eco1
                  signoff-eco-top    signoff/ftnd_cluster_eco1.toml  and ftnd_cluster_eco1
================  =================  ==============================  ==============================

The cone stage reads the netlist of the patched RTL and lists the fan-in cones of the
registers whose next state the patch changes or adds, u_mbist.fail and the new
u_mbist.read_issued[0] to [2]. Each cone is cut at registers, macros and ports.

The patch stage copies the cones into the routed database under new names. Registers are
matched by name, so those of release 1.0 stay where they are. The three new flops are the
scan twins (SDFH) of their synthesized flops. They are clocked from the clock leaf of
u_mbist.fail and stitched into its chain ahead of it, which grows that chain from 678 to
681 flops. Where the 1.0 database already inverts a register's output, the cone takes that
inverter's output instead of a copy. A 1.0 register whose new loads lie more than 10 um
away drives them through one buffer at the register, so that the new wires do not load the
paths of release 1.0. Gates of the 1.0 cone that have lost their last load are removed.
Each new cell is placed at the mean of the pins that it connects to, leaving out nets of
more than 12 pins such as the expected pattern's, so that each compare gate stays by its
data register, and the new cells are legalized with all other cells locked. The nets of the new cells and the nets that lost a pin of a removed cell are
routed again, and all other wires stay as they are.

The repair stage works on extracted wires. It repairs setup with a margin of 0 and hold
with the 1.0 margin of 15 ps at the fast corner. Every 1.0 cell and every net that the
patch did not reach is marked don't-touch, so only the new logic is sized or buffered.
Incremental global routing and detailed routing follow, then fill, and the stage writes
the DEF, the netlist and the SPEF. The views are written one corner per session, at the
slow, typical and fast corners.

At the cluster, the 1.0 database is read with the views of the 1.1 partition and written
again as 12_eco1. The stage stops unless the 1.1 partition's LEF equals that of release
1.0, and unless the DEF that it writes equals the 1.0 DEF byte for byte. The cluster's
SPEF is that of release 1.0. Its GDS is merged again with the 1.1 partition's GDS, and
its Liberty views are written again with the 1.1 partition's views.

Each level has an ECO sign-off configuration beside that of release 1.0, with the same
locked limits. The partition's configuration names the ECO's design file, its DEF and
GDS, and the netlist of the patched RTL, to which the routed database is proved equal.
Its frozen table holds the ports, pins, pin order, outline and placement to the 1.0 DEF,
except the removed cells, which it lists. The table is generated from the patch stage's
report, and ``make eco-frozen`` stops while it differs from the committed file. The
cluster's configuration holds its ports, netlist, clock tree and logic against the 1.0
netlist. The sign-off command takes no start that equals the final layout, so the DEF
comparison of the database stage stands for the layout. At both levels a fault entry
restores the 1.0 comparator in the copy, and the bench must then fail.

The ECO's figures are listed below. The stage figures are the layout tool's own estimate
at the end of the repair stage, and those of release 1.0 the same estimate for its routed
database. The sign-off figures are those of the partition's ECO configuration (run SP4).

===========================================  ===========  ===========
Figure                                       Release 1.0  Release 1.1
===========================================  ===========  ===========
cells in the cones, flops aside                           427
inverters shared with the 1.0 database                    244
buffers at the cones' inputs                              31
new flops                                                 3
cells added by the patch                                  217
cells removed by the patch                                174
nets routed again by the patch                            726
cells added by repair                                     11
setup slack at the stage, slow corner        +39.3 ps     +39.3 ps
hold slack at the stage, fast corner         +16.1 ps     +16.1 ps
cells added and removed, sign-off                         228, 174
setup and hold slack, sign-off               +46.4 ps,    +46.4 ps,
                                             +15.5 ps     +15.5 ps
flops of the BIST controller's chain         678          681
===========================================  ===========  ===========

15 1.1 GHz speed grade
======================

Release 2.0 adds a second product of the same design, a speed grade whose functional clock
runs at 1.1 GHz. It has the RTL of release 1.1, with every unit and macro at the same size
(``CANCEL_PAIRS`` = 12), and the outline, pins, pin order, bumps, macro placement and
partition placement of release 1.1, so that it takes the place of the 1.0 GHz grade in the
chip. Only the clock periods and the cell mix differ. The 1.0 GHz grade stays at release
1.1, and both grades are built and run through sign-off from one checkout. Release 2.1 is
the same grade with its cluster signed off. It changes no RTL and no placement, and the
partition's threshold swaps aim at 20 ps past the period, as the cluster's do.

15.1 Clocks
-----------

The clocks of the two grades are listed below.

==========================  ====================  =============  ======================
Clock                       Modes                 1.0 GHz grade  1.1 GHz grade
==========================  ====================  =============  ======================
clk                         func, capture, mbist  1.000 ns       0.908 ns (1.101 GHz)
axi_clk, clk divided by 2   func, capture, mbist  2.000 ns       1.816 ns (550.7 MHz)
clk                         shift                 1.000 ns       1.000 ns
axi_clk, clk divided by 2   shift                 2.000 ns       2.000 ns
shift_clk0 to shift_clk3    shift                 4.000 ns       4.000 ns
tck, asynchronous           all                   20 ns          20 ns
==========================  ====================  =============  ======================

The period is 0.908 ns and not 0.909 ns because the simulators count in whole picoseconds.
The half period of a 0.909 ns clock, 454.5 ps, is rounded, and the testbench's clk then
drifts against its axi_clk. At 0.908 ns the half periods of clk and axi_clk are 454 ps and
908 ps.

The chip supplies clk at 1.0 GHz in scan shift, so the four shift clocks run at 250 MHz,
1 ns apart, and shift stays inside the package's droop budget as in release 1.0. The shift
constraints, the shift budgets and the scan shift simulation are those of release 1.0.
Capture is timed at 0.908 ns, which also covers a capture at 1.0 GHz. The chip's AXI side
runs at 550.7 MHz. These are integration conditions of the grade, and the Detector Cluster
Integration Notes, section 2, give them in full. The uncertainties of 30 ps for setup and
10 ps for hold, the 5% OCV, the corners, the modes and all clock, mode, level and port
names are those of release 1.0.

15.2 Timing budget
------------------

The logic time per clk cycle at the slow corner, the period less 30 ps of setup uncertainty
and derated by 5% OCV, falls from (1000 - 30) / 1.05 = 924 ps to (908 - 30) / 1.05 = 836 ps.
It bounds the ACS loops and the canceller sum. A path keeps its logic and its clock tree and
loses slack by the clocks at its ends, as listed below.

=================================  ==========  ================================================
Path                               Slack lost  Reason
=================================  ==========  ================================================
clk to clk                         92 ps       one clk period shorter
between clk and axi_clk            92 ps       each axi_clk edge is a clk edge, so the check
                                               spans one clk period
axi_clk to axi_clk                 184 ps      one axi_clk period shorter
between tck and clk                92 ps       the bound of one clk period (section 15.4)
tck to tck                         none        tck stays at 20 ns
shift clocks, clk in shift         none        clk runs at 1.0 ns in shift
=================================  ==========  ================================================

The known long paths are the forward RAM's read data (218 ps access) into the LLR unit, the
ACS one-cycle loops, the canceller sum, the ingress ``in_valid`` fan-out and the AXI-to-core
commit. The worst setup paths of release 1.1 and the slack that each loses in the grade are
listed below.

============================================================  ===========  ==========  ====
Worst setup path, slow corner                                 Release 1.1  Slack lost  Run
============================================================  ===========  ==========  ====
partition, sign-off                                           +46.4 ps     92 ps       SP4
cluster with the partitions' timing views                     +46.0 ps     92 ps       SC6
flat, ``commit_waiting`` (axi_clk) to ``core_start`` (clk)    +33.6 ps     92 ps       SF2
flat, ``in_valid`` into the ingress skid buffer               +54.4 ps     92 ps       SF2
============================================================  ===========  ==========  ====

The flat figures are those of the flat timing in run SF2. A path through a port of the
partition shares its loss with the cluster's side of the port (section 15.3), so the
partition's side of it loses 49 ps.

15.3 Port budgets
-----------------

The cluster's port budgets are the chip's external delays and stay in nanoseconds: 0.4 ns
at the ingress, 0.5 ns at the egress, 1.0 ns each way at the AXI ports, 8 ns at the TAP and
1.8 ns at the scan ports (section 11). A port path therefore loses the slack of its clock,
92 ps at the ingress and egress and 184 ps at the AXI ports, and the TAP and scan ports lose
none.

A functional path through a port of the partition runs from a register of the cluster to one
of the partition, or back, in one clk period. The setup uncertainty leaves 970 ps of it at
1.0 ns and 878 ps at 0.908 ns. The partition's constraints give the cluster's side of this
window as the input and output delay of each functional port, and the partition's own
paths to and from the port must fit in the rest. At 1.0 ns the cluster's side is 450 ps and
the partition's 520 ps. The grade keeps the same share of 450 to 520, which gives 407 ps
and 471 ps. The partition's constraints compute the split from the period
(constraints/ftnd_part/grade.sdc). In shift the budgets count from the partition's shift
clock and do not change. The budgets of the partition's ports are listed below.

===============================================  =========  =============  =============
Budget                                           Clock      1.0 GHz grade  1.1 GHz grade
===============================================  =========  =============  =============
window left by the setup uncertainty             clk        970 ps         878 ps
cluster's side, func, capture and mbist          clk        450 ps         407 ps
partition's side, func, capture and mbist        clk        520 ps         471 ps
cluster's side of the functional ports, shift    shift_clk  3,450 ps       3,450 ps
cluster's side of the scan ports, shift          shift_clk  2,000 ps       2,000 ps
===============================================  =========  =============  =============

15.4 Constraint figures
-----------------------

Every constraint figure that was derived from the 1.0 ns period is derived from the grade's
period, so that its written reason stays true. The constraints of both levels take the
period in picoseconds from their grade files (constraints/ftnd_part/grade.sdc and
constraints/ftnd_cluster/grade.sdc), which read it from the variable FTND_CLK_PERIOD and
use 1000 when it is not set. Shift sets clk to 1000 ps in both grades. The figures are
listed below.

========================================================  ========  ========  ===========================
Constraint                                                1.0 GHz   1.1 GHz   Reason
========================================================  ========  ========  ===========================
clk period, func, capture and mbist                       1000 ps   908 ps    the grade's clock
axi_clk period                                            2000 ps   1816 ps   clk divided by 2
maximum delay from rst_n, axi_rst_n, scan_en, test_mode   1000 ps   908 ps    one clk period into a
                                                                              two-flop synchronizer
maximum delay between tck and clk, both ways              1000 ps   908 ps    one clk period into the
                                                                              synchronizers of the BIST
                                                                              request and of done
partition ports, cluster's side                           450 ps    407 ps    section 15.3
clk period, shift                                         1000 ps   1000 ps   clk at 1.0 GHz in shift
maximum delay from tap_trst_n                             20000 ps  20000 ps  one tck period
========================================================  ========  ========  ===========================

15.5 Power and IR drop
----------------------

Dynamic power scales with the clock, by about 10%. Scaled from the sign-off of release 1.1
(runs SP4 and SC6), the partition's IR drop of 0.284% becomes about 0.313%, over its share of
0.3%, and the cluster grid's 1.77% becomes about 1.95%, under its 2.1%. For this grade the
2.4% at the load (3% at 1.25 times the load) is therefore split again as below, which leaves
each level about 5% of margin.

===================================  ==========  ===================  ================
Share in the 1.1 GHz grade           At load     At 1.25 times load   Scaled from 1.1
===================================  ==========  ===================  ================
partition grid, M6 pins to cells     0.33%       0.4125%              0.313%
cluster grid, bumps to M6 pins       2.07%       2.5875%              1.95%
total                                2.4%        3.0%
===================================  ==========  ===================  ================

The sum of both levels at 1.25 times the larger load, 1.075% in release 1.1 (run SF2), is
expected at about 1.2%. The shift load does not change, because shift runs at 250 MHz in
both grades.

15.6 Area
---------

The grade keeps the outline of release 1.1 and has almost no area to spend. The routed
partition of release 1.1 holds 5,922.3 um2 of cells, tap cells and macros in a core of
10,619.8 um2, which is 55.8% against the upper bound of 56.0% of the utilization target
(53 +- 3%, targets check of run SF2). That leaves 24.8 um2, about 25 um2, per partition.

A synthesis trial of release 1.1's partition RTL at 0.908 ns (``make grade-synth-trial``,
run GT1) gave the figures below against release 1.1's synthesis at 1.0 ns. The trial needs
53.0 um2 more before scan insertion, placement and hold repair, which is more than twice
the room left. The grade is therefore closed as an ECO of release 1.1's routed databases
and not by a new synthesis.

=========================================  ============  ============
Synthesis of the partition, slow corner    1.0 ns        0.908 ns
=========================================  ============  ============
cells                                      23,796        24,401
cell area with the macros                  5,164.6 um2   5,217.6 um2
=========================================  ============  ============

15.7 Closure
------------

The RTL is frozen and shared with the 1.0 GHz grade, so speed comes from the cell mix and
the layout alone, in the order below.

1. SLVT cells are swapped onto the cells of failing paths. An SLVT cell has the footprint of
   the cell that it replaces, so the swap takes no area and keeps the placement and the
   routing. At most 10% of the cells at each level are planned as SLVT, against the limit
   of 25%.
2. Cells are sized and buffers are added within the area left (section 15.6).
3. Cells are moved only where a wire is the cause, such as the ingress skid buffer at the
   west pins.

Hold is repaired with the margins of release 1.0, which are 10 ps in the flow and 15 ps at
an ECO stage, so the grade's stages use 15 ps. The scan chains and their descriptions stay
those of release 1.1, because the ECO neither adds nor restitches scan flops, and the
project's own check compares the grade's chains with those of release 1.1. The figures on
which the closure is judged are listed below with their limits, the plan and the figures of
release 1.1. The grade's own figures are those of its sign-off runs at both levels and of
the targets check on its final netlists.

=====================================  ================  ===============  =======================
Figure                                 Limit             Plan             Release 1.1
=====================================  ================  ===============  =======================
setup slack, every mode, SS, 5% OCV    met               met at 0.908 ns  +46.4 ps, +46.0 ps
hold slack, every mode, FF, 5% OCV     met               margin 15 ps     +15.5 ps, +14.3 ps
SLVT share of the cells, each level    at most 25%       at most 10%      0%
partition utilization, routed          53 +- 3%          at most 56.0%    55.8%
hold buffers, share of the cell area   under 10%         under 10%        3.46%, 6.68%, 3.72%
=====================================  ================  ===============  =======================

The slack of release 1.1 is that of its sign-off runs SP4 (partition) and SC6 (cluster).
The SLVT share, the utilization and the hold buffers (partition, top level and cluster) are
those of the targets check of run SF2.

15.8 Throughput and memory BIST
-------------------------------

The cycle figures do not change (section 5.5). The partition's sustained run takes 664
cycles per 256 retired symbols, and the cluster retires 2,844 LLRs per 1000 cycles, so a
cluster at 1.101 GHz sustains 3.13 GS/s against the 2.67 GS/s that each of the twelve
clusters of a rail must carry.

The March takes 2,566 clk cycles at the partition in both grades. The count of the cluster
testbench's mbist run (figure ``mbist_cycles``, section 13) runs from the Update-DR of
MBIST_CTRL to the Capture-DR that first shows done, and it depends on the ratio of the 20 ns
tck to clk. At 0.908 ns done reaches the BIST sequencer 2,573 or 2,574 clk cycles, about
2,337 ns, after the Update-DR, passes the synchronizer and the two registers of done on
tck (section 10.2) and is first seen by the status capture 2,941 clk cycles after the
Update-DR, against 2,670 at 1.0 ns.

The testbench of release 1.1 asserts 2,670 cycles. For this grade a bench patch of its own,
grade/bench_1100.patch, which make applies to the grade's copy after the patches of release
1.1, replaces that one assertion with a figure derived from the specified latencies: the
request synchronizer and the path to the partitions, the March of 2,566 cycles, the return
to the sequencer, the path of done into tck and the status polls that follow. It gives
2,941 cycles at 0.908 ns and 2,670 at 1.0 ns. A fault entry of the cluster's grade
configuration stops the March after its fifth element in the grade's copy, so that done is
read one poll early, and the cluster's mbist run must then fail on the derived count.

The mbist run also starts one BIST session in mid-traffic and asserts that a functional
read of each of the four macro kinds is in flight when the March starts. The testbench of
release 1.1 issues that command after TAP scans counted in ns, so the start depends on the
period and misses every output RAM read at 0.904 and 0.908 ns. From release 2.1 the grade's
patch places the start on clk instead. It releases the core reset that starts the session's
traffic so that the tck rise that loads MBIST_CTRL falls in clk cycle 1,553 after that
release, and it asserts that every macro starts its March within 16 cycles of that rise.
The traffic is the same in clk cycles at every period, so the same reads are in flight at
the start: 21 forward metric, 14 sample, 6 pass-1 LLR and 3 output RAM reads. On release
1.0's comparator the session must end with fail bits set. Every other assertion of the
testbenches stays as it is.

15.9 Flow and sign-off
----------------------

The grade is built in a folder of its own, build/g1100, by the flow scripts of release 1.1
with the grade's period, and its ECO stages start from the routed databases of release 1.1
at both levels (12_eco1, section 14.2). The stages are listed below. Their rules are in
flow/grade_source.mk and flow/grade.mk, and ``make grade1100`` runs them. Results stand in
build/g1100/ftnd_part/ and build/g1100/ftnd_cluster/ unless another folder is given.

=====================  ================  ==============================  ============================
Stage                  Target            Script                          Result
=====================  ================  ==============================  ============================
patched copy           grade-source      flow/eco_design.py              build/g1100/src with the
                                                                         patches of release 1.1 and
                                                                         grade/bench_1100.patch, and
                                                                         build/g1100/designs/\*.json
                                                                         with the grade's clocks
partition repair       grade-part        flow/grade_repair.tcl           13_final (database, DEF,
                                                                         netlist, SPEF)
partition views        grade-part-views  flow/part/views.tcl             views/ with the LEF and the
                                                                         Liberty of each corner
partition GDS          grade-part-gds    flow/gds.py                     ftnd_part_1100.gds
cluster repair         grade-top         flow/grade_repair.tcl           13_1_repair
cluster hold in shift  grade-top         flow/top/eco.tcl                13_final
cluster views and GDS  grade-top-views,  flow/top/views.tcl,             views/ and
                       grade-top-gds     flow/gds.py                     ftnd_cluster_1100.gds
sign-off               signoff-1100      signoff/ftnd_part_1100.toml,    build/signoff/ftnd_part_1100
                                         signoff/ftnd_cluster_1100.toml  and ftnd_cluster_1100
=====================  ================  ==============================  ============================

The repair stages read the SLVT cells beside the LVT and RVT cells of release 1.1 and work
on extracted wires with a setup margin of 20 ps and the ECO's hold margin of 15 ps. The
cluster's repair takes the grade's partition views, and the cluster's hold in shift is then
repaired as in release 1.0's ECO. The partition's abstract may differ from that of release
1.1 only by the obstructions of the SLVT layers, which cover the outline as those of the
other threshold voltages do, and the views stage stops otherwise.

Each level has a sign-off configuration of the grade, signoff/ftnd_part_1100.toml and
signoff/ftnd_cluster_1100.toml, which includes the locked limits of the same name. These
are the limits of release 1.0 with the functional periods of section 15.1, clk at 1.0 ns and
axi_clk at 2.0 ns in shift, and the IR shares of section 15.5. The configurations have the modes of release 1.0,
and each mode reads its constraints with the grade's period, as in section 15.4. Their goals
are the run lengths of 2,566 cycles at the partition and 2,941 at the cluster and the
throughput of the limits.

``make signoff`` builds and signs off both grades. After the 1.0 GHz grade of section 14.2
it runs the grade's stages, the project's own checks on the grade's final netlists and the
whole sign-off of both grade configurations. ``make signoff-1100`` builds and signs off the
grade alone. The own checks are those of release 1.1, run on the grade with the settings
GRADE1100_CHECK_SETTINGS in checks/checks.mk: the scan shift simulation through all 70
chains with 13 handovers and clk at 1.0 ns in shift, the four-state simulation after reset,
the flat BIST of all 48 macros, flat timing and skew in every mode, the IR sum at the
grade's pass-2 load, and the targets check (SLVT share at most 25%, hold buffers, chains,
utilization and keep-out).
