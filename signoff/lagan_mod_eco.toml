include = ["signoff/lagan_mod.limits.toml", "signoff/lagan_mod.common.toml"]
design = "build/eco/design.json"

# functional mode at 85 MHz and scan shift
[[mode]]
name = "func"
sdc = ["flow/lagan_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lagan_mod.shift.sdc"]

[files]
synth = "build/lagan_mod_eco/synth/lagan_mod.v"
def = "build/lagan_mod_eco/final/lagan_mod.def"
gds = "build/lagan_mod_eco/final/lagan_mod.gds"

# the change starts from the signed-off base's final database
[frozen]
start = "build/lagan_mod/final/lagan_mod.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1"]
except = ["u_ring_config.registers[191]$_DFFE_PP0P_", "u_config_sync.staging[191]$_DFFE_PP_",
          "u_config_sync.active_config[191]$_DFFE_PP0P_", "u_cell_input.captured_config[191]$_DFFE_PP_",
          "u_cell_interleaver.frame_config[191]$_DFFE_PP_", "u_symbol_assembler.superframe_floor_enable$_DFFE_PP_",
          "u_symbol_assembler.slot_floor_enable[*]$_DFFE_PP0P_", "u_papr_sequencer.process_floor_enable$_DFFE_PP0P_",
          "u_clip_unit.u_lane*.floor_delay[*]$_DFFE_PP_"]
reason = "the ECO's new flip-flops are sinks on existing leaves of the clock tree, as its specification requires"

# at most 400 instances added or moved, by the specification's ECO budget
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400
