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
read_constraints constraints/mdu_func.sdc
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

proc usable_area {height} {
    global aspect_ratio margin_x margin_y keepout_width_share keepout_height_share
    set width [expr {$aspect_ratio * $height}]
    set core [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
    set keepout [expr {($keepout_width_share * $width - $margin_x) * ($keepout_height_share * $height - $margin_y)}]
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
set column_height [expr {[tcl::mathop::+ {*}$macro_heights] + 6 * $pin_channel + 5 * $pair_gap}]
set least_rows [expr {int(ceil(($column_height + 4 * $pin_channel) / $row_height))}]
if {$rows < $least_rows} {
    puts "Warning: the rule asks for $rows rows, but the macro column needs $least_rows"
    set rows $least_rows
}

set die_width [expr {$sites * $site_width + 2 * $margin_x}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set die [$block getDieArea]
set usable [usable_area $die_height]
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
set column_bottom $y
foreach pair $pairs {
    lassign $pair lower upper
    set lower [find_macro $lower]
    set upper [find_macro $upper]
    place_macro -macro_name [$lower getName] -location [list $column_x $y] -orientation MX -exact
    set y [expr {$y + [macro_height $lower] + $pin_channel}]
    place_macro -macro_name [$upper getName] -location [list $column_x $y] -orientation R0 -exact
    set y [expr {$y + [macro_height $upper]}]
    create_blockage -region [list $column_x $y [expr {$column_x + [macro_width $upper]}] [expr {$y + $pair_gap}]]
    set y [expr {$y + $pair_gap}]
}
set hold [find_macro u_hold]
set y [expr {$y + $pin_channel}]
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
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance $edge_room -min_distance 2 -min_distance_in_tracks

write_stage 1_floorplan
