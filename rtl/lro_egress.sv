// Egress of the reassembly slice: staged payload to aligned guest write bursts
module lro_egress
  import lro_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // commands from the context engine, in order
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [1:0]                  cmd_kind,
  input  logic [CPL_W-1:0]            cmd_data,

  // staging reads, per bank, data two cycles after the grant
  output logic [1:0]                  stage_request,
  output logic [1:0][RING_W-2:0]      stage_row,
  input  logic [1:0]                  stage_grant,
  input  logic [1:0][DATA_W-1:0]      stage_data,

  // one staging beat freed, in ring order
  output logic                        free,

  // egress stream
  output logic                        eg_valid,
  input  logic                        eg_ready,
  output logic [1:0]                  eg_kind,
  output logic [DATA_W-1:0]           eg_data,
  output logic [KEEP_W-1:0]           eg_strb,
  output logic                        eg_last
);

  assign cmd_ready = 1'b0;
  assign stage_request = '0;
  assign stage_row = '0;
  assign free = 1'b0;
  assign eg_valid = 1'b0;
  assign eg_kind = EG_ADDR;
  assign eg_data = '0;
  assign eg_strb = '0;
  assign eg_last = 1'b0;

endmodule
