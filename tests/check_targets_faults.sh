#!/bin/sh
set -eu
build=${1:-build/fpe}
work=${2:-$build/target-faults}
python=${PYTHON:-python3}
layout_run=${LAYOUT_RUN:?the layout tool command comes from tools/tools.mk}
mkdir -p "$work"
status=0

expect_fail() {
    case_name=$1
    pattern=$2
    shift 2
    if "$@" > "$work/$case_name.log" 2>&1; then
        echo "$case_name: the check passed a faulty design"
        status=1
    elif grep -q "$pattern" "$work/$case_name.log"; then
        echo "$case_name: failed as expected ($(grep -m1 "$pattern" "$work/$case_name.log"))"
    else
        echo "$case_name: failed for another reason"
        tail -n 20 "$work/$case_name.log"
        status=1
    fi
}

# ROUTED LAYOUT
# one signal segment moved from M7 to M8
awk '
    /^NETS / { inside = 1 }
    inside && !moved && /NEW M7 \(/ { sub(/NEW M7 \(/, "NEW M8 ("); moved = 1 }
    { print }
' "$build/final.def" > "$work/wire_on_m8.def"
expect_fail wire_on_m8 "FAIL signal wires on M8" \
    $python flow/check_floorplan.py "$work/wire_on_m8.def" --routed

# one via from M6 to M7 replaced by one from M7 to M8
awk '
    /^NETS / { inside = 1 }
    inside && !moved && / VIA67$/ { sub(/ VIA67$/, " VIA78"); moved = 1 }
    { print }
' "$build/final.def" > "$work/via_to_m8.def"
expect_fail via_to_m8 "FAIL signal wires on M8" \
    $python flow/check_floorplan.py "$work/via_to_m8.def" --routed

# the placed layout given as the routed one
expect_fail no_wires "FAIL no signal wires" \
    $python flow/check_floorplan.py "$build/placed.def" --routed

# THRESHOLD VOLTAGE
# The Vt check reads only the components, so the copies stop there.
# Every RVT cell turned SLVT, since LVT and SLVT together can stay under the bound.
sed -e '/^END COMPONENTS/q' -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$build/final.def" > "$work/rvt_to_slvt.def"
expect_fail rvt_to_slvt "FAIL SLVT share" $python flow/check_vt.py "$work/rvt_to_slvt.def"

sed -e '/^END COMPONENTS/q' -e 's/\(INVx1_ASAP7_75t\)_R /\1 /' "$build/final.def" > "$work/no_flavour.def"
expect_fail no_flavour "FAIL .* cells of no known flavour" $python flow/check_vt.py "$work/no_flavour.def"

# SCAN CHAINS
# chain 7 left out
awk '$1 == "chain" { keep = $2 != 7 } !started || keep { print } $1 == "chain" { started = 1 }' \
    "$build/scan_chains.txt" > "$work/seven_chains.txt"
expect_fail seven_chains "FAIL 7 chains, not 8" \
    $python flow/check_scan.py "$build/final.v" "$work/seven_chains.txt"

# three flops taken out of chain 0, with its length put right
awk '
    $1 == "chain" { current = $2; position = 0 }
    $1 == "chain" && $2 == 0 { for (field = 3; field < NF; field++) if ($field == "length") $(field + 1) -= 3 }
    $1 != "chain" && !/^#/ && current == 0 && ++position >= 10 && position < 13 { next }
    { print }
' "$build/scan_chains.txt" > "$work/short_chain.txt"
expect_fail short_chain "FAIL chains are not balanced" \
    $python flow/check_scan.py "$build/final.v" "$work/short_chain.txt"

# CLOCK SKEW
# Eight buffers ahead of one register's clock pin delay it by well over 60 ps at SS.
cat > "$work/skew.tcl" <<'EOF'
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_db $::env(CLOCK_SOURCE)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
        break
    }
}
set register [$inst getName]
lassign [$inst getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
for {set stage 0} {$stage < 8} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $register/CLK] -location $location -buffer_name skew
}
puts "eight buffers ahead of $register/CLK"
write_db $::env(CLOCK_SKEWED)
EOF
CLOCK_SOURCE=$build/6_final.odb CLOCK_SKEWED=$work/skewed.odb $layout_run "$work/skew.tcl" > "$work/skew.log" 2>&1
expect_fail skewed_clock "clock skew .* exceeds 60 ps" \
    env BUILD_DIR="$work" CLOCK_CORNER=ss CLOCK_DB="$work/skewed.odb" SKEW_LIMIT=60 $layout_run flow/check_clock.tcl
rm -f "$work/skewed.odb"

exit $status
