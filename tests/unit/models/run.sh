#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/tb/models_unit
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module models_tb -j 4 --Mdir "$out/obj" -o Vmodels_tb \
  tb/models/*.sv tests/unit/models/ram_check.sv tests/unit/models/models_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/Vmodels_tb" | tee "$out/run.log"
grep -q "^MODELS PASS" "$out/run.log"
