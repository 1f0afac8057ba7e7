#!/usr/bin/env bash
set -euo pipefail
: "${SIMULATE:?the simulator command of tools/tools.mk, e.g. SIMULATE=\"\$(call FOURSTATE_SIM,power_enables_tb,)\"}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

out=build/power
while getopts "o:" option; do
  case $option in
    o) out=$OPTARG ;;
    *) sed -n '2,9p' "$0"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$out"

# SOURCES AND RUN
# As tests/run_bench.sh: the macro models, the design's files and the bench's, from design.json.
{
  ls tb/models/*.sv
  "$python" -c '
import json
d = json.load(open("design.json"))
for f in (d.get("files") or []) + ((d.get("bench") or {}).get("files") or []): print(f)'
  echo "$here/power_enables_tb.sv"
} > "$out/files.f"
if (( $# > 0 )); then
  plusargs=("$@")
else
  read -r -a plusargs <<< "$("$python" -c '
import json
print(json.load(open("design.json"))["bench"]["plusargs"][0])')"
fi
period_ns=$("$python" -c '
import json
print((json.load(open("design.json")).get("clocks") or [{}])[0].get("period_ns") or 0.678)')

# CLOCK-PIN ENERGY
# The kit's Liberty charges the macro's clk pin on every rising and falling edge, whatever ce_in is.
clock_pj() {
  awk '
    /pin\(clk\)/ { inside = 1 }
    inside && /rise_power|fall_power/ { edge = 1 }
    inside && edge && /values/ { gsub(/[^0-9.,]/, ""); split($0, v, ","); sum += v[1]; edge = 0; n++ }
    inside && /bus\(|pin\(ce_in\)|pin\(we_in\)/ && !/pin\(clk\)/ { inside = 0 }
    END { if (n != 2) exit 1; printf "%.4f\n", sum }
  ' "$1"
}
declare -A pin_pj
for master in fakeram_256x128 fakeram7_128x64 fakeram7_256x32; do
  lib=$platform/lib/NLDM/$master.lib
  pin_pj[$master]=$(clock_pj "$lib") || { echo "no clk pin rise and fall energy in $lib"; exit 1; }
done

# SIMULATION
start=$(date +%s.%N)
# shellcheck disable=SC2086
$SIMULATE -f "$out/files.f" "${plusargs[@]}" +period_ns="$period_ns" > "$out/sim.log" 2>&1 || {
  tail -20 "$out/sim.log"; echo "simulation failed"; exit 1; }
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -q '^BENCH PASS$' "$out/sim.log" || { grep -E 'ERROR|BENCH FAIL' "$out/sim.log" | head -5; echo "the bench did not pass"; exit 1; }
per_cell=$(sed -n 's/^FIGURE cycles_per_cell \([0-9]*\)$/\1/p' "$out/sim.log")
period_edges=$(awk '$1 == "POWER" && $2 == "edges" && $3 == "period" { print $4 }' "$out/sim.log")
if [[ -z $per_cell || $per_cell != "$period_edges" ]]; then
  echo "the period window holds ${period_edges:-no} edges, the bench's cycles_per_cell is ${per_cell:-missing}"
  exit 1
fi

# TABLE
awk -v period_ns="$period_ns" -v seconds="$seconds" -v plusargs="${plusargs[*]}" \
    -v pj_acc="${pin_pj[fakeram_256x128]}" -v pj_cov="${pin_pj[fakeram7_128x64]}" -v pj_seed="${pin_pj[fakeram7_256x32]}" '
  $1 != "POWER" { next }
  $2 == "edges" { edges[$3] = $4 }
  $2 == "macro" { n = $3; w = $4; en[n, w] = $6; rq[n, w] = $8; wr[n, w] = $10; rd[n, w] = $12
                  if (!(n in seen)) { seen[n] = 1; order[++count] = n } }
  $2 == "phase" { ph[$3, $4] = $5 }
  $2 == "phase_enabled" { pe[$3, $4, $5] = $6 }
  $2 == "stalled" { stalled = $3 }
  $2 == "v_bank_spec" { vb[$3] = $4 }
  END {
    if (count != 15) { print "expected 15 macros, found " count; exit 1 }
    run = edges["run"]; per = edges["period"]
    v = (vb[0] >= vb[1]) ? 0 : 1
    printf "Macro enables on %s (%d edges of %.3f ns, %d stalled), simulated in %.1f s\n", plusargs, run, period_ns, stalled, seconds
    printf "cell 0 %d and cell 1 %d edges of processing; steady period %d edges (cell 1, the bench'"'"'s cycles_per_cell);\n", edges["cell0"], edges["cell1"], per
    printf "phases of cell 1: LAG %d, REC %d, ITER %d, SPEC %d, REPORT %d, IDLE %d; accumulation spans %d and %d edges\n", \
      ph[1, "LAG"], ph[1, "REC"], ph[1, "ITER"], ph[1, "SPEC"], ph[1, "REPORT"], per - edges["cell1"], edges["accumulation0"], edges["accumulation1"]
    printf "SUB bank %d holds V in SPEC (%d and %d SPEC edges with V in bank 0 and 1)\n\n", v, vb[0], vb[1]
    printf "%-12s %7s %6s %6s %7s | %6s %6s | %7s %7s %6s %6s | %-10s | %7s %7s %7s\n", "macro", "run ce", "writes", "reads", "share", \
      "cell 0", "cell 1", "steady", "share", "writes", "reads", "plan", "gated", "run", "saving"
    printf "%-12s %7s %6s %6s %7s | %6s %6s | %7s %7s %6s %6s | %-10s | %7s %7s %7s\n", "", "", "", "", "", "ce", "ce", "ce", "", "", "", "", "mW", "mW", "mW"
    for (i = 1; i <= count; i++) {
      n = order[i]
      pj = (n ~ /acc/) ? pj_acc : (n ~ /seed/) ? pj_seed : pj_cov
      full = pj / period_ns
      if (n ~ /^u_acc_ram_/) {
        # A sustained stream alternates the ACC halves, so each bank serves every other cell: its steady
        # share is one cell'"'"'s LAG reads and accumulation, on its position in either half, over two periods.
        j = substr(n, length(n)) % 2
        a = "u_acc_ram_" j; b = "u_acc_ram_" (j + 2)
        s_en = (en[a, "period"] + en[b, "period"] + en[a, "accumulation1"] + en[b, "accumulation1"]) / 2
        s_wr = (wr[a, "period"] + wr[b, "period"] + wr[a, "accumulation1"] + wr[b, "accumulation1"]) / 2
        s_rd = (rd[a, "period"] + rd[b, "period"] + rd[a, "accumulation1"] + rd[b, "accumulation1"]) / 2
        plan = "15 to 18%"
      } else {
        s_en = en[n, "period"]; s_wr = wr[n, "period"]; s_rd = rd[n, "period"]
        plan = (n ~ /cov/) ? "about 24%" : (n ~ /seed/) ? "about 2%" : (n == "u_sub_ram_" v) ? "V, <= 71%" : "<= 45%"
      }
      if (rq[n, "run"] != en[n, "run"]) stalled_requests = 1
      gated = full * s_en / per; over_run = full * en[n, "run"] / run
      total_full += full; total_gated += gated; total_run += over_run
      kind = (n ~ /acc/) ? "ACC" : (n ~ /cov/) ? "COV" : (n ~ /sub/) ? "SUB" : "seed"
      k_full[kind] += full; k_gated[kind] += gated; k_run[kind] += over_run
      printf "%-12s %7d %6d %6d %6.2f%% | %6d %6d | %7d %6.2f%% %6d %6d | %-10s | %7.3f %7.3f %7.3f\n", n, en[n, "run"], wr[n, "run"], rd[n, "run"], \
        100 * en[n, "run"] / run, en[n, "cell0"], en[n, "cell1"], s_en, 100 * s_en / per, s_wr, s_rd, plan, \
        gated, over_run, full - gated
    }
    printf "%-12s %7s %6s %6s %7s | %6s %6s | %7s %7s %6s %6s | %-10s | %7.3f %7.3f %7.3f\n", "all 15", "", "", "", "", "", "", "", "", "", "", "", total_gated, total_run, total_full - total_gated
    printf "\nclock pin ungated: %.3f mW a macro (%.3f + %.3f pJ an edge pair; kit Liberty), %.3f mW for the 15\n", pj_cov / period_ns, pj_cov / 2, pj_cov / 2, total_full
    printf "by kind, gated steady / over the run / ungated (mW): ACC %.3f / %.3f / %.3f, COV %.3f / %.3f / %.3f, SUB %.3f / %.3f / %.3f, seed %.3f / %.3f / %.3f\n", \
      k_gated["ACC"], k_run["ACC"], k_full["ACC"], k_gated["COV"], k_run["COV"], k_full["COV"], k_gated["SUB"], k_run["SUB"], k_full["SUB"], k_gated["seed"], k_run["seed"], k_full["seed"]
    if (stalled_requests) print "note: some requests were stalled, so req_ce and ce_in differ"
    printf "\nenabled edges of cell 1 by phase (its ACC half only; accumulation of the next cell not included)\n"
    printf "%-12s %7s %7s %7s %7s %7s %7s\n", "macro", "LAG", "REC", "ITER", "SPEC", "REPORT", "IDLE"
    for (i = 1; i <= count; i++) {
      n = order[i]
      printf "%-12s %7d %7d %7d %7d %7d %7d\n", n, pe[1, n, "LAG"], pe[1, n, "REC"], pe[1, n, "ITER"], pe[1, n, "SPEC"], pe[1, n, "REPORT"], pe[1, n, "IDLE"]
    }
    print ""
    print "run: every edge of the run (reset and the bench'"'"'s quiet tail included), the window of the sign-off activity;"
    print "cell 0, cell 1: the edges of that cell'"'"'s processing (the ACC banks also see the next cell'"'"'s accumulation there);"
    print "steady: one period of cycles_per_cell edges in a sustained stream, i.e. cell 1'"'"'s processing and, for the ACC"
    print "banks, one cell'"'"'s accumulation, averaged over the two halves; gated: the clock-pin power with the macro'"'"'s clock"
    print "gated on its request (ungated power x steady share); run: the same with the run'"'"'s share; saving: ungated - gated"
  }' "$out/sim.log" > "$out/enables.txt"
cat "$out/enables.txt"
