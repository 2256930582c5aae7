#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Arguments: source folder whose RTL the faults are written against, and the output folder.
source=${1:-build/step3/src}
out=${2:-build/checks/bad}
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

# COPIES WITH ONE FAULT EACH
for name in gate_enable_no_reset window_late_start; do
  mkdir -p "$out/$name"
  cp -r "$source/rtl" "$out/$name/rtl"
  if ! patch -p1 -d "$out/$name/rtl" --forward --no-backup-if-mismatch -F 0 < "checks/bad/$name.patch" \
      > "$out/$name/patch.log" 2>&1 || grep -q -i -e offset -e fuzz "$out/$name/patch.log"; then
    cat "$out/$name/patch.log"
    echo "FAIL $name: the patch does not apply cleanly to $source/rtl"
    echo "0 passed, 1 failed"
    echo "FAIL checks-bad"
    exit 1
  fi
done

# GATE ENABLE FROM A REGISTER WITHOUT RESET
# The tag gate's enable keeps no reset and loads only once the first search starts.
log=$out/gate_enable_no_reset/check.log
checks/gate_enables.sh "$out/gate_enable_no_reset/rtl" "$source" "$out/gate_enable_no_reset/logs" reset workload \
  > "$log" 2>&1
status=$?
grep -m 1 "GATE UNKNOWN .* after reset: .*u_sequencer.u_tag_gate" "$log"
if [ $status -ne 0 ] && [ "$(tail -n 1 "$log")" = "FAIL gate-enables" ] \
    && grep -q "GATE UNKNOWN .* in reset: .*u_sequencer.u_tag_gate" "$log" \
    && grep -q "GATE UNKNOWN .* after reset: .*u_sequencer.u_tag_gate" "$log"; then
  verdict yes "gate_enable_no_reset: gate-enables fails on the tag gate, in reset and after it"
else
  verdict no "gate_enable_no_reset: gate-enables did not fail on the tag gate (see $log)"
fi

# THREE-BANK RULE ONE PEL LATE
# A group that starts one pel past the last three-word start skips the fourth word it needs. No group starts
# there with four lanes, so LANES 4 must pass and LANES 5 and 6 must fail.
log=$out/window_late_start/check.log
checks/lanes_check.sh "$out/window_late_start/rtl" "$source" "$out/window_late_start/logs" "4 5 6" workload \
  > "$log" 2>&1
status=$?
grep -m 2 "WINDOW FAULT" "$log"
if [ $status -ne 0 ] && [ "$(tail -n 1 "$log")" = "FAIL lanes-check" ] \
    && grep -q "^PASS LANES 4 test=workload" "$log" \
    && grep -q "^FAIL LANES 5 test=workload .* pels from banks not read" "$log" \
    && grep -q "^FAIL LANES 6 test=workload .* pels from banks not read" "$log"; then
  verdict yes "window_late_start: lanes-check passes LANES 4 and fails LANES 5 and 6"
else
  verdict no "window_late_start: lanes-check did not fail as expected (see $log)"
fi

# VERDICT
echo "$passed passed, $failed failed"
if [ $failed -eq 0 ] && [ $passed -eq 2 ]; then
  echo "PASS checks-bad"
else
  echo "FAIL checks-bad"
  exit 1
fi
