#!/usr/bin/env bash
# Run the reset-domain check on its small netlists
#
# Each case is tests/cases/reset_domains/NAME.v. Its comment lines give the verdict that the check
# must reach ("// expect: PASS" or "FAIL"), a line that its output must contain ("// message:"),
# and optionally a settings file beside it ("// config:", common.toml by default), Liberty files
# read besides the cell library ("// liberty:") and partition netlists ("// partition:").
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 1
cases_dir=tests/cases/reset_domains
cell_lib="${CELL_LIB:-/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib}"
work="${RESET_CASES_BUILD:-$root/build/reset_domains_cases}"
mkdir -p "$work"

cases=("$@")
if [ "${#cases[@]}" -eq 0 ]; then
  cases=("$cases_dir"/*.v)
fi
if [ ! -f "${cases[0]}" ]; then
  echo "no cases in $cases_dir"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for case_file in "${cases[@]}"; do
  name="$(basename "$case_file" .v)"
  expect="$(sed -n 's|^// expect: *||p' "$case_file")"
  message="$(sed -n 's|^// message: *||p' "$case_file")"
  config="$(sed -n 's|^// config: *||p' "$case_file")"
  liberty="$(sed -n 's|^// liberty: *||p' "$case_file")"
  partition="$(sed -n 's|^// partition: *||p' "$case_file")"
  if [ "$expect" != PASS ] && [ "$expect" != FAIL ] || [ -z "$message" ]; then
    echo "$name: FAIL, the case gives no verdict or message"
    failed=$((failed + 1))
    continue
  fi

  # Run the check with the case's settings
  log="$work/$name.log"
  options=(--config "$cases_dir/${config:-common.toml}" --liberty "$cell_lib")
  for file in $liberty; do options+=(--liberty "$file"); done
  for file in $partition; do options+=(--partition "$file"); done
  python3 tests/reset_domains.py "$case_file" "${options[@]}" > "$log" 2>&1
  status=$?
  verdict="$(tail -n 1 "$log")"

  # Compare the verdict, the exit code and the message
  if [ "$expect" = PASS ]; then want_status=0; else want_status=1; fi
  if [ "$status" -eq "$want_status" ] && [[ "$verdict" == "reset_domains: $expect"* ]] \
      && grep -qF -- "$message" "$log"; then
    passed=$((passed + 1))
    echo "$name: pass, $verdict"
  else
    failed=$((failed + 1))
    echo "$name: FAIL, expected $expect with \"$message\", got exit $status and \"$verdict\" (log $log)"
    tail -n 5 "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
