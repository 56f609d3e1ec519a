rtl/lro_pkg.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/lro_clock_gate.sv
rtl/lro_csum.sv
tb/unit/csum_tb.sv
