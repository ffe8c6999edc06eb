set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(LIB_FILES)
unset_dont_use $::env(CLOCK_GATE_CELL)
read_lef {*}$::env(LEF_FILES)

set includes {}
foreach dir $::env(RTL_INCLUDES) { lappend includes -include $dir }
read_rtl -top $::env(DESIGN_NAME) -parameter TWIDDLE_WIDTH=$::env(TWIDDLE_WIDTH) {*}$includes {*}$::env(RTL_FILES)

# the count by unit keeps the units as modules, and the flow's netlist is flat
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# registers keep their names and values, so the register-level checks and eqcheck pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(RESET_PORTS)

# enables become clock gates with a test enable pin
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
# the test bypass of the reset synchronizers puts rst_n and test_mode before every clear of the core, and no
# enable read behind a clear that an exception or a second clock leaves untimed becomes a clock gate, so synthesis
# drops the delay limit on rst_n and the ring_clk budget of test_mode (both keep their clk input delays)
unset_path_exceptions -from [get_ports rst_n]
unset_input_delay -clock ring_clk [get_ports test_mode]
synthesize -stages $out/stages
report_results
write_netlist $out/$::env(DESIGN_NAME).v
report_cell_usage > $out/cell_usage.rpt
report_estimate > $out/estimate.rpt
write_hints $out/hints
