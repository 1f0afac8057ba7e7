#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/accumulator}
cases=$root/tests/cases/accumulator
mkdir -p "$build"

${PYTHON:-python3} "$here/accumulator_cases.py" --out "$cases"

# BUILD
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_accumulator -Mdir "$build/obj" -o tb_accumulator \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/models/fakeram_256x128.sv" \
  "$root/rtl/fpe_clock_gate.sv" "$root/rtl/fpe_sram_port.sv" "$root/rtl/fpe_sram_256x128.sv" "$root/rtl/fpe_accumulator.sv" \
  "$here/tb_accumulator.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

# RUNS
passed=0
failed=0
for case_file in "$cases"/*.in; do
  name=$(basename "$case_file" .in)
  for run in "0 1" "1 3" "1 11" "1 29"; do
    set -- $run
    log=$build/$name.stall$1.seed$2.log
    if "$build/obj/tb_accumulator" +CASE="$case_file" +LOG="$log" +STALL="$1" +SEED="$2" > "$log.out" 2>&1 &&
       ! grep -q "Error\|ERROR" "$log.out" && diff -q "$cases/$name.exp" "$log" > /dev/null; then
      passed=$((passed + 1))
    else
      echo "FAIL $name stall=$1 seed=$2 (see $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
