rtl/lro_pkg.sv
rtl/lro_egress.sv
tb/unit/egress_tb.sv
