// TCP checksum of each frame at one beat a cycle.
// Bytes from the TCP header up to the IPv4 total length are masked in, so Ethernet
// padding never counts. We add the high and the low bytes of the 16-bit words in two
// separate lanes, which keeps every adder at 13 bits or less, and fold the two lane
// totals modulo 65535 only once, at the end of the frame. The verdict comes seven cycles
// after the frame's last beat was in the pin register.
module lro_csum
  import lro_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // registered beat
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic [5:0]         beat_index,
  input  logic [2:0]         beat_entry,
  input  logic [DATA_W-1:0]  beat_data,
  input  logic [USER_W-1:0]  beat_user,

  // verdict
  output logic               done,
  output logic [2:0]         done_entry,
  output logic               ok
);

  localparam int WORDS = DATA_W / 16;
  localparam int LANES = 2;
  localparam int SUM_W = 13;
  localparam int HIGH_W = 6;

  // frame fields from beats 0 and 1
  logic        frame_keyed;
  logic [2:0]  frame_l3_code;
  logic [4:0]  l3_offset;
  logic        keyed;
  logic [16:0] tcp_end;

  assign l3_offset = 5'd14 + {1'b0, frame_l3_code, 1'b0};
  assign keyed = beat_first ? beat_user[B0_KEYED] : frame_keyed;

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_first) begin
      frame_keyed <= beat_user[B0_KEYED];
      frame_l3_code <= beat_user[B0_L3CODE_LSB +: 3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_index == 6'd1) begin
      tcp_end <= {1'b0, beat_user[B1_IPLEN_LSB +: 16]} + {12'd0, l3_offset};
    end
  end

  // Pseudo-header in byte lanes. The protocol word and the TCP length add up to the
  // IPv4 total length less 14, which we take as one word.
  logic [31:0]      source;
  logic [31:0]      destination;
  logic [15:0]      length_word;
  logic [8:0]       source_lane [LANES];
  logic [8:0]       destination_lane [LANES];
  logic [9:0]       address_lane [LANES];

  assign source = beat_user[B0_SIP_LSB +: 32];
  assign destination = beat_user[B0_DIP_LSB +: 32];

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_first) begin
      source_lane[0] <= {1'b0, source[31:24]} + {1'b0, source[15:8]};
      source_lane[1] <= {1'b0, source[23:16]} + {1'b0, source[7:0]};
      destination_lane[0] <= {1'b0, destination[31:24]} + {1'b0, destination[15:8]};
      destination_lane[1] <= {1'b0, destination[23:16]} + {1'b0, destination[7:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_index == 6'd1) begin
      length_word <= beat_user[B1_IPLEN_LSB +: 16] - 16'd14;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      address_lane[lane] <= {1'b0, source_lane[lane]} + {1'b0, destination_lane[lane]};
    end
  end

  // stage 1: beat held while its byte mask is worked out
  logic              s1_valid;
  logic              s1_first;
  logic              s1_last;
  logic              s1_keyed;
  logic [5:0]        s1_index;
  logic [2:0]        s1_entry;
  logic [DATA_W-1:0] s1_data;
  logic              s1_clk;

  lro_clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_first <= beat_first;
    s1_last <= beat_last;
    s1_keyed <= keyed;
    s1_index <= beat_index;
    s1_entry <= beat_entry;
    s1_data <= beat_data;
  end

  // byte mask: TCP starts in beat 1, bytes from the IPv4 total length on are padding
  logic [KEEP_W-1:0] byte_mask;
  logic [4:0]        tcp_start;
  logic [11:0]       end_beat;

  assign tcp_start = 5'd2 + {1'b0, frame_l3_code, 1'b0};
  assign end_beat = tcp_end[16:5];

  always_comb begin
    for (int i = 0; i < KEEP_W; i++) begin
      byte_mask[i] = s1_index != 6'd0;
      if (s1_index == 6'd1 && 5'(i) < tcp_start) begin
        byte_mask[i] = 1'b0;
      end
      if ({6'd0, s1_index} > end_beat) begin
        byte_mask[i] = 1'b0;
      end
      if ({6'd0, s1_index} == end_beat && 5'(i) >= tcp_end[4:0]) begin
        byte_mask[i] = 1'b0;
      end
    end
  end

  // Word 0 of beat 1 is always IPv4 header, so the pseudo-header takes its place there.
  logic [10:0]        head [LANES];
  logic [10:0]        head_masked [LANES];
  logic [DATA_W-1:16] data_masked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head[lane] = s1_index == 6'd1 ? {1'b0, address_lane[lane]} + {3'd0, length_word[8*(1-lane) +: 8]} : {3'd0, s1_data[8*lane +: 8]};
    assign head_masked[lane] = byte_mask[lane] || s1_index == 6'd1 ? head[lane] : '0;
  end

  for (genvar i = 2; i < KEEP_W; i++) begin : g_mask
    assign data_masked[8*i +: 8] = byte_mask[i] ? s1_data[8*i +: 8] : 8'd0;
  end

  // stage 2: masked beat
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic               s2_keyed;
  logic [2:0]         s2_entry;
  logic [10:0]        s2_head [LANES];
  logic [DATA_W-1:16] s2_data;
  logic               s2_clk;

  lro_clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_keyed <= s1_keyed;
    s2_entry <= s1_entry;
    s2_head <= head_masked;
    s2_data <= data_masked;
  end

  // Lane 0 takes the first byte of each word, lane 1 the second. The sixteen values of
  // a lane (the head and fifteen bytes) are reduced to two by six levels of 3:2
  // compressors. A lane's beat sum is below 2^13, and so is every partial row, so the
  // carries shifted out of 13 bits are always 0.
  localparam int LEVELS = 6;
  localparam int ROWS [LEVELS+1] = '{16, 11, 8, 6, 4, 3, 2};

  logic [SUM_W-1:0] tree [LANES][LEVELS+1][WORDS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int level = 0; level <= LEVELS; level++) begin
        for (int row = 0; row < WORDS; row++) begin
          tree[lane][level][row] = '0;
        end
      end
      tree[lane][0][0] = {2'd0, s2_head[lane]};
      for (int w = 1; w < WORDS; w++) begin
        tree[lane][0][w] = {5'd0, s2_data[16*w+8*lane +: 8]};
      end
      for (int level = 0; level < LEVELS; level++) begin
        for (int group = 0; group < ROWS[level] / 3; group++) begin
          tree[lane][level+1][2*group] = tree[lane][level][3*group] ^ tree[lane][level][3*group+1]
                                         ^ tree[lane][level][3*group+2];
          tree[lane][level+1][2*group+1] = ((tree[lane][level][3*group] & tree[lane][level][3*group+1])
                                            | (tree[lane][level][3*group] & tree[lane][level][3*group+2])
                                            | (tree[lane][level][3*group+1] & tree[lane][level][3*group+2])) << 1;
        end
        for (int row = 3 * (ROWS[level] / 3); row < ROWS[level]; row++) begin
          tree[lane][level+1][row - ROWS[level] / 3] = tree[lane][level][row];
        end
      end
    end
  end

  // two rows per lane, then their sum
  logic             s3_valid;
  logic             s4_valid;
  logic [2:0]       s3_control;
  logic [2:0]       s4_control;
  logic [2:0]       s3_entry;
  logic [2:0]       s4_entry;
  logic [SUM_W-1:0] s3_rows [LANES][2];
  logic [SUM_W-1:0] s4_sum [LANES];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_control <= {s2_first, s2_last, s2_keyed};
    s3_entry <= s2_entry;
    s4_control <= s3_control;
    s4_entry <= s3_entry;
    for (int lane = 0; lane < LANES; lane++) begin
      s3_rows[lane][0] <= tree[lane][LEVELS][0];
      s3_rows[lane][1] <= tree[lane][LEVELS][1];
      s4_sum[lane] <= s3_rows[lane][0] + s3_rows[lane][1];
    end
  end

  // Frame accumulators, in three parts split at bits 7 and 13. Each part takes the
  // carry out of the part below one beat later, so no adder is wider than 7 bits, and
  // the carries still pending after the last beat are added in the next step.
  localparam int SPLIT = 7;

  logic              s5_valid;
  logic              s5_last;
  logic              s5_keyed;
  logic [2:0]        s5_entry;
  logic [SPLIT-1:0]  low_total [LANES];
  logic [SUM_W-SPLIT-1:0] middle_total [LANES];
  logic [HIGH_W-1:0] high_total [LANES];
  logic              low_carry [LANES];
  logic              middle_carry [LANES];
  logic [SPLIT:0]    low_next [LANES];
  logic [SUM_W-SPLIT:0] middle_next [LANES];
  logic [HIGH_W-1:0] high_next [LANES];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  // The sums are formed apart from the registers, and each register is assigned on its
  // own. A concatenation on the left names the array's bits differently in synthesis.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (s4_control[2]) begin
        low_next[lane] = {1'b0, s4_sum[lane][SPLIT-1:0]};
        middle_next[lane] = {1'b0, s4_sum[lane][SUM_W-1:SPLIT]};
        high_next[lane] = '0;
      end else begin
        low_next[lane] = {1'b0, low_total[lane]} + {1'b0, s4_sum[lane][SPLIT-1:0]};
        middle_next[lane] = {1'b0, middle_total[lane]} + {1'b0, s4_sum[lane][SUM_W-1:SPLIT]}
                            + {{(SUM_W-SPLIT){1'b0}}, low_carry[lane]};
        high_next[lane] = high_total[lane] + {{(HIGH_W-1){1'b0}}, middle_carry[lane]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s4_valid) begin
      s5_last <= s4_control[1];
      s5_keyed <= s4_control[0];
      s5_entry <= s4_entry;
      for (int lane = 0; lane < LANES; lane++) begin
        low_total[lane] <= low_next[lane][SPLIT-1:0];
        low_carry[lane] <= low_next[lane][SPLIT];
        middle_total[lane] <= middle_next[lane][SUM_W-SPLIT-1:0];
        middle_carry[lane] <= middle_next[lane][SUM_W-SPLIT];
        high_total[lane] <= high_next[lane];
      end
    end
  end

  // fold step 1: pending carries
  logic                   s6_valid;
  logic                   s6_keyed;
  logic [2:0]             s6_entry;
  logic [SUM_W-1:0]       s6_low [LANES];
  logic [HIGH_W-1:0]      s6_high [LANES];
  logic [SUM_W-SPLIT:0]   middle_carried [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_carried
    assign middle_carried[lane] = {1'b0, middle_total[lane]} + {{(SUM_W-SPLIT){1'b0}}, low_carry[lane]};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid && s5_last;
    end
  end

  always_ff @(posedge core_clk) begin
    s6_keyed <= s5_keyed;
    s6_entry <= s5_entry;
    for (int lane = 0; lane < LANES; lane++) begin
      s6_low[lane] <= {middle_carried[lane][SUM_W-SPLIT-1:0], low_total[lane]};
      s6_high[lane] <= high_total[lane] + {{(HIGH_W-1){1'b0}}, middle_carry[lane]}
                       + {{(HIGH_W-1){1'b0}}, middle_carried[lane][SUM_W-SPLIT]};
    end
  end

  // Fold step 2. With H and L the lane totals, the sum is 256 H + L, and 2^16 is 1
  // modulo 65535, so the bits of H and L from 16 up are added in at the bottom. The
  // carry of the middle byte is added there too, so both outcomes are prepared.
  logic [18:0] high_lane;
  logic [18:0] low_lane;
  logic        s7_valid;
  logic        s7_keyed;
  logic [2:0]  s7_entry;
  logic [8:0]  s7_middle;
  logic [7:0]  s7_bottom;
  logic [11:0] s7_wrapped;
  logic [11:0] s7_wrapped_carried;

  assign high_lane = {s6_high[0], s6_low[0]};
  assign low_lane = {s6_high[1], s6_low[1]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s7_keyed <= s6_keyed;
    s7_entry <= s6_entry;
    s7_middle <= {1'b0, high_lane[7:0]} + {1'b0, low_lane[15:8]};
    s7_bottom <= low_lane[7:0];
    s7_wrapped <= {1'b0, high_lane[18:8]} + {9'd0, low_lane[18:16]};
    s7_wrapped_carried <= {1'b0, high_lane[18:8]} + {9'd0, low_lane[18:16]} + 12'd1;
  end

  // Word plus wrapped part is below 2^17 and never 0, because the pseudo-header is not,
  // so it is 0 modulo 65535 only when it equals 65535. The word is then the complement
  // of the wrapped part.
  logic [15:0] word;
  logic [11:0] wrapped;

  assign word = {s7_middle[7:0], s7_bottom};
  assign wrapped = s7_middle[8] ? s7_wrapped_carried : s7_wrapped;

  assign done = s7_valid;
  assign done_entry = s7_entry;
  assign ok = s7_keyed && word == ~{4'd0, wrapped};

  logic unused_user_bits;

  assign unused_user_bits = ^{beat_user[USER_W-1:B1_IPLEN_LSB+16], beat_user[B1_IPLEN_LSB-1:B0_DIP_LSB+32]};

endmodule
