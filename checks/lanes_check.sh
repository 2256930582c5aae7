#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Arguments: RTL folder, source folder with the bench, cases and design.json, log folder, lane counts, then
# test names.
check=lanes-check
rtl=${1:-build/step4/src/rtl}
source=${2:-$(dirname "$rtl")}
out=${3:-build/checks/lanes}
lane_counts=(${4:-5 6})
tests=("${@:5}")
. checks/common.sh

# An RTL that drives the broadcast and opposite selects as copies, one for each slice of the ring, names the
# dual-prime lane select lane_select.
select_form=single
defines=()
if grep -q "lane_select" "$rtl/mdu_search.v"; then
  select_form=copies
  defines=(+define+CHECK_SELECT_COPIES)
fi

echo "rtl $rtl, bench $bench, LANES ${lane_counts[*]}, selects $select_form, ${#selected[@]} runs each, logs in $out"

passed=0
failed=0
summary=()
total_start=$(date +%s%N)
for lanes in "${lane_counts[@]}"; do
  [[ "$lanes" =~ ^[0-9]+$ ]] || give_up "lane count $lanes is not a number"

  # A group of 15 + LANES pels that starts late in its word reaches a fourth word. The runs must meet such a
  # group when one of the start columns allows it.
  four_possible=0
  for group in 0 1 2 3 4 5 6 7; do
    if [ $(( (group * lanes) % 8 )) -gt $(( 9 - lanes )) ]; then
      four_possible=1
    fi
  done

  reads=0
  two=0
  three=0
  four=0
  rows_three=0
  rows_four=0
  pels=0
  faults=0
  figure="none"
  for args in "${selected[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log=$out/lanes$lanes.$name.log
    start=$(date +%s%N)
    taskset -c "$cpus" timeout "$sim_seconds" $sim_run -timescale 1ns/1ps +define+FUNCTIONAL \
      +define+CHECK_LANES=$lanes "${defines[@]}" -top window_check_top \
      "${rtl_files[@]}" "${cell_files[@]}" "${sram_files[@]}" "$bench" checks/window_reads.sv \
      $args +cases="$cases" +period_ns="$period" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

    # The log must hold the lane count that the design took, one summary, the bench's verdict and no other
    # WINDOW line than faults.
    result=$(awk -v lanes="$lanes" '
      /^WINDOW LANES / {
        headers++
        if ($0 !~ /^WINDOW LANES [0-9]+ broadcast pels [0-9]+$/) bad = "unparsed line: " $0
        else if ($3 != lanes || $6 != 15 + lanes) bad = "design built with LANES " $3 " and " $6 " broadcast pels"
        next
      }
      /^WINDOW CHECK / {
        summaries++
        if ($0 !~ /^WINDOW CHECK lanes [0-9]+ search_reads [0-9]+ banks [0-9]+ [0-9]+ [0-9]+ [0-9]+ [0-9]+ rows_three [0-9]+ rows_four [0-9]+ lane_pels [0-9]+ same_pels [0-9]+ opposite_pels [0-9]+ opposite_outside [0-9]+ faults [0-9]+$/) { bad = "unparsed summary"; next }
        monitor_lanes = $4; reads = $6; two = $10; three = $11; four = $12; rows_three = $14; rows_four = $16
        pels = $18 + $20 + $22; faults = $26
        next
      }
      /^WINDOW FAULT at / { next }
      /^WINDOW / { bad = "unparsed line: " $0; next }
      /^FIGURE mb_cycles [0-9]+$/ { figure = $3 }
      /^BENCH PASS$/ { bench_pass++ }
      /^BENCH FAIL/ { bench_fail++ }
      END {
        if (bad == "" && headers != 1) bad = "no lane count reported"
        if (bad == "" && summaries != 1) bad = "no summary from the monitor"
        if (bad == "" && monitor_lanes != lanes) bad = "monitor bound at LANES " monitor_lanes
        if (bad == "" && reads == 0) bad = "no search reads seen"
        if (bad == "" && pels == 0) bad = "no pels checked"
        if (bad == "" && faults > 0) bad = faults " pels from banks not read for their row"
        if (bench_pass != 1 || bench_fail > 0) bad = (bad == "" ? "" : bad ", ") "bench did not pass"
        printf "%s|%d|%d|%d|%d|%d|%d|%d|%d|%s\n", bad == "" ? "ok" : bad, reads, two, three, four, rows_three,
          rows_four, pels, faults, figure == "" ? "none" : figure
      }' "$log")
    IFS='|' read -r verdict run_reads run_two run_three run_four run_rows_three run_rows_four run_pels run_faults \
      run_figure <<< "$result"
    if [ $status -eq 124 ]; then
      verdict="time-out after $sim_seconds s"
    elif [ $status -ne 0 ] && [ "$verdict" = ok ]; then
      verdict="exit $status"
    elif [ $status -ne 0 ]; then
      verdict="exit $status, $verdict"
    fi

    if [ "$verdict" = ok ]; then
      printf "PASS LANES %s %-28s reads %6d (2/3/4 banks %d/%d/%d)  pels %8d  %5d ms\n" "$lanes" "$name" \
        "$run_reads" "$run_two" "$run_three" "$run_four" "$run_pels" "$milliseconds"
      passed=$((passed + 1))
    else
      printf "FAIL LANES %s %-28s %s  %6d ms (see %s)\n" "$lanes" "$name" "$verdict" "$milliseconds" "$log"
      grep -m 4 -e '^WINDOW FAULT' -e '^ERROR' -e 'BENCH FAIL' "$log" || tail -n 3 "$log"
      failed=$((failed + 1))
    fi
    grep -h "trials$" "$log" | sed "s/^/      /"
    reads=$((reads + ${run_reads:-0}))
    two=$((two + ${run_two:-0}))
    three=$((three + ${run_three:-0}))
    four=$((four + ${run_four:-0}))
    rows_three=$((rows_three + ${run_rows_three:-0}))
    rows_four=$((rows_four + ${run_rows_four:-0}))
    pels=$((pels + ${run_pels:-0}))
    faults=$((faults + ${run_faults:-0}))
    if [ "${run_figure:-none}" != none ]; then
      figure=$run_figure
    fi
  done

  # BOTH ARMS OF THE RULE
  if [ $rows_three -eq 0 ] || { [ $four_possible -eq 1 ] && [ $rows_four -eq 0 ]; }; then
    echo "FAIL LANES $lanes: rows within three words $rows_three, rows reaching a fourth $rows_four"
    failed=$((failed + 1))
  fi
  summary+=("LANES $lanes: search reads $reads (2/3/4 banks $two/$three/$four), rows within three words $rows_three,\
 rows reaching a fourth $rows_four, pels checked $pels, faults $faults, mb_cycles $figure")
done

# VERDICT
echo "total $(( ($(date +%s%N) - total_start) / 1000000 )) ms"
printf "%s\n" "${summary[@]}"
echo "$passed passed, $failed failed"
if [ $failed -eq 0 ] && [ $passed -eq $(( ${#selected[@]} * ${#lane_counts[@]} )) ]; then
  echo "PASS $check"
else
  echo "FAIL $check"
  exit 1
fi
