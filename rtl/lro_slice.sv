// Reassembly slice, placed eight times in the tile.
// Every output leaves from a register, and every input is registered at the pins but
// the egress and buffer request readies, which come from registers of the top and only
// steer two-entry output buffers. The input stage, the early lookup and the checksum
// fill the header queue, and the context update takes one segment from it per slot.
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
  output logic [EG_ADDRESS_W-1:0] eg_address,
  output logic [EG_LENGTH_W-1:0] eg_length,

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

  localparam int GEN_W = 2;

  // core reset, registered at the pin
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // 8-cycle slot
  logic [2:0] slot_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 3'd1;
    end
  end

  // A copy of the phase parity steers the key RAM port and the lookup, because the
  // phase itself fans out across the whole update.
  logic odd_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      odd_phase <= 1'b0;
    end else begin
      odd_phase <= !odd_phase;
    end
  end

  // settings at the pins
  logic        enable_q;
  logic [16:0] timeout_q;
  logic [15:0] max_len_q;
  logic        flush_q;

  always_ff @(posedge core_clk) begin
    enable_q <= cfg_enable;
    timeout_q <= cfg_timeout;
    max_len_q <= cfg_max_len;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= cfg_flush;
    end
  end

  // buffer responses at the pins
  logic                 rsp_valid;
  logic [63:0]          rsp_address;
  logic [15:0]          rsp_length;
  logic [15:0]          rsp_id;
  logic                 rsp_status;
  logic [BUF_TAG_W-1:0] rsp_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= brsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_address <= brsp_address;
    rsp_length <= brsp_length;
    rsp_id <= brsp_id;
    rsp_status <= brsp_status;
    rsp_tag <= brsp_tag;
  end

  // memory ports
  logic         key_enable;
  logic         key_write_enable;
  logic [5:0]   key_address;
  logic [255:0] key_read_data;
  logic         state_enable;
  logic         state_write_enable;
  logic [5:0]   state_address;
  logic [255:0] state_write_data;
  logic [255:0] state_read_data;
  logic         range_read_enable;
  logic [5:0]   range_read_address;
  logic [127:0] range_read_data;
  logic         range_write_enable;
  logic [5:0]   range_write_address;
  logic [127:0] range_write_data;
  logic [127:0] range_write_mask;
  logic [1:0]              payload_enable;
  logic [1:0]              payload_write_enable;
  logic [1:0][RING_W-2:0]  payload_address;
  logic [DATA_W-1:0]       payload_write_data;
  logic [1:0][DATA_W-1:0]  payload_read_data;

  // registered beat
  logic              beat_valid;
  logic              beat_first;
  logic              beat_last;
  logic [5:0]        beat_index;
  logic [2:0]        beat_entry;
  logic [DATA_W-1:0] beat_data;
  logic [USER_W-1:0] beat_user;

  // lookup and checksum results
  logic              lookup_done;
  logic [2:0]        lookup_entry;
  logic [CTX_W-1:0]  lookup_ctx;
  logic              lookup_hit;
  logic [GEN_W-1:0]  lookup_gen;
  logic              csum_done;
  logic [2:0]        csum_entry;
  logic              csum_ok;

  // header queue head
  logic              hq_valid;
  logic              hq_pop;
  logic [RING_W-1:0] hq_ptr;
  logic [6:0]        hq_nbeats;
  logic [11:0]       hq_frame_len;
  logic              hq_keyed;
  logic              hq_enable;
  logic              hq_abort;
  logic [CTX_W-1:0]  hq_ctx;
  logic              hq_hit;
  logic [GEN_W-1:0]  hq_gen;
  logic              hq_csum_ok;
  logic [111:0]      hq_key;
  logic [31:0]       hq_seq;
  logic [31:0]       hq_ack;
  logic [15:0]       hq_window;
  logic [7:0]        hq_flags;
  logic [1:0]        hq_ecn;
  logic [15:0]       hq_ip_len;
  logic [15:0]       hq_ip_csum;
  logic [3:0]        hq_doff;
  logic [31:0]       hq_tsval;
  logic [31:0]       hq_tsecr;
  logic              hq_ts_ok;
  logic [2:0]        hq_l3_code;

  // staging reads
  logic [1:0]             stage_request;
  logic [1:0][RING_W-2:0] stage_row;
  logic [1:0]             stage_grant;
  logic [1:0][DATA_W-1:0] stage_data;
  logic                   stage_free;

  // input, staging and header queue
  lro_slice_in #(
    .GEN_W (GEN_W)
  ) u_in (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bc_valid             (bc_valid),
    .bc_data              (bc_data),
    .bc_keep              (bc_keep),
    .bc_user              (bc_user),
    .bc_last              (bc_last),
    .credit_beat          (credit_beat),
    .credit_hdr           (credit_hdr),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_index           (beat_index),
    .beat_entry           (beat_entry),
    .beat_data            (beat_data),
    .beat_user            (beat_user),
    .lk_done              (lookup_done),
    .lk_entry             (lookup_entry),
    .lk_hit               (lookup_hit),
    .lk_gen               (lookup_gen),
    .cs_done              (csum_done),
    .cs_entry             (csum_entry),
    .cs_ok                (csum_ok),
    .hq_valid             (hq_valid),
    .hq_pop               (hq_pop),
    .hq_ptr               (hq_ptr),
    .hq_nbeats            (hq_nbeats),
    .hq_frame_len         (hq_frame_len),
    .hq_keyed             (hq_keyed),
    .hq_enable            (hq_enable),
    .hq_abort             (hq_abort),
    .hq_ctx               (hq_ctx),
    .hq_hit               (hq_hit),
    .hq_gen               (hq_gen),
    .hq_csum_ok           (hq_csum_ok),
    .hq_key               (hq_key),
    .hq_seq               (hq_seq),
    .hq_ack               (hq_ack),
    .hq_window            (hq_window),
    .hq_flags             (hq_flags),
    .hq_ecn               (hq_ecn),
    .hq_ip_len            (hq_ip_len),
    .hq_ip_csum           (hq_ip_csum),
    .hq_doff              (hq_doff),
    .hq_tsval             (hq_tsval),
    .hq_tsecr             (hq_tsecr),
    .hq_ts_ok             (hq_ts_ok),
    .hq_l3_code           (hq_l3_code),
    .stage_request        (stage_request),
    .stage_row            (stage_row),
    .stage_grant          (stage_grant),
    .stage_data           (stage_data),
    .free                 (stage_free),
    .payload_enable       (payload_enable),
    .payload_write_enable (payload_write_enable),
    .payload_address      (payload_address),
    .payload_write_data   (payload_write_data),
    .payload_read_data    (payload_read_data)
  );

  // early lookup on even phases
  logic [CONTEXTS-1:0]       ctx_valid;
  logic [CONTEXTS*GEN_W-1:0] ctx_generation;
  logic                      lookup_read_enable;
  logic [CTX_W-1:0]          lookup_address;

  lro_lookup #(
    .GEN_W (GEN_W)
  ) u_lookup (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .odd_phase       (odd_phase),
    .request         (beat_valid && beat_first && beat_user[B0_KEYED]),
    .request_ctx     (beat_user[B0_CTX_LSB +: CTX_W]),
    .request_key     (beat_user[111:0]),
    .request_entry   (beat_entry),
    .key_read_enable (lookup_read_enable),
    .key_address     (lookup_address),
    .key_read_data   (key_read_data),
    .ctx_valid       (ctx_valid),
    .ctx_generation  (ctx_generation),
    .done            (lookup_done),
    .done_entry      (lookup_entry),
    .done_ctx        (lookup_ctx),
    .hit             (lookup_hit),
    .generation      (lookup_gen)
  );

  // checksum
  lro_csum u_csum (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_index (beat_index),
    .beat_entry (beat_entry),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .done       (csum_done),
    .done_entry (csum_entry),
    .ok         (csum_ok)
  );

  // context update
  logic                 update_key_read_enable;
  logic                 update_key_write_enable;
  logic [CTX_W-1:0]     update_key_address;
  logic [255:0]         update_key_write_data;
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [1:0]           cmd_kind;
  logic [CPL_W-1:0]     cmd_data;
  logic                 bm_req_valid;
  logic                 bm_req_ahead;
  logic                 bm_req_ready;
  logic [BUF_TAG_W-1:0] bm_req_entry;
  logic [CTX_W-1:0]     bm_req_ctx;
  logic [GEN_W-1:0]     bm_req_gen;
  logic [15:0]          bm_req_vq;
  logic                 bm_arr_valid;
  logic                 bm_arr_ready;
  logic [BUF_TAG_W-1:0] bm_arr_entry;
  logic [CTX_W-1:0]     bm_arr_ctx;
  logic [GEN_W-1:0]     bm_arr_gen;
  logic                 bm_arr_none;
  logic [BUF_TAG_W-1:0] bm_rd_entry;
  logic [1:0]           bm_rd_state;
  logic [CTX_W-1:0]     bm_rd_ctx;
  logic [GEN_W-1:0]     bm_rd_gen;
  logic [63:0]          bm_rd_address;
  logic [15:0]          bm_rd_length;
  logic [15:0]          bm_rd_id;
  logic                 bm_done_valid;
  logic [BUF_TAG_W-1:0] bm_done_entry;
  logic                 bm_done_release;
  logic [STAT_W-1:0]    update_event;

  lro_ctx_update #(
    .GEN_W (GEN_W)
  ) u_update (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_phase         (slot_phase),
    .cfg_enable         (enable_q),
    .cfg_timeout        (timeout_q),
    .cfg_max_len        (max_len_q),
    .cfg_flush          (flush_q),
    .lk_valid           (lookup_done),
    .lk_ctx             (lookup_ctx),
    .hq_valid           (hq_valid),
    .hq_pop             (hq_pop),
    .hq_ptr             (hq_ptr),
    .hq_nbeats          (hq_nbeats),
    .hq_frame_len       (hq_frame_len),
    .hq_keyed           (hq_keyed),
    .hq_enable          (hq_enable),
    .hq_abort           (hq_abort),
    .hq_ctx             (hq_ctx),
    .hq_hit             (hq_hit),
    .hq_gen             (hq_gen),
    .hq_csum_ok         (hq_csum_ok),
    .hq_key             (hq_key),
    .hq_seq             (hq_seq),
    .hq_ack             (hq_ack),
    .hq_window          (hq_window),
    .hq_flags           (hq_flags),
    .hq_ecn             (hq_ecn),
    .hq_ip_len          (hq_ip_len),
    .hq_ip_csum         (hq_ip_csum),
    .hq_doff            (hq_doff),
    .hq_tsval           (hq_tsval),
    .hq_tsecr           (hq_tsecr),
    .hq_ts_ok           (hq_ts_ok),
    .hq_l3_code         (hq_l3_code),
    .key_read_enable    (update_key_read_enable),
    .key_write_enable   (update_key_write_enable),
    .key_address        (update_key_address),
    .key_write_data     (update_key_write_data),
    .key_read_data      (key_read_data),
    .state_enable       (state_enable),
    .state_write_enable (state_write_enable),
    .state_address      (state_address),
    .state_write_data   (state_write_data),
    .state_read_data    (state_read_data),
    .range_read_enable  (range_read_enable),
    .range_read_address (range_read_address),
    .range_read_data    (range_read_data),
    .range_write_enable (range_write_enable),
    .range_write_address(range_write_address),
    .range_write_data   (range_write_data),
    .range_write_mask   (range_write_mask),
    .ctx_valid          (ctx_valid),
    .ctx_generation     (ctx_generation),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_kind           (cmd_kind),
    .cmd_data           (cmd_data),
    .bm_req_valid       (bm_req_valid),
    .bm_req_ahead       (bm_req_ahead),
    .bm_req_ready       (bm_req_ready),
    .bm_req_entry       (bm_req_entry),
    .bm_req_ctx         (bm_req_ctx),
    .bm_req_gen         (bm_req_gen),
    .bm_req_vq          (bm_req_vq),
    .bm_arr_valid       (bm_arr_valid),
    .bm_arr_ready       (bm_arr_ready),
    .bm_arr_entry       (bm_arr_entry),
    .bm_arr_ctx         (bm_arr_ctx),
    .bm_arr_gen         (bm_arr_gen),
    .bm_arr_none        (bm_arr_none),
    .bm_rd_entry        (bm_rd_entry),
    .bm_rd_state        (bm_rd_state),
    .bm_rd_ctx          (bm_rd_ctx),
    .bm_rd_gen          (bm_rd_gen),
    .bm_rd_address      (bm_rd_address),
    .bm_rd_length       (bm_rd_length),
    .bm_rd_id           (bm_rd_id),
    .bm_done_valid      (bm_done_valid),
    .bm_done_entry      (bm_done_entry),
    .bm_done_release    (bm_done_release),
    .stat_event         (update_event)
  );

  // buffer table
  logic                 request_valid;
  logic                 request_ready;
  logic                 request_op;
  logic [15:0]          request_vq;
  logic [15:0]          request_id;
  logic [BUF_TAG_W-1:0] request_tag;
  logic                 release_ready;
  logic                 buffer_release_valid;
  logic                 buffer_release_ready;
  logic [15:0]          buffer_release_vq;
  logic [15:0]          buffer_release_id;

  lro_buf_mgr #(
    .GEN_W (GEN_W)
  ) u_buf_mgr (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bm_req_valid    (bm_req_valid),
    .bm_req_ahead    (bm_req_ahead),
    .bm_req_ready    (bm_req_ready),
    .bm_req_entry    (bm_req_entry),
    .bm_req_ctx      (bm_req_ctx),
    .bm_req_gen      (bm_req_gen),
    .bm_req_vq       (bm_req_vq),
    .bm_arr_valid    (bm_arr_valid),
    .bm_arr_ready    (bm_arr_ready),
    .bm_arr_entry    (bm_arr_entry),
    .bm_arr_ctx      (bm_arr_ctx),
    .bm_arr_gen      (bm_arr_gen),
    .bm_arr_none     (bm_arr_none),
    .bm_rd_entry     (bm_rd_entry),
    .bm_rd_state     (bm_rd_state),
    .bm_rd_ctx       (bm_rd_ctx),
    .bm_rd_gen       (bm_rd_gen),
    .bm_rd_address   (bm_rd_address),
    .bm_rd_length    (bm_rd_length),
    .bm_rd_id        (bm_rd_id),
    .bm_done_valid   (bm_done_valid),
    .bm_done_entry   (bm_done_entry),
    .bm_done_release (bm_done_release),
    .bm_rel_valid    (1'b0),
    .bm_rel_ready    (release_ready),
    .bm_rel_vq       ('0),
    .bm_rel_id       ('0),
    .rel_out_valid   (buffer_release_valid),
    .rel_out_ready   (buffer_release_ready),
    .rel_out_vq      (buffer_release_vq),
    .rel_out_id      (buffer_release_id),
    .breq_valid      (request_valid),
    .breq_ready      (request_ready),
    .breq_op         (request_op),
    .breq_vq         (request_vq),
    .breq_id         (request_id),
    .breq_tag        (request_tag),
    .brsp_valid      (rsp_valid),
    .brsp_address    (rsp_address),
    .brsp_length     (rsp_length),
    .brsp_id         (rsp_id),
    .brsp_status     (rsp_status),
    .brsp_tag        (rsp_tag)
  );

  // egress
  logic              unit_eg_valid;
  logic              unit_eg_ready;
  logic [1:0]        unit_eg_kind;
  logic [DATA_W-1:0] unit_eg_data;
  logic [KEEP_W-1:0] unit_eg_strb;
  logic              unit_eg_last;
  logic [EG_ADDRESS_W-1:0] unit_eg_address;
  logic [EG_LENGTH_W-1:0] unit_eg_length;

  lro_egress u_egress (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_kind      (cmd_kind),
    .cmd_data      (cmd_data),
    .rel_valid     (buffer_release_valid),
    .rel_ready     (buffer_release_ready),
    .rel_vq        (buffer_release_vq),
    .rel_id        (buffer_release_id),
    .stage_request (stage_request),
    .stage_row     (stage_row),
    .stage_grant   (stage_grant),
    .stage_data    (stage_data),
    .free          (stage_free),
    .eg_valid      (unit_eg_valid),
    .eg_ready      (unit_eg_ready),
    .eg_kind       (unit_eg_kind),
    .eg_data       (unit_eg_data),
    .eg_strb       (unit_eg_strb),
    .eg_last       (unit_eg_last),
    .eg_address    (unit_eg_address),
    .eg_length     (unit_eg_length)
  );

  // key RAM: lookup reads on even phases, the update reads and writes on odd ones
  assign key_enable = odd_phase ? update_key_read_enable || update_key_write_enable : lookup_read_enable;
  assign key_write_enable = odd_phase && update_key_write_enable;
  assign key_address = odd_phase ? update_key_address : lookup_address;

  // memories
  lro_sram_64x256 u_key_ram (
    .clk          (core_clk),
    .enable       (key_enable),
    .write_enable (key_write_enable),
    .address      (key_address),
    .write_data   (update_key_write_data),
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
    .write_data   (payload_write_data[127:0]),
    .read_data    (payload_read_data[0][127:0])
  );

  lro_sram_256x128 u_payload_ram_1 (
    .clk          (core_clk),
    .enable       (payload_enable[0]),
    .write_enable (payload_write_enable[0]),
    .address      (payload_address[0]),
    .write_data   (payload_write_data[255:128]),
    .read_data    (payload_read_data[0][255:128])
  );

  lro_sram_256x128 u_payload_ram_2 (
    .clk          (core_clk),
    .enable       (payload_enable[1]),
    .write_enable (payload_write_enable[1]),
    .address      (payload_address[1]),
    .write_data   (payload_write_data[127:0]),
    .read_data    (payload_read_data[1][127:0])
  );

  lro_sram_256x128 u_payload_ram_3 (
    .clk          (core_clk),
    .enable       (payload_enable[1]),
    .write_enable (payload_write_enable[1]),
    .address      (payload_address[1]),
    .write_data   (payload_write_data[255:128]),
    .read_data    (payload_read_data[1][255:128])
  );

  // Egress output stage. The node's ready comes straight from its own register, so
  // it only steers this two-entry buffer and the egress sees a registered ready.
  localparam int EG_W = 2 + DATA_W + KEEP_W + 1 + EG_ADDRESS_W + EG_LENGTH_W;

  logic            eg_out_valid;
  logic            eg_skid_valid;
  logic [EG_W-1:0] eg_unit_item;
  logic [EG_W-1:0] eg_out_item;
  logic [EG_W-1:0] eg_skid_item;

  assign eg_unit_item = {unit_eg_kind, unit_eg_data, unit_eg_strb, unit_eg_last, unit_eg_address, unit_eg_length};
  assign unit_eg_ready = !eg_skid_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eg_out_valid <= 1'b0;
      eg_skid_valid <= 1'b0;
    end else if (!eg_out_valid || eg_ready) begin
      eg_out_valid <= eg_skid_valid || unit_eg_valid;
      eg_skid_valid <= 1'b0;
    end else if (unit_eg_valid) begin
      eg_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!eg_out_valid || eg_ready) begin
      eg_out_item <= eg_skid_valid ? eg_skid_item : eg_unit_item;
    end
    if (!eg_skid_valid) begin
      eg_skid_item <= eg_unit_item;
    end
  end

  assign eg_valid = eg_out_valid;
  assign {eg_kind, eg_data, eg_strb, eg_last, eg_address, eg_length} = eg_out_item;

  // buffer request output stage, built the same way
  localparam int REQ_W = 1 + 16 + 16 + BUF_TAG_W;

  logic             req_out_valid;
  logic             req_skid_valid;
  logic [REQ_W-1:0] req_unit_item;
  logic [REQ_W-1:0] req_out_item;
  logic [REQ_W-1:0] req_skid_item;

  assign req_unit_item = {request_op, request_vq, request_id, request_tag};
  assign request_ready = !req_skid_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_out_valid <= 1'b0;
      req_skid_valid <= 1'b0;
    end else if (!req_out_valid || breq_ready) begin
      req_out_valid <= req_skid_valid || request_valid;
      req_skid_valid <= 1'b0;
    end else if (request_valid) begin
      req_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!req_out_valid || breq_ready) begin
      req_out_item <= req_skid_valid ? req_skid_item : req_unit_item;
    end
    if (!req_skid_valid) begin
      req_skid_item <= req_unit_item;
    end
  end

  assign breq_valid = req_out_valid;
  assign {breq_op, breq_vq, breq_id, breq_tag} = req_out_item;

  // statistics
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_event <= '0;
    end else begin
      stat_event <= update_event;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, release_ready};

  // Checks start once the unit has seen its reset, because gate-level
  // runs power the registers up at random. Scan shift scrambles the state in
  // the same way, so it disarms them until the next reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (scan_en !== 1'b0) begin
      checks_armed <= 1'b0;
    end else if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      assert (odd_phase == slot_phase[0])
        else $error("phase copy out of step");
      assert (!(slot_phase[0] && lookup_read_enable))
        else $error("lookup read on an odd phase");
      assert (!(!slot_phase[0] && (update_key_read_enable || update_key_write_enable)))
        else $error("key RAM access by the update on an even phase");
    end
  end

endmodule
