if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {![info exists ::env(INPUT_DB)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# a constraint that names nothing stops the flow
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
    error "constraints: $::env(SDC_FILE) does not read cleanly"
}

source $::env(SETRC_FILE)
set_thread_count $::env(THREADS)
