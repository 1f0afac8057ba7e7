#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/models}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module models_tb -j "${JOBS:-4}" \
  --Mdir "$build/obj" -o Vmodels_tb "$root"/tb/models/*.sv "$here/ram_check.sv" "$here/models_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/Vmodels_tb" | tee "$build/run.log"
grep -q "^MODELS PASS" "$build/run.log"
