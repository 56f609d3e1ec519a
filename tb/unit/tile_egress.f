rtl/lro_pkg.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/lro_clock_gate.sv
rtl/lro_egress_node.sv
rtl/lro_axi_wr.sv
rtl/lro_cpl.sv
tb/unit/tile_egress_tb.sv
