#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=${2:-$BUILD_DIR/equiv}
lib_dir=$PLATFORM_DIR/lib/NLDM
macros="fakeram_256x128 fakeram7_128x64 fakeram7_256x32"

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real folder and reads everything from the one below.
mkdir -p "$work/in"
work=$(realpath "$work")
inputs=$work/in

# LIBRARIES AT SS
libs=()
for vt in LVT SLVT RVT; do
  for group in AO INVBUF OA SIMPLE; do
    date=211120
    [[ $group == INVBUF ]] && date=220122
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $macros; do
  libs+=("$lib_dir/$macro.lib")
done

# SYNTHESIS WITH STAGES
# The flow's synthesis is run again with its stages, which guide the proof. It must give the
# flow's netlist back, or the stages would describe another design.
mkdir -p "$inputs/synth"
OUT_DIR=$inputs/synth STAGES_DIR=$inputs/stages gatesyn tools/synth_stages.tcl > "$work/synth.log" 2>&1
if ! cmp -s "$inputs/synth/synth.v" "$BUILD_DIR/synth.v"; then
  echo "equiv: synthesis with stages gave another netlist than $BUILD_DIR/synth.v" >&2
  exit 1
fi

# REFERENCE
# The RTL ties scan_out low and the netlist drives it from the chains, so the port is taken
# off both sides. scan_in stays: the netlist reads it only while scan_en is high.
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top fpe_top -G LANES="$LANES" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/ref_findings.txt" -o "$inputs/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# NETLIST WITHOUT SCAN_OUT AND TAPS
python3 - "$netlist" "$inputs/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body = body.replace("output [7:0] scan_out;", "wire [7:0] scan_out;", 1)
body = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.MULTILINE)
open(sys.argv[2], "w").write(header + ";" + body)
EOF

# JOB
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fpe_top'
verilog_design2_top: 'fpe_top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
