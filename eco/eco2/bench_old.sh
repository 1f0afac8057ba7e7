#!/bin/bash
# Runs ECO 2's bench runs on release 1.4's RTL against the patched cases. Every run must fail,
# and the first mismatch of each must be a header (beat number 0).
set -uo pipefail
out=${1:?build folder}
mkdir -p "$out"
printf '%s\n' tb/models/*.sv $(ls rtl/*.sv | sort) tb/fpe_tb.sv > "$out/sources.f"
mapfile -t runs < <(${PYTHON:-python3} -c '
import json
for plusargs in json.load(open("eco/eco2/design.json"))["bench"]["plusargs"]:
    print(plusargs)')
if (( ${#runs[@]} == 0 )); then
  echo "bench_old: no runs in eco/eco2/design.json"
  exit 1
fi

bash tests/run_bench.sh -f "$out/sources.f" -o "$out" "${runs[@]}" > "$out/summary.txt" 2>&1
cat "$out/summary.txt"

status=0
passed=$(grep -c '^PASS ' "$out/summary.txt")
failed=$(grep -c '^FAIL ' "$out/summary.txt")
if (( passed > 0 || failed != ${#runs[@]} )); then
  echo "bench_old: $passed of ${#runs[@]} runs passed on release 1.4's RTL, $failed failed"
  status=1
fi
for log in "$out"/logs/*.log; do
  first=$(grep -m1 '^ERROR' "$log")
  if [[ $first != *"beat number 0"* ]]; then
    echo "bench_old: $(basename "$log" .log) does not fail first on a header: ${first:-no ERROR line}"
    status=1
  fi
done
(( status == 0 )) && echo "bench_old: all ${#runs[@]} runs fail on release 1.4's RTL, each first on a header"
exit $status
