# CLOCK DOMAINS
# A register belongs to the clock port that its clock pin reaches back through buffers, inverters and clock gates.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    return ""
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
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
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage takes its data straight from a register of the other clock, or from a constant in a
# reset synchronizer. No chain may end on one, since the scan output would then load it.
proc is_first_stage {inst root roots} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    expr {[dict exists $roots $cell] && [dict get $roots $cell] ne $root}
}

# ORDER
# Each chain runs up the west half of its share of the registers and down the east half, so that both ends lie at
# the south edge beside the scan ports. Bands of four rows are walked in alternate directions.
proc band_walk {entries upward} {
    set band [expr {4 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set bands {}
    foreach entry $entries {
        lassign $entry inst x y
        dict lappend bands [expr {int($y / $band)}] $entry
    }
    set order {}
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

proc chain_order {entries} {
    set entries [lsort -integer -index 1 $entries]
    set half [expr {([llength $entries] + 1) / 2}]
    set west [band_walk [lrange $entries 0 $half-1] 1]
    set east [band_walk [lrange $entries $half end] 0]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# STITCH
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $port connect $net
    }
    return $net
}

# A net left without loads goes, with the tie cell or the buffers and inverters that drove only it.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "OUTPUT"} {
                return
            }
            set driver $term
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            set next NULL
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set next [[$inst findITerm A] getNet]
        } else {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch_chain {index chain first_stages} {
    set block [ord::get_db_block]
    if {[dict exists $first_stages [lindex $chain end]]} {
        for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
            if {![dict exists $first_stages [lindex $chain $i]]} break
        }
        if {$i < 0} {
            error "chain $index has no register that may end it"
        }
        set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }

    set net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $net
        }
    }

    # The RTL ties the scan output low. Its tie and port buffer go, and the port joins the last register's output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    drop_unloaded $old
    $port connect $net
}

proc stitch_scan_chains {clk_count pclk_count} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            dict set roots $inst [clock_root $inst]
        }
    }
    set first_stages {}
    set domains {clk {} pclk {}}
    dict for {inst root} $roots {
        if {$root ni {clk pclk}} {
            error "[$inst getName] is clocked from '$root', not from clk or pclk"
        }
        if {[is_first_stage $inst $root $roots]} {
            dict set first_stages $inst 1
        }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list $inst $x $y]
    }

    # Registers of clk are shared out by x into equal runs, one per chain; pclk has one chain after them.
    set entries [lsort -integer -index 1 [dict get $domains clk]]
    set total [llength $entries]
    set start 0
    for {set index 0} {$index < $clk_count} {incr index} {
        set end [expr {($index + 1) * $total / $clk_count}]
        stitch_chain $index [chain_order [lrange $entries $start $end-1]] $first_stages
        puts "Scan: chain $index in clk, [expr {$end - $start}] registers"
        set start $end
    }
    set entries [dict get $domains pclk]
    for {set index 0} {$index < $pclk_count} {incr index} {
        set part [lrange $entries [expr {$index * [llength $entries] / $pclk_count}] [expr {($index + 1) * [llength $entries] / $pclk_count - 1}]]
        stitch_chain [expr {$clk_count + $index}] [chain_order $part] $first_stages
        puts "Scan: chain [expr {$clk_count + $index}] in pclk, [llength $part] registers"
    }
    puts "Scan: [dict size $first_stages] synchronizer first stages kept off the chain ends"
}
