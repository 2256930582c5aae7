# OUTLINE
# The sixth stepping keeps the fifth stepping's die and keep-out for the same slot.
set die_size {1926.72 1421.28}
set keepout_size {412.80 370.44}

# The fifth stepping's bars of 52.7% synthesized and 62.1% placed grow by the memory test's own cells and no more.
# These are its 283 new registers and the logic that feeds only them or the macros' test pins, or is fed only by
# them: 34,664 um2 in the synthesized netlist and 50,810 um2 at the global route of the trial at seed 1, which are
# 1.389% and 2.036% of the 2,496,193 um2 of core less the keep-out. Both bars are rounded down.
set synthesized_utilization_limit 0.5408
set placed_utilization_limit 0.6413

# MACRO COLUMN
# The fifth stepping's column on the row and site grid, with its end rooms and west strip (run r21).
set column_x 86.40
set column_channels {52.82 52.82 52.82 52.82 56.60 52.92}
set column_gaps {3.68 3.68 3.68 3.68 3.68}
set column_south_room 170.10
set column_north_room 115.0

# PINS
# Each edge keeps the fifth stepping's pins, except that the hint's bits 31 to 22 stand in order just west of bit
# 21, so that a fix on a reserved bit starts beside the live ones. Generated from the fifth stepping's floorplan by
# scripts/pin_order.py with --move and --before.
set pin_order flow/pins_step6.txt

# TEST MODES
# The tester pulses clk and pclk together in a capture, so the stepping's test constraints time hold between them,
# and hold is repaired in capture as well as shift.
set test_sdc_prefix constraints/mdu_step6_
set hold_test_modes {shift capture}

# POWER GRID
set core_strap_pitch 0
set top_pitch 201.6

# SPARE CELLS
# The fifth stepping counted only the cost, tracker, decision and APB registers for the 150 um grid and kept 44
# groups against the third stepping's 63. A point keeps its group here wherever 5 registers of any unit stand within
# 100 um, which puts a group every 150 um over the logic, and the rooms without logic keep every second point.
# Spare flops take RESET_B from a tie-high of their own, so that a joined flop needs no cell for its reset.
set tree_start 4_spare
set spare_prefix spare_
set spare_grid_units {*}
set spare_reset_tie sg13g2_tiehi

# FREE SINKS BESIDE THE SPARES
# Change 4 joined spare flops beside the hint skid and the sequencer, where the fifth stepping had no reserve
# leaves, so groups near their registers get one too.
set spare_leaf_free 2
set spare_leaf_reach 100.0
set spare_region_limit 6
set spare_region_registers 4
set spare_reserve_master sg13g2_buf_4
set spare_leaf_units {u_cost. u_decide. u_apb. u_config. u_search.u_loader.u_hint_skid. u_search.u_sequencer.}

# POWER RECOVERY
set power_setup_margin 0.05
set power_hold_margin 0.05
set constant_ports {scan_en test_mode}
set eco_electrical_margin 5

# WELLS ABOVE THE HOLD MACRO
set cut_flipped_rows {RM_IHPSG13_1P_256x64_c2_bm_bist}

# PLACEMENT
set tie_share 8
# With change 4's netlist the first placement ended after two looks at the routes, with the fullest 1% of the
# estimate at 1.77 times its target, where the fifth stepping's took four and ended at 1.49. Cells then filled the
# room below the column and the strip west of it (167 tracks of overflow at seed 1). The routes are looked at from
# a density overflow of 0.25 instead of 0.15, so that the cells swell in more rounds before the spreading ends.
set routability_args {-routability_driven -routability_inflation_ratio_coef 3 -routability_target_rc_metric 0.9
    -routability_check_overflow 0.5}
# The timing-driven pass swelled cells by the placer's default aims and, with this netlist, ended after two looks at
# 1.66 to 1.69 times the target, where the fifth stepping's ran on to 1.50. It takes the first pass's aims here.
set routability_timing 1
set route_adjustments {Metal2 0.2 Metal3 0.05 Metal4 0.05 Metal5 0.05}

# MEMORY TEST
# The controller's registers stand in a box beside the column's middle, 20 um east of the channel mouths, whence its
# sweep reaches the stages of both ends alike. Each macro's stage, with its compare, is fenced into the macro's pin
# channel while the cells are spread, beside the read register that it compares. The MBIST register is an APB
# register, which the south guide holds at the APB pins.
set test_controller {u_memory_test.*}
set test_controller_box {20 60 60}
set test_stages {
    u_bank0_top    u_search.u_window.g_bank[0].u_top_test
    u_bank0_bottom u_search.u_window.g_bank[0].u_bottom_test
    u_bank1_top    u_search.u_window.g_bank[1].u_top_test
    u_bank1_bottom u_search.u_window.g_bank[1].u_bottom_test
    u_buffer0      u_search.u_current.u_buffer0_test
    u_buffer1      u_search.u_current.u_buffer1_test
    u_bank2_top    u_search.u_window.g_bank[2].u_top_test
    u_bank2_bottom u_search.u_window.g_bank[2].u_bottom_test
    u_bank3_top    u_search.u_window.g_bank[3].u_top_test
    u_bank3_bottom u_search.u_window.g_bank[3].u_bottom_test
    u_hold         u_search.u_combine.u_hold_test
}
# The compares go beside the read registers that they read once the cells are spread, so that their wires stay out
# of the channels' last 200 um, which the read registers' outputs already fill on their way out of the mouths.
set test_compare_at_read 1

# CLOCK TREE
set gate_at_zone 1

# GATE ENABLES
# The tree builder moves each clock gate to its registers. The decision unit's count gate went to the record
# counters at the south edge, 940 um from the NAND of its enable by the record register, and repair left that wire
# on a nand2_1: the fifth stepping's worst path, +0.127 ns, with the enable's slew doubling the gate's setup time.
# After the tree, the enable driver of a gate with less than 1 ns of setup slack at its enable, a logic cell whose
# only load is the gate and more than 50 um away, is placed beside the gate, and repair then drives its inputs. The
# count gate's enable read -0.69 to +0.49 ns at that point in the fifth stepping and the trials of this one.
set gate_enable_slack 1.0
set gate_enable_reach 50.0

# CLOCK TRIM
# No subtree is resized: on this tree each round of the trim widened the spread of the clk flops (2.277 to 2.463 ns
# before it, 2.276 to 2.692 ns after four rounds at the ECO stage's estimate), and the early-leaf pads, measured from
# that latest flop, went ahead of 1,377 leaves. The pads' window is measured from the 95th percentile instead.
set trim_shares {0.05 0.5 0.95}
set trim_rounds {}
set trim_leaf_window 0.14
set trim_leaf_share 0.95
# No flop gets a pad of its own (the fifth stepping's trim_sink_window). On this tree, at seed 1, the pads went ahead
# of 2,354 flops, the bank 0 flops among them ended up to 0.04 ns after the latest flop, the skew rose to 0.186 ns,
# and the pads took 0.96% of the core, over the placed bar.

# PARASITICS
source [file join [file dirname [info script]] extract_fresh.tcl]
