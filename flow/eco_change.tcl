source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
set_wire_values
read_constraints $::func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {
    sg13g2_sighold sg13g2_lgcp_1
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# LAYOUT STATE
proc inst_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst [$inst getName] [inst_state $inst]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state net [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName]
        }]]
    }
    return $state
}

# Nets with a new, moved or resized cell on them, and nets whose pins changed.
proc touched_nets {before} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before inst $name] && [dict get $before inst $name] eq [inst_state $inst]} continue
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                dict set nets [[$term getNet] getName] 1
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

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    return ""
}

proc is_register {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# START CELLS
# Start cells are held in place and untouchable from the patch on, so that legalization moves new cells alone and
# the repairs size new cells and add buffers only. A start cell that a later setup repair sized is left free.
proc hold_start {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start inst $name] || [dict exists $::kept_untouchable $name]} continue
        if {$flag && [dict get $::start inst $name] ne [inst_state $inst]} continue
        $inst setDoNotTouch $flag
        if {$flag && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set ::locked $name 1
        } elseif {!$flag && [dict exists $::locked $name]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Every net whose pins changed or moved loses its wires, so that the router takes it up again.
proc reroute {before stage} {
    set block [ord::get_db_block]
    set touched [touched_nets $before]
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::build/8_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    set ::markers [detailed_route_num_drvs]
    check_antennas -report_file $::build/8_eco_antenna.rpt
    set ::antennas [ant::antenna_violation_count]
    puts "$stage: [llength $touched] nets rerouted, $::markers router violations, $::antennas antenna violations"
}

# A pin on a reused net moves to the equal net whose driver lies nearest, among those with fewer than 8 loads
# where there are any: the kit's fanout limit.
proc nearest_equal {term} {
    set net [$term getNet]
    if {$net eq "NULL" || ![dict exists $::eco_alternatives [$net getName]]} {
        return 0
    }
    set place [[$term getInst] getLocation]
    set ranked {}
    foreach name [dict get $::eco_alternatives [$net getName]] {
        set other [$::block findNet $name]
        set driver [driver_of $other]
        if {$driver eq ""} continue
        set loads [expr {[llength [$other getITerms]] - 1 + ($other ne $net)}]
        lappend ranked [list $other [expr {$loads > 8}] [distance $place [[$driver getInst] getLocation]]]
    }
    set best [lindex [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] 0 0]
    if {$best eq "" || $best eq $net} {
        return 0
    }
    $term disconnect
    $term connect $best
    return 1
}

# PATCH
set start [layout_state]
set kept_untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set kept_untouchable [$inst getName] 1
    }
}
set locked {}
global_route -start_incremental
source $::env(ECO_PATCH)
set switched 0
foreach {name pin} $eco_rewired {
    incr switched [nearest_equal [[$block findInst $name] findITerm $pin]]
}
hold_start 1
set new_cells [lmap name $eco_cells { $block findInst $name }]
puts "ECO change: [llength $eco_cells] cells added and [llength $eco_dead] cells left without a load by the patch"

# PLACEMENT
# Each new cell goes to the centre of the placed cells that share its nets, first in rounds from the start cells
# inward, then in repeated sweeps over all new cells, so that chains of new logic spread evenly between their ends.
# Nets of more than 24 pins (reset, scan enable) are left out: they span the block. A register counts its clock
# leaf once it has one, which draws it to that leaf's sinks.
proc placed {inst} {
    expr {[$inst getPlacementStatus] ne "NONE"}
}

proc neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || ([$net getSigType] eq "CLOCK" && ![is_register $inst])} continue
        set others [$net getITerms]
        if {[llength $others] > 24} continue
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || ![placed $cell]} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return ""
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc move_to {inst centre} {
    set box [$inst getBBox]
    $inst setLocation [expr {[lindex $centre 0] - [$box getDX] / 2}] [expr {[lindex $centre 1] - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
}

proc spread {cells sweeps} {
    set waiting $cells
    while {[llength $waiting]} {
        set spots {}
        foreach inst $waiting {
            set centre [neighbour_centre $inst]
            if {$centre ne ""} {
                lappend spots $inst $centre
            }
        }
        if {![llength $spots]} {
            fault "[llength $waiting] new cells share no net with a placed cell, such as [[lindex $waiting 0] getName]"
            return
        }
        foreach {inst centre} $spots {
            move_to $inst $centre
        }
        set waiting [lmap inst $waiting { if {[placed $inst]} continue; set inst }]
    }
    for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
        foreach inst $cells {
            move_to $inst [neighbour_centre $inst]
        }
    }
}

spread $new_cells 30
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "INPUT"} {
            incr switched [nearest_equal $term]
        }
    }
}
puts "ECO change: $switched pins moved to a nearer net of equal value"
spread $new_cells 30

# CLOCK LEAVES
# A register clocked from a port or a clock gate joins the leaf net of that source, with fewer than 8 sinks, that
# it lies nearest to.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return [$cell getName]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The wire that a new sink adds to a leaf runs to the nearest pin already on it.
proc wire_gap {place net} {
    tcl::mathfunc::min {*}[lmap term [$net getITerms] { distance $place [[$term getInst] getLocation] }]
}

proc sinks {net} {
    llength [lmap term [$net getITerms] { if {[[$term getMTerm] getIoType] ne "INPUT"} continue; set term }]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK" && [is_register [$term getInst]]} {
            dict lappend leaves [clock_source $net] $net
            break
        }
    }
}

set joined {}
foreach {name source} $eco_clocks {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set untouchable [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    set place [$inst getLocation]
    set ranked {}
    if {[dict exists $leaves $source]} {
        foreach net [dict get $leaves $source] {
            if {[sinks $net] < 8} {
                lappend ranked [list $net [wire_gap $place $net]]
            }
        }
    }
    if {![llength $ranked]} {
        fault "no leaf of $source has room for $name"
        continue
    }
    set net [lindex [lsort -integer -index 1 $ranked] 0 0]
    $clock_pin connect $net
    $inst setDoNotTouch $untouchable
    dict lappend joined [$net getName] $name
}
dict for {net names} $joined {
    puts [format "ECO change: leaf %s takes %d new sinks, now %d" $net [llength $names] [sinks [$block findNet $net]]]
}

# FREED CELLS
# A new cell whose spot lies within 20 um of a start cell of the same master that the patch left without a load
# takes over that cell, which stays where it is. The freed cells left over are removed.
set freed {}
foreach name $eco_dead {
    set inst [$block findInst $name]
    dict lappend freed [[$inst getMaster] getName] $inst
}
set pairs {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![dict exists $freed $master]} continue
    foreach dead [dict get $freed $master] {
        set gap [distance [$inst getLocation] [$dead getLocation]]
        if {$gap <= 20 * $dbu} {
            lappend pairs [list $gap $inst $dead]
        }
    }
}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap inst dead
    if {[dict exists $taken $inst] || [dict exists $taken $dead]} continue
    $dead setDoNotTouch 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$dead findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    $dead setDoNotTouch 1
    odb::dbInst_destroy $inst
    dict set taken $inst 1
    dict set taken $dead 1
}
set new_cells [lmap inst $new_cells { if {[dict exists $taken $inst]} continue; set inst }]
set removed 0
foreach name $eco_dead {
    set inst [$block findInst $name]
    if {![dict exists $taken $inst]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "ECO change: [expr {[dict size $taken] / 2}] freed cells used again in place, $removed removed"
spread $new_cells 30
detailed_placement

# SCAN CHAINS
# A new register enters the chain of its clock port just ahead of the nearest register there: it takes over that
# register's scan input and scan enable and feeds it in turn. No new register can so end a chain.
proc clock_root {inst} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    while {$source ni {clk pclk ""}} {
        set source [clock_source [[[[ord::get_db_block] findInst $source] findITerm CLK] getNet]]
    }
    return $source
}

proc chain_port {inst} {
    for {set step 0} {$step < 20000} {incr step} {
        set net [[$inst findITerm SCD] getNet]
        while {[llength [$net getBTerms]] == 0} {
            set cell [[driver_of $net] getInst]
            if {[is_register $cell]} break
            set net [[$cell findITerm A] getNet]
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set inst $cell
    }
    return ""
}

set new_registers [lmap {name source} $eco_clocks { if {[lsearch -exact $eco_cells $name] < 0} continue; $block findInst $name }]
set chain_members {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [lsearch -exact $new_registers $inst] < 0} {
        dict lappend chain_members [clock_root $inst] $inst
    }
}
set chains {}
foreach inst $new_registers {
    set root [clock_root $inst]
    set place [$inst getLocation]
    set best ""
    foreach other [dict get $chain_members $root] {
        set gap [distance $place [$other getLocation]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $other $gap]
        }
    }
    set next [lindex $best 0]
    set scan_in [[$next findITerm SCD] getNet]
    $next setDoNotTouch 0
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    $next setDoNotTouch 1
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    dict incr chains [chain_port $inst]
}
dict for {port count} $chains {
    puts "ECO change: chain from $port takes $count new registers"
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

proc missed {delay {margin 0}} {
    llength [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1]
}

# REPAIR BEFORE ROUTING
estimate_parasitics -placement
slack_summary "ECO change, placed"
repair_design
if {[missed max 0.1]} {
    repair_timing -setup -setup_margin 0.1
}
detailed_placement
estimate_parasitics -placement
slack_summary "ECO change, placed and repaired"

# ROUTING
reroute $start "ECO change, route"

# TIMING ON EXTRACTED WIRES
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

extract_corners 8_eco_change
slack_summary "ECO change, func"

# TIMING REPAIR
# Only a real miss is repaired, in one more round of placement and routing. Setup repair may size start cells on
# the failing paths here, with the route stage's repair options, and those cells may then move.
set repair_args {}
if {[info exists ::env(ROUTE_REPAIR_ARGS)]} {
    set repair_args $::env(ROUTE_REPAIR_ARGS)
}
set repaired [layout_state]
global_route -start_incremental
set edits 0
if {[missed max]} {
    hold_start 0
    repair_timing -setup -setup_margin 0.05 {*}$repair_args
    hold_start 1
    incr edits
}
if {[missed min]} {
    repair_timing -hold -hold_margin 0.0
    incr edits
}
read_sdc -mode shift constraints/mdu_shift.sdc
slack_summary "ECO change, shift"
if {[missed min]} {
    repair_timing -hold -hold_margin 0.0
    incr edits
}
# The session ends in shift mode, so the repaired layout's timing is read in the finish stage.
if {$edits} {
    detailed_placement
    reroute $repaired "ECO change, repair"
} else {
    global_route -end_incremental -allow_congestion
    puts "ECO change: no timing repair needed"
}
hold_start 0
if {$markers || $antennas} {
    fault "the ECO route left $markers router violations and $antennas antenna violations"
}

# MOVES
# A start cell counts as moved when it left its place or the layout.
set moved 0
set resized 0
set removed 0
dict for {name state} [dict get $start inst] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[lrange [inst_state $inst] 1 end] ne [lrange $state 1 end]} {
        incr moved
    } elseif {[lindex [inst_state $inst] 0] ne [lindex $state 0]} {
        incr resized
    }
}
set added [expr {[llength [$block getInsts]] - [dict size [dict get $start inst]] + $removed}]
puts "ECO change: [expr {$moved + $removed}] start instances moved ($moved placed elsewhere, $removed removed),\
    $resized resized, $added cells added, [llength $new_registers] registers added"
puts "ECO change: [expr {[clock seconds] - $started}] s"

write_stage 8_eco
finish_checks eco_change
