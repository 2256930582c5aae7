source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival, so the SDC is read again with the tree standing.
set ::clock_tree_built 1
read_stage 5_cts
set block [ord::get_db_block]
set started [clock seconds]
set cells_before [llength [$block getInsts]]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {
    sg13g2_sighold sg13g2_lgcp_1
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set setup_margin 0.1
set hold_margin 0.05
estimate_parasitics -placement

# SRAM HOLD MARGIN
# Hold repair keeps 0.05 ns in hand everywhere. The SRAM data, address and control inputs get 0.05 ns more through
# a larger hold uncertainty on the macros' clock pins, set in this session only: their hold needs grow steeply
# with the input slew, which routing changes.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/A_CLK]
        }
    }
    return $pins
}
set_clock_uncertainty -hold 0.1 [sram_clock_pins]

proc slack_summary {stage} {
    foreach scene {slow fast} {
        foreach delay {max min} {
            set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
            set worst [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                get_property $path slack
            }]
            puts [format "%s: %s %s WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $stage $scene \
                [dict get {max setup min hold} $delay] [tcl::mathfunc::min {*}$worst] $tns [llength $failing]]
        }
    }
}

# FUNCTIONAL MODE
slack_summary "Repair before, func"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
slack_summary "Repair after, func"

# TEST MODES
# The scan paths are only timed with scan_en high, and paths between the clocks only where the tester pulses both
# together. A mode's constraints replace the last ones in this session, and the SRAM uncertainty goes with them,
# so it is set again.
foreach mode $hold_test_modes {
    read_sdc -mode $mode $test_sdc_prefix$mode.sdc
    set_clock_uncertainty -hold 0.1 [sram_clock_pins]
    estimate_parasitics -placement
    slack_summary "Repair before, $mode"
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    estimate_parasitics -placement
    slack_summary "Repair after, $mode"
}

if {[catch {check_placement -verbose -report_file_name $build/6_repair_placement.rpt} message]} {
    fault "check_placement: $message"
}
global_connect
puts "Repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [expr {[clock seconds] - $started}] s"

write_stage 6_repair
finish_checks repair
