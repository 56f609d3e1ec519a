rtl/lro_pkg.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/lro_clock_gate.sv
rtl/lro_sram_64x256.sv
rtl/lro_rf_64x64.sv
rtl/lro_timeout.sv
rtl/lro_ctx_update.sv
rtl/lro_buf_mgr.sv
tb/unit/ctx_update_tb.sv
