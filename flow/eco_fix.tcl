source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 7_route
set block [ord::get_db_block]
set started [clock seconds]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {
    sg13g2_sighold sg13g2_lgcp_1
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# EXTRACTED PARASITICS
# As in the final stage: cut resistances from the technology LEF, nominal rules, capacitance 12% up at the slow
# corner and down at the fast one.
proc extract_corners {name} {
    set lef [open $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set text [read $lef]
    close $lef
    foreach {match layer body} [regexp -all -inline {LAYER (\w+)\s*\n(.*?)END \1} $text] {
        if {[regexp {TYPE CUT} $body] && [regexp {RESISTANCE\s+([\d.]+)} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    set spef [open $::build/$name.spef]
    set text [read $spef]
    close $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [open $::build/${name}_$corner.spef w]
        puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $spef
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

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

proc missed {delay} {
    llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1]
}

# Each instance's master and place, and each net's pins, so that the nets an edit touched can be found after it.
proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state net [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName]
        }]]
    }
    return $state
}

proc touched_nets {before} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before inst $name] || [dict get $before inst $name] ne $now} {
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                    dict set nets [[$term getNet] getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
        if {![dict exists $before net [$net getName]] || [dict get $before net [$net getName]] ne $pins} {
            dict set nets [$net getName] 1
        }
    }
    dict keys $nets
}

# An edit round starts an incremental route and notes the layout. At its end new and changed cells are legalized
# with the others held, every net whose pins changed or moved loses its wires so that the router takes it up
# again, and the route is finished and checked.
proc begin_edits {} {
    set ::before [layout_state]
    global_route -start_incremental
}

proc end_edits {stage} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $::before inst [$inst getName]] && [dict get $::before inst [$inst getName]] eq $now
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set touched [touched_nets $::before]
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::build/8_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    set violations [detailed_route_num_drvs]
    check_antennas -report_file $::build/8_eco_antenna.rpt
    set antennas [ant::antenna_violation_count]
    puts "$stage: [expr {[llength [$block getInsts]] - [dict size [dict get $::before inst]]}] cells added,\
        [llength $touched] nets rerouted, $violations router violations, $antennas antenna violations"
    set ::violations [list $violations $antennas]
}

# CLOCK SKEW TRIM
# The tree is walked from the root with the arrivals at the slow corner. A buffer whose flops reach above the
# middle 98% and all lie above the median gets one size stronger. One whose flops reach below it and all lie below
# the median gets one size weaker, or a buffer ahead of it when they are early by more than 40 ps and the buffer's
# 0.1 ns leaves them under the late bound: a weaker driver gains little delay. Where a buffer cannot change, its
# branches are looked at. Each leaf keeps its sinks, and the SRAM branch stays as it is.
proc clock_subtree {inst} {
    set output [expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set times {}
    set children {}
    set leaf 0
    foreach term [[[$inst findITerm $output] getNet] getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
            lappend children $load
            lappend times {*}[clock_subtree $load]
        } elseif {[string match sg13g2_sdf* $master]} {
            lappend times [get_property [get_pins [$load getName]/CLK] arrival_max_rise]
            set leaf 1
        }
    }
    set ::clock_children($inst) $children
    set ::clock_span($inst) [list $leaf {*}[expr {[llength $times] ? [list [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]] : {}}]]
    return $times
}

proc trim_subtree {inst bounds} {
    lassign $bounds early_bound median late_bound
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    lassign $::clock_span($inst) leaf earliest latest
    if {$earliest eq ""} {
        return 0
    }
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    set free [expr {$size >= 0 && ![$inst isDoNotTouch] && ![string match clk_sram_* [$inst getName]]}]
    if {$free && $latest > $late_bound && $earliest > $median && $size < [llength $sizes] - 1} {
        replace_cell $inst [lindex $sizes $size+1]
        return 1
    }
    if {$free && $earliest < $early_bound && $latest < $median} {
        if {$early_bound - $earliest > 0.04 && $latest + 0.1 < $late_bound} {
            set name clk_trim[incr ::trim_count]
            insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell sg13g2_buf_4 -buffer_name $name \
                -net_name ${name}_out
            return 1
        }
        if {$size > 0} {
            replace_cell $inst [lindex $sizes $size-1]
            return 1
        }
    }
    set changes 0
    foreach child $::clock_children($inst) {
        incr changes [trim_subtree $child $bounds]
    }
    return $changes
}

proc trim_clock {} {
    set root [[lindex [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] 0] getInst]
    set times [lsort -real [clock_subtree $root]]
    set shares {0.01 0.5 0.99}
    if {[info exists ::trim_shares]} {
        set shares $::trim_shares
    }
    set bounds [lmap share $shares { lindex $times [expr {int($share * [llength $times])}] }]
    puts [format "ECO: clk flops at %.3f to %.3f ns at the slow corner, middle 98%% %.3f to %.3f ns" \
        [lindex $times 0] [lindex $times end] [lindex $bounds 0] [lindex $bounds 2]]
    set changes [trim_subtree $root $bounds]
    puts "ECO: $changes clock buffers trimmed"
    return $changes
}

set hold_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_args $::env(HOLD_REPAIR_ARGS)
}

# CLOCK TREE
set trim_count 0
set violations {0 0}
extract_corners 8_eco_before
slack_summary "ECO before, func"

# FLIPPED ROWS ON MACROS
# A revision may cut a flipped row that lies right above a macro of the given masters, over the macro's width and
# halo, where the row's n-well faces the macro's own too closely. The row's cells there move up a row and are
# legalized with the others held, and their nets are routed again.
if {[info exists cut_flipped_rows]} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set height [expr {round($row_height * $dbu)}]
    begin_edits
    set cut 0
    set moved 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $cut_flipped_rows} continue
        set box [$macro getBBox]
        set low [expr {[$box xMin] - $halo}]
        set high [expr {[$box xMax] + $halo}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row getOrient] ne "MX" || [$row_box yMin] < [$box yMax] || [$row_box yMin] >= [$box yMax] + $height
                || [$row_box xMax] <= $low || [$row_box xMin] >= $high} continue
            foreach inst [$block getInsts] {
                set cell [$inst getBBox]
                if {[[$inst getMaster] isBlock] || [$cell yMin] != [$row_box yMin] || [$cell xMax] <= $low
                    || [$cell xMin] >= $high} continue
                $inst setPlacementStatus PLACED
                $inst setLocation [$cell xMin] [expr {[$cell yMin] + $height}]
                incr moved
            }
            lassign [$row getOrigin] x y
            set name [$row getName]
            set site [$row getSite]
            set spacing [$row getSpacing]
            set end [expr {$x + [$row getSiteCount] * $spacing}]
            odb::dbRow_destroy $row
            set west [expr {($low - $x) / $spacing}]
            if {$west > 0} {
                odb::dbRow_create $block ${name}_west $site $x $y MX HORIZONTAL $west $spacing
            }
            set start [expr {$x + int(ceil(double($high - $x) / $spacing)) * $spacing}]
            if {$end > $start} {
                odb::dbRow_create $block ${name}_east $site $start $y MX HORIZONTAL [expr {($end - $start) / $spacing}] $spacing
            }
            incr cut
        }
    }
    puts "ECO: $cut flipped rows cut above macros, $moved cells moved"
    end_edits "ECO, flipped rows"
    extract_corners 8_eco_rows
}
set rounds {1 2 3}
if {[info exists trim_rounds]} {
    set rounds $trim_rounds
}
foreach round $rounds {
    begin_edits
    if {![trim_clock]} {
        global_route -end_incremental -allow_congestion
        break
    }
    end_edits "ECO, clock round $round"
    extract_corners 8_eco_round$round
}

# EARLY LEAVES
# Where the trim leaves leaves of early flops below the window that the latest flops set, each such leaf gets a
# buffer ahead of it, as long as its latest flop stays inside the window. A revision may set the window from a share
# of the flops (trim_leaf_share) rather than the latest one, so that a few late flops do not set it for the tree.
if {[info exists trim_leaf_window]} {
    begin_edits
    set root [[lindex [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] 0] getInst]
    set times [lsort -real [clock_subtree $root]]
    set late [lindex $times end]
    if {[info exists trim_leaf_share]} {
        set late [lindex $times [expr {int($trim_leaf_share * ([llength $times] - 1))}]]
    }
    set padded 0
    foreach {inst span} [array get ::clock_span] {
        lassign $span leaf earliest latest
        if {!$leaf || $earliest eq "" || [$inst isDoNotTouch]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {$earliest < $late - $trim_leaf_window && $latest + 0.1 < $late} {
            set name clk_trim[incr ::trim_count]
            insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell sg13g2_buf_4 -buffer_name $name \
                -net_name ${name}_out
            incr padded
        }
    }
    puts [format "ECO: clk flops at %.3f to %.3f ns, %d early leaves padded" [lindex $times 0] $late $padded]
    if {$padded} {
        end_edits "ECO, early leaves"
        extract_corners 8_eco_leaves
    } else {
        global_route -end_incremental -allow_congestion
    }
}
# EARLY SINKS
# The trim and the early leaves move whole leaves, and cannot reach a flop that lies so near its leaf's driver that
# it is clocked well before the rest of its leaf. Where a revision sets trim_sink_window, each clk flop that arrives
# more than that before the latest flop gets a buffer ahead of its clock pin alone, as long as it then stays 0.1 ns
# under the latest. Arrivals are the middle of each flop's early and late arrival at the slow corner, as the clock
# report counts them, on the wires extracted above.
if {[info exists trim_sink_window]} {
    set sink_times {}
    set sink_pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        sta::with_output_to_variable report [list report_arrival -scene slow -digits 6 $pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
            fault "no arrival at the slow corner read for [get_full_name $pin]"
        }
        lappend sink_times [expr {($early + $late) / 2}]
        lappend sink_pins $pin
    }
    set late [tcl::mathfunc::max {*}$sink_times]
    set early [tcl::mathfunc::min {*}$sink_times]
    begin_edits
    set padded 0
    foreach pin $sink_pins time $sink_times {
        if {$time < $late - $trim_sink_window && $time + 0.1 < $late} {
            set name clk_trim[incr ::trim_count]
            insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name ${name}_out
            incr padded
        }
    }
    puts [format "ECO: clk flops at %.3f to %.3f ns (middle of early and late), %d early flops padded" \
        $early $late $padded]
    if {$padded} {
        end_edits "ECO, early flops"
        extract_corners 8_eco_sinks
    } else {
        global_route -end_incremental -allow_congestion
    }
}
slack_summary "ECO after the clock trim, func"

# POWER RECOVERY
if {[info exists power_setup_margin]} {
    source [file join [file dirname [info script]] eco_power.tcl]
}

# ELECTRICAL LIMITS
# A revision may also mend the capacitance and slew limits on the extracted wires, with a margin in percent, in a
# round of its own ahead of the timing repair, which then times its buffers on extracted wires: power recovery sizes
# drivers against timing alone, and one repair buffer of the fifth stepping ended 1.7 fF over its 600 fF limit in
# the sign-off run's own extraction.
if {[info exists eco_electrical_margin]} {
    begin_edits
    set over [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
    puts "ECO: $over capacitance and slew limits missed before the repair"
    repair_design -cap_margin $eco_electrical_margin -slew_margin $eco_electrical_margin
    end_edits "ECO, electrical limits"
    extract_corners 8_eco_electrical
    slack_summary "ECO after the electrical limits, func"
}

# FUNCTIONAL MODE
begin_edits
set edits 0
if {[missed max]} {
    repair_timing -setup -setup_margin 0.0
    incr edits
}
if {[missed min]} {
    repair_timing -hold -hold_margin 0.0 {*}$hold_args
    incr edits
}

# TEST MODES
# The scan paths are timed with scan_en high only, and paths between the clocks where the tester pulses both; each
# mode's constraints replace the last ones here.
foreach mode $hold_test_modes {
    read_sdc -mode $mode $test_sdc_prefix$mode.sdc
    slack_summary "ECO before, $mode"
    if {[missed min]} {
        repair_timing -hold -hold_margin 0.0 {*}$hold_args
        incr edits
    }
}
if {$edits} {
    end_edits "ECO, timing"
} else {
    global_route -end_incremental -allow_congestion
    puts "ECO: no timing repair needed"
}

lassign $violations routing antennas
if {$routing || $antennas} {
    fault "the ECO route left $routing router violations and $antennas antenna violations"
}
puts "ECO: [expr {[clock seconds] - $started}] s"

write_stage 8_eco
finish_checks eco
