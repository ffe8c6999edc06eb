set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

# layers and capacity
# the clock tree's upper levels, the trunk among them, keep to Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(REPORT_DIR)/7_groute_congestion.rpt -verbose {*}$::env(GLOBAL_ROUTE_ARGS)

# slew and load limits, then setup and hold, on global routes, with only the changed nets routed again
# the limits keep a margin, since sign-off reads the slow corner with the largest wire capacitance
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/7_groute_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# antennas
repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/7_groute_antenna.rpt
global_connect

estimate_parasitics -global_routing
stage_reports 7_groute

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
