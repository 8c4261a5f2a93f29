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

## Status

The RTL is frozen at commit b514f6d (Detector Cluster Specification, section 14). Both
levels are routed to GDS with their views, and both pass their whole sign-off: the
partition in run SP2 at 72828ee and the cluster in run SC4 at 3f01209. No item is pending.

The freeze outlines at 53% utilization in the partitions are 131.76 x 83.43 um for a
partition (10,993 um2, 1.58:1) and 566.14 x 231.93 um for the cluster (131,304 um2, 2.44:1).
The layout as built is up to 2% smaller: 130.46 x 82.62 um and 560.95 x 230.31 um.

The table gives each target of the requirements against the measured result, with the commit
and the run that made it. Runs are described in runs/runs.rst, and excerpts of the sign-off
reports and of the project's own checks are in runs/signoff/ and runs/flat/.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 72828ee, run SP2 |
| Whole sign-off, cluster | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 3f01209, run SC4 |
| Partition throughput | at most 736 cycles per 256 symbols | 664 | 72828ee, SP2, bench `+test=sustained` |
| Cluster throughput | at least 2,780 LLRs per 1,000 cycles | 2,844 | 3f01209, SC4, bench `+test=sustained` |
| Memory BIST, all 48 macros | under 50,000 cycles | 2,670 (RTL bench), 2,910 (final netlists) | 3f01209, SC4, bench `+test=mbist`; `make check-mbist` |
| Setup slack, every mode, SS | met | partition +46.4 ps, cluster +131.0 ps | SP2; SC4 |
| Hold slack, every mode, FF | met | partition +15.5 ps, cluster +14.4 ps | SP2; SC4 |
| Flat setup and hold, both netlists, every mode | met | +39.3 ps (func, SS), +14.9 ps (FF) | 3f01209, `make flat-timing` |
| Skew within each clock and shift phase, flat | at most 100 ps | clk 33.3 ps (SS), shift_clk0 30.7 ps | 3f01209, `make flat-skew` |
| Static IR drop of both levels added, 1.25 times the load | at most 3% | 1.05% (func, VSS), 0.96% (func, VDD) | 3f01209, `make ir-sum` |
| Static IR drop, sign-off | partition 0.3%, cluster 2.1% | partition 0.25% and 0.28%, cluster 1.77% and 1.73% | SP2; SC4 |
| Partition cells | about 24,000 (ceiling 48,000) | 23,503 synthesized, 24,292 placed, 26,146 routed | 72828ee, SP2 |
| Top cells | about 14,000 placed (ceiling 32,000) | 9,382 synthesized, 14,404 placed, 18,634 routed | 3f01209, SC4 |
| Cluster cells as placed | about 208,000 and 48 SRAM macros | 208,740 and 48 macros | 3f01209, SC4 |
| Scan chains | at most 700 flops, within 10% | 64 of 678 flops in the partitions, 6 of 681 to 682 at the top | 3f01209, `make check-targets` |
| SLVT share | at most 25% | 0% | 3f01209, `make check-targets` |
| Hold buffers | under 10% of cell area | 3.46% partition, 6.54% top level, 3.70% cluster | 3f01209, `make check-targets` |
| Partition utilization at RTL freeze | 53% | 53.9% placed, 55.7% routed | 72828ee, placement and `make check-targets` |
| Coverage, lines and branches | 90% | partition 99.2% and 99.3%, cluster 98.4% and 96.1% | SP2; SC4 |
| Mutants | sign-off bars | partition 93.3%, cluster 90.0% caught | SP2; SC4 |
| Power, typical corner | estimate | partition 31.5 mW, cluster 256.8 mW | SP2; SC4 |

## Building

Every result rebuilds from a clean checkout with the installed tools. `make signoff` takes
both levels to GDS with their views, runs the project's own checks on the final
netlists, and then the whole sign-off of the partition and of the cluster, one after the
other. `make backend-part` and `make backend-top` stop at the GDS and views of each level.
The results in the table were built with these targets one at a time, and `make signoff`
itself has not been run from an empty build. The tools that run each step, and their
versions, are listed in tools/README.rst.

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

The project's own checks beside sign-off run on the final netlists with `make checks` (scan
shift through every chain with the staggered phases and the shift-to-capture handover,
four-state simulation after reset, memory BIST of all 48 macros, SLVT share, hold buffers,
chains, utilization and keep-out) and with `make flat-timing flat-skew ir-sum` (timing and
skew across both levels, and the static IR drop of both levels added). `make check-faults
flat-faults` shows each of them failing on an input with a known fault.

## Open items

- The sign-off's DRC draws a sample of windows at each level (36 of 126 at the partition,
  274 of 1,368 at the cluster). The SRAM via pads of the partition were found only by the
  cluster's sample, and no run of the deck over the whole die has finished at either level.
- The SRAM models are the kit's fakeram views, typical corner only, so paths through the
  macros and their power are estimates. Sign-off counts about 2.84 mW for each macro from its
  Liberty (power report of run SP2), where the requirements give 2.0 mW for a 256x64 and
  0.6 mW for a 64x28. The project's own IR sum uses the requirements' figures.
- The equivalence of the partition's RTL with its netlist rests on 20,000 random cycles for
  61 of 16,599 compare points, all in the canceller's products, which the proof did not
  decide.
- Eight surviving mutants at both levels cannot be shown at the ports, and a ninth is caught
  only by the scan shift simulation. Their reasons are in runs/runs.rst, record F3.
- The cluster's ingress is paced at 720 cycles per round of 16 windows by the partitions'
  sample FIFO drain, which leaves 2.3% over the 2.78 samples per cycle that the
  requirements ask for.
- The layout as built is up to 2% smaller than the freeze outlines.
