// Segment ingress at the west pins. Beats pass a registered-ready pin stage, then a hold
// register where a frame's first beat waits for its second, so that the flow key, IPv4 and
// TCP fields are cut from the first 64 bytes in one step. The next stage hashes the key
// with CRC-32C, and with eight slices it also picks the slice; other counts scale the hash
// in one more stage. A first beat is taken at the pins only when the station has room for
// the frame in every slice, so the stages never stall and a frame reaches its slice a fixed
// number of cycles after its first beat. Frames beyond 64 beats are cut short with the
// abort bit.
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

  // station room for the next frames
  output logic                  frame_accepted,
  input  logic                  room_one,
  input  logic                  room_two,

  // beats to the station, slice as one-hot
  output logic                  beat_valid,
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

  // reset, registered beside the unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ITEM_W = DATA_W + KEEP_W + USER_W + 1;
  localparam int OFFSETS = 7;
  localparam int SLICE_W = 3;
  localparam int SUM_W = 7;
  localparam int INDEX_W = 7;
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(MAX_FRAME_BEATS - 1);
  localparam logic [INDEX_W-1:0] DISCARD = INDEX_W'(MAX_FRAME_BEATS);
  localparam logic [31:0] CRC32C_POLY = 32'h82F6_3B78;

  // pin stage
  logic              pin_valid;
  logic [ITEM_W-1:0] pin_item;
  logic              arrive;

  assign arrive = s_axis_tvalid && s_axis_tready;

  // frame admission
  logic pin_first;
  logic next_first;
  logic room_behind;
  logic admit;

  assign frame_accepted = arrive && pin_first;
  assign next_first = arrive ? s_axis_tlast : pin_first;

  // A frame taken now counts against the room from the next cycle on, so a first beat right
  // behind it needs room for two. The beat at the pins only selects, to keep the input paths
  // short.
  assign room_behind = pin_first ? room_two : room_one;
  assign admit = arrive ? !s_axis_tlast || room_behind : !pin_first || room_one;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_first <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      pin_valid <= arrive;
      pin_first <= next_first;
      s_axis_tready <= settings_loaded && admit;
    end
  end

  // wide registers load through clock gates
  logic pin_clk;

  lro_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_item <= {s_axis_tdata, s_axis_tkeep, s_axis_tuser, s_axis_tlast};
  end

  logic [DATA_W-1:0] pin_data;
  logic [KEEP_W-1:0] pin_keep;
  logic [USER_W-1:0] pin_user;
  logic              pin_last;

  assign {pin_data, pin_keep, pin_user, pin_last} = pin_item;

  // header offsets, decoded on the way into the hold register
  logic [6:0]         l3_offset;
  logic [6:0]         l4_offset;
  logic [OFFSETS-1:0] l3_select;
  logic [2:0]         l3_code;
  logic               shape_ok;
  logic [SUM_W-1:0]   queue_sum;

  assign l3_offset = pin_user[TU_L3_LSB +: 7];
  assign l4_offset = pin_user[TU_L4_LSB +: 7];

  always_comb begin
    l3_select = '0;
    l3_code = '0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (l3_offset == 7'(14 + 2 * i)) begin
        l3_select[i] = 1'b1;
        l3_code = 3'(i);
      end
    end
  end

  assign shape_ok = pin_user[TU_TCP_IPV4] && l3_select != '0 && l4_offset == l3_offset + 7'd20;

  // The virtqueue's residue is the residue of a weighted bit sum, reduced in the next stage.
  function automatic logic [SUM_W-1:0] residue_sum(input logic [15:0] queue);
    logic [SUM_W-1:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      if (queue[i]) begin
        sum = sum + SUM_W'((2 ** i) % NUM_SLICES);
      end
    end
    return sum;
  endfunction

  assign queue_sum = residue_sum(pin_user[TU_VQ_LSB +: 16]);

  // hold register
  logic                hold_valid;
  logic [DATA_W-1:0]   hold_data;
  logic [KEEP_W-1:0]   hold_keep;
  logic [15:0]         hold_queue;
  logic                hold_last;
  logic [OFFSETS-1:0]  hold_select;
  logic [2:0]          hold_code;
  logic                hold_shape;
  logic [SUM_W-1:0]    hold_sum;
  logic [INDEX_W-1:0]  beat_index;
  logic                hold_first;
  logic                hold_move;

  // Only a first beat waits here, for its second. The pin register is then empty, so it
  // can always pass its beat on.
  assign hold_move = hold_valid && (!hold_first || hold_last || pin_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      beat_index <= '0;
      hold_first <= 1'b1;
    end else begin
      if (hold_move) begin
        hold_first <= hold_last;
      end
      if (pin_valid) begin
        hold_valid <= 1'b1;
      end else if (hold_move) begin
        hold_valid <= 1'b0;
      end
      if (hold_move) begin
        if (hold_last) begin
          beat_index <= '0;
        end else if (beat_index != DISCARD) begin
          beat_index <= beat_index + 1'b1;
        end
      end
    end
  end

  logic hold_clk;

  lro_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= pin_data;
    hold_keep <= pin_keep;
    hold_queue <= pin_user[TU_VQ_LSB +: 16];
    hold_last <= pin_last;
    hold_select <= l3_select;
    hold_code <= l3_code;
    hold_shape <= shape_ok;
    hold_sum <= queue_sum;
  end

  // frame fields kept for its later beats, and the key stage's beat
  logic [OFFSETS-1:0] second_select;
  logic [OFFSETS-1:0] third_select;
  logic [DATA_W-1:0]  key_data;

  // First 64 bytes of the frame: the held first beat and the second beat at the pins. A
  // one-beat frame sees zeros instead of the next frame's beat.
  logic [63:0][7:0] window;

  assign window = {hold_last ? '0 : pin_data, hold_data};

  function automatic logic [7:0] header_byte(input logic [63:0][7:0] bytes,
                                             input logic [OFFSETS-1:0] select,
                                             input int offset);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (select[i] && 14 + 2 * i + offset < 64) begin
        value = value | bytes[14 + 2 * i + offset];
      end
    end
    return value;
  endfunction

  function automatic logic [15:0] header_half(input logic [63:0][7:0] bytes,
                                              input logic [OFFSETS-1:0] select,
                                              input int offset);
    return {header_byte(bytes, select, offset), header_byte(bytes, select, offset + 1)};
  endfunction

  function automatic logic [31:0] header_word(input logic [63:0][7:0] bytes,
                                              input logic [OFFSETS-1:0] select,
                                              input int offset);
    return {header_half(bytes, select, offset), header_half(bytes, select, offset + 2)};
  endfunction

  // A frame is keyed only if it reaches the TCP window field, the last one we carry.
  logic [7:0]  version_ihl;
  logic [15:0] fragment;
  logic        long_enough;
  logic        keyed;
  logic [USER_W-1:0] first_user;
  logic [OFFSETS-1:0] first_select;

  assign first_select = hold_first ? hold_select : '0;
  logic [USER_W-1:0] second_user;

  assign version_ihl = header_byte(window, hold_select, 0);
  assign fragment = header_half(window, hold_select, 6);

  always_comb begin
    long_enough = 1'b0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (hold_select[i] && (!pin_last || pin_keep[14 + 2 * i + 35 - 32])) begin
        long_enough = 1'b1;
      end
    end
  end

  assign keyed = hold_shape && !hold_last && pin_valid && long_enough
    && version_ihl == 8'h45 && (fragment & 16'h3FFF) == '0;

  always_comb begin
    first_user = '0;
    first_user[B0_SIP_LSB +: 32] = header_word(window, first_select, 12);
    first_user[B0_DIP_LSB +: 32] = header_word(window, first_select, 16);
    first_user[B0_SPORT_LSB +: 16] = header_half(window, first_select, 20);
    first_user[B0_DPORT_LSB +: 16] = header_half(window, first_select, 22);
    first_user[B0_VQ_LSB +: 16] = hold_first ? hold_queue : '0;
    first_user[B0_L3CODE_LSB +: 3] = hold_first ? hold_code : '0;
    first_user[B0_KEYED] = hold_first && keyed;
  end

  logic [7:0] tos;
  logic [7:0] data_offset;

  // The second beat's fields are cut when it moves on, while the first beat waits in the
  // key stage, so the frame keeps only its offset and keyed bit between the two.
  logic [63:0][7:0] later_window;

  assign later_window = {hold_data, key_data};
  assign tos = header_byte(later_window, second_select, 1);
  assign data_offset = header_byte(later_window, second_select, 32);

  always_comb begin
    second_user = '0;
    second_user[B1_SEQ_LSB +: 32] = header_word(later_window, second_select, 24);
    second_user[B1_ACK_LSB +: 32] = header_word(later_window, second_select, 28);
    second_user[B1_WIN_LSB +: 16] = header_half(later_window, second_select, 34);
    second_user[B1_FLAGS_LSB +: 8] = header_byte(later_window, second_select, 33);
    second_user[B1_ECN_LSB +: 2] = 2'(tos & 8'h03);
    second_user[B1_IPLEN_LSB +: 16] = header_half(later_window, second_select, 2);
    second_user[B1_IPCSUM_LSB +: 16] = header_half(later_window, second_select, 10);
    second_user[B1_DOFF_LSB +: 4] = 4'(data_offset >> 4);
  end

  // frame fields, loaded as the first beat moves on
  logic               first_move;

  assign first_move = hold_move && hold_first;

  // The offset select passes from the first beat to the second and third of a keyed frame
  // and is zero for every other beat, so their user words need no further choice.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_select <= '0;
      third_select <= '0;
    end else if (hold_move) begin
      second_select <= first_move && keyed ? hold_select : '0;
      third_select <= hold_last ? '0 : second_select;
    end
  end

  // timestamp option from the third beat and the tail of the second
  logic [41:0][7:0] option_window;
  logic [USER_W-1:0] third_user;
  logic [31:0]       option_head;
  logic              option_present;

  assign option_window = {hold_data, key_data[DATA_W-1 -: 80]};

  function automatic logic [7:0] option_byte(input logic [41:0][7:0] bytes,
                                             input logic [OFFSETS-1:0] select,
                                             input int offset);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (select[i]) begin
        value = value | bytes[2 * i + offset];
      end
    end
    return value;
  endfunction

  // option bytes start at l3_offset + 40, the first of them is byte 54 of the frame
  always_comb begin
    option_head = '0;
    for (int b = 0; b < 4; b++) begin
      option_head[31 - 8 * b -: 8] = option_byte(option_window, third_select, b);
    end
    option_present = 1'b0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (third_select[i] && (!hold_last || hold_keep[2 * i + 1])) begin
        option_present = 1'b1;
      end
    end
    third_user = '0;
    for (int b = 0; b < 4; b++) begin
      third_user[B2_TSVAL_LSB + 31 - 8 * b -: 8] = option_byte(option_window, third_select, 4 + b);
      third_user[B2_TSECR_LSB + 31 - 8 * b -: 8] = option_byte(option_window, third_select, 8 + b);
    end
    third_user[B2_TS_OK] = option_present && option_head == 32'h0101_080A;
  end

  // user word by beat position, and the cut of long frames
  logic [USER_W-1:0] move_user;
  logic              truncate;
  logic              discard;

  assign truncate = beat_index == LAST_INDEX && !hold_last;
  assign discard = beat_index == DISCARD;

  always_comb begin
    move_user = first_user | second_user | third_user;
    move_user[USER_W-1] = truncate;
  end

  // residue of the virtqueue for frames that are not keyed
  function automatic logic [SLICE_W-1:0] residue(input logic [SUM_W-1:0] sum);
    return SLICE_W'(sum % SUM_W'(NUM_SLICES));
  endfunction

  // key stage
  logic               key_valid;
  logic [KEEP_W-1:0]  key_keep;
  logic [USER_W-1:0]  key_user;
  logic               key_last;
  logic               key_first;
  logic [SLICE_W-1:0] key_residue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= hold_move && !discard;
    end
  end

  logic key_clk;

  lro_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (hold_move && !discard),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_data <= hold_data;
    key_keep <= hold_keep;
    key_user <= move_user;
    key_last <= hold_last || truncate;
    key_first <= hold_first;
    key_residue <= residue(hold_sum);
  end

  // hash stage
  // CRC-32C is linear, so each hash bit is the parity of a fixed subset of key bits and a
  // constant from the initial value. We derive the subsets while elaborating and let
  // every hash bit be one balanced parity tree; the serial form is about 50 gates deep.
  function automatic logic [31:0] crc_of(input logic [111:0] key, input logic [31:0] start);
    logic [31:0]      crc;
    logic [13:0][7:0] bytes;
    bytes = key;
    crc = start;
    for (int n = 13; n >= 0; n--) begin
      crc = crc ^ {24'd0, bytes[n]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ CRC32C_POLY : crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [21:0][111:0] hash_masks();
    logic [21:0][111:0] masks;
    logic [31:0]        column;
    masks = '0;
    for (int j = 0; j < 112; j++) begin
      column = crc_of(112'(1) << j, 32'd0);
      for (int i = 0; i < 22; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [21:0][111:0] HASH_MASKS = hash_masks();
  localparam logic [31:0] HASH_START = crc_of(112'd0, 32'hFFFF_FFFF);

  // key bytes in hashing order: addresses, ports, then the virtqueue, high byte first
  logic [111:0] hash_key;
  logic [21:0]  key_hash;

  assign hash_key = {key_user[B0_SIP_LSB +: 32], key_user[B0_DIP_LSB +: 32],
                     key_user[B0_SPORT_LSB +: 16], key_user[B0_DPORT_LSB +: 16],
                     key_user[B0_VQ_LSB +: 16]};

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      key_hash[i] = ^(hash_key & HASH_MASKS[i]) ^ HASH_START[i];
    end
  end

  // hash stage, with the context in the first beat's user word
  logic               hash_valid;
  logic [DATA_W-1:0]  hash_data;
  logic [KEEP_W-1:0]  hash_keep;
  logic [USER_W-1:0]  hash_user;
  logic               hash_last;
  logic               hash_first;
  logic [USER_W-1:0]  context_user;

  always_comb begin
    context_user = key_user;
    if (key_first && key_user[B0_KEYED]) begin
      context_user[B0_CTX_LSB +: CTX_W] = key_hash[21:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= key_valid;
    end
  end

  logic hash_clk;

  lro_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_data <= key_data;
    hash_keep <= key_keep;
    hash_user <= context_user;
    hash_last <= key_last;
    hash_first <= key_first;
  end

  // slice: the top bits of the hash scaled by the slice count
  localparam bit DIRECT = (NUM_SLICES & (NUM_SLICES - 1)) == 0;
  localparam int DIRECT_W = $clog2(NUM_SLICES);

  if (DIRECT) begin : g_direct
    // A power-of-two count takes the slice straight from the hash bits, so the hash stage
    // is the last one before the station.
    logic [NUM_SLICES-1:0] frame_slice;
    logic [SLICE_W-1:0]    key_slice;

    logic                  unused_hash;

    assign key_slice = key_user[B0_KEYED] ? SLICE_W'(key_hash[15 -: DIRECT_W]) : key_residue;
    assign unused_hash = ^key_hash[15-DIRECT_W:0];

    always_ff @(posedge clk) begin
      if (key_valid && key_first) begin
        for (int k = 0; k < NUM_SLICES; k++) begin
          frame_slice[k] <= key_slice == SLICE_W'(k);
        end
      end
    end

    assign beat_valid = hash_valid;
    assign beat_data = hash_data;
    assign beat_keep = hash_keep;
    assign beat_user = hash_user;
    assign beat_last = hash_last;
    assign beat_first = hash_first;
    assign beat_slice = frame_slice;
  end else begin : g_scaled
    logic                beat_valid_q;
    logic [DATA_W-1:0]   beat_data_q;
    logic [KEEP_W-1:0]   beat_keep_q;
    logic [USER_W-1:0]   beat_user_q;
    logic                beat_last_q;
    logic                beat_first_q;
    logic [NUM_SLICES-1:0] beat_slice_q;
    logic [15+SLICE_W:0] scaled;
    logic [SLICE_W-1:0]  chosen_slice;
    logic                beat_clk;
    logic [SLICE_W-1:0]  hash_residue;
    logic [15:0]         hash_value;

    always_ff @(posedge hash_clk) begin
      hash_residue <= key_residue;
      hash_value <= key_hash[15:0];
    end

    assign scaled = hash_value * (16 + SLICE_W)'(NUM_SLICES);
    assign chosen_slice = hash_user[B0_KEYED] ? SLICE_W'(scaled >> 16) : hash_residue;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        beat_valid_q <= 1'b0;
      end else begin
        beat_valid_q <= hash_valid;
      end
    end

    lro_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (hash_valid),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data_q <= hash_data;
      beat_keep_q <= hash_keep;
      beat_user_q <= hash_user;
      beat_last_q <= hash_last;
      beat_first_q <= hash_first;
    end

    always_ff @(posedge clk) begin
      if (hash_valid && hash_first) begin
        for (int k = 0; k < NUM_SLICES; k++) begin
          beat_slice_q[k] <= chosen_slice == SLICE_W'(k);
        end
      end
    end

    assign beat_valid = beat_valid_q;
    assign beat_data = beat_data_q;
    assign beat_keep = beat_keep_q;
    assign beat_user = beat_user_q;
    assign beat_last = beat_last_q;
    assign beat_first = beat_first_q;
    assign beat_slice = beat_slice_q;
  end

  // statistics
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_event <= 1'b0;
      oversize_event <= 1'b0;
    end else begin
      frame_event <= first_move;
      oversize_event <= hold_move && truncate;
    end
  end

  // Checks start once the unit has seen its reset, because gate-level
  // runs power the registers up at random. Scan shift scrambles the state in
  // the same way, so it disarms them until the next reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      checks_armed <= 1'b0;
    end else if (reset_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // handshake rules
  no_accept_unloaded : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    s_axis_tready |-> settings_loaded)
    else $error("ingress ready before the settings arrived");

  mid_frame_ready : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    !pin_first |-> s_axis_tready)
    else $error("ingress ready low inside a frame");

endmodule
