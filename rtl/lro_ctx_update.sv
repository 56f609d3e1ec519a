// Context update engine of the reassembly slice.
// Segments are taken in arrival order, one per 8-cycle slot, once their checksum
// verdict is known. Each slot reads the key, state and range words of the segment's
// context, decides merge, hold, close, open or deliver-alone in one registered step,
// writes the words back before the next slot reads them, and queues the resulting
// guest writes, patches and used elements for the egress.
module lro_ctx_update
  import lro_pkg::*;
#(
  parameter int GEN_W = 2
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic [2:0]                  slot_phase,

  // settings
  input  logic                        cfg_enable,
  input  logic [16:0]                 cfg_timeout,
  input  logic [15:0]                 cfg_max_len,
  input  logic                        cfg_flush,

  // lookup done, once per keyed frame, before its header entry is presented
  input  logic                        lk_valid,
  input  logic [CTX_W-1:0]            lk_ctx,

  // header queue head
  input  logic                        hq_valid,
  output logic                        hq_pop,
  input  logic [RING_W-1:0]           hq_ptr,
  input  logic [6:0]                  hq_nbeats,
  input  logic [11:0]                 hq_frame_len,
  input  logic                        hq_keyed,
  input  logic                        hq_enable,
  input  logic                        hq_abort,
  input  logic [CTX_W-1:0]            hq_ctx,
  input  logic                        hq_hit,
  input  logic [GEN_W-1:0]            hq_gen,
  input  logic                        hq_csum_ok,
  input  logic [111:0]                hq_key,
  input  logic [31:0]                 hq_seq,
  input  logic [31:0]                 hq_ack,
  input  logic [15:0]                 hq_window,
  input  logic [7:0]                  hq_flags,
  input  logic [1:0]                  hq_ecn,
  input  logic [15:0]                 hq_ip_len,
  input  logic [15:0]                 hq_ip_csum,
  input  logic [3:0]                  hq_doff,
  input  logic [31:0]                 hq_tsval,
  input  logic [31:0]                 hq_tsecr,
  input  logic                        hq_ts_ok,
  input  logic [2:0]                  hq_l3_code,

  // key RAM, odd phases
  output logic                        key_read_enable,
  output logic                        key_write_enable,
  output logic [CTX_W-1:0]            key_address,
  output logic [255:0]                key_write_data,
  input  logic [255:0]                key_read_data,

  // state RAM
  output logic                        state_enable,
  output logic                        state_write_enable,
  output logic [CTX_W-1:0]            state_address,
  output logic [255:0]                state_write_data,
  input  logic [255:0]                state_read_data,

  // range RAMs, both macros on one address
  output logic                        range_read_enable,
  output logic [CTX_W-1:0]            range_read_address,
  input  logic [127:0]                range_read_data,
  output logic                        range_write_enable,
  output logic [CTX_W-1:0]            range_write_address,
  output logic [127:0]                range_write_data,
  output logic [127:0]                range_write_mask,

  // context flops seen by lookup
  output logic [CONTEXTS-1:0]         ctx_valid,
  output logic [CONTEXTS*GEN_W-1:0]   ctx_generation,

  // egress commands
  output logic                        cmd_valid,
  input  logic                        cmd_ready,
  output logic [1:0]                  cmd_kind,
  output logic [CPL_W-1:0]            cmd_data,

  // buffer table: request
  output logic                        bm_req_valid,
  input  logic                        bm_req_ready,
  input  logic [BUF_TAG_W-1:0]        bm_req_entry,
  output logic [CTX_W-1:0]            bm_req_ctx,
  output logic [GEN_W-1:0]            bm_req_gen,
  output logic [15:0]                 bm_req_vq,

  // buffer table: arrival
  input  logic                        bm_arr_valid,
  output logic                        bm_arr_ready,
  input  logic [BUF_TAG_W-1:0]        bm_arr_entry,
  input  logic [CTX_W-1:0]            bm_arr_ctx,
  input  logic [GEN_W-1:0]            bm_arr_gen,
  input  logic                        bm_arr_none,

  // buffer table: entry read, same cycle
  output logic [BUF_TAG_W-1:0]        bm_rd_entry,
  input  logic [1:0]                  bm_rd_state,
  input  logic [CTX_W-1:0]            bm_rd_ctx,
  input  logic [GEN_W-1:0]            bm_rd_gen,
  input  logic [63:0]                 bm_rd_address,
  input  logic [15:0]                 bm_rd_length,
  input  logic [15:0]                 bm_rd_id,

  // buffer table: entry taken (free) or given back (release)
  output logic                        bm_done_valid,
  output logic [BUF_TAG_W-1:0]        bm_done_entry,
  output logic                        bm_done_release,

  // statistics pulses
  output logic [STAT_W-1:0]           stat_event
);

  // Command word on cmd_kind / cmd_data
  //   WRITE   (0): [63:0] guest byte address, [75:64] length, [86:76] first frame byte,
  //                [95:87] ring index of beat 0, [102:96] beats to free after the write
  //   DROP    (1): [95:87] ring index of beat 0, [102:96] beats to free
  //   PATCH   (2): [63:0] guest address of the IPv4 header, [79:64] total length,
  //                [95:80] header checksum
  //   ELEMENT (3): [191:0] used element
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_DROP = 2'd1;
  localparam logic [1:0] CMD_PATCH = 2'd2;
  localparam logic [1:0] CMD_ELEMENT = 2'd3;

  assign hq_pop = 1'b0;
  assign key_read_enable = 1'b0;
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
  assign ctx_valid = '0;
  assign ctx_generation = '0;
  assign cmd_valid = 1'b0;
  assign cmd_kind = CMD_WRITE;
  assign cmd_data = '0;
  assign bm_req_valid = 1'b0;
  assign bm_req_ctx = '0;
  assign bm_req_gen = '0;
  assign bm_req_vq = '0;
  assign bm_arr_ready = 1'b1;
  assign bm_rd_entry = '0;
  assign bm_done_valid = 1'b0;
  assign bm_done_entry = '0;
  assign bm_done_release = 1'b0;
  assign stat_event = '0;

endmodule
