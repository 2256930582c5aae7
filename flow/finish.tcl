source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 8_eco
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) beside routed pins.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts "Finish: $fillers fill cells"

# FINAL CHECKS
if {[catch {check_placement -verbose -report_file_name $build/9_final_placement.rpt} message]} {
    fault "check_placement: $message"
}
check_antennas -report_file $build/9_final_antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas} {
    fault "$antennas antenna violations: see $build/9_final_antenna.rpt"
}
drt::check_drc -output_file $build/9_final_drc.rpt
set file [open $build/9_final_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
if {$markers} {
    fault "$markers routing rule markers after fill: see $build/9_final_drc.rpt"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/9_final_$net.rpt} message]} {
        fault "check_power_grid $net: $message"
    }
}
puts "Finish: $antennas antenna violations, $markers routing rule markers"

# LAYOUT AND NETLIST
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_stage 9_final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/9_final.v

# PARASITICS
# The estimates rewrote the vias' resistance in the database; extraction takes the technology LEF's values. The
# kit's rules are nominal, and the corners take the capacitance 12% up and down, the spread of its other rule sets.
set lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set text [read $lef]
close $lef
foreach {match name body} [regexp -all -inline {LAYER (\w+)\s*\n(.*?)END \1} $text] {
    if {[regexp {TYPE CUT} $body] && [regexp {RESISTANCE\s+([\d.]+)} $body -> ohms]} {
        [$tech findLayer $name] setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final_typical.spef
set spef [open $build/9_final_typical.spef]
set text [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $build/9_final_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
    read_spef -corner $corner $build/9_final_$corner.spef
}

# TIMING ON EXTRACTED WIRES
foreach scene {slow fast} {
    foreach delay {max min} {
        set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
        set worst [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            get_property $path slack
        }]
        puts [format "Finish: %s %s WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $scene \
            [dict get {max setup min hold} $delay] [tcl::mathfunc::min {*}$worst] $tns [llength $failing]]
    }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/9_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/9_final_hold.rpt
puts "Finish: [expr {[clock seconds] - $started}] s"

finish_checks finish
