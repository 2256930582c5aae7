#!/bin/bash
# Run as: checks/span_sign.sh [RTL_FOLDER] [BIT] from the repository.
set -u
check=span-sign
rtl=${1:-build/step4/src/rtl}/mdu_dual_span.v
bit=${2:-4}
out=${CHECKS_OUT:-build/checks}/span_sign

give_up() {
  echo "FAIL $check: $*"
  echo "0 passed, 1 failed"
  echo "FAIL $check"
  exit 1
}

command -v yosys > /dev/null || give_up "yosys not found"
[ -f "$rtl" ] || give_up "missing $rtl"
rm -rf "$out"
mkdir -p "$out"

# STUCK BITS
# One copy of the module for each comparison of a gap with zero and each stuck value of the given bit.
python3 - "$rtl" "$bit" "$out" <<'PY' > "$out/copies.txt" || give_up "no copies written"
import re, sys
path, bit, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
text = open(path).read()
places = [m for m in re.finditer(r"\b(low_gap|high_gap) >= 0\b", text)]
if not places or not 0 <= bit <= 13:
    sys.exit(1)
for number, place in enumerate(places):
    name = place.group(1)
    for value in (0, 1):
        parts = [f"{name}[13:{bit + 1}]" if bit < 13 else "", f"1'b{value}", f"{name}[{bit - 1}:0]" if bit > 0 else ""]
        stuck = "$signed({" + ", ".join(part for part in parts if part) + "}) >= 0"
        copy = text[:place.start()] + stuck + text[place.end():]
        copy = copy.replace("module mdu_dual_span", "module mdu_dual_span_stuck")
        line = text.count("\n", 0, place.start()) + 1
        file = f"{out}/stuck_{number}_{value}.v"
        open(file, "w").write(copy)
        print(file, f"line {line}, {name} bit {bit} at {value}")
PY

# PROOFS
passed=0
failed=0
while read -r file what; do
  script=${file%.v}.ys
  printf '%s\n' "read_verilog -sv $rtl" "read_verilog -sv $file" "proc" \
    "miter -equiv -flatten -make_assert mdu_dual_span mdu_dual_span_stuck miter" "hierarchy -top miter" \
    "sat -verify -prove-asserts -show-inputs miter" > "$script"
  yosys -q -l "${file%.v}.log" "$script" > /dev/null 2>&1
  if grep -q "SUCCESS" "${file%.v}.log"; then
    echo "EQUAL $what"
    passed=$((passed + 1))
  else
    echo "DIFFERENT $what (see ${file%.v}.log)"
    failed=$((failed + 1))
  fi
done < "$out/copies.txt"

[ $((passed + failed)) -gt 0 ] || give_up "no proof ran"
echo "$passed passed, $failed failed"
if [ $failed -eq 0 ]; then echo "PASS $check"; else echo "FAIL $check"; exit 1; fi
