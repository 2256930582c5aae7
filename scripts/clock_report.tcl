# Run as: openroad -no_init -exit scripts/clock_report.tcl from the repository, with MODE, DEF, SPEF_PREFIX and REPORT
# in the environment; SDC may name another constraints file for the mode.
set mode $::env(MODE)
set sdc_file constraints/mdu_$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow typical fast}
set skew_limit 0.150
set insertion_limit 2.0
# A layout released before the report read the sign-off run's wires keeps the figures it was released with.
if {[info exists ::env(SKEW_LIMIT)]} {
    set skew_limit $::env(SKEW_LIMIT)
}
if {[info exists ::env(INSERTION_LIMIT)]} {
    set insertion_limit $::env(INSERTION_LIMIT)
}
set sram_advance 0.7
set sram_advance_tolerance 0.15
set leaf_limit 8
# The late changes fill the leaves that the base keeps at 6 sinks in their regions, so their layouts are held to
# the fanout limit alone (REGION_LEAF_LIMIT=8).
set region_leaf_limit 6
if {[info exists ::env(REGION_LEAF_LIMIT)]} {
    set region_leaf_limit $::env(REGION_LEAF_LIMIT)
}
set misses {}
set lines {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc miss {text} {
    lappend ::misses $text
    note "MISS: $text"
}

# LAYOUT AND PARASITICS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)
define_corners {*}$corners
foreach {corner cells macros} {
    slow slow_1p08V_125C slow_1p08V_125C
    typical typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$macros.lib
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# CONSTRAINTS
# A clock-path transition limit in the SDC is noted on its way to the timer, so that it can be checked below.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
        set clocks [get_clocks [lindex $args end]]
        foreach clock $clocks {
            dict set ::clock_slew_limits [get_name $clock] [lindex $values 0]
        }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# Nets below the clock ports through buffers, inverters and clock gates. A leaf is a net that drives register clock
# pins; the SRAM clock pins are no registers here.
set block [ord::get_db_block]
proc is_macro {inst} {
    [$inst getMaster] isBlock
}

proc is_register {inst} {
    expr {![is_macro $inst] && [string match sg13g2_*df* [[$inst getMaster] getName]]}
}

set tree_nets {}
set gated_nets {}
foreach port {clk pclk} {
    set next [list [[$block findBTerm $port] getNet]]
    while {[llength $next]} {
        set net [lindex $next 0]
        set next [lrange $next 1 end]
        dict set tree_nets $net $port
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set gate 0
            if {[string match sg13g2_buf_* $master]} {
                set out [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [[$inst findITerm Y] getNet]
            } elseif {[string match sg13g2_*lgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} {
                set out [[$inst findITerm GCLK] getNet]
                set gate 1
            } else {
                continue
            }
            if {$out ne "NULL" && ![dict exists $tree_nets $out]} {
                lappend next $out
                if {$gate || [dict exists $gated_nets $net]} {
                    dict set gated_nets $out 1
                }
            }
        }
    }
}

# REGIONS
# The late changes add flops to the trackers and the APB block, so leaves there stop at 6 sinks. A leaf's free sinks
# are those left under the fanout limit of 8.
proc region_of {name} {
    if {[string match *_tracker* $name]} {
        return tracker
    }
    foreach {prefix region} {u_cost cost u_decide decision u_apb apb u_config apb} {
        if {[string match $prefix.* $name] || [string match $prefix/* $name]} {
            return $region
        }
    }
    return ""
}

set leaves {}
set regions_room {}
foreach region {cost tracker decision apb elsewhere} {
    dict set regions_room $region {leaves 0 free 0 least 99}
}
dict for {net port} $tree_nets {
    set loads {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "INPUT"} {
            lappend loads [$term getInst]
        }
    }
    if {[llength $loads] > $leaf_limit} {
        miss "clock net [$net getName] drives [llength $loads] pins, over the fanout limit of $leaf_limit"
    }
    set regions {}
    set registers 0
    foreach inst $loads {
        if {[is_register $inst]} {
            incr registers
            set region [region_of [$inst getName]]
            if {$region ne ""} {
                dict incr regions $region
            }
        }
    }
    if {!$registers} continue
    set limit $leaf_limit
    set region elsewhere
    if {[dict size $regions]} {
        set limit $region_leaf_limit
        set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $regions] 0]
    }
    if {[llength $loads] > $limit} {
        miss "leaf [$net getName] in the $region region drives [llength $loads] sinks, over its limit of $limit"
    }
    set room [expr {$leaf_limit - [llength $loads]}]
    dict with regions_room $region {
        incr leaves
        incr free [expr {max($room, 0)}]
        set least [expr {min($least, $room)}]
    }
}
set text {}
dict for {region figures} $regions_room {
    dict with figures {
        if {$leaves} {
            lappend text "$region $free free sinks on $leaves leaves (least $least)"
        }
    }
}
note "$mode leaves: [join $text {, }]"

# FREE SINKS BESIDE THE SPARES
# With SPARE_PREFIX set, every spare group in the cost, tracker, decision or APB region, where at least 5 of their
# registers lie within 100 um of its flop, needs an ungated leaf with 2 sinks free under the region limit within
# 100 um of the flop (Manhattan, to the leaf's driver). A later metal fix joins a spare flop there, since a flop
# under a clock gate is clocked only while the gate is open.
proc box_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

if {[info exists ::env(SPARE_PREFIX)]} {
    set spare_prefix $::env(SPARE_PREFIX)
    set dbu [$block getDbUnitsPerMicron]
    set spare_reach [expr {100.0 * $dbu}]
    set spare_free 2
    set spare_registers 5
    set unit_registers {}
    set spare_flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${spare_prefix}g*_flop $name]} {
            lappend spare_flops $inst
        } elseif {[is_register $inst] && [region_of $name] ne ""} {
            lappend unit_registers [list {*}[box_center $inst] [region_of $name]]
        }
    }
    set ungated {}
    dict for {net port} $tree_nets {
        if {[dict exists $gated_nets $net]} continue
        set driver ""
        set loads 0
        set registers 0
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$term getInst]
            } else {
                incr loads
                if {[is_register [$term getInst]]} {
                    incr registers
                }
            }
        }
        # A buffer that drives nothing yet is a leaf kept in reserve beside a group without ungated registers.
        if {$driver ne "" && ($registers || (!$loads && [string match sg13g2_buf_* [[$driver getMaster] getName]]))} {
            lappend ungated [list $net $port $driver $loads]
        }
    }
    set groups 0
    foreach flop [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spare_flops] {
        set group [string range [$flop getName] 0 end-5]
        lassign [box_center $flop] x y
        set near {}
        foreach entry $unit_registers {
            lassign $entry ux uy region
            if {abs($ux - $x) <= $spare_reach && abs($uy - $y) <= $spare_reach} {
                dict incr near $region
            }
        }
        set count [tcl::mathop::+ 0 {*}[dict values $near]]
        if {$count < $spare_registers} continue
        incr groups
        set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $near] 0]
        set best ""
        set qualified 0
        foreach leaf $ungated {
            lassign $leaf net port driver loads
            lassign [box_center $driver] dx dy
            set gap [expr {abs($dx - $x) + abs($dy - $y)}]
            set free [expr {$region_leaf_limit - $loads}]
            if {$gap > $spare_reach || $free < $spare_free} continue
            incr qualified
            if {$best eq "" || $gap < [lindex $best 3]} {
                set best [list $net $port $free $gap]
            }
        }
        if {$best eq ""} {
            miss "$mode $group ($region region, $count registers near): no ungated leaf with $spare_free free sinks\
                within 100 um"
            continue
        }
        lassign $best net port free gap
        note [format "%s %s (%s region, %d registers near): ungated leaf %s of %s, %d free sinks at %.0f um,\
            %d such leaves within 100 um" $mode $group $region $count [$net getName] $port $free \
            [expr {$gap / $dbu}] $qualified]
    }
    note "$mode spare groups: $groups in the cost, tracker, decision and APB regions of [llength $spare_flops]"
    if {![llength $spare_flops]} {
        miss "$mode: no spare flops named ${spare_prefix}g*_flop"
    }
}

# ARRIVALS
# Each register's arrival is the middle of its early and late arrival, that is without the OCV derates.
proc arrivals {pins corner} {
    set found {}
    foreach pin $pins {
        sta::with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
            lappend found [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lappend sram_pins [get_pins [$inst getName]/A_CLK]
    }
}
foreach clock {clk pclk} {
    set pins($clock) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![is_macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
            lappend pins($clock) $pin
        }
    }
}

note "$mode arrivals: the middle of each flop's early and late arrival, on wires extracted from the final DEF as the sign-off run extracts them ($::env(SPEF_PREFIX)_*.spef)"
foreach corner $corners {
    foreach clock {clk pclk} {
        set times [lsort -real [arrivals $pins($clock) $corner]]
        if {[llength $times] != [llength $pins($clock)]} {
            miss "$mode $corner $clock: [expr {[llength $pins($clock)] - [llength $times]}] registers have no arrival"
            continue
        }
        set earliest [lindex $times 0]
        set latest [lindex $times end]
        set skew [expr {$latest - $earliest}]
        set line [format "%s %s %s: %d flops, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" $mode $corner $clock \
            [llength $times] $earliest $latest [mean $times] $skew]
        if {$clock eq "clk"} {
            set sram [arrivals $sram_pins $corner]
            set advance [expr {[mean $times] - [mean $sram]}]
            append line [format ", SRAM clock pins %.3f to %.3f ns, %.3f ns before the flops' mean" \
                [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] $advance]
            if {$corner eq "slow" && abs($advance - $sram_advance) > $sram_advance_tolerance} {
                miss [format "%s slow: the SRAM clock pins come %.3f ns before the flops, planned %.2f +- %.2f ns" \
                    $mode $advance $sram_advance $sram_advance_tolerance]
            }
        }
        note $line
        if {$skew > $skew_limit} {
            miss [format "%s %s %s: skew %.3f ns over %.3f ns" $mode $corner $clock $skew $skew_limit]
        }
        if {$corner eq "slow" && $latest > $insertion_limit} {
            miss [format "%s slow %s: insertion %.3f ns over %.2f ns" $mode $clock $latest $insertion_limit]
        }
    }
}

# CLOCK SLEW
# Every pin of the clock network, drivers and sinks, against the SDC's clock-path limit at every corner.
if {![dict size $clock_slew_limits]} {
    note "$mode clock slew: the SDC sets no clock-path transition limit"
}
dict for {clock limit} $clock_slew_limits {
    set clock_pins {}
    dict for {net port} $tree_nets {
        if {$port ne $clock} continue
        foreach term [$net getITerms] {
            lappend clock_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
    }
    foreach corner $corners {
        set worst 0.0
        set over 0
        foreach pin $clock_pins {
            sta::with_output_to_variable report [list report_slews -scenes $corner -digits 6 $pin]
            set slews [lmap {match early late} [regexp -all -inline {[v^] ([0-9.]+):([0-9.]+)} $report] { set late }]
            if {![llength $slews]} {
                miss "$mode $corner: no slew at [get_full_name $pin]"
                continue
            }
            set slew [tcl::mathfunc::max {*}$slews]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                incr over
            }
        }
        note [format "%s %s %s clock slew: worst %.3f ns on %d pins, limit %.3f ns" $mode $corner $clock \
            $worst [llength $clock_pins] $limit]
        if {$over} {
            miss [format "%s %s %s: %d clock-tree pin slews over %.3f ns" $mode $corner $clock $over $limit]
        }
    }
}

# VERDICT
if {[llength $misses]} {
    note "$mode: [llength $misses] misses"
} else {
    note "$mode: all clock targets met"
}
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
exit [expr {[llength $misses] > 0}]
