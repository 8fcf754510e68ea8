#!/bin/sh
# checks/reset.sh rtl|netlist [FAULT_PATCH]
# netlist: the synthesized top with the partitions' synthesized netlists, on the kit's cell models.
set -u
view=$1
fault=${2:-}
cd "$(dirname "$0")/.." || exit 1
simulate=${SIMULATE:-tools/simulate.sh}
out=build/checks/reset/$view${fault:+.fault}
result() {
  echo "CHECK $1 reset qle_top $view${2:+: $2}"
  [ "$1" = PASS ]
  exit
}
rm -rf "$out"
mkdir -p "$out"

# Sources, with the fault patched into a copy
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/qle_top.json"))["files"]))') || result FAIL "design description"
if [ -n "$fault" ]; then
  [ "$view" = rtl ] || result FAIL "faults are patched into the RTL only"
  mkdir -p "$out/rtl"
  for file in $sources; do
    mkdir -p "$out/rtl/$(dirname "$file")"
    cp "$file" "$out/rtl/$file"
  done
  patch -s -d "$out/rtl" -p1 < "$fault" || result FAIL "the fault does not apply"
  sources=$(for file in $sources; do echo "$out/rtl/$file"; done)
fi

# The netlists run on the kit's cell models; the RTL takes the project's clock gate model.
if [ "$view" = netlist ]; then
  python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$out/cells.v" \
    || result FAIL "cell models"
  sources="$out/cells.v"
  for level in qle_lane qle_stats qle_top; do
    [ -f "build/$level/synth/$level.v" ] || result FAIL "missing build/$level/synth/$level.v"
    sources="$sources build/$level/synth/$level.v"
  done
else
  sources="sim/ICGx1_ASAP7_75t_L.sv $sources"
fi
for file in sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv $sources checks/reset_tb.sv; do
  echo "$file"
done > "$out/files.f"

gates=""
[ "$view" = netlist ] && gates=--gates
$simulate $gates reset_tb "$out/files.f" > "$out/sim.log" 2>&1
status=$?
grep -q "^reset check PASS" "$out/sim.log" && [ "$status" = 0 ] && result PASS "no unknown control output after any reset"
grep -v ": warning: " "$out/sim.log" | head -8
result FAIL "simulator exit $status"
