source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(METAL_START)
set_wire_values
read_constraints $::func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUPS
# The measure-first table of the plan's change 4 section chose each group as the nearest to its load points with
# the cells and the free reserve leaf that the fix needs there.
set port_group spare_g08
set entry0_group spare_g26
set entry1_group spare_g19
set read_group spare_g18
set hint_group spare_g25
set frame_group spare_g37
set none_group spare_g36
set valid_group spare_g32
set id_group spare_g20

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fault "no instance $name"
    }
    return $inst
}

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} {
        fault "no net $name"
    }
    return $found
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fault "[$inst getName]/$pin has no net"
        return NULL
    }
    return [$term getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# LOAD POINTS
set skid u_search.u_loader.u_hint_skid
set entry0_enable [pin_net [cell $skid.u_entry0_gate.u_cell] GATE]
set entry1_enable [pin_net [cell $skid.u_entry1_gate.u_cell] GATE]
set read_pointer [pin_net [cell "$skid.read_pointer\$_DFFE_PP0P_"] Q]
set frame_bits {}
foreach inst [$block getInsts] {
    if {[regexp {^u_decide\.frame_cost_1\\?\[(1[56])\\?\]} [$inst getName] -> bit]} {
        dict set frame_bits $bit [pin_net $inst Q]
    }
}
if {[dict size $frame_bits] != 2} {
    fault "no flops for frame_cost_1 bits 16 and 15"
}
set hint_pin [net "hint_data\[22\]"]

# The hint register's enable: the buffered hint_take net that already selects the skid's entries into mb_hint.
# Its function is checked by equivalence, since synthesis named it.
set hint_take [net net5993]

# The decision's mode select: every mode, vector and predictor select derives from not-frame-wins (driven by the
# a21o_2 _37586_) and not-none-found (the NAND _37484_), and both are rebuilt under frame_only.
set frame_loses [net _01371_]
set none_missing [net _01269_]
foreach {name driver} [list _01371_ _37586_ _01269_ _37484_] {
    set term [[net $name] getFirstOutput]
    if {$term eq "NULL" || [[$term getInst] getName] ne $driver} {
        fault "net $name is not driven by $driver"
    }
}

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
finish_checks frame_search
set data_nets {}
foreach bit {0 1 30} {
    dict set data_nets $bit [pin_net [dict get $read_flops $bit] D]
}

# REWIRING
set touched {}
set used {}

proc rewire {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $term disconnect
    }
    $term connect $net
    dict set ::touched [$net getName] 1
}

proc spare {group kind} {
    set inst [cell ${group}_$kind]
    $inst setDoNotTouch 0
    lappend ::used $inst
    return $inst
}

proc output_net {inst pin} {
    set name [string tolower "[$inst getName]_$pin"]
    set created [odb::dbNet_create $::block $name]
    [$inst findITerm $pin] connect $created
    dict set ::touched $name 1
    return $created
}

# CLOCK DOMAIN
# A scan chain link is taken only between flops of the free-running clk tree, through its buffers and gates.
proc clock_root {net} {
    for {set hops 0} {$hops < 40} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach term [$net getBTerms] {
                return [$term getName]
            }
            return ""
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match sg13g2_slgcp* $name]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf)} $name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# JOINED FLOPS
# A spare flop takes a free sink of its group's reserve leaf, a reset pin held at 1 by its group's inverter (whose
# input is tied low), its D from its group's mux, and a place in the chain of the nearest clk flop: it goes in
# ahead of that flop, taking the flop's scan data and scan enable nets, and the flop takes its Q.
set joined {}

proc join_flop {group data} {
    set flop [spare $group flop]
    set inverter [spare $group inv_0]
    set leaf [net clk_reserve_[string range $group 6 end]_net]
    if {[clock_root $leaf] ne "clk"} {
        fault "[$leaf getName] is not a leaf of clk"
    }
    if {[load_count $leaf] >= 6} {
        fault "[$leaf getName] has no free sink"
    }
    set high [output_net $inverter Y]
    rewire $flop CLK $leaf
    rewire $flop RESET_B $high
    rewire $flop D $data

    set here [centre $flop]
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set gap [distance $here [centre $inst]]
        if {$best ne "" && $gap >= [lindex $best 1]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set enable [[$inst findITerm SCE] getNet]
        set scan [[$inst findITerm SCD] getNet]
        if {$clock eq "NULL" || $enable eq "NULL" || $scan eq "NULL" || [load_count $enable] >= 8} {
            continue
        }
        if {[clock_root $clock] ne "clk"} {
            continue
        }
        set best [list $inst $gap]
    }
    set next [lindex $best 0]
    if {$next eq ""} {
        fault "no clk scan flop near $group"
        return ""
    }
    set scan_in [[$next findITerm SCD] getNet]
    set enable [[$next findITerm SCE] getNet]
    set output [output_net $flop Q]
    rewire $flop SCD $scan_in
    rewire $next SCD $output
    rewire $flop SCE $enable
    puts [format "Metal: %s joins %s, reset held by %s, in the chain ahead of %s (%.1f um)" [$flop getName] \
        [$leaf getName] [$inverter getName] [$next getName] [expr {[lindex $best 1] / double($::dbu)}]]
    lappend ::joined [$flop getName]
    return $output
}

# HINT PIN
# The pin sits at the north edge's west end, about 1.1 mm from the nearest group, and an input pin must meet a
# buffer before any logic, so the nearest group's buffer takes it across the room above the macro column.
set port_buffer [spare $port_group buf]
set hint_bit [output_net $port_buffer X]
rewire $port_buffer A $hint_pin

# HINT SKID
# Each entry's bit 22 is held on its entry's load enable, and the read pointer selects between them.
set entry0_mux [spare $entry0_group mux2]
set entry0_hold [output_net $entry0_mux X]
set entry0 [join_flop $entry0_group $entry0_hold]
rewire $entry0_mux S $entry0_enable
rewire $entry0_mux A0 $entry0
rewire $entry0_mux A1 $hint_bit

set entry1_mux [spare $entry1_group mux2]
set entry1_hold [output_net $entry1_mux X]
set entry1 [join_flop $entry1_group $entry1_hold]
rewire $entry1_mux S $entry1_enable
rewire $entry1_mux A0 $entry1
rewire $entry1_mux A1 $hint_bit

set read_mux [spare $read_group mux2]
set skid_bit [output_net $read_mux X]
rewire $read_mux S $read_pointer
rewire $read_mux A0 $entry0
rewire $read_mux A1 $entry1

# MACROBLOCK HINT
set hint_mux [spare $hint_group mux2]
set hint_hold [output_net $hint_mux X]
set frame_only [join_flop $hint_group $hint_hold]
rewire $hint_mux S $hint_take
rewire $hint_mux A0 $frame_only
rewire $hint_mux A1 $skid_bit

# MODE SELECT
# Frame wins under frame_only, and no candidate is found unless the frame cost is valid. A valid frame cost is at
# most 74,460, so it never has both bits 16 and 15 set.
proc move_loads {from to} {
    set loads {}
    foreach term [$from getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst] [[$term getMTerm] getName]
        }
    }
    foreach {inst pin} $loads {
        rewire $inst $pin $to
    }
}

set valid_nand [spare $valid_group nand2_0]
set frame_valid [output_net $valid_nand Y]
rewire $valid_nand A [dict get $frame_bits 16]
rewire $valid_nand B [dict get $frame_bits 15]

set frame_mux [spare $frame_group mux2]
set frame_select [output_net $frame_mux X]
move_loads $frame_loses $frame_select
rewire $frame_mux A0 $frame_loses
rewire $frame_mux S $frame_only

set none_mux [spare $none_group mux2]
set none_select [output_net $none_mux X]
move_loads $none_missing $none_select
rewire $none_mux A0 $none_missing
rewire $none_mux A1 $frame_valid
rewire $none_mux S $frame_only

# READ DATA BITS
# 0x4D445505 becomes 0x4D445506 as change 3 did it: the D input of apb_prdata bit 30 is high exactly on a mapped
# ID read, so bit 0 becomes D0 and not D30 and bit 1 becomes D1 or D30.
set id_mux [spare $id_group mux2]
set id_nor [spare $id_group nor2_0]
set id_inverter [spare $id_group inv_0]
set bit0 [odb::dbNet_create $block ${id_group}_mux2_x]
set either [odb::dbNet_create $block ${id_group}_nor2_0_y]
set bit1 [odb::dbNet_create $block ${id_group}_inv_0_y]
rewire $id_mux A0 [dict get $data_nets 0]
rewire $id_mux S [dict get $data_nets 30]
rewire $id_mux X $bit0
rewire [dict get $read_flops 0] D $bit0
rewire $id_nor A [dict get $data_nets 1]
rewire $id_nor B [dict get $data_nets 30]
rewire $id_nor Y $either
rewire $id_inverter A $either
rewire $id_inverter Y $bit1
rewire [dict get $read_flops 1] D $bit1

foreach inst $used {
    $inst setDoNotTouch 1
}
finish_checks frame_rewire

# FANOUT
foreach name [dict keys $touched] {
    set count [load_count [$block findNet $name]]
    if {$count > 8} {
        fault "net $name drives $count loads, over the limit of 8"
    }
}
puts "Metal: apb_prdata bit 30's D drives [load_count [dict get $data_nets 30]] loads"

# NETS TO ROUTE
# Every touched net is routed again whole, also one that only gained pins: a branch spliced onto held wires left
# shorts and minimum-area markers at its anchor pins beside the spare groups.
set names [lsort [dict keys $touched]]
set file [open $build/touched_nets.txt w]
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $file $name
}
close $file
close [open $build/joined_pins.txt w]
set file [open $build/joined_flops.txt w]
puts $file [join $joined \n]
close $file
puts "Metal: [llength $used] spare cells used, [llength $joined] flops joined: [join $joined {, }]"
puts "Metal: [llength $names] nets touched: [join $names {, }]"

write_def $build/8_edit.def
finish_checks frame
