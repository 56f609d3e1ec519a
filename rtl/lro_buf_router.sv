// Buffer request merge and response return
module lro_buf_router
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // slices' requests
  input  logic [NUM_SLICES-1:0]                breq_valid,
  output logic [NUM_SLICES-1:0]                breq_ready,
  input  logic [NUM_SLICES-1:0]                breq_op,
  input  logic [NUM_SLICES-1:0][15:0]          breq_vq,
  input  logic [NUM_SLICES-1:0][15:0]          breq_id,
  input  logic [NUM_SLICES-1:0][BUF_TAG_W-1:0] breq_tag,

  // responses to the slices, shared but for the valid
  output logic [NUM_SLICES-1:0]                brsp_valid,
  output logic [63:0]                          brsp_address,
  output logic [15:0]                          brsp_length,
  output logic [15:0]                          brsp_id,
  output logic                                 brsp_status,
  output logic [BUF_TAG_W-1:0]                 brsp_tag,

  // tile pins
  output logic                                 buf_req_op,
  output logic [15:0]                          buf_req_virtqueue,
  output logic [15:0]                          buf_req_id,
  output logic [TILE_TAG_W-1:0]                buf_req_tag,
  output logic                                 buf_req_valid,
  input  logic                                 buf_req_ready,
  input  logic [63:0]                          buf_rsp_address,
  input  logic [15:0]                          buf_rsp_length,
  input  logic [15:0]                          buf_rsp_id,
  input  logic                                 buf_rsp_status,
  input  logic [TILE_TAG_W-1:0]                buf_rsp_tag,
  input  logic                                 buf_rsp_valid,
  output logic                                 buf_rsp_ready
);

  assign breq_ready = '0;
  assign brsp_valid = '0;
  assign brsp_address = '0;
  assign brsp_length = '0;
  assign brsp_id = '0;
  assign brsp_status = 1'b0;
  assign brsp_tag = '0;
  assign buf_req_op = 1'b0;
  assign buf_req_virtqueue = '0;
  assign buf_req_id = '0;
  assign buf_req_tag = '0;
  assign buf_req_valid = 1'b0;
  assign buf_rsp_ready = 1'b0;

endmodule
