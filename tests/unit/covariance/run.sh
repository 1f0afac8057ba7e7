#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/covariance}
cases=$root/tests/cases/covariance
mkdir -p "$build"

${PYTHON:-python3} "$here/gen_cases.py" --out "$cases" > "$build/cases.txt"

sources=(
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
    "$root/tb/models/fakeram_256x128.sv"
    "$root/tb/models/fakeram7_128x64.sv"
    "$root/rtl/fpe_clock_gate.sv"
    "$root/rtl/fpe_sram_port.sv"
    "$root/rtl/fpe_sram_256x128.sv"
    "$root/rtl/fpe_sram_128x64.sv"
    "$root/rtl/fpe_booth_encoder.sv"
    "$root/rtl/fpe_booth_row.sv"
    "$root/rtl/fpe_partial_products.sv"
    "$root/rtl/fpe_compressor_4to2.sv"
    "$root/rtl/fpe_compressor_array.sv"
    "$root/rtl/fpe_carry_save_adder.sv"
    "$root/rtl/fpe_carry_skip_adder.sv"
    "$root/rtl/fpe_tree_front.sv"
    "$root/rtl/fpe_tree_back.sv"
    "$root/rtl/fpe_rotator.sv"
    "$root/rtl/fpe_lane.sv"
    "$root/rtl/fpe_lane_array.sv"
    "$root/rtl/fpe_covariance_recursion.sv"
    "$root/rtl/fpe_covariance.sv"
    "$here/cov_lane_model.sv"
    "$here/tb_fpe_covariance.sv"
)

# lanes, then 0 for the lane model or 1 for the lane array RTL
build_bench() {
    local lanes=$1 lane_rtl=$2
    local name="lanes${lanes}_rtl${lane_rtl}"
    verilator --binary --timing --assert -j "${JOBS:-4}" -O1 -CFLAGS -O0 --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
        --top-module tb_fpe_covariance -GLANES="$lanes" -GLANE_RTL="$lane_rtl" \
        -Mdir "$build/obj_$name" -o sim "${sources[@]}" > "$build/build_$name.log" 2>&1 \
        || { tail -30 "$build/build_$name.log"; exit 1; }
}

passed=0
failed=0

run_case() {
    local bench=$1 name=$2 n=$3 e_in=$4 extra=$5
    local log_free="$build/${name}_${bench}_free.log"
    local log_stall="$build/${name}_${bench}_stall.log"
    local args=(+case="$cases/$name" +n="$n" +e_in="$e_in" +verilator+rand+reset+2 $extra)
    local ok=1
    "$build/obj_$bench/sim" "${args[@]}" +stall=0 > "$log_free" 2>&1 || ok=0
    "$build/obj_$bench/sim" "${args[@]}" +stall=1 +seed="$((n + e_in * 7))" > "$log_stall" 2>&1 || ok=0
    local sig_free sig_stall
    sig_free=$(grep -o 'SIGNATURE.*' "$log_free" || true)
    sig_stall=$(grep -o 'SIGNATURE.*' "$log_stall" || true)
    if [ "$ok" = 1 ] && [ -n "$sig_free" ] && [ "$sig_free" = "$sig_stall" ]; then
        passed=$((passed + 1))
        echo "PASS $bench $name $(grep -o 'CYCLES.*' "$log_free")"
    else
        failed=$((failed + 1))
        echo "FAIL $bench $name (logs in $build)"
        grep -h 'MISMATCH\|FAIL\|Error\|error\|SIGNATURE' "$log_free" "$log_stall" | head -12 || true
    fi
}

build_bench 8 0
while read -r name n e_in; do
    run_case lanes8_rtl0 "$name" "$n" "$e_in" ""
done < "$build/cases.txt"
run_case lanes8_rtl0 n100_e3 100 3 "+drain_early=1"

build_bench 8 1
run_case lanes8_rtl1 n32_e3 32 3 ""
run_case lanes8_rtl1 n100_e0 100 0 ""
run_case lanes8_rtl1 n1024_full 1024 0 ""

build_bench 5 1
run_case lanes5_rtl1 n32_e0 32 0 ""
run_case lanes5_rtl1 n100_e3 100 3 ""
run_case lanes5_rtl1 n1024_e3 1024 3 ""

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
