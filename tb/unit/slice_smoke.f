rtl/lro_pkg.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/lro_clock_gate.sv
rtl/lro_sram_64x256.sv
rtl/lro_sram_256x128.sv
rtl/lro_rf_64x64.sv
rtl/lro_slice_in.sv
rtl/lro_lookup.sv
rtl/lro_csum.sv
rtl/lro_timeout.sv
rtl/lro_ctx_update.sv
rtl/lro_buf_mgr.sv
rtl/lro_egress.sv
rtl/lro_slice.sv
tb/unit/slice_smoke_tb.sv
