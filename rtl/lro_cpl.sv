// Used-element completion: each element waits for its slice's earlier B responses
module lro_cpl
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // elements from the egress root
  input  logic             elem_valid,
  output logic             elem_ready,
  input  logic [CPL_W-1:0] elem_data,
  input  logic [2:0]       elem_slice,

  // bursts passed to the write address channel
  input  logic             burst_valid,
  input  logic [2:0]       burst_slice,
  output logic             burst_hold,

  // write responses
  input  logic [3:0]       m_axi_bid,
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,

  // used elements
  output logic [CPL_W-1:0] cpl_data,
  output logic             cpl_valid,
  input  logic             cpl_ready,

  output logic             write_error_event
);

  assign elem_ready = 1'b0;
  assign burst_hold = 1'b1;
  assign m_axi_bready = 1'b0;
  assign cpl_data = '0;
  assign cpl_valid = 1'b0;
  assign write_error_event = 1'b0;

endmodule
