rtl/lro_pkg.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/lro_clock_gate.sv
rtl/lro_ingress.sv
rtl/lro_bcast.sv
tb/unit/tile_ingress_tb.sv
