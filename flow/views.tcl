set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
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

# FUNCTIONAL CONSTRAINTS
# At the chip the clock tree drives clk and pclk, and the timing model must not count a driving cell there into its
# arcs, so the driving cell of the constraints goes on the other inputs only.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
    set data_inputs [all_inputs -no_clocks]
    set ports [lmap port [lindex $args end] { if {$port ni $data_inputs} continue; set port }]
    set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}
read_sdc $views/mdu_func.sdc
rename set_driving_cell {}
rename set_driving_cell_on_all set_driving_cell

# TIMING VIEW
write_timing_model -library_name mdu_$corner -cell_name mdu $views/mdu_$corner.lib

# ABSTRACT, NETLIST, PARASITICS
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/mdu.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/mdu.v
    foreach spef_corner {slow typical fast} {
        file copy -force $build/9_final_$spef_corner.spef $views/mdu_$spef_corner.spef
    }
}
puts "Views: $corner written"
