// Unit testbench of the ingress hash pipeline and the broadcast station
module tile_ingress_tb;
  import lro_pkg::*;

  parameter int N = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // segment ingress
  logic [DATA_W-1:0] tdata;
  logic [KEEP_W-1:0] tkeep;
  logic [USER_W-1:0] tuser;
  logic              tlast;
  logic              tvalid = 1'b0;
  logic              tready;

  // station
  logic                  beat_valid;
  logic [DATA_W-1:0]     beat_data;
  logic [KEEP_W-1:0]     beat_keep;
  logic [USER_W-1:0]     beat_user;
  logic                  beat_last;
  logic                  beat_first;
  logic [N-1:0]          beat_slice;
  logic                  settings_loaded;
  logic                  frame_accepted;
  logic                  room_one;
  logic                  room_two;
  logic                  frame_event;
  logic                  oversize_event;
  logic [N-1:0]          bc_valid;
  logic [DATA_W-1:0]     bc_data;
  logic [KEEP_W-1:0]     bc_keep;
  logic [USER_W-1:0]     bc_user;
  logic                  bc_last;
  logic [N-1:0]          credit_beat = '0;
  logic [N-1:0]          credit_hdr = '0;
  logic                  set_valid = 1'b0;
  logic                  set_take;
  logic                  set_enable = 1'b1;
  logic [16:0]           set_timeout = '0;
  logic [15:0]           set_max_len = '0;
  logic                  set_flush = 1'b0;
  logic                  cfg_enable;
  logic [16:0]           cfg_timeout;
  logic [15:0]           cfg_max_len;
  logic                  cfg_flush;

  lro_ingress #(
    .NUM_SLICES (N)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .s_axis_tdata    (tdata),
    .s_axis_tkeep    (tkeep),
    .s_axis_tuser    (tuser),
    .s_axis_tlast    (tlast),
    .s_axis_tvalid   (tvalid),
    .s_axis_tready   (tready),
    .settings_loaded (settings_loaded),
    .frame_accepted  (frame_accepted),
    .room_one        (room_one),
    .room_two        (room_two),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_first      (beat_first),
    .beat_slice      (beat_slice),
    .frame_event     (frame_event),
    .oversize_event  (oversize_event)
  );

  lro_bcast #(
    .NUM_SLICES (N)
  ) u_bcast (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_first      (beat_first),
    .beat_slice      (beat_slice),
    .frame_accepted  (frame_accepted),
    .room_one        (room_one),
    .room_two        (room_two),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_keep         (bc_keep),
    .bc_user         (bc_user),
    .bc_last         (bc_last),
    .credit_beat     (credit_beat),
    .credit_hdr      (credit_hdr),
    .set_valid       (set_valid),
    .set_take        (set_take),
    .set_enable      (set_enable),
    .set_timeout     (set_timeout),
    .set_max_len     (set_max_len),
    .set_flush       (set_flush),
    .settings_loaded (settings_loaded),
    .cfg_enable      (cfg_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_max_len     (cfg_max_len),
    .cfg_flush       (cfg_flush)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // reference hash, one byte at a time as in the specification
  function automatic logic [31:0] crc32c(input logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[n]) begin
      crc = crc ^ 32'(bytes[n]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
      end
    end
    return crc;
  endfunction

  // frames and what the bus must carry for them
  typedef struct {
    logic [7:0]        bytes [$];
    logic [USER_W-1:0] tuser;
    int                slice;
    logic [USER_W-1:0] user [3];
  } frame_t;

  frame_t frames [$];
  frame_t expected [$];
  int     frames_made = 0;
  int     oversize_made = 0;

  function automatic logic [7:0] at(input logic [7:0] bytes [$], input int index);
    return index < bytes.size() ? bytes[index] : 8'h00;
  endfunction

  function automatic logic [15:0] half(input logic [7:0] bytes [$], input int index);
    return {at(bytes, index), at(bytes, index + 1)};
  endfunction

  function automatic logic [31:0] word(input logic [7:0] bytes [$], input int index);
    return {half(bytes, index), half(bytes, index + 2)};
  endfunction

  // kind: 0 a plain TCP segment, 1 with timestamps, 2 not keyed in one of several ways,
  // 3 cut short inside its headers
  task automatic make_frame(input int payload, input int kind, input logic [15:0] queue);
    frame_t     frame;
    int         l3;
    int         l4;
    int         doff;
    int         total;
    logic       tcp_ipv4;
    logic [7:0] flags_high;
    logic       keyed;
    int         beats;
    logic [31:0] hash;
    logic [7:0]  key [$];
    int          flaw;

    l3 = 14 + 2 * $urandom_range(0, 6);
    doff = kind == 1 ? 8 : 5;
    l4 = l3 + 20;
    tcp_ipv4 = 1'b1;
    flags_high = 8'h40;
    flaw = kind == 2 ? $urandom_range(0, 5) : -1;
    if (flaw == 0) begin
      tcp_ipv4 = 1'b0;
    end else if (flaw == 1) begin
      flags_high = 8'h20;
    end else if (flaw == 2) begin
      flags_high = 8'h00 | 8'($urandom_range(1, 31));
    end else if (flaw == 3) begin
      l3 = 15;
      l4 = l3 + 20;
    end else if (flaw == 4) begin
      l4 = l3 + 24;
    end

    for (int i = 0; i < l3; i++) begin
      frame.bytes.push_back(8'($urandom()));
    end
    total = 20 + 4 * doff + payload;
    frame.bytes.push_back(flaw == 5 ? 8'h46 : 8'h45);
    frame.bytes.push_back(8'($urandom()));
    frame.bytes.push_back(8'(total >> 8));
    frame.bytes.push_back(8'(total));
    frame.bytes.push_back(8'($urandom()));
    frame.bytes.push_back(8'($urandom()));
    frame.bytes.push_back(flags_high);
    frame.bytes.push_back(flaw == 2 ? 8'($urandom()) : 8'h00);
    frame.bytes.push_back(8'd64);
    frame.bytes.push_back(8'd6);
    frame.bytes.push_back(8'($urandom()));
    frame.bytes.push_back(8'($urandom()));
    for (int i = 0; i < 8; i++) begin
      frame.bytes.push_back(8'($urandom()));
    end
    while (frame.bytes.size() < l4) begin
      frame.bytes.push_back(8'($urandom()));
    end
    for (int i = 0; i < 4; i++) begin
      frame.bytes.push_back(8'($urandom()));
    end
    for (int i = 0; i < 8; i++) begin
      frame.bytes.push_back(8'($urandom()));
    end
    frame.bytes.push_back(8'(doff << 4));
    frame.bytes.push_back(8'h10);
    for (int i = 0; i < 6; i++) begin
      frame.bytes.push_back(8'($urandom()));
    end
    if (doff == 8) begin
      frame.bytes.push_back(8'h01);
      frame.bytes.push_back(8'h01);
      frame.bytes.push_back(8'h08);
      frame.bytes.push_back($urandom_range(0, 7) == 0 ? 8'h0B : 8'h0A);
      for (int i = 0; i < 8; i++) begin
        frame.bytes.push_back(8'($urandom()));
      end
    end
    for (int i = 0; i < payload; i++) begin
      frame.bytes.push_back(8'($urandom()));
    end
    if (kind == 3) begin
      int length;
      length = $urandom_range(1, l3 + 39);
      while (frame.bytes.size() > length) begin
        void'(frame.bytes.pop_back());
      end
    end
    frame.tuser = '0;
    frame.tuser[TU_L3_LSB +: 7] = 7'(l3);
    frame.tuser[TU_L4_LSB +: 7] = 7'(l4);
    frame.tuser[TU_VQ_LSB +: 16] = queue;
    frame.tuser[TU_TCP_IPV4] = tcp_ipv4;
    frames.push_back(frame);

    // expected user words
    beats = (frame.bytes.size() + 31) / 32;
    keyed = tcp_ipv4 && l3 % 2 == 0 && l3 >= 14 && l3 <= 26 && l4 == l3 + 20
      && at(frame.bytes, l3) == 8'h45 && (half(frame.bytes, l3 + 6) & 16'h3FFF) == '0
      && beats >= 2 && frame.bytes.size() >= l3 + 36;
    frame.user[0] = '0;
    frame.user[1] = '0;
    frame.user[2] = '0;
    // the key fields are cut whenever the offset is one of the seven
    if (l3 % 2 == 0 && l3 >= 14 && l3 <= 26) begin
      logic [7:0] window [$];
      for (int i = 0; i < 64; i++) begin
        window.push_back(beats >= 2 || i < 32 ? at(frame.bytes, i) : 8'h00);
      end
      frame.user[0][B0_SIP_LSB +: 32] = word(window, l3 + 12);
      frame.user[0][B0_DIP_LSB +: 32] = word(window, l3 + 16);
      frame.user[0][B0_SPORT_LSB +: 16] = half(window, l3 + 20);
      frame.user[0][B0_DPORT_LSB +: 16] = half(window, l3 + 22);
      frame.user[0][B0_L3CODE_LSB +: 3] = 3'((l3 - 14) / 2);
    end
    frame.user[0][B0_VQ_LSB +: 16] = queue;
    frame.user[0][B0_KEYED] = keyed;
    if (keyed) begin
      for (int i = 12; i < 24; i++) begin
        key.push_back(at(frame.bytes, l3 + i));
      end
      key.push_back(queue[15:8]);
      key.push_back(queue[7:0]);
      hash = crc32c(key);
      frame.slice = int'(((hash & 32'hFFFF) * N) >> 16);
      frame.user[0][B0_CTX_LSB +: 6] = hash[21:16];
      frame.user[1][B1_SEQ_LSB +: 32] = word(frame.bytes, l4 + 4);
      frame.user[1][B1_ACK_LSB +: 32] = word(frame.bytes, l4 + 8);
      frame.user[1][B1_WIN_LSB +: 16] = half(frame.bytes, l4 + 14);
      frame.user[1][B1_FLAGS_LSB +: 8] = at(frame.bytes, l4 + 13);
      frame.user[1][B1_ECN_LSB +: 2] = at(frame.bytes, l3 + 1) & 8'h03;
      frame.user[1][B1_IPLEN_LSB +: 16] = half(frame.bytes, l3 + 2);
      frame.user[1][B1_IPCSUM_LSB +: 16] = half(frame.bytes, l3 + 10);
      frame.user[1][B1_DOFF_LSB +: 4] = at(frame.bytes, l4 + 12) >> 4;
      frame.user[2][B2_TSVAL_LSB +: 32] = word(frame.bytes, l4 + 24);
      frame.user[2][B2_TSECR_LSB +: 32] = word(frame.bytes, l4 + 28);
      frame.user[2][B2_TS_OK] = frame.bytes.size() >= l4 + 32 && word(frame.bytes, l4 + 20) == 32'h0101_080A;
    end else begin
      frame.slice = int'(queue) % N;
    end
    expected.push_back(frame);
    frames_made++;
    if (beats > MAX_FRAME_BEATS) begin
      oversize_made++;
    end
  endtask

  // source: beats with random gaps
  int source_rate = 70;

  task automatic send_frames();
    @(negedge clk);
    while (frames.size() != 0) begin
      frame_t frame;
      int     beats;
      frame = frames.pop_front();
      beats = (frame.bytes.size() + 31) / 32;
      for (int b = 0; b < beats; b++) begin
        while ($urandom_range(0, 99) >= source_rate) begin
          tvalid = 1'b0;
          @(negedge clk);
        end
        for (int i = 0; i < 32; i++) begin
          tdata[8 * i +: 8] = at(frame.bytes, 32 * b + i);
          tkeep[i] = 32 * b + i < frame.bytes.size();
        end
        tuser = b == 0 ? frame.tuser : USER_W'($urandom());
        tlast = b == beats - 1;
        tvalid = 1'b1;
        while (!tready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
      tvalid = 1'b0;
    end
  endtask

  // slices: take beats and return credits after a delay
  int credit_delay = 20;
  int beat_due [N][$];
  int hdr_due [N][$];
  int held_beats [N];
  int held_frames [N];
  int entries_used [N];

  for (genvar k = 0; k < N; k++) begin : g_slice
    always @(posedge clk) begin
      if (!rst_n) begin
        credit_beat[k] <= 1'b0;
        credit_hdr[k] <= 1'b0;
      end else begin
        credit_beat[k] <= 1'b0;
        credit_hdr[k] <= 1'b0;
        if (beat_due[k].size() != 0 && beat_due[k][0] <= cycle) begin
          void'(beat_due[k].pop_front());
          credit_beat[k] <= 1'b1;
          held_beats[k]--;
        end
        if (hdr_due[k].size() != 0 && hdr_due[k][0] <= cycle) begin
          void'(hdr_due[k].pop_front());
          credit_hdr[k] <= 1'b1;
          held_frames[k]--;
          entries_used[k]--;
        end
      end
    end
  end

  // settings as the station must stamp them
  logic [3:0] generation = '0;
  logic       enable_now = 1'b0;
  int         flushes = 0;
  logic       loaded = 1'b0;

  // bus monitor
  int beat_index = 0;
  int bus_frames = 0;
  int bus_starts = 0;
  int bus_beats = 0;

  always @(posedge clk) begin
    if (rst_n && bc_valid != '0) begin
      frame_t frame;
      int     slice;
      int     beats;
      logic [USER_W-1:0] want_user;
      checks++;
      if (!$onehot(bc_valid)) begin
        fail("more than one slice valid");
      end
      slice = $clog2(bc_valid);
      bus_beats++;
      if (expected.size() == 0) begin
        fail("beat without a frame");
      end else begin
        frame = expected[0];
        beats = (frame.bytes.size() + 31) / 32;
        if (slice != frame.slice) begin
          fail($sformatf("frame %0d beat %0d on slice %0d, expected %0d", bus_frames, beat_index,
                         slice, frame.slice));
        end
        for (int i = 0; i < 32; i++) begin
          if (bc_data[8 * i +: 8] != at(frame.bytes, 32 * beat_index + i)
              || bc_keep[i] != (32 * beat_index + i < frame.bytes.size())) begin
            fail($sformatf("frame %0d beat %0d byte %0d", bus_frames, beat_index, i));
            break;
          end
        end
        want_user = beat_index < 3 ? frame.user[beat_index] : '0;
        if (beat_index == 0) begin
          want_user[B0_ENABLE] = enable_now;
          want_user[B0_GEN_LSB +: 4] = generation;
        end
        if (beat_index == MAX_FRAME_BEATS - 1 && beats > MAX_FRAME_BEATS) begin
          want_user[USER_W-1] = 1'b1;
        end
        if (bc_user != want_user) begin
          fail($sformatf("frame %0d beat %0d user %h, expected %h", bus_frames, beat_index,
                         bc_user, want_user));
        end
        if (bc_last != (beat_index == beats - 1 || beat_index == MAX_FRAME_BEATS - 1)) begin
          fail($sformatf("frame %0d beat %0d last %0b", bus_frames, beat_index, bc_last));
        end
        if (beat_index == 0) begin
          bus_starts++;
          entries_used[slice]++;
        end
        held_beats[slice]++;
        beat_due[slice].push_back(cycle + $urandom_range(1, credit_delay));
        if (held_beats[slice] > RING_BEATS) begin
          fail($sformatf("slice %0d holds %0d beats", slice, held_beats[slice]));
        end
        if (bc_last) begin
          held_frames[slice]++;
          hdr_due[slice].push_back(cycle + $urandom_range(1, credit_delay));
          if (held_frames[slice] > HDR_SLOTS) begin
            fail($sformatf("slice %0d holds %0d headers", slice, held_frames[slice]));
          end
          void'(expected.pop_front());
          bus_frames++;
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
    if (rst_n && set_take) begin
      generation = generation + 1'b1;
      enable_now = set_enable;
      loaded = 1'b1;
      if (set_flush) begin
        flushes++;
      end
    end
    if (rst_n && !loaded && tready) begin
      fail("ready before the settings arrived");
    end
  end

  // Admission at the pins. A frame is held back only at its first beat and only while
  // some slice lacks room for it and the frames on their way. A freed credit reaches the
  // ready four cycles after it is returned, so the room is counted here without the
  // credits of the last four cycles, and a hold must follow a cycle without room within
  // the last eight. The station counts a header entry from the frame's first beat and a
  // beat one cycle before the bus shows it.
  localparam int ROOM_WINDOW = 8;
  localparam int CREDIT_LAG = 4;
  localparam int ADMIT_BEATS = 70;

  int   held_back = 0;
  int   pin_frames = 0;
  bit   pin_in_frame = 1'b0;
  bit   short_recent [ROOM_WINDOW];
  int   short_cycles = 0;
  logic [N-1:0] beat_returns [CREDIT_LAG];
  logic [N-1:0] hdr_returns [CREDIT_LAG];

  always @(posedge clk) begin
    bit short_now;
    bit was_short;
    for (int i = CREDIT_LAG - 1; i > 0; i--) begin
      beat_returns[i] = beat_returns[i - 1];
      hdr_returns[i] = hdr_returns[i - 1];
    end
    beat_returns[0] = credit_beat;
    hdr_returns[0] = credit_hdr;
    short_now = 1'b0;
    for (int k = 0; k < N; k++) begin
      int beats_free;
      int hdr_free;
      beats_free = RING_BEATS - held_beats[k] - 1;
      hdr_free = HDR_SLOTS - entries_used[k];
      for (int i = 0; i < CREDIT_LAG; i++) begin
        beats_free -= int'(beat_returns[i][k]);
        hdr_free -= int'(hdr_returns[i][k]);
      end
      if (hdr_free <= pin_frames - bus_starts || beats_free < ADMIT_BEATS) begin
        short_now = 1'b1;
      end
    end
    was_short = short_now;
    for (int i = ROOM_WINDOW - 1; i > 0; i--) begin
      short_recent[i] = short_recent[i - 1];
      was_short |= short_recent[i];
    end
    short_recent[0] = short_now;
    short_cycles += int'(short_now);

    if (rst_n && tvalid && !tready) begin
      held_back++;
      checks++;
      if (pin_in_frame) begin
        fail("ready low inside a frame");
      end else if (loaded && !was_short) begin
        fail("frame held back while every slice had room");
      end
    end
    if (rst_n && tvalid && tready) begin
      if (!pin_in_frame) begin
        pin_frames++;
      end
      pin_in_frame = !tlast;
    end
  end

  // statistics pulses
  int frame_events = 0;
  int oversize_events = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      frame_events += int'(frame_event);
      oversize_events += int'(oversize_event);
    end
  end

  // new settings offered as the register crossing would
  task automatic offer_settings(input logic enable, input logic flush);
    logic [3:0] taken;
    @(negedge clk);
    set_valid = 1'b1;
    set_enable = enable;
    set_timeout = 17'($urandom());
    set_max_len = 16'($urandom());
    set_flush = flush;
    taken = generation;
    wait (generation != taken);
    @(negedge clk);
    set_valid = 1'b0;
    checks++;
    if (cfg_enable != enable || cfg_timeout != set_timeout || cfg_max_len != set_max_len) begin
      fail("settings not on the slice ports");
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected.size() != 0 || frames.size() != 0) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (expected.size() != 0) begin
      fail($sformatf("%0d frames never reached the bus", expected.size()));
    end
  endtask

  int   start_cycle;
  int   start_beats;
  int   start_held;
  logic mixed_running = 1'b0;

  // settings change twice while the mixed frames flow
  initial begin
    wait (mixed_running);
    repeat (3000) @(posedge clk);
    offer_settings(1'b0, 1'b1);
    repeat (3000) @(posedge clk);
    offer_settings(1'b1, 1'b0);
    mixed_running = 1'b0;
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);
    checks++;
    if (tready) begin
      fail("ready without settings");
    end
    offer_settings(1'b1, 1'b0);

    // mixed frames with gaps and slow credits
    for (int n = 0; n < 400; n++) begin
      int size;
      size = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : $urandom_range(0, 1500);
      make_frame(size, $urandom_range(0, 3), 16'($urandom_range(0, 40)));
    end
    make_frame(2400, 0, 16'd3);
    make_frame(2048 - 54, 0, 16'd4);
    make_frame(2048 - 53, 1, 16'd5);
    credit_delay = 400;
    mixed_running = 1'b1;
    send_frames();
    drain();
    wait (!mixed_running);
    checks++;
    if (flushes != 1) begin
      fail($sformatf("%0d flush commands", flushes));
    end

    // Frames that are not keyed go to slice (virtqueue mod N), so one slow slice fills
    // its staging with long frames and its header entries with short ones, one-beat
    // frames among them, and the ingress must hold frames back for it and for no other
    // reason.
    source_rate = 100;
    for (int part = 0; part < 2; part++) begin
      credit_delay = part == 0 ? 2000 : 300;
      start_held = held_back;
      for (int n = 0; n < 60; n++) begin
        make_frame(part == 0 ? 2048 - 70 : $urandom_range(0, 40), part == 0 || n % 2 == 0 ? 2 : 3,
                   16'(3 + N * $urandom_range(0, 4)));
        if (n % 4 == 0) begin
          make_frame($urandom_range(10, 200), 0, 16'($urandom_range(0, 200)));
        end
      end
      send_frames();
      drain();
      $display("one slow slice, %0s frames: %0d cycles held back for room", part == 0 ? "long" : "short",
               held_back - start_held);
      checks++;
      if (held_back - start_held < 1000) begin
        fail("one slow slice never held the ingress back");
      end
    end

    // line rate with prompt credits and a steady source
    source_rate = 100;
    credit_delay = 10;
    for (int n = 0; n < 600; n++) begin
      make_frame($urandom_range(10, 200), 0, 16'($urandom_range(0, 200)));
    end
    start_cycle = cycle;
    start_beats = bus_beats;
    start_held = held_back;
    send_frames();
    drain();
    $display("line rate: %0d beats in %0d cycles, %0d held back for room",
             bus_beats - start_beats, cycle - start_cycle, held_back - start_held);
    checks++;
    if (bus_beats - start_beats + held_back - start_held < cycle - start_cycle - 20) begin
      fail("line rate not reached");
    end

    $display("%0d cycles held back for room, %0d cycles with a slice short of room", held_back, short_cycles);
    repeat (20) @(posedge clk);
    checks++;
    if (frame_events != frames_made || oversize_events != oversize_made) begin
      fail($sformatf("counted %0d frames and %0d oversize, made %0d and %0d", frame_events,
                     oversize_events, frames_made, oversize_made));
    end

    if (errors == 0) begin
      $display("tile_ingress_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("tile_ingress_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("tile_ingress_tb: time out");
    $finish;
  end

endmodule
