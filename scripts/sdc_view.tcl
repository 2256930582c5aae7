# STEP=write runs in the layout tool from the repository, with FLOW_BUILD, MODE and VIEW_SDC (the file to write);
# SDC may name another constraints file for the mode.
# STEP=read runs in a fresh timer session (sta) inside the views folder, with MODE and CORNER.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(MODE)
set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_libs {corner cells macros} {
    read_liberty -corner $corner $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $::kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib
    read_liberty -corner $corner $::kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$macros.lib
}

if {$::env(STEP) eq "read"} {
    # READ BACK
    # The session holds the views and the kit's Liberty alone. Any warning fails the view, an unmatched name among
    # them.
    set corner $::env(CORNER)
    define_corners $corner
    read_corner_libs $corner {*}[dict get $corner_libs $corner]
    sta::redirect_string_begin
    set failed [catch {
        read_verilog mdu.v
        link_design mdu
        read_spef -corner $corner mdu_$corner.spef
        read_sdc mdu_$mode.sdc
    } message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -line {^(Warning|Error)} $text]
    if {$failed || $warnings} {
        puts "SDC view $mode at $corner: [expr {$failed ? $message : "$warnings warnings"}]"
        exit 1
    }

    # WORST SLACK
    # Only register data pins count, as in the sign-off run's setup and hold items. Outputs and resets are left out.
    set resets {}
    foreach pin [all_registers -async_pins] {
        dict set resets $pin 1
    }
    set data_pins [lmap pin [all_registers -data_pins] { if {[dict exists $resets $pin]} continue; set pin }]
    foreach {delay check} {max setup min hold} {
        set slacks [lmap path [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 1] {
            get_property $path slack
        }]
        if {![llength $slacks]} {
            puts "SDC view $mode at $corner: no $check path"
            exit 1
        }
        dict set slack $check [tcl::mathfunc::min {*}$slacks]
    }
    puts [format "SDC view %s at %s: read cleanly, worst setup %.3f ns, hold %.3f ns" $mode $corner \
        [dict get $slack setup] [dict get $slack hold]]
    exit 0
}

# LAYOUT AT THREE CORNERS
# The port budgets count from the register nearest the clock's mean arrival at every corner, so that one file serves
# them all.
set build $::env(FLOW_BUILD)
set view $::env(VIEW_SDC)
set_thread_count 4
define_corners slow typical fast
dict for {corner suffixes} $corner_libs {
    read_corner_libs $corner {*}$suffixes
}
read_db $build/9_final.odb
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/9_final_$corner.spef
}
set ::clock_tree_built 1

# RESOLVING INTERPRETER
# The constraints run in an interpreter of their own, whose object queries answer with their own text. Each timing
# command is written out with that text and the values it was given, and is then run in the timer, so that the port
# budgets are measured with every constraint above them in place.
namespace eval view {
    variable root [file normalize [pwd]]
    variable lines {}
    variable tokens {}
    variable helpers {}
    variable references {}
    variable clocks_created 0
    variable clocks_propagated 0
}

proc view::emit {line} {
    variable lines
    if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
        lappend lines $line
    }
}

proc view::query {command args} {
    variable tokens
    if {![llength [uplevel #0 [list $command {*}$args]]]} {
        error "$command $args matches nothing"
    }
    set text "\[[list $command {*}$args]\]"
    dict set tokens $text 1
    return $text
}

proc view::command {command args} {
    variable tokens
    variable clocks_created
    variable clocks_propagated
    if {![llength [info commands ::$command]]} {
        error "unknown command $command"
    }
    foreach arg $args {
        foreach token [dict keys $tokens] {
            if {$arg ne $token && [string first $token $arg] >= 0} {
                error "$command: an argument that holds a query among other words ($arg)"
            }
        }
    }

    # The trees are routed, so the clocks are propagated as soon as they exist.
    if {$clocks_created && !$clocks_propagated && $command ne "create_clock"} {
        run "set_propagated_clock \[all_clocks\]"
        set clocks_propagated 1
    }
    if {$command eq "create_clock"} {
        set clocks_created 1
    }
    run [join [lmap word [list $command {*}$args] {
        if {[dict exists $tokens $word]} { set word } else { list $word }
    }]]
}

proc view::run {line} {
    emit $line
    uplevel #0 $line
}

# The words '-clock CLOCK -reference_pin PIN' of the sign-off helper, with the pin as a query.
proc view::at_mean_arrival {clock} {
    variable tokens
    variable references
    set words [uplevel #0 [list at_mean_arrival $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave no reference pin: is the tree built?"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    set text "\[get_pins [list $name]\]"
    set found [uplevel #0 [list get_pins $name]]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
        error "the reference pin $name does not read back as itself"
    }
    dict set tokens $text 1
    if {![dict exists $references $clock] || [dict get $references $clock] ne $name} {
        set means [lmap corner {slow typical fast} { format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner] }]
        emit "# $clock budgets count from $name, the register nearest the mean clock arrival at every corner"
        emit "# ([join $means {, }])."
        dict set references $clock $name
    }
    return [lreplace $words $at+1 $at+1 $text]
}

proc view::source_file {path} {
    variable root
    variable helpers
    set path [file normalize $path]

    # The helper's procedures are answered by the timer, and nothing of the file goes into the view.
    if {![string match $root/* $path]} {
        if {$path ni $helpers} {
            uplevel #0 [list source $path]
            lappend helpers $path
        }
        return
    }

    set file [open $path]
    set text [read $file]
    close $file
    emit ""
    emit "# [string range $path [string length $root/] end]"
    set chunk ""
    foreach line [split $text \n] {
        append chunk $line \n
        if {![info complete $chunk]} continue
        set trimmed [string trim $chunk]
        if {$trimmed eq ""} {
            emit ""
        } elseif {[string index $trimmed 0] eq "#"} {
            emit $trimmed
        } else {
            constraints eval $chunk
        }
        set chunk ""
    }
}

interp create constraints
constraints eval { rename source {} ; rename unknown {} }
constraints alias source view::source_file
constraints alias unknown view::command
constraints alias at_mean_arrival view::at_mean_arrival
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
               all_clocks all_registers} {
    constraints alias $query view::query $query
}

# VIEW
utl::teeStringBegin
set sdc_file constraints/mdu_$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
}
set failed [catch { view::source_file $sdc_file } message]
set text [utl::teeStringEnd]
if {$failed} {
    puts "SDC view $mode: $message"
    puts $::errorInfo
    exit 1
}
set warnings [lsearch -all -inline -regexp [split $text \n] {\[(WARNING|ERROR) [A-Z]+-\d+\]}]
if {[llength $warnings]} {
    puts "SDC view $mode: [llength $warnings] warnings while resolving the constraints"
    exit 1
}
file mkdir [file dirname $view]
set file [open $view.new w]
puts $file "# Generated by scripts/sdc_view.tcl from $sdc_file and the layout $build/9_final.odb."
puts $file [join $view::lines \n]
close $file
file rename -force $view.new $view
puts "SDC view $mode: $view, [llength [lsearch -all -regexp $view::lines {^[a-z]}]] commands"
