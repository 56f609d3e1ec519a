// Reassembly slice: ports only, body to follow
module lro_slice
  import lro_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_SLICE-1:0] scan_in,
  output logic [SCAN_SLICE-1:0] scan_out,

  // broadcast bus
  input  logic                  bc_valid,
  input  logic [DATA_W-1:0]     bc_data,
  input  logic [KEEP_W-1:0]     bc_keep,
  input  logic [USER_W-1:0]     bc_user,
  input  logic                  bc_last,
  output logic                  credit_beat,
  output logic                  credit_hdr,

  // settings
  input  logic                  cfg_enable,
  input  logic [16:0]           cfg_timeout,
  input  logic [15:0]           cfg_max_len,
  input  logic                  cfg_flush,

  // egress stream
  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic [1:0]            eg_kind,
  output logic [DATA_W-1:0]     eg_data,
  output logic [KEEP_W-1:0]     eg_strb,
  output logic                  eg_last,

  // buffer requests and responses
  output logic                  breq_valid,
  input  logic                  breq_ready,
  output logic                  breq_op,
  output logic [15:0]           breq_vq,
  output logic [15:0]           breq_id,
  output logic [BUF_TAG_W-1:0]  breq_tag,
  input  logic                  brsp_valid,
  input  logic [63:0]           brsp_address,
  input  logic [15:0]           brsp_length,
  input  logic [15:0]           brsp_id,
  input  logic                  brsp_status,
  input  logic [BUF_TAG_W-1:0]  brsp_tag,

  // statistics
  output logic [STAT_W-1:0]     stat_event
);

endmodule
