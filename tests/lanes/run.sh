#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# The report beats of multipath depend on the lane count (up to 8), those of framing do not.
case_name=${CASE:-multipath}
lane_counts=${LANE_COUNTS:-"4 6 8 10"}

build_lanes() {
  local lanes=$1
  local out=build/lanes/$lanes
  mkdir -p "$out"

  # top level with its default lane count changed
  sed "s/parameter int LANES = [0-9]*/parameter int LANES = $lanes/" rtl/fpe_top.sv > "$out/fpe_top.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$out/fpe_top.sv"; then
    echo "no LANES default found in rtl/fpe_top.sv" > "$out/build.log"
    return 1
  fi
  sed "s|^rtl/fpe_top.sv$|$out/fpe_top.sv|" rtl/files.f > "$out/files.f"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module fpe_tb -j 2 --Mdir "$out/obj" -o Vfpe_tb \
    tb/models/*.sv -f "$out/files.f" tb/fpe_tb.sv > "$out/build.log" 2>&1
}

# BUILDS
# Two builds run side by side with two jobs each.
declare -A build_status
set -- $lane_counts
while (( $# > 0 )); do
  build_lanes "$1" & first=$!
  if (( $# > 1 )); then
    build_lanes "$2" & second=$!
  fi
  wait $first
  build_status[$1]=$?
  if (( $# > 1 )); then
    wait $second
    build_status[$2]=$?
    shift
  fi
  shift
done

# RUNS
failures=0
for lanes in $lane_counts; do
  out=build/lanes/$lanes
  start=$(date +%s.%N)
  if (( build_status[$lanes] != 0 )); then
    verdict="FAIL (build, see $out/build.log)"
  else
    cp "tests/cases/$case_name.in" "$out/"
    ${PYTHON:-python3} model/fpe_model.py --expect "tests/cases/$case_name.in" --lanes "$lanes" > "$out/$case_name.exp"
    "$out/obj/Vfpe_tb" +case="$case_name" +case_dir="$out" +seed="$lanes" +bubble=20 +bp=30 \
      +verilator+rand+reset+2 +verilator+seed+"$lanes" > "$out/run.log" 2>&1
    if [[ $(grep -v '^- ' "$out/run.log" | tail -1) == "BENCH PASS" ]] && ! grep -q "%Error" "$out/run.log"; then
      verdict=PASS
    else
      verdict="FAIL (see $out/run.log)"
    fi
  fi
  [[ $verdict == PASS ]] || failures=$((failures + 1))
  printf "LANES %-3s %-10s %s, %.1f s\n" "$lanes" "$case_name" "$verdict" "$(echo "$(date +%s.%N) - $start" | bc)"
  grep -m 3 "ERROR" "$out/run.log" 2>/dev/null | sed 's/^/     /'
done
(( failures == 0 ))
