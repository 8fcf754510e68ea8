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

Signed off at every level of the base revision: `SIGNOFF PASS` in whole runs of `qle_lane` and
`qle_stats` at commit 046fba8 and of `qle_top` at commit 4ee8d33, each on the layout that the flow of
its commit builds. The project's own checks pass on those layouts. The final revision (literal
normalization) exists as a patch and a synthesis trial and has no layout yet. Figures below name the
commit and run that made each.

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
- lane: `SIGNOFF PASS qle_lane` (27 checks) at 046fba8, on the layout that the flow builds at high
  effort (unchanged since 3c49d98): setup +11.5 ps, hold +11.8 ps, IR 0.65%, power 110.7 mW, mutants
  26 of 30 and 16 of 20 control; see `runs/qle_lane_signoff.rst`;
- statistics partition: `SIGNOFF PASS qle_stats` (27 checks) at 046fba8 (layout unchanged since
  3c49d98): setup +29.3 ps, hold +8.2 ps, IR 0.50%, power 160.3 mW, mutants 28 of 30 and 18 of 20;
- top: `SIGNOFF PASS qle_top` (29 checks) at 4ee8d33: setup +15.5 ps, hold +3.9 ps, IR 1.57% on VDD
  and 1.48% on VSS, power 604.6 mW, DRC on 341 of 1,705 windows, LVS, equivalence, mutants 26 of 30
  and 19 of 20, and levels (both partitions' runs pass on the GDS that the top holds); see
  `runs/qle_top_signoff.rst`. The top's drop closed once an M7 pair straddled the lanes' centre line
  and the bump columns stood over each partition's centre line (dc63307), since the sign-off analysis
  draws a partition's current along that line;
- the bench's twelve runs take 27.0 to 32.9 s in the sign-off command's own build (the three whole runs
  above, with other jobs on the machine), from 44 to 52 s, and 12.7 s with `make bench`;
- the project's own checks on the final layouts (`make own-signoff`, layouts of 4ee8d33): flat timing
  across the levels (setup +8.7 ps at SS, hold +8.2 ps at FF, both modes), clock skew and insertion
  across levels, utilization, SLVT share, the top's static drop with spread partition power (0.53% VDD,
  0.96% VSS), equivalence of the synthesized and final netlists of every level, scan shift through
  every chain of every final level and the assembled top, and the four-state reset simulation;
- hand-off views of every level (`make handoff`): database, DEF, GDS, netlist, SPEF, SDC of each mode,
  LEF, Liberty at three corners and pin files;
- every level is built from the committed files alone, each level's flow at a fixed thread count: a
  clean clone of d905a2c ran `.ci/run` to exit 0 in 58 minutes with an empty HOME, and built the three
  layouts byte-identical to those signed off above (same DEF checksums).

Open:
- hold at the top is thin (+3.9 ps at FF). Sign-off reads the AXI block's paths into the register
  links 7 to 10 ps worse than the flow's routed repair and routed timing do. A larger margin (20 ps)
  made the repair undo its rounds, and a trial with every net extracted exactly in the repair left
  sign-off's figure unchanged, so the gap does not come from the repair's extraction. On the worst path
  `clk` reaches the link register 73 ps after `axi_clk` reaches the AXI block's register at FF, which
  balancing `axi_clk` to `clk` at the links rather than at the AXI block would remove;
- the threshold recovery after routing (`flow/vt_recovery.tcl`) judges its swaps on the routed
  repair's working parasitics, which are exact only near the worst paths, not on a fresh extraction,
  so a swapped cell can cost more than it shows. Every level's slack is judged afresh by sign-off, and
  the top's long scan joins now have dont_touch repeaters;
- the lane's completion slot buffers can drop a completion (counted) when a slot gets no acknowledge
  for several cycles; a fix needs about 12 entries a slot (about 4% of the lane) and was not made
  before the freeze;
- the lane's three mutant survivors in the logic for untyped messages whose length or code spans
  beats, which the specification calls a fault while the RTL and the model follow such a message (see
  `runs/qle_lane_signoff.rst`);
- the final revision has no layout, sign-off or hand-off views yet.

## Targets and measured results

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| lane rate, `lane_bytes_per_ns` | at least 22.56 | 22.57 | bench `workload`, RTL and gate level |
| ingress to counter, `update_latency_cycles` | at most 18 | 17 | bench `workload` |
| core clock, setup | 709 ps, slack 0 | lane +11.5 ps, statistics +29.3 ps (046fba8), top +15.5 ps (4ee8d33); flat +8.7 ps (4ee8d33) | whole sign-off runs; `make own-signoff` |
| hold | 0 ps | lane +11.8 ps, statistics +8.2 ps (046fba8), top +3.9 ps (4ee8d33); flat +8.2 ps (4ee8d33) | whole sign-off runs; `make own-signoff` |
| SLVT share | at most 28% | lane 26.9%, statistics 12.8%, top 27.0% (final layouts of 4ee8d33) | `make own-signoff` |
| utilization | lane base about 61% (66% final), statistics 66% | lane 62.7% (3c49d98); statistics 66.5% | `make own-signoff` |
| static IR drop | 0.8% partition, 2.2% top | lane 0.65%, statistics 0.50% (046fba8); top 1.57% VDD, 1.48% VSS (4ee8d33); top with spread partition power 0.53%, 0.96% | whole sign-off runs; `make own-signoff` |
| clock skew across levels | | 45.0 ps slow, 56.8 ps fast over 52,162 flops (4ee8d33) | `make own-signoff` (clock-tree) |
| channels between partitions | at most 10 um | 5.04 um | top floorplan |
| mutants | 85% of 30, 70% of 20 control | lane 87% / 80%, statistics 93% / 90% (046fba8), top 87% / 95% (4ee8d33) | whole sign-off runs |
| bench run time | twelve runs under 40 s in all | 32.2 s (lane run), 32.9 s (statistics run), 27.0 s (top run) in sign-off's own build; 12.7 s with `make bench` (046fba8) | whole sign-off runs, `make bench` |
| coverage | 90% lines and branches | 99.6% / 99.0% (lane), 100% / 100% (statistics), 99.6% / 99.1% (top) (046fba8, 4ee8d33) | whole sign-off runs |
| cells (synthesized) | 50,000 / 68,000 / 20,000 planned; corrected to about 64,000 / 41,000 / 10,000 (`runs/first_synthesis.rst`) | 64,296 / 41,317 / 9,857 | `build/flow/cells.txt` |

Power, IR and timing that touch the SRAM macros rest on their typical-only views and are estimates.

## Use

| Command | What it does |
| --- | --- |
| `make ci` (`.ci/run`) | the test command: model self-test, lock, design and bench, mutants and coverage at every level, then `make ci-flow` |
| `make ci-flow` | the flow through detailed routing at every level, early sign-off of each placed level, routing and slack of each routed level, the project's own checks and own sign-off checks |
| `make signoff` | a whole sign-off run of every level, one at a time, then the own sign-off checks |
| `make own-signoff` | flat timing, clock tree, utilization, SLVT share and the top's static drop on the final layouts |
| `make bench` | every bench run on the RTL |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make layout` | the partitions to GDS side by side, their views, then the top to GDS |
| `make handoff` | the hand-off views of every level in `build/handoff/base/` (database, DEF, GDS, netlist, SPEF, SDC, LEF, Liberty, pin file) |
| `make project-checks` | equivalence, four-state reset and scan shift checks |
| `make eco-final`, `make eco-check` | the final revision's patch on a copy: synthesis and growth, and its unit testbench |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Yosys and Verilator, Python 3.11, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and the step each runs.
Sign-off items that fail would stand in `signoff/pending`, which is empty; the open weaknesses are listed
under Status. Run records are in `runs/`.
