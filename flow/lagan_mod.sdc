# periods of the functional mode unless a mode file sets them
if {![info exists clk_period]} { set clk_period 11.764 }
if {![info exists ring_period]} { set ring_period 50.0 }

# core clock, with a setup margin of 3% of the period rounded up to the picosecond
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_period) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# configuration ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $ring_period) / 1000.0}] [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {[info exists test_value]} {
    # each sign-off mode holds scan_en and test_mode, and the flow leaves them free so that shift paths are repaired too
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# coder interface, north edge
set coder_inputs [get_ports {cell_valid cell_data[*] cell_frame}]
set_input_delay {*}$core_edge -max 5.3 $coder_inputs
set_input_delay {*}$core_edge -min 0.0 $coder_inputs
set_output_delay {*}$core_edge -max 5.3 [get_ports cell_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cell_ready]

# converter interface, south edge
set converter_outputs [get_ports {iq_valid iq_data[*]}]
set_input_delay {*}$core_edge -max 4.7 [get_ports iq_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports iq_ready]
set_output_delay {*}$core_edge -max 4.7 $converter_outputs
set_output_delay {*}$core_edge -min 0.0 $converter_outputs

# symbol strobe from the timing unit, east edge
set_input_delay {*}$core_edge -max 6.4 [get_ports sym_strobe]
set_input_delay {*}$core_edge -min 0.0 [get_ports sym_strobe]

# configuration ring, west edge
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_edge -max 25.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 25.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# scan chains 0 to 7 on clk, chain 8 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 5.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 5.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# scan enable and test mode, quasi-static, reach registers of both clocks
# their paths into the other clock's registers fall under the crossing bounds below
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 5.0 $test_controls
set_input_delay {*}$core_edge -min 0.0 $test_controls
set_input_delay {*}$ring_edge -max 5.0 -add_delay $test_controls
set_input_delay {*}$ring_edge -min 0.0 -add_delay $test_controls

# resets, asserted asynchronously and released through reset_sync
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
# assertion is asynchronous, so rst_n only has to reach every clear pin within one core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n likewise within one ring cycle
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous assertion has no hold or removal relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring crossing
# the ring side holds the register set while a request is open, and request and acknowledge pass through sync_2ff,
# so the held data must settle within one core cycle, before the synchronized request can sample it
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# acknowledge and status back to the ring side, bounded by the same core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no hold relation exists from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# nor from clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
