# Ovenbird-FTND detector cluster

Ovenbird-FTND is the faster-than-Nyquist detector cluster of a 100G coherent DSP. One cluster
detects one real rail of a 32 GBd DP-QPSK link whose symbol spacing is compressed to 0.8. A
distributor cuts the matched-filter samples into 160-sample windows that overlap by 16 on each
side and deals them to eight hardened partitions (`ftnd_part`). Each partition runs a two-pass
max-log-MAP detector over an 8-state trellis on two engines, with a soft canceller of 12 tap
pairs between the passes, and a collector returns the 6-bit LLRs in order. The top level
(`ftnd_cluster`) also holds the AXI4-Lite tap registers, an IEEE 1149.1 TAP, memory BIST over
the 48 SRAM macros and the staggered shift clocks of scan. The target is ASAP7 at 1.0 GHz.

![Placed and routed partition](runs/ftnd_part_layout.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst,
and doc/integration.rst has the notes for chip integration.

## Status

The RTL of both levels is complete and passes both testbenches bit for bit against the
reference model. Both levels are placed on the designed floorplan, and the partition is routed
to GDS. The cluster is not routed yet, and neither level is signed off.

The table gives each target of the requirements against the measured result, with the commit
and the run that made it. Runs are described in runs/runs.rst.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Partition throughput | at most 736 cycles per 256 symbols | 664 | c70e3e5, sign-off bench of ftnd_part, `+test=sustained` |
| Cluster throughput | at least 2,780 LLRs per 1,000 cycles | 2,844 | c70e3e5, sign-off bench of ftnd_cluster, `+test=sustained` |
| Memory BIST, all 48 macros | under 50,000 cycles | 2,670 (RTL bench), 2,910 (flat netlist) | c70e3e5, cluster bench `+test=mbist`; 75f060a, `make check-mbist` |
| Partition cells | about 24,000 (ceiling 48,000) | 23,515 synthesized, 24,272 placed | 179b02a, `make place-part` (run P2) |
| Top cells | about 16,000 (ceiling 32,000) | 13,191 placed | 179b02a, `make place-top` (run C2) |
| Placed setup slack, slow corner, partition | within 50 ps of 1.0 ns | +8.9 ps | 179b02a, run P2 |
| Placed setup slack, slow corner, top | within 50 ps of 1.0 ns | +80.9 ps | 179b02a, run C2 |
| Scan chains | at most 700 flops, within 10% | 64 x 678, 2 x 681, 4 x 682 | 75f060a, `make check-scan-cluster` |
| Mutants and coverage | sign-off bars | pass at both levels | c70e3e5, runs F1 and F2 |
| Setup and hold in every mode, SS and FF | met | not yet signed off | |
| SLVT share | at most 25% | 0% (placed) | 75f060a, `make check-targets` |
| Skew | at most 100 ps | not yet measured flat | |
| Hold buffers | under 10% of cell area | 2.38% (routed partition) | 75f060a, `make check-targets` |
| Static IR drop | at most 3% at 1.25 times the load | not yet run | |

## Building

Every result rebuilds from a clean checkout with the installed tools. `make place-part` and
`make place-top` build the partition and the cluster through placement, `make backend-part`
takes the partition to GDS and its views, and `make checks` runs the project's own checks.
The tools that run each step, and their versions, are listed in tools/README.rst.

The sign-off command `signoff` is a tool that the project needs. Its configurations are
signoff/ftnd_part.toml and signoff/ftnd_cluster.toml, which include the locked limits of the
specification. Only SIGNOFF PASS counts as signed off, and items that do not pass yet are
listed in signoff/pending.

## Testing

The checks of every landing run with `make ci` (the CI entry `.ci/run` calls it): the model's
tests, the vectors against a fresh model run, the benches with coverage and mutants at both
levels, the partition and the cluster through placement with their constraint, macro, supply,
floorplan and scan checks, the equivalence proof of the placed partition against its RTL, and
the early sign-off of both levels.

## Open items

- The cluster's clock trees, routing and GDS, and whole sign-off runs of both levels in every
  mode.
- Flat timing across both levels, skew measured flat, and the static IR drop of both levels
  added at 1.25 times the larger of the functional and shift loads.
