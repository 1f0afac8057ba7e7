#!/bin/sh
set -eu
placed=${1:-build/fpe/placed.def}
work=${2:-build/fpe/floorplan-faults}
mkdir -p "$work"
status=0

expect_fail() {
    case_name=$1
    pattern=$2
    if ${PYTHON:-python3} flow/check_floorplan.py "$work/$case_name.def" > "$work/$case_name.log"; then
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

exit $status
