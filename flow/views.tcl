foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(INPUT_DB)

write_abstract_lef $::env(OUTPUT_LEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)
