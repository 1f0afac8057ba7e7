#!/usr/bin/env bash
set -euo pipefail
: "${SIMULATE:?the simulator command of tools/tools.mk}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$3
window=${WINDOW:-256}
mkdir -p "$out"

# CELL MODELS
# The routed netlist has clock gates of every size, which behave as the kit's ICGx1.
python3 "$here/cells.py" --netlist "$netlist" --lib-dir "$PLATFORM_DIR/lib/NLDM" --output "$out/cells.v"
gates=$(grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u)
if [ -z "$gates" ]; then
    echo "no clock gate in $netlist"
    exit 1
fi
for gate in $gates; do
    sed "s/ICGx1_ASAP7_75t_L/$gate/" "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
done > "$out/gates.v"

# SHIFT
# Every flop holds a shifted bit once the longest chain has filled; the dump covers WINDOW rows
# after that.
longest=$(awk '$1 == "chain" { if ($8 > n) n = $8 } END { print n }' "$chains")
start=$((longest + 64))
cd "$out"
rm -f shift.vcd
$SIMULATE cells.v gates.v "$root"/tb/models/fakeram*.sv "$netlist" "$here/scan_tb.sv" \
  +cycles=$((start + window)) +seed="${SEED:-1}" +trace=scan_trace.txt +dump=shift.vcd +dump_from=$start \
  > power_sim.log 2>&1 || { tail -20 power_sim.log; exit 1; }
python3 "$here/check.py" "$chains" scan_trace.txt > power_check.log || { tail -5 power_check.log; exit 1; }
test -s shift.vcd || { echo "no dump written"; exit 1; }
