include = ["signoff/mdu_step5.limits.toml", "signoff/mdu_step5_power.toml"]
design = "build/step6/design.json"

# SIXTH STEPPING
# The fifth stepping's RTL with change 4's frame_only, the memory test and the ID 0x4D445507, laid out on the fifth
# stepping's die and keep-out in its own build folder. The hint's bits 31 to 22 stand beside bits 21 to 0.
[files]
synth = "build/step6/flow/synth/mdu_synth.v"
def = "build/step6/flow/9_final.def"
gds = "build/step6/flow/final/mdu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_step6_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdu_step6_capture.sdc"]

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
