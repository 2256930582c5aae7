source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
read_db $build/4_place.odb
set_wire_values

# MODE CONSTRAINTS
read_constraints $::test_sdc_prefix$mode.sdc
estimate_parasitics -placement
check_constraints $mode
report_checks -path_delay min_max -scenes slow -group_path_count 5 -digits 3 > $build/4_place_${mode}.rpt

finish_checks "constraints of $mode"
