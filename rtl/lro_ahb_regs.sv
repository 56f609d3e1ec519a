// Registers on AHB-Lite with the settings and statistics crossings
module lro_ahb_regs
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                              fabric_clk,
  input  logic                              fabric_rst_n,
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hresp,

  // settings in the core domain
  output logic                              set_valid,
  input  logic                              set_take,
  output logic                              set_enable,
  output logic [16:0]                       set_timeout,
  output logic [15:0]                       set_max_len,
  output logic                              set_flush,

  // statistics events in the core domain
  input  logic [NUM_SLICES-1:0][STAT_W-1:0] slice_event,
  input  logic                              frame_event,
  input  logic                              oversize_event,
  input  logic                              write_error_event
);

  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;
  assign set_valid = 1'b0;
  assign set_enable = 1'b0;
  assign set_timeout = '0;
  assign set_max_len = '0;
  assign set_flush = 1'b0;

endmodule
