set ::clock_tree_built 1
source flow/load.tcl

# filler cells, without decap cells, which break the Metal1 spacing rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)
