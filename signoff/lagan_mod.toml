include = ["signoff/lagan_mod.limits.toml", "signoff/lagan_mod.common.toml"]
design = "design.json"

[files]
synth = "build/lagan_mod/synth/lagan_mod.v"
def = "build/lagan_mod/final/lagan_mod.def"
gds = "build/lagan_mod/final/lagan_mod.gds"
