==============
Runs
==============

1 Table of runs
===============

Each run below decided something. Slack is the worst setup slack at the slow corner (SS,
5% derates, 30 ps uncertainty), hold the worst hold slack, both in ps. Before the clock tree
the clocks are ideal. Area is the standard-cell area without macros.

=====  ===========  ==============  ============  ========  =======  ======  ========  =====  =========  ==============================
Run    Commit       Level           Stage         WNS       TNS      Hold    Overflow  DRC    Cells      Decision
=====  ===========  ==============  ============  ========  =======  ======  ========  =====  =========  ==============================
S1     e70a2e7      ftnd_part       synthesis     n/a       n/a      n/a     n/a       n/a    22,637     12 tap pairs (record S1)
P1     e70a2e7      ftnd_part       placement     +19.2     0        -8.9    n/a       n/a    23,512     eight chains (record P1)
P2     d91b6fd      ftnd_part       placement     +8.9      0        n/a     n/a       n/a    24,272     placed within 50 ps
C1     07d6fea      ftnd_cluster    placement     -560.8    n/a      +12     n/a       n/a    12,985     clock mux of kit cells (C1)
C2     28c8a53      ftnd_cluster    placement     +80.9     0        +19.5   n/a       n/a    13,191     placed within 50 ps
F1     a6f5dba      ftnd_part       mutants       n/a       n/a      n/a     n/a       n/a    n/a        more bench runs (record F1)
F2     c70e3e5      ftnd_cluster    mutants       n/a       n/a      n/a     n/a       n/a    n/a        bars met
=====  ===========  ==============  ============  ========  =======  ======  ========  =====  =========  ==============================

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
