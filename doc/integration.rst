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
contains eight copies of a hardened partition. The ports and registers are specified in
the Detector Cluster Interface, and the function in the Detector Cluster Specification.
The tools that run each step of the flow, and their versions, are listed in the tools/
folder.

2 Clocks
========

The chip provides the clocks below. The shift clocks are made inside the block from clk.

=========  ==============  =====================================================================
Clock      Frequency       Requirement
=========  ==============  =====================================================================
clk        1.0 GHz         free-running in all modes, including shift and mbist
axi_clk    500 MHz         clk divided by 2 in the chip's clock controller, with each rising
                           edge of axi_clk on a rising edge of clk, balanced with clk
tck        at most 50 MHz  asynchronous to both, may be stopped
=========  ==============  =====================================================================

The block is timed with axi_clk synchronous to clk. The two must therefore arrive at the
block's ports with the skew of one balanced tree. The block meets at most 100 ps of skew
within each clock and each shift phase.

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

The BIST tests all 48 macros in parallel and is run through the TAP with the steps below.
The block closes its ingress and egress when the BIST starts and keeps them closed until
rst_n, also after the BIST has been stopped, and sample traffic in flight is lost.

1. Reset the TAP with tap_trst_n, or with five tck cycles at tap_tms = 1.
2. Load instruction MBIST_CTRL (1000) and shift a 1 through its data register. The BIST
   starts at Update-DR.
3. Load instruction MBIST_STATUS (1001) and read its 10-bit data register until bit 0
   (done) is 1.
4. Read bit 1 (fail) and bits 9 to 2 (fail of partitions 0 to 7).
5. Load MBIST_CTRL again and shift a 0 to stop the BIST and clear its results.
6. Pulse rst_n, after which ``in_ready`` rises as after any rst_n (Detector Cluster
   Interface, section 7.3).

The March takes about 2570 clk cycles, which is 129 cycles of a 50 MHz tck. The whole
sequence from the command to the status read must stay under 50,000 clk cycles.

6 Scan
======

Scan uses mux-D scan flops in 70 chains (Detector Cluster Interface, section 1). The
tester sets test_mode to 1 and raises scan_en for shift. The block then closes its gates,
waits, and shifts with four staggered clocks made from clk, one for each column of
partitions and the first also for the top level. Each shift clock runs at 250 MHz. The
four are 1 ns apart, and only a quarter of the block toggles on any clk edge. Each chain
port is timed at 1.8 ns against the shift clock of its chain. shift_clk0 serves the
top-level chains and the partitions of column 0, and shift_clk q the partitions of column
q.

clk must run throughout. scan_en should be driven synchronously to clk, which keeps the
number of clk cycles from its change to the first shift pulse the same in all patterns. A
change of scan_en takes at least 16 clk cycles plus the rest of the current ring round,
during which no flop is clocked. When scan_en falls, the block gives exactly two clk
pulses to all partitions and the top level (launch and capture) and one axi_clk pulse to
the AXI domain, and then keeps the clocks stopped until scan_en rises again. ATPG must use
this capture procedure. The TAP, the reset synchronizers, the clock generator's ring and
its scan enable flops are not on any chain.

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

The views below are built for the block and for the partition by the make targets named.
Build folders are under build/.

====================  ================================================  ==========================
View                  Content                                           Target
====================  ================================================  ==========================
GDS                   signed-off layout, ftnd_part.gds and              ``backend-part``,
                      ftnd_cluster.gds                                  ``backend-top``
LEF                   abstract with pins, blockages and the keep-out    ``views-part``,
                                                                        ``views-top``
Liberty               timing views at the slow, typical and fast        ``views-part``,
                      corners, each written in a session of its own     ``views-top``
netlist               final netlist with scan chains stitched,          ``backend-part``,
                      11_eco.v                                          ``backend-top``
SPEF                  extracted parasitics, 11_eco.spef                 ``backend-part``,
                                                                        ``backend-top``
SDC                   constraints of the modes func, shift, capture     constraints/ (source)
                      and mbist
scan chains           chains, their ports and lengths, chains.txt       ``check-part``,
                                                                        ``check-top``
IR maps               static IR drop of both levels in the functional   ``ir-sum``
                      and shift modes
====================  ================================================  ==========================

The BIST sequence, its instructions and data registers are given in the Detector Cluster
Specification, section 10.2, and in the Detector Cluster Interface.
