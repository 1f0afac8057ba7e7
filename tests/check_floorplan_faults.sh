#!/bin/sh
set -eu
placed=${1:-build/fpe/placed.def}
work=${2:-build/fpe/floorplan-faults}
size_report=${3:-build/fpe/floorplan_size.txt}
spares=${4:-build/fpe/spares_placed.txt}
mkdir -p "$work"
status=0

expect_fail() {
    case_name=$1
    pattern=$2
    shift 2
    if ${PYTHON:-python3} flow/check_floorplan.py "$work/$case_name.def" --spares "$spares" "$@" > "$work/$case_name.log"; then
        echo "$case_name: the check passed a faulty floorplan"
        status=1
    elif grep -q "$pattern" "$work/$case_name.log"; then
        echo "$case_name: failed as expected ($(grep -m1 "$pattern" "$work/$case_name.log"))"
    else
        echo "$case_name: failed for another reason"
        cat "$work/$case_name.log"
        status=1
    fi
}

# COV bank 7 turned by 180 degrees
sed 's/\(u_cov_ram_7[./]u_macro fakeram7_128x64 + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 S ;/' "$placed" > "$work/rotated_macro.def"
expect_fail rotated_macro "orientation S"

# bits 0 and 1 of the input stream swapped
awk '
    /^    - s_axis_tdata\[0\] \+ NET/ { bit = 0 }
    /^    - s_axis_tdata\[1\] \+ NET/ { bit = 1 }
    /^    - / && !/s_axis_tdata\[[01]\] \+ NET/ { bit = -1 }
    bit == 0 && /FIXED/ { sub(/FIXED \( [0-9]+/, "FIXED ( " second) }
    bit == 1 && /FIXED/ { sub(/FIXED \( [0-9]+/, "FIXED ( " first) }
    { print }
' first="$(grep -A3 '^    - s_axis_tdata\[0\] + NET' "$placed" | sed -n 's/.*FIXED ( \([0-9]*\) .*/\1/p')" \
  second="$(grep -A3 '^    - s_axis_tdata\[1\] + NET' "$placed" | sed -n 's/.*FIXED ( \([0-9]*\) .*/\1/p')" \
  "$placed" > "$work/swapped_pins.def"
expect_fail swapped_pins "pin 0 from the west"

# DIE
die=$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' "$placed")
width=${die% *}
height=${die#* }

# die narrowed to 1.5:1
sed "s/^DIEAREA .*/DIEAREA ( 0 0 ) ( $((height * 3 / 2)) $height ) ;/" "$placed" > "$work/narrow_die.def"
expect_fail narrow_die "aspect ratio 1.50"

# die with a notch in the north-east corner
sed "s/^DIEAREA .*/DIEAREA ( 0 0 ) ( $width 0 ) ( $width $((height - 5000)) ) ( $((width - 5000)) $height ) ( 0 $height ) ;/" "$placed" > "$work/notched_die.def"
expect_fail notched_die "not a rectangle"

# die 10% larger each way, so the cells fill only about 52% of it
sed "s/^DIEAREA .*/DIEAREA ( 0 0 ) ( $((width * 11 / 10)) $((height * 11 / 10)) ) ;/" "$placed" > "$work/large_die.def"
expect_fail large_die "FAIL utilization 0.5"

# die 4% smaller each way, so the cells fill about 69% of it
sed "s/^DIEAREA .*/DIEAREA ( 0 0 ) ( $((width * 96 / 100)) $((height * 96 / 100)) ) ;/" "$placed" > "$work/small_die.def"
expect_fail small_die "FAIL utilization 0.6[89]"

# netlist 4% larger than the present one, which no longer fits the frozen die
cp "$placed" "$work/large_netlist.def"
awk '$1 == "cell_area_um2" { $2 = $2 * 1.04 } { print }' "$size_report" > "$work/large_netlist.txt"
expect_fail large_netlist "netlist utilization 0.6[3-9][0-9]* over 0.625" --size-report "$work/large_netlist.txt"

# MACROS AND CELLS
# the first standard cell put 1 um west of COV bank 7
bank=$(sed -n 's/.*u_cov_ram_7[./]u_macro fakeram7_128x64 + FIXED ( \([0-9]*\) \([0-9]*\) ).*/\1 \2/p' "$placed")
awk -v x=$((${bank% *} - 1000)) -v y=$((${bank#* } + 1080)) '
    /^COMPONENTS/ { inside = 1 }
    inside && !moved && $3 ~ /_ASAP7_75t_/ && $3 !~ /^TAPCELL/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )"); moved = 1 }
    { print }
' "$placed" > "$work/cell_in_halo.def"
expect_fail cell_in_halo "inside the 2.0 um halo of u_cov_ram_7"

# ACC bank 0 in R0, its pins facing the west edge
sed 's/\(u_acc_ram_0[./]u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' "$placed" > "$work/pins_to_edge.def"
expect_fail pins_to_edge "pins of u_acc_ram_0.u_macro face the die edge"

# LANES
# lane 5's registers moved 60 um west, across the spine into the west lanes
awk '
    /^COMPONENTS/ { inside = 1 }
    inside && /^    - u_lanes\.g_lane\\\[5\\\]\./ && /PLACED/ {
        match($0, /PLACED \( [0-9]+ /)
        x = substr($0, RSTART + 9, RLENGTH - 10) - 60000
        sub(/PLACED \( [0-9]+ /, "PLACED ( " x " ")
    }
    { print }
' "$placed" > "$work/lane_moved.def"
expect_fail lane_moved "lane 5 is .* um from the pin edge of COV bank 5"

# PINS
# bit 5 of the input stream 2 um above the south edge
awk '
    /^    - s_axis_tdata\[5\] \+ NET/ { bit = 1 }
    bit && /FIXED/ { sub(/FIXED \( [0-9]+ [0-9]+/, "FIXED ( " $4 " 2080"); bit = 0 }
    { print }
' "$placed" > "$work/pin_off_edge.def"
expect_fail pin_off_edge "pin s_axis_tdata\[5\] is not on the south edge"

# bit 5 of the input stream on M5
awk '
    /^    - s_axis_tdata\[5\] \+ NET/ { bit = 1 }
    bit && /LAYER M6/ { sub(/LAYER M6/, "LAYER M5"); bit = 0 }
    { print }
' "$placed" > "$work/pin_on_m5.def"
expect_fail pin_on_m5 "pin s_axis_tdata\[5\] on M5"

# SETTINGS
cp "$placed" "$work/signal_on_m8.def"
sed 's/-signal M2-M7/-signal M2-M8/' flow/wires.tcl > "$work/signal_on_m8.tcl"
expect_fail signal_on_m8 "signal routing reaches M8" --settings "$work/signal_on_m8.tcl"

# SPARES
# the first lane set's AO32x1 gone, so that the set is no longer full
first_set=$(sed -n 's/^    - \(spare_lane[0-9]_[0-9]*\)_AO32x1 .*/\1/p' "$placed" | head -n 1)
awk -v cell="${first_set}_AO32x1" '$1 == "-" && $2 == cell { skip = 1 } skip { if (/;/) skip = 0; next } { print }' \
    "$placed" > "$work/spare_kind_missing.def"
expect_fail spare_kind_missing "$first_set holds"

# the same set's NAND2x1 in RVT where its unit's plan says SLVT
sed "s/^\(    - ${first_set}_NAND2x1 NAND2x1_ASAP7_75t_\)SL /\1R /" "$placed" > "$work/spare_wrong_vt.def"
expect_fail spare_wrong_vt "${first_set}_NAND2x1 is NAND2x1_ASAP7_75t_R"

# the set's OA222x2 input A1 cut from the tie net
awk -v pin="( ${first_set}_OA222x2 A1 )" '{ i = index($0, pin); if (i) $0 = substr($0, 1, i - 1) substr($0, i + length(pin)) } { print }' \
    "$placed" > "$work/spare_untied.def"
expect_fail spare_untied "${first_set}_tie lacks \[('${first_set}_OA222x2', 'A1')\]"

# the set's INVx1 no longer dont_touch in the listing
awk -v cell="${first_set}_INVx1" '$1 == "cell" && $2 == cell { $8 = 0 } { print }' "$spares" > "$work/spare_touchable.txt"
cp "$placed" "$work/spare_touchable.def"
expect_fail spare_touchable "${first_set}_INVx1 is not dont_touch" --spares "$work/spare_touchable.txt"

# every set of lane 7 taken out, so that the lane's inner registers have no full set near
awk '$1 == "-" && $2 ~ /^spare_lane7_/ { skip = 1 } skip { if (/;/) skip = 0; next } { print }' \
    "$placed" > "$work/spare_far.def"
expect_fail spare_far "registers farther than .* um from every full set"

# eleven copies of the first lane set added, which takes the spares over their area budget
awk -v set="$first_set" '
    /^END COMPONENTS/ {
        for (copy = 1; copy <= 11; copy++)
            for (i = 1; i <= count; i++) {
                line = lines[i]
                sub(set "_", set "9" copy "_", line)
                print line
            }
    }
    { print }
    /^COMPONENTS/ { inside = 1 }
    inside && $1 == "-" && index($2, set "_") == 1 { lines[++count] = $0 }
' "$placed" > "$work/spare_over_budget.def"
expect_fail spare_over_budget "spare area .* um2 over the budget of"

# the set's NOR2x1 moved one site east since placement
awk -v cell="${first_set}_NOR2x1" '$1 == "cell" && $2 == cell { $4 = sprintf("%.3f", $4 + 0.054) } { print }' "$spares" > "$work/spare_moved.txt"
cp "$placed" "$work/spare_moved.def"
expect_fail spare_moved "spare cells changed since placement, such as \['${first_set}_NOR2x1'\]" --spares-start "$work/spare_moved.txt"

exit $status
