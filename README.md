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

## Release 1.0

Release 1.0 is built from commit c05df42. Its figures come from one `make signoff` run
from a clean checkout of that commit with an empty build folder (run SF1), which built both
levels to GDS, passed the project's own checks and gave SIGNOFF PASS at `ftnd_part` and at
`ftnd_cluster`. The release runs of the sign-off command (`--release`) then passed at both
levels on that build with nothing open (runs RL1 and RL2), and `make handoff` collected
both levels' views from it, held to those release reports. The RTL is frozen at commit b514f6d (Detector
Cluster Specification, section 14). The runs are described in runs/runs.rst, and excerpts
of the reports are in runs/signoff/ and runs/flat/.

The freeze outlines at 53% utilization in the partitions are 131.76 x 83.43 um for a
partition (10,993 um2, 1.58:1) and 566.14 x 231.93 um for the cluster (131,304 um2, 2.44:1).
They are the die-area goals of sign-off. The layout as built is 130.46 x 82.62 um and
560.95 x 230.31 um.

## Results

The table gives each target of the requirements against the measured result, with the run
that made it. Every figure is from commit c05df42 unless the row names another.

| Target | Limit | Result | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed | SP3 in SF1; RL1 |
| Whole sign-off, cluster | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | SC5 in SF1; RL2 |
| Partition throughput | at most 736 cycles per 256 symbols | 664 | SP3, bench `+test=sustained` |
| Cluster throughput | at least 2.78 samples per cycle | 2.844 (2,844 LLRs per 1,000 cycles) | SC5, bench `+test=sustained` |
| Memory BIST, all 48 macros, final netlists | under 50,000 cycles | 2,910 from the command to the status read | SF1, `make check-mbist` |
| Setup slack, every mode, SS, 5% OCV | met | partition +46.4 ps, cluster +46.0 ps | SP3; SC5 |
| Hold slack, every mode, FF, 5% OCV | met | partition +15.5 ps, cluster +14.3 ps | SP3; SC5 |
| Flat setup and hold, both netlists, every mode | met | +33.6 ps (func, SS), +14.9 ps (FF) | SF1, `make flat-timing` |
| Skew within each clock and shift phase, flat | at most 100 ps | clk 30.2 ps (SS), worst shift phase 25.6 ps (shift_clk2) | SF1, `make flat-skew` |
| Static IR drop of both levels added, 1.25 times the pass-2 load | at most 3% | 1.074% (func, VSS), 0.984% (func, VDD), 0.453% (shift, VSS) | SF1, `make ir-sum` |
| Static IR drop, sign-off share | partition 0.3%, cluster 2.1% | partition 0.254% and 0.284%, cluster 1.77% and 1.73% | SP3; SC5 |
| SLVT share | at most 25% | 0% | SF1, `make check-targets` |
| Hold buffers | under 10% of cell area | partition 3.46%, top level 6.68%, cluster 3.72% | SF1, `make check-targets` |
| Scan chains | at most 700 flops, within 10% | 64 of 678 flops in the partitions, 6 of 681 to 682 at the top | SF1, `make check-targets` |
| Scan shift through every chain, staggered phases | passes | 70 chains held to the scan description, 13 handovers | SF1, `make check-scan-cluster` |
| Four-state after reset | no unknown control output | passes in three release orders | SF1, `make checks` |
| Cluster aspect ratio | about 2.5:1 | 2.44:1 | layout of c05df42 |
| Partition aspect ratio | at most 1.6:1 | 1.58:1 | layout of c05df42 |
| Channels between partitions | at most 12 um | 11.66 um and 11.88 um | layout of c05df42 |
| Partition utilization at RTL freeze | 53% | 53.9% placed, 55.7% routed | b514f6d placement; SF1 |
| Die area | freeze outline, 10,993 and 131,305 um2 | 10,779 and 129,193 um2 | SP3; SC5 |
| Keep-out, 40 x 40 um, no cells or routing below M8 | clean | clean | SF1, `make check-targets` |
| Cells as placed | about 208,000 and 48 SRAM macros | 208,728 and 48 macros (partition 24,292, top level 14,392) | placement in SF1 |
| Coverage, lines and branches | 90% | partition 99.2% and 99.3%, cluster 98.4% and 96.1% | SP3; SC5 |
| Mutants, all and control | 85% and 70% | partition 93.3% and 85%, cluster 90% and 95% | SP3; SC5 |
| Power, typical corner | estimate | partition 31.45 mW, cluster 256.9 mW | SP3; SC5 |

## Hand-off

`make handoff`, after `make signoff`, collects each level's views into build/handoff/ftnd_part/
and build/handoff/ftnd_cluster/: the GDS, the final DEF, netlist and SPEF, the LEF abstract
(with the monitor keep-out cut out of the cluster's obstructions below M8), Liberty views at
the slow, typical and fast corners, the SDC of each mode (func, shift, capture, mbist), the
scan description, the IR figures of both modes with the cluster's maps, the integration
notes with the memory BIST description, and the sign-off report that the folder is held
to. A manifest lists every file with its SHA-256, the commit and the sign-off run. The
integration notes, section 9, describe the files and which SDC goes with which view.

## Building

Every result rebuilds from a clean checkout with the installed tools. `make signoff` takes
the partition and then the cluster to GDS with their views, runs the project's own checks on
the final netlists with each check's fault run, and then the whole sign-off of the partition
and of the cluster, one after the other. It took 104 minutes on this machine (run SF1). `make
backend-part` and `make backend-top` stop at the GDS and views of each level. The flow
repeats exactly: a rebuild from an empty folder gave the same files at every stage (run
RB1). The tools that run each step, and their versions, are listed in tools/README.rst.

The sign-off command `signoff` is a tool that the project needs. Its configurations are
signoff/ftnd_part.toml and signoff/ftnd_cluster.toml, which include the locked limits of the
specification. Only SIGNOFF PASS counts as signed off. An item that did not pass would
stand in signoff/pending, and a miss of the project's own checks there under a key without a
colon. None stands there at present.

## Testing

The checks of every landing run with `make ci` (the CI entry `.ci/run` calls it): the model's
tests, the vectors against a fresh model run, the benches with coverage and mutants at both
levels, the partition and the cluster through placement with their constraint, macro, supply,
floorplan and scan checks, the equivalence proof of the placed partition against its RTL, and
the early sign-off of both levels.

The project's own checks beside sign-off run on the final netlists with `make checks
check-targets scan-description` (scan shift through every chain with the staggered phases,
the shift-to-capture handover and the test protocol, held to the scan description files,
four-state simulation after reset, memory BIST of all 48 macros, SLVT share, hold buffers,
chains, utilization and keep-out) and with `make flat-timing flat-skew ir-sum` (timing and
skew across both levels, and the static IR drop of both levels added at the pass-2 load).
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
- A memory BIST started while a functional macro read is in flight reports a false fail,
  because the comparator takes that read. The RTL is frozen, so the interface and the
  integration notes require a BIST start after rst_n with `in_valid` low. The fail bits
  locate a fault to a partition, not to one macro.
- The equivalence of the partition's RTL with its netlist rests on 20,000 random cycles for
  61 of 16,599 compare points, all in the canceller's products, which the proof did not
  decide.
- Eight surviving mutants at both levels cannot be shown at the ports, and a ninth is caught
  only by the scan shift simulation. Their reasons are in runs/runs.rst, record F3.
- The cluster's ingress is paced at 720 cycles per round of 16 windows by the partitions'
  sample FIFO drain, which leaves 2.3% over the 2.78 samples per cycle asked for.
- The hand-off SDC files are written back by the timer and lose the written reasons of the
  timing exceptions, which stay in constraints/.
