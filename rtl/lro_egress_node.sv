// Egress merge point: local and upstream streams onto one registered output
module lro_egress_node
  import lro_pkg::*;
#(
  parameter int LOCAL_WEIGHT = 1,
  parameter int UP_WEIGHT = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // local stream
  input  logic              local_valid,
  output logic              local_ready,
  input  logic [1:0]        local_kind,
  input  logic [DATA_W-1:0] local_data,
  input  logic [KEEP_W-1:0] local_strb,
  input  logic              local_last,
  input  logic [2:0]        local_slice,

  // upstream node
  input  logic              up_valid,
  output logic              up_ready,
  input  logic [1:0]        up_kind,
  input  logic [DATA_W-1:0] up_data,
  input  logic [KEEP_W-1:0] up_strb,
  input  logic              up_last,
  input  logic [2:0]        up_slice,

  // towards the root
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_kind,
  output logic [DATA_W-1:0] out_data,
  output logic [KEEP_W-1:0] out_strb,
  output logic              out_last,
  output logic [2:0]        out_slice
);

  assign local_ready = 1'b0;
  assign up_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_kind = '0;
  assign out_data = '0;
  assign out_strb = '0;
  assign out_last = 1'b0;
  assign out_slice = '0;

endmodule
