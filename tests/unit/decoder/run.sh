#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/decoder
out=$root/build/top_rtl/decoder
models=${MODELS:-$root/tb/models}
mkdir -p "$out"

python3 "$here/decoder_cases.py" --out "$here/cases"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_decoder -Mdir "$out/obj" -o tb_decoder \
  "$root/rtl/fpe_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/fpe_decoder.sv" "$here/tb_decoder.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

split_compare() {
  local expected=$1 got=$2
  diff <(grep -v '^W' "$expected") <(grep -v '^W' "$got") > /dev/null &&
    diff <(grep '^W' "$expected") <(grep '^W' "$got") > /dev/null
}

passed=0
failed=0
for case_file in "$here"/cases/*.in; do
  name=$(basename "$case_file" .in)
  for run in "0 1" "1 7" "1 23"; do
    set -- $run
    log=$out/$name.stall$1.seed$2.log
    if "$out/obj/tb_decoder" +CASE="$case_file" +LOG="$log" +STALL="$1" +SEED="$2" > "$log.out" 2>&1 &&
       ! grep -q "Error\|ERROR" "$log.out" &&
       split_compare "$here/cases/$name.exp" "$log"; then
      passed=$((passed + 1))
    else
      echo "FAIL $name stall=$1 seed=$2 (see $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
