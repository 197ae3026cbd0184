#!/usr/bin/env bash
# runs every CI step, keeps going after a failure, and closes with one summary line
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A step whose failure stands as a row of signoff/pending is a listed miss:
# it is reported and counted, and CI goes on.
listed=()
listed_step() {
  local name=$1
  local key=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  elif grep -q "^$key " signoff/pending 2>/dev/null; then
    listed+=("$name")
    echo "MISS  $name  $((SECONDS - start)) s, listed in signoff/pending"
    tail -n 5 "$log_dir/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# a sign-off run passes only with the verdict that its scope allows
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" > "$out.txt" 2>&1
  local status=$?
  cat "$out.txt"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step lock signoff lock

# the bench on every level, coverage and mutants on the top
for level in dmc_port dmc_channel; do
  step "bench-$level" signoff_step "$log_dir/bench-$level" "signoff/$level.toml" --only lock,design,bench
done
step bench-dmc_top signoff_step "$log_dir/bench-dmc_top" signoff/dmc_top.toml \
  --only "lock,design,bench${CI_TOP_CHECKS:-}"
listed_step bench-credits bench-credits make bench-credits
step bench-credits-fault make bench-credits-fault

step reference-model python3 model/test_ref.py
step synthesis make synth
step placement make place-dmc_channel
step equivalence make equiv
step early make early
step floorplan-check make check-floorplan CHECK_FLOORPLAN_LEVELS=dmc_channel
step floorplan-check-fault make check-floorplan-fault
step stage-log-check-fault make check-stage-log-fault
step targets-check-fault make check-targets-fault check-targets-outline-fault
step cell-census-fault make cell-census-fault
step bench-simulator make bench-rtl
step directed-benches make cases
step directed-benches-fault make -k cases-fault
step reset-uses make check-reset-uses
step reset-uses-fault make check-reset-uses-fault
step bench-simulator-fault make bench-rtl-fault
step reset-from-unknown make xstate-rtl
step reset-from-unknown-fault make xstate-fault
step handoff-check-fault make handoff-fault
step picture-fault make floorplan-picture-fault

echo "failed steps: ${failures[*]:-none}"
echo "listed misses: ${listed[*]:-none}"
echo "ci: $passed passed, $failed failed, ${#listed[@]} listed misses"
[ "$failed" -eq 0 ]
