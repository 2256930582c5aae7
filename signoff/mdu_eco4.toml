include = ["signoff/mdu_step5.limits.toml", "signoff/mdu_step5_power.toml"]
design = "build/eco4/design.json"

# CHANGE 4
# Frame-only prediction on the fifth stepping, made on its metal layers alone: the fix rewires spare cells and tie
# cells of the fifth stepping's final database, fill included, with the ID 0x4D445506. The fifth stepping's limits
# and power table hold unchanged.
[files]
synth = "build/eco4/synth/mdu_synth.v"
def = "build/eco4/flow/9_final.def"
gds = "build/eco4/flow/final/mdu.gds"

# FROZEN DESIGN
# No cell is added, removed, moved or resized. The three spare flops that the fix joins move from their tie cells to
# their groups' reserve leaves of clk, so their clock driver changes. Each reserve leaf's buffer drove no sink in
# the start, so the frozen clock tree did not count it, and with its first sink the check reads it as added. The
# exception names exactly those three flops and their three reserve buffers.
[frozen]
start = "build/step5/flow/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_g26_flop", "spare_g19_flop", "spare_g25_flop", "clk_reserve_g26", "clk_reserve_g19", "clk_reserve_g25"]
reason = "the fix joins these spare flops (hint bit 22 of both skid entries and of the macroblock's hint register) to free sinks of their groups' reserve leaves, whose buffers join the clock tree with them"

# CHANGE TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "hint_data[23]", "hint_data[24]", "hint_data[25]", "hint_data[26]", "hint_data[27]", "hint_data[28]", "hint_data[29]", "hint_data[30]", "hint_data[31]"]
reason = "the register map ignores the byte offset and the unused write bits (bit 19 of a STATUS write is the boundary clear), and the hint's bits 31 to 23 are reserved"

# DECKS
# The die is 3 mm2 and holds over 10,000 cells, so the main rules run as at a release; the extra rules alone would
# take over an hour.
[decks]
extra_rules = false
