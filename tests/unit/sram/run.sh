#!/bin/bash
# Builds the SRAM wrapper test with the project's macro and clock-gate models and runs it.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/sram}
wrapper=${WRAPPER:-$root/rtl/fpe_sram_128x64.sv}
port=${PORT:-$root/rtl/fpe_sram_port.sv}
mkdir -p "$build"

verilator --binary --timing --assert -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sram_stall --Mdir "$build/obj" -o sim \
  "$here/tb_sram_stall.sv" "$wrapper" "$port" "$root/rtl/fpe_clock_gate.sv" \
  "$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/sim" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log" && ! grep -q "FAIL\|%Error" "$build/run.log"
