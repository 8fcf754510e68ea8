#!/bin/sh
# Build the testbench in poppy and run every entry of tb/runs.txt from the project root.
# Usage: tools/bench.sh [--final] [RUN ...]
# With --final it runs the final revision, on the patched copy that make final-designs writes.
set -u
cd "$(dirname "$0")/.." || exit 1

out=build/bench_simulator
rtl=rtl
revision=""
if [ "${1:-}" = "--final" ]; then
  shift
  out=build/bench_simulator_final
  rtl=build/final/rtl
  revision="+revision=final"
  if [ ! -f build/final/applied ]; then
    echo "no patched copy in build/final: run make final-designs first"
    exit 1
  fi
fi
threads=4
period=0.709
design=qle_top
only="$*"
rm -rf "$out/cache" "$out/logs"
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

echo "elaborating in poppy"
start=$(date +%s)
if ! poppy elab -f "$out/all.f" --top qle_tb --build-threads "$threads" > "$out/build.log" 2>&1; then
  grep -v ": warning: " "$out/build.log" | head -20
  echo "BUILD FAILED"
  exit 1
fi
echo "elaborated in $(( $(date +%s) - start )) s"

# Each run compiles into the cache on its first use and reuses it after.
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed -e 's/^+test=//' -e 's/ +verilator.*//' -e 's/ +/,/g' -e 's/=/-/g')
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    continue
  fi
  log="$out/logs/$name.log"
  messages="$out/logs/$name.messages"

  # Verilator's start state and seed, in poppy's terms. Verilator starts from
  # zeros unless told otherwise, and poppy from X in four states. A
  # Verilator option without an equivalent fails the run.
  state=""
  state_seed=""
  unmapped=""
  for word in $plusargs; do
    case "$word" in
      +verilator+rand+reset+0) state=0 ;;
      +verilator+rand+reset+1) state=1 ;;
      +verilator+rand+reset+2) state=random ;;
      +verilator+seed+*) state_seed=${word#+verilator+seed+} ;;
      +verilator+*) unmapped="$unmapped $word" ;;
    esac
  done
  options="--seed ${state_seed:-1}"
  if [ "$state" = random ] && [ -n "$state_seed" ]; then
    state="random:$state_seed"
  fi
  if [ -n "$state" ]; then
    options="$options --two-state=$state --two-state-module $design"
  fi

  run_start=$(date +%s.%N)
  if [ -n "$unmapped" ]; then
    echo "no simulator option for$unmapped" > "$messages"
    : > "$log"
    status=2
  else
    timeout 600 poppy sim -f "$out/all.f" --top qle_tb --threads "$threads" --build-threads "$threads" \
      --cache "$out/cache" $options $plusargs $revision +period_ns=$period > "$log" 2> "$messages"
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  # The bench writes to standard output and poppy its own messages to standard error.
  last=$(grep -v -E '^\s*$|^FIGURE ' "$log" | tail -1)
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    first=$(cat "$log" "$messages" | grep -v ": warning: " | grep -m1 -E "MISMATCH|error|no simulator option")
    [ "$status" = 124 ] && first="timed out after 600 s"
    [ -z "$first" ] && first="exit $status, last line: $last"
    printf '%-12s %6.1f s  FAIL  %s\n' "$name" "$seconds" "$first"
  else
    printf '%-12s %6.1f s  %s\n' "$name" "$seconds" "$last"
  fi
  grep "^FIGURE" "$log" | sed 's/^/             /'
done < tb/runs.txt
echo "all runs: $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failing"
[ "$failed" = 0 ]
