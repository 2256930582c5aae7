# Run as: openroad -no_init -exit scripts/timing_paths.tcl from the repository, with DEF, SPEF, SDC, ENDS (one
# endpoint pin a line) and OUT in the environment; the slow corner only, with propagated clocks.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LAYOUT AND PARASITICS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATHS
# Each endpoint's worst path in full, followed by the placed centre of every instance on it, for the table script.
set block [ord::get_db_block]
set units [$block getDefUnits]
set out [open $::env(OUT) w]
set ends [split [string trim [read [open $::env(ENDS)]]] "\n"]
foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $out "ENDPOINT $name"
        puts $out "MISSING"
        continue
    }
    sta::with_output_to_variable report \
        [list report_checks -to $pin -path_delay max -format full_clock_expanded -fields {fanout} -digits 4]
    if {![string match "*data arrival time*" $report]} {
        puts stderr "no path to $name"
        exit 1
    }
    puts $out "ENDPOINT $name"
    puts $out $report
    foreach line [split $report "\n"] {
        if {[regexp {[v^] (\S+)/\S+ \(} $line -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                puts $out "AT $inst_name $x $y"
            }
        }
    }
}
close $out
