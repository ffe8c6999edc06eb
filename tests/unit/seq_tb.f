rtl/lagan_pkg.sv
rtl/papr_sequencer.sv
tests/unit/models/sg13g2_slgcp_1.v
tests/unit/seq_engine.sv
tests/unit/seq_tb.sv
