source [file join [file dirname [info script]] setup.tcl]

# NETLIST
# The platform's LEFs are the ones that sign-off reads the layout with; they name the generated vias otherwise.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design mdu
set_wire_values
read_constraints $::func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die follows the synthesized cells: cells plus macros fill the target share of the core less the keep-out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed [expr {($cell_area + $macro_area) / $target_utilization}]

# The core starts on a whole site and row, so the margin rounds up to the placement grid.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

proc usable_area {height {width ""}} {
    global aspect_ratio margin_x margin_y keepout_width_share keepout_height_share
    if {$width eq ""} {
        set width [expr {$aspect_ratio * $height}]
    }
    set core [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
    set keepout [expr {($keepout_width_share * $width - $margin_x) * ($keepout_height_share * $height - $margin_y)}]
    if {[info exists ::keepout_size]} {
        lassign $::keepout_size keepout_width keepout_height
        set keepout [expr {($keepout_width - $margin_x) * ($keepout_height - $margin_y)}]
    }
    expr {$core - $keepout}
}

set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[usable_area $middle] < $needed} {
        set low $middle
    } else {
        set high $middle
    }
}
set rows [expr {int(round(($high - 2 * $margin_y) / $row_height))}]
set sites [expr {int(round(($aspect_ratio * $high - 2 * $margin_x) / $site_width))}]

# A revision that keeps an earlier outline gives the die instead.
if {[info exists die_size]} {
    lassign $die_size given_width given_height
    set rows [expr {int(round(($given_height - 2 * $margin_y) / $row_height))}]
    set sites [expr {int(round(($given_width - 2 * $margin_x) / $site_width))}]
}

# The macro column sets a floor on the height: below it the rule cannot hold and the die grows instead.
set macro_heights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_heights [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}
# A revision may give each pin channel and gap its own height (south to north), and the room below the column in
# place of the floor, which it sizes from the routes that pass there.
set channel_heights [lrepeat 6 $pin_channel]
if {[info exists column_channels]} {
    set channel_heights $column_channels
}
set gap_heights [lrepeat 5 $pair_gap]
if {[info exists column_gaps]} {
    set gap_heights $column_gaps
}
set column_height [expr {[tcl::mathop::+ {*}$macro_heights] + [tcl::mathop::+ {*}$channel_heights] + [tcl::mathop::+ {*}$gap_heights]}]
set least_rows [expr {int(ceil(($column_height + 4 * $pin_channel) / $row_height))}]
if {[info exists column_south_room]} {
    set least_rows [expr {int(ceil(($column_height + $column_south_room + $column_north_room) / $row_height))}]
}
if {$rows < $least_rows && [info exists die_size]} {
    error "the given die has $rows rows, but the macro column and its end room need $least_rows"
}
if {$rows < $least_rows} {
    puts "Warning: the rule asks for $rows rows, but the macro column needs $least_rows"
    set rows $least_rows
}

set die_width [expr {$sites * $site_width + 2 * $margin_x}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set die [$block getDieArea]
set usable [usable_area $die_height $die_width]
puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (%d rows of %d sites), utilization %.2f%%" \
    $cell_area $macro_area $die_width $die_height $rows $sites [expr {100 * ($cell_area + $macro_area) / $usable}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $site_width -y_pitch 0.42 -x_offset 0 -y_offset 0
}
align_tracks

# KEEP-OUT
# The north-east corner stays free for the chip's monitor: no rows, no cells and no wires up to Metal5. The row
# below it goes as well, since its rail would straddle the edge.
set keepout_x [expr {$margin_x + floor(((1 - $keepout_width_share) * $die_width - $margin_x) / $site_width) * $site_width}]
set keepout_y [expr {$margin_y + floor(((1 - $keepout_height_share) * $die_height - $margin_y) / $row_height) * $row_height}]

# A revision on another die keeps the monitor's room at its released size, one box from the north-east corner.
if {[info exists keepout_size]} {
    lassign $keepout_size keepout_width keepout_height
    set keepout_x [expr {$die_width - $keepout_width}]
    set keepout_y [expr {$die_height - $keepout_height}]
    set off_x [expr {fmod(($keepout_x - $margin_x) / $site_width + 1e-6, 1.0)}]
    set off_y [expr {fmod(($keepout_y - $margin_y) / $row_height + 1e-6, 1.0)}]
    if {$off_x > 2e-6 || $off_y > 2e-6} {
        error "the keep-out's corner ($keepout_x, $keepout_y) is off the site and row grid"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < round($keepout_y * $dbu)} continue
    set name [$row getName]
    set site [$row getSite]
    set x [lindex [$row getOrigin] 0]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set count [expr {int((round($keepout_x * $dbu) - $x) / $spacing)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] [$die xMax] [$die yMax]
}
puts [format "Keep-out: x %.2f to %.2f, y %.2f to %.2f" $keepout_x $die_width $keepout_y $die_height]

# MACRO COLUMN
# Pairs of field macros face each other across their pin channel, south to north in the order of the data flow:
# bank 0, bank 1, the current store, bank 2, bank 3. The hold memory sits on top with its pins down into its own
# channel. Macros are found by master and instance name, so the hierarchy above them may change.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] && [string match *$pattern* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set pairs {
    {u_bank0_bottom u_bank0_top}
    {u_bank1_bottom u_bank1_top}
    {u_buffer0 u_buffer1}
    {u_bank2_bottom u_bank2_top}
    {u_bank3_bottom u_bank3_top}
}
set y [expr {$margin_y + round(($die_height - 2 * $margin_y - $column_height) / 2 / $row_height) * $row_height}]
if {[info exists column_south_room]} {
    set y [expr {$margin_y + round($column_south_room / $row_height) * $row_height}]
}
set column_bottom $y
foreach pair $pairs channel [lrange $channel_heights 0 4] gap $gap_heights {
    lassign $pair lower upper
    set lower [find_macro $lower]
    set upper [find_macro $upper]
    place_macro -macro_name [$lower getName] -location [list $column_x $y] -orientation MX -exact
    set y [expr {$y + [macro_height $lower] + $channel}]
    place_macro -macro_name [$upper getName] -location [list $column_x $y] -orientation R0 -exact
    set y [expr {$y + [macro_height $upper]}]
    create_blockage -region [list $column_x $y [expr {$column_x + [macro_width $upper]}] [expr {$y + $gap}]]
    set y [expr {$y + $gap}]
}
set hold [find_macro u_hold]
set y [expr {$y + [lindex $channel_heights 5]}]
place_macro -macro_name [$hold getName] -location [list $column_x $y] -orientation R0 -exact
set column_top [expr {$y + [macro_height $hold]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
puts [format "Macro column: x %.2f to %.2f, y %.2f to %.2f" $column_x [expr {$column_x + [macro_width $hold]}] \
    $column_bottom $column_top]

# PINS
set west [get_ports {win_* cur_*}]
set north [get_ports {hint_*}]
set east [get_ports {dec_*}]
set south {}
foreach port [get_ports *] {
    if {![string match {win_*} [get_name $port]] && ![string match {cur_*} [get_name $port]] &&
        ![string match {hint_*} [get_name $port]] && ![string match {dec_*} [get_name $port]]} {
        lappend south $port
    }
}
set edge_room 20
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north -region top:$edge_room-[expr {$keepout_x - $edge_room}]
set_io_pin_constraint -pin_names $east -region right:$edge_room-[expr {$keepout_y - $edge_room}]
set_io_pin_constraint -pin_names $south -region bottom:*

# A revision on another die keeps each edge's pins in the released order. A pin keeps its share of the edge, or of
# the stretch west of or below the keep-out on the north and east edges, and then moves on by at least two tracks
# from the pin before it. The clock pin may be given a place of its own on the south edge.
proc place_pins_in_order {file} {
    global die_width die_height keepout_x keepout_y edge_room
    set pins {}
    foreach line [split [read [open $file]] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] eq "die"} {
            lassign $line - old_width old_height - old_keepout_width old_keepout_height
            continue
        }
        lappend pins $line
    }
    set span [dict create \
        west [list $old_height $die_height 0] south [list $old_width $die_width 0] \
        north [list [expr {$old_width - $old_keepout_width - 2 * $edge_room}] [expr {$keepout_x - 2 * $edge_room}] $edge_room] \
        east [list [expr {$old_height - $old_keepout_height - 2 * $edge_room}] [expr {$keepout_y - 2 * $edge_room}] $edge_room]]
    set last {}
    foreach pin $pins {
        lassign $pin edge position name layer width height
        lassign [dict get $span $edge] old new start
        set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
        set position [expr {$start + ($position - $start) * $new / $old}]
        if {$name eq "clk" && [info exists ::clock_pin_x]} {
            set position $::clock_pin_x
        }
        set position [expr {round($position / $pitch) * $pitch}]
        if {$name ne "clk" && [dict exists $last $edge]} {
            set position [expr {max($position, [dict get $last $edge] + 2 * $pitch)}]
        }
        if {$name ne "clk"} {
            dict set last $edge $position
        }
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
    }
    puts "Pins: [llength $pins] placed in the order of $file"
}

if {[info exists pin_order]} {
    place_pins_in_order $pin_order
} else {
    place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance $edge_room -min_distance 2 -min_distance_in_tracks
}

write_stage 1_floorplan
