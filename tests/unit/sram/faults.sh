#!/bin/bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/sram_faults}
rm -rf "$build"
mkdir -p "$build"

# SIM, when set, compiles and runs a bench at once with the files given last (the four-state
# simulator, from the Makefile). Without it every case is built with Verilator, in two states.
sim=${SIM:-}

wrappers=("$root/rtl/fpe_sram_128x64.sv" "$root/rtl/fpe_sram_256x128.sv" "$root/rtl/fpe_sram_256x32.sv"
          "$root/rtl/fpe_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv")
project_models=("$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/fakeram_256x128.sv"
                "$root/tb/models/fakeram7_256x32.sv")

"${PYTHON:-python3}" "$here/port_faults.py" "$root/rtl/fpe_sram_port.sv" "$build" > "$build/faults.txt" || exit 1

# CASES
# name, port file, expected with the project's models, expected with the strict ones
cases=("rtl $root/rtl/fpe_sram_port.sv pass pass")
while read -r name project strict; do
  cases+=("$name $build/$name/fpe_sram_port.sv $project $strict")
done < "$build/faults.txt"

run_case() {
  local label=$1 port=$2 model=$3
  local folder=$build/$label/$model
  local files=("$here/tb_sram_stall.sv" "${wrappers[@]}" "$port")
  local defines=()
  mkdir -p "$folder"
  case $model in
    project) files+=("${project_models[@]}") ;;
    strict) files+=("$here/fakeram_x.sv"); defines=(-DSRAM_X_MODEL) ;;
    checked) files+=("${project_models[@]}"); defines=(-DSRAM_X_MODEL) ;;
  esac
  if [[ -n $sim ]]; then
    (cd "$folder" && $sim "${defines[@]}" "${files[@]}") > "$folder/run.log" 2>&1
  else
    verilator --binary --timing --assert -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_sram_stall --Mdir "$folder/obj" -o sim "${defines[@]}" "${files[@]}" \
      > "$folder/build.log" 2>&1 && "$folder/obj/sim" > "$folder/run.log" 2>&1
  fi
}

# A run is judged caught on a FAIL line of the bench or an error of an assertion; a run that ends
# on neither verdict line did not run.
verdict() {
  local log=$1
  if [[ ! -f $log ]] || ! grep -q "^PASS three wrappers\|^FAIL three wrappers" "$log"; then
    echo broken
  elif grep -q "^FAIL\|%Error\|ERROR" "$log"; then
    echo caught
  else
    echo pass
  fi
}

checks_of() {
  sed -n 's/^FAIL [0-9]*x[0-9]* .*first at cycle [0-9]*: //p; s/^FAIL [0-9]*x[0-9]* coverage: .*/coverage/p' "$1" |
    sed -e 's/^unknown word taken.*/X taken/' -e 's/^word .* taken.*/wrong word/' \
        -e 's/.*macro clock edges.*/clock edges/' -e 's/^model .*/model/' | sort -u | paste -sd, -
}

scenarios_of() {
  sed -n 's/^FAIL [0-9]*x[0-9]* \([^:]*\):.*/\1/p' "$1" | sed 's/ o-*[0-9]* L[0-9]*$//' | sort -u | paste -sd' ' -
}

# RUNS
failures=0
printf "%-13s %-8s %-7s %-7s %-28s %s\n" fault model result wanted checks scenarios
report() {
  local label=$1 model=$2 wanted=$3
  local folder=$build/$label/$model result shown
  result=$(verdict "$folder/run.log")
  shown=$result
  [[ $result == pass && $wanted == missed ]] && shown=missed
  printf "%-13s %-8s %-7s %-7s %-28s %s\n" "$label" "$model" "$shown" "$wanted" "$(checks_of "$folder/run.log")" \
    "$(scenarios_of "$folder/run.log")"
  if [[ $shown != "$wanted" ]]; then
    failures=$((failures + 1))
  fi
}

for entry in "${cases[@]}"; do
  read -r label port project strict <<< "$entry"
  run_case "$label" "$port" project
  report "$label" project "$project"
  run_case "$label" "$port" strict
  report "$label" strict "$strict"
done

# The strict model's own check needs four states: the project's model keeps its word while gated.
if [[ -n $sim ]]; then
  run_case model "$root/rtl/fpe_sram_port.sv" checked
  report model checked caught
fi

echo "$failures unexpected results"
(( failures == 0 ))
