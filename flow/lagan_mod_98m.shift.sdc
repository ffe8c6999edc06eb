# scan shift of the 98.304 MHz grade: the base's, 50 ns on both clocks
source flow/lagan_mod.shift.sdc
