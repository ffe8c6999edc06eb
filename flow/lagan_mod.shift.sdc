# scan shift at 20 MHz on both clocks
set clk_period 50.0
set ring_period 50.0
set test_value 1
source flow/lagan_mod.sdc
