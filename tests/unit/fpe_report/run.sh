#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/spectrum/report
mkdir -p "$build"

# Behavioural clock gate: the cell model is not part of this bench.
cat > "$build/fpe_clock_gate.sv.new" <<'GATE'
module fpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic enable_latch;
  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end
  assign gated_clk = clk & enable_latch;
endmodule
GATE
cmp -s "$build/fpe_clock_gate.sv.new" "$build/fpe_clock_gate.sv" \
  || mv "$build/fpe_clock_gate.sv.new" "$build/fpe_clock_gate.sv"
rm -f "$build/fpe_clock_gate.sv.new"

sources=("$root/rtl/fpe_report.sv" "$root/rtl/fpe_stall.sv" "$build/fpe_clock_gate.sv" "$here/tb_fpe_report.sv")
binary=$build/obj/Vtb_fpe_report

# The build is redone when a source is newer than the binary.
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" -newer "$binary")" ]; then
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_fpe_report --Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
fi

# Plusargs go to the bench, for example +spoil=1234 to expect a wrong beat.
"$binary" "$@" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
