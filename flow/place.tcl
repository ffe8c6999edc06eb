source flow/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)

# global placement
set options {}
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement -density $::env(PLACE_DENSITY) {*}$options

# slew, load and fanout repair, then legal places for the checks and the picture
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# repair cells join the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            error "grid: [$inst getName]/[[$pin getMTerm] getName] has no supply"
        }
    }
}

# every endpoint timed
set report $::env(REPORT_DIR)/4_place_check_setup.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
    error "constraints: check_setup finds gaps, see $report"
}

# timing with placement parasitics
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/4_place_limits.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $::env(REPORT_DIR)/4_place_setup.rpt
report_checks -path_delay max -group_path_count 100 -format end > $::env(REPORT_DIR)/4_place_endpoints.rpt
report_worst_slack -max -digits 3 > $::env(REPORT_DIR)/4_place_slack.rpt
report_wns -digits 3 >> $::env(REPORT_DIR)/4_place_slack.rpt
report_tns -digits 3 >> $::env(REPORT_DIR)/4_place_slack.rpt
report_design_area >> $::env(REPORT_DIR)/4_place_slack.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
