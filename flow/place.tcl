source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
read_stage 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# SETTINGS
set_routing_layers -signal $signal_layers
set_dont_use {
    sg13g2_sighold sg13g2_lgcp_1
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_*
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set placement_density 0.55

# PLACEMENT GUIDES
# The registers at the ports are held to boxes beside their pins and their logic follows: hints at the north edge,
# the record register against the east edge below the keep-out, the APB block at the south pins. Other cells may
# enter the boxes, and buffers added later join no group. The alignment network, the cache and the lanes are left
# to the placer, because a box at the column's middle stretched the sequencer's select nets by over 1 ns.
proc guide {name box patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "Guide %s: %d registers in x %.0f to %.0f, y %.0f to %.0f" $name $count \
        [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set edge [expr {max($edge, double([[$inst getBBox] xMax]) / $dbu + 2 * $macro_halo)}]
    }
}
set keepout_x [expr {(1 - $keepout_width_share) * $die_width}]
set keepout_y [expr {(1 - $keepout_height_share) * $die_height}]
set margin 16.0
guide north [list $edge [expr {$die_height - $margin - 40}] [expr {$keepout_x - $margin}] [expr {$die_height - $margin}]] \
    {u_search.u_loader.u_hint_skid.*}
guide east [list [expr {$die_width - $margin - 60}] $margin [expr {$die_width - $margin}] [expr {$keepout_y - $margin}]] \
    {u_decide.dec_data* u_decide.dec_valid*}
guide south [list $edge $margin [expr {$keepout_x - $margin}] [expr {$margin + 120}]] {u_apb.*}

# GLOBAL PLACEMENT
# The first pass ignores timing: the scan chains are not stitched yet, and their order follows this placement.
global_placement -density $placement_density

# SCAN CHAINS
stitch_scan_chains $clk_chains $pclk_chains

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $placement_density
estimate_parasitics -placement

# REPAIR
# Every port gets its own buffer. scan_en and test_mode are held by case analysis in this mode but still fan out to
# every register, so their nets are repaired too.
buffer_ports
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
puts "Placement: [expr {[clock seconds] - $started}] s"

# PLACEMENT CHECKS
if {[catch {check_placement -verbose -report_file_name $build/4_place_placement.rpt} message]} {
    fault "check_placement: $message"
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "[$inst getName] is not inside the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fault "[$inst getName] is off the 5 nm manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "[$inst getName] is not fixed in place"
    }
    foreach other $macros {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fault "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLY CHECKS
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/4_place_$net.rpt} message]} {
        fault "check_power_grid $net: $message"
    }
}

# CONSTRAINT CHECKS
check_constraints func

# TIMING
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/4_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $build/4_place_setup_ends.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_stage 4_place
write_verilog $build/4_place.v

# ROUTING ESTIMATE
# A quick global route of the placed cells gives an early view of congestion. It changes nothing that is saved.
global_route -allow_congestion -verbose -congestion_report_file $build/4_place_congestion.rpt

finish_checks place
