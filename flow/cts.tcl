source flow/load.tcl
source flow/report.tcl

# clock trees
# the builder balances each clock from its own port and keeps one free place on every leaf
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(REPORT_DIR)/6_cts_tree.rpt

# a configuration that builds its reset fan-out as a tree, or budgets skew at some capture registers, does so here,
# ahead of timing repair
if {[info exists ::env(RESET_TREE_SYNCHRONIZERS)] && $::env(RESET_TREE_SYNCHRONIZERS) ne ""} {
    source flow/reset_tree.tcl
}
if {[info exists ::env(CAPTURE_SKEW_WRAPPERS)] && $::env(CAPTURE_SKEW_WRAPPERS) ne ""} {
    source flow/capture_skew.tcl
}

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_reports 6_cts

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
