#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Arguments: the fault list, the output folder, then source folders, each with rtl/, tb/, tests/cases and
# design.json (the repository root for the base, build/NAME/src for a revision).
# Each fault of the list is built into a copy of each source's RTL. The bench run that the fault names must pass
# on the source as it is, and fail on the copy with its first mismatch on a record of the case that the fault
# names, in the simulator of tools/tools.mk. A bench that names no such case (the locked benches of the base and
# the released revisions) is given a copy of its source's cases in which that case's files stand under the name of
# the stand-in case that the fault gives, one that the run loads, and both runs read that copy.
check=bench-faults
list=${1:-checks/bench_faults.txt}
out=${2:-build/checks/bench_faults}
sources=("${@:3}")
[ ${#sources[@]} -gt 0 ] || sources=(.)

fail_early() {
  echo "FAIL $check: $*"
  echo "0 passed, 1 failed"
  echo "FAIL $check"
  exit 1
}

[ -f "$list" ] || fail_early "missing fault list $list"
# The whole list parses or the check fails.
if ! parsed=$(python3 - "$list" <<'PY'
import re, sys
lines = [line.rstrip("\n") for line in open(sys.argv[1]) if not line.startswith("#") and line.strip()]
if len(lines) % 3:
    sys.exit("a fault needs three lines")
for index in range(0, len(lines), 3):
    head, old, new = lines[index:index + 3]
    match = re.fullmatch(r"fault (\w+) ([\w.]+) (\w+) (\w+) (\w+)", head)
    if not match or not old.startswith("old: ") or not new.startswith("new: "):
        sys.exit(f"unparsed fault at line {index + 1} of the entries: {head!r}")
    if old == new.replace("new: ", "old: ", 1):
        sys.exit(f"fault {match.group(1)} leaves its line as it is")
    print("\t".join(match.groups()))
PY
); then
  fail_early "the fault list $list does not parse"
fi
mapfile -t faults <<< "$parsed"
[ -n "$parsed" ] && [ ${#faults[@]} -gt 0 ] || fail_early "no fault in $list"
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
verdict() {
  if [ "$1" = yes ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# One run of the bench: RTL folder, source folder, run name, case folder, log. Prints the simulator's exit status.
bench_run() {
  (
    rtl=$1
    source=$2
    tests=("$3")
    out=$(dirname "$5")
    . checks/common.sh
    taskset -c "$cpus" timeout "$sim_seconds" $sim_run -timescale 1ns/1ps +define+FUNCTIONAL -top mdu_tb \
      "${rtl_files[@]}" "${cell_files[@]}" "${sram_files[@]}" "$bench" \
      ${selected[0]} +cases="$4" +period_ns="$period" > "$5" 2>&1
    echo $?
  )
}

for source in "${sources[@]}"; do
  label=$([ "$source" = . ] && echo base || basename "$(dirname "$source")")
  for entry in "${faults[@]}"; do
    IFS=$'\t' read -r name file run case_name stand_in <<< "$entry"
    folder=$out/$label/$name
    mkdir -p "$folder"

    # the case folder: the source's own where its bench names the case, else a copy with the stand-in replaced
    cases=$source/tests/cases
    shown_as=$case_name
    how="its own case $case_name"
    if ! grep -q "\"$case_name\"" "$source/tb/mdu_tb.sv"; then
      cases=$folder/cases
      shown_as=$stand_in
      how="case $case_name in place of $stand_in"
      cp -r "$source/tests/cases" "$cases"
      copied=0
      for suffix in meta win cur hint cfg rec; do
        if [ -f "$source/tests/cases/$case_name.$suffix.hex" ] && [ -f "$cases/$stand_in.$suffix.hex" ]; then
          cp "$source/tests/cases/$case_name.$suffix.hex" "$cases/$stand_in.$suffix.hex"
          copied=$((copied + 1))
        fi
      done
      if [ $copied != 6 ] || ! grep -q "\"$stand_in\"" "$source/tb/mdu_tb.sv"; then
        verdict no "$label $name: case $case_name cannot stand in for $stand_in in $source ($copied of 6 files)"
        continue
      fi
    fi

    # the source as it is
    status=$(bench_run "$source/rtl" "$source" "$run" "$cases" "$folder/clean.log")
    last=$(grep -v '^- ' "$folder/clean.log" 2> /dev/null | tail -n 1)
    if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "^ERROR" "$folder/clean.log"; then
      verdict no "$label $name: run $run with $how does not pass on the source as it is (exit $status, see $folder/clean.log)"
      continue
    fi

    # the copy with the fault: exactly one line differs
    cp -r "$source/rtl" "$folder/rtl"
    if ! python3 - "$list" "$name" "$folder/rtl/$file" <<'PY'
import sys
entries = [line.rstrip("\n") for line in open(sys.argv[1]) if not line.startswith("#") and line.strip()]
index = next(i for i in range(0, len(entries), 3) if entries[i].split()[1] == sys.argv[2])
old, new = entries[index + 1][5:], entries[index + 2][5:]
lines = open(sys.argv[3]).read().split("\n")
hits = [number for number, line in enumerate(lines) if line == old]
if len(hits) != 1:
    sys.exit(f"the old line occurs {len(hits)} times in {sys.argv[3]}")
lines[hits[0]] = new
open(sys.argv[3], "w").write("\n".join(lines))
print(f"line {hits[0] + 1} of {sys.argv[3]} faulted")
PY
    then
      verdict no "$label $name: the fault cannot be built into $source/rtl/$file"
      continue
    fi
    changed=$(diff "$source/rtl" "$folder/rtl" | grep -c '^[<>]')
    if [ "$changed" != 2 ]; then
      verdict no "$label $name: the faulted copy differs in $changed lines, not one"
      continue
    fi

    status=$(bench_run "$folder/rtl" "$source" "$run" "$cases" "$folder/fault.log")
    first=$(grep -m 1 "^ERROR" "$folder/fault.log" 2> /dev/null)
    shown=$(grep -c "^ERROR at .*: record [0-9]* ($shown_as macroblock [0-9]*) mismatch" "$folder/fault.log" 2> /dev/null)
    if grep -q "BENCH FAIL" "$folder/fault.log" \
        && [[ "$first" =~ ^ERROR\ at\ .*:\ record\ [0-9]+\ \($shown_as\ macroblock\ [0-9]+\)\ mismatch$ ]]; then
      verdict yes "$label $name: run $run with $how passes as it is and fails with the fault, first on ${first#*: } ($shown mismatches reported; the bench stops at four errors)"
    else
      verdict no "$label $name: run $run with $how does not show the fault (exit $status, first error: ${first:-none}, see $folder/fault.log)"
    fi
  done
done

echo "$passed passed, $failed failed"
if [ $failed -eq 0 ] && [ $passed -eq $(( ${#faults[@]} * ${#sources[@]} )) ]; then
  echo "PASS $check"
else
  echo "FAIL $check"
  exit 1
fi
