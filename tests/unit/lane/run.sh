#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/lane"
build="${BUILD:-$root/build/lane}"
cases="$root/tests/cases/lane"
mkdir -p "$build"

# Behavioural stand-in for the kit's clock gate, for simulation only.
cat > "$build/fpe_clock_gate.sv" <<'MODEL'
module fpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic enable_latched;
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end
  assign gated_clk = clk & enable_latched;
endmodule
MODEL

python3 "$here/gen_cases.py" --out "$cases"

status=0
for lanes in 8 6; do
  mkdir -p "$build/lanes$lanes"
  (cd "$build/lanes$lanes" && verilator --binary -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
      --top tb_lane_array -GLANES=$lanes -F "$here/rtl.f" "$build/fpe_clock_gate.sv" \
      "$here/tb_lane_array.sv" > build.log 2>&1) || { echo "build failed, see $build/lanes$lanes/build.log"; exit 1; }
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

# Four-state run of two cases in the simulator.
for case in phasor_8 ops_8; do
  (cd "$build" && poppy sim --threads 4 --build-threads 4 --top tb_lane_array -F "$here/rtl.f" \
      "$build/fpe_clock_gate.sv" "$here/tb_lane_array.sv" +case="$cases/$case.hex" +stall=3 +seed=7 \
      > "$build/poppy_$case.log" 2>&1) || status=1
  grep -E "checks|MISMATCH|rror" "$build/poppy_$case.log" || status=1
done

if [ $status -ne 0 ]; then
  echo "LANE UNIT TEST FAILED"
  exit 1
fi
echo "LANE UNIT TEST PASSED"
