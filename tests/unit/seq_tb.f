rtl/lagan_pkg.sv
rtl/papr_sequencer.sv
tb/models/sg13g2_slgcp_1.v
tests/unit/seq_engine.sv
tests/unit/seq_tb.sv
