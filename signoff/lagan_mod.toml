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

# scan ports, timed against their chain's clock in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# resets: asserted asynchronously, released through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are released through a two-stage synchronizer on their own clock"

# in scan shift the reset synchronizers pass the pins straight through
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every reset"

# ring to core handshake flags, each through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.core_awake", "u_config_sync.config_valid"]
reason = "request, acknowledge, core state and set-valid flags of the configuration handshake"

# held register sets, captured on a synchronized handshake flag
[[crossing]]
scheme = "qualified"
from = ["u_ring_config.registers*"]
reason = "held while the request is open; the core captures it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold*"]
reason = "held from the acknowledge on; the ring side loads it when the synchronized acknowledge rises"
