#!/usr/bin/env bash
# Zone trigger bench runs
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BENCH_BUILD:-/var/cache/zte-work/bench/build}"
period="${PERIOD_NS:-7.272}"
jobs="${BENCH_JOBS:-4}"

runs=(
  "+test=workload"
  "+test=fill"
  "+test=latency"
  "+test=cuts"
  "+test=control"
  "+test=queue"
  "+test=fine"
  "+test=reset_smp"
  "+test=reset_cfg"
  "+test=reset_disp"
  "+test=random +seed=1"
  "+test=random +seed=2"
)
if [ "$#" -gt 0 ]; then
  runs=("$@")
fi

cd "$root" || exit 1

# Collect the RTL list from the design description
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/zone_trigger.json"))["files"]))')
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "no RTL files listed in designs/zone_trigger.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build once
mkdir -p "$build"
echo "building bench in $build"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --top-module zone_trigger_tb \
    --Mdir "$build/obj" -o zone_trigger_tb \
    tb/models/sram_models.v tb/models/cell_models.v "${rtl[@]}" tb/zone_trigger_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name="$(echo "$entry" | sed 's/^+//; s/ +/,/g')"
  log="$build/${name//[^A-Za-z0-9_,=]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/zone_trigger_tb" $entry "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines begin with a dash
  last="$(grep -v '^- ' "$log" | tail -n 1)"
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    verdict="pass"
  else
    failed=$((failed + 1))
    verdict="FAIL"
  fi
  printf '%-22s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = "FAIL" ]; then
    grep -m 12 "MISMATCH\|%Error\|BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
echo "all runs took ${total} s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
