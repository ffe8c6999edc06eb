define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    set variable [string toupper $corner]_LIB_FILES
    foreach lib $::env($variable) { read_liberty -corner $corner $lib }
}
read_db $::env(INPUT_DB)

# a constraint that names nothing stops the flow
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
    error "constraints: $::env(SDC_FILE) does not read cleanly"
}

source $::env(SETRC_FILE)
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE_CELLS)
