#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Arguments: RTL folder, source folder with the bench, cases and design.json, log folder, the point from which
# enables are checked (reset or release), then test names.
check=gate-enables
rtl=${1:-build/step4/src/rtl}
source=${2:-$(dirname "$rtl")}
out=${3:-build/checks/gate_enables}
arm=${4:-reset}
tests=("${@:5}")
. checks/common.sh
[ "$arm" = reset ] || [ "$arm" = release ] || give_up "enables are checked from reset or release, not $arm"

echo "rtl $rtl, bench $bench, ${#selected[@]} runs, enables checked from the first $arm, logs in $out"

# RUNS
passed=0
failed=0
gates=""
total_samples=0
total_reset_samples=0
total_unknown=0
total_start=$(date +%s%N)
for args in "${selected[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  start=$(date +%s%N)
  taskset -c "$cpus" timeout "$sim_seconds" $sim_run -timescale 1ns/1ps +define+FUNCTIONAL -top gate_check_top \
    "${rtl_files[@]}" "${cell_files[@]}" "${sram_files[@]}" "$bench" checks/gate_enables.sv \
    $args +cases="$cases" +period_ns="$period" +gate_arm="$arm" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # The log must hold one summary, one line for each gate, the bench's verdict and no other GATE line.
  result=$(awk '
    /^GATE CHECK / {
      summaries++
      if ($0 !~ /^GATE CHECK gates [0-9]+ cells [0-9]+ clk_edges [0-9]+ pclk_edges [0-9]+ samples [0-9]+ reset_samples [0-9]+ unknown [0-9]+ in_reset [0-9]+$/) { bad = "unparsed summary" }
      gates = $4; cells = $6; clk = $8; pclk = $10; samples = $12; reset = $14; unknown = $16; in_reset = $18
      next
    }
    /^GATE ARMED at [0-9.]+ ns from (reset|release)$/ { armed++; next }
    /^GATE UNKNOWN at / { next }
    /^GATE / {
      if ($0 !~ /^GATE [A-Za-z0-9_.\[\]]+ edges [0-9]+ unknown [0-9]+ in_reset [0-9]+$/) { bad = "unparsed line: " $0; next }
      lines++; edges[lines] = $4; sum += $6
      next
    }
    /^BENCH PASS$/ { bench_pass++ }
    /^BENCH FAIL/ { bench_fail++ }
    END {
      if (bad == "" && summaries != 1) bad = "no summary"
      if (bad == "" && armed != 1) bad = "monitors never armed"
      if (bad == "" && gates == 0) bad = "no gates found"
      if (bad == "" && gates != cells) bad = gates " gates but " cells " gate cells"
      if (bad == "" && lines != gates) bad = lines " gate lines for " gates " gates"
      if (bad == "" && sum != unknown) bad = "per-gate unknowns do not add up"
      if (bad == "" && samples == 0) bad = "no samples"
      if (bad == "" && unknown > 0) bad = unknown " unknown enable samples, " in_reset " of them in reset"
      if (bench_pass != 1 || bench_fail > 0) bad = (bad == "" ? "" : bad ", ") "bench did not pass"
      on_clk = 0; on_pclk = 0
      for (i = 1; i <= lines; i++) {
        if (edges[i] == clk) on_clk++
        else if (edges[i] == pclk) on_pclk++
      }
      printf "%s|%d|%d|%d|%d|%s|%s|%s\n", bad == "" ? "ok" : bad, gates, on_clk, on_pclk, gates - on_clk - on_pclk,
        samples, reset, unknown
    }' "$log")
  IFS='|' read -r verdict run_gates on_clk on_pclk on_other samples reset_samples unknown <<< "$result"
  if [ $status -eq 124 ]; then
    verdict="time-out after $sim_seconds s"
  elif [ $status -ne 0 ] && [ "$verdict" = ok ]; then
    verdict="exit $status"
  elif [ $status -ne 0 ]; then
    verdict="exit $status, $verdict"
  fi

  # Every run must find the same gates.
  if [ "$verdict" = ok ] && [ -n "$gates" ] && [ "$run_gates" != "$gates" ]; then
    verdict="$run_gates gates where an earlier run had $gates"
  fi

  if [ "$verdict" = ok ]; then
    printf "PASS %-28s gates %d (clk %d, pclk %d, other %d)  samples %d (%d in reset)  %6d ms\n" "$name" "$run_gates" \
      "$on_clk" "$on_pclk" "$on_other" "$samples" "$reset_samples" "$milliseconds"
    passed=$((passed + 1))
    gates=$run_gates
  else
    printf "FAIL %-28s %s  %6d ms (see %s)\n" "$name" "$verdict" "$milliseconds" "$log"
    grep -m 6 -e '^GATE UNKNOWN' -e '^ERROR' -e 'BENCH FAIL' "$log" || tail -n 3 "$log"
    failed=$((failed + 1))
  fi
  total_samples=$((total_samples + ${samples:-0}))
  total_reset_samples=$((total_reset_samples + ${reset_samples:-0}))
  total_unknown=$((total_unknown + ${unknown:-0}))
done

# VERDICT
echo "total $(( ($(date +%s%N) - total_start) / 1000000 )) ms"
echo "gates ${gates:-0}, runs ${#selected[@]}, enable samples $total_samples ($total_reset_samples in reset)," \
  "unknown $total_unknown"
echo "$passed passed, $failed failed"
if [ $failed -eq 0 ] && [ $passed -eq ${#selected[@]} ]; then
  echo "PASS $check"
else
  echo "FAIL $check"
  exit 1
fi
