#!/bin/sh
# Build the testbench in Verilator and run every entry of tb/runs.txt from the project root.
# Usage: tb/run.sh [--final] [RUN ...]
# With --final it runs the final revision, on the patched copy that make final-designs writes.
set -u
cd "$(dirname "$0")/.."

out=build/bench
rtl=rtl
revision=""
if [ "${1:-}" = "--final" ]; then
  shift
  out=build/bench_final
  rtl=build/final/rtl
  revision="+revision=final"
  if [ ! -f build/final/applied ]; then
    echo "no patched copy in build/final: run make final-designs first"
    exit 1
  fi
fi
threads=4
period=0.709
only="$*"
mkdir -p "$out/logs"

# design sources: models, packages, then modules
: > "$out/design.f"
for file in sim/*.sv $rtl/qle_pkg.sv $rtl/*/*_pkg.sv; do
  echo "$file" >> "$out/design.f"
done
for file in $rtl/*/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) echo "$file" >> "$out/design.f" ;;
  esac
done
cat "$out/design.f" tb/files.f > "$out/all.f"

# Split the C++ output as the sign-off build does, and start unknown bits as
# unique values so that +verilator+rand+reset can choose them. Verilator
# leaves the C++ alone when no source has changed.
echo "building in Verilator"
start=$(date +%s)
if ! verilator --cc --exe --main --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
       --top-module qle_tb -Mdir "$out/obj" -f "$out/all.f" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "BUILD FAILED"
  exit 1
fi

# Compile twice, with gcc's profile feedback from three short runs in
# between, since the runs then take about 40% less time than at -O3 alone.
# Functions that the short runs miss keep their -O3 code (partial training).
model="$out/obj/Vqle_tb"
compile() {
  rm -f "$out"/obj/*.o "$out"/obj/*.a "$out"/obj/*.gch "$model"
  make -C "$out/obj" -f Vqle_tb.mk -j "$threads" OPT_FAST="-O3 $1" OPT_GLOBAL="-O3 $1" LDFLAGS="$2" \
    >> "$out/build.log" 2>&1
}
if [ ! -x "$model" ] || [ tb/run.sh -nt "$model" ] || [ -n "$(find "$out/obj" -name '*.cpp' -newer "$model")" ]; then
  rm -f "$out"/obj/*.gcda
  if ! compile -fprofile-generate -fprofile-generate; then
    tail -20 "$out/build.log"
    echo "BUILD FAILED"
    exit 1
  fi
  for plusargs in "+test=latency" "+test=ring_full" "+test=axi"; do
    "$model" $plusargs $revision +period_ns=$period
  done > "$out/training.log" 2>&1
  if ! compile "-fprofile-use -fprofile-partial-training -Wno-missing-profile" ""; then
    tail -20 "$out/build.log"
    echo "BUILD FAILED"
    exit 1
  fi
fi
echo "built in $(( $(date +%s) - start )) s"

failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed -e 's/^+test=//' -e 's/ +verilator.*//' -e 's/ +/,/g' -e 's/=/-/g')
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    continue
  fi
  log="$out/logs/$name.log"
  run_start=$(date +%s.%N)
  "$out/obj/Vqle_tb" $plusargs $revision +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # Verilator's own closing lines and the figures are not the verdict
  last=$(grep -v -E '^\s*$|^FIGURE |^- (Verilator|S i m|.*: Verilog )' "$log" | tail -1)
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    first=$(grep -m1 -E "MISMATCH|%Error|Error:" "$log")
    printf '%-12s %6.1f s  FAIL  %s\n' "$name" "$seconds" "$first"
  else
    printf '%-12s %6.1f s  %s\n' "$name" "$seconds" "$last"
  fi
  grep "^FIGURE" "$log" | sed 's/^/             /'
done < tb/runs.txt
echo "all runs: $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failing"
[ "$failed" = 0 ]
