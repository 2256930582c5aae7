# OUTLINE
set target_utilization 0.46
set aspect_ratio 1.4
set core_margin 15.0
set site_width 0.48
set row_height 3.78
set placed_utilization_limit 0.56

# KEEP-OUT
set keepout_width_share 0.2
set keepout_height_share 0.25
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# MACRO COLUMN
# The strip west of the column is 60 um wide. At 45 um the input registers of the window and the current block
# filled it, and the fill bus to the four bank channels ran out of vertical tracks there.
set column_x 75.0
set pin_channel 56.0
set pair_gap 10.0
set macro_halo 2.0

# POWER GRID
# Strap sizes and pitches, derived in flow/pdn.tcl.
set rail_width 0.44
set strap_width 1.4
set core_strap_pitch 60.48
set macro_strap_pitch 48.0
set top_width 4.0
set top_pitch 100.8
set top_spacing 8.0

# ROUTING
set signal_layers Metal1-Metal5
set pin_layers {Metal2 Metal3}

# SCAN
set clk_chains 8
set pclk_chains 1

# CONSTRAINTS
# The stage scripts read the func mode's constraints from this file; a revision that closes clk at another period
# names its own.
set func_sdc constraints/mdu_func.sdc

# The test modes' constraints are PREFIX then the mode's name, and hold is repaired in the modes listed.
set test_sdc_prefix constraints/mdu_
set hold_test_modes shift

# REVISION
# A revision's own values follow the base's, from flow/settings_REVISION.tcl (REVISION=step3).
if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
    source [file join [file dirname [info script]] settings_$::env(REVISION).tcl]
}
