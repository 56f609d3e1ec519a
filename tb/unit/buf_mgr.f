rtl/lro_pkg.sv
rtl/lro_buf_mgr.sv
tb/unit/buf_mgr_tb.sv
