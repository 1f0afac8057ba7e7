#!/usr/bin/env bash
set -uo pipefail
power=${1:?the power folder of a sign-off run}
netlist=${2:?the routed netlist that was measured}
work=${3:-build/power/breakdown-faults}
limits=${4:-signoff/fpe.limits.toml}
python=${PYTHON:-python3}
root=$(cd "$(dirname "$0")/../.." && pwd)
report=$(dirname "$power")/report.json
activity=$(dirname "$power")/activity/activity.tcl
mkdir -p "$work"
status=0

expect_fail() {
  local case_name=$1 pattern=$2 folder=$3
  if "$python" "$root/flow/power_breakdown.py" "$folder" --netlist "$netlist" --report "$report" \
      --activity "$activity" --limits "$limits" > "$work/$case_name.log" 2>&1; then
    echo "$case_name: the breakdown passed a faulty folder"
    status=1
  elif grep -q "$pattern" "$work/$case_name.log"; then
    echo "$case_name: failed as expected ($(grep -m1 "$pattern" "$work/$case_name.log"))"
  else
    echo "$case_name: failed for another reason"
    tail -n 5 "$work/$case_name.log"
    status=1
  fi
}

copy() {
  local folder=$work/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$power/instances.tsv" "$power/clocks.log" "$folder/"
  echo "$folder"
}

# instances.tsv cut off in the middle of a line
folder=$(copy truncated)
head -c "$(( $(stat -c %s "$power/instances.tsv") * 3 / 5 ))" "$power/instances.tsv" > "$folder/instances.tsv"
expect_fail truncated "unparsed line" "$folder"

# clocks.log, the command's groups, missing
folder=$(copy no_groups)
rm "$folder/clocks.log"
expect_fail no_groups "missing file" "$folder"

# one instance left out of instances.tsv
folder=$(copy lost_instance)
grep -v -P '^u_seed_ram\.u_macro\t' "$power/instances.tsv" > "$folder/instances.tsv"
expect_fail lost_instance "instances.tsv lacks" "$folder"

# one macro 1 mW higher, its line consistent, so the sums leave the command's figures
folder=$(copy raised_macro)
awk -F '\t' -v OFS='\t' -v OFMT='%.17g' -v CONVFMT='%.17g' '$1 == "u_acc_ram_0.u_macro" { $3 += 0.001; $6 += 0.001 } { print }' \
  "$power/instances.tsv" > "$folder/instances.tsv"
expect_fail raised_macro "more than 0.5%" "$folder"

exit $status
