# Reassembly slice constraints (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "lro_slice.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory views are characterized at the typical corner only, so their
# arcs carry 10% instead of 5% to cover the missing corners.
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# test mode
if {$mode eq "shift"} {
  # Shift mode holds the scan enable asserted for the whole test
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode never shifts, so the scan enable is held low
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# broadcast bus, settings, reset and scan from the station
set station_inputs [get_ports {bc_* cfg_* core_rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 595 $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs

# The broadcast bus and the settings leave station registers that the top
# clocks with the slice's pin registers, which lie about 30 ps after the mean
# arrival at the fast corner. With a clock-to-output and the spine's wire on
# top, they never change sooner than 30 ps after the mean arrival, and a
# budget of 0 padded some of them with ten hold cells at the slow corner.
set_input_delay {*}$outside -min 30 [get_ports {bc_* cfg_*}]

# credits and scan back to the station
set station_outputs [get_ports {credit_* scan_out*}]
set_output_delay {*}$outside -max 510 $station_outputs
set_output_delay {*}$outside -min 0 $station_outputs

# egress stream to the slice's own node
set_input_delay {*}$outside -max 176 [get_ports eg_ready]
set_input_delay {*}$outside -min 0 [get_ports eg_ready]
set egress_outputs [get_ports {eg_valid eg_kind* eg_data* eg_strb* eg_last eg_address* eg_length*}]
set_output_delay {*}$outside -max 90 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# buffer router and statistics at the corner
set corner_inputs [get_ports {breq_ready brsp_*}]
set_input_delay {*}$outside -max 406 $corner_inputs
set_input_delay {*}$outside -min 0 $corner_inputs
set corner_outputs [get_ports {breq_valid breq_op breq_vq* breq_id* breq_tag* stat_event*}]
set_output_delay {*}$outside -max 320 $corner_outputs
set_output_delay {*}$outside -min 0 $corner_outputs
