#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/sram}
port=${PORT:-$root/rtl/fpe_sram_port.sv}
mkdir -p "$build"

rtl=("$here/tb_sram_stall.sv" "$root/rtl/fpe_sram_128x64.sv" "$root/rtl/fpe_sram_256x128.sv"
     "$root/rtl/fpe_sram_256x32.sv" "$port" "$root/rtl/fpe_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv")
project_models=("$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/fakeram_256x128.sv"
                "$root/tb/models/fakeram7_256x32.sv")

# The simulator has two states, so the strict model's X reads as a constant here and is caught only
# as a wrong word. The four-state run of the same bench is a separate make target.
status=0
for model in project strict; do
  if [[ $model == strict ]]; then
    models=("$here/fakeram_x.sv")
    defines=(-DSRAM_X_MODEL)
  else
    models=("${project_models[@]}")
    defines=()
  fi
  verilator --binary --timing --assert -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sram_stall --Mdir "$build/$model" -o sim "${defines[@]}" \
    "${rtl[@]}" "${models[@]}" > "$build/build_$model.log" 2>&1 \
    || { tail -20 "$build/build_$model.log"; exit 1; }

  "$build/$model/sim" > "$build/run_$model.log" 2>&1 || true
  grep -v "^- " "$build/run_$model.log"
  if ! grep -q "^PASS" "$build/run_$model.log" || grep -q "FAIL\|%Error\|ERROR" "$build/run_$model.log"; then
    status=1
  fi
done
exit $status
