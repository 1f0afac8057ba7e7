#!/bin/bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT:-$root/build/stall_reads}
python=${PYTHON:-python3}
rm -rf "$out/counts"
mkdir -p "$out/counts" "$out/monitor"

# MONITOR TEST
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module monitor_tb \
  --Mdir "$out/monitor/obj" "$here/monitor_tb.sv" "$here/stall_read_monitor.sv" "$here/stall_read_bind.sv" \
  "$root/rtl/fpe_sram_128x64.sv" "$root/rtl/fpe_sram_port.sv" "$root/rtl/fpe_clock_gate.sv" \
  "$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" > "$out/monitor/build.log" 2>&1 \
  || { tail -20 "$out/monitor/build.log"; exit 1; }
"$out/monitor/obj/Vmonitor_tb" > "$out/monitor/run.log" 2>&1
grep -v "^- " "$out/monitor/run.log"
grep -q "^PASS stall monitor" "$out/monitor/run.log" || exit 1

# BENCH WITH THE MONITOR
# The bench's own sources from the design's description, with the monitor and its bind added.
cd "$root"
"$python" - "$out/sources.f" "$here" <<'PY' || exit 1
import glob, json, sys
design = json.load(open("design.json"))
files = sorted(glob.glob("tb/models/*.sv")) + design["files"] + design["bench"]["files"]
files += [sys.argv[2] + "/stall_read_monitor.sv", sys.argv[2] + "/stall_read_bind.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PY
mapfile -t runs < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

selected=("$@")
if (( ${#selected[@]} == 0 )); then
  selected=($(seq 1 ${#runs[@]}))
fi

build_flag=()
bench_failures=0
: > "$out/runs.txt"
for run in "${selected[@]}"; do
  if [[ $run =~ ^[0-9]+$ ]]; then
    plusargs=${runs[$((run - 1))]}
    label=run$(printf "%02d" "$run")
  else
    plusargs=$run
    label=extra$(( $(wc -l < "$out/runs.txt") + 1 ))
  fi
  PYTHON=$python bash tests/run_bench.sh "${build_flag[@]}" -f "$out/sources.f" -o "$out/bench" \
    "$plusargs +stall_reads=$out/counts/$label.txt" || bench_failures=$((bench_failures + 1))
  build_flag=(-n)
  printf "%s\t%s\n" "$label" "$plusargs" >> "$out/runs.txt"
done

# TABLE
"$python" "$here/table.py" "$out/runs.txt" "$out/counts"
table=$?
(( bench_failures == 0 && table == 0 ))
