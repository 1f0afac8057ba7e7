#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/spectrum
lanes_list=${LANES_LIST:-"8 6 10"}
mkdir -p "$build"

# Behavioural clock gate: the cell model is not part of this bench.
# It is only rewritten when it changes, so that the builds below can be reused.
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

# A build is redone when a source is newer than its binary.
stale() {
  local binary=$1
  shift
  [ ! -x "$binary" ] || [ -n "$(find "$@" -newer "$binary")" ]
}

python3 "$here/spectrum_cases.py" --out "$build/cases" "$@"

rtl=("$root/rtl/fpe_spectrum.sv" "$root/rtl/fpe_spectrum_energy.sv" "$root/rtl/fpe_spectrum_peaks.sv"
     "$build/fpe_clock_gate.sv")
flags=(--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style)

# PEAK RULES
if stale "$build/peaks/Vtb_fpe_spectrum_peaks" "${rtl[@]}" "$here/tb_fpe_spectrum_peaks.sv"; then
  verilator "${flags[@]}" --top-module tb_fpe_spectrum_peaks --Mdir "$build/peaks" \
    "${rtl[@]}" "$here/tb_fpe_spectrum_peaks.sv" > "$build/peaks.build.log" 2>&1 \
    || { tail -20 "$build/peaks.build.log"; exit 1; }
fi
"$build/peaks/Vtb_fpe_spectrum_peaks" +cases="$build/cases" | tee "$build/peaks.log"
grep -q "^PASS" "$build/peaks.log"

# SPECTRUM
bench=("$here/spectrum_sram_model.sv" "$here/spectrum_lanes_model.sv" "$here/tb_fpe_spectrum.sv")
for lanes in $lanes_list; do
  if stale "$build/lanes$lanes/Vtb_fpe_spectrum" "${rtl[@]}" "${bench[@]}"; then
    verilator "${flags[@]}" --top-module tb_fpe_spectrum -GLANES="$lanes" --Mdir "$build/lanes$lanes" \
      "${rtl[@]}" "${bench[@]}" > "$build/lanes$lanes.build.log" 2>&1 \
      || { tail -20 "$build/lanes$lanes.build.log"; exit 1; }
  fi
  "$build/lanes$lanes/Vtb_fpe_spectrum" +cases="$build/cases" +verilator+seed+$lanes \
    | tee "$build/lanes$lanes.log"
  grep -q '^PASS' "$build/lanes$lanes.log"
done

# PROJECT LANE ARRAY
# Optional, because its build takes about half a minute: REAL_LANES=1.
if [ "${REAL_LANES:-0}" = 1 ]; then
  lane_rtl=()
  for name in booth_encoder booth_row partial_products compressor_4to2 compressor_array \
              carry_save_adder carry_skip_adder tree_front tree_back rotator lane lane_array; do
    lane_rtl+=("$root/rtl/fpe_$name.sv")
  done
  verilator "${flags[@]}" --top-module tb_fpe_spectrum -GLANES=8 +define+LANE_MODEL=spectrum_lanes_real \
    --Mdir "$build/real" "${rtl[@]}" "${lane_rtl[@]}" "$here/spectrum_sram_model.sv" \
    "$here/spectrum_lanes_real.sv" "$here/tb_fpe_spectrum.sv" > "$build/real.build.log" 2>&1 \
    || { tail -20 "$build/real.build.log"; exit 1; }
  "$build/real/Vtb_fpe_spectrum" +cases="$build/cases" | tee "$build/real.log"
  grep -q '^PASS' "$build/real.log"
fi
