#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="${BUILD:-$root/build/unit/lane}"
cases="$root/tests/cases/lane"
mkdir -p "$build"

${PYTHON:-python3} "$here/gen_cases.py" --out "$cases"

status=0
for lanes in 8 6; do
  mkdir -p "$build/lanes$lanes"
  (cd "$build/lanes$lanes" && verilator --binary -j "${JOBS:-4}" --assert -Wno-fatal -Wno-lint -Wno-style \
      --top tb_lane_array -GLANES=$lanes -F "$here/rtl.f" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
      "$root/rtl/fpe_clock_gate.sv" "$here/tb_lane_array.sv" > build.log 2>&1) \
    || { echo "build failed, see $build/lanes$lanes/build.log"; exit 1; }
  for case in "$cases"/*_$lanes.hex; do
    for stall in 0 1 2 3; do
      if ! "$build/lanes$lanes/obj_dir/Vtb_lane_array" +case="$case" +stall=$stall +seed=$stall \
          > "$build/lanes$lanes/run.log" 2>&1; then
        status=1
      fi
      grep -E "checks|MISMATCH|Assertion|rror" "$build/lanes$lanes/run.log" || status=1
    done
  done
done

if [ $status -ne 0 ]; then
  echo "LANE UNIT TEST FAILED"
  exit 1
fi
echo "LANE UNIT TEST PASSED"
