# functional mode of the 98.304 MHz grade, scan held off
set clk_period 10.172
set ring_period 50.0
set test_value 0
source flow/lagan_mod_98m.sdc
