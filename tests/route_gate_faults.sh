#!/bin/bash
set -u
database=${1:-build/fpe/6_final.odb}
work=${2:-build/fpe/route_gate_faults}
layout=${LAYOUT:?LAYOUT names the layout tool command}
python=${PYTHON:-python3}
mkdir -p "$work"
status=0

# Each case is one session in functional mode at SS, with only the checks that the fault concerns.
# The fault is a Tcl file sourced right after the database is read, or a changed input file.
expect_fail() {
    case_name=$1
    checks=$2
    expected=$3
    reason=$4
    shift 4
    start=$(date +%s)
    env "$@" GATE_DB="$database" GATE_MODE=func GATE_CORNER=ss GATE_CHECKS="$checks" \
        GATE_REPORT="$work/$case_name.txt" BUILD_DIR="$work" \
        $layout flow/route_gate.tcl > "$work/$case_name.log" 2>&1
    seconds=$(( $(date +%s) - start ))
    for check in $expected; do
        if grep -q "^FAIL $check " "$work/$case_name.txt" 2>/dev/null; then
            echo "$case_name: $(grep -m1 "^FAIL $check " "$work/$case_name.txt") as expected (${seconds} s)"
        else
            echo "$case_name: $check did not fail (${seconds} s)"
            tail -n 20 "$work/$case_name.log"
            status=1
        fi
    done
    if ! grep -q "$reason" "$work/$case_name.txt" 2>/dev/null; then
        echo "$case_name: the report does not name the fault ($reason)"
        status=1
    fi
}

fault() {
    cat > "$work/$1.tcl"
}

# CONSTRAINTS
sed '$a set_load 4 [get_ports no_such_port]' constraints/fpe_func.sdc > "$work/port_missing.sdc"
expect_fail port_missing "sdc" func_sdc "no_such_port" GATE_SDC="$work/port_missing.sdc"

sed '/scan_out/d' constraints/fpe_func.sdc > "$work/output_delay_missing.sdc"
expect_fail output_delay_missing "unconstrained" func_unconstrained "unconstrained: scan_out" GATE_SDC="$work/output_delay_missing.sdc"

# ROUTING
fault wire_destroyed <<'EOF'
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
        puts "fault: wire of [$net getName] destroyed"
        odb::dbWire_destroy [$net getWire]
        break
    }
}
EOF
expect_fail wire_destroyed "wiring" routed_nets "unrouted: " GATE_FAULT="$work/wire_destroyed.tcl"

# PLACEMENT
# Rows stop at the macros, so a cell moved onto one is out of its rows. It keeps the site grid
# and the orientation of its row, so that nothing else is wrong.
fault cell_on_macro <<'EOF'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
set box [$macro getBBox]
set row [lindex [$block getRows] 0]
set origin_x [lindex [$row getOrigin] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        lassign [$inst getLocation] x y
        set x [expr {$origin_x + (([$box xMin] - $origin_x) / $site_width + 20) * $site_width}]
        set y [expr {$y + (([$box yMin] - $y) / (2 * $row_height) + 2) * 2 * $row_height}]
        puts "fault: [$inst getName] moved onto [$macro getName]"
        $inst setLocation $x $y
        break
    }
}
EOF
expect_fail cell_on_macro "placement" placement "DPL-0004" GATE_FAULT="$work/cell_on_macro.tcl"

fault cell_on_cell <<'EOF'
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
        lappend cells $inst
    }
    if {[llength $cells] == 2} break
}
lassign $cells moved target
puts "fault: [$moved getName] moved onto [$target getName]"
$moved setOrient [$target getOrient]
$moved setLocation {*}[$target getLocation]
EOF
expect_fail cell_on_cell "placement" placement "Overlap" GATE_FAULT="$work/cell_on_cell.tcl"

fault macro_off_die <<'EOF'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts "fault: [$inst getName] moved half across the east edge"
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[[$block getDieArea] xMax] - [[$inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
        $inst setPlacementStatus FIRM
        break
    }
}
EOF
expect_fail macro_off_die "macros" macros "inside core 0" GATE_FAULT="$work/macro_off_die.tcl"

# SUPPLIES
fault supply_pin_loose <<'EOF'
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
        puts "fault: [$inst getName]/VDD disconnected"
        [$inst findITerm VDD] disconnect
        break
    }
}
EOF
expect_fail supply_pin_loose "supply" supply_pins "VDD is on no net" GATE_FAULT="$work/supply_pin_loose.tcl"

# A VDD shape on M9 below the straps, joined to nothing.
fault grid_island <<'EOF'
set block [ord::get_db_block]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M9] 100 100 600 600 STRIPE
puts "fault: floating VDD shape on M9"
EOF
expect_fail grid_island "supply" grid_VDD "grid VDD: " GATE_FAULT="$work/grid_island.tcl"

# DESIGN RULES
# The router's report gets a violation, and the layout a VSS bar across M3 wires at the centre of the die.
cat > "$work/route_drc.rpt" <<'EOF'
violation type: Short
	srcs: net:a net:b
	bbox = (10.0000, 10.0000) - (10.1000, 10.0200) on Layer M2
EOF
fault drc_short <<'EOF'
set block [ord::get_db_block]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M3] 133000 83000 135000 83200 STRIPE
puts "fault: VSS bar on M3"
EOF
expect_fail drc_short "drc" "route_drc final_drc" "final_drc: violation type" GATE_ROUTE_DRC="$work/route_drc.rpt" GATE_FAULT="$work/drc_short.tcl"

# SLACK
sed 's/-period 678/-period 300/; s/-hold 8/-hold 300/' constraints/fpe_func.sdc > "$work/tight_clock.sdc"
expect_fail tight_clock "setup hold" "func_setup_ss func_hold_ss" "worst slack -" GATE_SDC="$work/tight_clock.sdc"

# PENDING LIST
# A listed miss is reported and passes, a listed check that passes is stale, and an unlisted miss fails.
cat > "$work/pending_report.txt" <<'EOF'
PASS func_setup_ss 18.12
FAIL route_drc 1
PASS func_hold_ff 8.79
FAIL wiring 3
EOF
printf 'route_drc  violations left by the router\nfunc_hold_ff  hold at FF\nfpe:drc  a key of sign-off\n' > "$work/pending_list"
if "$python" flow/route_gate_pending.py "$work/pending_report.txt" "$work/pending_list" > "$work/pending.log"; then
    echo "pending: the comparison passed a stale row and an unlisted miss"
    status=1
elif grep -q "^PENDING route_drc" "$work/pending.log" && grep -q "^STALE   func_hold_ff" "$work/pending.log" \
    && grep -q "^FAIL    wiring" "$work/pending.log" && ! grep -q "fpe:drc" "$work/pending.log"; then
    echo "pending: listed miss kept, stale row and unlisted miss failed as expected"
else
    echo "pending: failed for another reason"
    cat "$work/pending.log"
    status=1
fi
printf 'route_drc  violations left by the router\nwiring  opens\n' > "$work/pending_list"
if ! "$python" flow/route_gate_pending.py "$work/pending_report.txt" "$work/pending_list" > "$work/pending.log"; then
    echo "pending: the comparison failed with every miss listed"
    cat "$work/pending.log"
    status=1
fi

exit $status
