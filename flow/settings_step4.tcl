# FUNCTIONAL CONSTRAINTS
# The stage scripts read the func constraints from this setting, which closes clk at 6.25 ns here.
set func_sdc constraints/mdu_step4_func.sdc

# OUTLINE
# The fourth stepping keeps the base's outline, so that pins, keep-out, macro column and power grid stay where the
# chip expects them. The die is given here instead of following the cell area.
set die_size {2064.00 1474.20}

# The stages, pick registers and select copies of the 160 MHz changes add about 520 registers to a die that
# stays the base's, so placed cells reach about 56.4% of the core less the keep-out, over the base's bar of 56%.
# The bar is 58% here, since the outline is fixed and the routes close without overflow.
set placed_utilization_limit 0.58

# SPARE CELLS
# The spare groups go in after placement, so the tree and the router see them.
set tree_start 4_spare
set spare_prefix spare_

# FREE SINKS BESIDE THE SPARES
# A spare group in the cost, tracker, decision or APB region keeps an ungated leaf with two sinks free under the
# region limit of 6 within 100 um (Manhattan, spare flop to leaf buffer). A group lies in those regions where at
# least 5 of their registers stand within 100 um of its flop, the rule by which the groups were placed. Registers
# still move after the tree, so every group with 4 of them near gets a reserve leaf of the tree's smallest buffer
# beside it.
set spare_leaf_free 2
set spare_leaf_reach 100.0
set spare_region_limit 6
set spare_region_registers 4
set spare_reserve_master sg13g2_buf_4

# POWER RECOVERY
# After routing, cells off the critical paths are sized down while this much setup and hold slack stays at every
# corner on extracted wires.
set power_setup_margin 0.05
set power_hold_margin 0.05
set constant_ports {scan_en test_mode}

# PLACEMENT
# With the base's placement the third stepping's global routes overflowed by 73 tracks below the south end of the
# macro column and in the strip west of it, where the base had 117% bins and no overflow. The first placement
# therefore swells cells where the routes crowd, seen with the route stage's layers and adjustments (flow/route.tcl).
# At 6.25 ns the spares, the tree and the repair add about 3,600 cells after placement, and the routes in the strip
# west of the column overflowed by 7 tracks after the route stage's repair, where placement had seen the strip at
# 119% of what detailed routing can fill and no overflow. The swelling therefore aims at 90% of the capacity instead
# of 100%. This is a margin, not a cure: with placer seeds 2 and 3 the route still overflowed (6 and 46 tracks,
# against 7 and 387 without it).
set routability_args {-routability_driven -routability_inflation_ratio_coef 3 -routability_target_rc_metric 0.9}
set route_adjustments {Metal2 0.2 Metal3 0.05 Metal4 0.05 Metal5 0.05}

# CLOCK TREE
# A gate whose registers all lie in one pin channel or in the strip west of the column stands at the zone's
# opening and roots the zone's tree itself, in place of a zone root buffer below it.
set gate_at_zone 1

# CLOCK TRIM
# Most flops sit under gates, and the routed tree spreads wider than the base's, so the ECO stage's trim works on
# the subtrees beyond the middle 90% of the arrivals instead of 98%, in four rounds. A fifth round overshot on the
# third stepping.
set trim_shares {0.05 0.5 0.95}
set trim_rounds {1 2 3 4}
set trim_leaf_window 0.14

# PARASITICS
# The router's own extraction gives about a quarter of the wire resistance that the sign-off run extracts from the
# DEF, which hid 110 ps of the third stepping's clock spread, so the ECO and final stages extract as the sign-off
# run does.
source [file join [file dirname [info script]] extract_fresh.tcl]
