// Egress root split: write bursts onto the AXI master, elements to completion
module lro_axi_wr
  import lro_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // merged egress stream
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [1:0]        in_kind,
  input  logic [DATA_W-1:0] in_data,
  input  logic [KEEP_W-1:0] in_strb,
  input  logic              in_last,
  input  logic [2:0]        in_slice,

  // burst accounting with the completion unit
  input  logic              burst_hold,
  output logic              burst_valid,
  output logic [2:0]        burst_slice,

  // used elements
  output logic              elem_valid,
  input  logic              elem_ready,
  output logic [CPL_W-1:0]  elem_data,
  output logic [2:0]        elem_slice,

  // write address and data channels
  output logic [63:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic [3:0]        m_axi_awid,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [KEEP_W-1:0] m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready
);

  assign in_ready = 1'b0;
  assign burst_valid = 1'b0;
  assign burst_slice = '0;
  assign elem_valid = 1'b0;
  assign elem_data = '0;
  assign elem_slice = '0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = '0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awid = '0;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_wdata = '0;
  assign m_axi_wstrb = '0;
  assign m_axi_wlast = 1'b0;
  assign m_axi_wvalid = 1'b0;

endmodule
