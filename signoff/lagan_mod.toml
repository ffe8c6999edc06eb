include = "signoff/lagan_mod.limits.toml"
design = "design.json"

[files]
synth = "build/lagan_mod/synth/lagan_mod.v"
def = "build/lagan_mod/final/lagan_mod.def"
gds = "build/lagan_mod/final/lagan_mod.gds"

[[mode]]
name = "func"
sdc = ["flow/lagan_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lagan_mod.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# every port is driven and loaded as at the neighbouring blocks
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the interfaces keep their budgets while scan shifts at 20 MHz
[[timing.port]]
name = ["cell_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["iq_*"]
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["sym_strobe"]
modes = ["shift"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
