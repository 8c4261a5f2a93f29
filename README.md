# Ovenbird-FTND detector cluster

Ovenbird-FTND is the faster-than-Nyquist detector cluster of a 100G coherent DSP. One cluster
detects one real rail of a 32 GBd DP-QPSK link whose symbol spacing is compressed to 0.8. A
distributor cuts the matched-filter samples into 160-sample windows that overlap by 16 on each
side and deals them to eight hardened partitions (`ftnd_part`). Each partition runs a two-pass
max-log-MAP detector over an 8-state trellis on two engines, with a soft canceller of 12 tap
pairs between the passes, and a collector returns the 6-bit LLRs in order. The top level
(`ftnd_cluster`) also holds the AXI4-Lite tap registers, an IEEE 1149.1 TAP, memory BIST over
the 48 SRAM macros and the staggered shift clocks of scan. It is built in ASAP7 in two
speed grades of the same RTL and outline, at 1.0 GHz and at 1.1 GHz. The current releases
are 1.4 (1.0 GHz) and 2.4 (1.1 GHz): releases 1.3 and 2.3 with the fail bits of
MBIST_STATUS held in tck, so that rst_n can no longer make a failing BIST run read as a
pass. The change is an ECO of the routed cluster, and the partition of each release is
that of 1.2 or 2.2, file for file.

![Routed cluster of release 1.4: the rerouted nets in yellow, the new gates boxed in magenta](runs/ftnd_cluster_bistfix_layout.png)

The specification, the interface description, the integration notes and the design review
table are in doc/.

## Releases 1.4 and 2.4

MBIST_STATUS reports done and the fail bits of the memory BIST (Detector Cluster
Interface, section 6). In releases 1.0 to 1.3 and 2.0 to 2.3 the TAP took done through
its two-flop synchronizer but read the fail bits straight from the BIST sequencer in clk.
rst_n clears done and the fail bits on one clk edge, so for up to two tck edges after that
edge a Capture-DR paired the old done with cleared fail bits. A run in which every
partition failed then read 001, done alone, for every fall of rst_n from 2.2 to 38.8 ns
before the capture edge (record BS1). Releases 1.4 and 2.4 sample the fail bits in tck
while the synchronized done is low, hold them from its rise, and show done only after
three high samples of it in a row. A capture reads either the status of the run that set
done or 0, and done appears two tck edges later than before (Detector Cluster
Specification, section 10.2). The RTL change is eco/bistfix.patch on the TAP controller,
applied by make to copies of the 1.3 and 2.3 sources.

The cluster testbench's mbist run gains a sweep (eco/bistfix_bench.patch). With bit 17 of
word 137 stuck at 1 in every forward-metric RAM it reads 3ff, then lets rst_n fall at 24
points from 0.5 to 38.8 ns before the tck edge that leaves Capture-DR, polls each
restarted run to done, and asserts that no capture reads anything but 3ff or 000. On the
mended RTL all 24 swept captures read 3ff in both grades. On the TAP of releases 1.3 and
2.3 the run fails from the fall 2.2 ns before the edge on (`make bistfix-bench-fault`, and
the fault `tap_1_3` of both sign-off configurations). The grade's bench patch takes the
four tck edges of the new status path (eco/bistfix_grade_bench.patch). The polled BIST
count stays 2,670 cycles at 1.0 ns and 2,941 at 0.908 ns, and the flat BIST of the final
netlists 2,910 and 3,205.

A second part of the mbist run lets rst_n fall in the first tck cycles after the BIST
sequencer's done rises. It starts 70 failing runs, places each done rise from the
Update-DR of MBIST_CTRL by the latencies of the specification, and captures MBIST_STATUS on
tck edges 2 to 8 after that rise, with rst_n falling at ten points from 0.5 to 38.8 ns
before the capture. Every capture must read 3ff or 000 on its planned edge, done must read
0 up to edge 4 and 3ff from edge 6, and both grades report 40 captures at 3ff, 30 at 000
and done first on edge 5. Two wrong mends of the TAP passed the sweep and fail this part:
done shown straight from the synchronizer reads 001 on edge 3, and fail bits sampled until
done shows read 001 on edge 5 (design review, B1). Each is a fault run of `make
bistfix-bench-fault` (eco/bistfix_fault_status.patch, eco/bistfix_fault_sample.patch) and a
fault of both sign-off configurations (`status_done_synced`, `fail_sampled_late`). The mbist
run grows from 101,273 to 335,073 clk cycles at 1.0 ns.

The change is an ECO of the routed clusters of releases 1.3 and 2.3 (`make bistfix14
bistfix24`). flow/eco_cone.py takes the data cones of the 11 new registers and of the 10
changed capture bits from the synthesized patched RTL. flow/bistfix_edit.tcl adds them (73
cells, 11 of them flops), hangs the new flops on the tck leaf of the done synchronizer
with the clear of the BIST request register, removes the 25 gates of the old cones that
lost their last load, places the new cells on fill sites by their pins, and lists 174 nets
to route: the changed ones and the held nets whose M1, V1 or M2 wires lie over a new cell.
The routing session of the port fix routes them with every other wire held, and the final
database is read from the spliced DEF. No cell of release 1.3 moves or changes size, and
the new flops stay off the scan chains, as every TAP flop does. The stages of releases 1.0
to 1.3 all stay in the build, since each release starts from the one before.

The crossing of the fail bits into tck now ends on the held register, and its reason in
both configurations (signoff/ftnd_cluster_bistfix.toml and ftnd_cluster_1100_bistfix.toml)
is that of the mended design. Each holds placement, clock tree, pins, outline and ports
against the final DEF of release 1.3 or 2.3 in a [frozen] table, with the new flops and
the removed gates as the only exceptions.

The figures of releases 1.4 and 2.4 are from run BF2: one `make signoff` from a clean
checkout of 1e0fefc into an empty folder, which built every release (with the 105 released
files of 1.0 to 2.2 equal to run SF5's), ran the stage, `make bistfix-checks` and the four
sign-offs SSP12, BSC3, SSP13 and BSC4 (runs/runs.rst, record BF2). They equal those of the
earlier run BF1. Those of releases 1.3 and 2.3 are from run SF7. Run BF3, one `make signoff`
at 609b80e, which adds the bench of closed clock gates on the final netlists to the own
checks, gave the same sign-off figures and verdicts (record BF3).

| Figure | Release 1.3 | Release 1.4 | Release 2.3 | Release 2.4 |
|---|---|---|---|---|
| Cluster sign-off with release bars | PASS, 32 checks | PASS, 32 checks (BSC3) | PASS, 32 checks | PASS, 32 checks (BSC4) |
| Frozen against the start: added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; 45 (against 1.2) | 73, 25, 0, 0; 194 (against 1.3) | 0, 0, 0, 0; 45 (against 2.2) | 73, 25, 0, 0; 194 (against 2.3) |
| Cluster setup SS, hold FF | +46.4, +14.3 ps | +46.5, +14.3 ps | +14.4, +14.3 ps | +14.8, +14.3 ps |
| Flat setup slow, hold fast | +34.2, +14.9 ps | +34.3, +14.9 ps | +15.0, +15.1 ps | +14.4, +15.1 ps |
| MBIST_STATUS after rst_n, failing run | 001 from the fall 2.2 ns before the capture edge | 3ff or 000 on every capture | 001 from the fall 2.2 ns before the capture edge | 3ff or 000 on every capture |
| BIST polled at the cluster; flat BIST of the final netlists | 2,670; 2,910 cycles | 2,670; 2,910 cycles | 2,941; 3,205 cycles | 2,941; 3,205 cycles |
| Power, typical | 256.99 mW | 257.00 mW | 282.59 mW | 282.59 mW |
| IR drop, cluster share; sum of both levels | 1.772%; 1.075% | 1.772%; 1.075% | 1.948%; 1.184% | 1.948%; 1.184% |
| Hold buffers, top level | 6.55% | 6.54% | 6.62% | 6.60% |

Every flat slack moves by 2.0 ps or less, but for one: the hold of the `s_axi_rdata[11]`
port path in shift mode reads 92.0 ps in release 1.4 against 109.6 ps in 1.3. In the 1.1
GHz grade the same path reads 107.8 ps against 107.7 ps. The path's own arrival is 562.6
ps in both releases. Its output delay counts from the register nearest the mean arrival of
shift_clk0, which is `u_spine.llr_stage_data[0][12]` (469.4 ps) in release 1.3 and
`u_part0/u_ingress.entry[3][31]` (471.5 ps) in 1.4, on either side of the mean. The spine
register shares the clock path with the AXI register down to the top gate, which earns
26.4 ps of clock reconvergence pessimism removal. The partition's register shares it only
to the second tree level, which earns 10.9 ps. The difference is therefore 15.5 ps of
pessimism removal and 2.1 ps of arrival (flat timing of 1.3 in shift mode at the slow
corner, run again on the build of BF2, record BF2). What moved the mean across the
midpoint of the two registers was not traced. The 1.1 GHz cluster's worst setup, +14.8 ps
at sign-off and +14.4 ps flat on the AXI read path, stays under the grade's aim of 20 ps,
as in releases 2.2 and 2.3.

![Routed cluster of release 2.4 with its rerouted nets and new gates marked](runs/ftnd_cluster_1100_bistfix_layout.png)

## Releases 1.3 and 2.3

In releases 1.0 to 1.2 and 2.0 to 2.2 `in_ready` and `out_valid` fall on the edge on which
the distributor and the collector enter reset. From four power-up codes of the clock
generator that is edge 6 of the first reset, one edge past the bound of 5 in the cluster's
testbench, and a partition whose reset flop powers up low can be in reset while
`in_ready` is still high (record PU1). Releases 1.3 and 2.3 AND each port with rst_n ahead
of its port buffer, so both ports fall within one clk period of rst_n at the pins, D = 1.0
ns and 0.908 ns, in every reset and from every power-up code. The release of reset is
unchanged. The RTL change is eco/portfix.patch on the top level, applied by make to copies
of the 1.2 and 2.2 sources with a bench patch (eco/portfix_bench.patch) that asserts both
ports low from the first step after each fall of rst_n. No register is added.

A receiver sees the ports low by the 3rd rising clk edge that samples rst_n low. Both ports
can change at any time from the fall of rst_n and carry no transfer until that edge. A chip
that takes release 1.3 or 2.3 must meet two conditions, which the integration notes
(section 3) state with the timing arcs of the views:

1. The equalizer and decoder flops that take `in_ready` and `out_valid` are cleared
   asynchronously by the same rst_n.
2. At power-up rst_n is low from power-on and at least D before the first rising clk edge.

A chip that cannot meet them takes release 1.2 or 2.2.

The fix is made on spare cells of releases 1.2 and 2.2. The committed list
flow/portfix/ftnd_cluster.spares, written by `make portfix-spares` (flow/portfix_spares.tcl)
from both spare releases, names the same instances in both grades: spare_g16_and2 with an
rst_n branch of seven spare buffers for `in_ready`, spare_g20_and2 with six for
`out_valid`. The stage (`make portfix13 portfix23`, flow/portfix_edit.tcl,
portfix_route.tcl, portfix_splice.py and portfix_final.tcl) stops unless each listed
instance is a spare with tied inputs (`make portfix-fault`), takes the inputs off the ties,
connects the new nets, and routes the 33 changed nets and 14 nets over the spares' output
pins in a session in which every other net is held as special wiring, then splices that
wiring into the DEF. No cell is added, removed, moved or resized, and the fill stays.

The masks that change are M1 to M7 and V1 to V6. V7, M8, V8 and M9, the supply layers and
their vias, are unchanged, and the base layers are the same. The bound of the assertion
path is in the release's own constraint file, constraints/portfix/ftnd_cluster.sdc:
a maximum delay of D from rst_n to each port, pin to pin, with the port's output delay
added back because the timer takes it off, and no hold check. It follows
`FTND_CLK_PERIOD`. The path runs through no register, so the crossings list gains no entry.

Releases 1.3 and 2.3 are built from commit 8c12e06. The table compares each cluster with
its start. The figures of releases 1.3 and 2.3 are from run SF7, one `make signoff` on a
clean checkout of that commit with an empty build folder, which ran to the end with the
sign-offs SSP8 and PSC5 (release 1.3) and SSP9 and PSC6 (release 2.3). Those of releases
1.2 and 2.2 are from run SF5. SF7 gave every figure of the earlier runs SF6 and SF6b
again (record SF7).
runs/portfix/before_after.rst, written by `make portfix-compare`, gives the full tables.

| Figure | Release 1.2 | Release 1.3 | Release 2.2 | Release 2.3 |
|---|---|---|---|---|
| Cluster sign-off with release bars | PASS, 32 checks | PASS, 32 checks (PSC5) | PASS, 32 checks | PASS, 32 checks (PSC6) |
| Frozen against the start: added, removed, resized, moved | 480, 0, 0, 0 (against 1.1) | 0, 0, 0, 0 | 480, 0, 0, 0 (against 2.1) | 0, 0, 0, 0 |
| Nets rerouted | 79 | 45 | 79 | 45 |
| Masks changed | base and metal layers (spares added) | M1 to M7, V1 to V6 | base and metal layers (spares added) | M1 to M7, V1 to V6 |
| Cluster setup SS, hold FF | +46.0, +14.3 ps | +46.4, +14.3 ps | +15.2, +14.3 ps | +14.4, +14.3 ps |
| Flat setup slow, setup fast | +33.6, +289.0 ps | +34.2, +281.2 ps | +15.7, +197.3 ps | +15.0, +189.2 ps |
| Flat hold slow, hold fast | +41.1, +14.9 ps | +41.1, +14.9 ps | +39.8, +15.1 ps | +39.8, +15.1 ps |
| Slack of D, rst_n to `in_ready` and `out_valid`, SS | no such path | +461.1, +530.9 ps | no such path | +358.0, +438.9 ps |
| Port register to `in_ready` and `out_valid`, setup SS | +207.0, +182.5 ps | +178.1, +151.8 ps | +115.0, +90.5 ps | +86.2, +59.8 ps |
| The same, hold FF | +109.0, +87.6 ps | +121.9, +100.9 ps | +109.0, +87.6 ps | +121.8, +100.9 ps |
| Power, typical | 256.99 mW | 256.99 mW | 282.59 mW | 282.59 mW |
| IR drop, cluster share; sum of both levels | 1.772%; 1.075% | 1.772%; 1.075% | 1.948%; 1.184% | 1.948%; 1.184% |
| Ports in reset, every power-up start (RTL) | low by edge 5 or 6 | low from the step after rst_n falls | low by edge 5 or 6 | low from the step after rst_n falls |

Every slack change of more than 2 ps has one cause, the AND2 on the port path. The port
register paths lose 29 to 31 ps of setup and gain 13 ps of hold through the gate, and the
worst flat setup at the fast corner moves to the `out_valid` port path for the same
reason (-7.8 and -8.1 ps, with 281.2 and 189.2 ps left). The port register paths keep
59.8 ps or more at 0.908 ns against the grade's aim of 20 ps, and 100.9 ps of hold. The
other changes stay under 2 ps. The 1.1 GHz cluster's worst setup, +14.4 ps at sign-off
and +15.0 ps flat on an AXI read path, was already under the grade's aim of 20 ps in
release 2.2 (+15.2 and +15.7 ps), and a metal-only release cannot resize its cells.

![Routed cluster of release 2.3 with its rerouted nets and used spares marked](runs/ftnd_cluster_1100_portfix_layout.png)

The stage's fault run (`make portfix-fault`) is part of `make signoff`. In run SF7 the
stage stopped on the design cell rebuffer1871 put in the list, and wrote no DEF (records
PF2 and SF7).

## Releases 1.2 and 2.2

Releases 1.1 and 2.1 hold no spare cells, so any later fix would need new base layers.
Releases 1.2 (1.0 GHz) and 2.2 (1.1 GHz) add groups of spare cells to both levels by a
scripted stage on the final, routed databases of releases 1.1 and 2.1, so that a fix of a
few gates, first the port gating of the Architecture Plan, section 12.5, can be made in the
metal and via layers alone. The RTL, the benches, the scan chains, the clock trees, the
pins, the outline and the master and place of every cell of releases 1.1 and 2.1 stay as
they are.
They were built from commit da9502d, whose one `make signoff` from a clean checkout
(run SF5) gives every figure of this section unless a row names
another run.

- A group holds 15 cells (two flops, one with asynchronous clear, NAND2, NOR2 and inverter
  twice, AND2, OR2, AOI21, OAI21, a BUFx4 and a tie high and low), 1.71 um2. Every input
  is tied to the group's tie cells, flop clocks low, and every output is unconnected.
  Instance names start with `spare_`. The integration notes (section 10) list every group
  with its site, kinds and names, written from the layouts by `make spare-table`.
- The partition takes 12 groups on a 4 by 3 grid (180 cells, 20.47 um2; utilization 55.96%
  at sign-off, 56.0% by `make check-targets`, inside 53 +- 3%). The cluster takes 32 groups
  (480 cells, 54.59 um2): 4 by each of the ingress and egress port registers and by rst_n,
  5 along the rst_n path to the west end and 4 to the east end, and 11 over the south band
  and the channels, none in the keep-out.
- `make spare-sites` wrote the committed lists in flow/spares/ from the final DEFs of both
  grades, with only sites free in both. The stage (flow/spare_stage.tcl) removes the fill
  there, places the groups, routes the tie nets into the routed layout, fills again and
  writes the views, one corner a session. It stops on a listed site that another cell holds
  (`make spare-site-fault`, on a hold buffer of the grade).
- `make check-spares` holds kinds, ties, unconnected outputs, flops off chains and clocks,
  places, the keep-out and the groups by the ports and along the rst_n paths on the final
  DEF and netlist of each level. `make check-spares-faults` feeds it a netlist with one
  spare input on a design net and a DEF with one group missing, and it fails on each.
- `make spare-port-plan` tries the planned port gates on the spares in memory (record PP1):
  the AND2s stand 7.5 and 6.6 um from the port buffers, the port register paths keep 56.7
  ps or more at 0.908 ns, and no new clk-launched path reaches a port. The rst_n branches
  of spare buffers take 577 to 639 ps, beyond one clk period less the output delay, so the
  fix must give that path its own bound.

Each spare configuration (signoff/ftnd_part_spare.toml, ftnd_cluster_spare.toml,
ftnd_part_1100_spare.toml and ftnd_cluster_1100_spare.toml) includes the locked limits of
its grade and holds, in a [frozen] table against its start's final DEF, the placement, the
clock tree, the pins, their order, the outline and the ports, with the spares as the only
exception (the frozen check does not count fill). The stage's figures are the same in both
grades (record SS1): 745 and 1,961 fill cells removed, 44 and 173 placed again, no router
violation left.

| Figure | Release 1.1 | Release 1.2 | Release 2.1 | Release 2.2 |
|---|---|---|---|---|
| Partition sign-off with release bars | PASS, 31 checks | PASS, 31 checks | PASS, 29 checks | PASS, 30 checks |
| Cluster sign-off with release bars | PASS, 32 checks | PASS, 32 checks | PASS, 31 checks | PASS, 32 checks |
| Frozen, partition: added, removed, moved; nets rerouted | n/a | 180, 0, 0; 37 | n/a | 180, 0, 0; 37 |
| Frozen, cluster: added, removed, moved; nets rerouted | n/a | 480, 0, 0; 79 | n/a | 480, 0, 0; 79 |
| Partition setup SS, hold FF | +46.4, +15.5 ps | +46.4, +15.5 ps | +26.1, +14.5 ps | +26.1, +14.5 ps |
| Cluster setup SS, hold FF | +46.0, +14.3 ps | +46.0, +14.3 ps | +15.2, +14.3 ps | +15.2, +14.3 ps |
| Flat setup slow, hold fast | +33.6, +14.9 ps | +33.6, +14.9 ps | +15.7, +15.1 ps | +15.7, +15.1 ps |
| Hold buffers, partition, top level, cluster | 3.46, 6.68, 3.72% | 3.45, 6.55, 3.70% | 3.49, 6.74, 3.75% | 3.47, 6.62, 3.73% |
| SLVT, partition, top level, cluster | 0, 0, 0% | 0, 0, 0% | 1.1, 0.1, 1.0% | 1.1, 0.1, 1.0% |
| IR drop, partition and cluster shares | 0.284%, 1.77% | 0.284%, 1.77% | 0.311%, 1.948% | 0.311%, 1.948% |
| Power, typical, partition and cluster | 31.46, 256.99 mW | 31.46, 256.99 mW | 34.59, 282.58 mW | 34.59, 282.59 mW |
| Partition utilization (sign-off) | 55.77% | 55.96% | 55.78% | 55.97% |
| Placed cells, partition and top level | 26,200, 18,590 | 26,380, 19,070 | 26,216, 18,616 | 26,396, 19,096 |
| Spares, partition and top level | none | 180 (20.47 um2), 480 (54.59 um2) | none | 180 (20.47 um2), 480 (54.59 um2) |

The table of each level and grade, with setup and hold at both corners, is
runs/spare/before_after.rst, written by `make spare-compare` from the reports of run SF5.
No slack moved by more than 0.4 ps (flat setup at the fast corner), within the 2 ps that
would need a named cause, so no change needed a fix; the rerouted neighbours and tie nets
are the only wiring changes, and the hold buffer shares fall because the spares add to the
cell area.

The own checks ran on the new netlists of both grades with their fault runs in SF5
(excerpts in runs/flat_spare12/ and runs/flat_spare22/): scan shift through the 70 chains
(678 to 682 flops) with the staggered phases, four-state after reset, flat BIST of the 48
macros (2,910 and 3,205 cycles), flat timing and skew (30.2 ps clk, 25.5 ps worst shift
phase), IR sum at the pass-2 load (1.075% and 1.184%), SLVT share, hold buffers,
utilization and keep-out, and the spare check. `make handoff` hands off both levels of
releases 1.2 and 2.2 (run HO5), and `make handoff-fault` stops on each of its faults.

![Routed partition of release 1.2 with its 12 spare groups outlined](runs/ftnd_part_spare_layout.png)

![Routed cluster of release 2.2 with its spare groups outlined](runs/ftnd_cluster_1100_spare_layout.png)

The port fix that the spares were placed for is made in releases 1.3 and 2.3, with the
rst_n assertion path bounded by its own maximum delay of one clk period, pin to pin, as
record PP1 showed it must be. The spare groups in the partition spread up to 3.6 um and 10
rows where free sites are scarce.

## Release 2.1

![Routed cluster of the 1.1 GHz grade, release 2.1, with its eight partitions](runs/ftnd_cluster_1100_layout.png)

Release 2.1 is the 1.1 GHz grade with its cluster signed off, built from commit 77d8019
(run SF4). Release 2.0 signed off the grade's partition, while its cluster stood open on
two faults of the plan (design review, G9 and G10). Release 2.1 closes both without a
change to the RTL or the placement, and gives the partition the margin that its cluster
already had.

- The locked limits of ftnd_cluster_1100 now give axi_clk 2.0 ns in shift, clk / 2 with clk
  at 1.0 ns. The shift constraints, which gave it 2.0 ns already, pass the sdc check as they
  are.
- The release 1.1 bench starts its traffic session's BIST after TAP scans counted in ns,
  so at 0.904 and 0.908 ns the March started with no output RAM read in flight and the
  bench's claim of a read of each macro kind failed (record GB1). The grade's bench patch
  now places that one start on clk: the core reset that starts the session's traffic is
  released so that the tck rise that loads MBIST_CTRL falls in clk cycle 1,553 after it,
  and the bench asserts that every macro starts its March within 16 cycles of that rise.
  The traffic is the same in clk cycles at every period, so 21 forward metric, 14 sample,
  6 pass-1 LLR and 3 output RAM reads are in flight at 0.900, 0.904, 0.908, 0.912 and 1.0 ns
  (`make grade-bench-periods`, record GB2). Every assertion of the bench keeps its bound.
  On release 1.0's comparator the traffic session ends with MBIST_STATUS 3ff (`make
  grade-bench-comparator`), so the test still finds what release 1.1 fixed.
- The partition's threshold swaps aim at 20 ps past the period, as the cluster's do,
  because the forward RAM read path rests on a typical-only SRAM model: 283 SLVT cells
  (1.1%), 10 more hold buffers, no sizing and no cell moved, sign-off setup +26.1 ps where
  release 2.0 had +10.7 ps (record GP2). The cluster's repair on the new views wrote the
  same DEF as release 2.0.
- From four power-up codes of the clock generator, `in_ready` and `out_valid` fall on
  edge 6 of the first reset, not 5. The specification (section 9), the interface
  description (section 7.2) and the integration notes (section 3) now state the bound of
  each code, and `make check-powerup` holds the RTL to it from all 4,416 power-up starts
  (record PU1). The locked bench still allows edge 5 only.

Both levels of the grade now give SIGNOFF PASS with the release bars, the cluster with
coverage of 98.6% of lines and 96.3% of branches, mutants at 90% and 100% (the survivors
of release 1.1, record F3), netlist simulation of the synthesized and routed netlists, the
goal bench_mbist_cycles of 2,941 and the fault short_march (runs GSP4 and GSC4 in SF4). The
grade's worst setup paths at sign-off run from the AXI read address `s_axi_araddr[5]`
into the read data register `s_axi_rdata[7]` in the cluster (+15.2 ps), and from the
normalize unit's `best_low[5]` into the forward RAM's inputs in the partition (+26.1 ps).

![Routed partition of the 1.1 GHz grade](runs/ftnd_part_1100_layout.png)

## Release 2.0

Release 2.0, built from commit e091b2f (run SF3), added the 1.1 GHz speed grade: clk at
0.908 ns (1.101 GHz, a whole picosecond of half period), axi_clk at 1.816 ns, shift at
250 MHz from clk at 1.0 GHz and tck at 20 ns (Detector Cluster Specification, section 15).
It has the RTL of release 1.1 and the same outline, pins, bumps, macro and partition
placement, so it takes the 1.0 GHz grade's place in the chip under the integration
conditions of the integration notes, section 2. The 1.0 GHz grade stays at release 1.1 and
builds and signs off from the same checkout.

The outline left about 25 um2 per partition, and a synthesis trial at 0.908 ns grew the
cell area by 53 um2 before layout (run GT1), so the grade is an ECO of release 1.1's routed
databases in build/g1100, by the same flow scripts with the grade's period. Every constraint
figure derived from the period (the clocks, the one-core-period bounds on the asynchronous
inputs and the TAP crossing, the partition's port split of 407 and 471 ps) follows
`FTND_CLK_PERIOD`, and release 1.0 and 1.1 rebuild with the same files (run GS0). Threshold
swaps of the same footprint closed both levels with no sizing and no cell moved. The
cluster's bench patch of the grade replaced the polled BIST count with one derived from the
latencies (2,941 cycles at 0.908 ns), and `make grade-bench-fault` shows it failing on a
short March. Release 2.0 signed off the partition only. Its cluster stood open on the
locked bench's traffic session and on the shift period of axi_clk, both closed in 2.1.

## Release 1.1

Release 1.1, the 1.0 GHz grade, was released from commit c5f9638. It changes one thing
against release 1.0: the
memory BIST comparator. In release 1.0 the March controller compared any read data that a
macro wrapper marked valid while `mbist_run` was high, so a functional read issued in the
three cycles before a BIST start was judged against the March pattern, and the fail bits of
a run started during traffic were not valid. In release 1.1 a three-stage register carries
each of the controller's own reads to the cycle in which its data returns, and only that
data is compared (Detector Cluster Specification, section 10.2). The fail bits of a run
started during traffic are now valid. Ports, pins, outline, clocks and run lengths are
unchanged.

The change is made as an ECO, so release 1.0's RTL, benches, design files and flow stay as
they were. The RTL change and the new tests are patches in eco/, which make applies to a
copy under build/eco1. A scripted stage copies the changed registers' fan-in cones from the
synthesized patched RTL into the partition's routed 1.0 database, removes the gates that
lost their last load, stitches the three new flops into the controller's scan chain, and
repairs, routes and fills with every 1.0 cell held (Detector Cluster Specification,
section 14.2). The cluster keeps its 1.0 placement and routing, with the new partition's
GDS and views. The new benches start the BIST with functional reads of every macro kind in
flight, which fails on the 1.0 comparator, and give one macro a stuck-at, transition or
coupling fault, each detected at both levels in exactly the 1.0 run lengths.

Release 1.1's figures come from one `make signoff` run from a clean checkout of c5f9638 with
an empty build folder (run SF2). It built release 1.0 at both levels, applied the ECO,
passed the project's own checks on the 1.1 design, and gave SIGNOFF PASS with the release
bars (`--release`) for the ECO configurations of the partition and the cluster. `make
handoff` then collected both levels from that build, held to those reports (21 and 23
files), and `make handoff-fault` failed on each of its four faults. Later commits leave its
files as they were: runs SF3 of release 2.0 and SF4 of release 2.1 rebuilt release 1.0 and
1.1 with the same SHA-256 as a build of 7f194b6 made before the constraints took the grade's
period (run GS0), and both ECO configurations gave SIGNOFF PASS again with the release bars
(SP5 and SC7 in SF3, SP6 and SC8 in SF4). The runs are described in runs/runs.rst, and
excerpts of the reports are in runs/signoff/ and runs/flat_eco1/ (release 1.0's in
runs/flat/).

Release 1.0 still builds and signs off from its own sources with `make signoff-1.0`. SF2
rebuilt its databases with the same files as SF1, and its own configurations gave SIGNOFF
PASS on them (run V10). It was released from commit c05df42 (runs SF1, RL1 and RL2), and
its RTL is frozen at commit b514f6d (Detector Cluster Specification, section 14).

The freeze outlines at 53% utilization in the partitions are 131.76 x 83.43 um for a
partition (10,993 um2, 1.58:1) and 566.14 x 231.93 um for the cluster (131,304 um2, 2.44:1).
They are the die-area goals of sign-off. The layout as built is 130.46 x 82.62 um and
560.95 x 230.31 um.

## Results

The table gives each target of the requirements, of the ECOs, of the speed grade, of the
spare base, of the port fix and of the status fix against the measured result of each
grade's current release, release 1.4 at 1.0 GHz and release 2.4 at 1.1 GHz. Every figure
is from run BF2 (record BF2), one `make signoff` from a clean checkout of 1e0fefc, with the
sign-off runs SSP12 and BSC3 (release 1.4) and SSP13 and BSC4 (release 2.4) and the own
checks on the new netlists, unless a row names another run. BF2 gave every figure of run
BF1 again. The partition of each release is that of 1.2 or 2.2. A limit given for one
grade only is marked so; the grade's clocks and IR shares come from its own locked limits.

| Target | Limit | 1.0 GHz grade, release 1.4 | 1.1 GHz grade, release 2.4 | Runs |
|---|---|---|---|---|
| Whole sign-off with release bars, partition | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks | SSP12; SSP13 |
| Whole sign-off with release bars, cluster | SIGNOFF PASS | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | BSC3; BSC4 |
| Earlier releases unchanged | released files as signed off | releases 1.0, 1.1, 1.2: the 105 files of 1.0 to 2.2 have the SHA-256 of run SF5 | releases 2.1, 2.2: the same | BF2, `make release-compare`; SF5 |
| clk period in func, capture and mbist | 1.0 ns; 0.908 ns | 1.0 ns | 0.908 ns (axi_clk 1.816 ns; in shift clk 1.0 ns, axi_clk 2.0 ns) | SSP12, BSC3; SSP13, BSC4 |
| Setup slack, every mode, SS, 5% OCV | met | partition +46.4 ps, cluster +46.5 ps | partition +26.1 ps, cluster +14.8 ps | SSP12, BSC3; SSP13, BSC4 |
| Hold slack, every mode, FF, 5% OCV | met | partition +15.5 ps, cluster +14.3 ps | partition +14.5 ps, cluster +14.3 ps | SSP12, BSC3; SSP13, BSC4 |
| Flat setup and hold, both netlists, every mode | met | +34.3 ps (func, SS), +14.9 ps (FF) | +14.4 ps (func, SS), +15.1 ps (FF) | BF2, `make flat-timing` |
| Ports in reset: rst_n to `in_ready` and `out_valid`, pin to pin | within D, 1.0 ns; 0.908 ns | slack +461.1 and +530.9 ps (SS), +733.9 and +766.4 ps (FF) | slack +358.0 and +438.9 ps (SS), +634.9 and +674.5 ps (FF) | BF2, flat timing; BSC3; BSC4 |
| Port register paths through the gates | grade's aim of 20 ps setup, 15 ps hold | release 1.3: +151.8 ps setup (SS), +100.9 ps hold (FF); release 1.4 flat: +124.4 ps setup to `out_valid` (SS) | release 2.3: +59.8 ps setup (SS), +100.9 ps hold (FF) | SF7, `make portfix-timing`; BF2 |
| rst_n arcs in the cluster's slow and fast views | present, within D | both ports, at most 817.8 ps (slow), 400.2 ps (fast) | both ports, at most 829.5 ps (slow), 407.0 ps (fast) | BF2, `make check-view-arcs-bistfix` |
| ECO against release 1.3 or 2.3 | no start cell moved or resized | 73 added (11 flops), 25 removed, 0 moved, 0 resized, 194 nets rerouted | the same | BSC3; BSC4 |
| MBIST_STATUS across rst_n after a failing run | done never read with fail bits of another run | 24 falls from 0.5 to 38.8 ns before the capture edge: every capture 3ff or 000; 001 on release 1.3's TAP | the same at 0.908 ns; 001 on release 2.3's TAP | BF2, `make bistfix-bench bistfix-bench-fault`; BSC3, BSC4 (fault `tap_1_3`) |
| MBIST_STATUS after rst_n in the first tck cycles after done rises | done never read with fail bits of another run | 70 captures on tck edges 2 to 8 after the rise, rst_n 0.5 to 38.8 ns before each: 40 at 3ff, 30 at 000, done first on edge 5; 001 on edge 3 with done shown from the synchronizer, on edge 5 with the fail bits sampled until done shows | the same at 0.908 ns | BF2, `make bistfix-bench bistfix-bench-fault`; BSC3, BSC4 (faults `status_done_synced`, `fail_sampled_late`) |
| Metal-only fix against release 1.2 or 2.2 (release 1.3) | no cell added, removed, moved or resized; base layers and V7 to M9 held | 0, 0, 0, 0; 45 nets rerouted; M1 to M7 and V1 to V6 changed | the same (release 2.3) | PSC5; PSC6 |
| Skew within each clock and shift phase, flat | at most 100 ps | clk 30.2 ps, worst shift phase 25.5 ps | clk 30.2 ps, worst shift phase 25.5 ps | BF2, `make flat-skew` |
| Static IR drop, sign-off share | partition 0.3% (0.33% for 1.1 GHz), cluster 2.1% (2.07%) | partition 0.284%, cluster 1.772% | partition 0.311%, cluster 1.948% | SSP12, BSC3; SSP13, BSC4 |
| Static IR drop of both levels added, 1.25 times the pass-2 load | at most 3% | 1.075% (func, VSS) | 1.184% (func, VSS) | BF2, `make ir-sum` |
| SLVT share | at most 25% (10% planned for the grade) | 0% | partition 1.1% (283 cells), top level 0.1% (13), cluster 1.0% | BF2, `make check-targets` |
| Hold buffers | under 10% of cell area | partition 3.45%, top level 6.54%, cluster 3.70% | partition 3.47%, top level 6.60%, cluster 3.73% | BF2 |
| Partition utilization, spares counted | 53 +- 3% | 56.0% (55.96% at sign-off) | 56.0% (55.97% at sign-off) | BF2; SSP12, SSP13 |
| Spare groups | partition 12 on a 4 by 3 grid (at least 8), cluster 32 by the ports, rst_n and its paths | 12 and 32 groups, 180 and 480 cells, 20.47 and 54.59 um2; 15 of the cluster's used by the port fix | the same sites and cells | BF2, `make check-spares` with the used list |
| Spare base against its start | only spares added, no cell moved | 180 and 480 added, 0 removed, 0 moved, 37 and 79 nets rerouted (release 1.2) | the same (release 2.2) | SSP4, SSC3; SSP5, SSC4 in SF5 |
| Spare check seen failing | each bad input fails | spare input on a design net, group missing, used spares out of order | the same | BF2, `make check-spares-faults` |
| New synthesis for the grade | only if it fits the outline | n/a | not taken: +53.0 um2 of cells before layout against 24.8 um2 left | GT1, `make grade-synth-trial` |
| Outline, pins, macros, placement | those of release 1.1 | those of release 1.1 | abstract equal to 1.1's but for the SLVT implant obstruction; no cell moved | frozen check; `make grade-part-views` |
| BIST run length | 2,566 at the partition; 2,670 / 2,941 polled at the cluster | 2,566 and 2,670 | 2,566 and 2,941 (goals met) | SSP12, BSC3; SSP13, BSC4 |
| Memory BIST, all 48 macros, final netlists | under 50,000 cycles | 2,910 | 3,205 | BF2, `make check-mbist` |
| Outputs through the spans of closed clock gates in scan, final netlists | every output but tap_tdo held | held over 6 spans in each of two runs (150 and 159 clk edges); fails with the AXI gate's test enable tied high | the same | BF3, `make check-gates-netlist`, its fault run in `make check-faults`; CG1 |
| Partition throughput | at most 736 cycles per 256 symbols | 664 | 664 | SSP12; SSP13 |
| Cluster throughput | at least 2.78 samples per cycle | 2.844 | 2.844 per cycle, 3.13 GS/s at 1.101 GHz | BSC3; BSC4 |
| Scan chains | at most 700 flops, within 10% | 678 to 682 | 678 to 682, the chains of release 1.1 | BF2 |
| Scan shift through every chain, staggered phases | passes | 70 chains, 13 handovers | 70 chains, 13 handovers | BF2 |
| Four-state after reset | no unknown control output | passes, three release orders | passes, three release orders | BF2 |
| Ports in the first reset after power-up | no transfer once the logic behind the port is in reset | both ports low from the step after rst_n falls and on every edge after a unit's entry, 4,416 starts (RTL) and 3,648 from the four codes of PU1 (final netlist); the partition rule fails on release 1.2's RTL in 215 starts, the rst_n rule without `in_ready`'s AND in 3,862 | the same on the grade's netlist, at 0.908 ns | BF2, `make check-powerup check-powerup-netlist` and their fault runs |
| ECO size, partition (release 1.1) | at most 250 added, 180 removed, none moved | 228 added, 174 removed | n/a | SP7 |
| BIST start during traffic (release 1.1) | no fail bit | passes at both levels | passes at both levels; at the cluster 21/14/6/3 reads in flight at 0.900 to 1.0 ns | SSP12, BSC3; SSP13, BSC4, GB2 |
| Memory faults: stuck-at, transition, coupling | exactly that partition's bit | each detected at both levels | each detected at both levels | SSP12, BSC3; SSP13, BSC4 |
| Die area | 10,993 and 131,305 um2 | 10,779 and 129,193 um2 | 10,779 and 129,193 um2 | SSP12, BSC3; SSP13, BSC4 |
| Keep-out, 40 x 40 um, no cells or routing below M8 | clean | clean, no spare in it | clean, no spare in it | BF2 |
| Coverage, lines and branches | 90% | partition 99.5% and 99.5%, cluster 98.6% and 96.3% | partition 99.5% and 99.5%, cluster 98.6% and 96.3% | SSP12, BSC3; SSP13, BSC4 |
| Mutants, all and control | 85% and 70% | partition 96.7% and 80%, cluster 90% and 100% | partition 96.7% and 80%, cluster 90% and 100% | SSP12, BSC3; SSP13, BSC4 |
| Power, typical corner | estimate | partition 31.46 mW, cluster 257.00 mW | partition 34.59 mW, cluster 282.59 mW | SSP12, BSC3; SSP13, BSC4 |
| Cluster aspect ratio, channels | about 2.5:1, at most 12 um | 2.44:1, 11.66 and 11.88 um | the same layout | layout of c05df42 |

## Hand-off

`make handoff`, after `make signoff`, collects each level's views of release 1.4 into
build/handoff_bistfix14/ftnd_part/ and build/handoff_bistfix14/ftnd_cluster/, and those of
release 2.4, the 1.1 GHz grade, into build/handoff_bistfix24/: the GDS, the final DEF,
netlist and SPEF, the LEF abstract (with the monitor keep-out cut out of the cluster's
obstructions below M8), Liberty views at the slow, typical and fast corners (the cluster's
with the arcs from rst_n to `in_ready` and `out_valid`), the SDC of each mode (func, shift,
capture, mbist) as the timer writes it, with the release's own constraints read after the
mode's, the constraint files as written in constraints/, which hold the reason of every
timing exception, the scan description, the IR figures of both modes with the cluster's
maps, the integration notes with the memory BIST description, the table of spare groups
and the spares now used, and the sign-off report that the folder is held to. The partition
of each release is that of 1.2 or 2.2 and is held to their partition runs. A manifest lists
every file with its SHA-256, the release, the commit and the sign-off run, and says which
files are read for timing and which hold the reasons; a grade's manifest also names the
grade, its integration conditions and the clocks of each written constraint file. The
integration notes, section 9, describe the files. `make handoff RELEASE=1.3` (or 1.0, 1.1,
1.2, 2.1, 2.2, 2.3) hands off an earlier release. The hand-off takes only a report that says SIGNOFF
PASS. `make handoff-fault` (with RELEASE=1.4 as its default, or 2.4) feeds it a changed GDS
hash, an OPEN verdict, a missing report, constraints without grade.sdc, for a grade a clk
of 1000 ps, and a cluster abstract that obstructs the keep-out, and must see each refused.
In run HO9 `make handoff` handed off both levels of releases 1.4 and 2.4 from the build of
BF2 at commit 1e0fefc with a clean working tree (22 files for the partition, 25 for the
cluster, in each release), every manifest line checked with sha256sum; `make handoff-fault
RELEASE=1.4` stopped on each of its five faults and `make handoff-fault RELEASE=2.4` on
each of its six.

## Building

Every result rebuilds from a clean checkout with the installed tools. `make signoff` builds
every release and signs off the current ones. It builds releases 1.0 to 2.2 to their GDS
and views without their sign-off runs (`make build-releases`), compares the 105 released
files of those releases (synthesized netlists, final databases with their DEF, netlist and
SPEF, GDS and views of both levels) with their SHA-256 of run SF5 in
runs/release/sf5.sha256 (`make release-compare`), builds releases 1.3 and 2.3 (`make
portfix13 portfix23`), and then runs `make signoff-bistfix`: the ECO of both grades (`make
bistfix14 bistfix24`, in build/bistfix14 and build/bistfix24), and `make bistfix-checks`,
that is the bench of both grades with the sweep and the captures after the done rise, and
its fault runs on the TAP of 1.3 and 2.3 and on two wrong mends, the power-up check on both final netlists with its fault run, the view check, the
spare check and every own check with their fault runs on the new netlists
(`BISTFIX14_CHECK_SETTINGS`, `BISTFIX24_CHECK_SETTINGS`), followed by the whole sign-off
with the release bars of signoff/ftnd_part_spare.toml, ftnd_cluster_bistfix.toml,
ftnd_part_1100_spare.toml and ftnd_cluster_1100_bistfix.toml. Run BF2 made `make
signoff` from a clean checkout of 1e0fefc in 2 hours 50 minutes, with SIGNOFF PASS at
every level and every own check passed (record BF2).

Each earlier release keeps its own target: `make signoff-1.0` for release 1.0 from its own
sources, `make signoff-1000` for release 1.1 (the ECO, `make eco1`), `make signoff-1100`
for release 2.1 (the grade's repair, `make grade1100`), `make signoff-spare` for
releases 1.2 and 2.2 (`make spare12 spare22`) and `make signoff-portfix` for releases 1.3
and 2.3, with `make portfix-compare` for their before-and-after table. `make
backend-part`, `make backend-top`, `make eco1`, `make grade1100`, `make spare12 spare22`,
`make portfix13 portfix23` and `make bistfix14 bistfix24` stop at the GDS and views. The flow repeats exactly at the pinned thread counts: a rebuild from
an empty folder gave the same files at every stage (run RB1), and each clean run since has
rebuilt the released files of the earlier releases with their SHA-256. The tools that run
each step, and their versions, are listed in tools/README.rst.

The sign-off command `signoff` is a tool that the project needs. Its configurations are
signoff/ftnd_part.toml and signoff/ftnd_cluster.toml for release 1.0,
signoff/ftnd_part_eco1.toml and signoff/ftnd_cluster_eco1.toml for release 1.1,
signoff/ftnd_part_1100.toml and signoff/ftnd_cluster_1100.toml for release 2.1,
signoff/ftnd_part_spare.toml and signoff/ftnd_cluster_spare.toml for release 1.2,
signoff/ftnd_part_1100_spare.toml and signoff/ftnd_cluster_1100_spare.toml for release 2.2,
and the partition configurations of 1.2 and 2.2 with signoff/ftnd_cluster_portfix.toml
and signoff/ftnd_cluster_1100_portfix.toml for releases 1.3 and 2.3 and with
signoff/ftnd_cluster_bistfix.toml and signoff/ftnd_cluster_1100_bistfix.toml for releases
1.4 and 2.4, all of which include the locked limits of their grade. Only SIGNOFF PASS counts as signed off. What is not met
would stand in tb/pending with its reason. It holds no row.

## Testing

The checks of every landing run with `make ci` (the CI entry `.ci/run` calls it): the model's
tests, the vectors against a fresh model run, the benches with coverage and mutants at both
levels, the partition and the cluster through placement with their constraint, macro, supply,
floorplan and scan checks, the equivalence proof of the placed partition against its RTL, and
the early sign-off of both levels, and the benches of releases 1.1 and 2.1 on their
patched copies (`signoff run --only lock,design,bench` on both ECO and both 1100
configurations), with the grade's bench on release 1.0's comparator, which must fail
(`make grade-bench-comparator`), the benches of releases 1.3 and 2.3 with the port
rule (`signoff run --only lock,design,bench` on both portfix configurations), and those of
releases 1.4 and 2.4 with the sweep of rst_n across the status capture and the captures
after the done rise, with their six fault runs.

The cluster's configuration (signoff/ftnd_cluster.toml) names an extra bench,
tests/ftnd_cluster_gates_tb.sv, which the coverage and mutant checks run beside the
design's own bench. It applies the scan protocol of the Detector Cluster Integration Notes,
section 6.2, at the cluster's ports, with five loads whose falls of scan_en meet every ring
position. Through each span in which the clock generator keeps every gate closed (from the
4th clk edge after scan_en rises from functional operation, and from the second capture
pulse, until the first shift pulse) it holds every output but tap_tdo constant while it
presents a read, a write and stream beats with out_ready high. The same requests must
change outputs in functional operation before the test, and a read of ID must return it
after the end of test. `make ci-bench-fault`, part of `make ci`, runs it on a copy of the sources whose clock
generator holds its sequence in reset while the core reset is released
(tests/faults/clock_generator_reset.patch), and requires it to fail on an output that
changes in the first span.

The project's own checks beside sign-off run on the final netlists with `make checks
check-targets scan-description` (scan shift through every chain with the staggered phases,
the shift-to-capture handover and the test protocol, held to the scan description files,
the extra bench of closed clock gates on the flat netlist (`make check-gates-netlist`),
four-state simulation after reset, memory BIST of all 48 macros, the LLR words around a
BIST run started in mid-traffic on the RTL, the ports in the first reset from every
power-up code of the clock generator on the RTL, SLVT share, hold buffers, chains,
utilization and keep-out) and with `make flat-timing flat-skew ir-sum` (timing and skew across both
levels, and the static IR drop of both levels added at the pass-2 load).
`make check-faults flat-faults handoff-fault` shows each of them failing on an input with a
known fault. The grade's checks run with the settings `GRADE1100_CHECK_SETTINGS`, as `make
signoff-1100` gives them, and the spare releases' with `SPARE12_CHECK_SETTINGS` and
`SPARE22_CHECK_SETTINGS`, as `make signoff-spare` gives them. `make check-spares` holds the
spare groups of both levels (kinds, ties, open outputs, no chain or clock, sites, keep-out,
groups by the ports and along the rst_n paths), `make check-spares-faults` shows it failing
on a spare input on a design net and on a missing group, and `make spare-site-fault` shows
the spare stage stopping on a listed site that a cell of the grade holds. `make grade-bench-fault` shows the grade's polled BIST count
failing on a March one element short, and `make grade-bench-comparator` the traffic
session failing on release 1.0's comparator.

Releases 1.3 and 2.3 add their own. `make portfix-bench` runs every run of each grade's
design file with the bench patch, and `make portfix-bench-faults` sees the port rule fail on
release 1.2's RTL and on the patched RTL with either AND removed. With
`POWERUP_GATED=1`, as the release's settings give it, `make check-powerup` holds both
ports low while rst_n is low (the rst_n rule) and no port high on an edge on which the
distributor, the collector or a partition is in reset (the partition rule), from all 4,416
power-up starts. `make check-powerup-portfix-faults` runs each rule alone on its bad input:
the partition rule on release 1.2's RTL, the rst_n rule on the RTL with `in_ready`'s AND
removed. `make check-powerup-netlist` runs the same check on a final netlist from the four
codes that gave edge 6, and `make check-powerup-netlist-fault` sees it fail on release
1.2's netlist. `make check-view-arcs` finds the arcs from rst_n to both ports in the slow
and fast views within D, and `make check-view-arcs-fault` sees it fail on release 1.2's
views. The spare check takes the list of used spares (`SPARE_CHECK_USED`), with a fault
run on a list in the wrong order, and the flat timing judges the new bound, with a fault
run at a bound of 100 ps. `make portfix-fault` sees the stage stop on a design cell in the
list.

Releases 1.4 and 2.4 add theirs. `make bistfix-bench` runs every run of each grade's
design file on the new copy and requires the mbist run to report all 24 swept captures and
all 70 captures after the done rise on their planned edges. `make bistfix-bench-fault`
sees the mbist run fail on each grade's copy with the RTL patch taken back, with done
shown straight from the synchronizer and with the fail bits sampled until done shows.
`make check-view-arcs-bistfix` holds the new views to the bound D. CI runs the benches of
both new copies and the six bench fault runs (`make ci-bench-bistfix`).

## Open items

- Releases 1.0 to 1.3 and 2.0 to 2.3 keep the status fault of record BS1, and the crossing
  reason in their configurations, which says that the fail bits are captured once the
  synchronized done is seen, is not true of them across rst_n. Their configurations are
  left as they were signed off.
- The status path of releases 1.4 and 2.4 shows done two tck edges later. At 1.0 ns the
  polled count of 2,670 cycles, which the locked bench patch asserts, now falls on the
  first poll whose capture edge can read done, by the latencies of the specification, so
  a status path one tck edge longer would move it to 2,970. Step 5 of the BIST sequence in
  the integration notes takes 122 tck cycles for these releases.
- The common constraints of the cluster give the maximum delays between tck and clk the
  reason that the fail bits are read only once done is seen. Releases 1.4 and 2.4 sample
  them on every tck edge until the synchronized done rises and then hold them. The file is
  shared with releases 1.0 to 2.3, so the reason was left as it is (design review, B3).
- The ECO stage of releases 1.4 and 2.4 fills the whole die again, so fillers far from the
  new cells change size (design review, B4). The frozen check counts no filler.
- The sweep and the bench run without delays. A fall of rst_n within a flop's setup and
  hold window of a tck edge is covered by the argument of the Detector Cluster
  Specification, section 10.2 (three high samples of done around the held sample), not by
  a simulation.
- The shift-mode hold of the `s_axi_rdata[11]` port path reads 17.6 ps less in release 1.4
  than in 1.3, at 92.0 ps, because the reference register of its output delay changed
  (record BF2). What moved the mean arrival of shift_clk0 across the midpoint of the two
  candidate registers was not traced.

- Releases 1.3 and 2.3 close the miss of record PU1 only for a chip that meets their two
  integration conditions (asynchronous clear of the receiving flops by the same rst_n, and
  rst_n low at least D before the first clk edge at power-up). The ports change at a time
  set by rst_n alone, so a receiver without that clear can sample them inside its setup and
  hold window on the 1st or 2nd edge; no bench or netlist simulation has delays to show it
  (design review, M1). In releases 1.0 to 1.2 and 2.0 to 2.2 the ports still fall on edge 6
  from four power-up codes, and `in_ready` can be high after a partition has entered reset.
- The power-up check and the bench run without delays, so the bound D of the assertion
  path rests on the timing checks alone (the maximum delay in the release's constraints,
  the flat timing and the view check).
- The grade's bench places the traffic session's BIST start 1,553 clk cycles after the
  release of the session's core reset, an offset taken from a trace of this RTL's traffic.
  A change of the traffic's timing moves the reads in flight at that start, and the bench's
  claims then fail rather than pass unseen.
- The sign-off report does not hash the constraints' common.sdc and grade.sdc, so the
  hand-off copies them beside the mode files without holding them to the run. The IR sum of
  the grade scales the SRAMs' full-access power by 1000/908.
- The sign-off's DRC draws a sample of windows at each level. Further runs drew 105 of the
  partition's 126 windows with no marker, and 14 runs of 274 windows on the cluster found no
  marker after the east margin fix. The number of distinct cluster windows drawn was not
  counted, and no run of the deck over the whole die has finished at either level
  (runs/runs.rst, record D1).
- The SRAM models are the kit's fakeram views, typical corner only, so paths through the
  macros and their power are estimates. Sign-off counts about 2.84 mW for each macro from its
  Liberty, where the specification gives 2.0 mW for a 256x64 and 0.6 mW for a 64x28. The
  project's own IR sum uses the specification's figures.
- The fail bits of memory BIST locate a fault to a partition, not to one macro.
- The cluster's ECO configuration holds its netlist, clock tree and logic to release 1.0
  through the sign-off command's frozen check. The command takes no start equal to the final
  layout, so the placement and wiring are held by the ECO's database stage, which stops
  unless the 1.1 DEF equals the 1.0 DEF byte for byte. `make check-faults` feeds the same
  comparison a 1.0 DEF with one instance moved, on which it must stop (`eco-layout-fault`).
- At the cluster the BIST is polled through the TAP, so the bench's 2,670 cycles place the
  done flag within one polling interval of 300 cycles; the exact count is asserted at the
  partition. No bench drives a low pulse of `mbist_run` shorter than three cycles
  (design review, E4).
- The equivalence of the partition's RTL with its netlist rests on 20,000 random cycles for
  60 of 16,608 compare points of release 1.1 (61 of 16,599 in release 1.0), all in the
  canceller's products, which the proof did not decide. The ECO's routed netlist is proved
  equal to the netlist of the patched RTL in full.
- Surviving mutants of release 1.0 that cannot be shown at the ports are described in
  runs/runs.rst, record F3. On the 1.1 copy the partition's mutant 104 survives as well. It
  sets the read-valid flag of `g_memory[0].u_fwd_ram` on writes, which also loads that
  wrapper's read data register after a write. No bench run shows it, but it is not proved
  equal to the design: an equivalence run of the mutated patched RTL against the patched RTL
  gave no answer within an hour (record MU1), so it stands as a survivor. The cluster's
  mutant 94 is now caught (record EP1). In the configuration of release 1.0 the cluster's
  mutant 29 is caught by the extra bench of closed clock gates (record CG1).
- The extra bench of closed clock gates runs in the coverage and mutant checks of the
  cluster's configuration of release 1.0 alone. Those checks take the design's own bench
  alone at a release, netlist simulation in sign-off runs only the design's bench, and the
  configurations of releases 1.1 to 2.4 do not name it. On the final netlists it runs as
  `make check-gates-netlist`, within `make checks`.
- The locked bench's test_mode run lowers test_mode 40 clk cycles after the last fall of
  scan_en and asserts rst_n and axi_rst_n only afterwards, which step 5 of the test protocol
  (Detector Cluster Integration Notes, section 6.2) no longer allows. The extra bench of
  closed clock gates ends the test in the order of step 5.
- The cluster's ingress is paced at 720 cycles per round of 16 windows by the partitions'
  sample FIFO drain, which leaves 2.3% over the 2.78 samples per cycle asked for.
- In the partition, where free sites are scarce, a spare group spreads up to 3.6 um and 10
  rows. The spare check counts the groups by rst_n apart from those along its paths, so the
  west path took five groups. The cluster's port fix used 15 of its 480 spares.
- The metal-only stage routed 14 held nets again whose M1, V1 or M2 shapes lay over a
  spare's output pin, because the router found no access to that pin otherwise (record
  PF1). It reads the routed DEF in a scratch session, since the router does not take a
  routed database, and writes the final database from the spliced DEF.
