# Run as: openroad -no_init -exit scripts/crossing_hold.tcl from the repository, with RUN (a sign-off run's folder),
# MODE, CORNER (slow or fast) and SDC in the environment. Reports the hold slack of the paths between clk and pclk
# on the run's layout and parasitics; the sign-off run's slack check judges them. It fails where no such path is
# timed, so a report of constraints that leave them out cannot pass for one.
set run $::env(RUN)
set mode $::env(MODE)
set corner $::env(CORNER)
set library [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_liberty $platform/sg13g2_stdcell_$library.lib
foreach file [glob $run/liberty$platform/RM_IHPSG13_1P_*_${corner}_*.lib] {
    read_liberty $file
}
read_db $run/layout/final.odb
set spef $run/parasitics/$library.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $library
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(SDC)

set untimed 0
foreach {from to} {pclk clk clk pclk} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "Crossing hold $mode $corner $from to $to: no path timed"
        incr untimed
        continue
    }
    set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
    set failing [llength [lmap slack $slacks { if {$slack >= 0} continue; set slack }]]
    puts [format "Crossing hold %s %s %s to %s: %d endpoints, worst %.3f ns, %d below zero" $mode $corner \
        $from $to [llength $paths] [lindex $slacks 0] $failing]
}
exit [expr {$untimed ? 1 : 0}]
