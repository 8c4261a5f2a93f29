==============
Runs
==============

1 Table of runs
===============

Each run below decided something. Slack is the worst setup slack at the slow corner (SS,
5% derates, 30 ps uncertainty), hold the worst hold slack, both in ps. For a routed layout
they are the final stage's functional setup and the ECO stage's hold at FF. Before the
clock tree the clocks are ideal. A commit marked with an asterisk had a grid in its
working tree that was not committed, as its record says.

Area is the standard-cell area without macros in um2. It counts the level's own cells, so
a cluster row leaves out the partitions. It is the sign-off figure ``cell_area_um2`` of
the run, or of the sign-off run on the same database for a layout row. For the earlier
layouts (n/r) the area was not recorded, and their databases were not kept.

=====  ===========  ==============  ============  ========  =======  ======  ========  =====  =========  ========  ==============================
Run    Commit       Level           Stage         WNS       TNS      Hold    Overflow  DRC    Cells      Area      Decision
=====  ===========  ==============  ============  ========  =======  ======  ========  =====  =========  ========  ==============================
S1     e70a2e7      ftnd_part       synthesis     n/a       n/a      n/a     n/a       n/a    22,637     n/a       12 tap pairs (record S1)
P1     e70a2e7      ftnd_part       placement     +19.2     0        -8.9    n/a       n/a    23,512     n/r       eight chains (record P1)
P2     d91b6fd      ftnd_part       placement     +8.9      0        n/a     n/a       n/a    24,272     n/r       placed within 50 ps
C1     07d6fea      ftnd_cluster    placement     -560.8    n/a      +12     n/a       n/a    12,985     n/r       clock mux of kit cells (C1)
C2     28c8a53      ftnd_cluster    placement     +80.9     0        +19.5   n/a       n/a    13,191     n/r       placed within 50 ps
F1     a6f5dba      ftnd_part       mutants       n/a       n/a      n/a     n/a       n/a    n/a        n/a       more bench runs (record F1)
F2     c70e3e5      ftnd_cluster    mutants       n/a       n/a      n/a     n/a       n/a    n/a        n/a       bars met
B1     ad01cdc      ftnd_part       ECO, routed   +39.3     0        +16.1   1         0      26,146     4,125     whole sign-off (SP1)
SP1    ad01cdc      ftnd_part       sign-off      +46.4     0        +15.5   n/a       0      26,146     4,125     SIGNOFF PASS
T1     4ac90e1      ftnd_cluster    ECO, routed   +97.3     0        +15.4   3         0      18,395     n/r       whole sign-off (SC1)
SC1    4ac90e1      ftnd_cluster    sign-off      +100.2    0        +14.9   n/a       6,596  18,395     n/r       IR and DRC fail (record SC1)
T2     1ac8ed4 *    ftnd_cluster    route         n/a       n/a      n/a     1         392    18,337     n/r       M8 at 10 um offset (SC1)
B2     72828ee      ftnd_part       ECO, routed   +39.3     0        +16.1   1         0      26,146     4,125     whole sign-off (SP2)
SP2    72828ee      ftnd_part       sign-off      +46.4     0        +15.5   n/a       0      26,146     4,125     SIGNOFF PASS
SC2    1ac8ed4      ftnd_cluster    sign-off      +130.7    0        +14.4   n/a       22     18,636     n/r       M9 over 2 um (record SC2)
T3     f3b1820 *    ftnd_cluster    ECO, routed   +127.7    0        +14.9   1         0      18,636     n/r       whole sign-off (SC3)
SC3    f3b1820 *    ftnd_cluster    sign-off      +126.9    0        +14.4   n/a       0      18,636     n/r       gatesim and IR fail (SC3)
IR4    3f01209      ftnd_cluster    grid, ir      n/a       n/a      n/a     n/a       n/a    18,634     2,897     1.5 um M9 pairs: 1.77% (SC3)
T4     3f01209      ftnd_cluster    ECO, routed   +127.1    0        +14.9   1         0      18,634     2,897     whole sign-off (SC4)
SC4    3f01209      ftnd_cluster    sign-off      +131.0    0        +14.4   n/a       0      18,634     2,897     SIGNOFF PASS (record SC4)
RB1    f25a4b5      both levels     rebuild       n/a       n/a      n/a     n/a       n/a    n/a        n/a       same files as B2 and T4 (RB1)
D1     3f01209      ftnd_cluster    drc, seed     n/a       n/a      n/a     n/a       1      18,634     2,897     east margin pair (D1)
T5     17ef3ea      ftnd_cluster    ECO, routed   +33.6     0        +14.9   3         0      18,590     2,891     figures recorded (REC1)
REC1   17ef3ea      ftnd_cluster    sign-off, 6   +46.0     0        +14.3   n/a       n/a    18,590     2,891     new setup figure (REC1)
D2     c05df42      ftnd_part       drc, 15 runs  n/a       n/a      n/a     n/a       0      26,146     4,125     105 of 126 windows (D1)
D3     17ef3ea      ftnd_cluster    drc, 14 runs  n/a       n/a      n/a     n/a       0      18,590     2,891     no marker (D1)
SP3    c05df42      ftnd_part       sign-off      +46.4     0        +15.5   n/a       0      26,146     4,125     SIGNOFF PASS in SF1
SC5    c05df42      ftnd_cluster    sign-off      +46.0     0        +14.3   n/a       0      18,590     2,891     SIGNOFF PASS in SF1
RL1    c05df42      ftnd_part       release       +46.4     0        +15.5   n/a       0      26,146     4,125     SIGNOFF PASS (RL1)
RL2    c05df42      ftnd_cluster    release       +46.0     0        +14.3   n/a       0      18,590     2,891     SIGNOFF PASS (RL1)
E1     43e14ca      ftnd_part       ECO 1.1       +39.3     0        +16.1   n/a       0      26,200     4,129     cones copied, 228 added (E1)
EP1    5cf9e1c      ftnd_part       sign-off 1.1  +46.4     0        +15.5   n/a       0      26,200     4,129     SIGNOFF PASS, recorded (EP1)
REC2   5cf9e1c      ftnd_cluster    sign-off 1.1  +46.0     0        +14.3   n/a       n/a    18,590     2,891     figures recorded (EP1)
V10    c5f9638      both levels     sign-off 1.0  +46.4     0        +14.3   n/a       0      n/a        n/a       1.0 still passes (V10)
SP4    c5f9638      ftnd_part       release 1.1   +46.4     0        +15.5   n/a       0      26,200     4,129     SIGNOFF PASS in SF2
SC6    c5f9638      ftnd_cluster    release 1.1   +46.0     0        +14.3   n/a       0      18,590     2,891     SIGNOFF PASS in SF2
=====  ===========  ==============  ============  ========  =======  ======  ========  =====  =========  ========  ==============================

2 Records
=========

2.1 S1, canceller size
----------------------

The partition was synthesized at the slow corner with 8, 10, 11 and 12 canceller tap pairs.
The counts were 22,637, 23,159, 23,375 and 23,913 cells, so each pair costs about 320 cells
and 12 pairs come nearest the budget of 24,000. The synthesis estimate met 1.0 ns at every
size (2 to 18 ps to spare). CANCEL_PAIRS was set to 12 and the vectors were generated again.

2.2 P1, scan chains of the partition
------------------------------------

The first placement of the partition (8 tap pairs) stitched its 5,274 scan flops into six
chains of 879, over the limit of 700. Eight chains of 659 to 678 flops fit, and the top's
3,850 scan flops then fill six chains of about 642, within 10% of the partition's. Slack was
+19.2 ps, with the worst path from the forward RAM's read data into the LLR unit.

2.3 C1, AXI clock multiplexer
-----------------------------

The first placement of the cluster missed by 560.8 ps, all in the AXI domain. The test clock
multiplexer of that domain had been synthesized as an OA222 with the consensus term, which
passes clk whatever the select, so every AXI register was timed against both clk and axi_clk.
The multiplexer was rebuilt from the kit's inverter and AND-OR cells behind its wrapper. Run C2
then gave +80.9 ps, with these classes of paths.

=================  ==========  ==================================================
Class              Slack (ps)  Worst path
=================  ==========  ==================================================
all                +80.9       collector read select to egress data
to partitions      +254.0      scan enable copy to u_part1
from partitions    +436.6      u_part6 mbist_done to the spine
ingress (0.4 ns)   +187.4      in_valid to the ingress skid buffer
egress (0.5 ns)    +105.9      egress data to out_llr
AXI (1.0 ns)       +268.7      s_axi_awaddr to the shadow taps
TAP (8 ns)         +1,720      TAP data out to tap_tdo
=================  ==========  ==================================================

2.4 F1, mutants of the partition
--------------------------------

The first mutant run of the partition caught 25 of 30 mutants over all modules, one short of
the bar, and met the bar in control logic. Survivor 28 (a spurious phase start of the idle
engine) showed only when one engine idles while the other loads, which the close engine starts
of the second review provoke, so the runs `+test=s1` joined the bench. Survivor 31 (bit 6 of
an engine's g(15) stuck at 0) needed a tap set with that bit set, so the vectors gained a case
with the complemented corner taps. The next run caught 27 of 30. The survivors left are a
register that nothing reads between phase starts, a comparison that only delays the first read
at even addresses, and one inverted BIST address bit, which March C- cannot see on a fault-free
memory.

2.5 SC1, IR drop and DRC of the cluster
---------------------------------------

The first whole sign-off of the cluster passed 27 checks and failed three. The record check
failed only because the cluster had no row in runs/signoff.csv yet. The other two failures
are below.

.. code-block:: text

   FAIL  ir   drop/VDD: 7.4711 % (at most 2.1), 52.3 mV at u_part3 (209.52, 188.277)
              drop/VSS: 7.6826 % (at most 2.1), 53.8 mV at u_part7 (493.776, 187.893)
   FAIL  drc  rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (19.40, 213.82)
              rule/M4.W.3: 6582 of 'M4 vertical width may not be an even integer multiple
              of its minimum width' at (145.40, 134.33)

The worst drop lay in the north row of partitions. The bump lattice started at 23 um, so a
fifth row would have put its pads past the die edge, and the north row had only the row at
173 um below it. The sign-off reads M8 and M9 at 0.4 ohm per square, and the 1.6 um straps
at a 50 um pitch then lose about 12 mV along M8 and more along M9, where bumps of one net
stand 100 um apart. M9 now has 8 um straps under each bump column, M8 has a 2 um pair every
10 um, and the lattice starts at 9.5 um, so that five rows of bumps fit (54 bumps). The
first route of that grid (T2) left 392 V6 cut spacing errors where an M8 strap crossed the
top edge of the south row at 134.7 um, and doubled the M6 to M7 via arrays there. With the
M8 pairs moved to a 6 um offset they stand 1.3 um clear of that edge, and the route closed
with no violation.

Both DRC rules marked shapes inside the partitions' SRAM areas, which the partition's own
run, drawn on 36 of its 126 windows, had not sampled. The SRAM rails are 96 nm tall, and the
grid's vias onto them were M4 pads of exactly that height. Without the macro's own layout
those pads end in 96 nm edges, which M4.W.3 forbids. Where an M5 strap crossed the end of a
256x64 rail, the pad also came within 24 nm of a signal pin (M4.S.2). The partition's grid
now replaces each such via by a copy with a 72 nm pad, kept 24 nm short of the rail's end
where the rail is cut. The partition's whole sign-off passed again with the same figures
(SP2).

==========================  ==============  ==============
Figure                      SC1             After
==========================  ==============  ==============
static drop, VDD            7.47%           0.34%
static drop, VSS            7.68%           0.34%
M4.W.3 markers              6,582           0 (SC2)
M4.S.2 markers              14              0 (SC2)
bumps                       43              54
==========================  ==============  ==============

The drops after the change come from a sign-off run of the grid and ir checks alone on the
routed cluster of 1ac8ed4.

2.6 SC2, width of M9
--------------------

The second whole sign-off of the cluster passed every check but drc, and found no M4 marker
in the partitions any more. The deck limits M9 to 2 um, which the technology LEF does not
state, so the 8 um straps of SC1's fix broke it.

.. code-block:: text

   FAIL  drc  rule/M9.W.5: 22 of 'Max. width of M9 : 2000nm' at (370.54, 115.16) in
              ftnd_cluster, (330.54, 115.16) in ftnd_cluster, (380.54, 115.16) and 19 more

M9 now repeats M8: a 2 um VDD and VSS pair every 10 um, with the bumps on every fifth pair.
Each net then covers 20% of M9 where the 8 um straps covered 16%, and each bump's pad feeds
the one M9 strap of its net that it covers. The record check of SC2 wrote the cluster's
first row of figures into runs/signoff.csv, and SC3 writes them again.

2.7 F3, surviving mutants at the final RTL
------------------------------------------

The whole sign-off runs SP2 and SC3 list the mutants that the benches do not catch. The
partition bench now holds every steady-state window pair to the engine period of 664
cycles, which catches survivor 10 (a later first P1F step after a one-word longer load
limit) and raises the partition to 93.3% of all mutants. The cluster's survivor 29 (the
clock generator reopening the gates at once when scan_en rises after a capture) changes
nothing at the ports while they carry scan data, and the scan shift simulation on the RTL
catches it, as the fault run ``hold_open`` of ``make check-faults`` shows (3 capture pulses
on u_part0 against 2). No legal stimulus at the ports shows the others, for the reasons
below, which rest on the design's timing and on probe runs, not on a proof.

=========  ==========================================  =========================================
Survivor   Mutation                                    Why no port shows it
=========  ==========================================  =========================================
part 9     reader_done inverted in the logic of the    the phase is read only on a phase start,
           scheduler's phase                           where both values agree
part 16    out_ram BIST address bit 4 inverted         a one-to-one address swap, invisible on
                                                       fault-free memories
part 90    the out_ram write address updated on        every write is granted before the early
           every LLR of pass 2                         update, which then loads the same value
part 101,  the canceller's window entries 0 and 4      matters only if the canceller pauses in
107        shift on every cycle                        a P2F, which the prefetch prevents
cluster    u_part5's llr1 arbiter ignores engine 1's   the cluster paces the windows at least
19         write for the read grant                    360 cycles apart, so P1B and P2F of one
                                                       partition never meet there; the
                                                       partition bench catches it
cluster    the scan enable synchronizer's output not   differs only until the next clk edge,
30         reset                                       which its cleared first stage clears
cluster    u_part3's March skips the last address of   the shortened March reads the expected
94         its descending elements                     values on fault-free memories
=========  ==========================================  =========================================

2.8 SC3, netlist simulation at power-up and IR drop at the east edge
--------------------------------------------------------------------

The third whole sign-off of the cluster ran on f3b1820 with a grid of 2 um M8 and M9 pairs
every 10 um in the working tree, which was not committed. It passed drc and 25 other checks
and failed two.

.. code-block:: text

   FAIL  gatesim  12 of 24 items passed: final/test=sustained and 11 more, fails from seed1:
                  [9000] cycle 9 ERROR AXI ready or valid not low in AXI reset or its release
   FAIL  ir       drop/VDD: 2.1503 % (at most 2.1), 15.1 mV at u_part7 (493.776, 188.277)
                  drop/VSS: 2.1133 % (at most 2.1), 14.8 mV at u_part7 (493.776, 187.893)

Every run of the final netlist failed at one random initial state (seed 1), and passed with
all flops at one and with two other seeds. Until the clock generator enters reset on the
3rd clk edge, its AXI gate and test multiplexer hold their power-up states, so the AXI
domain can get its first clock one axi_clk edge later than the bench allowed. SC2 passed
with the same bench because the ECO of that layout placed the random values differently.
The interface description now gives the bound at power-up (low from the 5th rising edge of
axi_clk), the bench checks it, and a gatesim run on the SC3 layout passed 24 of 24.

The bump lattice started at 8.5 um from the west edge and stopped at 508.5 um, so the east
partitions were 52 um from the nearest column. With the lattice on the phase that leaves
equal margins at both edges, and the layout unchanged, the drop stayed at 2.19% (VDD), now
at the centre of u_part3. Each bump's pad covered a single 2 um M9 strap of its net, where
the 8 um strap of SC2 had carried its current away at 0.34%. M9 now has 1.5 um pairs every
5 um, 1 um apart, so that each pad covers three straps of its net and M9 holds 30% copper
for each net. The grid and ir checks of that layout (IR4) passed.

==========================  ==============  ==============  ==============
Figure                      SC2 (8 um M9)   SC3             IR4
==========================  ==============  ==============  ==============
static drop, VDD            0.34%           2.15%           1.77%
static drop, VSS            0.34%           2.11%           1.73%
M9 straps of a net per pad  1 of 8 um       1 of 2 um       3 of 1.5 um
M9.W.5 markers              22              0               0 (SC4)
==========================  ==============  ==============  ==============

2.9 SC4, whole sign-off of the cluster
--------------------------------------

The fourth whole sign-off of the cluster, on 3f01209 with the partition of 72828ee, passed
all 29 checks that apply, and wrote the cluster's figures into runs/signoff.csv. Its report
is in runs/signoff/ftnd_cluster.txt.

==========================  ==============  ==============
Figure                      SC4             Limit
==========================  ==============  ==============
setup slack, every mode     +131.0 ps       0
hold slack, every mode      +14.4 ps        0
static drop, VDD            1.77%           2.1%
static drop, VSS            1.73%           2.1%
power, typical corner       256.8 mW        estimate
lines and branches          98.4%, 96.1%    90%
mutants, all and control    90%, 95%        85%, 70%
==========================  ==============  ==============

The DRC deck ran on 274 of the 1,368 windows of the die, as for every whole run, and the
power rests on the fakeram views, which are typical only.

2.10 RB1, the flow repeats
--------------------------

Both levels were built again from an empty build folder on f25a4b5, which holds the same
RTL and flow as 72828ee and 3f01209, with the pinned thread counts. Every stage's output,
from the synthesized netlist to the final DEF, netlist, SPEF, LEF and Liberty views, had
the SHA-256 of the layout that runs SP2 and SC4 had signed off. Only the GDS files
differed, in the time stamps of their headers, and a layout comparison found the partition's
geometry the same. The GDS is now written without time stamps (f22e594), and a second
stream from the same DEF gave the same file.

2.11 D1, DRC over more of the die
---------------------------------

Every sign-off run draws 36 of the partition's 126 windows of about 9.3 x 9.2 um and 274
of the cluster's 1,368 windows of about 9.8 x 9.6 um. Further runs of the drc check alone
drew others with seeds 101 to 115, one run of each level at a time on 4 to 10 cores beside
other work. The windows that a run drew were taken from the clipped copies of the layout
that it checks (runs/drc_windows.py).

The first cluster run, seed 101 on the layout of SC4, found one marker.

.. code-block:: text

   FAIL  drc   3 of 4 items passed, 1654 s
         fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite
         sides : 11nm' at (560.27, 135.78) in ftnd_cluster; stock blocks have none

The partitions end 1.4 um short of the core's east edge. The rows of that margin lie past
the last M5 pair of the 5.4 um pitch, and the grid generator fed their rails with narrow
straps of its own, one for each net. Where the 24 nm VSS strap met an M6 strap,
its V5 via had the strap's width and its end, with no enclosure. The grid now places one
M5 pair of the usual 120 nm over the margin rows (17ef3ea), and the generator adds no
strap. The change moved the cluster's placement, and its setup slack at the slow corner
fell from +131.0 to +46.0 ps (run REC1 below). Seed 101 on the new layout passed.

2.12 REC1, figures of the cluster with the east margin pair
-----------------------------------------------------------

The east margin pair moved the cluster's placement, so the record check of a whole run
would have failed on the setup slack. The checks that give the recorded figures
(placement, routing, power, slack, constrained, exceptions) were run with ``--record`` on
the layout of 17ef3ea, and all passed.

.. code-block:: text

   PASS  slack        96 of 96 items passed, 574 s
   figures: die_area_um2=1.2919e+05 core_area_um2=1.2864e+05 cell_area_um2=2890.6
            wire_length_um=2.3168e+05 power_mw=5.3043 period_ns=1 setup_slack_ns=0.045973
            hold_slack_ns=0.014325 timed_endpoints=36084 exceptions=18 excepted_endpoints=280

Without the partition's own run on the same files, that run counted no power for the
partitions, so the power figure of SC4 stays in runs/signoff.csv. The top level's own
share moved from 5.23 to 5.30 mW. The other figures below were written.

==========================  ==============  ==============
Figure                      SC4             REC1
==========================  ==============  ==============
setup slack, slow corner    +131.0 ps       +46.0 ps
hold slack, fast corner     +14.4 ps        +14.3 ps
cell area                   2,897.3 um2     2,890.6 um2
wire length                 231,320 um      231,678 um
==========================  ==============  ==============

The worst setup path of the flat timing is now u_axi_registers.commit_waiting to
u_coefficient_transfer.core_start in the top level (+33.6 ps in the flat timing of run SF1,
func at the slow corner). The sign-off's slack of +46.0 ps is that of the cluster with the
partitions' timing views.

The partition's 15 runs (seeds 101 to 115, layout of 72828ee, which the final commit
keeps) and the draw of its whole runs reached 105 of the 126 windows at least once, with no
marker. Of the 21 windows never drawn, 19 lie over the SRAM macros, which have no layout
of their own, and two, at columns 5 and 6 of rows 0 and 5, hold cells.

The cluster's runs on the final layout, seeds 101 to 108 and 110 to 115 (14 runs of 274
windows each, 17ef3ea), and the draw of run SC5 found no marker. The run of seed 109 was
stopped unfinished to make room for the release run. The windows of these runs were not
counted: for every run but seed 111 the tally mapped two of the 274 clipped copies to
windows already counted, which it treats as an error, and the copies were deleted before
the fault was seen. The number of distinct cluster windows drawn is therefore not known.
Seed 111 alone drew 274 distinct windows. If the draws were independent and uniform, 15
draws of a fifth would leave about 3.5% of the windows undrawn, but that estimate is not a
measurement.

2.13 SF1, make signoff from a clean checkout
--------------------------------------------

``make signoff`` ran once on a fresh clone of c05df42 with an empty build folder, at the
pinned thread counts. It built both levels to GDS with their views, passed
every own check and its fault run, and gave SIGNOFF PASS at both levels without
``--record``, so that the record check compared every main figure with runs/signoff.csv.
The whole run took 104 minutes. The partition's figures equal those of SP2 and the
cluster's those of REC1, with the power of the cluster at 256.9 mW against the 256.8 mW of
SC4. Excerpts of both reports are in runs/signoff/, and those of the own checks in
runs/flat/.

==============================  ================  ================  ==============
Figure                          ftnd_part (SP3)   ftnd_cluster      Limit
                                                  (SC5)
==============================  ================  ================  ==============
checks passed                   29                30                every check
setup slack, slow corner        +46.4 ps          +46.0 ps          0
hold slack, fast corner         +15.5 ps          +14.3 ps          0
static drop VDD, VSS            0.254%, 0.284%    1.77%, 1.73%      0.3%, 2.1%
die area                        10,779 um2        129,193 um2       10,993, 131,305
power, typical corner           31.45 mW          256.9 mW          estimate
flat setup, hold (func)         +33.6, +14.9 ps                     0
flat skew, clk and worst phase  30.2, 25.6 ps                       100 ps
IR sum, worst rail              1.074%, VSS                         3%
==============================  ================  ================  ==============

2.14 RL1 and RL2, release runs and hand-off
-------------------------------------------

``signoff run signoff/NAME.toml --release`` ran on the build of SF1, first for the partition
and then for the cluster. Both passed with nothing open, the partition with 29 checks and
the cluster with 30. Their excerpts are in runs/signoff/ftnd_part_release.txt and
runs/signoff/ftnd_cluster_release.txt.

``make handoff`` then collected both levels from the same build, held to the reports of
the release runs. Its first attempt stopped on the cluster's abstract, whose keep-out the
hand-off check still required to be obstructed. The check now requires the keep-out open
below M8 and the rest of the outline obstructed (945503e), and the hand-off passed with 16
files for the partition and 18 for the cluster. Every manifest line checked with
sha256sum, and ``make handoff-fault`` failed on each of its three faults. The hand-off was
built by the code of 945503e, which changes nothing that the layout or the sign-off reads.
The new keep-out check of the abstract failed, run by hand, on a copy of the abstract with M3
obstructed over the whole outline ("obstructs the DEF's keep-out on M3"). It is not yet one
of the fault runs of ``make handoff-fault``.

2.15 E1, the BIST comparator ECO on the development build
---------------------------------------------------------

The ECO of release 1.1 was built on the build of SF1, whose 1.0 databases equal those of
c05df42. Three versions of the patch stage were judged at the end of the repair stage.

The first copied the 427 cells of the new cones as synthesized. The new compare gates were
placed at the mean of all their pins, which the expected pattern's net of 240 loads pulled
towards the controller, so the data registers of the wrappers drove long new wires. The 1.0
path from ``g_memory[1].u_fwd_ram.read_data[48]`` to ``u_llr_unit.zero_best[3][1]`` then
took 165 ps from clock to output at 11.2 fF, and setup fell to +15.0 ps. A setup margin of
40 ps in the repair did not help, because the repair stopped on 1.0 endpoints that it may
not touch. A buffer at every register that feeds the new cones restored +37.4 ps, but with
688 cells added the partition's utilization reached 56.0%, over the 53 +- 3% target.

The cause was the placement of the new cells and the 240 inverters that the new synthesis
puts behind each data register's QN, where the 1.0 database already has one. The patch now
takes the output of an inverter that the database already has on the same net, leaves nets
of more than 12 pins out of the placement, so that each compare gate stays by its data
register, and buffers only a register whose new loads lie more than 10 um away (31 of
them).

The table gives the three patches against release 1.0 at the end of the repair stage.

==========================  ============  ============  ============  ============
Figure                      release 1.0   cones alone   all buffered  final patch
==========================  ============  ============  ============  ============
cells added, removed        n/a           459, 175      695, 175      228, 174
setup at the stage, SS      +39.3 ps      +15.0 ps      +37.4 ps      +39.3 ps
hold at the stage, FF       +16.1 ps      +16.1 ps      +16.1 ps      +16.1 ps
cell area                   4,125.3 um2   4,139.1 um2   4,156.0 um2   4,129.3 um2
==========================  ============  ============  ============  ============

Before repair the final patch left one path at -148 ps, from ``u_mbist.expect_delay[2]``
through the expected pattern's net of 240 loads to ``u_mbist.fail``. The repair, which may
size and buffer only the new cells and the nets that the patch reached, added 5 buffers
and 6 hold buffers. A first sign-off run found power and IR unable to run and nine nets
without parasitics: the new flops had names with unescaped brackets, which the written
parasitics did not match. They now keep the synthesized register names, escaped as the
database writes them.

2.16 EP1 and REC2, sign-off of the ECO on the development build
---------------------------------------------------------------

The whole sign-off of signoff/ftnd_part_eco1.toml passed on the development build with
``--record`` (run EP1, 30 checks): setup +46.4 ps and hold +15.5 ps, as in release 1.0,
the routed database proved equal to the netlist of the patched RTL, the frozen table held
with 228 cells added, 174 removed, none moved or resized and 921 nets routed again, and the
fault entry that restores the 1.0 comparator failed the bench. Its figures were written to
runs/signoff.csv under ftnd_part_eco1.

The cluster's figures were recorded by the checks that give them (design, bench, size,
placement, routing, power, slack, constrained, exceptions and levels), run with
``--record`` on the same build (run REC2). All passed. The power of 256.99 mW counts each
partition with the 31.46 mW of run EP1, against 256.9 mW in release 1.0. The other figures
equal those of release 1.0, whose cluster layout the ECO keeps.

2.17 V10, release 1.0 still signs off
-------------------------------------

Release 1.0's own configurations, signoff/ftnd_cluster.toml and signoff/ftnd_part.toml,
ran whole on the 1.0 databases of the build of SF1, from the sources of c5f9638, in
which release 1.0's RTL, benches, models, design files and configurations are those of
c05df42. Both gave SIGNOFF PASS, the cluster with 30 checks (setup +46.0 ps, hold
+14.3 ps, 256.92 mW) and the partition with 29 (setup +46.4 ps, hold +15.5 ps), and each
record check compared its figures with runs/signoff.csv. The clean run SF2 rebuilt the 1.0
stages with the same SHA-256 as SF1 at every file compared: both final DEFs and GDS files,
the partition's synthesized netlist and its slow Liberty view.

2.18 SF2, make signoff of release 1.1 from a clean checkout
-----------------------------------------------------------

``make signoff`` ran once on a fresh clone of c5f9638 with an empty build folder, at the
pinned thread counts, in 99 minutes. It rebuilt release 1.0 at both levels (the same
files as SF1, record V10), applied the ECO, passed every own check on the 1.1 netlists
with each check's fault run, and ran the whole sign-off of both ECO configurations with the
release bars and without ``--record``, so that the record checks compared every main
figure with runs/signoff.csv. The ECO's files equal those of the development build
(EP1): the partition's 12_eco1 DEF, its GDS, the cluster's GDS and the netlist of the
patched RTL have the same SHA-256. Excerpts are in runs/signoff/ftnd_part_eco1_release.txt,
runs/signoff/ftnd_cluster_eco1_release.txt and runs/flat_eco1/.

The table gives the figures of release 1.1 against those of release 1.0 (SF1).

==============================  ================  ================  ==============
Figure                          release 1.0       release 1.1       Limit
==============================  ================  ================  ==============
partition sign-off              SIGNOFF PASS, 29  SIGNOFF PASS, 31  every check
cluster sign-off                SIGNOFF PASS, 30  SIGNOFF PASS, 32  every check
partition setup, hold           +46.4, +15.5 ps   +46.4, +15.5 ps   0
cluster setup, hold             +46.0, +14.3 ps   +46.0, +14.3 ps   0
partition cells, cell area      26,146, 4,125     26,200, 4,129     n/a
partition power, typical        31.45 mW          31.46 mW          estimate
cluster power, typical          256.9 mW          256.99 mW         estimate
partition chains                eight of 678      seven of 678,     700
                                                  one of 681
BIST run length, bench          2,566 and 2,670   2,566 and 2,670   the same
flat setup, hold (func)         +33.6, +14.9 ps   +33.6, +14.9 ps   0
flat skew, clk and worst phase  30.2, 25.6 ps     30.2, 25.5 ps     100 ps
IR sum, worst rail              1.074%            1.075%            3%
==============================  ================  ================  ==============

The partition's sign-off has two more checks than in release 1.0, frozen and faults, and
the cluster's two more, frozen and faults. The partition's goals include the ECO's cells
added (228, at most 250), removed (174, at most 180) and moved (0) and the run length. The
fault entry that restores the 1.0 comparator in the copy failed the bench at both levels.
The partition's mutants reached 96.7% and 80% (29 of 30 and 16 of 20). The survivors are
mutants 9, 90, 101 and 107, as in release 1.0 (record F3), and mutant 104, which sets a
large wrapper's read-valid flag on writes, a flag that in release 1.1 feeds only the
comparator, which ignores it. The cluster's mutant 94, the descending elements'
last-address test inverted, is caught by the coupling fault.

``make handoff`` then collected release 1.1 from the same build into build/handoff_eco1,
held to the release reports of SP4 and SC6: 21 files for the partition and 23 for the
cluster, each manifest line checked with sha256sum. ``make handoff-fault`` failed on each
of its four faults, among them the abstract with the keep-out obstructed below M8
("ftnd_cluster.lef obstructs the DEF's keep-out on M1, M2, M3, M4, M5, M6, M7").

The cluster's database stage, which holds the 1.1 DEF to the 1.0 DEF, was seen to fail by
hand on a copy of the 1.0 DEF with one instance moved ("the 1.1 cluster layout differs
from 1.0's"). That fault is not yet one of the committed fault runs.

2.19 EG1, LLR words around a BIST run
-------------------------------------

The interface description said that no ``llr_valid`` is sent while ``mbist_run`` is high.
The benches of release 1.1 met two exceptions and allow both: the partition bench takes
``llr_valid`` up to MBIST_DRAIN (4) cycles after ``mbist_run`` rises and does not judge the
words after it falls, and the cluster bench holds ``out_valid`` low only from MBIST_CLOSE
(16) cycles after the Update-DR of MBIST_CTRL. The check bench checks/bist_egress_tb.sv
(``make check-bist-egress``) now measures both on the cluster RTL of release 1.1, with five
BIST runs started at different points of the stream, and compares every word at the
partitions' ports and at ``out_llr`` with the model's zero-tap case. Interface section 4.4
was rewritten from its figures. The run is on the sources of commit cbc898a with the check
in the working tree, and its lines are in runs/bist_egress.txt.

==================================  ==================  ==================================  =======
Figure                              Section 4.4 before  EG1                                 Bound
==================================  ==================  ==================================  =======
last llr_valid after the rise       none                partition edge 4, in 4 of 5 runs    4
out_valid after Update-DR           low                 last after cluster edge 4           16
partitions see mbist_run            not given           cluster edge 5                      n/a
words after mbist_run falls         none                24 in five runs, 12 at most from    12
                                                        one partition, none at out_llr
words compared at out_llr           n/a                 3,638, of them 3,252 after rst_n    n/a
==================================  ==================  ==================================  =======

The same run on the RTL of release 1.0 printed the same lines. Its fault runs (``make
check-bist-egress-faults``) failed as they should: with the output RAM read out during the
BIST, "u_part3: llr_valid on clk edge 5 after mbist_run rose", and with the egress reopened
when the run ends, "out_valid high on clk edge 3226 after Update-DR, after mbist_run fell".
The bench was not run on the netlists, and its five starts are fixed points of one stream.

2.20 LF1, the cluster layout comparison seen to fail
----------------------------------------------------

The comparison of the cluster's 1.1 DEF with its 1.0 DEF is now the make function
eco1_same_layout, which the database stage of flow/eco1.mk and the fault target
``eco-layout-fault`` both call, and ``make check-faults`` runs that target. It ran on a copy
of the development build's 11_eco.def, named by TOP_FINAL on the command line so that make
did not look at the layout stages, and stopped as it should.

::

  make_faults: instance _09541_ moved from x 142344 to 142398
  fault       cluster layout with one instance moved
  the 1.1 cluster layout differs from 1.0's

A copy equal to the 1.0 DEF made the target fail ("was not found"), and the development
build's 12_eco1.def equals its 11_eco.def.

2.21 MU1, equivalence of the partition's mutant 104
---------------------------------------------------

The partition's mutant run of release 1.1 (``signoff run signoff/ftnd_part_eco1.toml --only
design,mutants``) lists survivor 104 as "sram_256x64.sv:64: g_memory[0].u_fwd_ram.macro_write
stuck at 0 in '~macro_write', in the logic of g_memory[0].u_fwd_ram.read_pending". In that
one wrapper a write sets ``read_pending``, so ``read_valid`` rises three cycles after a
write and ``read_data`` is loaded with the macro's output of the write cycle. The flag feeds
only the BIST comparator, whose miscompares the own-read register masks, but the data
register feeds the LLR unit of engine 0, whose metric registers load from it every cycle.
The README had claimed that the mutant stands for the same logic as the design.

A copy of the patched RTL was made with the change in that instance alone (a parameter of
the wrapper, set only for ``g_memory[0]``), synthesized with the partition's script, and
proved against the flat reference of the patched RTL with the partition's equivalence job
(four reset cycles, ``scan_en`` held low, the synthesis stages as hints), on four threads.
The proof gave no answer: with the job's budget of 900 s, and again with 3,600 s, the
search found no relation between the registers of the two designs. The checker reported
the changed ``read_pending`` as differing in a reachable state, and found no trace that
reaches a port. As a control, the same job on mutant 1 (write data bit 15 of
``g_memory[1].u_fwd_ram`` stuck at 1), which the bench kills, ended as not equivalent in
under a minute, at that macro's write data pin.

==========================  ==================  ======================  ==================
Run                         Budget              Result                  Time
==========================  ==================  ======================  ==================
mutant 104 against 1.1      900 s               no answer               12 min 49 s
mutant 104 against 1.1      3,600 s             no answer               about 43 min
mutant 1 against 1.1        900 s               not equivalent          38 s with synthesis
==========================  ==================  ======================  ==================

Without a proof the claim was taken out of the README, and mutant 104 is listed as a
survivor like those of record F3. The proof targets were not kept, since neither run
decided. Whether a port can show the mutant was not settled, by proof or by a bench run.

2.22 GS0, grade constraints and the stage files of releases 1.0 and 1.1
------------------------------------------------------------------------

The constraints now take clk's period from the grade (cbc898a): ``FTND_CLK_PERIOD`` in ps,
1000 when unset, read by each level's grade.sdc. On the development build of 7f194b6 the
SHA-256 of every partition and cluster stage file (netlists, DEFs, databases, SPEF, GDS,
views) was taken, and make was run again after the change. It redid each stage whose
stamp holds the constraints (both syntheses, the partition's global placement, placement
and clock tree, the cluster's synthesis), and every file came out with the same SHA-256,
so the later stages were not run again. Only a view's log differed. A synthesis of the
partition at 1000 ps from the new constraints gave the same netlist as the old, and at
908 ps it reported the clock of 908 ps, which shows the setting taking effect.

2.23 GT1, synthesis trial at 0.908 ns
-------------------------------------

``make grade-synth-trial`` synthesizes release 1.1's RTL at the grade's period and holds
the growth of cell area against the room that the routed 1.1 partition leaves under the
56% bound of utilization.

.. code-block:: text

   grade trial: release 1.1 synthesis 23796 cells, 5164.6 um2
   grade trial: synthesis at the grade's period 24401 cells, 5217.6 um2
   grade trial: growth +53.0 um2 of cells before layout
   grade trial: routed release 1.1 at 55.77% of 10619.8 um2, 24.8 um2 left under 56%
   grade trial: a new synthesis does not fit the outline within the bound

The growth is measured before layout, which added 8 to 24% to the cells of the earlier
layouts, so no new synthesis was taken. The grade is closed as an ECO of release 1.1's
routed databases, and its scan chains and descriptions are those of release 1.1.

2.24 GP1 and GSP1, the grade's partition
----------------------------------------

The grade's repair stage (flow/grade_repair.tcl) read release 1.1's routed partition at
908 ps with the SLVT library added, and repaired setup on extracted wires with threshold
swaps of the same footprint only, hold at the ECO margin of 15 ps. 161 cells became SLVT
and six hold buffers were added. No sizing was needed. The start, swap and final figures
and the worst slack of each path class are in runs/grade_1100/ftnd_part_repair.txt.

=================================  ==============  ==============
Figure (flow, extracted wires)     release 1.1     grade
=================================  ==============  ==============
setup slack at 908 ps, SS          -52.7 ps        +5.6 ps
setup TNS, SS                      -5,482.8 ps     0
hold slack, FF                     +16.1 ps        +15.3 ps
SLVT cells                         0               161 (0.6%)
LVT share                          21.1%           20.7%
cell area                          4,129.3 um2     4,129.7 um2
hold buffers                       3.46%           3.47%
=================================  ==============  ==============

=================================  ==============  ==============
Path class, setup slack at 908 ps  release 1.1     grade
=================================  ==============  ==============
ACS forward loop                   -52.7 ps        +6.8 ps
canceller sum                      -46.1 ps        +5.6 ps
normalize into forward RAM         -45.2 ps        +6.3 ps
ACS backward loop                  -0.5 ps         +7.4 ps
forward RAM read into LLR unit     +0.9 ps         +9.6 ps
=================================  ==============  ==============

The whole sign-off of signoff/ftnd_part_1100.toml with ``--record`` on that database (GSP1,
ee2083a) gave SIGNOFF PASS with 28 checks: setup +10.7 ps, hold +15.2 ps, IR 0.311%
against the grade's share of 0.33%, 34.58 mW at the typical corner against 31.46 mW for
release 1.1. Its abstract equals release 1.1's but for the obstruction on the SLVT
implant layers, which covers the outline as those of LVT and RVT do. A first run on the
same database lost its power and IR checks to a missing source file, because the grade's
copy of the sources was made again while it ran.
