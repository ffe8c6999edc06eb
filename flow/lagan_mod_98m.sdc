# constraints of the 98.304 MHz grade: the base's, with clk at 10.172 ns (98.304 MHz is 10.1725 ns, rounded down)
# unless a mode file sets the period
if {![info exists clk_period]} { set clk_period 10.172 }
source flow/lagan_mod.sdc
# the specification's least setup uncertainty, 0.353 ns, is 3.5% of this period; the 3% rule above gives 0.306 ns
set_clock_uncertainty -setup 0.353 [get_clocks clk]
