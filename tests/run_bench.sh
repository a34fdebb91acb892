#!/usr/bin/env bash
# Zone trigger bench runs
set -u

# BENCH_GRADE=160 runs the 160 MHz grade: clk_smp at 6.25 ns unless PERIOD_NS says otherwise, and
# each run on its case folder of that grade, tests/cases/<test>_160[_<seed>], where the model wrote
# one (python3 model/make_cases.py --period-ns 6.25), else on the released case. Unset, the runs
# are the released grade's, as before.

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BENCH_BUILD:-$root/build/bench}"
grade="${BENCH_GRADE:-}"
case "$grade" in
  "") grade_period=7.272 ;;
  160) grade_period=6.25 ;;
  *)
    echo "unknown grade $grade: BENCH_GRADE is empty for the released grade or 160"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac
period="${PERIOD_NS:-$grade_period}"
jobs="${BENCH_JOBS:-4}"

# Entries that begin with + are runs of the main bench. wave_number is a bench of its own, because
# it writes the waveform counter inside the design, which the bench that sign-off runs may not do.
# zone_access is the project's bench of zone window accesses: their data, their response times,
# and a clk_cfg reset pulsed at each point of a zone write, followed by a read at edge R1+2.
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
  "wave_number"
  "zone_access"
)
if [ "$#" -gt 0 ]; then
  runs=("$@")
fi

cd "$root" || exit 1

# Give each run of a grade the grade's own case folder where there is one
grade_run() {
  local entry="$1" test="" seed="" word
  for word in $entry; do
    case "$word" in
      +test=*) test="${word#+test=}" ;;
      +seed=*) seed="${word#+seed=}" ;;
    esac
  done
  if [ -z "$grade" ] || [ -z "$test" ] || [[ "$test" == *"_$grade" ]]; then
    echo "$entry"
    return
  fi
  local folder="tests/cases/${test}_$grade"
  [ -z "$seed" ] || folder="${folder}_$seed"
  if [ -d "$folder" ]; then
    echo "${entry/+test=$test/+test=${test}_$grade}"
  else
    echo "$entry"
  fi
}
if [ -n "$grade" ]; then
  for i in "${!runs[@]}"; do
    runs[i]="$(grade_run "${runs[i]}")"
  done
  echo "grade $grade, clk_smp at $period ns: ${runs[*]}"
fi

# Collect the RTL list from the design description. BENCH_DESIGN names another, such as an ECO's, and
# BENCH_MAIN the main bench's files, such as an ECO's patched bench with its assertions.
design="${BENCH_DESIGN:-designs/zone_trigger.json}"
read -r -a main_bench <<< "${BENCH_MAIN:-tb/zone_trigger_tb.sv}"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "no RTL files listed in $design"
  echo "0 passed, 1 failed"
  exit 1
fi

# BENCH_RTL_DIR runs the benches on copies of the RTL in that folder, such as a mutant's
if [ -n "${BENCH_RTL_DIR:-}" ]; then
  for i in "${!rtl[@]}"; do
    copy="$BENCH_RTL_DIR/$(basename "${rtl[i]}")"
    if [ ! -f "$copy" ]; then
      echo "no copy of ${rtl[i]} in $BENCH_RTL_DIR"
      echo "0 passed, 1 failed"
      exit 1
    fi
    rtl[i]="$copy"
  done
  echo "RTL from $BENCH_RTL_DIR"
fi

# Find the benches that the runs need
need_main=0
need_wave=0
need_access=0
for entry in "${runs[@]}"; do
  case "$entry" in
    +*) need_main=1 ;;
    wave_number) need_wave=1 ;;
    zone_access) need_access=1 ;;
    *)
      echo "unknown run $entry"
      echo "0 passed, ${#runs[@]} failed"
      exit 1
      ;;
  esac
done

# The simulator's command
# shellcheck source=tools/bench_sim.sh
source "$root/tools/bench_sim.sh"
if [ "${#BENCH_SIMULATOR[@]}" -eq 0 ] || ! command -v "${BENCH_SIMULATOR[0]}" > /dev/null; then
  echo "no simulator: tools/bench_sim.sh gives '${BENCH_SIMULATOR[*]}'"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Build each bench once. build/ may be a link to a folder that does not exist yet, so make its target.
build="$(readlink -m "$build")"
mkdir -p "$build"

build_bench() {
  local top="$1"
  shift
  echo "building $top in $build"
  if ! "${BENCH_SIMULATOR[@]}" --binary --timing -Wno-fatal -j "$jobs" --top-module "$top" \
      --Mdir "$build/$top" -o "$top" \
      tb/models/sram_models.v tb/models/cell_models.v "${rtl[@]}" "$@" \
      > "$build/$top.build.log" 2>&1; then
    tail -n 30 "$build/$top.build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
}

[ "$need_main" -eq 0 ] || build_bench zone_trigger_tb "${main_bench[@]}"
[ "$need_wave" -eq 0 ] || build_bench wave_number_tb tests/wave_number_tb.sv
[ "$need_access" -eq 0 ] || build_bench zone_access_tb tests/zone_access_tb.sv

# Run each entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  if [ "$entry" = "wave_number" ]; then
    name="$entry"
    command=("$build/wave_number_tb/wave_number_tb")
  elif [ "$entry" = "zone_access" ]; then
    name="$entry"
    command=("$build/zone_access_tb/zone_access_tb" "+period_ns=$period")
  else
    name="$(echo "$entry" | sed 's/^+//; s/ +/,/g')"
    # shellcheck disable=SC2206
    command=("$build/zone_trigger_tb/zone_trigger_tb" $entry "+period_ns=$period")
  fi
  log="$build/${name//[^A-Za-z0-9_,=]/_}.log"
  start=$(date +%s.%N)
  "${command[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing lines begin with a dash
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
