// Unit testbench of the context update with the buffer table and real RAM models
`timescale 1ns / 1ps
module ctx_update_tb;
  import lro_pkg::*;

  localparam int GEN_W = 2;
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_DROP = 2'd1;
  localparam logic [1:0] CMD_PATCH = 2'd2;
  localparam logic [1:0] CMD_ELEMENT = 2'd3;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] slot_phase;

  always #0.5 core_clk = !core_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 3'd1;
    end
  end

  // settings
  logic        cfg_flush = 1'b0;
  logic [16:0] cfg_timeout = 17'd2048;
  logic [15:0] cfg_max_len = 16'd65535;

  // header queue
  typedef struct packed {
    logic [RING_W-1:0] ptr;
    logic [6:0]        nbeats;
    logic [11:0]       frame_len;
    logic              keyed;
    logic              abort;
    logic [CTX_W-1:0]  ctx;
    logic              csum_ok;
    logic [111:0]      key;
    logic [31:0]       seq;
    logic [15:0]       ip_len;
    logic [15:0]       ip_csum;
    logic [7:0]        flags;
    logic              hit;
    logic [GEN_W-1:0]  gen;
  } header_t;

  header_t queue [$];
  header_t head;
  logic    hq_valid;
  logic    hq_pop;
  logic    lk_valid = 1'b0;
  logic [CTX_W-1:0] lk_ctx = '0;

  int unsigned head_index = 0;

  always_comb begin
    hq_valid = head_index < queue.size();
    head = hq_valid ? queue[head_index] : '0;
  end

  always @(posedge core_clk) begin
    if (hq_pop) begin
      head_index <= head_index + 1;
    end
  end

  // RAMs
  logic         key_read_enable;
  logic         key_write_enable;
  logic [5:0]   key_address;
  logic [255:0] key_write_data;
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

  lro_sram_64x256 u_key_ram (
    .clk          (core_clk),
    .enable       (key_read_enable || key_write_enable),
    .write_enable (key_write_enable),
    .address      (key_address),
    .write_data   (key_write_data),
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

  for (genvar r = 0; r < 2; r++) begin : g_range
    lro_rf_64x64 u_range_ram (
      .clk           (core_clk),
      .read_enable   (range_read_enable),
      .read_address  (range_read_address),
      .read_data     (range_read_data[64*r +: 64]),
      .write_enable  (range_write_enable),
      .write_address (range_write_address),
      .write_data    (range_write_data[64*r +: 64]),
      .write_mask    (range_write_mask[64*r +: 64])
    );
  end

  // engine and buffer table
  logic [CONTEXTS-1:0]       ctx_valid;
  logic [CONTEXTS*GEN_W-1:0] ctx_generation;
  logic                      cmd_valid;
  logic                      cmd_ready;
  int unsigned               ready_percent = 100;

  always @(posedge core_clk) begin
    cmd_ready <= ($urandom_range(99) < ready_percent);
  end
  logic [1:0]                cmd_kind;
  logic [CPL_W-1:0]          cmd_data;
  logic                      bm_req_valid;
  logic                      bm_req_ahead;
  logic                      bm_req_ready;
  logic [BUF_TAG_W-1:0]      bm_req_entry;
  logic [CTX_W-1:0]          bm_req_ctx;
  logic [GEN_W-1:0]          bm_req_gen;
  logic [15:0]               bm_req_vq;
  logic                      bm_arr_valid;
  logic                      bm_arr_ready;
  logic [BUF_TAG_W-1:0]      bm_arr_entry;
  logic [CTX_W-1:0]          bm_arr_ctx;
  logic [GEN_W-1:0]          bm_arr_gen;
  logic                      bm_arr_none;
  logic [BUF_TAG_W-1:0]      bm_rd_entry;
  logic [1:0]                bm_rd_state;
  logic [CTX_W-1:0]          bm_rd_ctx;
  logic [GEN_W-1:0]          bm_rd_gen;
  logic [63:0]               bm_rd_address;
  logic [15:0]               bm_rd_length;
  logic [15:0]               bm_rd_id;
  logic                      bm_done_valid;
  logic [BUF_TAG_W-1:0]      bm_done_entry;
  logic                      bm_done_release;
  logic [STAT_W-1:0]         stat_event;
  logic                      breq_valid;
  logic                      breq_op;
  logic [15:0]               breq_vq;
  logic [15:0]               breq_id;
  logic [BUF_TAG_W-1:0]      breq_tag;
  logic                      brsp_valid = 1'b0;
  logic [63:0]               brsp_address = '0;
  logic [15:0]               brsp_length = '0;
  logic [15:0]               brsp_id = '0;
  logic                      brsp_status = 1'b0;
  logic [BUF_TAG_W-1:0]      brsp_tag = '0;
  logic                      bm_rel_ready;
  logic                      rel_out_valid;
  logic [15:0]               rel_out_vq;
  logic [15:0]               rel_out_id;

  lro_ctx_update #(
    .GEN_W (GEN_W)
  ) u_dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .slot_phase          (slot_phase),
    .cfg_enable          (1'b1),
    .cfg_timeout         (cfg_timeout),
    .cfg_max_len         (cfg_max_len),
    .cfg_flush           (cfg_flush),
    .lk_valid            (lk_valid),
    .lk_ctx              (lk_ctx),
    .hq_valid            (hq_valid),
    .hq_pop              (hq_pop),
    .hq_ptr              (head.ptr),
    .hq_nbeats           (head.nbeats),
    .hq_frame_len        (head.frame_len),
    .hq_keyed            (head.keyed),
    .hq_enable           (1'b1),
    .hq_abort            (head.abort),
    .hq_ctx              (head.ctx),
    .hq_hit              (head.hit),
    .hq_gen              (head.gen),
    .hq_csum_ok          (head.csum_ok),
    .hq_key              (head.key),
    .hq_seq              (head.seq),
    .hq_ack              (32'h0000_1234),
    .hq_window           (16'd512),
    .hq_flags            (head.flags),
    .hq_ecn              (2'd0),
    .hq_ip_len           (head.ip_len),
    .hq_ip_csum          (head.ip_csum),
    .hq_doff             (4'd8),
    .hq_tsval            (32'd77),
    .hq_tsecr            (32'd66),
    .hq_ts_ok            (1'b1),
    .hq_l3_code          (3'd0),
    .key_read_enable     (key_read_enable),
    .key_write_enable    (key_write_enable),
    .key_address         (key_address),
    .key_write_data      (key_write_data),
    .key_read_data       (key_read_data),
    .state_enable        (state_enable),
    .state_write_enable  (state_write_enable),
    .state_address       (state_address),
    .state_write_data    (state_write_data),
    .state_read_data     (state_read_data),
    .range_read_enable   (range_read_enable),
    .range_read_address  (range_read_address),
    .range_read_data     (range_read_data),
    .range_write_enable  (range_write_enable),
    .range_write_address (range_write_address),
    .range_write_data    (range_write_data),
    .range_write_mask    (range_write_mask),
    .ctx_valid           (ctx_valid),
    .ctx_generation      (ctx_generation),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_kind            (cmd_kind),
    .cmd_data            (cmd_data),
    .bm_req_valid        (bm_req_valid),
    .bm_req_ahead        (bm_req_ahead),
    .bm_req_ready        (bm_req_ready),
    .bm_req_entry        (bm_req_entry),
    .bm_req_ctx          (bm_req_ctx),
    .bm_req_gen          (bm_req_gen),
    .bm_req_vq           (bm_req_vq),
    .bm_arr_valid        (bm_arr_valid),
    .bm_arr_ready        (bm_arr_ready),
    .bm_arr_entry        (bm_arr_entry),
    .bm_arr_ctx          (bm_arr_ctx),
    .bm_arr_gen          (bm_arr_gen),
    .bm_arr_none         (bm_arr_none),
    .bm_rd_entry         (bm_rd_entry),
    .bm_rd_state         (bm_rd_state),
    .bm_rd_ctx           (bm_rd_ctx),
    .bm_rd_gen           (bm_rd_gen),
    .bm_rd_address       (bm_rd_address),
    .bm_rd_length        (bm_rd_length),
    .bm_rd_id            (bm_rd_id),
    .bm_done_valid       (bm_done_valid),
    .bm_done_entry       (bm_done_entry),
    .bm_done_release     (bm_done_release),
    .stat_event          (stat_event)
  );

  lro_buf_mgr #(
    .GEN_W (GEN_W)
  ) u_buf_mgr (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .bm_rel_ready    (bm_rel_ready),
    .bm_rel_vq       (16'd0),
    .bm_rel_id       (16'd0),
    .rel_out_valid   (rel_out_valid),
    .rel_out_ready   (1'b1),
    .rel_out_vq      (rel_out_vq),
    .rel_out_id      (rel_out_id),
    .breq_valid      (breq_valid),
    .breq_ready      (1'b1),
    .breq_op         (breq_op),
    .breq_vq         (breq_vq),
    .breq_id         (breq_id),
    .breq_tag        (breq_tag),
    .brsp_valid      (brsp_valid),
    .brsp_address    (brsp_address),
    .brsp_length     (brsp_length),
    .brsp_id         (brsp_id),
    .brsp_status     (brsp_status),
    .brsp_tag        (brsp_tag)
  );

  // guest side: buffers from id 7 on, answered after a set latency
  int unsigned next_id = 7;
  int unsigned latency = 20;
  int unsigned buffer_length = 4096;
  int unsigned none_ids [$];
  int unsigned releases [$];
  logic [BUF_TAG_W-1:0] pending_tags [$];
  int unsigned pending_due [$];
  int unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    brsp_valid <= 1'b0;
    if (breq_valid && breq_op == 1'b0) begin
      pending_tags.push_back(breq_tag);
      pending_due.push_back(cycle + latency);
    end
    if (breq_valid && breq_op == 1'b1) begin
      miss($sformatf("release of buffer %0d on the request port", breq_id));
    end
    if (rel_out_valid) begin
      releases.push_back(int'(rel_out_id));
      if (rel_out_vq != 16'd3) begin
        miss($sformatf("release of buffer %0d on virtqueue %0d", rel_out_id, rel_out_vq));
      end
    end
    if (pending_due.size() != 0 && pending_due[0] <= cycle) begin
      brsp_valid <= 1'b1;
      brsp_tag <= pending_tags[0];
      brsp_address <= 64'h1_0000_0000 + 64'(next_id) * 64'h1000;
      brsp_length <= 16'(buffer_length);
      brsp_id <= 16'(next_id);
      brsp_status <= 1'b1;
      foreach (none_ids[k]) begin
        if (none_ids[k] == next_id) begin
          brsp_status <= 1'b0;
        end
      end
      next_id <= next_id + 1;
      void'(pending_tags.pop_front());
      void'(pending_due.pop_front());
    end
  end

  // command log, and every frame freed exactly once
  logic [1:0]       log_kind [$];
  logic [CPL_W-1:0] log_data [$];
  int               stats [STAT_W] = '{default: 0};
  int               freed [RING_BEATS];

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      log_kind.push_back(cmd_kind);
      log_data.push_back(cmd_data);
      if ((cmd_kind == CMD_WRITE || cmd_kind == CMD_DROP) && cmd_data[102:96] != 7'd0) begin
        freed[cmd_data[95:87]] <= freed[cmd_data[95:87]] + int'(cmd_data[102:96]);
      end
    end
    for (int i = 0; i < STAT_W; i++) begin
      if (stat_event[i]) begin
        stats[i] <= stats[i] + 1;
      end
    end
  end

  localparam logic [111:0] FLOW_A = {16'd3, 16'd80, 16'd5000, 32'h0a00_0002, 32'h0a00_0001};
  localparam logic [111:0] FLOW_B = {16'd3, 16'd80, 16'd5001, 32'h0a00_0002, 32'h0a00_0001};
  localparam logic [63:0] BUFFER_7 = 64'h1_0000_7000;
  localparam logic [63:0] BUFFER_8 = 64'h1_0000_8000;
  int unsigned ring = 0;
  int unsigned sent [$];
  int unsigned sent_beats [$];
  int errors = 0;
  string scenario;

  task automatic send(input logic [31:0] seq, input int payload, input logic [111:0] flow,
                      input logic keyed = 1'b1, input logic abort = 1'b0, input logic [7:0] flags = TCP_ACK);
    header_t h;
    int frame;
    frame = keyed ? 66 + payload : payload;
    h.ptr = RING_W'(ring);
    h.nbeats = 7'((frame + 31) / 32);
    h.frame_len = 12'(frame);
    h.keyed = keyed;
    h.abort = abort;
    h.ctx = 6'd55;
    h.csum_ok = 1'b1;
    h.key = flow;
    h.seq = seq;
    h.ip_len = 16'(52 + payload);
    h.ip_csum = 16'h10A6;
    h.flags = flags;
    sent.push_back(ring);
    sent_beats.push_back(int'(h.nbeats));
    ring = (ring + int'(h.nbeats)) % RING_BEATS;
    @(posedge core_clk);
    h.hit = ctx_valid[55] && u_key_ram.u_macro.memory[55][111:0] == flow;
    h.gen = ctx_generation[55*GEN_W +: GEN_W];
    if (keyed) begin
      lk_valid <= 1'b1;
      lk_ctx <= 6'd55;
    end
    queue.push_back(h);
    @(posedge core_clk);
    lk_valid <= 1'b0;
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    queue.delete();
    head_index = 0;
    log_kind.delete();
    log_data.delete();
    releases.delete();
    none_ids.delete();
    sent.delete();
    sent_beats.delete();
    pending_tags.delete();
    pending_due.delete();
    for (int i = 0; i < STAT_W; i++) begin
      stats[i] = 0;
    end
    for (int i = 0; i < RING_BEATS; i++) begin
      freed[i] = 0;
    end
    next_id = 7;
    latency = 20;
    ready_percent = 100;
    buffer_length = 4096;
    cfg_max_len <= 16'd65535;
    ring = 0;
    rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic miss(input string what);
    $display("MISS %s: %s", scenario, what);
    errors++;
  endtask

  task automatic show();
    for (int i = 0; i < log_kind.size(); i++) begin
      $display("  %s command %0d kind %0d data %h", scenario, i, log_kind[i], log_data[i][175:0]);
    end
  endtask

  task automatic end_scenario();
    foreach (sent[k]) begin
      if (freed[sent[k]] != sent_beats[k]) begin
        miss($sformatf("frame at ring %0d freed %0d of %0d beats", sent[k], freed[sent[k]], sent_beats[k]));
      end
    end
    if (head_index != queue.size()) begin
      miss($sformatf("%0d of %0d frames handled", head_index, queue.size()));
    end
  endtask

  task automatic expect_write(input int index, input logic [63:0] address, input int length, input int source);
    if (index >= log_kind.size()) begin
      miss($sformatf("command %0d missing, expected WRITE at %h", index, address));
    end else if (log_kind[index] != CMD_WRITE || log_data[index][63:0] != address
                 || int'(log_data[index][75:64]) != length || int'(log_data[index][86:76]) != source) begin
      miss($sformatf("command %0d: kind %0d address %h length %0d source %0d, expected WRITE %h %0d %0d",
                     index, log_kind[index], log_data[index][63:0], log_data[index][75:64],
                     log_data[index][86:76], address, length, source));
    end
  endtask

  task automatic expect_element(input int index, input int id, input int bytes, input logic last,
                                input int flags = 0, input int segments = 0, input int buffers = 0);
    if (index >= log_kind.size()) begin
      miss($sformatf("command %0d missing, expected ELEMENT of buffer %0d", index, id));
    end else if (log_kind[index] != CMD_ELEMENT || int'(log_data[index][15:0]) != id
                 || int'(log_data[index][31:16]) != bytes || log_data[index][64] != last
                 || (last && (int'(log_data[index][87:80]) != flags || int'(log_data[index][143:128]) != segments
                              || int'(log_data[index][175:160]) != buffers))) begin
      miss($sformatf("command %0d: kind %0d id %0d bytes %0d last %0d flags %h segments %0d buffers %0d",
                     index, log_kind[index], log_data[index][15:0], log_data[index][31:16], log_data[index][64],
                     log_data[index][87:80], log_data[index][143:128], log_data[index][175:160]));
    end
  endtask

  task automatic expect_kind(input int index, input logic [1:0] kind);
    if (index >= log_kind.size() || log_kind[index] != kind) begin
      miss($sformatf("command %0d is not of kind %0d", index, kind));
    end
  endtask

  task automatic expect_count(input int count);
    if (log_kind.size() != count) begin
      miss($sformatf("%0d commands, expected %0d", log_kind.size(), count));
      show();
    end
  endtask

  task automatic flush();
    @(posedge core_clk);
    cfg_flush <= 1'b1;
    @(posedge core_clk);
    cfg_flush <= 1'b0;
    repeat (600) @(posedge core_clk);
  endtask

  initial begin
    // the specification's worked example, closed by the timeout
    begin_scenario("timeout");
    send(32'd1000, 1000, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd2000, 1000, FLOW_A);
    send(32'd3000, 1000, FLOW_A);
    send(32'd5000, 1000, FLOW_A);
    repeat (4000) @(posedge core_clk);
    expect_count(7);
    expect_write(0, BUFFER_7 + 64'd12, 1066, 0);
    expect_write(1, BUFFER_7 + 64'd1078, 1000, 66);
    expect_write(2, BUFFER_7 + 64'd2078, 1000, 66);
    expect_write(3, BUFFER_7 + 64'd4078, 18, 66);
    expect_write(4, BUFFER_8, 982, 84);
    expect_kind(5, CMD_PATCH);
    if (log_data[5][79:64] != 16'd3052 || log_data[5][95:80] != 16'h08D6 || log_data[5][63:0] != BUFFER_7 + 64'd26) begin
      miss("patch");
    end
    expect_element(6, 7, 3078, 1'b1, 'h06, 3, 1);
    if (log_data[6][47:32] != 16'd3 || log_data[6][63:48] != 16'd7 || log_data[6][95:88] != 8'd1
        || log_data[6][111:96] != 16'd66 || log_data[6][127:112] != 16'd1000) begin
      miss("element header");
    end
    if (releases.size() != 1 || releases[0] != 8) begin
      miss($sformatf("%0d releases, expected buffer 8", releases.size()));
    end
    if (stats[0] != 4 || stats[1] != 1 || stats[4] != 1) begin
      miss($sformatf("statistics: taken %0d packets %0d hole drops %0d", stats[0], stats[1], stats[4]));
    end
    if (ctx_valid[55]) begin
      miss("context still open");
    end
    end_scenario();

    // the hole fills, the range joins and the packet crosses into the second buffer
    begin_scenario("hole fill");
    send(32'd1000, 1000, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd2000, 1000, FLOW_A);
    send(32'd3000, 1000, FLOW_A);
    send(32'd5000, 1000, FLOW_A);
    send(32'd4000, 1000, FLOW_A);
    repeat (60) @(posedge core_clk);
    flush();
    expect_count(9);
    expect_write(5, BUFFER_7 + 64'd3078, 1000, 66);
    expect_element(6, 7, 4096, 1'b0);
    expect_kind(7, CMD_PATCH);
    if (log_data[7][79:64] != 16'd5052) begin
      miss("patched length");
    end
    expect_element(8, 8, 982, 1'b1, 'h06, 5, 2);
    if (releases.size() != 1 || releases[0] != 9) begin
      miss($sformatf("%0d releases, expected buffer 9", releases.size()));
    end
    if (stats[4] != 0) begin
      miss("hole drop counted");
    end
    end_scenario();

    // a frame that is not keyed, then an aborted one
    begin_scenario("alone");
    send(32'd0, 100, FLOW_A, 1'b0);
    send(32'd0, 500, FLOW_A, 1'b1, 1'b1);
    repeat (100) @(posedge core_clk);
    expect_count(3);
    expect_write(0, BUFFER_7 + 64'd12, 100, 0);
    expect_element(1, 7, 112, 1'b1, 0, 0, 1);
    expect_kind(2, CMD_DROP);
    if (stats[1] != 1 || stats[2] != 1 || stats[0] != 0) begin
      miss("statistics");
    end
    end_scenario();

    // another flow on the index closes the first and opens its own context
    begin_scenario("other flow");
    send(32'd1000, 1000, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd9000, 200, FLOW_B);
    repeat (100) @(posedge core_clk);
    expect_count(4);
    expect_kind(1, CMD_PATCH);
    expect_element(2, 7, 1078, 1'b1, 'h02, 0, 1);
    expect_write(3, 64'h1_0000_9000 + 64'd12, 266, 0);
    if (releases.size() != 1 || releases[0] != 8) begin
      miss("ahead buffer of the first flow not released");
    end
    end_scenario();

    // a segment that is not mergeable closes its flow's context and goes alone
    begin_scenario("not mergeable");
    send(32'd1000, 1000, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd2000, 300, FLOW_A, 1'b1, 1'b0, TCP_ACK | 8'h01);
    repeat (100) @(posedge core_clk);
    expect_count(5);
    expect_kind(1, CMD_PATCH);
    expect_element(2, 7, 1078, 1'b1, 'h02, 0, 1);
    expect_write(3, 64'h1_0000_9000 + 64'd12, 366, 0);
    expect_element(4, 9, 378, 1'b1, 'h02, 0, 1);
    end_scenario();

    // the first buffer comes back none
    begin_scenario("first buffer none");
    none_ids.push_back(7);
    send(32'd1000, 1000, FLOW_A);
    repeat (100) @(posedge core_clk);
    expect_count(1);
    expect_kind(0, CMD_DROP);
    if (ctx_valid[55] || stats[5] != 1 || stats[1] != 0) begin
      miss("context or statistics after none");
    end
    end_scenario();

    // small buffers: one frame over nine buffers
    begin_scenario("small buffers");
    buffer_length = 128;
    send(32'd1000, 1000, FLOW_A);
    repeat (400) @(posedge core_clk);
    flush();
    expect_count(19);
    expect_write(0, BUFFER_7 + 64'd12, 116, 0);
    expect_element(1, 7, 128, 1'b0);
    expect_write(2, BUFFER_8, 128, 116);
    expect_kind(17, CMD_PATCH);
    expect_element(18, 15, 54, 1'b1, 'h02, 0, 9);
    if (releases.size() != 1 || releases[0] != 16) begin
      miss("ahead buffer not released");
    end
    end_scenario();

    // five ranges: the fifth closes the context and goes alone
    begin_scenario("fifth range");
    send(32'd1000, 100, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd1200, 100, FLOW_A);
    send(32'd1400, 100, FLOW_A);
    send(32'd1600, 100, FLOW_A);
    send(32'd1800, 100, FLOW_A);
    send(32'd2000, 100, FLOW_A);
    repeat (120) @(posedge core_clk);
    expect_count(9);
    expect_write(1, BUFFER_7 + 64'd278, 100, 66);
    expect_write(4, BUFFER_7 + 64'd878, 100, 66);
    expect_kind(5, CMD_PATCH);
    expect_element(6, 7, 178, 1'b1, 'h02, 0, 1);
    expect_write(7, 64'h1_0000_9000 + 64'd12, 166, 0);
    if (stats[4] != 1 || stats[0] != 5) begin
      miss($sformatf("statistics: taken %0d hole drops %0d", stats[0], stats[4]));
    end
    end_scenario();

    // ranges that extend, touch and join in a chain
    begin_scenario("range chain");
    send(32'd1000, 100, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd1300, 100, FLOW_A);
    send(32'd1200, 100, FLOW_A);
    send(32'd1400, 100, FLOW_A);
    send(32'd1100, 100, FLOW_A);
    repeat (60) @(posedge core_clk);
    flush();
    expect_count(7);
    expect_write(4, BUFFER_7 + 64'd178, 100, 66);
    expect_kind(5, CMD_PATCH);
    if (log_data[5][79:64] != 16'd552) begin
      miss("patched length");
    end
    expect_element(6, 7, 578, 1'b1, 'h06, 5, 1);
    if (stats[4] != 0) begin
      miss("hole drop counted");
    end
    end_scenario();

    // a partial join leaves one range, dropped at close and off the segment count
    begin_scenario("partial join");
    send(32'd1000, 100, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd1200, 100, FLOW_A);
    send(32'd1400, 100, FLOW_A);
    send(32'd1100, 100, FLOW_A);
    repeat (60) @(posedge core_clk);
    flush();
    expect_count(6);
    expect_element(5, 7, 378, 1'b1, 'h06, 3, 1);
    if (stats[4] != 1) begin
      miss("hole drop not counted");
    end
    end_scenario();

    // a segment behind the expected one closes the context and goes alone
    begin_scenario("behind");
    send(32'd1000, 100, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd1100, 100, FLOW_A);
    send(32'd1050, 100, FLOW_A);
    repeat (120) @(posedge core_clk);
    expect_count(6);
    expect_kind(2, CMD_PATCH);
    expect_element(3, 7, 278, 1'b1, 'h06, 2, 1);
    end_scenario();

    // the buffer ahead comes back none while nothing waits for it
    begin_scenario("ahead none");
    none_ids.push_back(8);
    send(32'd1000, 1000, FLOW_A);
    repeat (200) @(posedge core_clk);
    expect_count(3);
    expect_kind(1, CMD_PATCH);
    expect_element(2, 7, 1078, 1'b1, 'h02, 0, 1);
    if (ctx_valid[55] || stats[5] != 1 || stats[1] != 1 || releases.size() != 0) begin
      miss("context, statistics or releases after a none ahead buffer");
    end
    end_scenario();

    // in-order bytes wait for a slow ahead buffer
    begin_scenario("slow ahead");
    buffer_length = 2048;
    latency = 300;
    send(32'd1000, 1000, FLOW_A);
    repeat (340) @(posedge core_clk);
    send(32'd2000, 1000, FLOW_A);
    repeat (400) @(posedge core_clk);
    flush();
    expect_count(6);
    expect_write(1, BUFFER_7 + 64'd1078, 970, 66);
    expect_element(2, 7, 2048, 1'b0);
    expect_write(3, BUFFER_8, 30, 1036);
    if (log_data[4][79:64] != 16'd2052) begin
      miss("patched length");
    end
    expect_element(5, 8, 30, 1'b1, 'h06, 2, 2);
    end_scenario();

    // a flush closes the context while its ahead buffer is outstanding
    begin_scenario("late ahead");
    latency = 300;
    send(32'd1000, 1000, FLOW_A);
    repeat (320) @(posedge core_clk);
    flush();
    repeat (400) @(posedge core_clk);
    expect_count(3);
    if (releases.size() != 1 || releases[0] != 8) begin
      miss($sformatf("%0d releases, expected buffer 8", releases.size()));
    end
    end_scenario();

    // a frame alone over two buffers
    begin_scenario("alone two buffers");
    buffer_length = 1024;
    send(32'd0, 1500, FLOW_A, 1'b0);
    repeat (200) @(posedge core_clk);
    expect_count(4);
    expect_write(0, BUFFER_7 + 64'd12, 1012, 0);
    expect_element(1, 7, 1024, 1'b0);
    expect_write(2, BUFFER_8, 488, 1012);
    expect_element(3, 8, 488, 1'b1, 0, 0, 2);
    end_scenario();

    // the merged length would pass the limit, so the context closes and reopens
    begin_scenario("length limit");
    cfg_max_len <= 16'd1500;
    send(32'd1000, 1000, FLOW_A);
    repeat (80) @(posedge core_clk);
    send(32'd2000, 1000, FLOW_A);
    repeat (100) @(posedge core_clk);
    expect_count(4);
    expect_element(2, 7, 1078, 1'b1, 'h02, 0, 1);
    expect_write(3, 64'h1_0000_9000 + 64'd12, 1066, 0);
    end_scenario();

    // the egress takes about one command in thirty cycles, so slots wait for queue room
    begin_scenario("slow egress");
    ready_percent = 3;
    send(32'd1000, 100, FLOW_A);
    repeat (80) @(posedge core_clk);
    for (int i = 1; i < 12; i++) begin
      send(32'd1000 + 32'(i) * 32'd100, 100, FLOW_A);
    end
    send(32'd0, 100, FLOW_A, 1'b0);
    send(32'd2300, 100, FLOW_A);
    send(32'd2200, 100, FLOW_A);
    repeat (800) @(posedge core_clk);
    flush();
    repeat (200) @(posedge core_clk);
    expect_count(18);
    expect_write(11, BUFFER_7 + 64'd1178, 100, 66);
    expect_kind(16, CMD_PATCH);
    expect_element(17, 7, 1478, 1'b1, 'h06, 14, 1);
    if (stats[0] != 14 || stats[2] != 1) begin
      miss($sformatf("statistics: taken %0d alone %0d", stats[0], stats[2]));
    end
    end_scenario();

    if (errors == 0) begin
      $display("PASS ctx_update_tb");
    end else begin
      $error("FAIL ctx_update_tb: %0d misses", errors);
    end
    $finish;
  end

endmodule
