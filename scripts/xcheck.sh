#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# The RTL folder may be given, for the patched copies of the late changes.
rtl=${1:-rtl}
out=${2:-build/bench}
log=$out/xcheck.log
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sim_run=$(sed -n 's/^SIM_RUN *= *//p' tools/tools.mk)
mkdir -p "$out"

# FOUR-STATE RUN
if [ -z "$sim_run" ]; then
  echo "FAIL xcheck: no SIM_RUN in tools/tools.mk"
  echo "0 passed, 1 failed"
  exit 1
fi
timeout 600 $sim_run -timescale 1ns/1ps +define+FUNCTIONAL -top mdu_xcheck_tb \
  "$rtl"/*.v tb/cells/*.v \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/mdu_xcheck_tb.sv > "$log" 2>&1
status=$?

grep -e "^XCHECK" -e "edges checked" -e "^record" "$log"
if [ $status -eq 0 ] && [ "$(grep -c '^XCHECK PASS$' "$log")" -eq 1 ] && ! grep -q 'XCHECK ERROR' "$log"; then
  echo "1 passed, 0 failed"
else
  echo "FAIL xcheck (exit $status, see $log)"
  echo "0 passed, 1 failed"
  exit 1
fi
