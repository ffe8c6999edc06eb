foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
