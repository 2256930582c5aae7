source [file join [file dirname [info script]] settings.tcl]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set_thread_count 4

# CORNERS
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# WIRES
# The platform's fitted values are nominal. The slow corner takes them 11% up and the fast one 11% down, the spread
# of the kit's extraction corners, so that placement already sees the worst wire of each corner.
set wire_values {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}

proc set_wire_values {} {
    foreach {corner scale} {slow 1.11 fast 0.89} {
        foreach {layer resistance capacitance} $::wire_values {
            set_layer_rc -corner $corner -layer $layer \
                -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance [expr {2.07259E-03 * $scale}] -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance [expr {2.48603E-03 * $scale}] -capacitance [expr {1.44812E-04 * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0E-3
    }
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
}

# DESIGN
proc read_stage {name} {
    read_db $::build/$name.odb
    set_wire_values
    read_constraints $::func_sdc
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# CHECKS
# Each fault is counted, and the stage fails at its end, so one run lists them all.
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

proc finish_checks {stage} {
    if {[llength $::faults]} {
        puts "$stage: [llength $::faults] faults"
        exit 1
    }
    puts "$stage: all checks passed"
}

# A constraint that names nothing only warns in the timer, so the warnings of the file are faults here.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
            fault "$file: $line"
        }
    }
}

proc check_constraints {mode} {
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {[regexp {^Warning: } $line]} {
            fault "$mode: $line"
        }
    }
}
