include = ["signoff/lagan_mod.limits.toml", "signoff/lagan_mod.common.toml"]
design = "build/lagan_mod_98m/design.json"

# functional mode at 98.304 MHz and scan shift
[[mode]]
name = "func"
sdc = ["flow/lagan_mod_98m.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lagan_mod_98m.shift.sdc"]

[files]
synth = "build/lagan_mod_98m/synth/lagan_mod.v"
def = "build/lagan_mod_98m/final/lagan_mod.def"
gds = "build/lagan_mod_98m/final/lagan_mod.gds"

# the speed grade's clock, 98.304 MHz rounded down to the picosecond
[[goal]]
figure = "period_clk_ns"
max = 10.172
