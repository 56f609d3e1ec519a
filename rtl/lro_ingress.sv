// Segment ingress: pin registers, flow key and hash
module lro_ingress
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // segment ingress pins
  input  logic [DATA_W-1:0]     s_axis_tdata,
  input  logic [KEEP_W-1:0]     s_axis_tkeep,
  input  logic [USER_W-1:0]     s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  input  logic                  settings_loaded,

  // beats to the station, slice as one-hot
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [DATA_W-1:0]     beat_data,
  output logic [KEEP_W-1:0]     beat_keep,
  output logic [USER_W-1:0]     beat_user,
  output logic                  beat_last,
  output logic                  beat_first,
  output logic [NUM_SLICES-1:0] beat_slice,

  // statistics
  output logic                  frame_event,
  output logic                  oversize_event
);

  assign s_axis_tready = 1'b0;
  assign beat_valid = 1'b0;
  assign beat_data = '0;
  assign beat_keep = '0;
  assign beat_user = '0;
  assign beat_last = 1'b0;
  assign beat_first = 1'b0;
  assign beat_slice = '0;
  assign frame_event = 1'b0;
  assign oversize_event = 1'b0;

endmodule
