# Run as: openroad -no_init -exit scripts/final_extract.tcl from the repository, with DEF and SPEF_PREFIX in the
# environment.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LAYOUT
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)

# PARASITICS
# A fresh session on the final DEF, as the sign-off run extracts. The router's own extraction in the final stage
# gives about a quarter of this resistance, which hides clock skew on long branches. The kit's rules are nominal,
# and the corners take the capacitance 12% up and down.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF_PREFIX)_typical.spef

set spef [open $::env(SPEF_PREFIX)_typical.spef]
set text [read $spef]
close $spef
if {![string match "*\n*C_UNIT 1 PF*" $text]} {
    puts "final_extract: no *C_UNIT 1 PF line in the extracted SPEF"
    exit 1
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $::env(SPEF_PREFIX)_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
}
puts "final_extract: $::env(SPEF_PREFIX)_typical.spef, _slow.spef and _fast.spef"
