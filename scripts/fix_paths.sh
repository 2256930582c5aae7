#!/bin/bash
set -euo pipefail
signoff_dir=${1:?sign-off folder}
corner=${2:?slow or fast}
mode=${3:?func, shift or capture}
out=${4:?report}
case $corner in
    slow) library=slow_1p08V_125C; spef=$signoff_dir/parasitics/slow_1p08V_125C.spef; delay=max ;;
    fast) library=fast_1p32V_m40C; spef=$signoff_dir/parasitics/fast_1p32V_m40C.spef; delay=min ;;
    *) echo "fix_paths: corner $corner is neither slow nor fast"; exit 1 ;;
esac
macros=$signoff_dir/liberty$FLOW_HOME/platforms/ihp-sg13g2/lib
for file in "$spef" "$signoff_dir/layout/final.odb" "$macros"/RM_IHPSG13_1P_64x64_c2_bm_bist_"$corner"_*.lib \
        "$macros"/RM_IHPSG13_1P_256x64_c2_bm_bist_"$corner"_*.lib; do
    [ -f "$file" ] || { echo "fix_paths: $file is missing"; exit 1; }
done
script=$(mktemp)
cat > "$script" <<TCL
suppress_message STA 1212
read_liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$library.lib
foreach file [glob $macros/RM_IHPSG13_1P_*_${corner}_*.lib] { read_liberty \$file }
read_db $signoff_dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $library
set ::env(SIGNOFF_ROLE) $corner
source constraints/mdu_$mode.sdc

# PATHS OF THE FIX
foreach pin {spare_g26_flop/D spare_g19_flop/D spare_g25_flop/D spare_g26_flop/SCD spare_g19_flop/SCD
        spare_g25_flop/SCD spare_g37_mux2/S spare_g36_mux2/S} {
    puts "through pin \$pin"
    report_checks -through [get_pins \$pin] -path_delay $delay -format end -group_path_count 1
}
foreach net {spare_g26_flop_q spare_g19_flop_q spare_g25_flop_q spare_g37_mux2_x spare_g36_mux2_x spare_g20_mux2_x
        spare_g20_inv_0_y} {
    puts "through net \$net"
    report_checks -through [get_nets \$net] -path_delay $delay -format end -group_path_count 1
}
puts "from hint_data\[22\]"
report_checks -from [get_ports {hint_data[22]}] -path_delay $delay -digits 3
TCL
openroad -no_init -exit "$script" > "$out" 2>&1 || { rm -f "$script"; tail -5 "$out"; exit 1; }
rm -f "$script"
# The sign-off run's slack check judges these paths; this report only gives their figures, and fails where it
# could not read them.
if grep -q "Error\|unknown\|not found" "$out"; then
    grep "Error\|unknown\|not found" "$out" | head
    exit 1
fi
echo "$(grep -c "(MET)" "$out") paths met and $(grep -c "(VIOLATED)" "$out") violated in $out"
