rtl/lagan_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ring_config.sv
rtl/config_sync.sv
tests/unit/ring_tb.sv
