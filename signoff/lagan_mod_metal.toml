include = ["signoff/lagan_mod.limits.toml", "signoff/lagan_mod.common.toml"]
design = "build/metal/design.json"

# functional mode at 85 MHz and scan shift
[[mode]]
name = "func"
sdc = ["flow/lagan_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lagan_mod.shift.sdc"]

[files]
synth = "build/lagan_mod_metal/synth/lagan_mod.v"
def = "build/lagan_mod_metal/final/lagan_mod.def"
gds = "build/lagan_mod_metal/final/lagan_mod.gds"

# the change is made in metal and via layers alone, from the base's final database, whose base layers are made
[frozen]
start = "build/lagan_mod/final/lagan_mod.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# no cell added, removed, moved or resized
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# the mute's ring register is a spare flop of the pins column in this revision (build/lagan_mod_metal/reports/metal_patch.rpt)
[[crossing]]
scheme = "qualified"
from = ["spare_pins_ring_flop_0"]
reason = "the ring register of the mute bit, held while the request is open like the other ring registers; the core captures it when the synchronized request rises"
