#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'TEXT'
tests/run_bench.sh [-f SOURCES] [-o DIR] [-n] [-r] [RUN ...]
  RUN    a number in the run list (1 is the first) or a plusargs string in quotes;
         with no RUN every run of the list is made
  -f     read the sources from this file list instead of design.json
  -o     build and log folder (build/tb)
  -n     use the last build
  -r     start every register and memory from random values
TEXT
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

source_list=""
out=build/tb
build=1
start_state=0
while getopts "f:o:nrh" option; do
  case $option in
    f) source_list=$OPTARG ;;
    o) out=$OPTARG ;;
    n) build=0 ;;
    r) start_state=2 ;;
    h) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# SOURCES AND RUNS
if [[ -f design.json ]]; then
  mapfile -t design_sources < <(${PYTHON:-python3} -c '
import json
d = json.load(open("design.json"))
for f in d.get("files") or []: print(f)
for f in (d.get("bench") or {}).get("files") or []: print(f)')
  mapfile -t design_includes < <(${PYTHON:-python3} -c '
import json
d = json.load(open("design.json"))
for f in (d.get("inc") or []) + ((d.get("bench") or {}).get("inc") or []): print("-I" + f)')
  mapfile -t design_runs < <(${PYTHON:-python3} -c '
import json
d = json.load(open("design.json"))
for p in (d.get("bench") or {}).get("plusargs") or []: print(p)')
  period_ns=$(${PYTHON:-python3} -c '
import json
d = json.load(open("design.json"))
c = d.get("clocks") or [{}]
print(c[0].get("period_ns") or 0.678)')
else
  design_sources=()
  design_includes=()
  design_runs=()
  period_ns=0.678
fi

if [[ -n $source_list ]]; then
  mapfile -t sources < <(grep -v '^\s*$' "$source_list")
elif (( ${#design_sources[@]} > 0 )); then
  # Sign-off adds the macro models from its configuration; this script adds the same files.
  sources=(tb/models/*.sv "${design_sources[@]}")
else
  sources=(rtl/*.sv tb/models/*.sv tb/fpe_tb.sv)
fi

if (( ${#design_runs[@]} > 0 )); then
  runs=("${design_runs[@]}")
else
  runs=(
    "+case=workload"
    "+case=multipath +seed=1 +bubble=30 +bp=30"
    "+case=multipath +seed=7 +bubble=20 +bp_hold=400"
    "+case=corners +seed=2 +bp_toggle"
    "+case=corners +seed=8 +bubble=10 +bp_toggle +bp_hold=300"
    "+case=framing +seed=3 +bubble=50 +bp_hold=1"
    "+case=framing +seed=9 +bubble=25 +bp=60"
    "+case=reset +seed=4 +bp_hold=300"
    "+case=reset +seed=10 +bubble=30 +bp=40"
  )
fi

# BUILD
mkdir -p "$out/logs"
if (( build )); then
  echo "building $out/obj from ${#sources[@]} sources"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module fpe_tb -j 4 --Mdir "$out/obj" -o Vfpe_tb \
    "${design_includes[@]}" "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "build failed"; exit 1; }
fi

# RUNS
selected=()
if (( $# == 0 )); then
  selected=("${runs[@]}")
else
  for run in "$@"; do
    if [[ $run =~ ^[0-9]+$ ]]; then
      selected+=("${runs[$((run - 1))]}")
    else
      selected+=("$run")
    fi
  done
fi

failures=0
total_start=$(date +%s.%N)
for plusargs in "${selected[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s|/|_|g')
  log="$out/logs/$name.log"
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vfpe_tb" $plusargs +verilator+rand+reset+$start_state +verilator+seed+"${seed:-1}" +period_ns="$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Lines that start with "- " are the simulator's own trailer
  last=$(grep -v '^- ' "$log" | tail -1)
  cycles=$(sed -n -e 's/.*: \([0-9]*\) cycles, .*/\1/p' -e 's/^ERROR cycle \([0-9]*\):.*/\1/p' "$log" | tail -1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf "%-4s %-60s %8s cycles %6.2f s\n" "$verdict" "$name" "${cycles:--}" "$seconds"
  if [[ $verdict == FAIL ]]; then
    grep -E "ERROR|%Error|BENCH FAIL" "$log" | head -5 | sed 's/^/     /'
  fi
  grep -e "^FIGURE" -e "^STALL" "$log" | sed 's/^/     /' || true
done
printf "total %.2f s, %d of %d runs failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures" "${#selected[@]}"
(( failures == 0 ))
