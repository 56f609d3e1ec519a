// Smoke test of the slice front end: staging writes, lookup results, checksum verdicts
module slice_smoke_tb;
  import lro_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #500ps core_clk = !core_clk;

  // slice pins
  logic                  bc_valid = 1'b0;
  logic [DATA_W-1:0]     bc_data = '0;
  logic [KEEP_W-1:0]     bc_keep = '0;
  logic [USER_W-1:0]     bc_user = '0;
  logic                  bc_last = 1'b0;
  logic                  credit_beat;
  logic                  credit_hdr;
  logic                  eg_valid;
  logic [1:0]            eg_kind;
  logic [DATA_W-1:0]     eg_data;
  logic [KEEP_W-1:0]     eg_strb;
  logic                  eg_last;
  logic [EG_ADDRESS_W-1:0] eg_address;
  logic [EG_LENGTH_W-1:0] eg_length;
  logic                  breq_valid;
  logic                  breq_op;
  logic [15:0]           breq_vq;
  logic [15:0]           breq_id;
  logic [BUF_TAG_W-1:0]  breq_tag;
  logic [STAT_W-1:0]     stat_event;
  logic [SCAN_SLICE-1:0] scan_out;

  lro_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_keep      (bc_keep),
    .bc_user      (bc_user),
    .bc_last      (bc_last),
    .credit_beat  (credit_beat),
    .credit_hdr   (credit_hdr),
    .cfg_enable   (1'b1),
    .cfg_timeout  (17'd16384),
    .cfg_max_len  (16'd65535),
    .cfg_flush    (1'b0),
    .eg_valid     (eg_valid),
    .eg_ready     (1'b1),
    .eg_kind      (eg_kind),
    .eg_data      (eg_data),
    .eg_strb      (eg_strb),
    .eg_last      (eg_last),
    .eg_address   (eg_address),
    .eg_length    (eg_length),
    .breq_valid   (breq_valid),
    .breq_ready   (1'b1),
    .breq_op      (breq_op),
    .breq_vq      (breq_vq),
    .breq_id      (breq_id),
    .breq_tag     (breq_tag),
    .brsp_valid   (1'b0),
    .brsp_address ('0),
    .brsp_length  ('0),
    .brsp_id      ('0),
    .brsp_status  (1'b0),
    .brsp_tag     ('0),
    .stat_event   (stat_event)
  );

  // frames under test
  localparam int FRAMES = 3;
  localparam int MAX_BYTES = 256;

  typedef struct {
    int          length;
    int          l3;
    int          payload;
    logic [5:0]  ctx;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [15:0] virtqueue;
    logic [31:0] sequence_number;
    logic        timestamps;
    logic        corrupt;
  } frame_t;

  frame_t     frames [FRAMES];
  logic [7:0] bytes [FRAMES][MAX_BYTES];
  int         errors = 0;
  int         cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] folded;
    folded = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    folded = {16'd0, folded[15:0]} + {16'd0, folded[31:16]};
    return folded[15:0];
  endfunction

  // Ethernet, optional VLAN tag, IPv4 and TCP headers, payload, then padding
  task automatic build(input int n);
    frame_t f;
    int     ip_length;
    int     tcp_start;
    int     tcp_header;
    logic [31:0] sum;

    f = frames[n];
    tcp_header = f.timestamps ? 32 : 20;
    ip_length = 20 + tcp_header + f.payload;
    tcp_start = f.l3 + 20;
    for (int i = 0; i < MAX_BYTES; i++) begin
      bytes[n][i] = 8'hA5 ^ 8'(i);
    end
    for (int i = 0; i < 12; i++) begin
      bytes[n][i] = 8'(16 * n + i);
    end
    for (int i = 12; i < f.l3 - 2; i += 4) begin
      bytes[n][i] = 8'h81;
      bytes[n][i+1] = 8'h00;
      bytes[n][i+2] = 8'h00;
      bytes[n][i+3] = 8'(i);
    end
    bytes[n][f.l3-2] = 8'h08;
    bytes[n][f.l3-1] = 8'h00;

    // IPv4
    bytes[n][f.l3] = 8'h45;
    bytes[n][f.l3+1] = 8'h02;
    bytes[n][f.l3+2] = 8'(ip_length >> 8);
    bytes[n][f.l3+3] = 8'(ip_length);
    bytes[n][f.l3+4] = 8'h12;
    bytes[n][f.l3+5] = 8'h34;
    bytes[n][f.l3+6] = 8'h40;
    bytes[n][f.l3+7] = 8'h00;
    bytes[n][f.l3+8] = 8'h40;
    bytes[n][f.l3+9] = 8'h06;
    bytes[n][f.l3+10] = 8'h00;
    bytes[n][f.l3+11] = 8'h00;
    for (int i = 0; i < 4; i++) begin
      bytes[n][f.l3+12+i] = f.source[31-8*i -: 8];
      bytes[n][f.l3+16+i] = f.destination[31-8*i -: 8];
    end

    // TCP
    bytes[n][tcp_start] = f.source_port[15:8];
    bytes[n][tcp_start+1] = f.source_port[7:0];
    bytes[n][tcp_start+2] = f.destination_port[15:8];
    bytes[n][tcp_start+3] = f.destination_port[7:0];
    for (int i = 0; i < 4; i++) begin
      bytes[n][tcp_start+4+i] = f.sequence_number[31-8*i -: 8];
      bytes[n][tcp_start+8+i] = 8'(32'h0BAD_F00D >> (24 - 8 * i));
    end
    bytes[n][tcp_start+12] = 8'(tcp_header / 4) << 4;
    bytes[n][tcp_start+13] = 8'h18;
    bytes[n][tcp_start+14] = 8'hFF;
    bytes[n][tcp_start+15] = 8'hF0;
    bytes[n][tcp_start+16] = 8'h00;
    bytes[n][tcp_start+17] = 8'h00;
    bytes[n][tcp_start+18] = 8'h00;
    bytes[n][tcp_start+19] = 8'h00;
    if (f.timestamps) begin
      bytes[n][tcp_start+20] = 8'h01;
      bytes[n][tcp_start+21] = 8'h01;
      bytes[n][tcp_start+22] = 8'h08;
      bytes[n][tcp_start+23] = 8'h0A;
    end

    // checksum over the pseudo-header and the segment
    sum = {16'd0, f.source[31:16]} + {16'd0, f.source[15:0]};
    sum += {16'd0, f.destination[31:16]} + {16'd0, f.destination[15:0]};
    sum += 32'd6 + 32'(ip_length - 20);
    for (int i = tcp_start; i < f.l3 + ip_length; i += 2) begin
      logic [7:0] low;
      low = (i + 1 < f.l3 + ip_length) ? bytes[n][i+1] : 8'h00;
      sum += {16'd0, bytes[n][i], low};
    end
    {bytes[n][tcp_start+16], bytes[n][tcp_start+17]} = ~fold(sum);
    if (f.corrupt) begin
      bytes[n][tcp_start+tcp_header] ^= 8'h40;
    end
  endtask

  function automatic logic [USER_W-1:0] user_word(input int n, input int beat);
    frame_t      f;
    logic [USER_W-1:0] user;
    int          tcp_start;

    f = frames[n];
    tcp_start = f.l3 + 20;
    user = '0;
    if (beat == 0) begin
      user[B0_SIP_LSB +: 32] = f.source;
      user[B0_DIP_LSB +: 32] = f.destination;
      user[B0_SPORT_LSB +: 16] = f.source_port;
      user[B0_DPORT_LSB +: 16] = f.destination_port;
      user[B0_VQ_LSB +: 16] = f.virtqueue;
      user[B0_CTX_LSB +: 6] = f.ctx;
      user[B0_L3CODE_LSB +: 3] = 3'((f.l3 - 14) / 2);
      user[B0_KEYED] = 1'b1;
      user[B0_ENABLE] = 1'b1;
    end else if (beat == 1) begin
      user[B1_SEQ_LSB +: 32] = f.sequence_number;
      user[B1_ACK_LSB +: 32] = 32'h0BAD_F00D;
      user[B1_WIN_LSB +: 16] = 16'hFFF0;
      user[B1_FLAGS_LSB +: 8] = 8'h18;
      user[B1_ECN_LSB +: 2] = 2'd2;
      user[B1_IPLEN_LSB +: 16] = {bytes[n][f.l3+2], bytes[n][f.l3+3]};
      user[B1_DOFF_LSB +: 4] = f.timestamps ? 4'd8 : 4'd5;
    end else if (beat == 2 && f.timestamps) begin
      user[B2_TSVAL_LSB +: 32] = 32'h1111_2222;
      user[B2_TSECR_LSB +: 32] = 32'h3333_4444;
      user[B2_TS_OK] = 1'b1;
    end
    return user;
  endfunction

  // expected beats in ring order
  logic [DATA_W-1:0] ring_data [64];
  int                ring_beats = 0;
  int                first_pin_cycle [FRAMES];
  int                last_pin_cycle [FRAMES];

  task automatic send(input int n);
    int beats;

    beats = (frames[n].length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 32; i++) begin
        bc_data[8*i +: 8] <= bytes[n][32*b+i];
        bc_keep[i] <= 32 * b + i < frames[n].length;
        ring_data[ring_beats][8*i +: 8] = bytes[n][32*b+i];
      end
      ring_beats++;
      bc_valid <= 1'b1;
      bc_user <= user_word(n, b);
      bc_last <= b == beats - 1;
      @(posedge core_clk);
    end
    bc_valid <= 1'b0;
    bc_last <= 1'b0;
  endtask

  // edges at which the pin register takes the first and last beats
  int  pin_frame = 0;
  logic pin_in_frame = 1'b0;

  always @(posedge core_clk) begin
    if (bc_valid) begin
      if (!pin_in_frame) begin
        first_pin_cycle[pin_frame] = cycle;
      end
      if (bc_last) begin
        last_pin_cycle[pin_frame] = cycle;
        pin_frame++;
      end
      pin_in_frame = !bc_last;
    end
  end

  // the request port carries requests only, so its release pins stay 0
  always @(posedge core_clk) begin
    if (core_rst_n && (breq_op !== 1'b0 || breq_id !== 16'd0)) begin
      fail($sformatf("request port op %b id %h", breq_op, breq_id));
    end
  end

  // staging writes in ring order
  int written = 0;

  always @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (core_rst_n && dut.payload_write_enable[b]) begin
        if (b != written % 2 || 32'(dut.payload_address[b]) != written / 2) begin
          fail($sformatf("beat %0d written to bank %0d row %0d", written, b, dut.payload_address[b]));
        end
        if (dut.payload_write_data !== ring_data[written]) begin
          fail($sformatf("beat %0d written with wrong data", written));
        end
        written++;
      end
    end
  end

  // lookup results and checksum verdicts
  int   lookups = 0;
  int   verdicts = 0;
  logic expect_hit [FRAMES];
  logic expect_ok [FRAMES];

  always @(posedge core_clk) begin
    if (core_rst_n && dut.lookup_done) begin
      int n;
      n = int'(dut.lookup_entry);
      if (dut.lookup_hit !== expect_hit[n]) begin
        fail($sformatf("frame %0d: lookup hit %b", n, dut.lookup_hit));
      end
      if (dut.lookup_hit && dut.lookup_gen !== 2'd2) begin
        fail($sformatf("frame %0d: lookup generation %0d", n, dut.lookup_gen));
      end
      if (dut.lookup_ctx !== frames[n].ctx) begin
        fail($sformatf("frame %0d: lookup context %0d", n, dut.lookup_ctx));
      end
      if (cycle - first_pin_cycle[n] > 3) begin
        fail($sformatf("frame %0d: lookup result %0d cycles after the pin register", n, cycle - first_pin_cycle[n]));
      end
      $display("frame %0d: lookup hit %b, registered %0d cycles after the pin register took beat 0",
               n, dut.lookup_hit, cycle - first_pin_cycle[n]);
      lookups++;
    end
    if (core_rst_n && dut.csum_done) begin
      int n;
      n = int'(dut.csum_entry);
      if (dut.csum_ok !== expect_ok[n]) begin
        fail($sformatf("frame %0d: checksum verdict %b", n, dut.csum_ok));
      end
      if (cycle - last_pin_cycle[n] != 8) begin
        fail($sformatf("frame %0d: verdict %0d cycles after the pin register took the last beat", n, cycle - last_pin_cycle[n]));
      end
      $display("frame %0d: checksum ok %b", n, dut.csum_ok);
      verdicts++;
    end
  end

  // header queue entry of frame n
  task automatic check_entry(input int n, input int ptr);
    int beats;

    beats = (frames[n].length + 31) / 32;
    if (!(dut.u_in.entry_ended[n] && dut.u_in.entry_looked_up[n] && dut.u_in.entry_checked[n])) begin
      fail($sformatf("entry %0d not complete", n));
    end
    if (int'(dut.u_in.entry_ptr[n]) != ptr) begin
      fail($sformatf("entry %0d: ring index %0d", n, dut.u_in.entry_ptr[n]));
    end
    if (int'(dut.u_in.entry_nbeats[n]) != beats) begin
      fail($sformatf("entry %0d: %0d beats", n, dut.u_in.entry_nbeats[n]));
    end
    if (int'(dut.u_in.entry_length[n]) != frames[n].length) begin
      fail($sformatf("entry %0d: length %0d", n, dut.u_in.entry_length[n]));
    end
    if (dut.u_in.entry_key[n] !== user_word(n, 0)[111:0]) begin
      fail($sformatf("entry %0d: key", n));
    end
    if (dut.u_in.entry_beat1[n] !== user_word(n, 1)[125:0]) begin
      fail($sformatf("entry %0d: beat 1 fields", n));
    end
    if (dut.u_in.entry_beat2[n] !== user_word(n, 2)[64:0]) begin
      fail($sformatf("entry %0d: beat 2 fields", n));
    end
    if (dut.u_in.entry_hit[n] !== expect_hit[n] || dut.u_in.entry_csum_ok[n] !== expect_ok[n]) begin
      fail($sformatf("entry %0d: hit or verdict", n));
    end
  endtask

  initial begin
    logic break_check;

    break_check = $test$plusargs("break_check");

    // odd payload, hit on context 5
    frames[0] = '{length: 14 + 40 + 101, l3: 14, payload: 101, ctx: 6'd5,
                  source: 32'h0A00_0001, destination: 32'h0A00_0002,
                  source_port: 16'd5000, destination_port: 16'd80, virtqueue: 16'd3,
                  sequence_number: 32'h1000_0000, timestamps: 1'b0, corrupt: 1'b0};
    // tagged, padded to 64 bytes with bytes that would spoil the sum
    frames[1] = '{length: 64, l3: 18, payload: 2, ctx: 6'd9,
                  source: 32'hC0A8_0101, destination: 32'hC0A8_0102,
                  source_port: 16'd443, destination_port: 16'd51000, virtqueue: 16'd7,
                  sequence_number: 32'hFFFF_FFF0, timestamps: 1'b0, corrupt: 1'b0};
    // timestamps, longest l3 offset, one payload bit flipped
    frames[2] = '{length: 26 + 52 + 64, l3: 26, payload: 64, ctx: 6'd5,
                  source: 32'h0A00_0009, destination: 32'h0A00_0002,
                  source_port: 16'd5001, destination_port: 16'd80, virtqueue: 16'd3,
                  sequence_number: 32'h2000_0000, timestamps: 1'b1, corrupt: 1'b1};
    expect_hit = '{1'b1, 1'b0, 1'b0};
    expect_ok = '{1'b1, 1'b1, 1'b0};
    if (break_check) begin
      expect_ok[1] = 1'b0;
    end
    for (int n = 0; n < FRAMES; n++) begin
      build(n);
    end

    // context 5 open with frame 0's key, generation 2
    for (int r = 0; r < 64; r++) begin
      dut.u_key_ram.u_macro.memory[r] = '0;
    end
    dut.u_key_ram.u_macro.memory[5] = {144'd0, user_word(0, 0)[111:0]};
    force dut.ctx_valid = 64'h0000_0000_0000_0020;
    force dut.ctx_generation = {64{2'd2}};

    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);

    // control outputs known once reset is over
    if ($isunknown({credit_beat, credit_hdr, eg_valid, breq_valid, stat_event, scan_out})) begin
      fail("control output unknown after reset");
    end

    // frames 0 and 1 back to back on opposite phases
    send(0);
    send(1);
    @(posedge core_clk);
    send(2);
    repeat (20) @(posedge core_clk);

    if (written != ring_beats) begin
      fail($sformatf("%0d of %0d beats written", written, ring_beats));
    end
    if (lookups != FRAMES || verdicts != FRAMES) begin
      fail($sformatf("%0d lookups and %0d verdicts for %0d frames", lookups, verdicts, FRAMES));
    end
    if (first_pin_cycle[0] % 2 == first_pin_cycle[1] % 2) begin
      fail("frames 0 and 1 started on the same phase parity");
    end
    check_entry(0, 0);
    check_entry(1, 5);
    check_entry(2, 7);

    // staged beats read back from the macros
    for (int k = 0; k < ring_beats; k++) begin
      logic [DATA_W-1:0] stored;
      if (k % 2 == 0) begin
        stored = {dut.u_payload_ram_1.u_macro.memory[k/2], dut.u_payload_ram_0.u_macro.memory[k/2]};
      end else begin
        stored = {dut.u_payload_ram_3.u_macro.memory[k/2], dut.u_payload_ram_2.u_macro.memory[k/2]};
      end
      if (stored !== ring_data[k]) begin
        fail($sformatf("ring beat %0d reads back wrong", k));
      end
    end

    if (errors == 0) begin
      $display("PASS: %0d frames, %0d beats staged", FRAMES, ring_beats);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
