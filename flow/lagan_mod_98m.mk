# the 98.304 MHz speed grade: the base's RTL, outline, pins, macros and flow, laid out again at 10.172 ns in its own
# folder; each setting that differs from the base's says which report asked for it

BUILD = build/lagan_mod_98m
SDC_STEM = flow/lagan_mod_98m
export SDC_FILE = flow/lagan_mod_98m.sdc
SDC_DEPS = flow/lagan_mod.sdc

# SRAM reads: the three 2048x64 macros' reads into their wrappers' read_data registers (188 ends) missed by up to
# 0.102 ns at placement and 0.055 ns after routing, with nothing else failing (runs/grade_98m.rst); access, setup and
# uncertainty take 10.18 ns of 10.172 ns, so those registers are clocked about 0.18 ns later, behind two buffers,
# since one left 17 to 23 ps. The paths out of them had over 4 ns of slack at placement.
CAPTURE_SKEW_WRAPPERS = u_output_stage.u_buffer_a u_output_stage.u_buffer_b u_cell_interleaver.u_ram
CAPTURE_SKEW_CELL = sg13g2_buf_1 sg13g2_buf_1

# recovery into the core's clears: repair strung the reset fan-out after the synchronizer's multiplexer as chains
# of up to 21 buffers (4.1 ns), and with one buffer of capture skew the recovery from test_mode missed by 0.092 ns
# after routing; a tree of at most eight loads a buffer takes three levels for the 1,238 loads
RESET_TREE_SYNCHRONIZERS = u_core_reset
RESET_TREE_FANOUT = 8
RESET_TREE_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
