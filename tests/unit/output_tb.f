+define+FUNCTIONAL
rtl/lagan_pkg.sv
rtl/sram_2048x64.sv
rtl/output_stage.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tests/unit/output_tb.sv
