# Query latency engine

The query latency engine measures PostgreSQL statement latency on the four 100 GbE mirror ports of an
application performance probe. Each port feeds a lane partition (`qle_lane`, placed four times) that
frames the v3 protocol, pairs every request with its completion, fingerprints the statement text with
CRC-32C and bins the latency on a log2 scale. A crossbar in the top (`qle_top`) carries the completions
to the statistics partition (`qle_stats`), which keeps a 16-bin histogram for 256 statements in eight
banks. Slow statements leave a record on a 128-bit stream, and software reads everything through an
AXI4-Lite slave. The design is on ASAP7 at 1.41 GHz (709 ps), with 64 SRAM macros.

![Top level at placement](runs/qle_top_placed.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the
integration notes in `doc/integration.rst` and the design review in `doc/design_review.rst`.

## Status

Not signed off. The RTL of all three levels, the specification, the reference model with its
Murphi models, the testbench and the flow through placement (partitions also through routing) are in.
The figures below come from commit 52d2092 and the runs named in each row.

Closed:
- every level synthesized at full size (`SLOTS` = 4) and placed on its designed floorplan; the top is
  placed with the four lanes and the statistics partition as hardened blocks;
- all twelve bench runs pass on the RTL (`signoff run --only lock,design,bench`), with the throughput
  and latency goals met; coverage passes;
- early sign-off (lock, placement, sdc, constrained, exceptions) passes on every placed level;
- the statistics partition routed with no router violation and met setup and hold after routing.

Open (each in `signoff/pending`):
- the lane misses setup by about 260 to 280 ps at the slow corner, from logic depth in its T3, R5
  and context-history cones, against the goal of -35 ps at placement;
- mutants: 60% of 30 caught at the top against 85%;
- the `timestamps` run fails from a random start state (the sweep does not reach a statement
  pending past a whole range in time), so gate simulation from random states will fail;
- the lane's completion slot buffers can drop a completion (counted) when a slot gets no
  acknowledge for several cycles, where the specification expects none to be dropped;
- the placed lane netlist is reported unequal to its RTL by the equivalence checker, although it
  proves equal to its synthesized netlist, which proves equal to the RTL;
- the top has no clock tree, routing or GDS yet; the final revision's literal normalization is not
  written; no whole sign-off run has passed at any level.

## Targets and measured results

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| lane rate, `lane_bytes_per_ns` | at least 22.56 | 22.57 | bench `workload`, RTL |
| ingress to counter, `update_latency_cycles` | at most 18 | 16 | bench `workload`, RTL |
| core clock | 709 ps | lane -279 ps (routed), statistics +22.9 ps (routed), top +16.8 ps (placed) | flow runs, `runs/` |
| hold | 0 ps | lane +2.8 ps, statistics +10.6 ps (routed, fast) | flow runs |
| SLVT share | at most 28% | lane 23.1%, statistics 5.4%, top 24.7% (placed) | placement |
| utilization | lane about 61% (66% final), statistics 66% | lane 62.1%, statistics 64.5% (placed) | placement |
| cells (synthesized) | 50,000 / 68,000 / 20,000 planned | 47,909 / 41,317 / 9,860 | `runs/first_synthesis.rst` and later syntheses |
| static IR drop | 0.8% partition, 2.2% top | lane 0.68%, statistics 0.78%, top 1.57% (estimate) | sign-off of the partitions; top estimate |
| channels between partitions | at most 10 um | 5.04 um | top floorplan |
| mutants | 85% of 30, 70% of 20 control | top 60% / control passed | `signoff --only mutants` |
| coverage | 90% lines and branches | passed | `signoff --only coverage` |

IR, power and timing figures rest on typical-only SRAM views and are estimates.

## Use

| Command | What it does |
| --- | --- |
| `make ci` (`.ci/run`) | the test command: reference model self-test, and lock, design and bench at every level |
| `make ci-flow` | the flow through placement at every level, early sign-off of each placed level, the project's own checks; not yet in CI, because it has not been seen to pass in one sequence from a clean checkout |
| `make bench` | every bench run on the RTL |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make layout` | synthesis and placement of the partitions, their views, then the top |
| `make project-checks` | equivalence, four-state reset and scan shift checks |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Yosys and Verilator, Python 3.11, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and the step each runs.
Open items stand in `signoff/pending`. Run records are in `runs/`.
