#!/bin/sh
# checks/scan.sh LEVEL [FAULT_FILE]
# Needs build/checks/netlists/NAME.placed.v of the level and, at the top, of each partition.
set -u
level=$1
fault=${2:-}
cd "$(dirname "$0")/.." || exit 1
simulate=${SIMULATE:-tools/simulate.sh}
out=build/checks/scan/$level${fault:+.fault}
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

# Chains as placed, and the stitching's own count
block_options=""
for name in $parts $level; do
  def=build/$name/placed.def
  flow_dir=orfs
  [ "$name" = qle_top ] && flow_dir=layout
  log=build/$name/$flow_dir/logs/asap7/$name/base/3_3_place_gp.log
  netlist=build/checks/netlists/$name.placed.v
  for file in "$def" "$log" "$netlist"; do
    [ -f "$file" ] || result FAIL "missing $file"
  done
  [ "$netlist" -nt "$def" ] || result FAIL "$netlist is older than $def"
  python3 checks/scan_chains.py "$def" $block_options > "$out/$name.chains.txt" \
    || { cat "$out/$name.chains.txt"; result FAIL "chains of $name"; }
  reported=$(sed -n 's/^Scan stitch: [0-9]* chains over \([0-9]*\) flops$/\1/p' "$log" | tail -1)
  traced=$(sed -n 's/^flops [0-9]* in chains \([0-9]*\)$/\1/p' "$out/$name.chains.txt")
  [ -n "$reported" ] || result FAIL "no flop count in $log"
  [ "$reported" = "$traced" ] || result FAIL "$name: $traced flops in chains, the stitching reported $reported"
  echo "$name: $reported flops in chains, as the stitching reported"

  # chain lengths, where the stitching reports them
  sed -n 's/^Scan chain \([0-9]*\): \([0-9]*\) flops$/chain \1 \2/p' "$log" > "$out/$name.reported.txt"
  if [ -s "$out/$name.reported.txt" ]; then
    cut -d' ' -f1-3 "$out/$name.chains.txt" | grep "^chain" | diff "$out/$name.reported.txt" - > /dev/null \
      || [ -n "$parts" -a "$name" = "$level" ] || result FAIL "$name: chain lengths differ from the stitching's"
  fi
  block_options="$block_options --block $name=$out/$name.chains.txt"
done

# Sources
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$out/cells.v" || result FAIL "cell models"
{
  echo "$out/cells.v"
  echo sim/fakeram_256x64.sv
  echo sim/fakeregfile_128x64.sv
  for name in $parts; do
    echo "build/checks/netlists/$name.placed.v"
  done
  if [ -n "$fault" ]; then
    echo "$out/$level.fault.v"
  else
    echo "build/checks/netlists/$level.placed.v"
  fi
  echo checks/scan_tb.sv
} > "$out/files.f"
if [ -n "$fault" ]; then
  python3 checks/scan_fault.py "build/checks/netlists/$level.placed.v" "$out/$level.fault.v" "$fault" || result FAIL "fault file"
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
