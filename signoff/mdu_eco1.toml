include = ["signoff/mdu.limits.toml", "signoff/mdu_power.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/mdu_synth.v"
def = "build/eco1/flow/9_final.def"
gds = "build/eco1/flow/final/mdu.gds"

# FROZEN DESIGN
# The change is a script on the routed database of the base revision. Fill is placed again after it, so the start is the
# routed database before fill.
[frozen]
start = "build/flow/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# 150 start cells removed or moved and 150 new flops, written by scripts/check_eco.py --exceptions
except = [
    "_38049_",
    "_38238_",
    "_38241_",
    "_38242_",
    "_38243_",
    "_38254_",
    "_38257_",
    "_38261_",
    "_38265_",
    "_38284_",
    "_38285_",
    "_38286_",
    "_38287_",
    "_38288_",
    "_38289_",
    "_38290_",
    "_38291_",
    "_38564_",
    "_38589_",
    "_38598_",
    "_38601_",
    "_38602_",
    "_38606_",
    "_38612_",
    "_38616_",
    "_38620_",
    "_38629_",
    "_38658_",
    "_38659_",
    "_38660_",
    "_38661_",
    "_38662_",
    "_38664_",
    "_38665_",
    "_38666_",
    "_38931_",
    "_38958_",
    "_38962_",
    "_38963_",
    "_38965_",
    "_38974_",
    "_38978_",
    "_38979_",
    "_38983_",
    "_38989_",
    "_38995_",
    "_39009_",
    "_39010_",
    "_39013_",
    "_39014_",
    "_39106_",
    "_39128_",
    "_39129_",
    "_39130_",
    "_39193_",
    "_39194_",
    "_39195_",
    "_39196_",
    "_39199_",
    "_39200_",
    "_39201_",
    "_39202_",
    "_39203_",
    "_39204_",
    "_39205_",
    "_39206_",
    "_39207_",
    "_39208_",
    "_39221_",
    "_39719_",
    "_39941_",
    "_39965_",
    "_39968_",
    "_39976_",
    "_39979_",
    "_39986_",
    "_39987_",
    "_39988_",
    "_39992_",
    "_39993_",
    "_39994_",
    "_39995_",
    "_39996_",
    "_39997_",
    "_39998_",
    "_39999_",
    "_40000_",
    "_40001_",
    "_40005_",
    "_40006_",
    "_40007_",
    "_40008_",
    "_40009_",
    "_40010_",
    "_40011_",
    "_40012_",
    "_40013_",
    "_40014_",
    "_40015_",
    "_40016_",
    "_40017_",
    "_40018_",
    "_40019_",
    "_40020_",
    "_40021_",
    "_40022_",
    "_40024_",
    "_40026_",
    "_40027_",
    "_40028_",
    "_40029_",
    "_40030_",
    "_40031_",
    "_40032_",
    "_40033_",
    "_40034_",
    "_40035_",
    "_40036_",
    "_40037_",
    "_40038_",
    "_40039_",
    "_40041_",
    "_40043_",
    "_40044_",
    "_40045_",
    "_40046_",
    "_40047_",
    "_40048_",
    "_40049_",
    "_40050_",
    "_40078_",
    "_40079_",
    "rebuffer11982",
    "rebuffer11983",
    "rebuffer11984",
    "rebuffer11985",
    "rebuffer11986",
    "rebuffer6174",
    "rebuffer6186",
    "rebuffer6196",
    "rebuffer6198",
    "rebuffer6208",
    "rebuffer7348",
    "rebuffer7355",
    "rebuffer7357",
    "rebuffer8162",
    "rebuffer8163",
    "rebuffer8164",
    "rebuffer8165",
    "rebuffer8168",
    "u_cost.g_lane[0].field_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[0].field_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[0].field_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[0].field_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[0].field_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[0].field_bits_2[5]$_DFF_P_",
    "u_cost.g_lane[0].frame_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[0].frame_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[0].frame_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[0].frame_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[0].frame_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[0].frame_bits_2[5]$_DFF_P_",
    "u_cost.g_lane[1].field_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[1].field_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[1].field_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[1].field_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[1].field_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[1].field_bits_2[5]$_DFF_P_",
    "u_cost.g_lane[1].frame_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[1].frame_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[1].frame_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[1].frame_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[1].frame_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[1].frame_bits_2[5]$_DFF_P_",
    "u_cost.g_lane[2].field_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[2].field_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[2].field_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[2].field_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[2].field_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[2].field_bits_2[5]$_DFF_P_",
    "u_cost.g_lane[2].frame_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[2].frame_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[2].frame_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[2].frame_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[2].frame_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[2].frame_bits_2[5]$_DFF_P_",
    "u_cost.g_lane[3].field_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[3].field_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[3].field_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[3].field_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[3].field_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[3].field_bits_2[5]$_DFF_P_",
    "u_cost.g_lane[3].frame_bits_2[0]$_DFF_P_",
    "u_cost.g_lane[3].frame_bits_2[1]$_DFF_P_",
    "u_cost.g_lane[3].frame_bits_2[2]$_DFF_P_",
    "u_cost.g_lane[3].frame_bits_2[3]$_DFF_P_",
    "u_cost.g_lane[3].frame_bits_2[4]$_DFF_P_",
    "u_cost.g_lane[3].frame_bits_2[5]$_DFF_P_",
    "u_cost.u_bottom_tracker.best_id[11]$_DFFE_PP0P_",
    "u_cost.u_bottom_tracker.best_id[12]$_DFFE_PP0P_",
    "u_cost.u_bottom_tracker.best_id[13]$_DFFE_PP0P_",
    "u_cost.u_bottom_tracker.best_id[14]$_DFFE_PP0P_",
    "u_cost.u_bottom_tracker.best_id[15]$_DFFE_PP0P_",
    "u_cost.u_bottom_tracker.best_id[16]$_DFFE_PP0P_",
    "u_cost.u_bottom_tracker.input_id[44]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[45]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[46]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[47]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[48]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[49]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[50]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[51]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[52]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[53]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[54]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[55]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[56]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[57]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[58]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[59]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[60]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[61]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[62]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[63]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[64]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[65]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[66]$_DFF_P_",
    "u_cost.u_bottom_tracker.input_id[67]$_DFF_P_",
    "u_cost.u_dual_tracker.best_id[4]$_DFFE_PP0P_",
    "u_cost.u_dual_tracker.best_id[5]$_DFFE_PP0P_",
    "u_cost.u_dual_tracker.best_id[6]$_DFFE_PP0P_",
    "u_cost.u_dual_tracker.input_id[12]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[13]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[14]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[15]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[16]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[17]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[18]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[19]$_DFF_P_",
    "u_cost.u_dual_tracker.input_id[20]$_DFF_P_",
    "u_cost.u_frame_tracker.best_id[11]$_DFFE_PP0P_",
    "u_cost.u_frame_tracker.best_id[12]$_DFFE_PP0P_",
    "u_cost.u_frame_tracker.best_id[13]$_DFFE_PP0P_",
    "u_cost.u_frame_tracker.best_id[14]$_DFFE_PP0P_",
    "u_cost.u_frame_tracker.best_id[15]$_DFFE_PP0P_",
    "u_cost.u_frame_tracker.best_id[16]$_DFFE_PP0P_",
    "u_cost.u_frame_tracker.input_id[44]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[45]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[46]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[47]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[48]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[49]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[50]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[51]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[52]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[53]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[54]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[55]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[56]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[57]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[58]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[59]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[60]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[61]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[62]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[63]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[64]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[65]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[66]$_DFF_P_",
    "u_cost.u_frame_tracker.input_id[67]$_DFF_P_",
    "u_cost.u_top_tracker.best_id[11]$_DFFE_PP0P_",
    "u_cost.u_top_tracker.best_id[12]$_DFFE_PP0P_",
    "u_cost.u_top_tracker.best_id[13]$_DFFE_PP0P_",
    "u_cost.u_top_tracker.best_id[14]$_DFFE_PP0P_",
    "u_cost.u_top_tracker.best_id[15]$_DFFE_PP0P_",
    "u_cost.u_top_tracker.best_id[16]$_DFFE_PP0P_",
    "u_cost.u_top_tracker.input_id[44]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[45]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[46]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[47]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[48]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[49]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[50]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[51]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[52]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[53]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[54]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[55]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[56]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[57]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[58]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[59]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[60]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[61]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[62]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[63]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[64]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[65]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[66]$_DFF_P_",
    "u_cost.u_top_tracker.input_id[67]$_DFF_P_",
]
reason = "new flops join existing clock leaves, and the cells that the change leaves without a load are removed"

# CHANGE TARGETS
[[goal]]
figure = "eco_moved_cells"
value = "cells_moved + cells_removed"
max = 520

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdu_capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops to scan flops and stitches the nine chains by location"

# TEST-MODE PORT BUDGETS
# The tester drives and samples every port at 40 ns in shift and capture, and a quarter of the period is its own.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config_send.request", "u_config.u_config_receive.acknowledge", "u_config.u_status_send.request", "u_apb.u_status_receive.acknowledge", "u_config.core_alive"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes, and the core's out-of-reset level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config_send.holding", "u_config.u_status_send.holding"]
reason = "holding registers stay stable while the request is high and are sampled only under the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "hint_data[22]", "hint_data[23]", "hint_data[24]", "hint_data[25]", "hint_data[26]", "hint_data[27]", "hint_data[28]", "hint_data[29]", "hint_data[30]", "hint_data[31]"]
reason = "the register map ignores the byte offset and the unused write bits, and the hint's bits 31 to 22 are reserved"

# DECKS
# The die is 3 mm2 and holds over 10,000 cells, so the main rules run as at a release; the extra rules alone would
# take over an hour.
[decks]
extra_rules = false
