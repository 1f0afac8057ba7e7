#!/bin/bash
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD:-$repo/build/unit/subspace}
cases=$repo/tests/cases/subspace
mkdir -p "$build"

rtl="$repo/rtl/fpe_subspace.sv $repo/rtl/fpe_subspace_product.sv $repo/rtl/fpe_subspace_drain.sv
     $repo/rtl/fpe_subspace_gs.sv $repo/rtl/fpe_subspace_mac.sv $repo/rtl/fpe_subspace_energy.sv
     $repo/rtl/fpe_rsqrt.sv $repo/rtl/fpe_rsqrt_seed.sv $repo/rtl/fpe_clock_gate.sv
     $repo/rtl/fpe_sram_port.sv $repo/rtl/fpe_sram_128x64.sv"
bench="$here/tb_fpe_subspace.sv $here/subspace_lanes_model.sv
       $repo/tb/models/fakeram7_128x64.sv $repo/tb/models/ICGx1_ASAP7_75t_L.sv"

${PYTHON:-python3} "$here/subspace_cases.py" generate "$cases" > /dev/null

# The two builds run side by side, each with half the jobs.
build_lanes() {
  local lanes=$1
  local binary=$build/lanes$lanes/sim
  if [ -x "$binary" ] && [ -z "$(find $rtl $bench -newer "$binary")" ]; then
    return 0
  fi
  verilator --binary --timing --assert -j $(( (${JOBS:-4} + 1) / 2 )) --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_fpe_subspace -GLANES=$lanes \
    --Mdir "$build/lanes$lanes" -o sim $rtl $bench > "$build/lanes$lanes.build.log" 2>&1 \
    || { tail -30 "$build/lanes$lanes.build.log"; return 1; }
}
build_lanes 8 & build8=$!
build_lanes 4 & build4=$!
wait $build8
wait $build4

failed=0
for lanes in 8 4; do
  seed=1
  for name in full rank1 weak residue copy held; do
    count=8
    if [ $name = copy ]; then
      count=2
    elif [ $name = held ]; then
      count=3
    fi
    for stall in 0 1; do
      seed=$((seed + 1))
      result=$build/$name.lanes$lanes.stall$stall.txt
      log=$build/$name.lanes$lanes.stall$stall.log
      if ! "$build/lanes$lanes/sim" +cov="$cases/$name.cov.hex" +out="$result" \
           +stall=$stall +iterations=$count +verilator+rand+reset+2 +verilator+seed+$((lanes * 100 + seed)) > "$log" 2>&1; then
        echo "FAIL $name lanes $lanes stall $stall (simulation)"; tail -5 "$log"; failed=1; continue
      fi
      if grep -q "%Error\|Assertion failed" "$log"; then
        echo "FAIL $name lanes $lanes stall $stall (assertion)"; grep -m 5 "%Error\|Assertion" "$log"; failed=1; continue
      fi
      if ${PYTHON:-python3} "$here/subspace_cases.py" check "$cases/$name.lanes$lanes.exp" "$result"; then
        echo "PASS $name lanes $lanes stall $stall: $(grep CYCLES "$log")"
      else
        echo "FAIL $name lanes $lanes stall $stall (results)"; failed=1
      fi
    done
  done
done
# Shortest and longest iteration counts
for count in 1 15; do
  result=$build/full.iterations$count.txt
  log=$build/full.iterations$count.log
  "$build/lanes8/sim" +cov="$cases/full.cov.hex" +out="$result" +stall=1 +iterations=$count \
    +verilator+rand+reset+2 +verilator+seed+$((900 + count)) > "$log" 2>&1 || true
  if ! grep -q "%Error\|Assertion failed" "$log" \
     && ${PYTHON:-python3} "$here/subspace_cases.py" check "$cases/full.iterations$count.lanes8.exp" "$result"; then
    echo "PASS full lanes 8 iterations $count stall 1: $(grep CYCLES "$log")"
  else
    echo "FAIL full lanes 8 iterations $count"; failed=1
  fi
done
exit $failed
