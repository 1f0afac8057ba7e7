#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"

# Longest first. Two units run side by side with two build jobs each, so that at most four run at a time.
units=${UNITS:-"covariance lane spectrum subspace sram decoder report models accumulator"}
slots=2
export JOBS=2

run_unit() {
  local unit=$1
  local start verdict
  start=$(date +%s.%N)
  if BUILD=$out/$unit bash "$here/$unit/run.sh" > "$out/$unit.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  echo "$verdict" > "$out/$unit.verdict"
  printf "%-4s %-12s %7.1f s\n" "$verdict" "$unit" "$(echo "$(date +%s.%N) - $start" | bc)"
  if [[ $verdict == FAIL ]]; then
    tail -5 "$out/$unit.log" | sed "s/^/     $unit: /"
  fi
}

for unit in $units; do
  rm -f "$out/$unit.verdict"
  while (( $(jobs -rp | wc -l) >= slots )); do
    wait -n
  done
  run_unit "$unit" &
done
wait

passed=0
failed=0
for unit in $units; do
  if [[ $(cat "$out/$unit.verdict" 2>/dev/null) == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
(( failed == 0 ))
