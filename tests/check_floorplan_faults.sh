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

expect_pass() {
    case_name=$1
    shift
    if ${PYTHON:-python3} flow/check_floorplan.py "$work/$case_name.def" --spares "$spares" "$@" > "$work/$case_name.log"; then
        echo "$case_name: passed as expected ($(grep -m1 "^spare distance after the ECO" "$work/$case_name.log"))"
    else
        echo "$case_name: the check failed a good layout"
        grep FAIL "$work/$case_name.log"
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
expect_fail large_netlist "netlist utilization 0.6[3-9][0-9]* over 0.628" --size-report "$work/large_netlist.txt"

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

# twenty copies of the first lane set added, which takes the spares over their area budget
awk -v set="$first_set" '
    /^END COMPONENTS/ {
        for (copy = 1; copy <= 20; copy++)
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

# SPARES AFTER A CHANGE
# Three gates of one set wired as a metal-only change wires them: AO32x1 inputs A1 and A2 on the
# first two nets of the design, its output and the INVx1 input on a new net, and NAND2x1 input B
# on a new net from the set's TIEHIx1. The sets are the first and last of the control unit, taken
# from the listing, because set numbers follow the placement. A placement can leave the control
# unit fewer than two sets, and then the next small unit's are taken.
for unit in control report spectrum stream; do
    unit_sets=$(awk -v unit="$unit" '$1 == "cell" && $2 ~ ("^spare_" unit "_[0-9]+_") { name = $2; sub(/_[^_]*$/, "", name); print name }' "$spares" | sort -u)
    eco_set=$(echo "$unit_sets" | head -n 1)
    far_set=$(echo "$unit_sets" | tail -n 1)
    if [ -n "$eco_set" ] && [ "$eco_set" != "$far_set" ]; then
        break
    fi
done
if [ -z "$eco_set" ] || [ "$eco_set" = "$far_set" ]; then
    echo "no unit of control, report, spectrum and stream has two spare sets in $spares"
    exit 1
fi
${PYTHON:-python3} - "$placed" "$work/eco.def" "$eco_set" <<'END_PYTHON'
import sys

source, target, group = sys.argv[1:]
moved = [f"( {group}_AO32x1 A1 )", f"( {group}_AO32x1 A2 )", f"( {group}_INVx1 A )", f"( {group}_NAND2x1 B )"]
new_nets = [f"    - eco2_net_0 ( {group}_AO32x1 Y ) ( {group}_INVx1 A ) + USE SIGNAL ;\n",
            f"    - {group}_tiehi ( {group}_TIEHIx1 H ) ( {group}_NAND2x1 B ) + USE SIGNAL ;\n"]
inside = tie = False
joined = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("NETS "):
            out.write(f"NETS {int(line.split()[1]) + len(new_nets)} ;\n")
            out.writelines(new_nets)
            inside = True
            continue
        if inside and line.startswith("    - "):
            net = line.split()[1]
            tie = net == f"{group}_tie"
            if joined < 2 and not net.startswith("spare_"):
                line = line.replace(f"- {net} ", f"- {net} {moved[joined]} ", 1)
                joined += 1
        if tie:
            for pin in moved:
                line = line.replace(" " + pin, "")
        out.write(line)
if joined < 2:
    sys.exit("no nets to join the spare inputs to")
END_PYTHON
cat > "$work/eco_used.txt" <<END_MAPPING
# three gates of $eco_set
use ${eco_set}_AO32x1 form_of eco2_cell_1 set $eco_set vt R distance_um 4.100
connect ${eco_set}_AO32x1 A1 _000001_
connect ${eco_set}_AO32x1 A2 _000002_
connect ${eco_set}_AO32x1 A3 tielo
connect ${eco_set}_AO32x1 Y eco2_net_0
use ${eco_set}_INVx1 form_of eco2_cell_2 set $eco_set vt R distance_um 2.300
connect ${eco_set}_INVx1 A eco2_net_0
use ${eco_set}_NAND2x1 form_of eco2_cell_3 set $eco_set vt R distance_um 2.000
connect ${eco_set}_NAND2x1 B tiehi
connect ${eco_set}_TIEHIx1 H ${eco_set}_tiehi
endpoint u_sequencer.wr_word[16]\$_DFF_P_ D eco2_net_1
tap _000001_ _175588_ A 233.100 3.300
summary cone_cells 3 spares_used 3 sets_used 1 max_distance_um 4.100
END_MAPPING
awk -v group="$eco_set" '$1 == "cell" && ($2 == group "_AO32x1" || $2 == group "_INVx1" || $2 == group "_NAND2x1") { $8 = 0 } { print }' \
    "$spares" > "$work/eco_spares.txt"

# the used spares without dont_touch, and with it
ln -sf eco.def "$work/eco_used.def"
expect_pass eco_used --spares "$work/eco_spares.txt" --spares-start "$spares" --spares-used "$work/eco_used.txt"
ln -sf eco.def "$work/eco_used_dont_touch.def"
expect_pass eco_used_dont_touch --spares-start "$spares" --spares-used "$work/eco_used.txt"

# the same layout held to the release's rules
ln -sf eco.def "$work/eco_unlisted.def"
expect_fail eco_unlisted "net eco2_net_0 reaches spare pins" --spares "$work/eco_spares.txt"

# an unused spare of the set no longer dont_touch
awk -v cell="${eco_set}_OA222x2" '$1 == "cell" && $2 == cell { $8 = 0 } { print }' "$work/eco_spares.txt" > "$work/eco_touchable.txt"
ln -sf eco.def "$work/eco_touchable.def"
expect_fail eco_touchable "${eco_set}_OA222x2 is not dont_touch" --spares "$work/eco_touchable.txt" --spares-start "$spares" --spares-used "$work/eco_used.txt"

# an unused spare of the set cut from the tie net
awk -v pin="( ${eco_set}_OA222x2 A1 )" '{ i = index($0, pin); if (i) $0 = substr($0, 1, i - 1) substr($0, i + length(pin)) } { print }' \
    "$work/eco.def" > "$work/eco_untied.def"
expect_fail eco_untied "${eco_set}_tie lacks \[('${eco_set}_OA222x2', 'A1')\]" --spares-start "$spares" --spares-used "$work/eco_used.txt"

# a used spare no longer locked
awk -v cell="${eco_set}_AO32x1" '$1 == "cell" && $2 == cell { $7 = "PLACED" } { print }' "$work/eco_spares.txt" > "$work/eco_unlocked.txt"
ln -sf eco.def "$work/eco_unlocked.def"
expect_fail eco_unlocked "${eco_set}_AO32x1 is PLACED, not LOCKED" --spares "$work/eco_unlocked.txt" --spares-start "$spares" --spares-used "$work/eco_used.txt"

# the TIEHIx1 left out of the mapping while it drives its net
grep -v "_TIEHIx1 H" "$work/eco_used.txt" > "$work/eco_tiehi.txt"
ln -sf eco.def "$work/eco_tiehi.def"
expect_fail eco_tiehi "${eco_set}_TIEHIx1 drives net ${eco_set}_tiehi, but the spare mapping does not use it" \
    --spares-start "$spares" --spares-used "$work/eco_tiehi.txt"

# MAPPING
# a register listed as a used spare, a spare listed twice, and a use line cut short
for fault_case in not_spare twice unparsed; do
    cp "$work/eco_used.txt" "$work/eco_$fault_case.txt"
    ln -sf eco.def "$work/eco_$fault_case.def"
done
echo "use _175588_ form_of eco2_cell_4 set $eco_set vt R distance_um 1.000" >> "$work/eco_not_spare.txt"
grep "^use ${eco_set}_INVx1 " "$work/eco_used.txt" >> "$work/eco_twice.txt"
echo "use ${eco_set}_NOR2x1 form_of" >> "$work/eco_unparsed.txt"
expect_fail eco_not_spare "_175588_ (.*) is not a spare cell" --spares-start "$spares" --spares-used "$work/eco_not_spare.txt"
expect_fail eco_twice "${eco_set}_INVx1 is listed twice" --spares-start "$spares" --spares-used "$work/eco_twice.txt"
expect_fail eco_unparsed "unparsed use line" --spares-start "$spares" --spares-used "$work/eco_unparsed.txt"

# the used list without the start listing, which holds the spares in their places
ln -sf eco.def "$work/eco_no_start.def"
expect_fail eco_no_start "needs --spares-start" --spares "$work/eco_spares.txt" --spares-used "$work/eco_used.txt"

# DISTANCE AFTER A CHANGE
# One cell of a second set used as well. Registers that lose their nearest full set may then lie
# beyond the distance bound, which after a change is listed and not a fault.
cp "$work/eco_used.txt" "$work/eco_far.txt"
echo "use ${far_set}_INVx1 form_of eco2_cell_5 set $far_set vt R distance_um 3.000" >> "$work/eco_far.txt"
ln -sf eco.def "$work/eco_far.def"
expect_pass eco_far --spares "$work/eco_spares.txt" --spares-start "$spares" --spares-used "$work/eco_far.txt"

exit $status
