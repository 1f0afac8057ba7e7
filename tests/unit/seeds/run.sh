#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/seeds}
rtl=${RTL_DIR:-$root/rtl}
cases=$root/tests/cases/seeds
threads=${JOBS:-4}
mkdir -p "$build/runs"

# CASES
# The committed cases must equal what the generator writes from the model now.
${PYTHON:-python3} "$here/seed_race_cases.py" --out "$build/cases" > "$build/cases.log"
if ! diff -r "$cases" "$build/cases" > "$build/cases.diff"; then
  echo "FAIL tests/cases/seeds differs from the generator's output (see $build/cases.diff)"
  exit 1
fi
cat "$build/cases.log"

# BUILD
shopt -s nullglob
sources=("$root"/tb/models/*.sv "$rtl"/*.sv "$here/tb_seed_race.sv")
shopt -u nullglob
if [[ ! -f $rtl/fpe_top.sv ]]; then
  echo "FAIL no fpe_top.sv in $rtl"
  exit 1
fi
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_seed_race -Mdir "$build/obj" -o tb_seed_race "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
}

# RUNS
# The raced cell's subspace, its probe included, ends about 2,775 cycles after its last beat on this
# design, so the sweep puts the packet's last beat on each cycle from well before to well after that
# point. Runs go on after an RTL assertion, so that its report beats are checked too.
delays=${DELAYS:-$(seq 2745 2805)}
for delay in $delays; do
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n || true
  done
  {
    status=0
    "$build/obj/tb_seed_race" +delay="$delay" +cases="$cases" +verilator+error+limit+100 || status=$?
    echo "exit status $status"
  } > "$build/runs/delay$delay.log" 2>&1 &
done
wait || true

passed=0
failed=()
whole_seen=0
unseeded_seen=0
for delay in $delays; do
  log=$build/runs/delay$delay.log
  if grep -q "^exit status 0$" "$log" && grep -q "^PASS delay $delay:" "$log" &&
     ! grep -q -e "%Error" -e "%Fatal" -e "^FAIL" "$log"; then
    grep "^PASS" "$log"
    passed=$((passed + 1))
    grep -q "cell 0 with the whole table" "$log" && whole_seen=$((whole_seen + 1))
    grep -q "cell 0 without seeds" "$log" && unseeded_seen=$((unseeded_seen + 1))
  else
    echo "FAIL delay $delay (see $log)"
    grep "^FAIL" "$log" | sed 's/^/     /' || true
    errors=$(grep "%Error" "$log" | grep -v "tb_seed_race.sv" || true)
    if [[ -n $errors ]]; then
      echo "     $(wc -l <<< "$errors") RTL assertion errors, the first: $(head -1 <<< "$errors")"
    fi
    grep -q "^exit status" "$log" || echo "     no exit status"
    failed+=("$delay")
  fi
done
echo "$passed passed, ${#failed[@]} failed${failed:+: delays ${failed[*]}}"

# A sweep that never crosses the start of the spectrum proves nothing.
if (( whole_seen == 0 || unseeded_seen == 0 )); then
  echo "FAIL cell 0 passed with the whole table at $whole_seen delays and without seeds at $unseeded_seen, so the sweep missed the start of its spectrum"
  exit 1
fi
(( ${#failed[@]} == 0 ))
