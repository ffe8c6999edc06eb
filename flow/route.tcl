set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

# detailed routing, which also cures the antennas that it leaves
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/8_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/8_route_antenna.rpt
check_placement -verbose
global_connect

# a route with violations is kept aside for a look, and the stage fails
if {[file size $::env(REPORT_DIR)/8_route_drc.rpt] > 0} {
    write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
    error "route: violations left, see $::env(REPORT_DIR)/8_route_drc.rpt"
}

# extraction drops the router's patches, so the layout is written first
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
stage_reports 8_route
