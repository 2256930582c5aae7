proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            incr buffers
        }
    }
    list $cells $area $buffers
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# SIZING
# Every path keeps the margins of the revision's settings. Sizing moves no cell, so only the nets of the resized
# cells are routed again, and the timing repair below takes up any miss that the new wires bring.
set masters_before [cell_masters]
lassign [cell_figures] cells area buffers
puts [format "ECO power before: %d cells, %.0f um2, %d buffers off the clock tree" $cells $area $buffers]

# The clock tree and its gates keep the sizes that the trim above gave them, and with them the skew.
set clock_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[[$term getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
            break
        }
    }
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
begin_edits
repair_timing -recover_power 100 -setup_margin $power_setup_margin -hold_margin $power_hold_margin
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

# CONSTANT NETS
# Nets behind tie cells and the scan_en and test_mode trees, which case analysis holds in every mode, carry no
# timing, so no repair sizes their buffers and the timer reports no slew on them. Such a tree whose loads lie on
# both sides of the macro column is routed round it: an sg13g2_inv_1 on 2.1 mm (0.41 pF) gave 2.63 ns of slew at
# sign-off, over the kit's 2.51 ns. Each repeater of these trees gets the smallest size that drives its extracted
# load at no more than 0.12 pF for each unit of drive, about 0.8 ns.
proc constant_repeaters {} {
    set block [ord::get_db_block]
    set next {}
    foreach port $::constant_ports {
        lappend next [[$block findBTerm $port] getNet]
    }
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
                lappend next [$term getNet]
            }
        }
    }
    set found {}
    set seen {}
    while {[llength $next]} {
        set net [lindex $next 0]
        set next [lrange $next 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            set load [$term getInst]
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$load getMaster] getName]]} continue
            if {![$load isDoNotTouch]} {
                lappend found $load
            }
            foreach out [$load getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    return $found
}

set constant_resized 0
foreach inst [constant_repeaters] {
    regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive
    set output [expr {$kind eq "buf" ? "X" : "Y"}]
    sta::with_output_to_variable text { report_net -scene slow [[[$inst findITerm $output] getNet] getName] }
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
        fault "no load found for the constant repeater [$inst getName]"
        continue
    }
    set needed ""
    foreach size {1 2 4 8 16} {
        if {$size * 0.12 >= $load} {
            set needed $size
            break
        }
    }
    if {$needed eq ""} {
        fault "the constant repeater [$inst getName] drives $load pF, more than any size may"
        continue
    }
    if {$needed > $drive} {
        replace_cell $inst sg13g2_${kind}_$needed
        incr constant_resized
    }
}
puts "ECO power: $constant_resized repeaters of constant nets sized up for their load"

# Hold keeps the revision's margin after sizing. Sign-off extracts afresh and picks its own reference register for
# the port budgets, and an input port's hold at the fast corner read 31 ps here and -0.4 ps there.
repair_timing -hold -hold_margin $power_hold_margin {*}$hold_args
end_edits "ECO, power"
extract_corners 8_eco_power

set resized 0
set removed 0
dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
lassign [cell_figures] cells_after area_after buffers_after
puts [format "ECO power after: %d cells, %.0f um2, %d buffers off the clock tree; %d resized, %d removed, %d added" \
    $cells_after $area_after $buffers_after $resized $removed \
    [expr {$cells_after - $cells + $removed}]]
slack_summary "ECO after power recovery, func"
