#!/bin/sh
# tools/equiv/run.sh LEVEL NETLIST HINTS WORK [REFERENCE_NETLIST]
# Proves NETLIST equal to the level's RTL, or to REFERENCE_NETLIST where one is given. HINTS is the
# folder of synthesis stages, or empty. The equivalence checker refuses paths through a symbolic link and
# inputs in its working folder, so it runs in the real WORK folder with its inputs in WORK/in.
set -u
level=$1
netlist=$(realpath "$2")
hints=${3:+$(realpath "$3")}
work=$(realpath -m "$4")
reference_netlist=${5:+$(realpath "$5")}
repo=$(cd "$(dirname "$0")/../.." && pwd -P)
lib_dir=$(realpath "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM")
result() {
  echo "CHECK $1 equivalence $level $(basename "$work")"
  [ "$1" = PASS ]
  exit
}

rm -rf "$work"
mkdir -p "$work/in"
cd "$work" || result FAIL

# Libraries, slow corner, macros last
libraries=""
for vt in LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    libraries="$libraries $lib_dir/asap7sc7p5t_$group"
  done
done
libraries="$libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib"
library_list=$(echo $libraries | sed "s/ /', '/g")

# Design description: sources, clocks, and partitions that stand as black boxes
eval "$(python3 - "$repo" "$level" <<'PYTHON'
import json, pathlib, sys
repo, level = pathlib.Path(sys.argv[1]), sys.argv[2]
design = json.loads((repo / "designs" / f"{level}.json").read_text())
print("sources='%s'" % " ".join(str(repo / name) for name in design["files"]))
print("clocks='%s'" % ", ".join(clock["port"] for clock in design["clocks"]))
print("clock_count=%d" % len(design["clocks"]))
print("boxes='%s'" % " ".join(name for name in design["macros"] if (repo / "designs" / f"{name}.json").exists()))
PYTHON
)" || result FAIL

# Reference without the scan outputs
golden_x=free
if [ -n "$reference_netlist" ]; then
  python3 "$repo/checks/drop_outputs.py" "$reference_netlist" in/reference.v "$level" scan_out || result FAIL
  golden="['in/reference.v']"
  candidate="['in/netlist.v']"
  coarse_cells=false
else
  box_options=""
  for box in $boxes; do
    box_options="$box_options --blackbox $box"
  done
  lib_options=""
  for library in $libraries; do
    lib_options="$lib_options --lib $library"
  done
  gatesyn ref --top "$level" $lib_options $box_options --remove-port scan_out --findings in/findings.txt \
    -o in/reference.v $sources > reference.log 2>&1 || { tail -5 reference.log; result FAIL; }
  golden="['in/reference.v', 'in/reference.v.boxes']"
  candidate="['in/netlist.v', 'in/reference.v.boxes']"
  coarse_cells=true

  # An x of the reference (an index past the end of an array, say) may take any value in the netlist.
  unknowns=$(grep -cE "^(x|undriven|full_case|parallel_case) " in/findings.txt)
  if [ "$unknowns" -gt 0 ]; then
    golden_x=dont_care
    echo "note: the reference holds x ($unknowns findings), compared as don't care"
  fi
fi

# Netlist copy without them, and the synthesis stages as hints
python3 "$repo/checks/drop_outputs.py" "$netlist" in/netlist.v "$level" scan_out || result FAIL
if [ -n "$hints" ]; then
  cp -r "$hints" in/stages || result FAIL
fi

# Job
{
  echo "input_paths:"
  echo "  - $golden"
  echo "  - $candidate"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: ['$library_list']"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: $coarse_cells"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  [ "$clock_count" -gt 1 ] && echo "control_rule: off"
  [ -n "$hints" ] && echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: ${EQUIV_THREADS:-3}"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-900}"
} > job.yaml

eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -E "Verdict|Found difference" run.log | tail -2
grep -q "NOT-EQUIVALENT" run.log && echo "the netlists differ"
echo "exit $status" >> run.log
[ "$status" = 0 ] && result PASS
result FAIL
