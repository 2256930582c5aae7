source [file join [file dirname [info script]] setup.tcl]
read_stage 2_scan_swap

# SUPPLY NETS
# The SRAM array supply VDDARRAY! joins VDD: the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# Budget 3% of 1.2 V, 36 mV on each rail, at 120 mW (100 mA over at least 2.6 mm2 of core, 0.038 uA/um2).
# - Metal1 rails (0.44 um at 0.135 ohm/sq, 0.31 ohm/um) serve two rows each, 0.29 uA/um, and are fed by via stacks
#   at every TopMetal1 strap of their net. At a strap pitch P the drop is 0.29e-6 * 0.31 * P^2 / 8: 0.1 mV at 100 um.
# - A macro draws up to 6.7 mA (57 uW/MHz at 140 MHz) along its 784 um of Metal4 supply columns. Two Metal5 straps of
#   each net cross it, 4.3 uA/um each, fed by TopMetal1 every P: with width W the drop is
#   4.3e-6 * 0.103 / W * P^2 / 8, 0.4 mV for W = 1.4 um. Electromigration (2 mA/um) asks 0.85 um for 1.7 mA.
# - TopMetal1 is the block's pin. Fed only at the die's north and south edges, a strap of width T carries its
#   100 um column of 1,425 um (5.5 mA) and drops 5.5e-3 * 0.021 / T * 1425 / 8 = 20.6 mV / T: 5 mV for T = 4 um.
# - A via stack from a TopMetal1 strap down to a Metal1 rail carries the rail's current over one strap pitch, about
#   30 uA, which two cuts carry with ease. A stack the strap's full width closes about 9 Metal2 and 9 Metal4 tracks
#   under each strap: 9% of the vertical tracks, and a fifth of those in the 45 um strip west of the macro column.
# The sum stays near 6 mV, so drop does not bind, and the Metal5 track share decides. Straps stay at 1.4 um, the
# widest that still takes single-cut vias (above it the grid builder finds no room for the rail stacks beside them).
# With its spacing a strap blocks 5 tracks of 0.42 um, so a pair every 60.48 um (144 tracks) takes 7% of the layer
# and a pair every 48 um over the macros 9%, both well under the fifth allowed to the grid.
# The sizes are in flow/settings.tcl.

# CORE GRID
# Metal5 straps run along row middles, clear of the via stacks on the rails. The first TopMetal1 pair lands in the
# strip west of the macro column, whose short rows have no other strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
if {$core_strap_pitch > 0} {
    add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $core_strap_pitch \
        -offset [expr {$row_height / 2}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -spacing $top_spacing -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
if {$core_strap_pitch > 0} {
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# MACRO GRID
# Straps 6 um and 54 um above the macro's lower edge reach VDD! and VDDARRAY! in both orientations, and the one at
# 30 um reaches VSS!, which runs the full height.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $macro_strap_pitch \
    -offset [expr {6.0 - $strap_width / 2}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
write_stage 3_pdn
