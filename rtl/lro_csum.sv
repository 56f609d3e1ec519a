// TCP checksum of each frame at one beat a cycle.
// Bytes from the TCP header up to the IPv4 total length are masked in, so Ethernet
// padding never counts, and the pseudo-header sum rides in the first TCP beat on the
// lane whose bytes are always IPv4 header. A four-level adder tree reduces each beat,
// an accumulator adds up the frame, and the verdict comes seven cycles after the
// frame's last beat was in the pin register.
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
  localparam int ACC_W = 27;

  // frame fields from beats 0 and 1
  logic        frame_keyed;
  logic [2:0]  frame_l3_code;
  logic [16:0] source_sum;
  logic [16:0] destination_sum;
  logic [17:0] address_sum;
  logic [15:0] tcp_length;
  logic [18:0] pseudo_sum;
  logic [16:0] tcp_end;
  logic [4:0]  l3_offset;
  logic        keyed;

  assign l3_offset = 5'd14 + {1'b0, frame_l3_code, 1'b0};
  assign keyed = beat_first ? beat_user[B0_KEYED] : frame_keyed;

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_first) begin
      frame_keyed <= beat_user[B0_KEYED];
      frame_l3_code <= beat_user[B0_L3CODE_LSB +: 3];
      source_sum <= {1'b0, beat_user[B0_SIP_LSB + 16 +: 16]} + {1'b0, beat_user[B0_SIP_LSB +: 16]};
      destination_sum <= {1'b0, beat_user[B0_DIP_LSB + 16 +: 16]} + {1'b0, beat_user[B0_DIP_LSB +: 16]};
    end
  end

  // TCP length and end
  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_index == 6'd1) begin
      tcp_length <= beat_user[B1_IPLEN_LSB +: 16] - 16'd20;
      tcp_end <= {1'b0, beat_user[B1_IPLEN_LSB +: 16]} + {12'd0, l3_offset};
    end
  end

  always_ff @(posedge core_clk) begin
    address_sum <= {1'b0, source_sum} + {1'b0, destination_sum};
    pseudo_sum <= {1'b0, address_sum} + {3'd0, tcp_length} + 19'd6;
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

  // stage 2: masked beat
  logic              s2_valid;
  logic              s2_last;
  logic              s2_first;
  logic              s2_keyed;
  logic              s2_pseudo;
  logic [2:0]        s2_entry;
  logic [DATA_W-1:0] s2_data;
  logic [KEEP_W-1:0] s2_mask;
  logic              s2_clk;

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
    s2_pseudo <= s1_index == 6'd1;
    s2_entry <= s1_entry;
    s2_data <= s1_data;
    s2_mask <= byte_mask;
  end

  // big-endian words, lane 0 carries the pseudo-header in beat 1
  logic [15:0] words [WORDS];
  logic [18:0] lane_zero;
  logic [19:0] pairs [WORDS/2];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign words[w][15:8] = s2_mask[2*w] ? s2_data[16*w +: 8] : 8'd0;
    assign words[w][7:0] = s2_mask[2*w+1] ? s2_data[16*w+8 +: 8] : 8'd0;
  end

  assign lane_zero = s2_pseudo ? pseudo_sum : {3'd0, words[0]};

  for (genvar p = 0; p < WORDS/2; p++) begin : g_pair
    if (p == 0) begin : g_lane_zero
      assign pairs[p] = {1'b0, lane_zero} + {4'd0, words[1]};
    end else begin : g_lane
      assign pairs[p] = {4'd0, words[2*p]} + {4'd0, words[2*p+1]};
    end
  end

  // adder tree, one level a cycle
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic        s6_valid;
  logic [2:0]  s3_control;
  logic [2:0]  s4_control;
  logic [2:0]  s5_control;
  logic [2:0]  s6_control;
  logic [2:0]  s3_entry;
  logic [2:0]  s4_entry;
  logic [2:0]  s5_entry;
  logic [2:0]  s6_entry;
  logic [19:0] s3_sums [8];
  logic [20:0] s4_sums [4];
  logic [21:0] s5_sums [2];
  logic [22:0] s6_sum;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_control <= {s2_first, s2_last, s2_keyed};
    s3_entry <= s2_entry;
    s3_sums <= pairs;
    s4_control <= s3_control;
    s4_entry <= s3_entry;
    s5_control <= s4_control;
    s5_entry <= s4_entry;
    s6_control <= s5_control;
    s6_entry <= s5_entry;
    for (int k = 0; k < 4; k++) begin
      s4_sums[k] <= {1'b0, s3_sums[2*k]} + {1'b0, s3_sums[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      s5_sums[k] <= {1'b0, s4_sums[2*k]} + {1'b0, s4_sums[2*k+1]};
    end
    s6_sum <= {1'b0, s5_sums[0]} + {1'b0, s5_sums[1]};
  end

  // frame accumulator
  logic             s7_valid;
  logic             s7_last;
  logic             s7_keyed;
  logic [2:0]       s7_entry;
  logic [ACC_W-1:0] accumulator;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s6_valid) begin
      s7_last <= s6_control[1];
      s7_keyed <= s6_control[0];
      s7_entry <= s6_entry;
      accumulator <= s6_control[2] ? {4'd0, s6_sum} : accumulator + {4'd0, s6_sum};
    end
  end

  // the folded sum is all ones exactly when the low half is the complement of the high
  assign done = s7_valid && s7_last;
  assign done_entry = s7_entry;
  assign ok = s7_keyed && accumulator[15:0] == ~{5'd0, accumulator[26:16]};

  logic unused_user_bits;

  assign unused_user_bits = ^{beat_user[USER_W-1:B1_IPLEN_LSB+16], beat_user[B1_IPLEN_LSB-1:B0_DIP_LSB+32]};

endmodule
