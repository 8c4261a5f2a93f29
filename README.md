# Ovenbird-FTND detector cluster

Ovenbird-FTND is the faster-than-Nyquist detector cluster of a 100G coherent DSP. One cluster
detects one real rail of a 32 GBd DP-QPSK link whose symbol spacing is compressed to 0.8. A
distributor cuts the matched-filter samples into 160-sample windows that overlap by 16 on each
side and deals them to eight hardened partitions (`ftnd_part`). Each partition runs a two-pass
max-log-MAP detector over an 8-state trellis on two engines, with a soft canceller of 12 tap
pairs between the passes, and a collector returns the 6-bit LLRs in order. The top level
(`ftnd_cluster`) also holds the AXI4-Lite tap registers, an IEEE 1149.1 TAP, memory BIST over
the 48 SRAM macros and the staggered shift clocks of scan. The target is ASAP7 at 1.0 GHz.

![Routed cluster with its eight partitions](runs/ftnd_cluster_layout.png)

The specification, the interface description, the integration notes and the design review
table are in doc/.

## Release 1.1

Release 1.1 is built from commit c5f9638. It changes one thing against release 1.0: the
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

Release 1.1's figures come from one `make signoff` run from a clean checkout of c5f9638
with an empty build folder (run SF2). It built release 1.0 at both levels, applied the
ECO, passed the project's own checks on the 1.1 design, and gave SIGNOFF PASS with the
release bars (`--release`) for the ECO configurations of the partition and the cluster.
`make handoff` then collected both levels from that build, held to those reports (21 and
23 files), and `make handoff-fault` failed on each of its four faults. Later commits change
only documents and run records. The runs are described in runs/runs.rst, and excerpts of
the reports are in runs/signoff/ and runs/flat_eco1/ (release 1.0's in runs/flat/).

Release 1.0 still builds and signs off from its own sources with `make signoff-1.0`. SF2
rebuilt its databases with the same files as SF1, and its own configurations gave SIGNOFF
PASS on them (run V10). It was released from commit c05df42 (runs SF1, RL1 and RL2), and
its RTL is frozen at commit b514f6d (Detector Cluster Specification, section 14).

The freeze outlines at 53% utilization in the partitions are 131.76 x 83.43 um for a
partition (10,993 um2, 1.58:1) and 566.14 x 231.93 um for the cluster (131,304 um2, 2.44:1).
They are the die-area goals of sign-off. The layout as built is 130.46 x 82.62 um and
560.95 x 230.31 um.

## Results

The table gives each target of the requirements and of the ECO against the measured
result of release 1.1, with the run that made it. Every figure is from run SF2 on commit
c5f9638 unless the row names another run. SP4 and SC6 are the sign-off runs of the
partition and the cluster within SF2.

| Target | Limit | Result | Run |
|---|---|---|---|
| Whole sign-off with release bars, partition | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | SP4 in SF2 |
| Whole sign-off with release bars, cluster | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks | SC6 in SF2 |
| ECO size, partition | goals of at most 250 cells added, 180 removed, none moved | 228 added, 174 removed, none moved or resized, 921 nets routed again | SP4 |
| Cluster database | the 1.0 database | netlist, clock tree and logic held to 1.0; DEF equal to 1.0's byte for byte | SC6; the ECO's database stage |
| BIST start during traffic, 1.1 | no fail bit | passes at both levels; fails on the 1.0 comparator (all eight partitions fail at the cluster) | SP4, SC6, fault entry `comparator_1_0` |
| Memory faults: stuck-at, transition, coupling | detected in one macro, exactly that partition's bit | each detected at both levels | SP4 `+test=mbist_faults`, SC6 `+test=mbist` |
| BIST run length | 2,566 at the partition, 2,670 at the cluster | 2,566 and 2,670 in every run, goals met | SP4; SC6 |
| Partition throughput | at most 736 cycles per 256 symbols | 664 | SP4, bench `+test=sustained` |
| Cluster throughput | at least 2.78 samples per cycle | 2.844 (2,844 LLRs per 1,000 cycles) | SC6, bench `+test=sustained` |
| Memory BIST, all 48 macros, final netlists | under 50,000 cycles | 2,910 from the command to the status read | SF2, `make check-mbist` |
| Setup slack, every mode, SS, 5% OCV | met | partition +46.4 ps, cluster +46.0 ps | SP4; SC6 |
| Hold slack, every mode, FF, 5% OCV | met | partition +15.5 ps, cluster +14.3 ps | SP4; SC6 |
| Flat setup and hold, both netlists, every mode | met | +33.6 ps (func, SS), +14.9 ps (FF) | SF2, `make flat-timing` |
| Skew within each clock and shift phase, flat | at most 100 ps | clk 30.2 ps (SS), worst shift phase 25.5 ps (shift_clk2) | SF2, `make flat-skew` |
| Static IR drop of both levels added, 1.25 times the pass-2 load | at most 3% | 1.075% (func, VSS), 0.984% (func, VDD), 0.454% (shift, VSS) | SF2, `make ir-sum` |
| Static IR drop, sign-off share | partition 0.3%, cluster 2.1% | partition 0.284% (worst rail), cluster 1.77% (worst rail) | SP4; SC6 |
| SLVT share | at most 25% | 0% | SF2, `make check-targets` |
| Hold buffers | under 10% of cell area | partition 3.46%, top level 6.68%, cluster 3.72% | SF2, `make check-targets` |
| Scan chains | at most 700 flops, within 10% | in each partition seven of 678 flops and the BIST controller's of 681, 6 of 681 to 682 at the top | SF2, `make check-targets` |
| Scan shift through every chain, staggered phases | passes | 70 chains held to the scan description, 13 handovers | SF2, `make check-scan-cluster` |
| Four-state after reset | no unknown control output | passes in three release orders | SF2, `make checks` |
| Cluster aspect ratio | about 2.5:1 | 2.44:1 | layout of c05df42, kept |
| Partition aspect ratio | at most 1.6:1 | 1.58:1 | layout of c05df42, kept |
| Channels between partitions | at most 12 um | 11.66 um and 11.88 um | layout of c05df42, kept |
| Partition utilization | 53% at RTL freeze, 53 +- 3% | 55.8% routed (53.9% placed at RTL freeze) | SF2, `make check-targets` |
| Die area | freeze outline, 10,993 and 131,305 um2 | 10,779 and 129,193 um2 | SP4; SC6 |
| Keep-out, 40 x 40 um, no cells or routing below M8 | clean | clean | SF2, `make check-targets` |
| Cells as placed | about 208,000 and 48 SRAM macros | 208,728 and 48 macros at release 1.0's placement (partition 24,292, top level 14,392); the ECO adds 228 and removes 174 cells in each partition | SF2 |
| Coverage, lines and branches | 90% | partition 99.5% and 99.5%, cluster 98.6% and 96.3% | SP4; SC6 |
| Mutants, all and control | 85% and 70% | partition 96.7% and 80%, cluster 90% and 100% | SP4; SC6 |
| Power, typical corner | estimate | partition 31.46 mW, cluster 256.99 mW | SP4; SC6 |

## Hand-off

`make handoff`, after `make signoff`, collects each level's views of release 1.1 into
build/handoff_eco1/ftnd_part/ and build/handoff_eco1/ftnd_cluster/: the GDS, the final DEF,
netlist and SPEF, the LEF abstract (with the monitor keep-out cut out of the cluster's
obstructions below M8), Liberty views at the slow, typical and fast corners, the SDC of each
mode (func, shift, capture, mbist) as the timer writes it, the constraint files as written
in constraints/, which hold the reason of every timing exception, the scan description,
the IR figures of both modes with the cluster's maps, the integration notes with the
memory BIST description, and the sign-off report that the folder is held to. A manifest
lists every file with its SHA-256, the release, the commit and the sign-off run, and says
which files are read for timing and which hold the reasons. The integration notes,
section 9, describe the files. `make handoff RELEASE=1.0` hands off release 1.0 into
build/handoff/.

## Building

Every result rebuilds from a clean checkout with the installed tools. `make signoff` takes
release 1.0's partition and cluster to GDS with their views, applies the ECO of release
1.1 (`make eco1`), runs the project's own checks on the 1.1 netlists with each check's
fault run, and then the whole sign-off of the partition's and the cluster's ECO
configurations with the release bars, one after the other. It took 99 minutes on
this machine (run SF2). `make signoff-1.0` does the same for release 1.0 from its own
sources. `make backend-part`, `make backend-top` and `make eco1` stop at the GDS and views.
The flow repeats exactly: a rebuild from an empty folder gave the same files at every stage
(run RB1). The tools that run each step, and their versions, are listed in
tools/README.rst.

The sign-off command `signoff` is a tool that the project needs. Its configurations are
signoff/ftnd_part.toml and signoff/ftnd_cluster.toml for release 1.0, and
signoff/ftnd_part_eco1.toml and signoff/ftnd_cluster_eco1.toml for release 1.1, all of
which include the locked limits of the specification. Only SIGNOFF PASS counts as signed
off. An item that did not pass would stand in signoff/pending, and a miss of the project's
own checks there under a key without a colon. None stands there at present.

## Testing

The checks of every landing run with `make ci` (the CI entry `.ci/run` calls it): the model's
tests, the vectors against a fresh model run, the benches with coverage and mutants at both
levels, the partition and the cluster through placement with their constraint, macro, supply,
floorplan and scan checks, the equivalence proof of the placed partition against its RTL, and
the early sign-off of both levels, and the benches of release 1.1 on the patched copy
(`signoff run --only lock,design,bench` on both ECO configurations).

The project's own checks beside sign-off run on the final netlists with `make checks
check-targets scan-description` (scan shift through every chain with the staggered phases,
the shift-to-capture handover and the test protocol, held to the scan description files,
four-state simulation after reset, memory BIST of all 48 macros, the LLR words around a
BIST run started in mid-traffic on the RTL, SLVT share, hold buffers, chains, utilization
and keep-out) and with `make flat-timing flat-skew ir-sum` (timing and skew across both
levels, and the static IR drop of both levels added at the pass-2 load).
`make check-faults flat-faults handoff-fault` shows each of them failing on an input with a
known fault.

## Open items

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
  mutant 94 is now caught (record EP1).
- The cluster's ingress is paced at 720 cycles per round of 16 windows by the partitions'
  sample FIFO drain, which leaves 2.3% over the 2.78 samples per cycle asked for.
