#!/bin/bash
# Runs every landing check in order and prints one line per step and a closing count.
cd "$(dirname "$0")/.."

steps=(
  "model:make model-check"
  "function:make signoff-function"
  "eco-function:make signoff-function-eco"
  "four-state:make xcheck"
  "own-checks:make checks-bad"
  "bench-faults:make bench-faults bench-faults-bad"
  "synthesis:make synth"
  "placement:make place"
  "floorplan:make check"
  "equivalence:make equiv"
  "early:make early"
)

mkdir -p build/ci
passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  start=$(date +%s)
  if $command > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf "%s %-12s %5d s  %s\n" "$result" "$name" "$(( $(date +%s) - start ))" "$command"
  if [ $result = FAIL ]; then
    # the verdicts and failed items first, then the end of the log
    grep -E "^(FAIL|ERROR) |SIGNOFF (FAIL|ERROR|OPEN)|^ +(error|fail)|Error [0-9]" "build/ci/$name.log" | head -n 40
    tail -n 25 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
