# Query latency engine

The query latency engine measures PostgreSQL statement latency on the four 100 GbE mirror ports of an
application performance probe. Each port feeds a lane partition (`qle_lane`, placed four times) that
frames the v3 protocol, pairs every request with its completion, fingerprints the statement text with
CRC-32C and bins the latency on a log2 scale. A crossbar in the top (`qle_top`) carries the completions
to the statistics partition (`qle_stats`), which keeps a 16-bin histogram for 256 statements in eight
banks. Slow statements leave a record on a 128-bit stream, and software reads everything through an
AXI4-Lite slave. The design is on ASAP7 at 1.41 GHz (709 ps), with 64 SRAM macros.

![Top level, routed](runs/qle_top_routed.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the
integration notes in `doc/integration.rst` and the design review in `doc/design_review.rst`.

## Status

Not signed off. Every level is synthesized, placed, clock-tree built, routed and finished to GDS, and
each level has had whole `signoff run`s in both modes (`func` and `shift`). The statistics partition
is signed off (`SIGNOFF PASS`). The figures below name the commit and run that made each.

RTL freeze: commit 1a46554. One change followed, in 6bf24d1 (the lane sweep's per-set registers
declared as packed arrays), because sign-off's RTL reader took the unpacked arrays, written on two
gated clocks, for one memory and could not run its rtl check.

Outlines, fixed with the freeze (commit 9fbf867 for the lane, the top derived from the partitions):

| Level | Die (um) | Die area (um2) | Core (um) |
| --- | --- | --- | --- |
| `qle_lane` | 204.12 x 131.76 | 26,895 | 199.80 x 127.44 |
| `qle_stats` | 54.27 x 419.04 | 22,741 | 49.95 x 414.72 |
| `qle_top` | 303.12 x 546.48 | 165,649 | 300.96 x 544.32 |

The final revision's literal normalization is in `eco/final.patch`. `make eco-final` applies it to a
copy and synthesizes the lane (+7.0% cells, +4.7% cell area at 709 ps), and `make eco-check` runs its
unit testbench. The lane outline was set from that growth, so the final revision should land near
65% after routing.

Closed:
- statistics partition: `SIGNOFF PASS qle_stats` (27 checks) in its whole run at 1196f72 on the
  layout that the flow of 3c49d98 makes, recorded in `runs/signoff.csv`;
- lane: the whole run on the layout of 3c49d98 (high layout effort) passed every layout, timing and
  logic check (setup +11.5 ps, hold +11.8 ps, IR 0.65%, equiv, rtl, LVS, DRC, gate simulation, crossings)
  and control mutants (14 of 20), and is recorded in `runs/signoff.csv`;
- every level routed with no router violation, GDS written and merged at the top (four lanes and the
  statistics partition as hardened blocks, M7 over the partitions, M8 and M9 mesh fed from bumps);
- top (whole run of 74c94e6): placement, grid, routing, electrical, clocks, constraints, power, IR,
  bench, coverage, gate simulation and mutants (24 caught and 2 hung of 30, control 17 and 2 hung of 20);
- the project's own checks: equivalence of the synthesized and final netlists of the partitions and of
  the synthesized top, scan shift through every chain of every final level and the assembled top,
  four-state reset, skew and insertion delay across levels, SLVT share and utilization of every
  final layout;
- the scan reorder after the clock tree had rewired three functional inverters in the lane; the final
  netlist's equivalence check and gate simulation caught it and 0367fc5 fixed it.

Open (each in `signoff/pending`, with its figure):
- lane mutants: 23 of 30 (77%) in the whole run of 3c49d98, against 85%;
- top, on its layout of 74c94e6 with the lane of 6bf24d1, to be rebuilt on the present lane: setup
  -25.4 ps on a scan hop between partitions and -3.6 ps of hold on one ingress pin (slack); eight
  partition scan_in pins joined at layout differ from the synthesized netlist (equiv, rtl); 160 paths
  from the lanes' constant reserved record bits read as asynchronous (crossings); LVS reads the lane
  as not drawn as in its library; the partitions' runs must pass on their present GDS (levels); flat
  timing across the levels (own check) still reads the old lane;
- the lane's completion slot buffers can drop a completion (counted) when a slot gets no acknowledge
  for several cycles, where the specification expects none to be dropped; a fix needs about 12
  entries a slot (about 4% of the lane) and was not made before the freeze;
- DRC of the top's merged GDS had not finished in its whole run (80 minutes and more), so it is not
  judged; the partitions' DRC passed in their own runs.

## Targets and measured results

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| lane rate, `lane_bytes_per_ns` | at least 22.56 | 22.57 | bench `workload`, RTL and gate level |
| ingress to counter, `update_latency_cycles` | at most 18 | 17 | bench `workload` |
| core clock, setup | 709 ps, slack 0 | lane +11.5 ps (3c49d98); statistics +29.3 ps; top -25.4 ps (74c94e6) | whole sign-off runs |
| hold | 0 ps | lane +11.8 ps, statistics +8.2 ps, top -3.6 ps (74c94e6) | whole sign-off runs |
| SLVT share | at most 28% | lane 26.9%, statistics 12.8%, top 26.3% (final layouts) | `make own-signoff` |
| utilization | lane base about 61% (66% final), statistics 66% | lane 62.7% (3c49d98); statistics 66.5% | `make own-signoff` |
| static IR drop | 0.8% partition, 2.2% top | lane 0.65%, statistics 0.50%, top 0.40% | whole sign-off runs |
| clock skew across levels | | 57 ps slow, 63 ps fast over 52,000 flops | `make own-signoff` (clock-tree) |
| channels between partitions | at most 10 um | 5.04 um | top floorplan |
| mutants | 85% of 30, 70% of 20 control | statistics 93% / 90% (whole run, bench 45ebce7), top pass (74c94e6), lane 77% / 70% (3c49d98) | `signoff` mutants |
| coverage | 90% lines and branches | 99.0% / 98.4% (lane), 100% / 100% (statistics) | whole sign-off runs |
| cells (synthesized) | 50,000 / 68,000 / 20,000 planned | 64,296 / 41,317 / 9,843 | `build/flow/cells.txt` |

Power, IR and timing that touch the SRAM macros rest on their typical-only views and are estimates.

## Use

| Command | What it does |
| --- | --- |
| `make ci` (`.ci/run`) | the test command: model self-test, lock, design and bench, mutants and coverage at every level, then `make ci-flow` |
| `make ci-flow` | the flow through detailed routing at every level, early sign-off of each placed level, routing and slack of each routed level, the project's own checks and own sign-off checks |
| `make signoff` | a whole sign-off run of every level, one at a time, then the own sign-off checks |
| `make bench` | every bench run on the RTL |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make layout` | the partitions to GDS side by side, their views, then the top to GDS |
| `make project-checks` | equivalence, four-state reset and scan shift checks |
| `make eco-final`, `make eco-check` | the final revision's patch on a copy: synthesis and growth, and its unit testbench |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Yosys and Verilator, Python 3.11, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and the step each runs.
Open items stand in `signoff/pending`. Run records are in `runs/`.
