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
and `qle_top`, one at a time, on the layouts that the flow builds at abbda52 (the base, and the final
revision with literal normalization). The project's own checks pass on both revisions, flat timing
included, and `signoff/pending` is empty. These layouts replace those of b7ca83f and 162f33d, because
two RTL mends changed the lane and the top:

- a typed frontend message of type 0x00, 0x01 or 0x02 is now a fault (lost connection), as the
  specification's section Lengths and lost connections says; before, the tracker took it as an untyped
  StartupMessage, SSLRequest or CancelRequest (db42e35). The `framing` run plays these types at every
  place in a beat and on the backend;
- `s_axi_bvalid` and `s_axi_rvalid` are 0 from the first `axi_clk` edge at which `axi_rst_n` is low;
  before, they fell at the fourth, behind the reset's synchronizer and distribution flop (e8f1ce5). The
  slave clears them from the pin itself, which is timed on `axi_clk`, and the synchronized reset keeps
  them clear until its release. A port check of the bench holds this in every run, and `reset_axi`
  sweeps a read and a write cut by the reset 0 to 5 cycles after acceptance.

Two changes of the flow and checks came with them:

- a later revision's insertion ECO (`flow/insertion_eco.tcl`) measures the partition's mean clock
  arrival with its constraints' driving cell on the clock port, as the top's tap buffer drives it,
  against the base measured the same way (`flow/insertion_measure.tcl`, abbda52). Timed with an ideal
  edge, as before, the final lane matched the base on paper and sat 18.9 ps early under the frozen top,
  which cost the final top -6.4 ps at `ing0_valid` and flat timing -12.6 ps on the record stream
  (`runs/frozen_top_ingress.rst`). The final lane now takes two buffers before its root (194.9 to 233.3
  ps at SS against the base's 234.0 ps). A first mend of 9821e1b, which held `ing_valid` to the frozen
  top's reading in the closure ECO (`constraints/qle_lane.frozen_top.sdc`), is no longer read by the
  flow; `make` at 9821e1b uses it;
- a row of `signoff/pending` names the items that it covers with their figures, and
  `scripts/run_check.sh` fails a listed check on any other failing item, a worse figure, an error of the
  check itself, or a pass while the row stands (`make fault-run-check`). Flat timing names the
  statistics partition's nine clock-gate enables from its pins (`bank_req_val[7:0]`, `reg_req_val`),
  whose checks the partition's views do not carry to the top, and fails if one is missing, untimed or
  negative (`make fault-flat-enables`).

Whole sign-off runs (`--record`, one at a time, on the layouts of abbda52):

| Level | Base | Final revision |
| --- | --- | --- |
| `qle_lane` | `SIGNOFF PASS qle_lane-base` (27 checks): setup +16.0 ps, hold +8.0 ps, IR 0.65%, power 111.1 mW, 63,884 synthesized cells, mutants 29 of 30 and 16 of 20, coverage 99.75% of lines and 99.39% of branches | `SIGNOFF PASS qle_lane-final` (28 checks, 23 minutes): setup +9.0 ps, hold +11.2 ps, port-register skew 19.7 ps (35.45 allowed), IR 0.66%, power 111.3 mW, 67,666 synthesized cells, mutants 29 of 30 and 16 of 20, coverage 99.78% and 99.30% |
| `qle_stats` | `SIGNOFF PASS qle_stats-base` (27 checks): setup +29.3 ps, hold +8.2 ps, IR 0.50%, power 160.3 mW, 41,317 cells, mutants 28 of 30 and 18 of 20, coverage 100% | `SIGNOFF PASS qle_stats-final` (27 checks, 17 minutes): the base's layout, DEF and GDS identical; setup +29.3 ps, hold +8.2 ps, power 160.3 mW |
| `qle_top` | `SIGNOFF PASS qle_top-base` (29 checks): setup +6.0 ps, hold +12.4 ps, IR 1.57%, power 606.4 mW, DRC, LVS, equivalence, mutants 26 of 30 and 19 of 20, coverage 99.79% and 99.37%, levels (both partitions' runs pass); 304,967 cells in all levels | `SIGNOFF PASS qle_top-final` (30 checks, 37 minutes): setup +6.0 ps, hold +11.8 ps, IR 1.57%, power 607.0 mW, DRC, LVS, equivalence, mutants 26 of 30 and 19 of 20, coverage 99.81% and 99.29%, levels (both final partitions' runs pass); frozen ports, logic, placement, clock tree, pins, pin order and outline with 0 changes; 320,139 cells in all levels |

Excerpts of the runs are in `runs/signoff_type_bytes.rst`, their figures in `runs/signoff.csv`.

The project's own checks on the layouts of abbda52 (`make own-signoff`, `make final-own-signoff`, `make
own-checks`, `make frozen-checks`):

- flat timing across the levels passes in both modes at both corners: setup at SS +2.9 ps (base) and
  +2.1 ps (final), hold at FF +8.2 ps (both); the nine statistics enables have 72.6 ps of setup at SS
  at least;
- every flop of a clock within 5% of the period (35.5 ps) of the clock's mean: at most 33.0 ps (base,
  at FF) and 28.1 ps (final, at SS);
- utilization: lane 62.4% (base, band 58 to 64%) and 64.9% (final, band 64 to 68%, under the 66% that
  the outline was set for), statistics 66.5%; SLVT share: lane 26.9% and 27.0%, statistics 12.8%, top
  27.0% (at most 28%); the top's drop with spread partition power 0.96% on VSS;
- equivalence of the synthesized and final netlists of every level in both revisions, scan shift
  through every chain of every level, the four-state reset simulation, die and macro placement of
  every final level against the base: all pass;
- each of these checks is seen to fail on a fault input (`make check-faults`, `make
  own-signoff-faults`).

The lanes' ingress window was measured again on these tops (`make ingress-window`, `make
final-ingress-window`): `ing_valid` arrives inside the lane's 360 ps bound with 10.7 ps to spare at SS
and 38.2 ps after its -50 ps bound at FF (base), and with 8.1 ps and 40.2 ps (final).

RTL freeze: commit 1a46554. Changes since: 6bf24d1 (the lane sweep's per-set registers declared as
packed arrays, because sign-off's RTL reader took the unpacked arrays, written on two gated clocks, for
one memory and could not run its rtl check), db42e35 and e8f1ce5 (the two mends above).

Outlines, fixed with the freeze (commit 9fbf867 for the lane, the top derived from the partitions):

| Level | Die (um) | Die area (um2) | Core (um) |
| --- | --- | --- | --- |
| `qle_lane` | 204.12 x 131.76 | 26,895 | 199.80 x 127.44 |
| `qle_stats` | 54.27 x 419.04 | 22,741 | 49.95 x 414.72 |
| `qle_top` | 303.12 x 546.48 | 165,649 | 300.96 x 544.32 |

### Final revision

The final revision's literal normalization is in `eco/final.patch`. `make eco-final` applies it to a
copy and synthesizes the lane, and `make eco-check` runs its unit testbench. `make final-layout` runs
the same flow on the patched copy in `build/final`. The lane is laid out again inside its frozen
outline, pins and macros, and after detailed routing takes the base lane's insertion delay
(`flow/insertion_eco.tcl`), then the closure ECO (`flow/closure_eco.tcl`, `flow/closure_apply.tcl`),
which moved 4 cells to SLVT. The statistics partition, whose RTL does not change, comes out with a DEF
and GDS byte-identical to the base's. The top is not laid out again: the base's routed top goes through
the routed ECO with the final lanes' views, which adds and resizes cells and keeps the frozen top's
clock branches and cells in place. Each final configuration has a `[frozen]` section against the base's
routed DEF. The bench passes all twelve runs on the final revision (`make bench-final`), with every
expected fingerprint normalized as the specification's Revisions section says and a final variant of
every case.

Every level is built from the committed files alone, each level's flow at a fixed thread count, and a
level rebuilt from unchanged inputs gives byte-identical DEF and GDS. All ECO stages of the flow run in
every build: the closure ECO on every partition (it found nothing to change on the base lane and the
statistics partition), the insertion ECO on a later revision's partitions, the routed ECO on the final
top. Hand-off views of every level: `make handoff` and `make final-handoff` (database, DEF, GDS,
netlist, SPEF, SDC of each mode, LEF, Liberty at three corners and pin files).

Open:
- surviving mutants (`runs/mutant_survivors.rst`): the ring's sweep-cancel compare (one of its sixteen
  netlist compares is drawn and not met by the bench; a sweep test for each would take about one sweep
  pass each, beyond the bench's 40 s) and the framer's header-complete term of the control draw (caught
  by short headers split across beats on every lane, a test not yet in the bench). The runs of abbda52
  name them again, with two new survivors: the bundle's start selection on lane 1 (visible with a beat
  shape that the bench plays on lane 0 only; a lane 1 case is not yet in the bench) and a NUL-flag
  select of the final lane's tracker (not visible to any legal stimulus). The statistics partition's
  own survivors (a lookup gate's enable, and three reset terms of the banks) are not traced;
- the lane's completion slot buffers can drop a completion (counted) when a slot gets no acknowledge
  for several cycles; a fix needs about 12 entries a slot (about 4% of the lane) and was not made
  before the freeze;
- the routed repair times both corners in one session, where it reads the ports' hold at FF too well;
  the closure ECO after it times one corner a session in the open timer, as sign-off does, and mends
  what remains under its margins by threshold swaps and clock buffer sizing only;
- the router's own extraction reads the top's long wires lighter than sign-off's extraction does, so
  the flow repairs hold from `axi_clk` into `clk` with 12 ps more than the constraints ask
  (`CROSSING_HOLD_MARGIN`; `runs/qle_top_extraction.rst`);
- the lanes' ingress window has to be measured again on each new top (`make ingress-window`, `make
  final-ingress-window`; figures above);
- the partitions' timing views carry no clock-gating check from an input pin, so the top's sign-off
  cannot see the lanes' slot gates from `ing_valid` or the statistics partition's nine gates from its
  request valids; the lane holds `ing_valid`'s window itself, and flat timing names all of them.

## Targets and measured results

| Target | Goal | Measured (layouts of abbda52) | Run |
| --- | --- | --- | --- |
| lane rate, `lane_bytes_per_ns` | at least 22.56 | 22.57 | bench `workload`, RTL and gate level |
| ingress to counter, `update_latency_cycles` | at most 18 | 17 | bench `workload` |
| core clock, setup | 709 ps, slack 0 | base: lane +16.0 ps, statistics +29.3 ps, top +6.0 ps, flat +2.9 ps; final: lane +9.0 ps, statistics +29.3 ps, top +6.0 ps, flat +2.1 ps | whole sign-off runs; `make own-signoff`, `make final-own-signoff` |
| hold | 0 ps | base: lane +8.0 ps, statistics +8.2 ps, top +12.4 ps, flat +8.2 ps; final: lane +11.2 ps, statistics +8.2 ps, top +11.8 ps, flat +8.2 ps | whole sign-off runs; `make own-signoff`, `make final-own-signoff` |
| SLVT share | at most 28% | base: lane 26.9%, statistics 12.8%, top 27.0%; final: lane 27.0%, statistics 12.8%, top 27.0% | `make own-signoff`, `make final-own-signoff` |
| utilization | lane base about 61% (66% final), statistics 66% | base: lane 62.4%, statistics 66.5%; final: lane 64.9% (band 64 to 68%), statistics 66.5% | `make own-signoff`, `make final-own-signoff` |
| static IR drop | 0.8% partition, 2.2% top | base: lane 0.65%, statistics 0.50%, top 1.57%; lane 0.66%, statistics 0.50%, top 1.57%; top with spread partition power 0.96% on VSS (both) | whole sign-off runs; `make own-signoff` |
| clock skew across levels | every flop within 5% of the period (35.5 ps) of its clock's mean | base: at most 33.0 ps from the mean (52,162 flops, at FF); final: at most 28.1 ps (52,626 flops, at SS) | `make own-signoff`, `make final-own-signoff` (clock-tree) |
| channels between partitions | at most 10 um | 5.04 um | top floorplan |
| mutants | 85% of 30, 70% of 20 control | base: lane 97% / 80%, statistics 93% / 90%, top 87% / 95%; lane 97% / 80%, statistics 93% / 90%, top 87% / 95% | whole sign-off runs |
| bench run time | twelve runs under 40 s in all | base: 26.1 s (lane), 24.1 s (statistics), 25.6 s (top) in sign-off's own build (`rtl_simulation_s`); 27.4 s (lane), 25.8 s (statistics), 29.2 s (top) | whole sign-off runs |
| coverage | 90% lines and branches | base: 99.75% / 99.39% (lane), 100% / 100% (statistics), 99.79% / 99.37% (top); 99.78% / 99.30% (lane), 100% / 100% (statistics), 99.81% / 99.29% (top) | whole sign-off runs |
| cells (synthesized) | 50,000 / 68,000 / 20,000 planned; corrected to about 64,000 / 41,000 / 10,000 (`runs/first_synthesis.rst`) | base: 63,884 / 41,317 / 9,847, 304,967 in all levels; lane 67,666, 320,139 in all levels (sign-off's all_levels_cells) | whole sign-off runs |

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
key; it holds no row now. A row of our own
names the items that it covers with their figures, then the reason, for example
`flat-timing-func  setup:SS:scan_out[7]=-2.2ps  reason`. `scripts/run_check.sh` holds a check open only
while every item that it fails on is in the row at that figure or better, and fails it on anything else,
a pass under a row included. The open weaknesses are listed under Status. Run records are in `runs/`.
