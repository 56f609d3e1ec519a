// Egress of the reassembly slice, which turns staged payload into aligned guest write bursts.
// Commands are decoded one ahead and a planner expands each into tokens, one a cycle
// (data step, element, or the priming read of a misaligned write). A token reserves one of
// four slots at issue, and its ring read follows in token order once the bank is free,
// landing in the slot byte-rotated two cycles after the grant. A data step leaves merged
// with the step before it, and the first step of a burst carries the burst's address beside
// its data, so an address costs no item of its own.
// A buffer release enters the decode stage only in a cycle without a command, so it
// leaves behind every write the context engine had queued before it.
module lro_egress
  import lro_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // commands from the context engine, in order
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [1:0]                  cmd_kind,
  input  logic [CPL_W-1:0]            cmd_data,

  // buffer releases from the buffer table
  input  logic                        rel_valid,
  output logic                        rel_ready,
  input  logic [15:0]                 rel_vq,
  input  logic [15:0]                 rel_id,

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
  output logic                        eg_last,
  output logic [EG_ADDRESS_W-1:0]     eg_address,
  output logic [EG_LENGTH_W-1:0]      eg_length
);

  // command kinds and fields
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_DROP = 2'd1;
  localparam logic [1:0] CMD_PATCH = 2'd2;
  localparam logic [1:0] CMD_ELEMENT = 2'd3;

  localparam int F_ADDR_LSB = 0;
  localparam int F_LEN_LSB = 64;
  localparam int F_SRC_LSB = 76;
  localparam int F_PTR_LSB = 87;
  localparam int F_FREE_LSB = 96;
  localparam int F_PATCH_LSB = 64;

  // token kinds (a patch beat leaves as write data)
  localparam logic [1:0] TK_PRIME = 2'd0;
  localparam logic [1:0] TK_DATA = 2'd1;
  localparam logic [1:0] TK_ELEMENT = 2'd2;
  localparam logic [1:0] TK_PATCH = 2'd3;

  // egress item of a release, with the element's id and virtqueue fields
  localparam logic [1:0] EG_RELEASE = 2'd3;

  // strobes of the patched bytes (total length at +2, checksum at +10)
  localparam logic [KEEP_W-1:0] PATCH_KEEP = 32'h0000_0C0C;

  localparam int SLOTS = 4;
  localparam int LANES = KEEP_W;

  function automatic logic [DATA_W-1:0] rotate_data(input logic [DATA_W-1:0] value,
                                                    input logic [4:0] lanes);
    logic [DATA_W-1:0] result;
    result = value;
    for (int k = 0; k < 5; k++) begin
      if (lanes[k]) begin
        result = (result << (8 << k)) | (result >> (DATA_W - (8 << k)));
      end
    end
    return result;
  endfunction

  function automatic logic [LANES-1:0] rotate_keep(input logic [LANES-1:0] value,
                                                   input logic [4:0] lanes);
    logic [LANES-1:0] result;
    result = value;
    for (int k = 0; k < 5; k++) begin
      if (lanes[k]) begin
        result = (result << (1 << k)) | (result >> (LANES - (1 << k)));
      end
    end
    return result;
  endfunction

  // next burst length, bounded by 16 beats, the beats left and the 4 KB line
  function automatic logic [3:0] burst_length(input logic [7:0] beats_left_m1,
                                              input logic [6:0] block_low);
    logic [6:0] to_line_m1;
    logic [3:0] result;
    to_line_m1 = ~block_low;
    result = beats_left_m1 < 8'd15 ? beats_left_m1[3:0] : 4'd15;
    if (to_line_m1 < 7'(result)) begin
      result = to_line_m1[3:0];
    end
    return result;
  endfunction

  // the next burst takes every beat left
  function automatic logic burst_final(input logic [7:0] beats_left_m1,
                                       input logic [6:0] block_low);
    return {4'd0, burst_length(beats_left_m1, block_low)} == beats_left_m1;
  endfunction

  // decode stage

  logic                               d_valid;
  logic                               d_direct;
  logic                               d_element;
  logic                               d_release;
  logic                               d_patch;
  logic [CPL_W-1:0]                   d_payload;
  logic [6:0]                         d_free;
  logic [RING_W-1:0]                  d_ptr;
  logic [RING_W-1:0]                  d_ring;
  logic [4:0]                         d_rotate;
  logic                               d_prime;
  logic [4:0]                         d_first_lane;
  logic [4:0]                         d_last_lane;
  logic [11:0]                        d_length;
  logic [7:0]                         d_dst_beats_m1;
  logic [58:0]                        d_block;
  logic                               d_wrap;

  logic                               d_take;
  logic                               cmd_take;
  logic                               rel_take;

  logic [63:0]                        cmd_address;
  logic [11:0]                        cmd_length;
  logic [10:0]                        cmd_source;
  logic [RING_W-1:0]                  cmd_ptr;
  logic [4:0]                         write_lane;
  logic [4:0]                         source_lane;
  logic [7:0]                         dest_beats_m1;
  logic [4:0]                         header_lane;
  logic                               header_wraps;

  assign cmd_address = cmd_data[F_ADDR_LSB +: 64];
  assign cmd_length = cmd_data[F_LEN_LSB +: 12];
  assign cmd_source = cmd_data[F_SRC_LSB +: 11];
  assign cmd_ptr = cmd_data[F_PTR_LSB +: RING_W];

  assign write_lane = cmd_address[4:0];
  assign source_lane = cmd_source[4:0];
  assign dest_beats_m1 = 8'(({8'd0, write_lane} + {1'b0, cmd_length} - 13'd1) >> 5);

  // Patch bytes run from header +2 to +11, so a header at lane 30 or 31 starts in the next
  // block. The planner then steps the block once and waits a cycle for the carry.
  assign header_lane = cmd_address[4:0];
  assign header_wraps = header_lane >= 5'd30;

  assign cmd_ready = !d_valid || d_take;
  assign cmd_take = cmd_valid && cmd_ready;
  // The release waits for an empty decode stage, so its ready comes from registers only.
  assign rel_ready = !d_valid && !cmd_valid;
  assign rel_take = rel_valid && rel_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (cmd_ready) begin
      d_valid <= cmd_valid || rel_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rel_take) begin
      d_direct <= 1'b1;
      d_element <= 1'b0;
      d_release <= 1'b1;
      d_patch <= 1'b0;
      d_payload <= '0;
      d_payload[EL_VQ_LSB +: 16] <= rel_vq;
      d_payload[EL_ID_LSB +: 16] <= rel_id;
      d_free <= 7'd0;
    end
    if (cmd_take) begin
      d_direct <= cmd_kind == CMD_ELEMENT || cmd_kind == CMD_DROP || (cmd_kind == CMD_WRITE && cmd_length == 12'd0);
      d_element <= cmd_kind == CMD_ELEMENT;
      d_release <= 1'b0;
      d_patch <= cmd_kind == CMD_PATCH;
      d_payload <= cmd_data;
      d_free <= cmd_kind == CMD_WRITE || cmd_kind == CMD_DROP ? cmd_data[F_FREE_LSB +: 7] : 7'd0;
      d_ptr <= cmd_ptr;
      d_ring <= cmd_ptr + {3'd0, cmd_source[10:5]};
      if (cmd_kind == CMD_PATCH) begin
        d_rotate <= header_lane;
        d_prime <= header_wraps;
        d_first_lane <= 5'd2;
        d_last_lane <= 5'd11;
        d_length <= 12'd10;
        d_dst_beats_m1 <= {7'd0, header_lane >= 5'd21 && !header_wraps};
        d_block <= cmd_address[63:5];
        d_wrap <= header_wraps;
      end else begin
        d_rotate <= write_lane - source_lane;
        d_prime <= write_lane < source_lane;
        d_first_lane <= source_lane;
        d_last_lane <= source_lane + cmd_length[4:0] - 5'd1;
        d_length <= cmd_length;
        d_dst_beats_m1 <= dest_beats_m1;
        d_block <= cmd_address[63:5];
        d_wrap <= 1'b0;
      end
    end
  end

  // planner

  logic                               p_valid;
  logic                               p_patch;
  logic                               p_address_next;
  logic [RING_W-1:0]                  p_ring;
  logic [7:0]                         p_src_left_m1;
  logic                               p_src_active;
  logic                               p_first_read;
  logic                               p_first_step;
  logic                               p_primed;
  logic [4:0]                         p_rotate;
  logic [LANES-1:0]                   p_first_keep;
  logic [LANES-1:0]                   p_last_keep;
  logic [51:0]                        p_block_high;
  logic                               p_low_full;
  logic [6:0]                         p_block_low;
  logic                               p_carry;
  logic                               p_hold;
  logic [8:0]                         p_dst_left_m1;
  logic [3:0]                         p_burst_left_m1;
  logic [3:0]                         p_awlen;
  logic                               p_final;
  logic [6:0]                         p_free;
  logic [31:0]                        p_patch_word;

  logic                               p_load;
  logic                               p_done;

  // token at issue
  logic                               tk_valid;
  logic                               tk_read;
  logic [1:0]                         tk_kind;
  logic                               tk_emit;
  logic                               tk_release;
  logic                               tk_step;
  logic                               tk_clear;
  logic                               tk_last;
  logic                               tk_prime;
  logic                               tk_start;
  logic [4:0]                         tk_rotate;
  logic [LANES-1:0]                   tk_keep;
  logic [DATA_W-1:0]                  tk_data;
  logic [6:0]                         tk_free;
  logic                               issue;
  logic                               credit;
  logic                               direct_issue;
  logic                               head_valid;
  logic                               pop;

  logic [2:0]                         b_count;
  logic [1:0]                         address_count;

  logic [DATA_W-1:0]                  patch_beat;

  // A slot freed by this cycle's pop can be taken again in the same cycle, which gives a
  // ring read one cycle of slack against the write in its bank.
  assign credit = b_count < 3'(SLOTS) || pop;

  // patch bytes, big-endian, rotated into their guest lanes
  always_comb begin
    patch_beat = '0;
    patch_beat[23:16] = p_patch_word[15:8];
    patch_beat[31:24] = p_patch_word[7:0];
    patch_beat[87:80] = p_patch_word[31:24];
    patch_beat[95:88] = p_patch_word[23:16];
    patch_beat = rotate_data(patch_beat, p_rotate);
  end

  always_comb begin
    tk_valid = 1'b0;
    tk_read = 1'b0;
    tk_kind = TK_DATA;
    tk_emit = 1'b0;
    tk_release = 1'b0;
    tk_step = 1'b0;
    tk_clear = 1'b0;
    tk_last = 1'b0;
    tk_prime = 1'b0;
    tk_start = 1'b0;
    tk_rotate = 5'd0;
    tk_keep = '0;
    tk_data = '0;
    tk_free = 7'd0;
    p_done = 1'b0;

    if (p_valid) begin
      tk_valid = !p_hold;
      tk_rotate = p_rotate;
      if (p_address_next && !p_primed && !p_patch) begin
        // A misaligned write reads its first ring beat in a token that sends nothing,
        // because the first beat it writes needs two ring beats.
        tk_kind = TK_PRIME;
        tk_prime = 1'b1;
        tk_read = 1'b1;
        tk_clear = 1'b1;
        tk_keep = p_first_keep & (p_src_left_m1 == 8'd0 ? p_last_keep : '1);
      end else begin
        tk_kind = p_patch ? TK_PATCH : TK_DATA;
        tk_read = p_src_active && !p_patch;
        tk_emit = p_primed;
        tk_start = p_primed && p_address_next;
        tk_step = 1'b1;
        tk_clear = p_first_step;
        tk_last = p_address_next ? p_awlen == 4'd0 : p_burst_left_m1 == 4'd0;
        p_done = p_primed && tk_last && (p_address_next ? p_final : p_dst_left_m1[8]);
        if (tk_start) begin
          tk_valid = !p_hold && address_count != 2'd2;
        end
        if (p_src_active) begin
          tk_keep = (p_first_read ? p_first_keep : '1) & (p_src_left_m1 == 8'd0 ? p_last_keep : '1);
        end
        if (p_patch) begin
          tk_data = patch_beat;
        end
        if (p_done) begin
          tk_free = p_free;
        end
      end
    end else if (d_valid && d_direct) begin
      tk_valid = 1'b1;
      tk_kind = d_element || d_release ? TK_ELEMENT : TK_DATA;
      tk_emit = d_element || d_release;
      tk_release = d_release;
      tk_data = {{(DATA_W - CPL_W){1'b0}}, d_payload};
      tk_free = d_free;
    end
  end

  assign issue = tk_valid && credit;
  assign direct_issue = issue && !p_valid;
  assign p_load = d_valid && !d_direct && (!p_valid || (issue && p_done));
  assign d_take = p_load || direct_issue;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_address_next <= 1'b0;
      p_src_active <= 1'b0;
      p_first_read <= 1'b0;
      p_first_step <= 1'b0;
      p_primed <= 1'b0;
      p_carry <= 1'b0;
      p_hold <= 1'b0;
      p_src_left_m1 <= '0;
      p_dst_left_m1 <= '0;
      p_burst_left_m1 <= '0;
      p_awlen <= '0;
      p_final <= 1'b0;
    end else if (p_load) begin
      p_valid <= 1'b1;
      p_address_next <= 1'b1;
      p_src_active <= 1'b1;
      p_first_read <= 1'b1;
      p_first_step <= 1'b1;
      p_primed <= !d_prime;
      p_carry <= d_wrap && d_block[6:0] == 7'h7f;
      p_hold <= d_wrap;
      p_src_left_m1 <= 8'(({8'd0, d_first_lane} + {1'b0, d_length} - 13'd1) >> 5);
      p_dst_left_m1 <= {1'b0, d_dst_beats_m1};
      p_burst_left_m1 <= '0;
      p_awlen <= burst_length(d_dst_beats_m1, d_block[6:0]);
      p_final <= burst_final(d_dst_beats_m1, d_block[6:0]);
    end else begin
      p_carry <= 1'b0;
      p_hold <= 1'b0;
      p_awlen <= burst_length(p_dst_left_m1[7:0], p_block_low);
      p_final <= burst_final(p_dst_left_m1[7:0], p_block_low);
      if (issue && p_valid) begin
        if (tk_prime) begin
          p_src_left_m1 <= p_src_left_m1 - 8'd1;
          p_src_active <= p_src_left_m1 != 8'd0;
          p_first_read <= 1'b0;
          p_first_step <= 1'b0;
          p_primed <= 1'b1;
        end else begin
          if (p_src_active) begin
            p_src_left_m1 <= p_src_left_m1 - 8'd1;
            p_src_active <= p_src_left_m1 != 8'd0;
            p_first_read <= 1'b0;
          end
          p_first_step <= 1'b0;
          p_primed <= 1'b1;
          if (tk_start) begin
            p_address_next <= 1'b0;
            p_burst_left_m1 <= p_awlen - 4'd1;
            p_dst_left_m1 <= p_dst_left_m1 + {5'h1f, ~p_awlen};
            p_carry <= ({1'b0, p_block_low} + {4'd0, p_awlen} + 8'd1) > 8'd127;
          end else if (p_primed) begin
            p_burst_left_m1 <= p_burst_left_m1 - 4'd1;
          end
          if (p_primed && tk_last) begin
            if (p_done) begin
              p_valid <= 1'b0;
            end else begin
              p_address_next <= 1'b1;
            end
          end
          // A one-beat burst that meets the 4 KB line is followed by the next burst of its
          // write. The planner waits a cycle, so that the length and block carry are fresh.
          if (tk_start && tk_last && !p_done) begin
            p_hold <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (p_load) begin
      p_patch <= d_patch;
      p_ring <= d_ring;
      p_rotate <= d_rotate;
      p_first_keep <= rotate_keep(('1 << d_first_lane) & (d_patch ? PATCH_KEEP : '1), d_rotate);
      p_last_keep <= rotate_keep('1 >> (5'd31 - d_last_lane), d_rotate);
      p_block_high <= d_block[58:7];
      p_low_full <= &d_block[32:7];
      p_block_low <= d_block[6:0] + {6'd0, d_wrap};
      p_free <= d_free;
      p_patch_word <= d_payload[F_PATCH_LSB +: 32];
    end else begin
      // The upper half steps on a registered flag of the lower half. Two carries are
      // at least two cycles apart and a load sets the flag itself, so it is never stale.
      if (p_carry) begin
        p_block_high[25:0] <= p_block_high[25:0] + 26'd1;
        p_block_high[51:26] <= p_block_high[51:26] + {25'd0, p_low_full};
      end
      p_low_full <= &p_block_high[25:0];
      if (issue && tk_start) begin
        p_block_low <= p_block_low + {3'd0, p_awlen} + 7'd1;
      end
      if (issue && p_valid && tk_read) begin
        p_ring <= p_ring + 1'b1;
      end
    end
  end

  // token slots
  logic [1:0]                         b_write;
  logic [1:0]                         b_read;
  logic [SLOTS-1:0]                   b_full;
  logic [SLOTS-1:0][DATA_W-1:0]       b_data;
  logic [SLOTS-1:0][LANES-1:0]        b_keep;
  logic [SLOTS-1:0][1:0]              b_kind;
  logic [SLOTS-1:0]                   b_emit;
  logic [SLOTS-1:0]                   b_release;
  logic [SLOTS-1:0]                   b_step;
  logic [SLOTS-1:0]                   b_clear;
  logic [SLOTS-1:0]                   b_last;
  logic [SLOTS-1:0]                   b_prime;
  logic [SLOTS-1:0]                   b_start;
  logic [SLOTS-1:0][4:0]              b_rotate;
  logic [SLOTS-1:0][6:0]              b_free;

  logic                               t1_valid;
  logic [1:0]                         t1_slot;
  logic                               t1_bank;
  logic [4:0]                         t1_rotate;
  logic                               t2_valid;
  logic [1:0]                         t2_slot;
  logic                               t2_bank;
  logic [4:0]                         t2_rotate;

  assign head_valid = b_count != 3'd0 && b_full[b_read];

  // Ring reads leave in token order. A token's read goes out as it issues, unless older
  // reads still wait or the write in the same bank wins, and then it queues behind them.
  localparam int READS = 4;

  logic [READS-1:0][1:0]              rq_slot;
  logic [READS-1:0][RING_W-1:0]       rq_ring;
  logic [READS-1:0][4:0]              rq_rotate;
  logic [1:0]                         rq_head;
  logic [1:0]                         rq_tail;
  logic [2:0]                         rq_count;
  logic                               rq_waiting;
  logic [RING_W-1:0]                  read_ring;
  logic                               read_granted;
  logic                               direct_read;
  logic                               queue_read;

  assign rq_waiting = rq_count != 3'd0;
  assign read_ring = rq_waiting ? rq_ring[rq_head] : p_ring;
  assign read_granted = stage_grant[read_ring[0]];
  assign direct_read = issue && tk_read && !rq_waiting && read_granted;
  assign queue_read = issue && tk_read && !direct_read;

  always_comb begin
    stage_request = 2'b00;
    stage_request[read_ring[0]] = rq_waiting || (p_valid && tk_valid && tk_read && credit);
    stage_row[0] = read_ring[RING_W-1:1];
    stage_row[1] = read_ring[RING_W-1:1];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rq_head <= '0;
      rq_tail <= '0;
      rq_count <= '0;
    end else begin
      rq_count <= rq_count + {2'd0, queue_read} - {2'd0, rq_waiting && read_granted};
      if (queue_read) begin
        rq_tail <= rq_tail + 2'd1;
      end
      if (rq_waiting && read_granted) begin
        rq_head <= rq_head + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_read) begin
      rq_slot[rq_tail] <= b_write;
      rq_ring[rq_tail] <= p_ring;
      rq_rotate[rq_tail] <= p_rotate;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_write <= '0;
      b_read <= '0;
      b_count <= '0;
      b_full <= '0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      b_count <= b_count + {2'd0, issue} - {2'd0, pop};
      if (pop) begin
        b_read <= b_read + 2'd1;
        b_full[b_read] <= 1'b0;
      end
      if (issue) begin
        b_write <= b_write + 2'd1;
        b_full[b_write] <= !tk_read;
      end
      if (t2_valid) begin
        b_full[t2_slot] <= 1'b1;
      end
      t1_valid <= direct_read || (rq_waiting && read_granted);
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    t1_slot <= rq_waiting ? rq_slot[rq_head] : b_write;
    t1_bank <= read_ring[0];
    t1_rotate <= rq_waiting ? rq_rotate[rq_head] : p_rotate;
    t2_slot <= t1_slot;
    t2_bank <= t1_bank;
    t2_rotate <= t1_rotate;
  end

  // ring data is rotated into its guest lanes as it lands
  always_ff @(posedge core_clk) begin
    if (issue) begin
      b_keep[b_write] <= tk_keep;
      b_kind[b_write] <= tk_kind;
      b_emit[b_write] <= tk_emit;
      b_release[b_write] <= tk_release;
      b_step[b_write] <= tk_step;
      b_clear[b_write] <= tk_clear;
      b_last[b_write] <= tk_last;
      b_prime[b_write] <= tk_prime;
      b_start[b_write] <= tk_start;
      b_rotate[b_write] <= tk_rotate;
      b_free[b_write] <= tk_free;
      if (!tk_read) begin
        b_data[b_write] <= tk_data;
      end
    end
    if (t2_valid) begin
      b_data[t2_slot] <= rotate_data(stage_data[t2_bank], t2_rotate);
    end
  end

  // Burst addresses of the start tokens in the slots, oldest first. A third start token
  // waits for the oldest to leave, which takes three bursts of one beat in a row.
  localparam int ADDRESS_ENTRY_W = EG_ADDRESS_W + EG_LENGTH_W;

  logic [1:0][ADDRESS_ENTRY_W-1:0]    address_queue;
  logic                               address_write;
  logic                               address_read;
  logic                               address_push;
  logic                               address_pop;

  assign address_push = issue && tk_start;
  assign address_pop = pop && b_start[b_read];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      address_write <= 1'b0;
      address_read <= 1'b0;
      address_count <= '0;
    end else begin
      address_count <= address_count + {1'b0, address_push} - {1'b0, address_pop};
      if (address_push) begin
        address_write <= !address_write;
      end
      if (address_pop) begin
        address_read <= !address_read;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (address_push) begin
      address_queue[address_write] <= {p_block_high, p_block_low, p_awlen};
    end
  end

  // merge with the previous step and send
  logic [DATA_W-1:0]                  head_data;
  logic [LANES-1:0]                   head_keep;
  logic [LANES-1:0]                   head_low;
  logic [1:0]                         head_kind;
  logic                               head_step;
  logic [DATA_W-1:0]                  prev_data;
  logic [LANES-1:0]                   prev_keep;
  logic [DATA_W-1:0]                  merge_data;
  logic [LANES-1:0]                   merge_keep;

  assign head_data = b_data[b_read];
  assign head_keep = b_keep[b_read];
  assign head_low = (32'd1 << b_rotate[b_read]) - 32'd1;
  assign head_kind = b_kind[b_read];
  assign head_step = b_step[b_read];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (head_low[i]) begin
        merge_keep[i] = prev_keep[i] && !b_clear[b_read];
        merge_data[8*i +: 8] = prev_data[8*i +: 8];
      end else begin
        merge_keep[i] = head_keep[i];
        merge_data[8*i +: 8] = head_data[8*i +: 8];
      end
      if (!merge_keep[i]) begin
        merge_data[8*i +: 8] = 8'd0;
      end
    end
  end

  assign pop = head_valid && (!b_emit[b_read] || eg_ready);

  always_ff @(posedge core_clk) begin
    if (pop && (head_step || b_prime[b_read])) begin
      prev_data <= head_data;
      prev_keep <= head_keep;
    end
  end

  assign eg_valid = head_valid && b_emit[b_read];
  always_comb begin
    if (b_release[b_read]) begin
      eg_kind = EG_RELEASE;
    end else if (b_start[b_read]) begin
      eg_kind = EG_FIRST;
    end else if (head_kind == TK_PATCH) begin
      eg_kind = EG_DATA;
    end else begin
      eg_kind = head_kind;
    end
  end
  assign eg_data = head_step ? merge_data : head_data;
  assign eg_strb = head_step ? merge_keep : '0;
  assign eg_last = head_valid && head_step && b_last[b_read];
  assign {eg_address, eg_length} = address_queue[address_read];

  // Frees are counted when the token carrying them leaves its slot, so every earlier ring
  // read has returned its data before the beat can be written again.

  logic [RING_W:0]                    free_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_pending <= '0;
      free <= 1'b0;
    end else begin
      free <= free_pending != '0;
      free_pending <= free_pending + (pop ? {3'd0, b_free[b_read]} : '0) - {9'd0, free_pending != '0};
    end
  end

  // checks

  logic [RING_W-1:0]                  check_free_ring;
  logic [4:0]                         check_beats_left;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_free_ring <= '0;
      check_beats_left <= '0;
    end else begin
      if (d_take && d_free != 7'd0) begin
        check_free_ring <= d_ptr + {2'd0, d_free};
      end
      if (eg_valid && eg_ready) begin
        if (eg_kind == EG_FIRST) begin
          check_beats_left <= {1'b0, eg_length};
        end else if (eg_kind == EG_DATA) begin
          check_beats_left <= check_beats_left - 5'd1;
        end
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

  a_quiet_in_reset: assert property (@(posedge core_clk)
    rst_n === 1'b0 |=> !eg_valid && !free && stage_request == 2'b00);

  a_frees_in_ring_order: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    d_take && d_free != 7'd0 |-> d_ptr == check_free_ring);

  a_burst_within_4k: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    eg_valid && eg_kind == EG_FIRST |-> {1'b0, eg_address[6:0]} + {4'd0, eg_length} <= 8'd127);

  a_first_beat: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    eg_valid && eg_kind == EG_FIRST |-> eg_last == (eg_length == 4'd0));

  a_burst_beats: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    eg_valid && eg_kind == EG_DATA |-> check_beats_left != 5'd0 && eg_last == (check_beats_left == 5'd1));

  a_no_item_inside_burst: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    eg_valid && eg_kind != EG_DATA |-> check_beats_left == 5'd0);

  a_strobes_contiguous: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    eg_valid && head_kind == TK_DATA
      |-> eg_strb != '0 && ((({1'b0, eg_strb} | ({1'b0, eg_strb} - 33'd1)) + 33'd1) & {1'b0, eg_strb}) == '0);

  a_item_held: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    eg_valid && !eg_ready |=> eg_valid && $stable({eg_kind, eg_data, eg_strb, eg_last})
      && (eg_kind != EG_FIRST || $stable({eg_address, eg_length})));

  a_block_carry: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    p_carry && !p_load |-> p_low_full == &p_block_high[25:0]);

  a_read_queue_bound: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    rq_count <= 3'(READS) && (rq_count != 3'(READS) || !queue_read || read_granted));

  a_address_queue_bound: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    address_count <= 2'd2 && !(address_push && address_count == 2'd2 && !address_pop));

  a_slot_count: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    b_count <= 3'(SLOTS));

endmodule
