#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/accumulator
out=$root/build/top_rtl/accumulator
models=${MODELS:-$root/tb/models}
mkdir -p "$out"

python3 "$here/accumulator_cases.py" --out "$here/cases"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_accumulator -Mdir "$out/obj" -o tb_accumulator \
  "$root/rtl/fpe_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.sv" "$models/fakeram_256x128.sv" \
  "$root/rtl/fpe_sram_256x128.sv" "$root/rtl/fpe_accumulator.sv" "$here/tb_accumulator.sv" \
  > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

passed=0
failed=0
for case_file in "$here"/cases/*.in; do
  name=$(basename "$case_file" .in)
  for run in "0 1" "1 3" "1 11" "1 29"; do
    set -- $run
    log=$out/$name.stall$1.seed$2.log
    if "$out/obj/tb_accumulator" +CASE="$case_file" +LOG="$log" +STALL="$1" +SEED="$2" > "$log.out" 2>&1 &&
       ! grep -q "Error\|ERROR" "$log.out" && diff -q "$here/cases/$name.exp" "$log" > /dev/null; then
      passed=$((passed + 1))
    else
      echo "FAIL $name stall=$1 seed=$2 (see $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
