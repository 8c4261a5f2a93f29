================================================
Ovenbird-FTND Detector Cluster Integration Notes
================================================

1 Block
=======

The cluster detects one real rail of the DP-QPSK link. It takes four 8-bit
matched-filter samples per cycle from the equalizer and delivers four 6-bit LLRs per
cycle to the SD-FEC decoder, at a sustained 2.78 symbols per cycle against the 2.67 that
one rail needs from each of its twelve clusters. Taps are written through AXI4-Lite, and
memory BIST runs through an IEEE 1149.1 TAP. The block is hardened as one macro that
contains eight copies of a hardened partition. It comes in two speed grades of one design,
1.0 GHz and 1.1 GHz, which differ only in their clocks and cell mix (section 2). The
current releases are 1.4 (1.0 GHz) and 2.4 (1.1 GHz), which gate ``in_ready`` and
``out_valid`` with rst_n (section 3) and hold the fail bits of MBIST_STATUS in tck (section
5.5). Releases 1.3 and 2.3 lack the latter, releases 1.2 and 2.2 also lack the gating, and
releases 1.1 and 2.1 also lack the spare cells (section 10). The ports and registers are specified in the Detector Cluster Interface,
and the function in the Detector Cluster Specification. The tools that run each step of
the flow, and their versions, are listed in the tools/ folder.

2 Clocks
========

The two speed grades have the same RTL, outline, pins and bumps, so either takes the same
place in the chip. The chip provides the clocks below in each grade. The shift clocks are
made inside the block from clk.

=========  ==============  ==========================  ======================================
Clock      1.0 GHz grade   1.1 GHz grade               Requirement
=========  ==============  ==========================  ======================================
clk        1.0 GHz         1.101 GHz (0.908 ns), and   free-running in all modes, including
                           1.0 GHz in scan shift       shift and mbist
axi_clk    500 MHz         550.7 MHz (1.816 ns), and   clk divided by 2 in the chip's clock
                           500 MHz in scan shift       controller, with each rising edge of
                                                       axi_clk on a rising edge of clk,
                                                       balanced with clk
tck        at most 50 MHz  at most 50 MHz              asynchronous to both, may be stopped
=========  ==============  ==========================  ======================================

The block is timed with axi_clk synchronous to clk. The two must therefore arrive at the
block's ports with the skew of one balanced tree. The block meets at most 100 ps of skew
within each clock and each shift phase.

The 1.1 GHz grade is timed at 0.908 ns in func, capture and mbist and at 1.0 ns in shift
(Detector Cluster Specification, section 15.1). It takes the place of the 1.0 GHz grade
under the conditions below.

* clk runs at 1.0 GHz from the rise of scan_en until the clock generator has switched its
  internal scan enable back after the fall. The four shift clocks then run at 250 MHz, 1 ns
  apart, as in the 1.0 GHz grade, and shift stays inside the package's droop budget. Shift
  pulses continue after scan_en falls until the ring round ends, on the 3rd to 6th clk edge
  after the fall (section 6.2), and the internal scan enable reaches the partitions on the
  9th clk edge after the last shift pulse.
* Launch and capture are timed at 0.908 ns, so the capture pulses may come at 1.1 GHz or at
  1.0 GHz. A test that keeps clk at 1.0 GHz throughout is covered. For a capture at 1.1 GHz
  the chip changes the frequency of clk after the 9th and before the 17th clk edge after the
  last shift pulse, while all clock gates are closed, with no clk period shorter than
  0.908 ns, and returns clk to 1.0 GHz before scan_en rises again.
* The chip's AXI side runs at 550.7 MHz, and at 500 MHz while clk runs at 1.0 GHz for
  shift, since axi_clk stays clk divided by 2. Every port keeps its budget in nanoseconds, so the
  chip's side of a port path has the same time as in the 1.0 GHz grade (Detector Cluster
  Interface, section 1).
* The TAP is unchanged, with tck at most 50 MHz.
* The memory BIST runs at the grade's clk with the TAP sequence of section 5.3 unchanged.
  Its counts in clk cycles are given in section 5.5.

3 Reset sequencing
==================

The three resets may be asserted at any time, alone or together, asynchronously to the
clocks. Each must be held for its minimum length (Detector Cluster Interface, section 7),
with its clock running for rst_n and axi_rst_n. tap_trst_n works with tck stopped and
should be held low at power-up. tap_tms must be held high while tap_trst_n rises and for
the first tck edges after it, because the TAP's release passes a synchronizer on tck
(Detector Cluster Interface, section 7.3).

The order below brings the block up with a known tap set for the first window.

1. Assert rst_n, axi_rst_n and tap_trst_n, with clk and axi_clk running.
2. Release axi_rst_n and tap_trst_n.
3. Write TAP_1 to TAP_15 and then COMMIT.
4. Release rst_n. The committed set is sent to the partitions, and ``in_ready`` rises
   after it. STATUS bit ``core_ready`` shows the same.
5. Start the sample stream.

If rst_n is released before any COMMIT since axi_rst_n, the block comes up with all taps
zero and sends nothing, so ``in_ready`` rises soon after the release. A COMMIT written
before the sample stream starts is then sent at once and covers window 0, provided that
the first beat comes after the commit word has entered the sample broadcast (Detector
Cluster Interface, section 5.3). Otherwise the taps are written and committed in traffic
as in section 4. rst_n alone at any later time restarts the stream and keeps the committed
taps, which are sent again before ``in_ready`` rises. The equalizer must restart its
stream with it. axi_rst_n alone clears the registers but leaves the detector running with
its taps.

The equalizer must not read ``in_ready`` as readiness before it has risen after the
release of rst_n. A beat that it offers during rst_n can be taken and is lost, so its stream
starts only after that rise, with stream samples 0 to 3 in the first beat. The decoder must
not take a word offered during rst_n as a word of the stream. It can hold ``out_ready`` low
while rst_n is low, or drop what it takes then. The minimum length of rst_n counts from the
first rising clk edge that samples it low, so clk must run during the first reset. From the
release on, both ports behave as after every other rst_n (Detector Cluster Interface,
section 7.3), which the check run powerup of ``make check-powerup`` shows for a first reset
without a committed set.

From releases 1.3 and 2.3 on ``in_ready`` and ``out_valid`` fall within D of the fall of rst_n,
pin to pin, in every reset and from every power-up state. D is 1.0 ns in the 1.0 GHz grade
and 0.908 ns in the 1.1 GHz grade. Both ports can change at any time from the fall of rst_n
and carry no transfer until the 3rd rising clk edge that samples rst_n low, by which a
receiver with the interface's output delay sees them low (Detector Cluster Interface,
section 7.2). The chip must meet the two conditions below.

1. The flops of the equalizer and the decoder that take ``in_ready`` and ``out_valid`` are
   cleared asynchronously by the same rst_n. A port can then change inside their setup and
   hold window on the 1st or 2nd edge while they are held in reset, and the sample has no
   effect.
2. At power-up rst_n is low from power-on and at least D before the first rising clk edge.
   Both ports are then low before a partition whose reset flop powers up low can enter
   reset on the 1st edge.

A chip that cannot meet these conditions takes release 1.2 or 2.2. In these and the earlier
releases both ports are driven from flops alone and fall on a clk edge. In the first rst_n
after power-up they can hold power-up values until they fall, on the 6th rising clk edge
that samples rst_n low at the latest (Detector Cluster Interface, section 7.2).

The cluster's timing views from releases 1.3 and 2.3 on hold a combinational arc from rst_n to
each of ``in_ready`` and ``out_valid``, positive unate. Their delays over all entries of
each view's tables are given below, for an input transition of 0 to 319 ps and a load of
0.16 to 92.2 fF (``in_ready``) or 0.23 to 184.3 fF (``out_valid``). The fall is that of
the assertion of rst_n. Every entry lies within D.

=======  ======  ================  ================  ================  ================
Release  Corner  rst_n to          rst_n to          rst_n to          rst_n to
                 ``in_ready``,     ``in_ready``,     ``out_valid``,    ``out_valid``,
                 fall (ps)         rise (ps)         fall (ps)         rise (ps)
=======  ======  ================  ================  ================  ================
1.3      slow    461 to 774        431 to 811        409 to 728        376 to 763
1.3      fast    226 to 393        219 to 386        203 to 376        196 to 370
2.3      slow    472 to 785        442 to 823        409 to 728        376 to 763
2.3      fast    232 to 400        226 to 393        203 to 376        196 to 370
=======  ======  ================  ================  ================  ================

4 Tap programming
=================

Taps are changed in traffic as follows.

1. Write the new values into TAP_1 to TAP_15. Each write completes at once.
2. Write 1 to COMMIT.
3. Poll STATUS until ``commit_pending`` is 0 if the next change must not replace this set
   before it reaches the detector.

Windows whose first beat leaves the distributor after the set has been sent are detected
with the new set, and earlier windows with the old one. The set is sent a fixed number of
clk cycles after the COMMIT, or after the partitions have taken the previous set
(Detector Cluster Interface, section 5.3). A stream that is paused so that a change starts
at a known window must stay paused for that time. A COMMIT written while another is
pending replaces it, and only the last set is sent. ``commit_pending`` clears only while
samples flow, because the engines take a new set at the start of a window. COMMITTED_TAP_m
reads back the set that was committed last.

5 Memory BIST
=============

Each partition contains a BIST controller that runs March C- on its six macros at clk,
through the BIST multiplexers of the macro wrappers. The BIST sequencer in the top level
starts all eight partitions together when the TAP sets MBIST_CTRL, and gathers their done
and fail flags into MBIST_STATUS. All 48 macros are thus tested in parallel, and the
result is read through the TAP alone, with no AXI access. The internals are described in
the Detector Cluster Specification, section 10.2.

5.1 March algorithm
-------------------

One address counter drives the six macros of a partition. It runs from 0 to 255, and the
64x28 macros take part only at addresses 0 to 63. The data backgrounds are solid words of
the full width, all zeros (0) and all ones (1). The elements are applied in the order
below, one operation per clk cycle, and both operations of an element are made at one
address before the counter moves on.

=======  ==============  ==========  ==========
Element  Addresses       Operations  clk cycles
=======  ==============  ==========  ==========
M0       up, 0 to 255    w0          256
M1       up              r0, w1      512
M2       up              r1, w0      512
M3       down, 255 to 0  r0, w1      512
M4       down            r1, w0      512
M5       up              r0          256
=======  ==============  ==========  ==========

Every read is compared in all bits with the expected word three cycles after its request,
which is the latency of the wrapper, so the wrapper's input and output registers are
tested with the macro. A partition's ``mbist_done`` rises 2,566 clk cycles after
``mbist_run`` rises at its port, which adds the port register, one start cycle and the
return of the last read to the 2,560 operations. Both flags hold until the run is stopped.
In release 1.0 a miscompare of any read data that a wrapper returns during the run sets the
partition's ``mbist_fail``, also that of a functional read still in a wrapper at the start.
In release 1.1 only a miscompare of the BIST controller's own reads sets it.

5.2 TAP registers
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001, and has
no boundary-scan register. Registers are shifted LSB first. tap_tdi is sampled on the
rising edge of tck, and tap_tdo changes on the falling edge and is 0 outside Shift-IR and
Shift-DR. The instructions are listed below.

============  ====  ====  ============================================================
Instruction   Code  Bits  Data register
============  ====  ====  ============================================================
IDCODE        0001  32    0x1F7D0001, selected after reset
MBIST_CTRL    1000  1     BIST run request, captures its own value and is loaded on
                          the rising tck edge that leaves Update-DR
MBIST_STATUS  1001  10    BIST result, loaded on the rising tck edge that leaves
                          Capture-DR, with no update
BYPASS        1111  1     captures 0, and is also selected by every other code
============  ====  ====  ============================================================

The bits of the two BIST registers are listed below. Bit 0 is the first bit out on
tap_tdo.

============  ===  =========  ===============================================================
Register      Bit  Name       Meaning
============  ===  =========  ===============================================================
MBIST_CTRL    0    run        1 starts the BIST in all partitions, 0 stops it and clears done
                              and fail
MBIST_STATUS  0    done       all eight partitions have finished the March
MBIST_STATUS  1    fail       a miscompare in at least one partition, reads 0 while done is 0
MBIST_STATUS  9:2  fail_part  bit p+2 is set by a miscompare in partition p, reads 0 while
                              done is 0
============  ===  =========  ===============================================================

MBIST_CTRL is cleared by tap_trst_n and also by every entry into Test-Logic-Reset through
tap_tms, and either ends a run. MBIST_STATUS can be read any number of times, because its
bits hold until MBIST_CTRL is cleared or rst_n falls (Detector Cluster Interface,
section 6).

5.3 Sequence
------------

The BIST runs in mode mbist, with clk at its functional frequency, scan_en and test_mode
low and rst_n released. In release 1.0 the fail bits are valid only if the macros are idle
when the BIST starts, because a functional read that is still in a wrapper when the BIST
takes over reaches the comparator and can set fail. A start during traffic is allowed, but
its fail bits are not valid. For a valid result, rst_n is pulsed with in_valid held low
before step 3, so that no window is in flight. In release 1.1 such a read is not
compared, and a start during traffic gives valid fail bits without the rst_n pulse. In
both releases the start closes the ingress and the egress as described in section 5.6.

Counting each tck cycle by the TAP state before its rising edge, an instruction scan takes
one cycle each in Run-Test/Idle, Select-DR-Scan, Select-IR-Scan and Capture-IR, four in
Shift-IR, and one each in Exit1-IR and Update-IR. That is 10 cycles, with tap_tms at
1100 0001 10. A data scan of n bits takes one cycle each in Run-Test/Idle, Select-DR-Scan
and Capture-DR, n in Shift-DR, and one each in Exit1-DR and Update-DR. That is n + 5
cycles, with tap_tms at 100, then n - 1 zeros, then 110. The steps below start and end in
Run-Test/Idle.

====  =========================================================  ==========
Step  Action                                                     tck cycles
====  =========================================================  ==========
1     Reset the TAP with tap_tms at 1 for five cycles, then 0    6
      for one cycle into Run-Test/Idle.
2     Instruction scan of MBIST_CTRL, tap_tdi 0, 0, 0, 1.        10
3     Data scan of 1 bit, tap_tdi 1. The BIST starts on the      6
      last rising edge, which leaves Update-DR.
4     Instruction scan of MBIST_STATUS, tap_tdi 1, 0, 0, 1.      10
5     Wait in Run-Test/Idle with tap_tms at 0 (section 5.5).     122
6     Data scan of 10 bits. tap_tdo gives done, fail and         15
      fail_part of partitions 0 to 7, in this order.
7     Instruction scan of MBIST_CTRL, tap_tdi 0, 0, 0, 1.        10
8     Data scan of 1 bit, tap_tdi 0. The BIST stops, and done    6
      and fail are cleared.
====  =========================================================  ==========

If done reads 0 in step 6, the data scan is repeated until it reads 1. Step 5 can also be
replaced by data scans of MBIST_STATUS back to back until done reads 1. The TAP can also
be reset with tap_trst_n as in section 3. After step 8 the block is returned to functional
mode as in section 5.6.

5.4 Result
----------

done = 1 with fail = 0 means that all 48 macros passed. fail = 1 means that one or more
partitions saw a miscompare, and fail_part names them. Each fail_part bit covers all six
macros of its partition, so a fault is located to its partition but not to one macro. The
partition of each bit is listed below, with columns counted from the west edge.

============  =========  ===================
MBIST_STATUS  Partition  Position
bit
============  =========  ===================
2             u_part0    column 0, south row
3             u_part1    column 0, north row
4             u_part2    column 1, south row
5             u_part3    column 1, north row
6             u_part4    column 2, south row
7             u_part5    column 2, north row
8             u_part6    column 3, south row
9             u_part7    column 3, north row
============  =========  ===================

The six macros that each bit covers are listed below, with their instance names in the
partition netlist.

========  =============================  ==============  ==============
Macro     Instance in ftnd_part          Kit macro       Words tested
========  =============================  ==============  ==============
fwd_ram0  g_memory[0].u_fwd_ram.u_macro  fakeram_256x64  256 of 64 bits
fwd_ram1  g_memory[1].u_fwd_ram.u_macro  fakeram_256x64  256 of 64 bits
smp_ram0  g_memory[0].u_smp_ram.u_macro  fakeram7_64x28  64 of 28 bits
smp_ram1  g_memory[1].u_smp_ram.u_macro  fakeram7_64x28  64 of 28 bits
llr1_ram  u_llr1_ram.u_macro             fakeram7_64x28  64 of 28 bits
out_ram   u_out_ram.u_macro              fakeram7_64x28  64 of 28 bits
========  =============================  ==============  ==============

For example, bit 17 of the read data of fwd_ram0 in u_part5 stuck at 0 reads back as
MBIST_STATUS = 0x083 (done, fail and bit 7), as the fault run mbist_stuck of
``make check-faults`` shows on the final netlists of release 1.0.

5.5 Run length
--------------

The delays from the command to a readable result follow from the RTL and are listed below.

==============================================  ==============================================
From, to                                        Delay
==============================================  ==============================================
Update-DR of MBIST_CTRL to ``mbist_run`` at     4 or 5 clk cycles (request synchronizer,
the partitions                                  sequencer, two spine stages)
``mbist_run`` to ``mbist_done`` at the          2,566 clk cycles
partitions
``mbist_done`` of the partitions to the         3 clk cycles (column register, spine,
sequencer                                       sequencer)
done of the sequencer to done in MBIST_STATUS   read from the 5th or 6th rising tck edge
                                                (Detector Cluster Interface, section 6)
==============================================  ==============================================

Allowing one more cycle of each clock for a synchronizer that resolves late, a Capture-DR
of MBIST_STATUS reads done = 1 when it comes at least 2,575 clk cycles and 6 tck cycles
after the Update-DR of MBIST_CTRL. With clk at 1.0 GHz and tck at 50 MHz this is
2,575 + 6 x 20 = 2,695 ns, or 135 tck cycles after rounding up. In steps 4 to 6 the
Capture-DR comes on the 10 + 122 + 3 = 135th rising edge after Update-DR, which sets the
122 cycles of step 5. A slower tck needs no more cycles.

The time of the sequence at 50 MHz tck is derived below.

=======================  ==========  =======
Steps                    tck cycles  Time
=======================  ==========  =======
1 to 3, to the command   22          0.44 us
4 to 6, to the result    147         2.94 us
1 to 6                   169         3.38 us
7 and 8, stop            16          0.32 us
=======================  ==========  =======

From the command to the status read the sequence takes 147 tck cycles, or 2,940 clk
cycles, against the limit of 50,000 clk cycles. Releases 1.0 to 1.3 and 2.0 to 2.3 show
done two tck edges sooner, after 2 or 3 rising edges, and step 5 of 120 cycles serves
them.

The BIST check (``make check-mbist`` at commit f25a4b5) simulates the final netlists of both
levels of release 1.0, from the layout of commit 3f01209, with tck at 50 MHz. After step 4
it polls MBIST_STATUS with data scans back to back. It measured 2,910 clk cycles from the
Update-DR edge of MBIST_CTRL to the end of the data scan that read done, with fail and
fail_part at 0 and every word of all 48 macros written and read. The 2,910 cycles are
10 + 9 x 15 = 145 tck cycles, step 4 and nine data scans, plus the half cycle up to the
falling edge at which the check ends the scan. The first eight scans read done = 0, and the
ninth captured done on the 133rd rising edge after Update-DR.

In the 1.1 GHz grade the delays in clk cycles are the same, and 2,575 clk cycles take
2,338 ns at 0.908 ns. A Capture-DR of MBIST_STATUS then reads done = 1 when it comes at
least 2,338 + 6 x 20 = 2,458 ns, or 123 tck cycles, after the Update-DR of MBIST_CTRL. The
Capture-DR of step 6 comes on the 135th rising edge, so the sequence stays as it is in tck
cycles, and its 147 tck cycles from the command to the status read are about 3,238 clk
cycles. The cluster testbench polls MBIST_STATUS with data scans back to back. It counts
the clk cycles from the Update-DR of MBIST_CTRL to the Capture-DR that first shows done,
which are 2,670 at 1.0 ns and 2,941 at 0.908 ns (figure ``mbist_cycles``, Detector Cluster
Specification, section 15.8).

5.6 Sample traffic and return to functional mode
------------------------------------------------

A BIST run overwrites the macros and leaves the partitions' state invalid. On the clk edge
on which ``mbist_run`` reaches the partitions, ``in_ready`` and ``out_valid`` fall and STATUS
bit ``core_ready`` reads 0. They stay so until the next rst_n, also after the BIST has been
stopped. Beats that the block has taken, the windows in flight and a word offered on
``out_llr`` but not yet taken are lost. Inside the block the distributor sends no beats.
The partitions may still send a few LLR words after the start and words from the
overwritten output RAM after the stop, which the collector holds and never offers at the
egress (Detector Cluster Interface, section 4.4). rst_n clears them and sets the sample and
LLR credit counters back to their reset values. The AXI registers stay accessible and keep the shadow and committed tap
sets.

The block is returned to functional mode as follows.

1. Stop the BIST with steps 7 and 8, or reset the TAP. If MBIST_CTRL still holds 1 when
   rst_n ends, the BIST starts again and closes the ports again.
2. Pulse rst_n for at least 16 clk cycles, at any time after the Update-DR of step 8.
3. The committed tap set is sent again, and ``in_ready`` rises on the 44th rising clk edge
   after rst_n rises, or on the 25th without a committed set (Detector Cluster Interface,
   section 7.3). STATUS bit ``core_ready`` then reads 1.
4. The equalizer starts a new stream, whose first beat carries stream samples 0 to 3.

6 Scan
======

The block is tested with mux-D scan flops on 70 chains (Detector Cluster Interface,
section 1). The tester drives test_mode, scan_en and the scan inputs and reads the scan
outputs, while clk and axi_clk run throughout. The clock generator makes the four
staggered shift clocks from clk and gives the capture pulses itself, so ATPG must use the
procedure of section 6.2. The figures in this section were measured in the scan shift
simulation of the final netlists of release 1.0, run scan_cluster-11_eco-11_eco of
``make check-scan-cluster``, and the clock figures also in the RTL run clocks_rtl of
``make check-clocks-rtl``. Both benches fail where a figure differs. In the 1.1 GHz grade
clk runs at 1.0 GHz in shift (section 2), so the protocol and its clk edge counts are the
same in both grades, and only the two capture pulses may come at 1.1 GHz.

6.1 Chains
----------

Each chain runs from scan_in[n] to scan_out[n] and lies inside one partition or inside the
top level. The chains are listed below with their shift clocks and the rising clk edges,
counted from the rise of scan_en, on which each shift clock pulses during a load.

=========  ===========================  ===========  ==========  =================
Scan bits  Chains in                    Shift clock  Flops       clk edges
=========  ===========================  ===========  ==========  =================
0 to 15    u_part0, u_part1 (column 0)  shift_clk0   678 or 681  20, 24, 28, ...
16 to 31   u_part2, u_part3 (column 1)  shift_clk1   678 or 681  21, 25, 29, ...
32 to 47   u_part4, u_part5 (column 2)  shift_clk2   678 or 681  22, 26, 30, ...
48 to 63   u_part6, u_part7 (column 3)  shift_clk3   678 or 681  23, 27, 31, ...
64 to 69   top level                    shift_clk0   681 or 682  20, 24, 28, ...
=========  ===========================  ===========  ==========  =================

In release 1.0 all eight chains of a partition hold 678 flops. In release 1.1 the chain
that holds the BIST controller's fail flop also takes the three new flops of the comparator
ECO and holds 681, and the other seven hold 678 (Detector Cluster Specification, section
14.2). In the scan description of the development build of release 1.1 this is chain 4 of
each partition, on cluster scan bit 8P+4 of u_partP. The top level's chains are the same in
both releases.

Each shift clock pulses once in 4 ns, so on any clk edge only the chains of one column
shift, with those of the top level on shift_clk0. A chain takes scan_in on the rising
edge of its own shift clock, and its scan_out changes on that edge. The scan ports are
timed at 1.8 ns against the chain's shift clock. The simulation drives scan_in and reads
scan_out 0.5 ns after each pulse, on the falling edge of the chain's clock. The AXI
domain's flops are on the top-level chains and shift on shift_clk0 through the test clock
multiplexer.

Every flop of the partitions is on a chain. The top level keeps the 99 flops below off
its chains (Detector Cluster Specification, section 10.3), and the 48 SRAM macros are
covered by the memory BIST of section 5 instead.

==============================================  =====  ===================================
Flops                                           Count  Clock
==============================================  =====  ===================================
clock generator: state, counter, ring,          23     clk, free-running
internal scan enable and its eight copies,
synchronizers of scan_en and test_mode
reset synchronizers of the three resets and     15     clk, AXI domain clock, tck and the
the distribution registers of the core reset           top-level clock
TAP                                             59     tck
BIST request synchronizer                       2      clk
==============================================  =====  ===================================

rst_n must stay released during scan test, because it resets the clock generator. The
simulation released all three resets before the test and kept tck stopped, so that the
TAP and the BIST request held their reset values. All these flops then hold constant
values through the test, except those of the clock generator.

6.2 Test protocol
-----------------

scan_en and test_mode pass two-flop synchronizers on clk. They should change
synchronously to clk, so that the clk edge counts below hold exactly. A pattern is
applied in the steps below.

1. Set-up. Release rst_n and axi_rst_n after their minimum lengths (Detector Cluster
   Interface, section 7) and set test_mode to 1 with scan_en at 0. test_mode stays 1
   until the last unload has ended. The simulation raised it 5 clk cycles before scan_en.
2. Load. Raise scan_en. From functional operation, clk still reaches the partitions and
   the top level on the first 3 clk edges after the change, and after a capture no clock
   pulses. The gates then stay closed, and the first shift pulse comes on shift_clk0 on
   the 20th rising clk edge after scan_en rose. The shift clocks then pulse in turn on the
   edges given in section 6.1.
3. Shift. Hold scan_en at 1 for 4L + 16 clk cycles to give every shift clock exactly L
   pulses, so that scan_en falls in the clk cycle after the L-th pulse of shift_clk0. The
   block ends a load only after a whole round of the ring, up to shift_clk3, so any time
   from 4L + 13 to 4L + 16 cycles gives the same L pulses on all four clocks. L is at least
   1, because scan_en high for 13 to 16 cycles still gives one pulse on every shift clock
   and moves the capture pulses. The longest chain has 682 flops, so a full load takes 682
   pulses and 2,744 clk cycles of scan_en high. The previous pattern's response leaves the
   scan outputs during the same pulses.
4. Capture. Lower scan_en. After the last shift_clk3 pulse the gates stay closed for 16
   clk cycles. Every partition and the top level then get two clk pulses, 1 ns apart, on
   the 17th and 18th clk edges after that pulse (launch and capture). The AXI domain gets
   one axi_clk pulse, with the first of the two if shift_clk0 pulsed on rising edges of
   axi_clk during the load, and with the second otherwise. No clock pulses after that
   until scan_en rises again. The second capture pulse comes 21 to 24 clk edges after the
   fall of scan_en, depending on where the ring stood, so scan_en must stay low for at
   least 24 clk cycles. The simulation held it low for 60.
5. End. After the unload of the last pattern, lower scan_en. At least 24 clk cycles later,
   assert rst_n and axi_rst_n. Lower test_mode once both have been low for their minimum
   lengths (Detector Cluster Interface, section 7), and then release them. Function after
   scan is defined only after this reset, because scan leaves every chained flop undefined,
   among them the distributor's credit counters and the partitions' FIFO pointers.

The netlist simulation applied 13 loads, whose falls of scan_en met each of the four ring
positions, and measured the figures below. The RTL run, whose first load has 65 pulses,
gave the same figures.

==================================================  ==============  ======================
Figure                                              Measured        Loads
==================================================  ==============  ======================
clk edge of the first shift pulse after the rise    20              all 13
of scan_en
clk pulses after the rise, from functional          3               the first
operation
shift pulses on each clock for scan_en high 4L +    L               all 13, L from 19 to
13 to 4L + 16 clk cycles                                            29 and 2305
clk edges of the capture pulses after the last      17 and 18       all 13
shift pulse
clk edge of the second capture pulse after the      21 to 24        all 13
fall of scan_en
capture pulse that the AXI domain takes             first, second   7, 6
nearest gated clock edge to a switch of a scan      8.0 ns          26 at the top, 208 at
enable                                                              partition ports
==================================================  ==============  ======================

6.3 Scan description files
--------------------------

``make scan-description`` writes the chains of each level's final DEF to a scan
description file, with the script checks/scan_description.py. For release 1.0 it reads
11_eco.def of both levels and writes build/scan/ftnd_part.scan and
build/scan/ftnd_cluster.scan. For release 1.1, ``make signoff`` and ``make handoff`` run
it with the settings of the ECO checks (ECO1_CHECK_SETTINGS in checks/checks.mk). It then
reads the partition's 12_eco1.def with the abstract of the 1.1 partition, and the
cluster's 11_eco.def, which equals the cluster's 12_eco1.def byte for byte, and writes
build/scan_eco1/ftnd_part.scan and build/scan_eco1/ftnd_cluster.scan. The script traces
each chain from its scan input through buffers, inverters, scan flops and, at the cluster,
the partitions' own chains, and traces the clock pins of the flops back to the shift
clocks of the shift-mode constraints. The cluster's file describes the chains as seen at
its ports, and names each partition flop by its instance path (u_part3/ followed by the
name in the partition netlist).

A file is plain text with one statement per line, as listed below. Lines that begin with
``#`` are comments.

============================================  ============================================
Line                                          Content
============================================  ============================================
``scan_description design D``                 the first line, with the design, the DEF
``source F commit C``                         that was read and the short git commit,
                                              marked ``-dirty`` where the work tree had
                                              changes
``chains N``                                  number of chain blocks that follow
``chain n``                                   start of the chain from scan_in[n]
``scan_in P``, ``scan_out P``                 the chain's ports
``clock C``                                   shift_clk0 to shift_clk3 at the cluster, the
                                              clock port clk at the partition
``length L``                                  number of flops
``inversion I``                               1 where scan_out gives the complement of the
                                              bit shifted in L pulses before
``flop NAME I``                               one line for each flop, in shift order from
                                              scan_in, with I = 1 where the flop holds
                                              the complement of the bit applied at scan_in
``end``                                       end of the chain block
============================================  ============================================

A chain block of the cluster's file begins as below.

::

   chain 0
   scan_in scan_in[0]
   scan_out scan_out[0]
   clock shift_clk0
   length 678
   inversion 0
   flop u_part0/u_ingress.entry[8][1]$_DFFE_PP_ 0
   flop u_part0/u_ingress.entry[8][3]$_DFFE_PP_ 1

The scan shift simulations of both levels read these files. For every chain, the ports,
the length and the inversion must equal what the flush measures, the scan output must
change only on edges of the listed clock, and over 64 shifts of a random pattern each
listed flop must hold the bit that its position and inversion give. The fault run
scan_swap of ``make check-faults`` swaps two flops of one chain in a copy of the cluster's
file, and the flush fails on it.

7 Floorplan and pins
====================

The block is 560.95 x 230.31 um with its pins on all four edges, as listed below.

=====================  ===================================================================
Edge                   Ports
=====================  ===================================================================
west                   in_valid, in_ready, in_data (toward the equalizer)
east                   out_valid, out_ready, out_llr (toward the SD-FEC decoder)
north                  AXI4-Lite, TAP and scan ports
south, east of the     clk, axi_clk, rst_n, axi_rst_n
keep-out
=====================  ===================================================================

A keep-out of 40 x 40 um on the south edge, with its centre a third of the block's width
(about 187 um) from the west edge, is reserved for the chip's process and thermal monitor.
It holds no cells of the block and no routing below M8. The block routes signals on M1 to
M7 and its supply mesh on M8 and M9. The chip routes nothing over the block except what
the keep-out needs on M8 and M9.

8 Supply
========

The block takes its supply from alternating VDD and VSS bumps at a 50 um pitch over its
whole area, with no bump over the keep-out. The bumps stand in 11 columns from x = 32.8 um
and 5 rows from y = 18.8 um, 50 um apart and alternating in both directions, with 54 bumps
in all. The mesh of 1.5 um M9 pairs every 5 um and 2 um M8 pairs every 10 um connects to
the bumps' pads, each over the M9 straps of its net. The block's static IR drop is held
to 3% per rail at 1.25 times the larger of its full-load functional power and its shift
power, counted from the bumps. The package and chip-level share must be budgeted on top of
it. Shift is staggered over four clk edges to stay inside the package's droop budget.

9 Hand-off views
================

``make handoff`` collects the views of each level's signed-off database into one folder
for each level, ftnd_part/ and ftnd_cluster/. The variable RELEASE selects the release, and
each release has a folder of its own, as listed below.

============  ========================  ===============================================  =======================
RELEASE       Folder                    Sign-off runs held to                            Built and signed off by
============  ========================  ===============================================  =======================
1.4, default  build/handoff_bistfix14/  ftnd_part_spare, ftnd_cluster_bistfix            ``make signoff``
2.4           build/handoff_bistfix24/  ftnd_part_1100_spare, ftnd_cluster_1100_bistfix  ``make signoff``
1.3           build/handoff_portfix13/  ftnd_part_spare, ftnd_cluster_portfix            ``make signoff-portfix``
2.3           build/handoff_portfix23/  ftnd_part_1100_spare, ftnd_cluster_1100_portfix  ``make signoff-portfix``
1.2           build/handoff_spare12/    ftnd_part_spare, ftnd_cluster_spare              ``make signoff-spare``
2.2           build/handoff_spare22/    ftnd_part_1100_spare, ftnd_cluster_1100_spare    ``make signoff-spare``
1.1           build/handoff_eco1/       ftnd_part_eco1, ftnd_cluster_eco1                ``make signoff-1000``
2.1           build/handoff_1100/       ftnd_part_1100, ftnd_cluster_1100                ``make signoff-1100``
1.0           build/handoff/            ftnd_part, ftnd_cluster                          ``make signoff-1.0``
============  ========================  ===============================================  =======================

Releases 1.x are the 1.0 GHz grade and releases 2.x the 1.1 GHz grade (section 2).
``make handoff`` without RELEASE hands off release 1.4 and then release 2.4. Release 2.1
replaced release 2.0, whose cluster was not signed off. ``make signoff`` builds every
release and signs off releases 1.4 and 2.4: the partitions of releases 1.2 and 2.2, which
are those of 1.4 and 2.4, and the clusters of 1.4 and 2.4, built by an ECO of the TAP on
the final clusters of 1.3 and 2.3, which a metal-only stage built on those of 1.2 and 2.2
(section 3). The released files of releases 1.0 to 2.2
are held to their SHA-256 of an earlier clean run, and each of those releases keeps its own
sign-off target, as listed. A folder of a 1.1 GHz release is held to the reports of that
grade's runs and never to those of a 1.0 GHz release. The hand-off target takes each level's
files as that run judged them and fails if they have changed since. Only the mode
constraints (NAME_MODE.sdc) are written by the target itself. From releases 1.3 and 2.3 on the
cluster's mode constraints are written with the release's own constraint file read after
the mode's file, and that file goes into the folder with the others.

The cluster's GDS of release 1.1 merges the 1.1 partition's GDS, and the cluster's views
of release 1.1 are written with the 1.1 partition's views.

In release 2.1 both levels are the ECO stages of the 1.1 GHz grade on the databases of
release 1.1 (Detector Cluster Specification, section 15.9). The grade keeps the outline,
pins and pin order of release 1.1, and the partition's abstract differs from that of
release 1.1 only by the obstructions of the SLVT layers. The grade's timing views and its
NAME_MODE.sdc files are written with the grade's period, so they time clk at 0.908 ns and
axi_clk at 1.816 ns in func, capture and mbist, and clk at 1.0 ns in shift.

The abstract obstructs every layer over the whole outline, up to M6 at the partition and
up to M9 at the cluster. At the cluster the keep-out of section 7 (166.984 to 206.984 um in
x, 0 to 40 um in y) is cut out of the obstructions of M1 to M7 and of the
threshold-voltage layers, so that the chip can place its monitor there. M8 and M9 stay
obstructed over it because they carry the grid. The kit has one set of extraction rules,
so one SPEF serves all three corners.

The constraints of each mode source common files and a helper of the sign-off command, so
the timer reads each mode on the final database and writes it again as plain commands.
Every NAME_MODE.sdc therefore stands alone. Port delays count from the clock pin of the
register nearest the mean clock arrival (``-reference_pin``), and every clock is
propagated, so the SDC is read with the netlist and its SPEF. The SDC is written as the
Liberty views are, with no driving cell on the inputs, because the cells of the next level
drive them. Writing the SDC drops the comments, so the written reasons for the timing
exceptions are read in the copies under constraints/NAME/. The copies source each other
and a file of the sign-off command, so they are not read for timing.

9.2 Corners and modes
---------------------

No constraint depends on the corner, so the SDC of each mode is used with every Liberty view
as listed below.

=======  ================  ==================  ===========================================
Corner   Liberty           Conditions          Use
=======  ================  ==================  ===========================================
slow     NAME_slow.lib     SS, 0.63 V, 100 C   setup and hold in every mode
fast     NAME_fast.lib     FF, 0.77 V, 0 C     setup and hold in every mode
typical  NAME_typical.lib  TT, 0.70 V, 25 C    setup and hold in every mode, power, and IR
                                               drop in func and shift
=======  ================  ==================  ===========================================

9.3 Manifest
------------

MANIFEST.txt names the release and its speed grade, the grade's integration conditions,
the commit, whether the working tree was clean, and the sign-off run and report with its
verdict and hash. Its lines that begin with ``#`` also record the files held to each
report, the check of the netlist and the abstract against the DEF, the IR verdict, and the
role of the constraint files, as listed below.

===========  ==================================================================
Line         Content
===========  ==================================================================
release      1.0, 1.1 or 2.1
grade        1.1 GHz, in release 2.1 only
conditions   the integration conditions of the grade (section 2), one line
             each, in release 2.1 only: clk at 1.0 GHz in shift until the
             internal scan enable has switched back, clk up to 1.101 GHz in
             functional operation and BIST, capture up to 1.1 GHz, AXI at
             550.7 MHz, the TAP unchanged, and the polled BIST count of
             2,941 cycles at 0.908 ns
clocks       release 2.1 only: the clock periods of each written
             NAME_MODE.sdc, which the target compares with the grade's
sign-off     the run (ftnd_part_eco1 or ftnd_cluster_eco1 in release 1.1,
             ftnd_part_1100 or ftnd_cluster_1100 in release 2.1), its report
             and its count of checks, none left out
ir           the verdict line of the IR sum in NAME_ir.txt
timing       the four NAME_MODE.sdc files, which are read for timing
reasons      the six copies under constraints/NAME/, which hold the written
             reasons of the timing exceptions and are not read for timing
===========  ==================================================================

The lines without a leading ``#`` are in the format of sha256sum, so
``grep -v '^#' MANIFEST.txt | sha256sum -c`` checks a folder as received. The target
fails, and leaves no folder, when the level's report is missing, its verdict is not SIGNOFF
PASS, it left checks out, or the GDS or DEF differs from the file whose hash that run
recorded. The partition's GDS, LEF and Liberty views are also held to the cluster's run,
which read them. The netlist is no input of the run, so it must hold exactly the instances
of the DEF. The cluster's abstract must leave the keep-out open below M8 and obstruct the
rest of the outline. The IR figures count only if they were taken on the same DEF files.
In release 1.1 the flat checks read the cluster's 11_eco.def, which the target compares
with the handed-off 12_eco1.def.

``make handoff-fault`` shows the target failing on five faults of the selected release,
and on a sixth in release 2.1, as listed below. Each must stop the hand-off of its level with its reason and leave no
folder.

===================================  =============  ==========================================
Fault                                Level          Reason given
===================================  =============  ==========================================
partition report with a changed GDS  ftnd_part      the GDS is not the file that the report
hash                                                judged
partition report with verdict OPEN   ftnd_part      the report says OPEN, not SIGNOFF PASS
missing partition report             ftnd_part      no sign-off report
cluster abstract with the keep-out   ftnd_cluster   the abstract obstructs the DEF's keep-out
obstructed below M8
constraint copies without grade.sdc  ftnd_part      a copied mode file sources grade.sdc,
                                                    which is not handed off
written func constraints with clk    ftnd_part      the file gives clk at 1000 ps, not the
at 1000 ps, release 2.1 only                        grade's period
===================================  =============  ==========================================

10 Spare cells
==============

Releases 1.2 and 2.2 hold groups of spare cells in the base layers of both levels, so that a
later fix of a few gates can be made in the metal and via layers alone. Both grades have the
groups on the same sites with the same names. The cells of releases 1.1 and 2.1 keep their
masters and places, and only fill gave way to the groups. Releases 1.3 and 2.3 use 15 of the
cluster's spares for the port gates (section 10.2).

Each group holds the 15 cells below. Every input is tied to the group's own tie cells, so each
output is a constant, and every output is unconnected. The flop clocks are tied low, and the
spare flops are in no scan chain and on no clock net.

==========  ========================  =================================  ====================
Suffix      Cell                      Function                           Inputs tied to
==========  ========================  =================================  ====================
dffr        DFFASRHQNx1_ASAP7_75t_R   D flop with asynchronous clear     low, SETN high
dff         DFFHQNx1_ASAP7_75t_R      D flop                             low
nand2_0/1   NAND2x1_ASAP7_75t_R       NAND2                              high
nor2_0/1    NOR2x1_ASAP7_75t_R        NOR2                               low
inv_0/1     INVx1_ASAP7_75t_R         inverter                           low
and2        AND2x2_ASAP7_75t_R        AND2                               high
or2         OR2x2_ASAP7_75t_R         OR2                                low
aoi21       AOI21x1_ASAP7_75t_R       AOI21                              low
oai21       OAI21x1_ASAP7_75t_R       OAI21                              high
buf4        BUFx4_ASAP7_75t_R         buffer of drive 4                  low
tiehi       TIEHIx1_ASAP7_75t_R       tie high, drives spare_gNN_tie_hi  (none)
tielo       TIELOx1_ASAP7_75t_R       tie low, drives spare_gNN_tie_lo   (none)
==========  ========================  =================================  ====================

An instance is named by its group and suffix (spare_g05_nand2_1). A fix disconnects the
inputs that it uses from the tie nets before it connects them. The cells of a group stand
within about 4 um of each other, and the table gives the lowest cell origin of each group in
the level's own coordinates. The partition's groups are the same in all eight copies.

10.1 Partition
--------------

The partition holds 12 groups on a grid of 4 by 3 over its standard-cell area.

.. include:: spare_groups_part.rst

10.2 Cluster
------------

The cluster holds 32 groups. Four stand by each of the ingress and egress skid buffers'
port registers and four by the rst_n input, so that the ports can be gated in the first reset
without a clk-launched path from afar. Others stand along the paths from rst_n to the west
and east ends, and the rest over the south band and the channels, none in the monitor's
keep-out.

.. include:: spare_groups_cluster.rst

In releases 1.3 and 2.3 the port gates take the spares below, the same instances in both
grades. Each AND2 stands ahead of its port's buffer and takes the port register and the end
of its rst_n branch, whose buffers are listed from the rst_n input to the gate. The inputs of
these cells are disconnected from the tie nets, and their outputs drive the new nets. Every
other spare stays as in releases 1.2 and 2.2.

=============  ==============  ======================================================
Port           Gate            rst_n branch
=============  ==============  ======================================================
``in_ready``   spare_g16_and2  spare_g09_buf4, spare_g08_buf4, spare_g12_buf4,
                               spare_g13_buf4, spare_g14_buf4, spare_g15_buf4,
                               spare_g16_buf4
``out_valid``  spare_g20_and2  spare_g10_buf4, spare_g11_buf4, spare_g17_buf4,
                               spare_g18_buf4, spare_g19_buf4, spare_g20_buf4
=============  ==============  ======================================================
