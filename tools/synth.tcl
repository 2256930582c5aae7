lassign $argv out_dir sdc_file lanes
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# LIBRARIES
set_thread_count 4
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# CELLS
# Only sg13g2_dfrbpq_1 remains as flip-flop, because the scan swap after the floorplan maps it one to one onto
# sg13g2_sdfrbpq_1. Latches, three-state drivers and delay cells have no place in this block.
set_dont_use {
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
read_rtl -top mdu -parameter LANES=$lanes $sources
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/mdu_synth.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
