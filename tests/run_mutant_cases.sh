#!/usr/bin/env bash
# Run the project's own benches on mutants of the RTL, each of which its bench must fail
#
# Each case is tests/cases/mutants/NAME.sed, whose comment lines name the RTL file that it changes
# ("# file:") and the run of tests/run_bench.sh that must fail on it ("# run:"). A case passes only
# when its sed script changes the file, the bench builds on the copy, and the run ends in a
# mismatch, at the released grade and at 160 MHz.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(readlink -m "${MUTANT_BUILD:-$root/build/mutant_cases}")"
cd "$root" || exit 1

cases=("$@")
if [ "${#cases[@]}" -eq 0 ]; then
  cases=(tests/cases/mutants/*.sed)
fi
if [ ! -f "${cases[0]}" ]; then
  echo "no mutant cases in tests/cases/mutants"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for case_file in "${cases[@]}"; do
  name="$(basename "$case_file" .sed)"
  file="$(sed -n 's/^# file: *//p' "$case_file")"
  run="$(sed -n 's/^# run: *//p' "$case_file")"
  if [ -z "$file" ] || [ -z "$run" ] || [ ! -f "$file" ]; then
    echo "$name: FAIL, the case names no RTL file or run, or its file is missing"
    failed=$((failed + 1))
    continue
  fi
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.v "$dir/rtl/"
  sed -f "$case_file" "$file" > "$dir/rtl/$(basename "$file")"
  if cmp -s "$file" "$dir/rtl/$(basename "$file")"; then
    echo "$name: FAIL, its script leaves $file unchanged"
    failed=$((failed + 1))
    continue
  fi
  for grade in released 160; do
    log="$dir/$grade.log"
    if [ "$grade" = released ]; then
      BENCH_RTL_DIR="$dir/rtl" BENCH_BUILD="$dir/bench_$grade" tests/run_bench.sh "$run" > "$log" 2>&1
    else
      BENCH_GRADE=160 BENCH_RTL_DIR="$dir/rtl" BENCH_BUILD="$dir/bench_$grade" tests/run_bench.sh "$run" > "$log" 2>&1
    fi
    status=$?
    # The run must have been built and run, and have ended in a mismatch
    if [ "$status" -ne 0 ] && grep -q "^$run *FAIL" "$log" && grep -q "MISMATCH" "$log"; then
      passed=$((passed + 1))
      echo "$name ($grade): pass, $run fails on the mutant: $(grep -m 1 MISMATCH "$log" | sed 's/^ *//')"
    else
      failed=$((failed + 1))
      echo "$name ($grade): FAIL, $run did not fail on the mutant by a mismatch (log $log)"
      tail -n 5 "$log" | sed 's/^/    /'
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
