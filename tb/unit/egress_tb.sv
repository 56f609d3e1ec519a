// Unit testbench of the slice egress against a behavioural staging ring
module egress_tb;
  import lro_pkg::*;

  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_DROP = 2'd1;
  localparam logic [1:0] CMD_PATCH = 2'd2;
  localparam logic [1:0] CMD_ELEMENT = 2'd3;

  logic                        core_clk = 1'b0;
  logic                        rst_n = 1'b0;

  logic                        cmd_valid;
  logic                        cmd_ready;
  logic [1:0]                  cmd_kind;
  logic [CPL_W-1:0]            cmd_data;
  logic                        rel_valid;
  logic                        rel_ready;
  logic [15:0]                 rel_vq;
  logic [15:0]                 rel_id;
  logic [1:0]                  stage_request;
  logic [1:0][RING_W-2:0]      stage_row;
  logic [1:0]                  stage_grant;
  logic [1:0][DATA_W-1:0]      stage_data;
  logic                        free;
  logic                        eg_valid;
  logic                        eg_ready;
  logic [1:0]                  eg_kind;
  logic [DATA_W-1:0]           eg_data;
  logic [KEEP_W-1:0]           eg_strb;
  logic                        eg_last;
  logic [EG_ADDRESS_W-1:0]     eg_address;
  logic [EG_LENGTH_W-1:0]      eg_length;

  localparam logic [1:0] EG_RELEASE = 2'd3;

  always #1 core_clk = !core_clk;

  lro_egress u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_kind      (cmd_kind),
    .cmd_data      (cmd_data),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_vq        (rel_vq),
    .rel_id        (rel_id),
    .stage_request (stage_request),
    .stage_row     (stage_row),
    .stage_grant   (stage_grant),
    .stage_data    (stage_data),
    .free          (free),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_kind       (eg_kind),
    .eg_data       (eg_data),
    .eg_strb       (eg_strb),
    .eg_last       (eg_last),
    .eg_address    (eg_address),
    .eg_length     (eg_length)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // staging ring

  logic [DATA_W-1:0]           ring [RING_BEATS];
  bit                          ring_held [RING_BEATS];
  int                          ring_alloc = 0;
  int                          ring_free = 0;
  int                          ring_used = 0;
  int                          beats_allocated = 0;
  int                          beats_freed = 0;

  int                          busy_percent = 25;
  logic [1:0]                  bank_busy;
  logic [1:0]                  grant_1;
  logic [1:0]                  grant_2;
  logic [1:0][RING_W-2:0]      row_1;
  logic [1:0][RING_W-2:0]      row_2;
  logic [DATA_W-1:0]           noise;

  function automatic logic [DATA_W-1:0] random_beat();
    logic [DATA_W-1:0] value;
    for (int i = 0; i < DATA_W / 32; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  assign stage_grant = stage_request & ~bank_busy;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stage_data[b] = grant_2[b] ? ring[{row_2[b], 1'(b)}] : noise;
    end
  end

  always @(posedge core_clk) begin
    bank_busy[0] <= $urandom_range(99) < busy_percent;
    bank_busy[1] <= $urandom_range(99) < busy_percent;
    noise <= random_beat();
    grant_1 <= stage_grant;
    grant_2 <= grant_1;
    row_1 <= stage_row;
    row_2 <= row_1;
    for (int b = 0; b < 2; b++) begin
      if (rst_n && stage_grant[b] && !ring_held[{stage_row[b], 1'(b)}]) begin
        fail($sformatf("read of free ring beat %0d", {stage_row[b], 1'(b)}));
      end
      if (rst_n && grant_2[b] && !ring_held[{row_2[b], 1'(b)}]) begin
        fail($sformatf("ring beat %0d freed before its data was taken", {row_2[b], 1'(b)}));
      end
    end
    if (rst_n && free) begin
      if (!ring_held[ring_free]) begin
        fail($sformatf("free of ring beat %0d, which holds nothing", ring_free));
      end
      ring_held[ring_free] = 1'b0;
      ring[ring_free] = random_beat();
      ring_free = (ring_free + 1) % RING_BEATS;
      ring_used--;
      beats_freed++;
    end
  end

  // commands and the writes they should give

  typedef struct {
    logic [1:0]        kind;
    logic [CPL_W-1:0]  data;
    int                bytes;
    bit                contiguous;
  } command_t;

  command_t                    commands [$];
  int                          command_sent = 0;
  byte                         expected [longint];
  byte                         written [longint];
  longint                      guest_next = 64'h0000_0001_0000_0000;
  int                          ready_percent = 80;
  int                          valid_percent = 80;

  task automatic wait_for_ring(input int beats);
    while (ring_used + beats > RING_BEATS) begin
      @(posedge core_clk);
    end
  endtask

  // frame of random bytes in the ring, returning the index of its beat 0
  task automatic make_frame(input int beats, output int ptr);
    wait_for_ring(beats);
    ptr = ring_alloc;
    for (int i = 0; i < beats; i++) begin
      ring[ring_alloc] = random_beat();
      ring_held[ring_alloc] = 1'b1;
      ring_alloc = (ring_alloc + 1) % RING_BEATS;
    end
    ring_used += beats;
    beats_allocated += beats;
  endtask

  function automatic byte frame_byte(input int ptr, input int offset);
    logic [DATA_W-1:0] beat;
    beat = ring[(ptr + offset / 32) % RING_BEATS];
    return beat[8 * (offset % 32) +: 8];
  endfunction

  task automatic push_write(input int ptr, input int source, input int length,
                            input longint address, input int free_beats);
    command_t command;
    command.kind = CMD_WRITE;
    command.data = '0;
    command.data[63:0] = address;
    command.data[75:64] = 12'(length);
    command.data[86:76] = 11'(source);
    command.data[95:87] = 9'(ptr);
    command.data[102:96] = 7'(free_beats);
    command.bytes = length;
    command.contiguous = 1'b1;
    for (int i = 0; i < length; i++) begin
      if (expected.exists(address + i)) begin
        fail("bench reused a guest address");
      end
      expected[address + i] = frame_byte(ptr, source + i);
    end
    commands.push_back(command);
  endtask

  task automatic push_drop(input int ptr, input int free_beats);
    command_t command;
    command.kind = CMD_DROP;
    command.data = '0;
    command.data[95:87] = 9'(ptr);
    command.data[102:96] = 7'(free_beats);
    command.bytes = 0;
    command.contiguous = 1'b1;
    commands.push_back(command);
  endtask

  task automatic push_patch(input longint header, input logic [15:0] total,
                            input logic [15:0] checksum);
    command_t command;
    command.kind = CMD_PATCH;
    command.data = '0;
    command.data[63:0] = header;
    command.data[79:64] = total;
    command.data[95:80] = checksum;
    command.bytes = 4;
    command.contiguous = 1'b0;
    expected[header + 2] = total[15:8];
    expected[header + 3] = total[7:0];
    expected[header + 10] = checksum[15:8];
    expected[header + 11] = checksum[7:0];
    commands.push_back(command);
  endtask

  task automatic push_element();
    command_t command;
    command.kind = CMD_ELEMENT;
    for (int i = 0; i < CPL_W / 32; i++) begin
      command.data[32*i +: 32] = $urandom();
    end
    command.bytes = 0;
    command.contiguous = 1'b1;
    commands.push_back(command);
  endtask

  // A fresh guest region whose first byte sits at the given lane of a block.
  function automatic longint guest_region(input int lane, input int length);
    longint address;
    address = ((guest_next + 31) & ~64'd31) + lane;
    guest_next = address + length + $urandom_range(64);
    return address;
  endfunction

  // One frame written whole, or in two writes that meet at a random byte.
  task automatic frame_write(input int beats, input int source, input int length,
                             input longint address, input bit split);
    int ptr;
    int first;
    make_frame(beats, ptr);
    if (split && length > 1) begin
      first = $urandom_range(length - 1, 1);
      push_write(ptr, source, first, address, 0);
      push_write(ptr, source + first, length - first, address + first, beats);
    end else begin
      push_write(ptr, source, length, address, beats);
    end
  endtask

  always @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        command_sent = command_sent + 1;
      end
      if (!cmd_valid || cmd_ready) begin
        if (command_sent < commands.size() && $urandom_range(99) < valid_percent) begin
          cmd_valid <= 1'b1;
          cmd_kind <= commands[command_sent].kind;
          cmd_data <= commands[command_sent].data;
        end else begin
          cmd_valid <= 1'b0;
          cmd_kind <= 2'bxx;
          cmd_data <= 'x;
        end
      end
    end
  end

  // Releases from the buffer table, each of which must leave behind every command
  // taken before it and ahead of every command taken after it.
  typedef struct {
    logic [15:0] vq;
    logic [15:0] id;
    int          after;
  } release_t;

  release_t                    releases [$];
  int                          release_percent = 0;
  int                          releases_offered = 0;
  int                          releases_taken = 0;
  int                          releases_seen = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      if (rel_valid && rel_ready) begin
        release_t taken;
        taken.vq = rel_vq;
        taken.id = rel_id;
        taken.after = command_sent;
        releases.push_back(taken);
        releases_taken++;
      end
      if (!rel_valid || rel_ready) begin
        rel_valid <= 1'b0;
        if ($urandom_range(99) < release_percent) begin
          rel_valid <= 1'b1;
          rel_vq <= 16'($urandom());
          rel_id <= 16'(releases_offered);
          releases_offered++;
        end
      end
    end
  end

  // egress sink

  int                          item_command = 0;
  int                          item_bytes = 0;
  bit                          in_burst = 1'b0;
  longint                      beat_address;
  int                          beats_left;
  int                          bursts = 0;
  int                          data_beats = 0;
  int                          elements = 0;
  int                          line_waits = 0;
  longint                      cycle = 0;
  longint                      first_item_cycle = -1;
  longint                      last_item_cycle = 0;

  function automatic bit strobes_contiguous(input logic [KEEP_W-1:0] strobe);
    logic [KEEP_W:0] wide;
    wide = {1'b0, strobe};
    return strobe != '0 && (((wide | (wide - 1)) + 1) & wide) == '0;
  endfunction

  // step past commands whose bytes have all arrived
  task automatic settle_command();
    while (item_command < commands.size() && commands[item_command].kind != CMD_ELEMENT
           && item_bytes == commands[item_command].bytes) begin
      item_command++;
      item_bytes = 0;
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    eg_ready <= $urandom_range(99) < ready_percent;
    if (rst_n && eg_valid && eg_ready) begin
      if (first_item_cycle < 0) begin
        first_item_cycle = cycle;
      end
      last_item_cycle = cycle;
      settle_command();
      if (eg_kind == EG_FIRST) begin
        if (in_burst) begin
          fail("burst start inside a burst");
        end
        beat_address = longint'({eg_address, 5'd0});
        beats_left = int'(eg_length) + 1;
        if ((beat_address % 4096) + 32 * beats_left > 4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", beat_address, beats_left));
        end
        in_burst = 1'b1;
        bursts++;
        if (beats_left == 1 && (beat_address + 32) % 4096 == 0) begin
          line_waits++;
        end
      end
      case (eg_kind)
        EG_FIRST, EG_DATA: begin
          if (!in_burst) begin
            fail("data item outside a burst");
          end
          if (eg_last != (beats_left == 1)) begin
            fail("last flag in the wrong beat");
          end
          if (item_command < commands.size() && commands[item_command].contiguous
              && !strobes_contiguous(eg_strb)) begin
            fail($sformatf("strobes %h not contiguous", eg_strb));
          end
          for (int i = 0; i < 32; i++) begin
            if (eg_strb[i]) begin
              if (written.exists(beat_address + i)) begin
                fail($sformatf("byte %h written twice", beat_address + i));
              end else if (!expected.exists(beat_address + i)) begin
                fail($sformatf("byte %h written but not expected", beat_address + i));
              end else if (expected[beat_address + i] != eg_data[8*i +: 8]) begin
                fail($sformatf("byte %h is %h, expected %h", beat_address + i,
                               eg_data[8*i +: 8], expected[beat_address + i]));
              end
              written[beat_address + i] = eg_data[8*i +: 8];
              item_bytes++;
            end
          end
          beat_address += 32;
          beats_left--;
          in_burst = beats_left != 0;
          data_beats++;
        end
        EG_ELEMENT: begin
          if (in_burst) begin
            fail("element inside a burst");
          end
          if (item_command >= commands.size() || commands[item_command].kind != CMD_ELEMENT) begin
            fail("element ahead of earlier writes");
          end else begin
            if (eg_data[CPL_W-1:0] != commands[item_command].data) begin
              fail("element contents changed");
            end
            item_command++;
            item_bytes = 0;
          end
          elements++;
        end
        EG_RELEASE: begin
          if (in_burst) begin
            fail("release inside a burst");
          end
          if (releases.size() == 0) begin
            fail("release item with no release taken");
          end else begin
            release_t expected_release;
            expected_release = releases.pop_front();
            if (eg_data != DATA_W'({expected_release.vq, 16'd0, expected_release.id}) || eg_strb != '0 || eg_last) begin
              fail($sformatf("release item %h, expected vq %h id %h", eg_data[63:0],
                             expected_release.vq, expected_release.id));
            end
            if (item_command < expected_release.after) begin
              fail($sformatf("release %h ahead of command %0d, taken after %0d commands",
                             expected_release.id, item_command, expected_release.after));
            end
            for (int j = expected_release.after; j <= item_command && j < commands.size(); j++) begin
              if ((j < item_command && (commands[j].bytes != 0 || commands[j].kind == CMD_ELEMENT))
                  || (j == item_command && item_bytes != 0)) begin
                fail($sformatf("release %h behind command %0d, taken after %0d commands",
                               expected_release.id, j, expected_release.after));
              end
            end
          end
          releases_seen++;
        end
        default: begin
          fail("unknown item kind");
        end
      endcase
    end
  end

  // tests

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      quiet = (cmd_valid || rel_valid || eg_valid || free || command_sent < commands.size()) ? 0 : quiet + 1;
    end
  endtask

  // every pair of source lane and guest lane, frames of 1 to 3 beats
  task automatic test_lane_pairs();
    int beats;
    int source;
    int length;
    for (int source_lane = 0; source_lane < 32; source_lane++) begin
      for (int guest_lane = 0; guest_lane < 32; guest_lane++) begin
        beats = $urandom_range(3, 1);
        source = source_lane + 32 * $urandom_range(beats - 1);
        length = ((source_lane + guest_lane) % 4 == 0) ? beats * 32 - source
                                                       : $urandom_range(beats * 32 - source, 1);
        frame_write(beats, source, length, guest_region(guest_lane, length),
                    (guest_lane % 3) == 0);
      end
    end
  endtask

  // long writes that meet or cross a 4 KB line
  task automatic test_page_split();
    int gaps [10] = '{1, 5, 31, 32, 33, 100, 511, 512, 1000, 2047};
    int length;
    longint address;
    for (int g = 0; g < 10; g++) begin
      for (int source_lane = 0; source_lane < 32; source_lane += 9) begin
        length = 2048 - source_lane;
        guest_next = (guest_next + 4095) & ~64'd4095;
        address = guest_next + 4096 - gaps[g];
        guest_next = address + length + 64;
        frame_write(64, source_lane, length, address, 1'b0);
      end
    end
  endtask

  // writes and patches across lines where the block address carries far up
  task automatic test_far_carry();
    longint line;
    for (int bit_index = 38; bit_index < 62; bit_index += 5) begin
      line = 64'd1 << bit_index;
      frame_write(8, $urandom_range(31), 200, line - $urandom_range(100, 1), 1'b0);
      push_patch(3 * line - 1, 16'($urandom()), 16'($urandom()));
      push_patch(5 * line - 2, 16'($urandom()), 16'($urandom()));
      push_patch(7 * line - 6, 16'($urandom()), 16'($urandom()));
    end
  endtask

  // header patches at every lane, and across a 4 KB line
  task automatic test_patch();
    longint header;
    for (int lane = 0; lane < 32; lane++) begin
      header = guest_region(lane, 12);
      push_patch(header, 16'($urandom()), 16'($urandom()));
    end
    for (int back = 1; back < 13; back++) begin
      guest_next = (guest_next + 4095) & ~64'd4095;
      header = guest_next + 4096 - back;
      guest_next = header + 64;
      push_patch(header, 16'($urandom()), 16'($urandom()));
    end
  endtask

  // a random mix in the order the engine would send it
  task automatic test_mix(input int count);
    int beats;
    int source;
    int length;
    int ptr;
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(9))
        0: begin
          beats = $urandom_range(64, 1);
          make_frame(beats, ptr);
          push_drop(ptr, beats);
        end
        1: push_element();
        2: push_patch(guest_region($urandom_range(31), 12), 16'($urandom()), 16'($urandom()));
        3: begin
          make_frame(2, ptr);
          push_write(ptr, 0, 0, guest_next, 2);
        end
        default: begin
          beats = $urandom_range(64, 1);
          source = $urandom_range(beats * 32 - 1);
          length = $urandom_range(beats * 32 - source, 1);
          frame_write(beats, source, length, guest_region($urandom_range(31), length),
                      $urandom_range(3) == 0);
          if ($urandom_range(1) == 0) begin
            push_element();
          end
        end
      endcase
    end
  endtask

  // A reset in mid-traffic, after which the ring, the queue and the sink start empty.
  task automatic reset_in_traffic();
    test_mix(60);
    for (int n = 0; n < 20000 && (command_sent < commands.size() / 2 || !in_burst); n++) begin
      @(posedge core_clk);
    end
    rst_n <= 1'b0;
    $display("reset with %0d of %0d commands taken, %0d done", command_sent, commands.size(), item_command);
    repeat (3) @(posedge core_clk);
    commands.delete();
    command_sent = 0;
    expected.delete();
    written.delete();
    for (int i = 0; i < RING_BEATS; i++) begin
      ring_held[i] = 1'b0;
    end
    ring_alloc = 0;
    ring_free = 0;
    ring_used = 0;
    beats_allocated = 0;
    beats_freed = 0;
    item_command = 0;
    item_bytes = 0;
    in_burst = 1'b0;
    releases.delete();
    releases_taken = 0;
    releases_seen = 0;
    rst_n <= 1'b1;
    @(posedge core_clk);
  endtask

  initial begin
    repeat (5) @(posedge core_clk);
    rst_n <= 1'b1;
    @(posedge core_clk);

    release_percent = 5;
    reset_in_traffic();
    test_lane_pairs();
    test_page_split();
    test_far_carry();
    test_patch();
    test_mix(400);
    drain();

    release_percent = 0;
    drain();

    // Full rate, with no stalls from the banks or the stream. A burst's address rides on
    // its first beat, so the stream carries one beat a cycle, and only a one-beat burst
    // that ends at a 4 KB line costs the planner a cycle.
    busy_percent = 0;
    ready_percent = 100;
    valid_percent = 100;
    begin
      int start_beats;
      int start_waits;
      int ptr;
      longint span;
      wait_for_ring(256);
      start_beats = data_beats;
      start_waits = line_waits;
      first_item_cycle = -1;
      for (int n = 0; n < 16; n++) begin
        make_frame(16, ptr);
        push_write(ptr, 0, 512, guest_region(0, 512), 16);
      end
      drain();
      span = last_item_cycle - first_item_cycle + 1;
      $display("full rate: %0d beats in %0d cycles", data_beats - start_beats, span);
      if (span > data_beats - start_beats + line_waits - start_waits) begin
        fail($sformatf("full rate: %0d beats took %0d cycles, %0d allowed", data_beats - start_beats, span,
                       data_beats - start_beats + line_waits - start_waits));
      end
    end

    settle_command();
    if (item_command != commands.size()) begin
      fail($sformatf("%0d of %0d commands completed", item_command, commands.size()));
    end
    if (written.num() != expected.num()) begin
      fail($sformatf("%0d bytes written, %0d expected", written.num(), expected.num()));
    end
    if (beats_freed != beats_allocated || ring_used != 0) begin
      fail($sformatf("%0d ring beats freed of %0d", beats_freed, beats_allocated));
    end
    if (releases_seen != releases_taken || releases.size() != 0 || releases_taken == 0) begin
      fail($sformatf("%0d releases left the egress of %0d taken", releases_seen, releases_taken));
    end

    $display("commands %0d, bursts %0d, data beats %0d, elements %0d, releases %0d, bytes %0d",
             commands.size(), bursts, data_beats, elements, releases_seen, written.num());
    if (errors == 0) begin
      $display("PASS egress_tb");
    end else begin
      $error("FAIL egress_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("FAIL egress_tb: time out");
    $finish;
  end

endmodule
