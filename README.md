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

Signed off at every level of both revisions: `SIGNOFF PASS` in whole runs of `qle_lane`, `qle_stats`
and `qle_top` (base) and of `qle_lane-final`, `qle_stats-final` and `qle_top-final` (final revision,
literal normalization), one at a time, on the layouts that the flow builds: the base's and the final
partitions' of commit a757a1b, and the final top of e5ee961, whose routed ECO keeps the frozen top's
clock branches and cells in place. The project's own checks pass on the layouts of both revisions,
flat timing across the levels included. Figures below name the commit and run that made each.

These layouts are new: the lanes now hold the window in which the top delivers `ing_valid` (measured
with `make ingress-window`, specification section Port budgets of the partitions), which closed the
final revision's flat misses of -6.5 ps setup and -5.0 ps hold, and the lanes' routed repair and the
top's record outputs got setup margins (`runs/ingress_window.rst`). The layouts signed off before (at
060be8a and eea3201) are superseded.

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
and `make eco-check` runs its unit testbench. The routed final lane measures 64.4% (below).

### Final revision

`make final-layout` runs the same flow on the patched copy in `build/final`. The lane is laid out again
inside its frozen outline, pins and macros. The statistics partition, whose RTL does not change, comes
out with a DEF byte-identical to the base's. The top is not laid out again: the base's routed top goes
through the routed ECO with the final lanes' views, which adds and resizes cells and keeps the frozen top's clock
branches and cells in place (e5ee961). Each final configuration has a `[frozen]` section against the base's routed DEF, and
`make frozen-checks` holds die and macro placement of every level to the base. The bench passes all
twelve runs on the final revision (`make bench-final`, 14.3 s), with every expected fingerprint
normalized as the specification's Revisions section says and a final variant of every case.

Whole sign-off runs of the final revision (`-D rev=final`, partitions of a757a1b, top of e5ee961, one at a
time):

| Level | Final layout | Sign-off |
| --- | --- | --- |
| `qle_lane` | 75,959 cells, utilization 64.4% (base 62.0%), SLVT 26.9% | `SIGNOFF PASS qle_lane-final` (28 checks, 21 minutes): setup +6.1 ps, hold +4.6 ps, IR 0.65%, power 111.3 mW, mutants 29 of 30 and 16 of 20, coverage 99.78% and 99.30%; frozen ports, pins, pin order and outline |
| `qle_stats` | the base's layout, DEF identical | `SIGNOFF PASS qle_stats-final` (27 checks, 18 minutes): setup +29.3 ps, hold +8.2 ps, IR 0.50%, power 160.3 mW, mutants 28 of 30 and 18 of 20, coverage 100% |
| `qle_top` | base top through the routed ECO: 1,226 cells added, 0 resized, 0 moved, 0 removed | `SIGNOFF PASS qle_top-final` (30 checks, 35 minutes): setup +4.9 ps, hold +14.8 ps, IR 1.57% VDD and 1.49% VSS, power 607.1 mW, DRC on 341 of 1,705 windows, mutants 26 of 30 and 19 of 20, coverage 99.81% and 99.29%, levels; frozen ports, logic, placement, clock tree, pins, pin order and outline; 319,375 cells in all levels |

The project's own checks on the final layouts (`make final-own-signoff`, top of e5ee961) pass: flat
timing across the levels (setup +1.3 ps at SS, hold +8.2 ps at FF, both modes), utilization, SLVT
share (lane 26.9%, top 25.6%), the clock-tree bound (25.7 ps from the mean at most at FF, 35.5 ps
allowed) and the top's drop (0.96%); `make frozen-checks` passes at every level. `ing_valid` reaches
every lane inside the window that the lane's constraints now take; on lane 0 the final layouts meet its
360 ps bound with 0.2 ps to spare, and flat timing had 9.8 ps there (`runs/ingress_window.rst`).
Hand-off views of the final revision come from `make final-handoff`. The final lane's 64.4% is under
the 66% aim of the outline, which the plan derived from a growth of about 8% from base to final; the
patch grows the routed lane's standard-cell area by about 4% (3.9% on the layouts of 827494b, as the
utilization check counts it), so the outline lies between the plan's base (about 61%) and final (66%)
figures.

Closed (whole runs of the base on the layouts of a757a1b, one at a time, with the bench that plays
both revisions):
- lane: `SIGNOFF PASS qle_lane-base` (27 checks, 19 minutes): setup +20.2 ps, hold +7.1 ps, IR 0.62%,
  power 110.7 mW, mutants 29 of 30 and 16 of 20 control, coverage 99.75% of lines and 99.39% of
  branches; see `runs/qle_lane_signoff.rst` for the lane's earlier runs;
- statistics partition: `SIGNOFF PASS qle_stats-base` (27 checks, 16 minutes), DEF unchanged since
  3c49d98 (its GDS, written again, differs only in its time stamps): setup +29.3 ps, hold +8.2 ps, IR
  0.50%, power 160.3 mW, mutants 28 of 30 and 18 of 20, coverage 100%;
- top: `SIGNOFF PASS qle_top-base` (29 checks, 31 minutes): setup +18.4 ps, hold +13.4 ps, both
  with the chip's 25 ps alignment of `axi_clk` to `clk` timed between the clocks, IR 1.57% on VDD and
  1.48% on VSS, power 604.9 mW, DRC on 341 of 1,705 windows, LVS, equivalence, mutants 26 of 30 and 19
  of 20, coverage 99.79% and 99.37%, and levels (both partitions' runs pass on the GDS that the top
  holds); 306,467 cells in all levels; see `runs/qle_top_signoff.rst` for the top's earlier runs. A first
  whole run of this top failed only its levels check, since the statistics partition's GDS had been
  written again after its last run;
- the bench's twelve runs took 13.3 s with `make bench`, 14.3 s with `make bench-final` and 26.8 s in
  the simulator (`make bench-simulator`), and 27.3 to 30.8 s in the sign-off command's own build (sums of
  the runs' wall times); the lane's mutants in the logic for untyped messages whose header spans beats
  are caught since the framing run cuts those headers at every byte;
- the project's own checks on the base layouts of a757a1b (`make own-signoff` and `make
  project-checks`, the checks that `make signoff` runs after the sign-off command): flat timing across
  the levels (setup +14.2 ps at SS, hold +7.7 ps at FF, both modes), every flop of a clock within 5% of
  the period of the mean arrival (`clk`: 25.5 ps at FF, 35.5 ps allowed), utilization (lane 62.0%,
  statistics 66.5%), SLVT share (lane 27.0%, statistics 12.8%, top 27.0%), the top's static drop with
  spread partition power (0.60% VDD, 0.96% VSS), equivalence of the synthesized and final netlists of
  every level, scan shift through every chain of every final level and the assembled top, and the
  four-state reset simulation; each of these checks is seen to fail on a fault input (`make
  check-faults`, `make own-signoff-faults`);
- hand-off views of every level (`make handoff`): database, DEF, GDS, netlist, SPEF, SDC of each mode,
  LEF, Liberty at three corners and pin files;
- every level is built from the committed files alone, each level's flow at a fixed thread count. On
  the layouts signed off before, a clean clone of 50f2e3d ran `.ci/run` to exit 0 with an empty HOME
  in 44 minutes beside two whole sign-off runs and built DEFs byte-identical to those signed off, and
  the CI run of 3d3eaea passed in 27 minutes (1,633 s). The layouts of a757a1b were built by `make` in
  this working copy from the committed files; a clean clone has not rebuilt them yet.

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
  so a swapped cell can cost more than it shows: on the final lane of a757a1b, setup went from +9.3 ps
  after the routed repair to +4.6 ps once extracted afresh. Every level's slack is judged afresh by
  sign-off, and the top's long scan joins now have dont_touch repeaters;
- the lane's completion slot buffers can drop a completion (counted) when a slot gets no acknowledge
  for several cycles; a fix needs about 12 entries a slot (about 4% of the lane) and was not made
  before the freeze;
- the lanes' ingress window was measured on the tops of 3d3eaea and of a757a1b; a top laid out again
  can deliver `ing_valid` elsewhere, and on the final layouts of a757a1b lane 0 met the 360 ps bound with 0.2 ps
  to spare (flat timing +9.8 ps there), so `make ingress-window` has to be run again on each new top;
- the project's flat timing counts the top's port budgets from the mean clock arrival at every
  register, and sign-off at the top from its own registers: at SS the first reference came 41.6 ps
  earlier on the top of 169a647. The flow holds `rec_valid` and `rec_data` to the stricter reading
  (`RECORD_OUTPUT_MARGIN`); the top's other ports have no such margin and pass flat timing on their
  own slack;
- the partitions' timing views carry no clock-gating check from an input pin, so the top's flow cannot
  see the setup of a lane's slot clock gates from `ing_valid`; the lane's own window on that pin covers
  it, and only flat timing shows it at the top. The routed ECO keeps the `ing_valid` nets free of new
  buffers;
- GDS files carry their write times, so a level rebuilt to the same DEF gets a GDS that differs in
  time stamps alone, and sign-off's levels check then asks for a new run of that partition (as the
  statistics partition's runs above did). The base top's GDS was written again after its run by the
  routed ECO reruns of e5ee961, from the same DEF;
- the final lane's utilization, 64.4%, is under the 66% aim of its outline;
- the final top's bench took 41.9 s in sign-off's own build in a run of a757a1b, over the 40 s aim,
  with the run's other checks beside it, and 33.0 s in the run of e5ee961 (14.3 s with `make
  bench-final`).

## Targets and measured results

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| lane rate, `lane_bytes_per_ns` | at least 22.56 | 22.57 | bench `workload`, RTL and gate level |
| ingress to counter, `update_latency_cycles` | at most 18 | 17 | bench `workload` |
| core clock, setup | 709 ps, slack 0 | base: lane +20.2 ps, statistics +29.3 ps, top +18.4 ps, flat +14.2 ps; final: lane +6.1 ps, top +4.9 ps, flat +1.3 ps (partitions of a757a1b, top of e5ee961) | whole sign-off runs; `make own-signoff`, `make final-own-signoff` |
| hold | 0 ps | base: lane +7.1 ps, statistics +8.2 ps, top +13.4 ps, flat +7.7 ps; final: lane +4.6 ps, top +14.8 ps, flat +8.2 ps (partitions of a757a1b, top of e5ee961) | whole sign-off runs; `make own-signoff`, `make final-own-signoff` |
| SLVT share | at most 28% | lane 27.0%, statistics 12.8%, top 27.0% (base); final lane 26.9%, final top 25.6% (final top of e5ee961) | `make own-signoff`, `make final-own-signoff` |
| utilization | lane base about 61% (66% final), statistics 66% | lane 62.0%, statistics 66.5% (base); final lane 64.4%, under the 66% aim (layouts of a757a1b) | `make own-signoff`, `make final-own-signoff` |
| static IR drop | 0.8% partition, 2.2% top | lane 0.62%, statistics 0.50%, top 1.57% VDD and 1.48% VSS (base); final lane 0.65%, final top 1.57% VDD and 1.49% VSS; top with spread partition power 0.60%, 0.96% (layouts of a757a1b) | whole sign-off runs; `make own-signoff` |
| clock skew across levels | every flop within 5% of the period (35.5 ps) of its clock's mean | base: 42.5 ps slow, 48.5 ps fast over 52,162 flops, at most 25.5 ps from the mean; final: 42.5 ps slow, 48.9 ps fast over 52,626 flops, at most 25.7 ps from the mean (top of e5ee961) | `make own-signoff` (clock-tree) |
| channels between partitions | at most 10 um | 5.04 um | top floorplan |
| mutants | 85% of 30, 70% of 20 control | lane 97% / 80%, statistics 93% / 90%, top 87% / 95% (base); final lane 97% / 80%, statistics 93% / 90%, top 87% / 95% (layouts of a757a1b) | whole sign-off runs |
| bench run time | twelve runs under 40 s in all | 27.8 s (lane), 30.8 s (statistics), 27.3 s (top) in sign-off's own build in the base runs, 34.0 s (lane), 36.0 s (statistics) and 33.0 s (top; 41.9 s, over the 40 s aim, in the run of a757a1b with its other checks beside it) in the final runs; 13.3 s with `make bench`, 14.3 s with `make bench-final`, 26.8 s with `make bench-simulator` | whole sign-off runs, `make bench`, `make bench-final`, `make bench-simulator` |
| coverage | 90% lines and branches | 99.7% / 99.4% (lane), 100% / 100% (statistics), 99.8% / 99.4% (top) (base); final lane 99.8% / 99.3%, statistics 100% / 100%, top 99.8% / 99.3% (layouts of a757a1b) | whole sign-off runs |
| cells (synthesized) | 50,000 / 68,000 / 20,000 planned; corrected to about 64,000 / 41,000 / 10,000 (`runs/first_synthesis.rst`) | 64,296 / 41,317 / 10,115 (base); final lane 67,474; 306,467 in all levels of the base, 319,375 of the final (sign-off's all_levels_cells) | `build/flow/cells.txt` |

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
| `make ingress-window`, `make final-ingress-window` | the slack at every endpoint that the lanes' ingress ports reach, flat and in the lane alone, and the differences that the lanes' ingress window is set from, on the base's or the final revision's layouts (a derivation, not a check) |
| `make frozen-checks`, `make fault-frozen` | die and macro placement of each final level against the base, and that check once on a turned SRAM |
| `make signoff-final` | whole sign-off runs of the final revision, one level at a time |
| `make check-faults`, `make own-signoff-faults` | each project check once on a fault input (`tests/cases/faults/`), where it must fail |
| `signoff run signoff/LEVEL.toml [-D rev=final]` | sign-off of one level; `rev` picks the revision (base by default), whose files `signoff/LEVEL.REV.toml` names |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Yosys and Verilator, Python 3.11, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and the step each runs.
Sign-off items that fail would stand in `signoff/pending`, and so would the project's own checks
that miss, by key; it holds none. The open weaknesses are listed under Status. Run records are in `runs/`.
