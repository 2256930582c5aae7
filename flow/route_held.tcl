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
set changed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "net $name is not in the layout"
    } elseif {[$net isSpecial]} {
        fault "net $name is a supply net"
    } elseif {[$net getWire] ne "NULL"} {
        fault "net $name still has wires"
    } else {
        lappend changed $net
    }
}
finish_checks route_held

# HELD WIRES
# The router moved loaded wires to make way for new ones, those of dont_touch nets as well, and left wires of
# type FIXED in place. Each held net is FIXED for the route and gets its own type back before the DEF is written.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
        lappend held $net [$net getWireType]
        $net setWireType FIXED
    }
}
set cells [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]]
puts "Route held: [llength $changed] nets to route, [expr {[llength $held] / 2}] held"

# ROUTING
# Each new wire layer is one more mask, so the route first keeps to Metal3 and takes the next layer only when it
# fails.
foreach top {Metal3 Metal4 Metal5} {
    set_routing_layers -signal Metal2-$top
    global_route -allow_congestion
    detailed_route -output_drc $build/route_held_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top \
        -verbose 0 {*}$route_args
    set markers [detailed_route_num_drvs]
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
        foreach net $changed {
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
set file [open $build/route_held_check.rpt]
set rule_markers [regexp -all {violation type:} [read $file]]
close $file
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
proc route_diff {before after} {
    if {[catch {exec $::python $::scripts/route_diff.py --lef $::platform/lef/sg13g2_tech.lef \
            --allowed $::env(HELD_NETS) --layers $::signal_layers $before $after 2>@1} text]} {
        fault "the route differs from the input beyond the routed nets: $before against $after"
    }
    foreach line [split $text \n] {
        puts "Route held: $line"
    }
}

route_diff $::env(HELD_DEF_IN) $build/route_held_routed.def
finish_checks route_held
if {[catch {exec $python $scripts/def_splice.py --def $::env(HELD_DEF_IN) --routed $build/route_held_routed.def \
        --nets $::env(HELD_NETS) --out $::env(HELD_DEF_OUT) 2>@1} text]} {
    fault "splice: $text"
} else {
    puts "Route held: $text"
    route_diff $::env(HELD_DEF_IN) $::env(HELD_DEF_OUT)
}
if {[llength $faults]} {
    file delete -force $::env(HELD_DEF_OUT)
}
puts "Route held: [expr {[clock seconds] - $started}] s"
finish_checks route_held
