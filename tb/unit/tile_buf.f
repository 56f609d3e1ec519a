rtl/lro_pkg.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/lro_clock_gate.sv
rtl/lro_buf_router.sv
tb/unit/tile_buf_tb.sv
