#!/usr/bin/env bash
set -euo pipefail
: "${SIMULATE:?the simulator command of tools/tools.mk}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$3
mkdir -p "$out"

# CELL MODELS
python3 "$here/cells.py" --netlist "$netlist" --lib-dir "$PLATFORM_DIR/lib/NLDM" --output "$out/cells.v"

# SHIFT
# Two lengths of the longest chain plus 64 rows, so that every chain gives back a whole
# chain's worth of bits after it has filled.
longest=$(awk '$1 == "chain" { if ($8 > n) n = $8 } END { print n }' "$chains")
cycles=$((2 * longest + 64))
cd "$out"
$SIMULATE cells.v "$root"/tb/models/*.sv "$netlist" "$here/scan_tb.sv" \
  +cycles=$cycles +seed="${SEED:-1}" +trace=scan_trace.txt > scan_sim.log 2>&1 || { tail -20 scan_sim.log; exit 1; }

# CHECK
python3 "$here/check.py" "$chains" scan_trace.txt
