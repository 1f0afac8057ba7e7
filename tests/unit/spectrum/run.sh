#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/spectrum}
lanes_list=${LANES_LIST:-"8 6 10"}
mkdir -p "$build"

# Generator options such as --corrupt write their cases into the build folder, never over the committed set.
if [ $# -eq 0 ]; then
  cases=$root/tests/cases/spectrum
else
  cases=$build/cases
fi
${PYTHON:-python3} "$here/spectrum_cases.py" --out "$cases" "$@"

# A build is redone when a source is newer than its binary.
stale() {
  local binary=$1
  shift
  [ ! -x "$binary" ] || [ -n "$(find "$@" -newer "$binary")" ]
}

rtl=("$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/rtl/fpe_clock_gate.sv"
     "$root/rtl/fpe_spectrum.sv" "$root/rtl/fpe_spectrum_energy.sv" "$root/rtl/fpe_spectrum_peaks.sv")
memories=("$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/fakeram7_256x32.sv"
          "$root/rtl/fpe_sram_port.sv" "$root/rtl/fpe_sram_128x64.sv" "$root/rtl/fpe_sram_256x32.sv")
flags=(--binary --timing --assert -j "${JOBS:-4}" --x-assign unique -Wno-fatal -Wno-lint -Wno-style)

# PEAK RULES
if stale "$build/peaks/Vtb_fpe_spectrum_peaks" "${rtl[@]}" "$here/tb_fpe_spectrum_peaks.sv"; then
  verilator "${flags[@]}" --top-module tb_fpe_spectrum_peaks --Mdir "$build/peaks" \
    "${rtl[@]}" "$here/tb_fpe_spectrum_peaks.sv" > "$build/peaks.build.log" 2>&1 \
    || { tail -20 "$build/peaks.build.log"; exit 1; }
fi
"$build/peaks/Vtb_fpe_spectrum_peaks" +cases="$cases" | tee "$build/peaks.log"
grep -q "^PASS" "$build/peaks.log"

# SPECTRUM
bench=("$here/spectrum_lanes_model.sv" "$here/tb_fpe_spectrum.sv")
for lanes in $lanes_list; do
  if stale "$build/lanes$lanes/Vtb_fpe_spectrum" "${rtl[@]}" "${memories[@]}" "${bench[@]}"; then
    verilator "${flags[@]}" --top-module tb_fpe_spectrum -GLANES="$lanes" --Mdir "$build/lanes$lanes" \
      "${rtl[@]}" "${memories[@]}" "${bench[@]}" > "$build/lanes$lanes.build.log" 2>&1 \
      || { tail -20 "$build/lanes$lanes.build.log"; exit 1; }
  fi
  "$build/lanes$lanes/Vtb_fpe_spectrum" +cases="$cases" +verilator+rand+reset+2 +verilator+seed+$lanes \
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
    --Mdir "$build/real" "${rtl[@]}" "${memories[@]}" "${lane_rtl[@]}" \
    "$here/spectrum_lanes_real.sv" "$here/tb_fpe_spectrum.sv" > "$build/real.build.log" 2>&1 \
    || { tail -20 "$build/real.build.log"; exit 1; }
  "$build/real/Vtb_fpe_spectrum" +cases="$cases" +verilator+rand+reset+2 | tee "$build/real.log"
  grep -q '^PASS' "$build/real.log"
fi
