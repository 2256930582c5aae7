source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]
set scripts [file normalize [file join [file dirname [info script]] .. scripts]]
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}
set route_args {}
if {[info exists ::env(HELD_ROUTE_ARGS)]} {
    set route_args $::env(HELD_ROUTE_ARGS)
}
file delete -force $::env(HELD_DEF_OUT)

# LAYOUT
# The platform's LEFs are those the layout was built with, and the DEF names their generated vias.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(HELD_DEF_IN)
set block [ord::get_db_block]

# CHANGED NETS
set file [open $::env(HELD_NETS)]
set names [lsort -unique [lmap line [split [read $file] \n] { string trim $line }]]
close $file
set names [lsearch -all -inline -not -exact $names ""]
if {![llength $names]} {
    fault "$::env(HELD_NETS) names no net"
}
set joined_pins {}
if {[info exists ::env(HELD_JOINS)] && [file exists $::env(HELD_JOINS)]} {
    set file [open $::env(HELD_JOINS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 3} {
            dict lappend joined_pins [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $file
}
set changed {}
set kept {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "net $name is not in the layout"
    } elseif {[$net isSpecial]} {
        fault "net $name is a supply net"
    } elseif {[$net getWire] ne "NULL" && ![dict exists $joined_pins $name]} {
        fault "net $name still has wires"
    } elseif {[$net getWire] ne "NULL"} {
        lappend kept $net
    } else {
        lappend changed $net
    }
}
finish_checks route_held

# JOINED NETS
# A net that only gained pins keeps its wires. The router takes up any net with an open pin from the start, so
# the new pins go to a branch net together with the old pin nearest to them, the branch is routed, and the splice
# adds its routing to the net. In this session the old wires touch that one pin of the branch, so markers between
# the net and its branch inside that cell are expected, and only they are left out of the count.
set branches {}
set anchors {}
foreach net $kept {
    set branch [odb::dbNet_create $block [$net getName]_join]
    set sum_x 0
    set sum_y 0
    set moved {}
    foreach pin [dict get $joined_pins [$net getName]] {
        set term [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
        if {[$term getNet] ne $net} {
            fault "[join $pin /] is not on [$net getName]"
            continue
        }
        set box [[$term getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend moved $term
    }
    set best ""
    foreach term [$net getITerms] {
        if {$term in $moved} continue
        set box [[$term getInst] getBBox]
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sum_x / max(1, [llength $moved])) \
            + abs(([$box yMin] + [$box yMax]) / 2 - $sum_y / max(1, [llength $moved]))}]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $term $gap]
        }
    }
    set anchor [lindex $best 0]
    foreach term [concat $moved [list $anchor]] {
        $term disconnect
        $term connect $branch
    }
    lappend branches $branch
    dict set anchors [$net getName] [list [$branch getName] [[$anchor getInst] getBBox]]
    puts "Route held: [$net getName] keeps its wires and joins [llength $moved] pins at\
        [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}
set routed [concat $changed $branches]
finish_checks route_held

proc counted_markers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set count 0
    foreach {match kind sources x0 y0 x1 y1} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set expected 0
        dict for {name anchor} $::anchors {
            lassign $anchor branch box
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
            if {[llength [lsearch -all -inline -not -regexp $nets "^net:($name|$branch)\$"]] == 0 \
                    && $x0 * $dbu >= [$box xMin] - $dbu && $x1 * $dbu <= [$box xMax] + $dbu \
                    && $y0 * $dbu >= [$box yMin] - $dbu && $y1 * $dbu <= [$box yMax] + $dbu} {
                set expected 1
            }
        }
        incr count [expr {!$expected}]
    }
    if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline \
            {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = } $text]]} {
        fault "$report holds a marker that this script cannot read"
    }
    return $count
}

# HELD WIRES
# The router moved loaded wires to make way for new ones, those of dont_touch nets as well, and left wires of
# type FIXED in place. Each held net is FIXED for the route and gets its own type back before the DEF is written.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $routed $net] < 0} {
        lappend held $net [$net getWireType]
        $net setWireType FIXED
    }
}
set cells [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]]
puts "Route held: [llength $routed] nets to route, [expr {[llength $held] / 2}] held"

# ROUTING
# Each new wire layer is one more mask, so the route first keeps to Metal3 and takes the next layer only when it
# fails.
foreach top {Metal3 Metal4 Metal5} {
    set_routing_layers -signal Metal2-$top
    global_route -allow_congestion
    detailed_route -output_drc $build/route_held_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top \
        -verbose 0 {*}$route_args
    set markers [counted_markers $build/route_held_drc.rpt]
    check_antennas -report_file $build/route_held_antenna.rpt
    set antennas [ant::antenna_violation_count]
    puts "Route held: up to $top, $markers router violations, $antennas antenna violations"
    if {[lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]] ne $cells} {
        fault "the route up to $top added or replaced cells"
        break
    }
    if {!$markers && !$antennas} {
        break
    }
    if {$top ne "Metal5"} {
        foreach net $routed {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
if {$markers || $antennas} {
    fault "the route left $markers router violations and $antennas antenna violations"
}

# WHOLE LAYOUT CHECKS
drt::check_drc -output_file $build/route_held_check.rpt
set rule_markers [counted_markers $build/route_held_check.rpt]
if {$rule_markers} {
    fault "$rule_markers routing rule markers: see $build/route_held_check.rpt"
}
foreach {net type} $held {
    $net setWireType $type
}
write_def $build/route_held_routed.def
finish_checks route_held

# SPLICE
# Only the routed nets' statements go into the input DEF, so every other line stays as it was. The router's own
# DEF must already differ from the input in those nets alone.
set signal_layers Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
set file [open $build/route_held_allowed.txt w]
puts $file [join [concat $names [lmap branch $branches { $branch getName }]] \n]
close $file

proc route_diff {before after allowed} {
    if {[catch {exec $::python $::scripts/route_diff.py --lef $::platform/lef/sg13g2_tech.lef \
            --allowed $allowed --layers $::signal_layers $before $after 2>@1} text]} {
        fault "the route differs from the input beyond the routed nets: $before against $after"
    }
    foreach line [split $text \n] {
        puts "Route held: $line"
    }
}

route_diff $::env(HELD_DEF_IN) $build/route_held_routed.def $build/route_held_allowed.txt
finish_checks route_held
set join_words {}
dict for {name anchor} $anchors {
    lappend join_words --join $name=[lindex $anchor 0]
}
if {[catch {exec $python $scripts/def_splice.py --def $::env(HELD_DEF_IN) --routed $build/route_held_routed.def \
        --nets $::env(HELD_NETS) {*}$join_words --out $::env(HELD_DEF_OUT) 2>@1} text]} {
    fault "splice: $text"
} else {
    puts "Route held: $text"
    route_diff $::env(HELD_DEF_IN) $::env(HELD_DEF_OUT) $::env(HELD_NETS)
}
if {[llength $faults]} {
    file delete -force $::env(HELD_DEF_OUT)
}
puts "Route held: [expr {[clock seconds] - $started}] s"
finish_checks route_held
