include = ["signoff/lagan_mod.limits.toml", "signoff/lagan_mod.common.toml"]
design = "design.json"

# functional mode at 85 MHz and scan shift
[[mode]]
name = "func"
sdc = ["flow/lagan_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lagan_mod.shift.sdc"]

[files]
synth = "build/lagan_mod/synth/lagan_mod.v"
def = "build/lagan_mod/final/lagan_mod.def"
gds = "build/lagan_mod/final/lagan_mod.gds"
