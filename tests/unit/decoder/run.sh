#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/decoder}
cases=$root/tests/cases/decoder
mkdir -p "$build"

${PYTHON:-python3} "$here/decoder_cases.py" --out "$cases"

# BUILD
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_decoder -Mdir "$build/obj" -o tb_decoder \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/rtl/fpe_clock_gate.sv" \
  "$root/rtl/fpe_decoder.sv" "$here/tb_decoder.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

# Seed writes (W lines) are compared as a stream of their own, since stalls move them among the other lines.
split_compare() {
  local expected=$1 got=$2
  diff <(grep -v '^W' "$expected") <(grep -v '^W' "$got") > /dev/null &&
    diff <(grep '^W' "$expected") <(grep '^W' "$got") > /dev/null
}

# RUNS
passed=0
failed=0
for case_file in "$cases"/*.in; do
  name=$(basename "$case_file" .in)
  for run in "0 1" "1 7" "1 23"; do
    set -- $run
    log=$build/$name.stall$1.seed$2.log
    if "$build/obj/tb_decoder" +CASE="$case_file" +LOG="$log" +STALL="$1" +SEED="$2" > "$log.out" 2>&1 &&
       ! grep -q "Error\|ERROR" "$log.out" &&
       split_compare "$cases/$name.exp" "$log"; then
      passed=$((passed + 1))
    else
      echo "FAIL $name stall=$1 seed=$2 (see $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
