#!/usr/bin/env bash
# Runs the checks of every landing and prints one line per check, in a fixed order.
# The function sign-off, the other simulation checks and the layout checks share
# no build folder, so the three groups run side by side, each check of a group
# after the one before it. They check the default product, Odemira-SDP-14;
# signoff-bench12 runs the lock, design and bench checks of the twelve-bank
# configuration.
# A failing check whose name stands as a row in tb/pending (a key without a
# colon) is a listed miss: it is printed as such and does not fail the run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

function=(
  signoff-function
  figure-opened
)
simulation=(
  signoff-bench12
  units
  guard-mutants
  bank-latency
  xcheck
  xcheck-bad
  bank-latency-bad
  bench-figure-bad
  bench-banks-bad
  rules
  rules12
  rules-r20
  rules-bad
  figure-opened-bad
)
layout=(
  placed
  floorplan-check
  vt-check
  signoff-early
  equiv-synth
  equiv-placed
  strip-spares-bad
  spare-check-placed
  spare-check-bad
  scan-shift
  scan-shift-bad
)
checks=("${function[@]}" "${simulation[@]}" "${layout[@]}")
if [ $# -gt 0 ]; then
  checks=("$@")
  function=()
  simulation=("$@")
  layout=()
fi

listed() {
  [ -f tb/pending ] && grep -Eq "^$1([[:space:]]|$)" tb/pending
}

# Each check leaves its status and time in build/checks/CHECK.result.
run_group() {
  local check start status
  for check in "$@"; do
    rm -f "build/checks/$check.result"
    start=$(date +%s)
    make --no-print-directory "$check" > "build/checks/$check.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - start ))" > "build/checks/$check.result"
  done
}

started=$(date +%s)
run_group "${function[@]}" &
function_pid=$!
run_group "${layout[@]}" &
layout_pid=$!
run_group "${simulation[@]}"
wait "$function_pid" "$layout_pid"

passed=0
failed=0
misses=0
for check in "${checks[@]}"; do
  log=build/checks/$check.log
  if ! read -r status seconds < "build/checks/$check.result"; then
    status=1
    seconds=0
  fi
  if [ "$status" -eq 0 ]; then
    verdict=PASS
    passed=$((passed + 1))
  elif listed "$check"; then
    verdict="FAIL (listed miss)"
    misses=$((misses + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-18s %-20s %5ss\n' "$check" "$verdict" "$seconds"
  if [ "$verdict" != PASS ]; then
    tail -15 "$log" | sed 's/^/    /'
  fi
  grep -h '^SIGNOFF ' "$log" | tail -1 | sed 's/^/    /'
done

echo "wall time $(( $(date +%s) - started ))s"
echo "listed misses: $misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
