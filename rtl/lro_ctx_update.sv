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
  input  logic                        scan_en,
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
  output logic                        bm_req_ahead,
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

  // Queued ELEMENT payload, widened on the way out
  //   [63:0] as the element, [64] last, [65] DATA_VALID, [66] merged (RSC_INFO),
  //   [73:67] hdr_len, [84:74] gso_size, [92:85] csum_start, [102:93] num_buffers
  localparam int PAYLOAD_W = 103;

  // key word
  localparam int K_FIRST_ADDR = 112;
  localparam int K_FIRST_ID = 170;
  localparam int K_ACK = 186;
  localparam int K_WINDOW = 218;
  localparam int K_ECN = 234;
  localparam int K_PSH = 236;
  localparam int K_FIRST_LEN = 237;
  localparam int K_OPEN = 248;

  // state word
  localparam int S_BASE = 0;
  localparam int S_NEXT = 32;
  localparam int S_SEGS = 48;
  localparam int S_PARTIAL = 56;
  localparam int S_L3 = 72;
  localparam int S_TS = 75;
  localparam int S_CUR_ADDR = 76;
  localparam int S_CUR_ID = 134;
  localparam int S_USED = 150;
  localparam int S_ROOM = 166;
  localparam int S_NBUF = 182;
  localparam int S_TSVAL = 192;
  localparam int S_TSECR = 224;

  localparam int RANGES = 4;
  localparam int HOLD_ENTRIES = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int RING_DEPTH = 16;

  // slot outcome
  typedef enum logic [3:0] {
    DO_IDLE,
    DO_DROP,
    DO_ALONE,
    DO_CLOSE_ALONE,
    DO_OPEN,
    DO_CLOSE_OPEN,
    DO_MERGE,
    DO_HOLD,
    DO_TAKE,
    DO_NONE
  } action_t;

  // 16-bit ones' complement sum
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic logic [6:0] l3_offset(input logic [2:0] code);
    return 7'd14 + {3'd0, code, 1'b0};
  endfunction

  function automatic logic [6:0] header_length(input logic [2:0] code, input logic ts);
    return l3_offset(code) + (ts ? 7'd52 : 7'd40);
  endfunction

  function automatic logic [PAYLOAD_W-1:0] write_word(input logic [63:0] address,
                                                      input logic [11:0] length,
                                                      input logic [10:0] source,
                                                      input logic [RING_W-1:0] ptr,
                                                      input logic [6:0] free_beats);
    return {free_beats, ptr, source, length, address};
  endfunction

  function automatic logic [PAYLOAD_W-1:0] drop_word(input logic [RING_W-1:0] ptr,
                                                     input logic [6:0] free_beats);
    return {free_beats, ptr, 87'd0};
  endfunction

  // IPv4 header rewrite, RFC 1624 equation 3 with the first half stored at open
  function automatic logic [15:0] patch_length(input logic ts, input logic [15:0] next);
    return next + (ts ? 16'd52 : 16'd40);
  endfunction

  function automatic logic [PAYLOAD_W-1:0] patch_word(input logic [57:0] first_address,
                                                      input logic [2:0] code,
                                                      input logic [15:0] total,
                                                      input logic [15:0] checksum);
    logic [5:0]  offset;
    offset = 6'd26 + {2'd0, code, 1'b0};
    return {7'd0, checksum, total, first_address, offset};
  endfunction

  function automatic logic [PAYLOAD_W-1:0] element_word(input logic [15:0] id,
                                                        input logic [15:0] bytes,
                                                        input logic [15:0] vq,
                                                        input logic [15:0] first_id,
                                                        input logic last,
                                                        input logic data_valid,
                                                        input logic merged,
                                                        input logic [6:0] hdr_len,
                                                        input logic [10:0] gso_size,
                                                        input logic [7:0] segments,
                                                        input logic [9:0] buffers);
    return {buffers, segments, gso_size, hdr_len, merged, data_valid, last, first_id, vq, bytes, id};
  endfunction

  // last element of a context's packet
  function automatic logic [PAYLOAD_W-1:0] close_element(input logic [15:0] id,
                                                         input logic [15:0] bytes,
                                                         input logic [15:0] vq,
                                                         input logic [15:0] first_id,
                                                         input logic [2:0] code,
                                                         input logic ts,
                                                         input logic [10:0] first_len,
                                                         input logic [7:0] carried,
                                                         input logic [9:0] buffers);
    logic merged;
    merged = carried > 8'd1;
    return element_word(id, bytes, vq, first_id, 1'b1, 1'b1, merged, header_length(code, ts),
                        merged ? first_len : 11'd0, merged ? carried : 8'd0, buffers);
  endfunction

  function automatic logic [11:0] min12(input logic [11:0] a, input logic [16:0] b);
    return ({5'd0, a} < b) ? a : b[11:0];
  endfunction

  // phases
  logic phase_take;
  logic phase_read;
  logic phase_load;
  logic phase_scan;
  logic phase_compare;
  logic phase_classify;
  logic phase_select;
  logic phase_write;

  // The engine keeps its own one-hot copy of the slot counter, reset with it, so that
  // no phase decode sits in front of the wide enables.
  logic [7:0] phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= 8'd1;
    end else begin
      phase <= {phase[6:0], phase[7]};
    end
  end

  assign phase_take = phase[0];
  assign phase_read = phase[1];
  assign phase_load = phase[2];
  assign phase_scan = phase[3];
  assign phase_compare = phase[4];
  assign phase_classify = phase[5];
  assign phase_select = phase[6];
  assign phase_write = phase[7];

  // segment in hand: RAM words loaded in phase 2, slot committed in phase 6
  logic load;
  logic commit;

  // context flops
  logic [CONTEXTS-1:0] valid_q;
  logic [GEN_W-1:0]    gen_q [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_gen
    assign ctx_generation[c*GEN_W +: GEN_W] = gen_q[c];
  end

  // busy ring: contexts between lookup and write-back, in arrival order
  logic [CTX_W-1:0]      ring_ctx [RING_DEPTH];
  logic [3:0]            ring_head;
  logic [3:0]            ring_tail;
  logic [4:0]            ring_count;
  logic                  ring_pop;
  logic [RING_DEPTH-1:0] ring_held;


  function automatic logic busy_of(input logic [CTX_W-1:0] ctx,
                                   input logic [RING_DEPTH-1:0] held,
                                   input logic [CTX_W-1:0] entries [RING_DEPTH]);
    logic found;
    found = 1'b0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      found = found | (held[i] && entries[i] == ctx);
    end
    return found;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
      ring_held <= '0;
    end else begin
      for (int i = 0; i < RING_DEPTH; i++) begin
        if (ring_pop && ring_head == 4'(i)) begin
          ring_held[i] <= 1'b0;
        end
        if (lk_valid && ring_tail == 4'(i)) begin
          ring_held[i] <= 1'b1;
        end
      end
      if (lk_valid) begin
        ring_tail <= ring_tail + 4'd1;
      end
      if (ring_pop) begin
        ring_head <= ring_head + 4'd1;
      end
      ring_count <= ring_count + {4'd0, lk_valid} - {4'd0, ring_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (lk_valid) begin
      ring_ctx[ring_tail] <= lk_ctx;
    end
  end

  // The context written back last stays busy to the scanner for one more slot. Its
  // flow's next segment enters the tile only once the freed header credit reaches the
  // ingress, so its lookup can come 14 cycles after the write-back, in phase 5 of the
  // slot after next. A close in that gap would hold the reopened context for a first
  // buffer.
  logic             recent_valid;
  logic [CTX_W-1:0] recent_ctx;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else if (phase_write) begin
      recent_valid <= ring_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ring_pop) begin
      recent_ctx <= ring_ctx[ring_head];
    end
  end

  // buffer table entries as the engine sees them
  logic [BUF_ENTRIES-1:0] entry_ahead;
  logic [BUF_ENTRIES-1:0] entry_arrived;
  logic [BUF_ENTRIES-1:0] entry_none;
  logic [CTX_W-1:0]       entry_owner [BUF_ENTRIES];

  // the one buffer the segment in hand waits for
  logic                   await_valid;
  logic                   await_requested;
  logic [BUF_TAG_W-1:0]   await_entry;

  function automatic logic [BUF_TAG_W:0] ahead_of(input logic [CTX_W-1:0] ctx,
                                                  input logic [BUF_ENTRIES-1:0] ahead,
                                                  input logic [CTX_W-1:0] owner [BUF_ENTRIES]);
    logic [BUF_TAG_W:0] found;
    found = '0;
    for (int i = BUF_ENTRIES - 1; i >= 0; i--) begin
      if (ahead[i] && owner[i] == ctx) begin
        found = {1'b1, BUF_TAG_W'(i)};
      end
    end
    return found;
  endfunction

  // arrival events, taken in phases 0 to 5 so a stale release never meets the slot's own
  logic event_take;
  logic event_owned;

  assign bm_arr_ready = slot_phase <= 3'd5;
  assign event_take = bm_arr_valid && bm_arr_ready;
  assign event_owned = entry_ahead[bm_arr_entry] || (await_valid && await_requested && await_entry == bm_arr_entry);

  // done port, one entry per cycle
  logic                 done_valid_q;
  logic [BUF_TAG_W-1:0] done_entry_q;
  logic                 done_release_q;
  logic                 seg_done_valid;
  logic [BUF_TAG_W-1:0] seg_done_entry;
  logic                 seg_done_release;
  logic                 close_done_valid;
  logic [BUF_TAG_W-1:0] close_done_entry;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= seg_done_valid || close_done_valid || (event_take && !event_owned);
    end
  end

  always_ff @(posedge core_clk) begin
    if (seg_done_valid) begin
      done_entry_q <= seg_done_entry;
      done_release_q <= seg_done_release;
    end else if (close_done_valid) begin
      done_entry_q <= close_done_entry;
      done_release_q <= 1'b1;
    end else begin
      done_entry_q <= bm_arr_entry;
      done_release_q <= 1'b1;
    end
  end

  assign bm_done_valid = done_valid_q;
  assign bm_done_entry = done_entry_q;
  assign bm_done_release = done_release_q;

  // hold table: segment counts of the ranges of up to eight contexts
  logic [HOLD_ENTRIES-1:0] hold_valid;
  logic [CTX_W-1:0]        hold_ctx [HOLD_ENTRIES];
  logic [7:0]              hold_count [HOLD_ENTRIES][RANGES];

  function automatic logic [3:0] hold_of(input logic [CTX_W-1:0] ctx,
                                         input logic [HOLD_ENTRIES-1:0] valid,
                                         input logic [CTX_W-1:0] owner [HOLD_ENTRIES]);
    logic [3:0] found;
    found = '0;
    for (int i = HOLD_ENTRIES - 1; i >= 0; i--) begin
      if (valid[i] && owner[i] == ctx) begin
        found = {1'b1, 3'(i)};
      end
    end
    return found;
  endfunction

  logic [3:0] hold_free;

  always_comb begin
    hold_free = '0;
    for (int i = HOLD_ENTRIES - 1; i >= 0; i--) begin
      if (!hold_valid[i]) begin
        hold_free = {1'b1, 3'(i)};
      end
    end
  end

  // command queue. The entries a push writes are decoded and registered a cycle
  // ahead, so only the payload mux lies between the select and the queue.
  logic [1:0]             queue_kind [QUEUE_DEPTH];
  logic [PAYLOAD_W-1:0]   queue_payload [QUEUE_DEPTH];
  logic [2:0]             queue_read;
  logic [2:0]             queue_write;
  logic [3:0]             queue_count;
  logic                   queue_pop;
  logic [1:0]             push_number;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [2:0]             entry_source [QUEUE_DEPTH];
  logic [1:0]             source_kind [5];
  logic [PAYLOAD_W-1:0]   source_payload [5];

  // The egress's ready comes late in the cycle, so it only picks between two counts.
  logic [3:0] count_kept;
  logic [3:0] count_taken;

  assign count_kept = queue_count + {2'd0, push_number};
  assign count_taken = count_kept - 4'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + {1'b0, push_number};
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_pop ? count_taken : count_kept;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (entry_write[e]) begin
        queue_kind[e] <= source_kind[entry_source[e]];
        queue_payload[e] <= source_payload[entry_source[e]];
      end
    end
  end

  // output register, widened on the way out
  logic                 out_valid;
  logic [1:0]           out_kind;
  logic [PAYLOAD_W-1:0] out_word;
  logic [95:0]          out_header;

  assign queue_pop = queue_count != 4'd0 && (!out_valid || cmd_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (queue_pop) begin
      out_valid <= 1'b1;
    end else if (cmd_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      out_kind <= queue_kind[queue_read];
      out_word <= queue_payload[queue_read];
    end
  end

  assign out_header[7:0] = {5'd0, out_word[66], out_word[65], 1'b0};
  assign out_header[15:8] = {7'd0, out_word[66]};
  assign out_header[31:16] = {9'd0, out_word[73:67]};
  assign out_header[47:32] = {5'd0, out_word[84:74]};
  assign out_header[63:48] = {8'd0, out_word[92:85]};
  assign out_header[79:64] = 16'd0;
  assign out_header[95:80] = {6'd0, out_word[102:93]};

  assign cmd_valid = out_valid;
  assign cmd_kind = out_kind;

  always_comb begin
    if (out_kind == CMD_ELEMENT) begin
      cmd_data = '0;
      cmd_data[64:0] = out_word[64:0];
      if (out_word[64]) begin
        cmd_data[EL_HDR_LSB +: 96] = out_header;
      end
    end else begin
      cmd_data = {{(CPL_W-PAYLOAD_W){1'b0}}, out_word};
    end
  end

  // A slot starts only when the segment's three possible commands fit. The lane
  // checks its own two commands in phase 5, behind the segment's three.
  logic queue_room;
  logic seg_room;

  assign queue_room = queue_count <= 4'd3;
  assign seg_room = queue_count <= 4'd5;

  // segment in hand
  logic        job_active;
  logic        job_alone;
  logic [11:0] job_left;
  logic [11:0] job_src;
  logic        round_valid;
  logic        round_new;
  logic        round_read;
  logic        start_new;
  logic        start_cont;
  logic        await_ready;

  assign await_ready = await_valid && await_requested && entry_arrived[await_entry];
  assign start_new = phase_take && !job_active && hq_valid && seg_room;
  assign start_cont = phase_take && job_active && await_ready && seg_room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (start_new || start_cont) begin
      round_valid <= 1'b1;
    end else if (phase_write) begin
      round_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_take) begin
      round_new <= start_new;
      round_read <= start_new && hq_keyed && !hq_abort;
    end
  end

  // header fields, copied from the queue head in phase 1 so that its mux stays out of the arithmetic
  logic [CTX_W-1:0] seg_ctx;
  logic [CTX_W-1:0] seg_ctx_search;
  logic [CTX_W-1:0] seg_ctx_flops;
  logic [31:0]      s_seq;
  logic [15:0]      s_ip_len;
  logic [15:0]      s_ip_csum;
  logic [3:0]       s_doff;
  logic [2:0]       s_l3;
  logic [11:0]      s_frame_len;
  logic [7:0]       s_flags;
  logic             s_enable;
  logic             s_csum_ok;
  logic             s_ts_ok;
  logic [15:0]      s_paylen;

  // The context index has three copies, for the RAM addresses, the table searches and
  // the context flops, so that no one copy drives all of them.
  always_ff @(posedge core_clk) begin
    if (phase_take) begin
      seg_ctx <= hq_ctx;
      seg_ctx_search <= hq_ctx;
      seg_ctx_flops <= hq_ctx;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_read) begin
      s_seq <= hq_seq;
      s_ip_len <= hq_ip_len;
      s_ip_csum <= hq_ip_csum;
      s_doff <= hq_doff;
      s_l3 <= hq_l3_code;
      s_frame_len <= hq_frame_len;
      s_flags <= hq_flags;
      s_enable <= hq_enable;
      s_csum_ok <= hq_csum_ok;
      s_ts_ok <= hq_ts_ok;
      s_paylen <= hq_ip_len - 16'd20 - {10'd0, hq_doff, 2'b00};
    end
  end

  // header terms
  logic [6:0]  h_hdr_len;
  logic        h_ts;
  logic [15:0] h_paylen;
  logic [11:0] h_write_len;
  logic [31:0] h_seg_end;
  logic        h_mergeable;
  logic [15:0] h_partial;
  logic [16:0] h_partial_sum;

  // end-around carry of the partial sum, a cycle after the sum
  always_ff @(posedge core_clk) begin
    if (phase_scan) begin
      h_partial <= h_partial_sum[15:0] + {15'd0, h_partial_sum[16]};
    end
  end
  logic [5:0]  tcp_len;
  logic [16:0] ip_end;
  logic        sane;
  logic        flags_ok;
  logic        options_ok;
  logic [15:0] payload_len;

  assign tcp_len = {s_doff, 2'b00};
  assign ip_end = {10'd0, l3_offset(s_l3)} + {1'b0, s_ip_len};
  assign sane = s_ip_len >= 16'd20 + {10'd0, tcp_len} && ip_end <= {5'd0, s_frame_len};
  assign payload_len = s_paylen;
  assign flags_ok = s_flags == TCP_ACK || s_flags == (TCP_ACK | TCP_PSH);
  assign options_ok = s_doff == 4'd5 || (s_doff == 4'd8 && s_ts_ok);

  always_ff @(posedge core_clk) begin
    if (phase_load) begin
      h_hdr_len <= l3_offset(s_l3) + 7'd20 + {1'b0, tcp_len};
      h_ts <= s_doff == 4'd8;
      h_paylen <= sane ? payload_len : 16'd0;
      h_write_len <= (hq_keyed && sane) ? ip_end[11:0] : s_frame_len;
      h_seg_end <= s_seq + {16'd0, payload_len};
      h_mergeable <= s_enable && s_csum_ok && flags_ok && options_ok && sane && payload_len != 16'd0;
      h_partial_sum <= {1'b0, ~s_ip_csum} + {1'b0, ~s_ip_len};
    end
  end

  // time base of the scanner, stamped into a context when it opens
  logic [7:0]  time_now;

  // working copy of the context
  logic [31:0] w_base;
  logic [15:0] w_next;
  logic [7:0]  w_segs;
  logic [15:0] w_partial;
  logic [2:0]  w_l3;
  logic        w_ts;
  logic [57:0] w_cur_addr;
  logic [15:0] w_cur_id;
  logic [15:0] w_used;
  logic [15:0] w_room;
  logic [9:0]  w_nbuf;
  logic [31:0] w_tsval;
  logic [31:0] w_tsecr;
  logic [57:0] w_first_addr;
  logic [15:0] w_first_id;
  logic [10:0] w_first_len;
  logic [15:0] w_vq;
  logic [7:0]  w_open;
  logic [15:0] w_start [RANGES];
  logic [15:0] w_end [RANGES];
  logic [RANGES-1:0] w_range_valid;

  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      w_range_valid[i] = w_start[i] != w_end[i];
    end
  end

  // phase 2: register the words, compare the flow constants straight off the macro
  logic [7:0] key_groups;
  logic       ack_equal;
  logic       window_equal;

  always_ff @(posedge core_clk) begin
    if (load) begin
      for (int g = 0; g < 8; g++) begin
        key_groups[g] <= key_read_data[g*14 +: 14] == hq_key[g*14 +: 14];
      end
      ack_equal <= key_read_data[K_ACK +: 32] == hq_ack;
      window_equal <= key_read_data[K_WINDOW +: 16] == hq_window;
    end
  end

  // phase 3: offsets from the base, flow compares, buffer and hold lookups
  logic               a_valid;
  logic               a_hit;
  logic               a_meta;
  logic [31:0]        a_rel;
  logic [31:0]        a_rel_end;
  logic [16:0]        a_len_sum;
  logic [15:0]        a_limit;
  logic [16:0]        a_cur_lim;
  logic               a_ahead_hit;
  logic [BUF_TAG_W-1:0] a_ahead_entry;
  logic               a_ahead_ok;
  logic               a_ahead_none;
  logic               a_ahead_wait;
  logic               a_await_none;
  logic [57:0]        a_buf_addr;
  logic [15:0]        a_buf_len;
  logic [15:0]        a_ahead_len;
  logic [15:0]        a_buf_id;
  logic               a_hold_hit;
  logic [2:0]         a_hold_index;
  logic [7:0]         a_hold_counts [RANGES];
  logic [63:0]        a_wptr;
  logic [RANGES-1:0]  a_follow [RANGES];
  logic [BUF_TAG_W:0] seg_ahead;
  logic [3:0]         seg_hold;

  // Valid bits change only in phase 7, so the segment's is read in phases 1 and 2.
  logic [7:0] seg_valid_group;
  logic       seg_valid;

  always_ff @(posedge core_clk) begin
    if (phase_read) begin
      seg_valid_group <= valid_q[8*seg_ctx_search[5:3] +: 8];
    end
    if (phase_load) begin
      seg_valid <= seg_valid_group[seg_ctx_search[2:0]];
    end
  end

  // The two searches by context index are registered in phase 1, ahead of the table reads.
  always_ff @(posedge core_clk) begin
    if (phase_read) begin
      seg_ahead <= ahead_of(seg_ctx_search, entry_ahead, entry_owner);
      seg_hold <= hold_of(seg_ctx_search, hold_valid, hold_ctx);
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_scan) begin
      a_valid <= seg_valid;
      a_hit <= seg_valid && (&key_groups);
      a_meta <= ack_equal && window_equal && w_ts == h_ts && (!h_ts || (hq_tsval == w_tsval && hq_tsecr == w_tsecr));
      a_rel <= s_seq - w_base;
      a_rel_end <= h_seg_end - w_base;
      a_len_sum <= {1'b0, w_next} + {1'b0, h_paylen};
      a_limit <= cfg_max_len - (w_ts ? 16'd52 : 16'd40);
      a_cur_lim <= {1'b0, w_next} + {1'b0, w_room};
      a_ahead_hit <= seg_ahead[BUF_TAG_W];
      a_ahead_entry <= seg_ahead[BUF_TAG_W-1:0];
      a_ahead_ok <= seg_ahead[BUF_TAG_W] && entry_arrived[seg_ahead[BUF_TAG_W-1:0]] && !entry_none[seg_ahead[BUF_TAG_W-1:0]];
      a_ahead_none <= seg_ahead[BUF_TAG_W] && entry_arrived[seg_ahead[BUF_TAG_W-1:0]] && entry_none[seg_ahead[BUF_TAG_W-1:0]];
      a_ahead_wait <= seg_ahead[BUF_TAG_W] && !entry_arrived[seg_ahead[BUF_TAG_W-1:0]];
      a_await_none <= entry_none[await_entry];
      a_buf_addr <= bm_rd_address[63:6];
      a_buf_len <= bm_rd_length;
      a_ahead_len <= (seg_ahead[BUF_TAG_W] && entry_arrived[seg_ahead[BUF_TAG_W-1:0]] && !entry_none[seg_ahead[BUF_TAG_W-1:0]])
                     ? bm_rd_length : 16'd0;
      a_buf_id <= bm_rd_id;
      a_hold_hit <= seg_hold[3];
      a_hold_index <= seg_hold[2:0];
      for (int i = 0; i < RANGES; i++) begin
        a_hold_counts[i] <= seg_hold[3] ? hold_count[seg_hold[2:0]][i] : 8'd0;
      end
      a_wptr <= {w_cur_addr + {48'd0, w_used[15:6]}, w_used[5:0]};
      for (int i = 0; i < RANGES; i++) begin
        for (int j = 0; j < RANGES; j++) begin
          a_follow[i][j] <= i != j && w_range_valid[i] && w_range_valid[j] && w_end[i] == w_start[j];
        end
      end
    end
  end

  assign bm_rd_entry = round_new ? seg_ahead[BUF_TAG_W-1:0] : await_entry;

  // phase 4: the sequence compares against the expected offset and the four ranges
  logic               b_in_order;
  logic               b_behind;
  logic               b_near;
  logic [RANGES-1:0]  b_overlap;
  logic [RANGES-1:0]  b_extend;
  logic [RANGES-1:0]  b_join;
  logic               b_over_len;
  logic               b_in_limit;
  logic [17:0]        b_win_end;
  logic               b_spill;
  logic [7:0]         b_carried;
  logic [15:0]        b_hold_offset;
  logic [16:0]        b_ahead_skip;
  logic [RANGES-1:0]  b_reach [RANGES];
  logic [RANGES-1:0]  b_cross_from;
  logic [15:0]        b_end_from [RANGES];
  logic [RANGES-1:0]  reach [RANGES];
  logic [RANGES-1:0]  last [RANGES];
  logic [RANGES-1:0]  end_past;
  logic               b_start_in_cur;
  logic               b_end_in_cur;
  logic [11:0]        b_len1;
  logic [15:0]        b_after_room;
  logic [15:0]        b_take_room;
  logic [15:0]        b_take_used;
  logic [15:0]        b_used_base;
  logic               b_take_more;
  logic [31:0]        rel_diff;
  logic [15:0]        start16;
  logic [16:0]        end17;

  assign rel_diff = a_rel - {16'd0, w_next};

  // For each range, the ranges that follow it without a gap and the last of that chain.
  // Only the first range depends on the segment, so the chains are formed a cycle early.
  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      reach[i] = '0;
      reach[i][i] = 1'b1;
      for (int step = 0; step < RANGES - 1; step++) begin
        for (int k = 0; k < RANGES; k++) begin
          for (int j = 0; j < RANGES; j++) begin
            if (reach[i][k] && a_follow[k][j]) begin
              reach[i][j] = 1'b1;
            end
          end
        end
      end
      for (int k = 0; k < RANGES; k++) begin
        last[i][k] = reach[i][k];
        for (int j = 0; j < RANGES; j++) begin
          if (reach[i][j] && a_follow[k][j]) begin
            last[i][k] = 1'b0;
          end
        end
      end
      end_past[i] = {1'b0, w_end[i]} > a_cur_lim;
    end
  end
  assign start16 = a_rel[15:0];
  assign end17 = a_rel_end[16:0];

  always_ff @(posedge core_clk) begin
    if (phase_compare) begin
      b_in_order <= rel_diff == 32'd0;
      b_behind <= rel_diff[31];
      b_near <= a_rel[31:16] == 16'd0 && a_rel_end[31:17] == 15'd0;
      for (int i = 0; i < RANGES; i++) begin
        b_overlap[i] <= w_range_valid[i] && start16 < w_end[i] && {1'b0, w_start[i]} < end17;
        b_extend[i] <= w_range_valid[i] && w_end[i] == start16;
        b_join[i] <= w_range_valid[i] && {1'b0, w_start[i]} == end17;
      end
      b_over_len <= a_len_sum > {1'b0, a_limit};
      b_in_limit <= end17 <= {1'b0, a_limit};
      b_win_end <= {1'b0, a_cur_lim} + {2'd0, a_ahead_len};
      b_spill <= h_paylen > w_room;
      b_carried <= w_segs - a_hold_counts[0] - a_hold_counts[1] - a_hold_counts[2] - a_hold_counts[3];
      b_hold_offset <= start16 - w_next;
      b_ahead_skip <= ({1'b0, start16} < a_cur_lim) ? 17'd0 : {1'b0, start16} - a_cur_lim;
      for (int i = 0; i < RANGES; i++) begin
        b_reach[i] <= reach[i];
        b_cross_from[i] <= |(last[i] & end_past);
        b_end_from[i] <= w_end[0];
        for (int k = 1; k < RANGES; k++) begin
          if (last[i][k]) begin
            b_end_from[i] <= w_end[k];
          end
        end
      end
      b_start_in_cur <= {1'b0, start16} < a_cur_lim;
      b_end_in_cur <= end17 <= a_cur_lim;
      b_len1 <= (h_paylen > w_room) ? w_room[11:0] : h_paylen[11:0];
      b_after_room <= h_paylen - w_room;
      b_take_room <= (w_nbuf == 10'd0) ? a_buf_len - 16'd12 : a_buf_len;
      b_take_used <= (w_nbuf == 10'd0) ? 16'd12 : 16'd0;
      b_used_base <= w_used - w_next;
      b_take_more <= {4'd0, job_left} > ((w_nbuf == 10'd0) ? a_buf_len - 16'd12 : a_buf_len);
    end
  end

  // phase 5: pick the rule and form the candidates
  action_t            action;
  logic [RANGES-1:0]  c_join;
  logic [15:0]        c_merge_end;
  logic               c_cross;
  logic               c_merge_more;
  logic [11:0]        c_len2;
  logic [11:0]        c_hold_len1;
  logic [11:0]        c_hold_len2;
  logic [63:0]        c_hold_addr1;
  logic [63:0]        c_hold_addr2;
  logic [1:0]         c_hold_range;
  logic               c_hold_extend;
  logic [7:0]         c_hold_count;
  logic [11:0]        c_place;
  logic               c_take_more;
  logic [63:0]        c_take_addr;
  logic [15:0]        c_more_next;
  logic [15:0]        c_merge_used;
  logic [15:0]        c_merge_room;
  logic [15:0]        c_take_next;
  logic [15:0]        c_take_used;
  logic [15:0]        c_take_room;
  logic [11:0]        c_take_left;
  logic [11:0]        c_take_src;
  logic [11:0]        c_more_src;
  logic [RANGES-1:0]  joined;
  logic [15:0]        chain_end;
  logic [1:0]         extend_index;
  logic [1:0]         free_index;
  logic               free_any;
  logic               hold_ok;
  logic               segs_full;
  action_t            rule;
  logic               plan_cross;

  // ranges that join the in-order data: the one the segment ends at, then each that follows
  always_comb begin
    joined = '0;
    plan_cross = !b_end_in_cur;
    chain_end = end17[15:0];
    for (int i = 0; i < RANGES; i++) begin
      if (b_join[i]) begin
        joined = b_reach[i];
        plan_cross = b_cross_from[i];
        chain_end = b_end_from[i];
      end
    end
  end

  always_comb begin
    extend_index = '0;
    free_index = '0;
    free_any = 1'b0;
    for (int i = RANGES - 1; i >= 0; i--) begin
      if (b_extend[i]) begin
        extend_index = 2'(i);
      end
      if (!w_range_valid[i]) begin
        free_index = 2'(i);
        free_any = 1'b1;
      end
    end
  end

  assign segs_full = w_segs == 8'hff;
  assign hold_ok = b_near && {1'b0, end17} <= b_win_end && b_in_limit
                   && ((|b_extend) || free_any) && !segs_full && (a_hold_hit || hold_free[3]);

  always_comb begin
    if (!round_new) begin
      rule = a_await_none ? DO_NONE : DO_TAKE;
    end else if (hq_abort) begin
      rule = DO_DROP;
    end else if (!hq_keyed) begin
      rule = DO_ALONE;
    end else if (!h_mergeable) begin
      rule = a_hit ? DO_CLOSE_ALONE : DO_ALONE;
    end else if (!a_valid) begin
      rule = DO_OPEN;
    end else if (!a_hit) begin
      rule = DO_CLOSE_OPEN;
    end else if (a_ahead_none) begin
      // The close lane skips a busy context, so a refused buffer ahead can reach the
      // slot first. The segment then closes the context and opens its own, exactly as
      // it would after the lane's close.
      rule = DO_CLOSE_OPEN;
    end else if (b_behind || (b_near && (|b_overlap))) begin
      rule = DO_CLOSE_ALONE;
    end else if (!a_meta) begin
      rule = DO_CLOSE_OPEN;
    end else if (b_in_order) begin
      if (b_over_len || segs_full) begin
        rule = DO_CLOSE_OPEN;
      end else begin
        rule = DO_MERGE;
      end
    end else begin
      rule = hold_ok ? DO_HOLD : DO_CLOSE_ALONE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      action <= DO_IDLE;
    end else if (phase_classify) begin
      action <= round_valid ? rule : DO_IDLE;
    end
  end

  // the wide buffer fields take their select from flags set with the rule
  logic take_buffer;
  logic drop_buffer;

  always_ff @(posedge core_clk) begin
    if (phase_classify) begin
      take_buffer <= rule == DO_TAKE || (rule == DO_MERGE && a_ahead_ok && (plan_cross || b_spill));
      drop_buffer <= rule == DO_OPEN || rule == DO_CLOSE_OPEN;
    end
  end

  // Which of the three queue slots the segment fills is settled here, a cycle
  // before the push, to keep the queue's write enables off the select path.
  logic [2:0] slot_plan;
  logic       plan_more;


  assign plan_more = b_take_more;

  always_comb begin
    case (rule)
      DO_DROP: slot_plan = 3'b001;
      DO_CLOSE_ALONE,
      DO_CLOSE_OPEN: slot_plan = 3'b011;
      DO_MERGE: slot_plan = {b_spill && a_ahead_ok, plan_cross && a_ahead_ok, b_len1 != 12'd0};
      DO_HOLD: slot_plan = {1'b0, !(b_start_in_cur && b_end_in_cur), b_start_in_cur};
      DO_TAKE: slot_plan = {job_alone && !plan_more, 1'b1, w_nbuf != 10'd0};
      DO_NONE: begin
        if (!job_alone && w_nbuf != 10'd0) begin
          slot_plan = 3'b111;
        end else if (job_alone && w_nbuf != 10'd0) begin
          slot_plan = 3'b110;
        end else begin
          slot_plan = 3'b100;
        end
      end
      default: slot_plan = 3'b000;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (phase_classify) begin
      c_join <= b_in_order ? joined : '0;
      c_merge_end <= chain_end;
      c_merge_used <= plan_cross ? chain_end - a_cur_lim[15:0] : b_used_base + chain_end;
      c_merge_room <= plan_cross ? b_win_end[15:0] - chain_end : a_cur_lim[15:0] - chain_end;
      c_more_next <= a_cur_lim[15:0] + a_ahead_len;
      c_more_src <= a_ahead_ok ? {5'd0, h_hdr_len} + b_len1 + ((b_after_room > a_buf_len) ? a_buf_len[11:0] : b_after_room[11:0])
                               : {5'd0, h_hdr_len} + b_len1;
      c_cross <= plan_cross;
      c_merge_more <= b_spill && !(a_ahead_ok && b_after_room <= a_buf_len);
      c_len2 <= (b_after_room > a_buf_len) ? a_buf_len[11:0] : b_after_room[11:0];
      c_hold_len1 <= b_start_in_cur ? (b_end_in_cur ? h_paylen[11:0] : 12'(a_cur_lim - {1'b0, start16})) : 12'd0;
      c_hold_len2 <= b_start_in_cur ? (b_end_in_cur ? 12'd0 : 12'(end17 - a_cur_lim)) : h_paylen[11:0];
      c_hold_addr1 <= a_wptr + {48'd0, b_hold_offset};
      c_hold_addr2 <= {a_buf_addr + {47'd0, b_ahead_skip[16:6]}, b_ahead_skip[5:0]};
      c_hold_range <= (|b_extend) ? extend_index : free_index;
      c_hold_extend <= |b_extend;
      c_hold_count <= (|b_extend) ? a_hold_counts[extend_index] + 8'd1 : 8'd1;
      c_place <= min12(job_left, {1'b0, b_take_room});
      c_take_more <= plan_more;
      c_take_next <= plan_more ? w_next + b_take_room : w_next + {4'd0, job_left};
      c_take_used <= plan_more ? b_take_used + b_take_room : b_take_used + {4'd0, job_left};
      c_take_room <= plan_more ? 16'd0 : b_take_room - {4'd0, job_left};
      c_take_left <= plan_more ? job_left - b_take_room[11:0] : 12'd0;
      c_take_src <= plan_more ? job_src + b_take_room[11:0] : job_src + job_left;
      c_take_addr <= {a_buf_addr, b_take_used[5:0]};
    end
  end

  // phase 6: commands of the slot's segment
  logic                 act_close;
  logic                 none_close;
  logic                 merge_retire;
  logic                 take_first;
  logic                 take_last_alone;
  logic [PAYLOAD_W-1:0] close_patch;
  logic [PAYLOAD_W-1:0] close_last;
  logic [PAYLOAD_W-1:0] retire_element;
  logic [PAYLOAD_W-1:0] alone_last;
  logic [PAYLOAD_W-1:0] alone_cut;
  logic [PAYLOAD_W-1:0] drop_frame;
  logic [6:0]           alone_hdr_len;
  logic [1:0]           seg_push_kind [3];
  logic [PAYLOAD_W-1:0] seg_push_payload [3];

  // commit and load are flops, set the cycle before their phase
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      load <= 1'b0;
    end else begin
      commit <= phase_classify && round_valid;
      load <= phase_read && round_read;
    end
  end
  assign act_close = action == DO_CLOSE_ALONE || action == DO_CLOSE_OPEN;
  assign none_close = action == DO_NONE && !job_alone && w_nbuf != 10'd0;
  assign merge_retire = c_cross && a_ahead_ok;
  assign take_first = w_nbuf == 10'd0;
  assign take_last_alone = job_alone && !c_take_more;
  assign alone_hdr_len = hq_keyed ? h_hdr_len : 7'd0;

  // the close's length and checksum are formed in phase 5 from the words read
  logic [15:0] seg_patch_length;
  logic [15:0] seg_patch_checksum;

  always_ff @(posedge core_clk) begin
    if (phase_classify) begin
      seg_patch_length <= patch_length(w_ts, w_next);
      seg_patch_checksum <= ~ones_add(w_partial, patch_length(w_ts, w_next));
    end
  end

  assign close_patch = patch_word(w_first_addr, w_l3, seg_patch_length, seg_patch_checksum);
  assign close_last = close_element(w_cur_id, w_used, w_vq, w_first_id, w_l3, w_ts, w_first_len, b_carried, w_nbuf);
  assign retire_element = element_word(w_cur_id, w_used + w_room, w_vq, w_first_id, 1'b0, 1'b0, 1'b0,
                                       7'd0, 11'd0, 8'd0, 10'd0);
  assign alone_last = element_word(a_buf_id, c_take_used, w_vq,
                                   take_first ? a_buf_id : w_first_id, 1'b1, hq_keyed && hq_csum_ok, 1'b0,
                                   alone_hdr_len, 11'd0, 8'd0, w_nbuf + 10'd1);
  assign alone_cut = element_word(w_cur_id, w_used, w_vq, w_first_id, 1'b1, 1'b0, 1'b0,
                                  alone_hdr_len, 11'd0, 8'd0, w_nbuf);
  assign drop_frame = drop_word(hq_ptr, hq_nbeats);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      seg_push_kind[k] = CMD_WRITE;
      seg_push_payload[k] = '0;
    end
    case (action)
      DO_DROP: begin
        seg_push_kind[0] = CMD_DROP;
        seg_push_payload[0] = drop_frame;
      end
      DO_CLOSE_ALONE,
      DO_CLOSE_OPEN: begin
        seg_push_kind[0] = CMD_PATCH;
        seg_push_payload[0] = close_patch;
        seg_push_kind[1] = CMD_ELEMENT;
        seg_push_payload[1] = close_last;
        seg_push_kind[2] = CMD_DROP;
        seg_push_payload[2] = drop_frame;
      end
      DO_MERGE: begin
        seg_push_payload[0] = write_word(a_wptr, b_len1, {4'd0, h_hdr_len}, hq_ptr, b_spill ? 7'd0 : hq_nbeats);
        seg_push_kind[1] = CMD_ELEMENT;
        seg_push_payload[1] = retire_element;
        seg_push_payload[2] = write_word({a_buf_addr, 6'd0}, c_len2, {4'd0, h_hdr_len} + b_len1[10:0], hq_ptr,
                                         c_merge_more ? 7'd0 : hq_nbeats);
      end
      DO_HOLD: begin
        seg_push_payload[0] = write_word(c_hold_addr1, c_hold_len1, {4'd0, h_hdr_len}, hq_ptr,
                                         (c_hold_len2 == 12'd0) ? hq_nbeats : 7'd0);
        seg_push_payload[1] = write_word(c_hold_addr2, c_hold_len2, {4'd0, h_hdr_len} + c_hold_len1[10:0], hq_ptr,
                                         hq_nbeats);
      end
      DO_TAKE: begin
        seg_push_kind[0] = CMD_ELEMENT;
        seg_push_payload[0] = retire_element;
        seg_push_payload[1] = write_word(c_take_addr, c_place, job_src[10:0], hq_ptr, c_take_more ? 7'd0 : hq_nbeats);
        seg_push_kind[2] = CMD_ELEMENT;
        seg_push_payload[2] = alone_last;
      end
      DO_NONE: begin
        seg_push_kind[0] = CMD_PATCH;
        seg_push_payload[0] = close_patch;
        seg_push_kind[1] = CMD_ELEMENT;
        seg_push_payload[1] = none_close ? close_last : alone_cut;
        seg_push_kind[2] = CMD_DROP;
        seg_push_payload[2] = drop_frame;
      end
      default: begin
        seg_push_kind[0] = CMD_WRITE;
      end
    endcase
  end


  // buffer entries released or taken by the slot
  logic ahead_arrived_now;
  logic finish;
  logic want_request;
  logic adopt_ahead;
  logic prefetch;

  assign ahead_arrived_now = entry_arrived[a_ahead_entry];

  always_comb begin
    seg_done_valid = 1'b0;
    seg_done_entry = a_ahead_entry;
    seg_done_release = 1'b1;
    case (action)
      DO_MERGE: begin
        seg_done_valid = merge_retire || (c_merge_more && a_ahead_ok);
        seg_done_release = 1'b0;
      end
      DO_CLOSE_ALONE,
      DO_CLOSE_OPEN: begin
        seg_done_valid = a_ahead_hit && ahead_arrived_now;
      end
      DO_TAKE: begin
        seg_done_valid = 1'b1;
        seg_done_entry = await_entry;
        seg_done_release = 1'b0;
      end
      DO_NONE: begin
        seg_done_valid = 1'b1;
        seg_done_entry = await_entry;
      end
      default: begin
        seg_done_valid = 1'b0;
      end
    endcase
    if (!commit) begin
      seg_done_valid = 1'b0;
    end
  end

  always_comb begin
    finish = 1'b0;
    want_request = 1'b0;
    adopt_ahead = 1'b0;
    prefetch = 1'b0;
    case (action)
      DO_DROP,
      DO_NONE: begin
        finish = 1'b1;
      end
      DO_ALONE,
      DO_CLOSE_ALONE,
      DO_OPEN,
      DO_CLOSE_OPEN: begin
        want_request = 1'b1;
      end
      DO_MERGE: begin
        finish = !c_merge_more;
        adopt_ahead = c_merge_more && a_ahead_wait;
        want_request = c_merge_more && !a_ahead_wait;
        prefetch = !c_merge_more && (!a_ahead_hit || merge_retire);
      end
      DO_HOLD: begin
        finish = 1'b1;
        prefetch = !a_ahead_hit;
      end
      DO_TAKE: begin
        finish = !c_take_more;
        want_request = c_take_more;
        prefetch = !c_take_more && !job_alone;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // registered effects of the slot, used in phase 7
  logic wb_state;
  logic wb_key;
  logic wb_open;
  logic wb_close;
  logic wb_finish;
  logic wb_prefetch;
  logic wb_request;
  logic [STAT_W-1:0] wb_stats;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wb_state <= 1'b0;
      wb_key <= 1'b0;
      wb_open <= 1'b0;
      wb_close <= 1'b0;
      wb_finish <= 1'b0;
      wb_prefetch <= 1'b0;
      wb_request <= 1'b0;
      wb_stats <= '0;
    end else if (phase_select) begin
      wb_state <= commit && (action == DO_OPEN || action == DO_CLOSE_OPEN || action == DO_MERGE
                             || action == DO_HOLD || (action == DO_TAKE && !job_alone));
      wb_key <= commit && (action == DO_OPEN || action == DO_CLOSE_OPEN || (action == DO_TAKE && !job_alone && take_first));
      wb_open <= commit && (action == DO_OPEN || action == DO_CLOSE_OPEN);
      wb_close <= commit && (action == DO_CLOSE_ALONE || (action == DO_NONE && !job_alone));
      wb_finish <= commit && finish;
      wb_prefetch <= commit && prefetch;
      wb_request <= commit && want_request;
      wb_stats[0] <= commit && (action == DO_OPEN || action == DO_CLOSE_OPEN || action == DO_MERGE || action == DO_HOLD);
      wb_stats[1] <= commit && (act_close || (action == DO_NONE && w_nbuf != 10'd0)
                                || (action == DO_TAKE && take_last_alone));
      wb_stats[2] <= commit && ((action == DO_TAKE && take_last_alone) || (action == DO_NONE && job_alone && w_nbuf != 10'd0));
      wb_stats[3] <= commit && round_new && hq_keyed && !hq_abort && !hq_csum_ok;
      wb_stats[4] <= commit && act_close && (|w_range_valid);
      wb_stats[5] <= 1'b0;
      wb_stats[6] <= 1'b0;
    end else begin
      wb_stats <= '0;
    end
  end

  // phase 6: working copy
  always_ff @(posedge core_clk) begin
    if (commit) begin
      case (action)
        DO_OPEN,
        DO_CLOSE_OPEN: begin
          w_base <= s_seq;
          w_next <= 16'd0 - {9'd0, h_hdr_len};
          w_segs <= 8'd1;
          w_partial <= h_partial;
          w_l3 <= s_l3;
          w_ts <= h_ts;
          w_used <= '0;
          w_room <= '0;
          w_nbuf <= '0;
          w_tsval <= hq_tsval;
          w_tsecr <= hq_tsecr;
          w_first_addr <= '0;
          w_first_id <= '0;
          w_first_len <= h_paylen[10:0];
          w_vq <= hq_key[111:96];
          w_open <= time_now;
          for (int i = 0; i < RANGES; i++) begin
            w_start[i] <= '0;
            w_end[i] <= '0;
          end
          job_alone <= 1'b0;
          job_left <= h_write_len;
          job_src <= '0;
        end
        DO_ALONE,
        DO_CLOSE_ALONE: begin
          w_used <= '0;
          w_room <= '0;
          w_nbuf <= '0;
          w_vq <= hq_key[111:96];
          job_alone <= 1'b1;
          job_left <= h_write_len;
          job_src <= '0;
        end
        DO_MERGE: begin
          w_segs <= w_segs + 8'd1;
          job_alone <= 1'b0;
          if (!c_merge_more) begin
            w_next <= c_merge_end;
            if (merge_retire) begin
              w_used <= c_merge_used;
              w_room <= c_merge_room;
              w_nbuf <= w_nbuf + 10'd1;
            end else begin
              w_used <= c_merge_used;
              w_room <= c_merge_room;
            end
            for (int i = 0; i < RANGES; i++) begin
              if (c_join[i]) begin
                w_start[i] <= '0;
                w_end[i] <= '0;
              end
            end
          end else if (a_ahead_ok) begin
            w_used <= a_buf_len;
            w_room <= '0;
            w_nbuf <= w_nbuf + 10'd1;
            w_next <= c_more_next;
            job_left <= 12'(b_after_room - a_buf_len);
            job_src <= c_more_src;
          end else begin
            w_used <= w_used + w_room;
            w_room <= '0;
            w_next <= c_more_next;
            job_left <= b_after_room[11:0];
            job_src <= c_more_src;
          end
        end
        DO_HOLD: begin
          w_segs <= w_segs + 8'd1;
          if (!c_hold_extend) begin
            w_start[c_hold_range] <= start16;
          end
          w_end[c_hold_range] <= end17[15:0];
        end
        DO_TAKE: begin
          if (take_first) begin
            w_first_addr <= a_buf_addr;
            w_first_id <= a_buf_id;
          end
          w_used <= c_take_used;
          w_room <= c_take_room;
          w_nbuf <= w_nbuf + 10'd1;
          if (!job_alone) begin
            w_next <= c_take_next;
          end
          job_left <= c_take_left;
          job_src <= c_take_src;
        end
        default: begin
        end
      endcase
    end else if (load) begin
      w_base <= state_read_data[S_BASE +: 32];
      w_next <= state_read_data[S_NEXT +: 16];
      w_segs <= state_read_data[S_SEGS +: 8];
      w_partial <= state_read_data[S_PARTIAL +: 16];
      w_l3 <= state_read_data[S_L3 +: 3];
      w_ts <= state_read_data[S_TS];
      w_used <= state_read_data[S_USED +: 16];
      w_room <= state_read_data[S_ROOM +: 16];
      w_nbuf <= state_read_data[S_NBUF +: 10];
      w_tsval <= state_read_data[S_TSVAL +: 32];
      w_tsecr <= state_read_data[S_TSECR +: 32];
      w_first_addr <= key_read_data[K_FIRST_ADDR +: 58];
      w_first_id <= key_read_data[K_FIRST_ID +: 16];
      w_first_len <= key_read_data[K_FIRST_LEN +: 11];
      w_vq <= key_read_data[96 +: 16];
      w_open <= key_read_data[K_OPEN +: 8];
      for (int i = 0; i < RANGES; i++) begin
        w_start[i] <= range_read_data[32*i +: 16];
        w_end[i] <= range_read_data[32*i+16 +: 16];
      end
    end
  end

  // current buffer fields
  always_ff @(posedge core_clk) begin
    if (commit && take_buffer) begin
      w_cur_addr <= a_buf_addr;
      w_cur_id <= a_buf_id;
    end else if (commit && drop_buffer) begin
      w_cur_addr <= '0;
      w_cur_id <= '0;
    end else if (load) begin
      w_cur_addr <= state_read_data[S_CUR_ADDR +: 58];
      w_cur_id <= state_read_data[S_CUR_ID +: 16];
    end
  end

  // job and await state
  logic request_pending;
  logic request_take;

  // A new segment that will surely open a context or go alone asks for its buffer in
  // phase 4, as soon as its hit and mergeable are known, to shorten the wait.
  logic early_request;
  logic requested_early;

  assign early_request = phase_compare && round_valid && round_new && !hq_abort
                         && (!hq_keyed || !h_mergeable || !a_hit);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      requested_early <= 1'b0;
    end else if (early_request) begin
      requested_early <= 1'b1;
    end else if (phase_write) begin
      requested_early <= 1'b0;
    end
  end

  assign request_take = bm_req_valid && bm_req_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      await_valid <= 1'b0;
      await_requested <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      if (start_new) begin
        job_active <= 1'b1;
      end
      if (phase_write && wb_finish) begin
        job_active <= 1'b0;
      end
      if (early_request) begin
        await_valid <= 1'b1;
        await_requested <= 1'b0;
        request_pending <= 1'b1;
      end
      if (commit) begin
        if (want_request && !requested_early) begin
          await_valid <= 1'b1;
          await_requested <= 1'b0;
        end else if (adopt_ahead) begin
          await_valid <= 1'b1;
          await_requested <= 1'b1;
        end else if (action == DO_TAKE || action == DO_NONE) begin
          await_valid <= 1'b0;
          await_requested <= 1'b0;
        end
      end
      if (phase_write && wb_request && !requested_early) begin
        request_pending <= 1'b1;
      end
      if (request_pending && request_take) begin
        request_pending <= 1'b0;
        await_requested <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit && adopt_ahead) begin
      await_entry <= a_ahead_entry;
    end else if (request_pending && request_take) begin
      await_entry <= bm_req_entry;
    end
  end

  assign hq_pop = phase_write && round_valid && wb_finish;
  assign ring_pop = hq_pop && hq_keyed;

  // Buffer requests: the awaited one until taken, or one try to fetch ahead. The table
  // grants a fetch ahead only while it keeps an entry open besides, and a context that
  // misses asks again at the end of its next slot.
  assign bm_req_valid = request_pending || (phase_write && wb_prefetch);
  assign bm_req_ahead = !request_pending;
  assign bm_req_ctx = seg_ctx;
  assign bm_req_gen = gen_q[seg_ctx];
  assign bm_req_vq = hq_key[111:96];

  // close lane: one context per slot, from a none response or the scan
  logic [BUF_TAG_W:0] none_ahead;
  logic [BUF_TAG_W:0] scan_ahead;
  logic [3:0]         none_hold;
  logic [3:0]         scan_hold;
  logic               take_none;
  logic [CTX_W-1:0]     c_target;
  logic                 c_none;
  logic [BUF_TAG_W:0]   none_pick;
  logic [CTX_W-1:0]     scan_ctx;
  logic [57:0]          c_first_addr;
  logic [15:0]          c_first_id;
  logic [10:0]          c_first_len;
  logic [15:0]          c_vq;
  logic [7:0]           c_open;
  logic [15:0]          c_next;
  logic [7:0]           c_segs;
  logic [15:0]          c_partial;
  logic [2:0]           c_l3;
  logic                 c_ts;
  logic [15:0]          c_cur_id;
  logic [15:0]          c_used;
  logic [9:0]           c_nbuf;
  logic [RANGES-1:0]    c_range_valid;
  logic                 c_ctx_valid;
  logic                 c_busy;
  logic                 c_go;
  logic                 c_ahead_hit;
  logic [BUF_TAG_W-1:0] c_ahead_entry;
  logic                 c_hold_hit;
  logic [2:0]           c_hold_index;
  logic [7:0]           c_carried;
  logic                 scan_data_valid;
  logic                 scan_close;
  logic                 clear_valid;

  // An entry found in phase 0 is still a none ahead buffer in phase 2, because only the
  // slot's closes in phases 6 and 7 clear one.
  logic [CTX_W-1:0] none_owner;
  logic [CTX_W-1:0] none_owner_search;

  always_ff @(posedge core_clk) begin
    if (phase_read) begin
      none_owner <= entry_owner[none_pick[BUF_TAG_W-1:0]];
      none_owner_search <= entry_owner[none_pick[BUF_TAG_W-1:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_take) begin
      none_pick <= '0;
      for (int i = BUF_ENTRIES - 1; i >= 0; i--) begin
        if (entry_ahead[i] && entry_arrived[i] && entry_none[i]) begin
          none_pick <= {1'b1, BUF_TAG_W'(i)};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_load) begin
      if (take_none) begin
        c_target <= none_owner;
        c_none <= 1'b1;
      end else begin
        c_target <= scan_ctx;
        c_none <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_compare) begin
      c_first_addr <= key_read_data[K_FIRST_ADDR +: 58];
      c_first_id <= key_read_data[K_FIRST_ID +: 16];
      c_first_len <= key_read_data[K_FIRST_LEN +: 11];
      c_vq <= key_read_data[96 +: 16];
      c_open <= key_read_data[K_OPEN +: 8];
      c_next <= state_read_data[S_NEXT +: 16];
      c_segs <= state_read_data[S_SEGS +: 8];
      c_partial <= state_read_data[S_PARTIAL +: 16];
      c_l3 <= state_read_data[S_L3 +: 3];
      c_ts <= state_read_data[S_TS];
      c_cur_id <= state_read_data[S_CUR_ID +: 16];
      c_used <= state_read_data[S_USED +: 16];
      c_nbuf <= state_read_data[S_NBUF +: 10];
      for (int i = 0; i < RANGES; i++) begin
        c_range_valid[i] <= range_read_data[32*i +: 16] != range_read_data[32*i+16 +: 16];
      end
    end
  end

  // The lane's own searches run on both candidates in phase 2 and follow the choice.

  assign none_ahead = ahead_of(none_owner_search, entry_ahead, entry_owner);
  assign scan_ahead = ahead_of(scan_ctx, entry_ahead, entry_owner);
  assign none_hold = hold_of(none_owner_search, hold_valid, hold_ctx);
  assign scan_hold = hold_of(scan_ctx, hold_valid, hold_ctx);
  assign take_none = none_pick[BUF_TAG_W] && !busy_of(none_owner, ring_held, ring_ctx);

  logic [BUF_TAG_W:0] none_ahead_q;
  logic [BUF_TAG_W:0] scan_ahead_q;
  logic [3:0]         none_hold_q;
  logic [3:0]         scan_hold_q;

  always_ff @(posedge core_clk) begin
    if (phase_load) begin
      none_ahead_q <= none_ahead;
      scan_ahead_q <= scan_ahead;
      none_hold_q <= none_hold;
      scan_hold_q <= scan_hold;
    end
    if (phase_scan) begin
      c_ahead_hit <= c_none ? none_ahead_q[BUF_TAG_W] : scan_ahead_q[BUF_TAG_W];
      c_ahead_entry <= c_none ? none_ahead_q[BUF_TAG_W-1:0] : scan_ahead_q[BUF_TAG_W-1:0];
      c_hold_hit <= c_none ? none_hold_q[3] : scan_hold_q[3];
      c_hold_index <= c_none ? none_hold_q[2:0] : scan_hold_q[2:0];
    end
  end

  // Valid bits change only in phase 7 and the ring only grows before then, so both are
  // taken in phases 3 and 4 together with the lookups that enter the ring meanwhile.
  logic [7:0] c_valid_group;

  always_ff @(posedge core_clk) begin
    if (phase_scan) begin
      c_valid_group <= valid_q[8*c_target[5:3] +: 8];
      c_busy <= busy_of(c_target, ring_held, ring_ctx) || (recent_valid && recent_ctx == c_target)
                || (lk_valid && lk_ctx == c_target);
    end else if (phase_compare) begin
      c_ctx_valid <= c_valid_group[c_target[2:0]];
      c_busy <= c_busy || (lk_valid && lk_ctx == c_target);
    end
  end
  assign scan_data_valid = phase_classify && !c_none && queue_room;

  // A lookup that ends in phase 5 read the context as valid, so it holds off the close too.
  logic c_busy_now;

  assign c_busy_now = c_busy || (lk_valid && lk_ctx == c_target);

  logic c_go_next;

  assign c_go_next = c_none ? (c_ctx_valid && !c_busy_now && queue_room) : scan_close;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c_go <= 1'b0;
    end else if (phase_classify) begin
      c_go <= c_go_next;
    end else if (phase_write) begin
      c_go <= 1'b0;
    end
  end

  logic [7:0] c_held_low;
  logic [7:0] c_held_high;

  always_ff @(posedge core_clk) begin
    if (phase_classify) begin
      c_held_low <= c_hold_hit ? hold_count[c_hold_index][0] + hold_count[c_hold_index][1] : 8'd0;
      c_held_high <= c_hold_hit ? hold_count[c_hold_index][2] + hold_count[c_hold_index][3] : 8'd0;
    end
    if (phase_select) begin
      c_carried <= c_segs - c_held_low - c_held_high;
    end
  end

  assign clear_valid = phase_write && (wb_open || wb_close);

  lro_timeout u_timeout (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .cfg_timeout     (cfg_timeout),
    .cfg_flush       (cfg_flush),
    .scan_ctx        (scan_ctx),
    .scan_data_valid (scan_data_valid),
    .scan_open_time  (c_open),
    .scan_ctx_valid  (c_ctx_valid),
    .scan_ctx_busy   (c_busy_now),
    .clear_valid     (clear_valid),
    .clear_ctx       (seg_ctx),
    .time_now        (time_now),
    .close_valid     (scan_close)
  );

  // Enable travels with every frame, and clearing it closes no context.
  logic unused_enable;

  assign unused_enable = cfg_enable;

  // phase 7: the lane's close
  logic c_close;

  assign c_close = phase_write && c_go;

  // The lane's close clears the valid bit in phase 7, after a lookup may have read the
  // key in phase 6. That lookup is shown the context as closed, so no context is ever
  // closed behind a lookup that found it open.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_valid[c] = valid_q[c] && !(c_go && c_target == CTX_W'(c));
    end
  end
  assign close_done_valid = c_close && c_ahead_hit && entry_arrived[c_ahead_entry];
  assign close_done_entry = c_ahead_entry;

  // queue pushes: the segment's in phase 6, the lane's in phase 7
  logic [2:0] plan_slot [3];
  logic [2:0] lane_slot;

  assign plan_slot[0] = queue_write;
  assign plan_slot[1] = queue_write + {2'd0, slot_plan[0]};
  assign plan_slot[2] = queue_write + {2'd0, slot_plan[0]} + {2'd0, slot_plan[1]};
  assign lane_slot = queue_write + {1'b0, push_number};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_write <= '0;
      push_number <= '0;
    end else begin
      entry_write <= '0;
      push_number <= '0;
      if (phase_classify && round_valid) begin
        for (int k = 0; k < 3; k++) begin
          if (slot_plan[k]) begin
            entry_write[plan_slot[k]] <= 1'b1;
          end
        end
        push_number <= {1'b0, slot_plan[0]} + {1'b0, slot_plan[1]} + {1'b0, slot_plan[2]};
      end
      if (phase_select && c_go) begin
        entry_write[lane_slot] <= 1'b1;
        entry_write[lane_slot + 3'd1] <= 1'b1;
        push_number <= 2'd2;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_classify) begin
      for (int k = 0; k < 3; k++) begin
        if (slot_plan[k]) begin
          entry_source[plan_slot[k]] <= 3'(k);
        end
      end
    end
    if (phase_select) begin
      entry_source[lane_slot] <= 3'd3;
      entry_source[lane_slot + 3'd1] <= 3'd4;
    end
  end

  logic [15:0] lane_patch_length;
  logic [15:0] lane_patch_checksum;

  always_ff @(posedge core_clk) begin
    if (phase_classify) begin
      lane_patch_length <= patch_length(c_ts, c_next);
      lane_patch_checksum <= ~ones_add(c_partial, patch_length(c_ts, c_next));
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      source_kind[k] = seg_push_kind[k];
      source_payload[k] = seg_push_payload[k];
    end
    source_kind[3] = CMD_PATCH;
    source_payload[3] = patch_word(c_first_addr, c_l3, lane_patch_length, lane_patch_checksum);
    source_kind[4] = CMD_ELEMENT;
    source_payload[4] = close_element(c_cur_id, c_used, c_vq, c_first_id, c_l3, c_ts, c_first_len,
                                      c_carried, c_nbuf);
  end

  // buffer entry flags
  logic                 taken_valid;
  logic [BUF_TAG_W-1:0] taken_entry;
  logic                 taken_ahead;
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_ahead <= '0;
      entry_arrived <= '0;
      entry_none <= '0;
    end else begin
      for (int e = 0; e < BUF_ENTRIES; e++) begin
        if (event_take && event_owned && bm_arr_entry == BUF_TAG_W'(e)) begin
          entry_arrived[e] <= 1'b1;
          entry_none[e] <= bm_arr_none;
        end
        if (taken_valid && taken_entry == BUF_TAG_W'(e)) begin
          entry_ahead[e] <= taken_ahead;
          entry_arrived[e] <= 1'b0;
          entry_none[e] <= 1'b0;
        end
        if (seg_done_valid && seg_done_entry == BUF_TAG_W'(e)) begin
          entry_ahead[e] <= 1'b0;
          entry_arrived[e] <= 1'b0;
          entry_none[e] <= 1'b0;
        end
        if (commit && act_close && a_ahead_hit && a_ahead_entry == BUF_TAG_W'(e)) begin
          entry_ahead[e] <= 1'b0;
        end
        if (c_close && c_ahead_hit && c_ahead_entry == BUF_TAG_W'(e)) begin
          entry_ahead[e] <= 1'b0;
          entry_arrived[e] <= 1'b0;
          entry_none[e] <= 1'b0;
        end
      end
    end
  end

  // A taken request is entered a cycle late to keep the table's ready off the flag
  // enables. Its response needs several cycles, so no event can meet it earlier.

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= request_take;
    end
  end

  always_ff @(posedge core_clk) begin
    taken_entry <= bm_req_entry;
    taken_ahead <= !request_pending;
  end

  always_ff @(posedge core_clk) begin
    if (taken_valid) begin
      entry_owner[taken_entry] <= seg_ctx;
    end
  end

  // hold table
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      if (commit && action == DO_HOLD && !a_hold_hit) begin
        hold_valid[hold_free[2:0]] <= 1'b1;
      end
      if (commit && action == DO_MERGE && !c_merge_more && a_hold_hit && (w_range_valid & ~c_join) == '0) begin
        hold_valid[a_hold_index] <= 1'b0;
      end
      if (commit && act_close && a_hold_hit) begin
        hold_valid[a_hold_index] <= 1'b0;
      end
      if (c_close && c_hold_hit) begin
        hold_valid[c_hold_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit && action == DO_HOLD) begin
      if (a_hold_hit) begin
        hold_count[a_hold_index][c_hold_range] <= c_hold_count;
      end else begin
        hold_ctx[hold_free[2:0]] <= seg_ctx;
        for (int i = 0; i < RANGES; i++) begin
          hold_count[hold_free[2:0]][i] <= (2'(i) == c_hold_range) ? 8'd1 : 8'd0;
        end
      end
    end
    if (commit && action == DO_MERGE && !c_merge_more && a_hold_hit) begin
      for (int i = 0; i < RANGES; i++) begin
        if (c_join[i]) begin
          hold_count[a_hold_index][i] <= 8'd0;
        end
      end
    end
  end

  // context flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        gen_q[c] <= '0;
      end
    end else begin
      if (phase_write && wb_open) begin
        valid_q[seg_ctx_flops] <= 1'b1;
        gen_q[seg_ctx_flops] <= gen_q[seg_ctx_flops] + 1'b1;
      end
      if (phase_write && wb_close) begin
        valid_q[seg_ctx_flops] <= 1'b0;
      end
      if (c_close) begin
        valid_q[c_target] <= 1'b0;
      end
    end
  end

  // RAM ports
  logic seg_read;
  logic seg_write_state;
  logic seg_write_key;

  assign seg_read = phase_read && round_valid && round_read;
  assign seg_write_state = phase_write && round_valid && wb_state;
  assign seg_write_key = phase_write && round_valid && wb_key;

  assign key_read_enable = seg_read || phase_scan;
  assign key_write_enable = seg_write_key;
  assign key_address = phase_scan ? c_target : seg_ctx;
  always_comb begin
    key_write_data[111:0] = hq_key;
    key_write_data[K_FIRST_ADDR +: 58] = w_first_addr;
    key_write_data[K_FIRST_ID +: 16] = w_first_id;
    key_write_data[K_ACK +: 32] = hq_ack;
    key_write_data[K_WINDOW +: 16] = hq_window;
    key_write_data[K_ECN +: 2] = hq_ecn;
    key_write_data[K_PSH] = hq_flags[3];
    key_write_data[K_FIRST_LEN +: 11] = w_first_len;
    key_write_data[K_OPEN +: 8] = w_open;
  end

  assign state_enable = seg_read || phase_scan || seg_write_state;
  assign state_write_enable = seg_write_state;
  assign state_address = phase_scan ? c_target : seg_ctx;
  assign state_write_data = {w_tsecr, w_tsval, w_nbuf, w_room, w_used, w_cur_id, w_cur_addr, w_ts, w_l3,
                             w_partial, w_segs, w_next, w_base};

  assign range_read_enable = seg_read || phase_scan;
  assign range_read_address = phase_scan ? c_target : seg_ctx;
  assign range_write_enable = seg_write_state;
  assign range_write_address = seg_ctx;
  assign range_write_mask = '1;

  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      range_write_data[32*i +: 16] = w_start[i];
      range_write_data[32*i+16 +: 16] = w_end[i];
    end
  end

  // statistics: the segment's pulses leave in phase 0, the lane's in phase 1
  logic [STAT_W-1:0] stat_q;
  logic              lane_packet;
  logic              lane_hole;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_packet <= 1'b0;
      lane_hole <= 1'b0;
      stat_q <= '0;
    end else begin
      lane_packet <= c_close;
      lane_hole <= c_close && (|c_range_valid);
      stat_q <= wb_stats;
      stat_q[1] <= wb_stats[1] || lane_packet;
      stat_q[4] <= wb_stats[4] || lane_hole;
      stat_q[5] <= event_take && bm_arr_none;
    end
  end

  assign stat_event = stat_q;

  // Each ring entry notes whether its context was opened again after the lookup,
  // since a 2-bit generation can come round to the same value.
  logic [RING_DEPTH-1:0] ring_reopened;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (lk_valid && ring_tail == 4'(i)) begin
        ring_reopened[i] <= 1'b0;
      end else if (phase_write && wb_open && ring_ctx[i] == seg_ctx) begin
        ring_reopened[i] <= 1'b1;
      end
    end
  end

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

  // checks
  always_ff @(posedge core_clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      assert (phase == 8'(1 << slot_phase))
        else $error("slot phase copy out of step");
      assert (!hq_pop || hq_valid)
        else $error("segment finished without a queue head");
      assert (!(start_new || start_cont) || phase_take)
        else $error("segment taken outside phase 0");
      assert (!(lk_valid && ring_count == 5'(RING_DEPTH)) || ring_pop)
        else $error("busy ring overflow");
      assert (!ring_pop || ring_count != 5'd0)
        else $error("busy ring popped while empty");
      assert ({1'b0, queue_count} + {3'd0, push_number} <= 5'(QUEUE_DEPTH) + {4'd0, queue_pop})
        else $error("command queue overflow");
      assert (!(c_close && wb_open && c_target == seg_ctx) && !(c_close && wb_close && c_target == seg_ctx))
        else $error("scanner and segment close one context in one slot");
      assert (!c_close || !busy_of(c_target, ring_held, ring_ctx))
        else $error("lane closed a busy context");
      assert (!c_close || c_nbuf != 10'd0)
        else $error("scanner closed a context that holds no buffer");
      assert (!(seg_done_valid && close_done_valid))
        else $error("two buffer entries done in one cycle");
      assert (!(seg_done_valid || close_done_valid) || !(event_take && !event_owned))
        else $error("stale release meets a slot release");
      assert (!(job_active && !round_valid && phase_take) || await_valid)
        else $error("segment in hand with nothing to wait for");
      assert (!(phase_write && round_valid && (wb_state || wb_key)) || busy_of(seg_ctx, ring_held, ring_ctx))
        else $error("context written outside its busy time");
      assert (!(phase_classify && round_valid && round_new && hq_keyed && !hq_abort && hq_gen == gen_q[seg_ctx]
                && !ring_reopened[ring_head] && a_valid && hq_hit != a_hit))
        else $error("lookup hit disagrees with the repeated lookup");
      assert (!(bm_req_valid && !bm_req_ready && !request_pending) || phase_write)
        else $error("fetch-ahead request outside phase 7");
      assert (!(event_take && entry_ahead[bm_arr_entry]) || (bm_arr_ctx == entry_owner[bm_arr_entry]
              && bm_arr_gen == gen_q[bm_arr_ctx]))
        else $error("arrival for an ahead buffer of another context");
      assert (!(phase_scan && round_valid && !round_new) || (bm_rd_state == 2'd2 && bm_rd_address[5:0] == 6'd0))
        else $error("awaited buffer read before it arrived");
      assert (!(phase_scan && round_valid && !round_new && !job_alone) || bm_rd_ctx == seg_ctx)
        else $error("awaited buffer of another context");
      assert (!(phase_scan && round_valid && round_new && seg_ahead[BUF_TAG_W]) || bm_rd_gen == gen_q[seg_ctx])
        else $error("ahead buffer of an older generation");
    end
  end

endmodule
