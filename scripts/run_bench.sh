#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

# RUNS AND FILES FROM design.json
mapfile -t runs < <(python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]')
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
if [ ${#runs[@]} -eq 0 ] || [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ]; then
  echo "FAIL no runs or files in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal +define+FUNCTIONAL \
    --top-module mdu_tb -Mdir "$out/obj" -o mdu_tb \
    "${rtl[@]}" tb/cells/*.v \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${bench[@]}" > "$out/build.log" 2>&1; then
  echo "FAIL build (see $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
# A run passes on a last line of BENCH PASS, ignoring the closing report lines that Verilator itself
# prints with a leading "- ". Test names given as arguments select runs.
passed=0
failed=0
total_start=$(date +%s%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$args" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ $# -gt 0 ] && [[ " $* " != *" $test "* ]]; then
    continue
  fi
  log="$out/logs/$name.log"
  start=$(date +%s%N)
  timeout 120 "$out/obj/mdu_tb" $args +period_ns=7.1428 > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf "PASS %-28s %6d ms\n" "$name" "$milliseconds"
    passed=$((passed + 1))
  else
    printf "FAIL %-28s %6d ms (exit %d, see %s)\n" "$name" "$milliseconds" "$status" "$log"
    grep -m 3 -e '^ERROR' -e '%Error' "$log"
    failed=$((failed + 1))
    break
  fi
done
echo "total $(( ($(date +%s%N) - total_start) / 1000000 )) ms"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
