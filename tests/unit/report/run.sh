#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/report}
mkdir -p "$build"

sources=("$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/rtl/fpe_clock_gate.sv" "$root/rtl/fpe_report.sv"
         "$root/rtl/fpe_stall.sv" "$here/tb_fpe_report.sv")
binary=$build/obj/Vtb_fpe_report

# The build is redone when a source is newer than the binary.
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" -newer "$binary")" ]; then
  verilator --binary --timing --assert -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_fpe_report --Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
fi

# Plusargs go to the bench, for example +spoil=1234 to expect a wrong beat.
"$binary" "$@" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
