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

Signed off at every level of the base revision: `SIGNOFF PASS` in whole runs of `qle_lane`,
`qle_stats` and `qle_top` at commit 060be8a, on the layouts that the flow builds (unchanged since
89eee19, whose whole runs gave the same figures). The
project's own checks pass on those layouts. The final revision (literal normalization) is signed off
at every level too: `SIGNOFF PASS` in whole runs of `qle_lane-final`, `qle_stats-final` and
`qle_top-final` at commit eea3201, on layouts built on the frozen outlines, pins and macros (commit
827494b). Of the project's own checks, flat timing misses on the final layouts (see Final revision
below). Figures below name the commit and run that made each.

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
copy and synthesizes the lane (+4.6% cells, +3.3% cell area at 709 ps with the patch of 827494b; the
first patch, from which the lane outline was set for about 65% after routing, gave +7.0% and +4.7%),
and `make eco-check` runs its unit testbench. The routed final lane measures 65.1% (below).

### Final revision

`make final-layout` runs the same flow on the patched copy in `build/final`. The lane is laid out again
inside its frozen outline, pins and macros. The statistics partition, whose RTL does not change, comes
out byte-identical to the base. The top is not laid out again: the base's routed top goes through the
routed ECO with the final lanes' views, which adds hold buffers and resizes cells but moves and removes
none. Each final configuration has a `[frozen]` section against the base's routed DEF, and
`make frozen-checks` holds die and macro placement of every level to the base. The bench passes all
twelve runs on the final revision (`make bench-final`, 14.3 s), with every expected fingerprint
normalized as the specification's Revisions section says and a final variant of every case.

Whole sign-off runs of the final revision (`-D rev=final`, commit eea3201, layouts of 827494b, one at a
time):

| Level | Final layout | Sign-off |
| --- | --- | --- |
| `qle_lane` | 77,152 cells, utilization 65.1% (base 62.7%), SLVT 26.9% | `SIGNOFF PASS qle_lane-final` (28 checks, 17 minutes): setup +5.4 ps, hold +9.9 ps, IR 0.62%, power 112.3 mW, mutants 29 of 30 and 16 of 20, coverage 99.78% and 99.30%; frozen ports, pins, pin order and outline |
| `qle_stats` | the base's layout, DEF identical | `SIGNOFF PASS qle_stats-final` (27 checks, 11 minutes): setup +29.3 ps, hold +8.2 ps, IR 0.50%, power 160.3 mW, mutants 28 of 30 and 18 of 20, coverage 100% |
| `qle_top` | base top plus 87 hold buffers, 8 cells resized, none moved or removed | `SIGNOFF PASS qle_top-final` (30 checks, 24 minutes): setup +5.7 ps, hold +2.9 ps, IR 1.59%, power 611.0 mW, DRC on 341 of 1,705 windows, mutants 26 of 30 and 19 of 20, coverage 99.81% and 99.29%, levels; frozen ports, logic, placement, clock tree, pins, pin order and outline; 318,160 cells in all levels |

The project's own checks on the final layouts (`make final-own-signoff`) pass utilization, SLVT share
(top 26.9%), the clock-tree bound (29.8 ps from the mean at most) and the top's drop (0.96%), and flat
timing misses: -6.5 ps of setup at SS into lane 3's ingress slot clock gates and -5.0 ps of hold at FF
into the ingress counters of lanes 2 and 3, all from `ing_valid`. Between the top's port budget and
its buffers, `ing_valid` reaches lanes 2 and 3 in a window that the final lanes' ingress logic, deeper
than the base's after synthesis, no longer fits on both sides; the lanes' timing views show only the
hold side. Hand-off views of the final revision come from `make final-handoff`. The final lane's 65.1%
is under the 66% aim of the outline, which the plan derived from a growth of about 8% from base to
final; the patch grows the routed lane's standard-cell area by 3.9% (10,284 to 10,690 um2, as the
utilization check counts it), so the outline lies between the plan's base (about 61%) and final (66%)
figures.

Closed (whole runs of the base at 060be8a, one at a time, with the bench that plays both revisions;
the later commits up to 50f2e3d change only documents, records and the final revision's make rules):
- lane: `SIGNOFF PASS qle_lane-base` (27 checks, 19 minutes), layout unchanged since 3c49d98: setup
  +11.5 ps, hold +11.8 ps, IR 0.65%, power 110.7 mW, mutants 29 of 30 and 16 of 20 control, coverage
  99.75% of lines and 99.39% of branches; see `runs/qle_lane_signoff.rst`;
- statistics partition: `SIGNOFF PASS qle_stats-base` (27 checks, 21 minutes), layout unchanged since
  3c49d98: setup +29.3 ps, hold +8.2 ps, IR 0.50%, power 160.3 mW, mutants 28 of 30 and 18 of 20,
  coverage 100%;
- top: `SIGNOFF PASS qle_top-base` (29 checks, 23 minutes): setup +8.1 ps, hold +9.1 ps, both with the
  chip's 25 ps alignment of `axi_clk` to `clk` timed between the clocks, IR 1.57% on VDD and 1.48% on
  VSS, power 604.5 mW, DRC on 341 of 1,705 windows, LVS, equivalence, mutants 26 of 30 and 19 of 20,
  coverage 99.79% and 99.37%, and levels (both partitions' runs pass on the GDS that the top holds); see
  `runs/qle_top_signoff.rst`;
- the bench's twelve runs took 28.4 s in the top's whole run above and 31.0 to 33.1 s in the final
  revision's three, in the sign-off command's own build (sums of the runs' wall times), 48.7 s and
  55.4 s in the lane's and the statistics partition's base runs, which had a whole CI run beside them,
  13.3 s with `make bench`, 14.3 s with `make bench-final`, and 26.8 s in the simulator
  (`make bench-simulator`); the lane's
  mutants in the logic for untyped messages whose header spans beats are caught since the framing run
  cuts those headers at every byte;
- the project's own checks on the final layouts (layouts of 89eee19, `make own-signoff` and the checks
  that `make signoff` runs after it): flat timing across the levels (setup +5.2 ps at SS, hold +8.2 ps
  at FF, both modes), every flop of a clock within 5% of the period of the mean arrival (`clk`: 30.7 ps
  at FF, 35.5 ps allowed), utilization, SLVT share, the top's static drop with spread partition power
  (0.56% VDD, 0.96% VSS), equivalence of the synthesized and final netlists of every level, scan shift
  through every chain of every final level and the assembled top, and the four-state reset simulation;
  each of these checks is seen to fail on a fault input (`make check-faults`, `make own-signoff-faults`);
- hand-off views of every level (`make handoff`): database, DEF, GDS, netlist, SPEF, SDC of each mode,
  LEF, Liberty at three corners and pin files;
- every level is built from the committed files alone, each level's flow at a fixed thread count: a
  clean clone of 50f2e3d ran `.ci/run` to exit 0 with an empty HOME in 44 minutes beside two whole
  sign-off runs (a38617f took 32 minutes beside one bench build), and built the three layouts
  byte-identical to those signed off above (same DEF checksums). The test command now also runs the
  final revision's bench through sign-off and the normalizer's unit testbench.

Open:
- the router's own extraction reads the top's long wires lighter than sign-off's extraction does, so the
  flow repairs hold from `axi_clk` into `clk` with 12 ps more than the constraints ask
  (`CROSSING_HOLD_MARGIN`). On the routed top of 89eee19 at FF, the lane-3 clock pin arrives at
  184.3 ps with the router's extraction and at 191.3 ps with sign-off's parasitics read into the same
  timing session (`runs/qle_top_extraction.rst`). Both extractions take the same rules file and via
  resistances, and the router's options for coupling reach, context depth and block obstructions
  changed nothing; the trunk's
  100 um segments carry 3 to 11% more capacitance in sign-off's parasitics, and some long top-level
  signal nets up to 21% more, while the sum over all nets is 5% lower. The partitions agree within 1 ps;
- the threshold recovery after routing (`flow/vt_recovery.tcl`) judges its swaps on the routed
  repair's working parasitics, which are exact only near the worst paths, not on a fresh extraction,
  so a swapped cell can cost more than it shows. Every level's slack is judged afresh by sign-off, and
  the top's long scan joins now have dont_touch repeaters;
- the lane's completion slot buffers can drop a completion (counted) when a slot gets no acknowledge
  for several cycles; a fix needs about 12 entries a slot (about 4% of the lane) and was not made
  before the freeze;
- the final revision misses the project's flat timing check on `ing_valid` into lanes 2 and 3 (setup
  -6.5 ps, hold -5.0 ps), which sign-off, timing the top by the lanes' views, does not see; the
  budgets of the top's ingress ports and of the lanes' `ing_*` inputs are not derived from each other,
  and the base lanes absorb the difference (`runs/final_revision.rst`). It stands in
  `signoff/pending` as `flat-timing-final`;
- the partitions' timing views carry no clock-gating check from an input pin, so the top's flow cannot
  see the setup of a lane's slot clock gates from `ing_valid`; only flat timing does. The routed ECO
  keeps the `ing_valid` nets free of new buffers for that reason.

## Targets and measured results

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| lane rate, `lane_bytes_per_ns` | at least 22.56 | 22.57 | bench `workload`, RTL and gate level |
| ingress to counter, `update_latency_cycles` | at most 18 | 17 | bench `workload` |
| core clock, setup | 709 ps, slack 0 | base: lane +11.5 ps, statistics +29.3 ps, top +8.1 ps, flat +5.2 ps (060be8a); final: lane +5.4 ps, top +5.7 ps, flat -6.5 ps, listed in `signoff/pending` (eea3201) | whole sign-off runs; `make own-signoff` |
| hold | 0 ps | base: lane +11.8 ps, statistics +8.2 ps, top +9.1 ps, flat +8.2 ps (060be8a); final: lane +9.9 ps, top +2.9 ps, flat -5.0 ps, listed (eea3201) | whole sign-off runs; `make own-signoff` |
| SLVT share | at most 28% | lane 26.9%, statistics 12.8%, top 27.0% (base layouts); final lane 26.9%, final top 26.9% (827494b) | `make own-signoff` |
| utilization | lane base about 61% (66% final), statistics 66% | lane 62.7%, statistics 66.5% (base); final lane 65.1%, under the 66% aim (827494b) | `make own-signoff` |
| static IR drop | 0.8% partition, 2.2% top | lane 0.65%, statistics 0.50%, top 1.57% VDD and 1.48% VSS; top with spread partition power 0.56%, 0.96% (89eee19) | whole sign-off runs; `make own-signoff` |
| clock skew across levels | every flop within 5% of the period (35.5 ps) of its clock's mean | 49.3 ps slow, 60.5 ps fast over 52,162 flops; at most 30.7 ps from the mean (89eee19) | `make own-signoff` (clock-tree) |
| channels between partitions | at most 10 um | 5.04 um | top floorplan |
| mutants | 85% of 30, 70% of 20 control | lane 97% / 80%, statistics 93% / 90%, top 87% / 95%, the same in both revisions (060be8a, eea3201) | whole sign-off runs |
| bench run time | twelve runs under 40 s in all | 28.4 s (base top run), 31.0 to 33.1 s (final runs) in sign-off's own build; 48.7 s and 55.4 s in the base lane and statistics runs with a CI run beside them; 13.3 s with `make bench`, 14.3 s with `make bench-final`, 26.8 s with `make bench-simulator` | whole sign-off runs, `make bench`, `make bench-final`, `make bench-simulator` |
| coverage | 90% lines and branches | 99.7% / 99.4% (lane), 100% / 100% (statistics), 99.8% / 99.4% (top) (base, 060be8a); final lane 99.8% / 99.3%, final top 99.8% / 99.3% (eea3201) | whole sign-off runs |
| cells (synthesized) | 50,000 / 68,000 / 20,000 planned; corrected to about 64,000 / 41,000 / 10,000 (`runs/first_synthesis.rst`) | 64,296 / 41,317 / 9,893 (base); final lane 67,243; 306,240 in all levels of the base, 318,160 of the final (sign-off's all_levels_cells) | `build/flow/cells.txt` |

Power, IR and timing that touch the SRAM macros rest on their typical-only views and are estimates.

## Use

| Command | What it does |
| --- | --- |
| `make ci` (`.ci/run`) | the test command: model self-test, lock, design and bench at every level, the bench in the simulator, then `make ci-flow` with the mutants and coverage of every level beside it |
| `make ci-flow` | the flow through detailed routing at every level, early sign-off of each placed level, placement, macros, supplies, routing and slack of each routed level, the project's own checks and own sign-off checks |
| `make signoff` | a whole sign-off run of every level, one at a time, then the own sign-off checks, equivalence, the four-state reset and scan shift |
| `make own-signoff` | flat timing, clock tree, utilization, SLVT share and the top's static drop on the final layouts |
| `make bench`, `make bench-simulator` | every bench run on the RTL, in Verilator and in the simulator of `tools/README.rst` |
| `make bench-final` | every bench run on the final revision's RTL in Verilator (`tb/run.sh --final`; `tools/bench.sh --final` in the simulator) |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make layout` | the partitions to GDS side by side, their views, then the top to GDS |
| `make handoff` | the hand-off views of every level in `build/handoff/base/` (database, DEF, GDS, netlist, SPEF, SDC, LEF, Liberty, pin file) |
| `make project-checks` | equivalence, four-state reset and scan shift checks |
| `make eco-final`, `make eco-check` | the final revision's patch on a copy: synthesis and growth, its design descriptions for sign-off, and its unit testbench |
| `make final-layout`, `make final-own-signoff`, `make final-handoff` | the final revision's layouts in `build/final`, the project's own sign-off checks on them, and their hand-off views in `build/handoff/final` |
| `make frozen-checks`, `make fault-frozen` | die and macro placement of each final level against the base, and that check once on a turned SRAM |
| `make signoff-final` | whole sign-off runs of the final revision, one level at a time |
| `make check-faults`, `make own-signoff-faults` | each project check once on a fault input (`tests/cases/faults/`), where it must fail |
| `signoff run signoff/LEVEL.toml [-D rev=final]` | sign-off of one level; `rev` picks the revision (base by default), whose files `signoff/LEVEL.REV.toml` names |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Yosys and Verilator, Python 3.11, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and the step each runs.
Sign-off items that fail would stand in `signoff/pending`, which holds none. It lists the project's own
checks that miss, by key: the final revision's flat timing in both modes (`final-flat-timing-func`,
`final-flat-timing-shift`). The open weaknesses are listed under Status. Run records are in `runs/`.
