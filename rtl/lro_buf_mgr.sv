// Guest buffer table of the reassembly slice
module lro_buf_mgr
  import lro_pkg::*;
#(
  parameter int GEN_W = 2
) (
  input  logic                        core_clk,
  input  logic                        rst_n,

  // request from the context engine
  input  logic                        bm_req_valid,
  output logic                        bm_req_ready,
  output logic [BUF_TAG_W-1:0]        bm_req_entry,
  input  logic [CTX_W-1:0]            bm_req_ctx,
  input  logic [GEN_W-1:0]            bm_req_gen,
  input  logic [15:0]                 bm_req_vq,

  // arrival events
  output logic                        bm_arr_valid,
  input  logic                        bm_arr_ready,
  output logic [BUF_TAG_W-1:0]        bm_arr_entry,
  output logic [CTX_W-1:0]            bm_arr_ctx,
  output logic [GEN_W-1:0]            bm_arr_gen,
  output logic                        bm_arr_none,

  // entry read, same cycle
  input  logic [BUF_TAG_W-1:0]        bm_rd_entry,
  output logic [1:0]                  bm_rd_state,
  output logic [CTX_W-1:0]            bm_rd_ctx,
  output logic [GEN_W-1:0]            bm_rd_gen,
  output logic [63:0]                 bm_rd_address,
  output logic [15:0]                 bm_rd_length,
  output logic [15:0]                 bm_rd_id,

  // entry taken (free) or given back (release)
  input  logic                        bm_done_valid,
  input  logic [BUF_TAG_W-1:0]        bm_done_entry,
  input  logic                        bm_done_release,

  // release of a buffer held outside the table
  input  logic                        bm_rel_valid,
  output logic                        bm_rel_ready,
  input  logic [15:0]                 bm_rel_vq,
  input  logic [15:0]                 bm_rel_id,

  // slice buffer port
  output logic                        breq_valid,
  input  logic                        breq_ready,
  output logic                        breq_op,
  output logic [15:0]                 breq_vq,
  output logic [15:0]                 breq_id,
  output logic [BUF_TAG_W-1:0]        breq_tag,
  input  logic                        brsp_valid,
  input  logic [63:0]                 brsp_address,
  input  logic [15:0]                 brsp_length,
  input  logic [15:0]                 brsp_id,
  input  logic                        brsp_status,
  input  logic [BUF_TAG_W-1:0]        brsp_tag
);

  assign bm_req_ready = 1'b0;
  assign bm_req_entry = '0;
  assign bm_arr_valid = 1'b0;
  assign bm_arr_entry = '0;
  assign bm_arr_ctx = '0;
  assign bm_arr_gen = '0;
  assign bm_arr_none = 1'b0;
  assign bm_rd_state = '0;
  assign bm_rd_ctx = '0;
  assign bm_rd_gen = '0;
  assign bm_rd_address = '0;
  assign bm_rd_length = '0;
  assign bm_rd_id = '0;
  assign bm_rel_ready = 1'b0;
  assign breq_valid = 1'b0;
  assign breq_op = 1'b0;
  assign breq_vq = '0;
  assign breq_id = '0;
  assign breq_tag = '0;

endmodule
