#!/bin/bash
set -u
views=${1:-build/fpe/views}
def_file=${2:-build/fpe/final.def}
work=${3:-build/fpe/views_faults}
python=${PYTHON:-python3}
status=0

# Each case is a copy of the good views with one file changed.
expect_fail() {
    case_name=$1
    pattern=$2
    if "$python" flow/views_check.py --views "$work/$case_name" --def "$def_file" --pins flow/fpe.pins \
        > "$work/$case_name.log"; then
        echo "$case_name: the check passed faulty views"
        status=1
    elif grep -q "$pattern" "$work/$case_name.log"; then
        echo "$case_name: failed as expected ($(grep -m1 "$pattern" "$work/$case_name.log"))"
    else
        echo "$case_name: failed for another reason"
        grep FAULT "$work/$case_name.log"
        status=1
    fi
}

copy_views() {
    rm -rf "${work:?}/$1"
    mkdir -p "$work/$1"
    cp "$views"/fpe_top.lef "$views"/fpe_top_ss.lib "$views"/fpe_top_ff.lib "$work/$1"
}

# core_clk lifted 1 um off the south edge
copy_views clock_pin_lifted
sed -i '/PIN core_clk/,/END core_clk/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) \([0-9.]*\) ;/RECT  \1 1 \2 1.16 ;/' \
    "$work/clock_pin_lifted/fpe_top.lef"
expect_fail clock_pin_lifted "core_clk is not on M6 at the south edge"

# the first setup arc of the SS model renamed away
copy_views setup_arc_missing
sed -i '0,/timing_type : setup_rising/s//timing_type : non_seq_setup_rising/' "$work/setup_arc_missing/fpe_top_ss.lib"
expect_fail setup_arc_missing "has no setup arc"

# the FF model with the SS delays, as a session with both corners loaded wrote it
copy_views ff_with_ss_delays
sed 's/library (fpe_top_ss)/library (fpe_top_ff)/' "$views/fpe_top_ss.lib" > "$work/ff_with_ss_delays/fpe_top_ff.lib"
expect_fail ff_with_ss_delays "clock-to-out at SS is not above FF"

exit $status
