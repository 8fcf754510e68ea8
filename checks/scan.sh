#!/bin/sh
# checks/scan.sh LEVEL [FAULT_FILE]
# Needs CHECKS_DIR/netlists/NAME.final.v of the level and, at the top, of each partition.
set -u
level=$1
fault=${2:-}
cd "$(dirname "$0")/.." || exit 1
build=$(realpath -m "${BUILD_DIR:-build}")
top_dir=$(realpath -m "${TOP_DIR:-$build/qle_top}")
checks=$(realpath -m "${CHECKS_DIR:-$build/checks}")
netlists=$checks/netlists
simulate=${SIMULATE:-tools/simulate.sh}
out=$checks/scan/$level${fault:+.fault}
result() {
  echo "CHECK $1 scan $level${2:+: $2}"
  [ "$1" = PASS ]
  exit
}
rm -rf "$out"
mkdir -p "$out"

case $level in
  qle_top) parts="qle_lane qle_stats" ;;
  *) parts="" ;;
esac

# Chains as routed, against the flow's last count of them
block_options=""
for name in $parts $level; do
  if [ "$name" = qle_top ]; then
    def=$top_dir/final.def
    logs=$top_dir/layout/logs/asap7/qle_top/base
  else
    def=$build/$name/final.def
    logs=$build/$name/orfs/logs/asap7/$name/base
  fi
  netlist=$netlists/$name.final.v
  for file in "$def" "$logs/3_3_place_gp.log" "$logs/4_1_cts.log" "$netlist"; do
    [ -f "$file" ] || result FAIL "missing $file"
  done
  [ "$netlist" -nt "$def" ] || result FAIL "$netlist is older than $def"
  python3 checks/scan_chains.py "$def" $block_options > "$out/$name.chains.txt" \
    || { cat "$out/$name.chains.txt"; result FAIL "chains of $name"; }

  # The reorder after the tree moves flops within their chain and reports only the total, so only the
  # total is compared. A level without the reorder keeps the count of the stitching.
  reported=$(cat "$logs/3_3_place_gp.log" "$logs/4_1_cts.log" | sed -n \
    -e 's/^Scan stitch: [0-9]* chains over \([0-9]*\) flops$/stitching \1/p' \
    -e 's/^Scan reorder: [0-9]* of \([0-9]*\) scan inputs moved.*/reorder \1/p' | tail -1)
  [ -n "$reported" ] || result FAIL "no flop count in $logs"
  step=${reported% *}
  count=${reported#* }
  traced=$(sed -n 's/^flops [0-9]* in chains \([0-9]*\)$/\1/p' "$out/$name.chains.txt")
  [ "$count" = "$traced" ] || result FAIL "$name: $traced flops in chains, the $step reported $count"
  echo "$name: $count flops in chains, as the $step reported"
  block_options="$block_options --block $name=$out/$name.chains.txt"
done

# Sources
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$out/cells.v" || result FAIL "cell models"
{
  echo "$out/cells.v"
  echo sim/fakeram_256x64.sv
  echo sim/fakeregfile_128x64.sv
  for name in $parts; do
    echo "$netlists/$name.final.v"
  done
  if [ -n "$fault" ]; then
    echo "$out/$level.fault.v"
  else
    echo "$netlists/$level.final.v"
  fi
  echo checks/scan_tb.sv
} > "$out/files.f"
if [ -n "$fault" ]; then
  python3 checks/scan_fault.py "$netlists/$level.final.v" "$out/$level.fault.v" "$fault" || result FAIL "fault file"
fi

# Shift
plusargs=$(awk '/^chain/ { printf " +length%d=%d", $2, $3; if ($4) printf " +invert%d", $2 }' "$out/$level.chains.txt")
defines="--define SCAN_TOP=$level"
[ "$level" = qle_top ] && defines="$defines --define SCAN_AXI_CLOCK"
$simulate --gates $defines scan_tb "$out/files.f" $plusargs > "$out/sim.log" 2>&1
status=$?
grep "^chain" "$out/sim.log"
lengths=$(awk '/^chain/ { low = (low == "" || $3 < low) ? $3 : low; high = $3 > high ? $3 : high }
  END { print (low == high) ? low : low " to " high }' "$out/$level.chains.txt")
grep -q "^scan shift PASS" "$out/sim.log" && [ "$status" = 0 ] && result PASS "8 chains of $lengths flops"
grep -v "^chain" "$out/sim.log" | tail -3
result FAIL "shift, simulator exit $status"
