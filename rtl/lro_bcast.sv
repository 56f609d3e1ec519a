// Broadcast station: credits, settings and the bus to the slices
module lro_bcast
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // beats from the ingress
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [DATA_W-1:0]     beat_data,
  input  logic [KEEP_W-1:0]     beat_keep,
  input  logic [USER_W-1:0]     beat_user,
  input  logic                  beat_last,
  input  logic                  beat_first,
  input  logic [NUM_SLICES-1:0] beat_slice,

  // broadcast bus
  output logic [NUM_SLICES-1:0] bc_valid,
  output logic [DATA_W-1:0]     bc_data,
  output logic [KEEP_W-1:0]     bc_keep,
  output logic [USER_W-1:0]     bc_user,
  output logic                  bc_last,
  input  logic [NUM_SLICES-1:0] credit_beat,
  input  logic [NUM_SLICES-1:0] credit_hdr,

  // new settings from the register crossing
  input  logic                  set_valid,
  output logic                  set_take,
  input  logic                  set_enable,
  input  logic [16:0]           set_timeout,
  input  logic [15:0]           set_max_len,
  input  logic                  set_flush,
  output logic                  settings_loaded,

  // settings to the slices
  output logic                  cfg_enable,
  output logic [16:0]           cfg_timeout,
  output logic [15:0]           cfg_max_len,
  output logic                  cfg_flush
);

  assign beat_ready = 1'b0;
  assign bc_valid = '0;
  assign bc_data = '0;
  assign bc_keep = '0;
  assign bc_user = '0;
  assign bc_last = 1'b0;
  assign set_take = 1'b0;
  assign settings_loaded = 1'b0;
  assign cfg_enable = 1'b0;
  assign cfg_timeout = '0;
  assign cfg_max_len = '0;
  assign cfg_flush = 1'b0;

endmodule
