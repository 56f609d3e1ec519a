rtl/lro_pkg.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/lro_clock_gate.sv
rtl/lro_sync_bit.sv
rtl/lro_sync_reset.sv
rtl/lro_ahb_regs.sv
tb/unit/tile_regs_tb.sv
