source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(METAL_START)
set_wire_values
read_constraints $::func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# READ DATA BITS
# The fix rewrites the D inputs of apb_prdata bits 0 and 1. The D input of bit 30 is high exactly on a mapped ID
# read, because ID bit 30 is 1 and no other register drives bits 20 to 31, so it qualifies both.
set read_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_apb\.apb_prdata\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        dict set read_flops $bit $inst
    }
}
foreach bit {0 1 30} {
    if {![dict exists $read_flops $bit]} {
        fault "no flop for apb_prdata bit $bit"
    }
}
finish_checks metal_search
set data_nets {}
foreach bit {0 1 30} {
    dict set data_nets $bit [[[dict get $read_flops $bit] findITerm D] getNet]
}

# SPARE GROUP
# The group whose mux lies nearest to the two flops serves the fix.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set target [centre [dict get $read_flops 0]]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_mux2$} [$inst getName] -> group]} continue
    set gap [distance $target [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $group $gap]
    }
}
set group [lindex $best 0]
set mux [$block findInst ${group}_mux2]
set nor [$block findInst ${group}_nor2_0]
set inverter [$block findInst ${group}_inv_0]
puts [format "Metal: group %s, %.1f um from apb_prdata bit 0" $group [expr {[lindex $best 1] / double($dbu)}]]

# REWIRING
# Bit 0 becomes D0 and not D30 through the mux, whose A1 stays tied low. Bit 1 becomes D1 or D30 through a NOR2
# and an inverter. D30 already drives six pins, so it takes only two more, one a gate, within the kit's fanout
# limit of 8. A net that loses a pin is routed again. A net that only gains pins keeps its wires, and the new pins
# are joined to them, so that the layers it used stay as they are.
set touched {}
set lost {}
set gained {}

proc rewire {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        dict set ::lost [$old getName] 1
        $term disconnect
    }
    $term connect $net
    dict set ::touched [$net getName] 1
    dict lappend ::gained [$net getName] "[$inst getName] $pin"
}

foreach inst [list $mux $nor $inverter [dict get $read_flops 0] [dict get $read_flops 1]] {
    $inst setDoNotTouch 0
}
set bit0 [odb::dbNet_create $block ${group}_mux2_x]
set either [odb::dbNet_create $block ${group}_nor2_0_y]
set bit1 [odb::dbNet_create $block ${group}_inv_0_y]
rewire $mux A0 [dict get $data_nets 0]
rewire $mux S [dict get $data_nets 30]
rewire $mux X $bit0
rewire [dict get $read_flops 0] D $bit0
rewire $nor A [dict get $data_nets 1]
rewire $nor B [dict get $data_nets 30]
rewire $nor Y $either
rewire $inverter A $either
rewire $inverter Y $bit1
rewire [dict get $read_flops 1] D $bit1
foreach inst [list $mux $nor $inverter] {
    $inst setDoNotTouch 1
}

set names [lsort [dict keys $touched]]
set file [open $build/touched_nets.txt w]
set joins [open $build/joined_pins.txt w]
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && [dict exists $lost $name]} {
        odb::dbWire_destroy $wire
    } elseif {$wire ne "NULL"} {
        foreach pin [dict get $gained $name] {
            puts $joins "$name $pin"
        }
        puts "Metal: net $name keeps its wires and gains [llength [dict get $gained $name]] pins"
    }
    puts $file $name
}
close $file
close $joins
puts "Metal: [llength $names] nets touched: [join $names {, }]"

write_def $build/8_edit.def
finish_checks metal
