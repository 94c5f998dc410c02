#!/usr/bin/env bash
# Runs the checks of every landing in order and prints one line per check.
# A failing check whose name stands in signoff/pending (a key without a colon)
# is a listed miss: it is printed as such and does not fail the run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

checks=(
  signoff-function
  units
  bank-latency
  xcheck
  xcheck-bad
  bank-latency-bad
  bench-figure-bad
  placed
  floorplan-check
  vt-check
  signoff-early
  equiv-synth
  equiv-placed
  scan-shift
  scan-shift-bad
)
if [ $# -gt 0 ]; then
  checks=("$@")
fi

listed() {
  [ -f signoff/pending ] && grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

passed=0
failed=0
misses=0
for check in "${checks[@]}"; do
  log=build/checks/$check.log
  start=$(date +%s)
  if make --no-print-directory "$check" > "$log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  elif listed "$check"; then
    verdict="FAIL (listed miss)"
    misses=$((misses + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-18s %-20s %5ss\n' "$check" "$verdict" "$(( $(date +%s) - start ))"
  if [ "$verdict" != PASS ]; then
    tail -15 "$log" | sed 's/^/    /'
  fi
  grep -h '^SIGNOFF ' "$log" | tail -1 | sed 's/^/    /'
done

echo "listed misses: $misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
