#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_checks.sh
# The project's checks in CI order, with a summary
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs

passed=0
failed=0
failures=()

# One check: a name and a command; its output goes to build/logs/check.NAME.log
run_check() {
  local name=$1
  shift
  local log=build/logs/check.$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-18s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-18s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes only with the verdict that its scope allows
signoff_verdict() {
  local config=$1
  local expected=$2
  shift 2
  signoff run signoff/$config.toml "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF $expected"
}

run_check bench          signoff_verdict trigger_engine_1200 PARTIAL --only lock,design,bench,mutants,coverage --out build/signoff/bench
run_check lock           signoff_verdict trigger_engine PARTIAL --only lock,design --out build/signoff/lock
run_check model          python3 -m model.selftest
run_check flow           make ci
run_check early          signoff_verdict trigger_engine_1200 PARTIAL --early build/place/3_2_scan_stitch.def --out build/signoff/early
run_check derivative     make ci VARIANT=wide_notch
run_check early_wide     signoff_verdict trigger_engine_wide_notch PARTIAL --early build/wide_notch/place/3_2_scan_stitch.def \
                           --out build/signoff/early_wide_notch

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
