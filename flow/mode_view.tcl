# the constraints of one mode, with the port budgets resolved against this layout's tree
set ::clock_tree_built 1
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(INPUT_DB)
source $::env(SETRC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_sdc $::env(VIEW_SDC)
write_sdc $::env(OUTPUT_SDC)
