give_up() {
  echo "FAIL $check: $*"
  echo "0 passed, 1 failed"
  echo "FAIL $check"
  exit 1
}

# SIMULATOR
# The command comes from tools/tools.mk, and the runs are held to four cores.
sim_run=$(sed -n 's/^SIM_RUN *= *//p' tools/tools.mk)
cpus=${CHECKS_CPUS:-0-3}
sim_seconds=${CHECKS_SECONDS:-300}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -n "$sim_run" ] || give_up "no SIM_RUN in tools/tools.mk"
command -v "${sim_run%% *}" > /dev/null || give_up "simulator ${sim_run%% *} not found"
command -v taskset > /dev/null || give_up "taskset not found"
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"

# SOURCES
# The bench, its cells, cases and runs come from the source folder beside the RTL, so that the bench expects
# the ID of the same stepping.
mapfile -t rtl_files < <(ls "$rtl"/*.v 2> /dev/null)
mapfile -t cell_files < <(ls "$source"/tb/cells/*.v 2> /dev/null)
sram_files=("$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
bench=$source/tb/mdu_tb.sv
cases=$source/tests/cases

[ ${#rtl_files[@]} -gt 0 ] || give_up "no RTL in $rtl"
[ ${#cell_files[@]} -gt 0 ] || give_up "no cell models in $source/tb/cells"
for file in "${sram_files[@]}" "$bench" "$source/design.json"; do
  [ -f "$file" ] || give_up "missing $file"
done
[ -d "$cases" ] || give_up "missing $cases"

# Runs as design.json lists them, with the case folder of the source and the clk period of design.json last.
mapfile -t runs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for args in design["bench"]["plusargs"]:
    print(" ".join(word for word in args.split() if not word.startswith("+cases=")))
' "$source/design.json")
period=$(python3 -c '
import json, sys
print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])
' "$source/design.json")
[ ${#runs[@]} -gt 0 ] || give_up "no bench runs in $source/design.json"
[ -n "$period" ] || give_up "no clk period in $source/design.json"

# Test names given after the folders select runs.
selected=()
for args in "${runs[@]}"; do
  test=$(echo "$args" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ ${#tests[@]} -eq 0 ] || [[ " ${tests[*]} " == *" $test "* ]]; then
    selected+=("$args")
  fi
done
[ ${#selected[@]} -gt 0 ] || give_up "no run matches ${tests[*]}"

mkdir -p "$out"
