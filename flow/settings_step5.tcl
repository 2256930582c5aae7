# OUTLINE
# The fifth stepping lays the third stepping's netlist out on the chip's smaller slot, at most 2,738,474 um2. At
# 1.356:1 the core is 23 um taller than at 1.40:1 for the same area, and all of it goes to the macro column's end
# room. The keep-out keeps its released size as one box from the north-east die corner.
set die_size {1926.72 1421.28}
set keepout_size {412.80 370.44}

# The third stepping's synthesized cells and macros fill 52.7% of the core less the keep-out on this die, and its
# placed cells 62.1% (doc/plan.rst, Fifth stepping). The stepping may not be fuller than that.
set synthesized_utilization_limit 0.527
set placed_utilization_limit 0.621

# MACRO COLUMN
# Each macro's lower edge stands on the row and site grid. With the macros 64.36 um tall, channels of 52.82 or
# 56.60 um and blocked gaps of 3.68 um keep every edge on a row, and the hold macro's channel, which follows a gap, is
# 14 rows. Taller channels for the fullest mouths (60.38 um at bank 0 and the current store) took more from the
# rooms at the column's ends than they gave, and bank 3's mouth overflowed by a track at seed 3 at 52.82 um (run
# r21). The rooms below and above the column are shared about in proportion to the tracks that crossed them in the
# third stepping (570 and 427).
# The strip west of the column carries the fill and current input registers and the fill bus to the four bank
# channels. At 60 um its vertical routes overflowed beside the current pins (4 tracks at the pinned seed); at 71 um
# it has a fifth more tracks. The column's sides fall on the global router's 7.2 um grid (x 86.40 to 870.88), since
# single tracks overflowed in the grid cells that a side split.
set column_x 86.40
set column_channels {52.82 52.82 52.82 52.82 56.60 52.92}
set column_gaps {3.68 3.68 3.68 3.68 3.68}
set column_south_room 170.10
set column_north_room 115.0

# PINS
set pin_order flow/pins_step3.txt

# POWER GRID
# The core's Metal5 straps join TopMetal1 straps to each other and feed no rail, so they go, and a TopMetal1 pair
# every 201.6 um keeps the drop near 10 mV (doc/plan.rst, Fifth stepping).
set core_strap_pitch 0
set top_pitch 201.6

# SPARE CELLS
set tree_start 4_spare
set spare_prefix spare_

# FREE SINKS BESIDE THE SPARES
set spare_leaf_free 2
set spare_leaf_reach 100.0
set spare_region_limit 6
set spare_region_registers 4
set spare_reserve_master sg13g2_buf_4

# POWER RECOVERY
set power_setup_margin 0.05
set power_hold_margin 0.05
set constant_ports {scan_en test_mode}
set eco_electrical_margin 5

# WELLS ABOVE THE HOLD MACRO
# The row right above the hold macro is flipped, so its n-well faces the macro's own at under the kit's 1.8 um, and
# rule NW.b1 failed 260 times along the macro's east end (run r22). The ECO stage cuts a flipped row above a macro
# of these masters over the macro's width.
set cut_flipped_rows {RM_IHPSG13_1P_256x64_c2_bm_bist}

# PLACEMENT
# The SRAMs' 2,248 tied test and mask pins each had a tie cell, 16,330 um2 or 1.7% of the placed cells, and the
# layout first placed 0.02% more than the bar allows. One tie cell serves up to 8 neighbouring pins.
set tie_share 8
set routability_args {-routability_driven -routability_inflation_ratio_coef 3 -routability_target_rc_metric 0.9}
set route_adjustments {Metal2 0.2 Metal3 0.05 Metal4 0.05 Metal5 0.05}

# CLOCK TREE
set gate_at_zone 1

# CLOCK TRIM
set trim_shares {0.05 0.5 0.95}
set trim_rounds {1 2 3 4}
set trim_leaf_window 0.14
# One flop of the current store, next to its leaf's driver, came 11 ps before every other flop and set a skew of
# 154 ps on the sign-off run's wires (run r22's first layout); flops over 140 ps before the latest get a buffer
# of their own.
set trim_sink_window 0.140

# PARASITICS
source [file join [file dirname [info script]] extract_fresh.tcl]
