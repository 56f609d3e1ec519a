// Reassembly slice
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

  // key and state words
  logic         key_enable;
  logic         key_write_enable;
  logic [5:0]   key_address;
  logic [255:0] key_write_data;
  logic [255:0] key_read_data;
  logic         state_enable;
  logic         state_write_enable;
  logic [5:0]   state_address;
  logic [255:0] state_write_data;
  logic [255:0] state_read_data;

  // out-of-order ranges
  logic         range_read_enable;
  logic [5:0]   range_read_address;
  logic [127:0] range_read_data;
  logic         range_write_enable;
  logic [5:0]   range_write_address;
  logic [127:0] range_write_data;
  logic [127:0] range_write_mask;

  // payload staging banks
  logic [1:0]   payload_enable;
  logic [1:0]   payload_write_enable;
  logic [7:0]   payload_address [2];
  logic [255:0] payload_write_data [2];
  logic [255:0] payload_read_data [2];

  assign key_enable = 1'b0;
  assign key_write_enable = 1'b0;
  assign key_address = '0;
  assign key_write_data = '0;
  assign state_enable = 1'b0;
  assign state_write_enable = 1'b0;
  assign state_address = '0;
  assign state_write_data = '0;
  assign range_read_enable = 1'b0;
  assign range_read_address = '0;
  assign range_write_enable = 1'b0;
  assign range_write_address = '0;
  assign range_write_data = '0;
  assign range_write_mask = '0;
  assign payload_enable = '0;
  assign payload_write_enable = '0;
  assign payload_address[0] = '0;
  assign payload_address[1] = '0;
  assign payload_write_data[0] = '0;
  assign payload_write_data[1] = '0;

  // memories
  lro_sram_64x256 u_key_ram (
    .clk          (core_clk),
    .enable       (key_enable),
    .write_enable (key_write_enable),
    .address      (key_address),
    .write_data   (key_write_data),
    .read_data    (key_read_data)
  );

  lro_sram_64x256 u_state_ram (
    .clk          (core_clk),
    .enable       (state_enable),
    .write_enable (state_write_enable),
    .address      (state_address),
    .write_data   (state_write_data),
    .read_data    (state_read_data)
  );

  lro_rf_64x64 u_range_ram_0 (
    .clk           (core_clk),
    .read_enable   (range_read_enable),
    .read_address  (range_read_address),
    .read_data     (range_read_data[63:0]),
    .write_enable  (range_write_enable),
    .write_address (range_write_address),
    .write_data    (range_write_data[63:0]),
    .write_mask    (range_write_mask[63:0])
  );

  lro_rf_64x64 u_range_ram_1 (
    .clk           (core_clk),
    .read_enable   (range_read_enable),
    .read_address  (range_read_address),
    .read_data     (range_read_data[127:64]),
    .write_enable  (range_write_enable),
    .write_address (range_write_address),
    .write_data    (range_write_data[127:64]),
    .write_mask    (range_write_mask[127:64])
  );

  lro_sram_256x128 u_payload_ram_0 (
    .clk          (core_clk),
    .enable       (payload_enable[0]),
    .write_enable (payload_write_enable[0]),
    .address      (payload_address[0]),
    .write_data   (payload_write_data[0][127:0]),
    .read_data    (payload_read_data[0][127:0])
  );

  lro_sram_256x128 u_payload_ram_1 (
    .clk          (core_clk),
    .enable       (payload_enable[0]),
    .write_enable (payload_write_enable[0]),
    .address      (payload_address[0]),
    .write_data   (payload_write_data[0][255:128]),
    .read_data    (payload_read_data[0][255:128])
  );

  lro_sram_256x128 u_payload_ram_2 (
    .clk          (core_clk),
    .enable       (payload_enable[1]),
    .write_enable (payload_write_enable[1]),
    .address      (payload_address[1]),
    .write_data   (payload_write_data[1][127:0]),
    .read_data    (payload_read_data[1][127:0])
  );

  lro_sram_256x128 u_payload_ram_3 (
    .clk          (core_clk),
    .enable       (payload_enable[1]),
    .write_enable (payload_write_enable[1]),
    .address      (payload_address[1]),
    .write_data   (payload_write_data[1][255:128]),
    .read_data    (payload_read_data[1][255:128])
  );

  // outputs held low until the units are connected
  assign scan_out = '0;
  assign credit_beat = 1'b0;
  assign credit_hdr = 1'b0;
  assign eg_valid = 1'b0;
  assign eg_kind = '0;
  assign eg_data = '0;
  assign eg_strb = '0;
  assign eg_last = 1'b0;
  assign breq_valid = 1'b0;
  assign breq_op = 1'b0;
  assign breq_vq = '0;
  assign breq_id = '0;
  assign breq_tag = '0;
  assign stat_event = '0;

endmodule
