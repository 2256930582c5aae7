set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
set_thread_count 4
file mkdir $views

# ONE CORNER A SESSION
# With several corners loaded the fast view would take the slow corner's clock to output, so each view is written
# from a session that holds only its own libraries.
set cell_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_suffix.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib
read_db $build/9_final.odb
read_spef $build/9_final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/mdu_func.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name mdu_$corner -cell_name mdu $views/mdu_$corner.lib

# ABSTRACT, NETLIST, PARASITICS, CONSTRAINTS
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/mdu.lef
    write_verilog $views/mdu.v
    foreach spef_corner {slow typical fast} {
        file copy -force $build/9_final_$spef_corner.spef $views/mdu_$spef_corner.spef
    }
    foreach mode {func shift capture} {
        file copy -force constraints/mdu_$mode.sdc $views/mdu_$mode.sdc
    }
    file copy -force constraints/mdu_shared.sdc constraints/mdu_test_ports.sdc $views
}
puts "Views: $corner written"
