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

Both revisions are signed off at every level: `SIGNOFF PASS` in whole runs of `qle_lane`, `qle_stats`
and `qle_top`, one at a time, for the base (layouts that the flow builds at b7ca83f, unchanged at
162f33d) and for the final revision (literal normalization; layouts that the flow builds at 162f33d).
The final lane now goes through a closure ECO after routing (`flow/closure_eco.tcl`, 162f33d), timed
one corner a session in the open timer as sign-off times, which mended the final lane's last two
misses (`runs/closure_eco.rst`). The project's own flat timing still misses setup at SS by 2.2 ps
(base) and 0.5 ps (final), and the final lane's utilization is under its band (see Open). The layouts
of a757a1b and e5ee961, on which both revisions were signed off before, are superseded, because the
changes below to the lane's flow and constraints draw every lane anew:

- the threshold recovery after routing (`flow/vt_recovery.tcl`) took the clock tree's SLVT buffers
  first, since they carry no data slack, and so moved every register below them; it now leaves cells
  that drive clock nets alone and judges on a fresh extraction (7679dbb). On a narrowed final lane its
  first batch had turned +0.7 ps into -18.1 ps; on the final lane of a757a1b it had cost 3.5 ps (+9.3
  to +5.8 ps in its session), which was put down to working parasitics before;
- the lane takes 373 ps, not 413, on the completion and record acknowledges, which the top delivered
  66 ps or more ahead of the link budget in the flat view (8949052, specification section Port budgets
  of the partitions);
- the lane's routed repair takes its further rounds (5950624), and `ing_valid`'s hold buffers at
  `ing_ready` may go to SLVT down to the routed hold margin (`flow/port_window.tcl`, f328020);
- a later revision's partitions take the base's insertion delay on the routed database
  (`flow/insertion_eco.tcl`, b7ca83f), because the frozen top's clock branches were balanced to the
  base's: without it the final lane's tree came out 46.6 ps shorter at SS and the final top read
  -45.2 ps (`runs/final_insertion.rst`);
- a closure ECO after routing (`flow/closure_eco.tcl`, `flow/closure_apply.tcl`, 162f33d) times the
  routed DEF of each partition in OpenROAD, one corner a session, with the kit's via resistances and
  the sign-off constraints, which reproduced sign-off's -2.84 ps to the hundredth where the layout
  tool's timer read +1.9 ps. At SS it sizes up a clock buffer that makes a branch of the tree late and
  moves the LVT cells of paths under 8 ps of setup to SLVT; at FF it takes back each change that leaves
  hold under 6 ps. On the final lane it took one clock buffer from BUFx3 to BUFx8 (latest register
  +42.0 to +32.7 ps from the mean) and 77 cells to SLVT; on the base lane and the statistics partition
  it found nothing to change, and their DEF and GDS stayed byte-identical to those signed off;
- every GDS that sign-off reads is written without time stamps (`scripts/gds_stamp.py`, 21bea8a), so
  a level rebuilt from the same database gives the same bytes: the base lane and statistics partition,
  built three times from unchanged inputs, gave identical DEF and GDS each time.

The lane outline was tried smaller for the final revision's 66% utilization in three ways; each missed
timing in the final revision, so the outline of RTL freeze stays and the 66% is open
(`runs/qle_lane_outline.rst`).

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
and `make eco-check` runs its unit testbench. The routed final lane measures 63.8% (below).

### Final revision

`make final-layout` runs the same flow on the patched copy in `build/final`. The lane is laid out again
inside its frozen outline, pins and macros, and after detailed routing takes the base lane's insertion
delay (`flow/insertion_eco.tcl`: two buffers before its tree's root, 216.7 ps against the base's 218.5
ps at SS), then the closure ECO. The statistics partition, whose RTL does not change, comes out with a DEF and GDS
byte-identical to the base's. The top is not laid out again: the base's routed top goes through the
routed ECO with the final lanes' views, which adds and resizes cells and keeps the frozen top's clock
branches and cells in place. Each final configuration has a `[frozen]` section against the base's
routed DEF, and `make frozen-checks` holds die and macro placement of every level to the base. The
bench passes all twelve runs on the final revision (`make bench-final`), with every expected
fingerprint normalized as the specification's Revisions section says and a final variant of every case.

Whole sign-off runs of the final revision (`-D rev=final`, one at a time; lane and top on the layouts
of 162f33d, the statistics partition on those of b7ca83f, which 162f33d rebuilds byte for byte):

| Level | Final layout | Sign-off |
| --- | --- | --- |
| `qle_lane` | 67,090 synthesized cells, 10,317 um2 of cells, utilization 63.8%, SLVT 21.7% | `SIGNOFF PASS qle_lane-final` (28 checks, 30 minutes): setup +1.0 ps, hold +7.4 ps, port-register skew 28.8 ps (35.45 allowed), IR 0.66%, power 111.1 mW, mutants 29 of 30 and 16 of 20, coverage 99.78% of lines and 99.30% of branches |
| `qle_stats` | the base's layout, DEF and GDS identical | `SIGNOFF PASS qle_stats-final` (27 checks, 16 minutes): setup +29.3 ps, hold +8.2 ps, power 160.3 mW |
| `qle_top` | base top through the routed ECO | `SIGNOFF PASS qle_top-final` (30 checks, 35 minutes): setup +3.7 ps, hold +7.5 ps, IR 1.57% VDD and 1.49% VSS, power 606.3 mW, DRC, LVS, equivalence, mutants 26 of 30 and 19 of 20, coverage 99.81% and 99.29%, levels (both final partitions' runs pass); frozen ports, logic, placement, clock tree, pins, pin order and outline with 0 changes; 317,851 cells in all levels |

The project's own checks on the final layouts (`make final-own-signoff`, layouts of 162f33d): SLVT
share (lane 21.7%, statistics 12.8%, top 26.2%), the statistics partition's utilization (66.5%), the
top's drop (0.96% on VSS) and the clock-tree bound (every flop within 32.8 ps of its clock's mean at SS
and 33.9 ps at FF, 35.5 ps allowed; 41.7 ps before the closure ECO) pass, and so does flat timing in
shift mode and at FF (hold +8.2 ps). Two miss and stand in `signoff/pending`: flat setup at SS by 0.5
ps at two endpoints (lane 3's ingress slot register from `ing3_data[121]`, -0.47 ps, and `scan_out[7]`,
-0.32 ps), and the final lane's utilization (63.8%, band 64 to 68%). `make frozen-checks` passes at
every level.

Closed (whole runs of the base on the layouts of b7ca83f, one at a time, with the bench that plays
both revisions):
- lane: `SIGNOFF PASS qle_lane-base` (27 checks, 21 minutes): setup +13.1 ps, hold +8.4 ps, IR 0.65%,
  power 110.6 mW, 63,402 synthesized cells, mutants 29 of 30 and 16 of 20 control, coverage 99.75% of
  lines and 99.39% of branches; see `runs/qle_lane_signoff.rst` for the lane's earlier runs;
- statistics partition: `SIGNOFF PASS qle_stats-base` (27 checks, 17 minutes), DEF unchanged since
  3c49d98: setup +29.3 ps, hold +8.2 ps, IR 0.50%, power 160.3 mW, mutants 28 of 30 and 18 of 20,
  coverage 100%;
- top: `SIGNOFF PASS qle_top-base` (29 checks, 35 minutes): setup +4.2 ps, hold +9.4 ps, both with
  the chip's 25 ps alignment of `axi_clk` to `clk` timed between the clocks, IR 1.56% on VDD and 1.48%
  on VSS, power 604.0 mW, DRC, LVS, equivalence, mutants 26 of 30 and 19 of 20, coverage 99.79% and
  99.37%, and levels (both partitions' runs pass on the GDS that the top holds); 303,359 cells in all
  levels; see `runs/qle_top_signoff.rst` for the top's earlier runs;
- the project's own checks on the base layouts of b7ca83f (`make own-signoff` and `make
  project-checks`): every flop of a clock within 5% of the period of the mean arrival, utilization
  (lane 62.6%, statistics 66.5%), SLVT share (lane 27.0%, statistics 12.8%, top 26.4%), the top's
  static drop with spread partition power (0.96% on VSS), equivalence of the synthesized and final
  netlists of every level, scan shift through every chain of every final level and the assembled top
  (8 chains each), and the four-state reset simulation; flat timing passes in shift mode and at FF
  in functional mode, and misses at SS (below); each of these checks is seen to fail on a fault input
  (`make check-faults`, `make own-signoff-faults`);
- hand-off views of every level (`make handoff`): database, DEF, GDS, netlist, SPEF, SDC of each mode,
  LEF, Liberty at three corners and pin files;
- every level is built from the committed files alone, each level's flow at a fixed thread count, and
  a level rebuilt from unchanged inputs gives byte-identical DEF and GDS (base lane and statistics
  partition, three builds each). A clean clone of 2d86381, with the closure ECO in the flow, ran
  `.ci/run` to exit 0 with an empty HOME in 38 minutes (beside another job; a2c4054 took 30 alone) and
  built the base's DEF and GDS of all three levels byte-identical to those signed off above; the final
  revision's layouts were not compared there.

Open:
- on the final layouts the project's flat timing misses setup at SS by 0.5 ps at two endpoints
  (`signoff/pending`): lane 3's ingress slot register from `ing3_data[121]`, which the lane alone times
  at +73.6 ps behind seven hold buffers and the top by the lanes' views at +3.7 ps, and `scan_out[7]`;
  the flat view counts the top's port budgets from the mean clock arrival at every register of all
  levels (see the base's miss below);
- the final lane's utilization, 63.8% on the outline of RTL freeze, is under the 66% that the
  requirements fix that outline for, and under the check's band of 64 to 68% (`signoff/pending`). Three
  smaller outlines reached 66.3 to 66.9% and each missed in the final revision, limited by the paths
  from `ing_valid` and by the routed repair's reading of the ports' hold at FF in a two-corner session
  (`runs/qle_lane_outline.rst`);
- flat timing across the levels misses at SS in functional mode on the base layouts: `scan_out[7]` by
  2.2 ps (`signoff/pending`). The project's flat timing counts the top's port budgets from the mean
  clock arrival at every register, and sign-off at the top from its own registers, which passes; the
  flow holds only `rec_valid` and `rec_data` to the stricter reading (`RECORD_OUTPUT_MARGIN`). The same
  margin on the scan outputs mended both revisions' flat readings (+2.1 and +1.5 ps), but the rebuilt
  top moved the register that its port budgets count from, and the frozen final top then missed
  sign-off by 2.44 ps at `ing0_valid`; the margin was taken back (`runs/flat_port_margin.rst`);
- the router's own extraction reads the top's long wires lighter than sign-off's extraction does, so the
  flow repairs hold from `axi_clk` into `clk` with 12 ps more than the constraints ask
  (`CROSSING_HOLD_MARGIN`; `runs/qle_top_extraction.rst`). The partitions agree within 1 ps;
- the routed repair times both corners in one session, where the fast corner's clock arrivals read some
  10 ps later than in a session of that corner alone, so it reads the ports' hold at FF too well (-3.9
  ps in the routed timing against +1.3 to +3.1 ps in the repair on the lowered lane outline); the
  closure ECO after it times one corner a session in the open timer, as sign-off does, and mends what
  remains under its margins by threshold swaps and clock buffer sizing only;
- surviving mutants (`runs/mutant_survivors.rst`): of the final top's run, the framer's header-complete
  term (control) now has a test that catches it and the ring's sweep-cancel compare one that catches
  the whole compare but not the one netlist compare drawn (open); the normalizer's untyped-start term,
  the statistics link's busy term and a context register file's inverted write clock were traced as
  not visible to any legal stimulus. The two tests are on the branch `bench-survivors`, not on main,
  because a bench change needs whole runs of every level in both revisions again;
- the lane's completion slot buffers can drop a completion (counted) when a slot gets no acknowledge
  for several cycles; a fix needs about 12 entries a slot (about 4% of the lane) and was not made
  before the freeze;
- the lanes' ingress window has to be measured again on each new top (`make ingress-window`,
  `make final-ingress-window`); `ing_valid` arrives inside the lane's 360 ps bound with 14.1 ps to
  spare at SS and 40.3 ps after the -50 ps bound at FF on the base layouts of b7ca83f, and with 5.5 ps
  and 37.3 ps on the final layouts of 162f33d (`runs/ingress_window.rst`);
- the partitions' timing views carry no clock-gating check from an input pin, so the top's flow cannot
  see the setup of a lane's slot clock gates from `ing_valid`; the lane's own window on that pin covers
  it, and only flat timing shows it at the top. The routed ECO keeps the `ing_valid` nets free of new
  buffers.

## Targets and measured results

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| lane rate, `lane_bytes_per_ns` | at least 22.56 | 22.57 | bench `workload`, RTL and gate level |
| ingress to counter, `update_latency_cycles` | at most 18 | 17 | bench `workload` |
| core clock, setup | 709 ps, slack 0 | base (layouts of b7ca83f): lane +13.1 ps, statistics +29.3 ps, top +4.2 ps, flat -2.2 ps at `scan_out[7]` (listed); final (layouts of 162f33d): lane +1.0 ps, statistics +29.3 ps, top +3.7 ps, flat -0.5 ps (listed) | whole sign-off runs; `make own-signoff`, `make final-own-signoff` |
| hold | 0 ps | base: lane +8.4 ps, statistics +8.2 ps, top +9.4 ps, flat +8.2 ps (layouts of b7ca83f); final: lane +7.4 ps, top +7.5 ps, flat +8.2 ps (layouts of 162f33d) | whole sign-off runs; `make own-signoff`, `make final-own-signoff` |
| SLVT share | at most 28% | lane 27.0%, statistics 12.8%, top 26.4% (base, layouts of b7ca83f); final lane 21.7%, final top 26.2% (layouts of 162f33d) | `make own-signoff`, `make final-own-signoff` |
| utilization | lane base about 61% (66% final), statistics 66% | lane 62.6%, statistics 66.5% (base, layouts of b7ca83f); final lane 63.8%, under the 66% (listed; layouts of 162f33d) | `make own-signoff`, `make final-own-signoff` |
| static IR drop | 0.8% partition, 2.2% top | lane 0.65%, statistics 0.50%, top 1.56% VDD and 1.48% VSS (base); final lane 0.66%, final top 1.57% VDD and 1.49% VSS (layouts of 162f33d); top with spread partition power 0.96% VSS (both) | whole sign-off runs; `make own-signoff` |
| clock skew across levels | every flop within 5% of the period (35.5 ps) of its clock's mean | base: 50.4 ps at SS and 65.0 ps at FF over 52,162 flops, at most 35.3 ps from the mean (at FF); final (layouts of 162f33d): 52.8 ps at SS and 64.4 ps at FF over 52,626 flops, at most 33.9 ps from the mean (at FF); the final lane alone has its port registers within 28.8 ps of its mean at SS | `make own-signoff` (clock-tree), whole sign-off runs |
| channels between partitions | at most 10 um | 5.04 um | top floorplan |
| mutants | 85% of 30, 70% of 20 control | lane 97% / 80%, statistics 93% / 90%, top 87% / 95% (base, layouts of b7ca83f; final, layouts of 162f33d) | whole sign-off runs |
| bench run time | twelve runs under 40 s in all | 29.5 s (lane), 29.7 s (statistics), 31.9 s (top) in sign-off's own build in the base runs, 31.1 s (statistics) in the final run of b7ca83f, 33.3 s (lane) and 34.7 s (top) in the final runs of 162f33d (sums of the runs' wall times) | whole sign-off runs |
| coverage | 90% lines and branches | 99.7% / 99.4% (lane), 100% / 100% (statistics), 99.8% / 99.4% (top) (base); final lane 99.8% / 99.3%, final top 99.8% / 99.3% (layouts of 162f33d) | whole sign-off runs |
| cells (synthesized) | 50,000 / 68,000 / 20,000 planned; corrected to about 64,000 / 41,000 / 10,000 (`runs/first_synthesis.rst`) | 63,402 / 41,317 / 9,879 (base); final lane 67,090; 303,359 in all levels of the base, 317,851 of the final (sign-off's all_levels_cells) | whole sign-off runs |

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
Sign-off items that fail stand in `signoff/pending`, and so do the project's own checks that miss, by
key: it lists the final lane's utilization and the flat timing at SS of both revisions. A row of our own
names the items that it covers with their figures, then the reason, for example
`flat-timing-func  setup:SS:scan_out[7]=-2.2ps  reason`. `scripts/run_check.sh` holds a check open only
while every item that it fails on is in the row at that figure or better, and fails it on anything else,
a pass under a row included. The open weaknesses are listed under Status. Run records are in `runs/`.
