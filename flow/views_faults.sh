#!/bin/bash
set -u
views=${1:-build/fpe/views}
def_file=${2:-build/fpe/final.def}
work=${3:-build/fpe/views_faults}
python=${PYTHON:-python3}
status=0

VIEW_FILES="fpe_top.gds fpe_top.lef fpe_top_ss.lib fpe_top_ff.lib fpe_top_ss.spef fpe_top_ff.spef fpe_top.v
    fpe_func.sdc fpe_shift.sdc fpe_func_model.sdc flat_ss.txt flat_ff.txt"

# Each case is a set of links to the good views, with one file replaced by a changed copy.
expect_fail() {
    case_name=$1
    pattern=$2
    if "$python" flow/views_check.py --views "$work/$case_name" --def "$def_file" --pins flow/fpe.pins \
        > "$work/$case_name.log"; then
        echo "$case_name: the check passed faulty views"
        status=1
    elif grep -q "^FAULT.*$pattern" "$work/$case_name.log"; then
        echo "$case_name: failed as expected ($(grep -m1 "^FAULT.*$pattern" "$work/$case_name.log"))"
    else
        echo "$case_name: failed for another reason"
        grep FAULT "$work/$case_name.log"
        status=1
    fi
}

link_views() {
    rm -rf "${work:?}/$1"
    mkdir -p "$work/$1"
    for file in $VIEW_FILES; do
        ln -s "$(realpath "$views/$file")" "$work/$1/$file"
    done
}

own_copy() {
    rm "$work/$1/$2"
    cp "$views/$2" "$work/$1/$2"
}

mkdir -p "$work"

# The good views must pass here first, or no case below means anything.
link_views good
if "$python" flow/views_check.py --views "$work/good" --def "$def_file" --pins flow/fpe.pins > "$work/good.log"; then
    echo "good: passed"
else
    echo "good: the good views fail"
    grep FAULT "$work/good.log"
    exit 1
fi

# ABSTRACT
# core_clk lifted 1 um off the south edge
link_views clock_pin_lifted
own_copy clock_pin_lifted fpe_top.lef
sed -i '/PIN core_clk/,/END core_clk/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) \([0-9.]*\) ;/RECT  \1 1 \2 1.16 ;/' \
    "$work/clock_pin_lifted/fpe_top.lef"
expect_fail clock_pin_lifted "core_clk is not on M6 at the south edge"

# VDD with its M9 straps alone, as the abstract writer gives it
link_views vdd_off_m8
own_copy vdd_off_m8 fpe_top.lef
"$python" - "$work/vdd_off_m8/fpe_top.lef" <<'EOF'
import re
import sys
path = sys.argv[1]
text = open(path).read()
pin = re.search(r"  PIN VDD\n.*?  END VDD\n", text, re.S)
ports = re.sub(r"    PORT\n      LAYER M8 ;\n.*?    END\n", "", pin.group(0), flags=re.S)
assert ports != pin.group(0)
open(path, "w").write(text[:pin.start()] + ports + text[pin.end():])
EOF
expect_fail vdd_off_m8 "VDD has no shape on M8"

# the whole die blocked on M8 again, over the supply pins
link_views m8_obstructed
own_copy m8_obstructed fpe_top.lef
sed -i 's/^  OBS$/  OBS\n    LAYER M8 ;\n     RECT  0 0 292.464 182.79 ;/' "$work/m8_obstructed/fpe_top.lef"
expect_fail m8_obstructed "LEF has obstructions on M8"

# TIMING MODELS
# the first setup arc of the SS model renamed away
link_views setup_arc_missing
own_copy setup_arc_missing fpe_top_ss.lib
sed -i '0,/timing_type : setup_rising/s//timing_type : non_seq_setup_rising/' "$work/setup_arc_missing/fpe_top_ss.lib"
expect_fail setup_arc_missing "has no setup arc"

# the FF model with the SS delays, as a session with both corners loaded wrote it
link_views ff_with_ss_delays
rm "$work/ff_with_ss_delays/fpe_top_ff.lib"
sed 's/library (fpe_top_ss)/library (fpe_top_ff)/' "$views/fpe_top_ss.lib" > "$work/ff_with_ss_delays/fpe_top_ff.lib"
expect_fail ff_with_ss_delays "clock-to-out at SS is not above FF"

# one setup value of the SS model, the one read at zero slews, 20 ps later
link_views ss_setup_moved
own_copy ss_setup_moved fpe_top_ss.lib
"$python" - "$work/ss_setup_moved/fpe_top_ss.lib" <<'EOF'
import re
import sys
path = sys.argv[1]
text = open(path).read()
value = re.compile(r'values\("(-?[\d.]+)').search(text, text.index("timing_type : setup_rising;"))
text = text[:value.start(1)] + f"{float(value.group(1)) + 20:.2f}" + text[value.end(1):]
open(path, "w").write(text)
EOF
expect_fail ss_setup_moved "lib ss: setup of m_axis_tready"

# every clock-to-output table of one FF output 20 ps later
link_views ff_output_moved
own_copy ff_output_moved fpe_top_ff.lib
"$python" - "$work/ff_output_moved/fpe_top_ff.lib" <<'EOF'
import re
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("m_axis_tlast")')
end = text.index("pin(", start + 1)
later = lambda match: f"{float(match.group(0)) + 20:.2f}"
shifted = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                 lambda table: table.group(1) + re.sub(r"-?\d+(?:\.\d+)?", later, table.group(2)) + table.group(3),
                 text[start:end], flags=re.S)
assert shifted != text[start:end]
open(path, "w").write(text[:start] + shifted + text[end:])
EOF
expect_fail ff_output_moved "lib ff: clock-to-output of m_axis_tlast"

# FLAT TIMING AND OTHER VIEWS
# a line of the SS flat report that the check cannot read
link_views flat_unparsed
own_copy flat_unparsed flat_ss.txt
echo "output m_axis_tlast clock_to_output n/a" >> "$work/flat_unparsed/flat_ss.txt"
expect_fail flat_unparsed "unparsed line"

# an input left out of the FF flat report
link_views flat_port_missing
own_copy flat_port_missing flat_ff.txt
sed -i '/^input rst_n /d' "$work/flat_port_missing/flat_ff.txt"
expect_fail flat_port_missing "input rst_n is missing"

# a model SDC without the late cell derate that the comparison of clock-to-output needs
link_views derate_missing
own_copy derate_missing fpe_func_model.sdc
sed -i '/set_timing_derate -late/d' "$work/derate_missing/fpe_func_model.sdc"
expect_fail derate_missing "no late cell derate"

# a routed netlist that has lost the scan outputs
link_views netlist_port_missing
own_copy netlist_port_missing fpe_top.v
sed -i '/^ output \[7:0\] scan_out;$/d' "$work/netlist_port_missing/fpe_top.v"
expect_fail netlist_port_missing "netlist ports differ"

# no GDS among the views
link_views gds_missing
rm "$work/gds_missing/fpe_top.gds"
expect_fail gds_missing "gds: FileNotFoundError"

exit $status
