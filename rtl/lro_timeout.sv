// Timeout and flush-all scanner of the context engine
module lro_timeout
  import lro_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [2:0]           slot_phase,

  // settings
  input  logic                 cfg_enable,
  input  logic [16:0]          cfg_timeout,
  input  logic                 cfg_flush,

  // scan read, issued by the update in the scan phase
  output logic [CTX_W-1:0]     scan_ctx,
  input  logic                 scan_data_valid,
  input  logic [7:0]           scan_open_time,
  input  logic                 scan_ctx_valid,
  input  logic                 scan_ctx_busy,

  // update closed or opened a context, so its flush mark is spent
  input  logic                 clear_valid,
  input  logic [CTX_W-1:0]     clear_ctx,

  // time in units of 512 cycles, stamped into a context when it opens
  output logic [7:0]           time_now,
  output logic [7:0]           timeout_units,

  // close request for the update's close lane
  output logic                 close_valid,
  output logic [CTX_W-1:0]     close_ctx,
  output logic                 close_flush
);

  assign scan_ctx = '0;
  assign time_now = '0;
  assign timeout_units = '0;
  assign close_valid = 1'b0;
  assign close_ctx = '0;
  assign close_flush = 1'b0;

endmodule
