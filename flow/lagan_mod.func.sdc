# functional mode, scan held off
set clk_period 11.764
set ring_period 50.0
set test_value 0
source flow/lagan_mod.sdc
