# Coalescing tile constraints (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "lro_tile.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
}
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# segment ingress
set_input_delay {*}$core -max 400 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# guest writes
set_input_delay {*}$core -max 350 [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_input_delay {*}$core -min 0 [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set write_outputs [get_ports {m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awid* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_output_delay {*}$core -max 350 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs

# used elements
set_input_delay {*}$core -max 500 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 500 [get_ports {cpl_data* cpl_valid}]
set_output_delay {*}$core -min 0 [get_ports {cpl_data* cpl_valid}]

# buffer requests and responses
set buffer_inputs [get_ports {buf_req_ready buf_rsp_address* buf_rsp_length* buf_rsp_id* buf_rsp_status buf_rsp_tag* buf_rsp_valid}]
set_input_delay {*}$core -max 500 $buffer_inputs
set_input_delay {*}$core -min 0 $buffer_inputs
set buffer_outputs [get_ports {buf_req_op buf_req_virtqueue* buf_req_id* buf_req_tag* buf_req_valid buf_rsp_ready}]
set_output_delay {*}$core -max 500 $buffer_outputs
set_output_delay {*}$core -min 0 $buffer_outputs

# register access
set_input_delay {*}$fabric -max 1100 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# scan: bit 19 is the fabric chain, the others shift on the core clock
set core_scan_in {scan_en}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 1100 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
# Both resets are asynchronous at the pins and reach the first stage of their
# own synchronizer, which one core period bounds.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# core_rst_n also gates the seven valids and readies of the core ports on
# their way out, so that they fall with the pin while the partners, which
# share the reset, are in reset too. The pin's edge bears no relation to the
# clock there: its rise changes nothing at the ports, because the
# synchronized reset still holds them low, and its fall only has to arrive
# before the partners leave reset. The testbench fails any cycle in which
# the pin is low and one of these ports is high.
set_false_path -from [get_ports core_rst_n] -to [get_ports {s_axis_tready m_axi_awvalid m_axi_wvalid m_axi_bready cpl_valid buf_req_valid buf_rsp_ready}]
# The synchronizer takes the reset at any time, and the partners of the gated
# ports share core_rst_n, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# clock crossings
# Settings words are held while their request passes a two-stage core
# synchronizer. The core reads a word no earlier than one core period after
# its request toggles, so one core period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The core clock is asynchronous to the fabric clock, so no hold check applies.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Statistics words and the settings acknowledge cross the other way under
# the same handshake. The fabric reads a word no earlier than one fabric
# period after its request toggles, so one fabric period bounds it.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The fabric clock is asynchronous to the core clock, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
