// Unit testbench of the buffer request merge and response return
module tile_buf_tb;
  import lro_pkg::*;

  localparam int N = 8;

  typedef struct packed {
    logic                 op;
    logic [15:0]          vq;
    logic [15:0]          id;
    logic [BUF_TAG_W-1:0] tag;
  } request_t;

  typedef struct packed {
    logic [63:0]           address;
    logic [15:0]           length;
    logic [15:0]           id;
    logic                  status;
    logic [TILE_TAG_W-1:0] tag;
  } response_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [N-1:0]                breq_valid;
  logic [N-1:0]                breq_ready;
  logic [N-1:0]                breq_op;
  logic [N-1:0][15:0]          breq_vq;
  logic [N-1:0][15:0]          breq_id;
  logic [N-1:0][BUF_TAG_W-1:0] breq_tag;
  logic [N-1:0]                brsp_valid;
  logic [63:0]                 brsp_address;
  logic [15:0]                 brsp_length;
  logic [15:0]                 brsp_id;
  logic                        brsp_status;
  logic [BUF_TAG_W-1:0]        brsp_tag;
  logic                        rel_valid;
  logic                        rel_ready;
  logic [15:0]                 rel_vq;
  logic [15:0]                 rel_id;
  logic                        req_op;
  logic [15:0]                 req_vq;
  logic [15:0]                 req_id;
  logic [TILE_TAG_W-1:0]       req_tag;
  logic                        req_valid;
  logic                        req_ready;
  response_t                   rsp;
  logic                        rsp_valid;
  logic                        rsp_ready;

  lro_buf_router #(
    .NUM_SLICES (N)
  ) u_router (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .breq_valid        (breq_valid),
    .breq_ready        (breq_ready),
    .breq_op           (breq_op),
    .breq_vq           (breq_vq),
    .breq_id           (breq_id),
    .breq_tag          (breq_tag),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_vq            (rel_vq),
    .rel_id            (rel_id),
    .brsp_valid        (brsp_valid),
    .brsp_address      (brsp_address),
    .brsp_length       (brsp_length),
    .brsp_id           (brsp_id),
    .brsp_status       (brsp_status),
    .brsp_tag          (brsp_tag),
    .buf_req_op        (req_op),
    .buf_req_virtqueue (req_vq),
    .buf_req_id        (req_id),
    .buf_req_tag       (req_tag),
    .buf_req_valid     (req_valid),
    .buf_req_ready     (req_ready),
    .buf_rsp_address   (rsp.address),
    .buf_rsp_length    (rsp.length),
    .buf_rsp_id        (rsp.id),
    .buf_rsp_status    (rsp.status),
    .buf_rsp_tag       (rsp.tag),
    .buf_rsp_valid     (rsp_valid),
    .buf_rsp_ready     (rsp_ready)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int source_rate = 50;
  int release_rate = 10;
  int ready_rate = 60;
  int answer_delay = 30;
  int stray_rate = 10;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Slice request sources. The slice number rides in the virtqueue's top bits, and a
  // slice uses a table entry again only once its response has come back.
  request_t requests [N][$];
  request_t sent [N][$];
  int       served [N];
  bit       entry_busy [N][BUF_ENTRIES];

  function automatic int free_entry(input int slice);
    int first;
    first = $urandom_range(0, BUF_ENTRIES - 1);
    for (int n = 0; n < BUF_ENTRIES; n++) begin
      if (!entry_busy[slice][(first + n) % BUF_ENTRIES]) begin
        return (first + n) % BUF_ENTRIES;
      end
    end
    return -1;
  endfunction

  for (genvar k = 0; k < N; k++) begin : g_source
    always @(posedge clk) begin
      if (!rst_n) begin
        breq_valid[k] <= 1'b0;
      end else if (!breq_valid[k] || breq_ready[k]) begin
        if (requests[k].size() != 0 && free_entry(k) >= 0 && $urandom_range(0, 99) < source_rate) begin
          request_t request;
          request = requests[k].pop_front();
          request.tag = BUF_TAG_W'(free_entry(k));
          entry_busy[k][request.tag] = 1'b1;
          sent[k].push_back(request);
          breq_valid[k] <= 1'b1;
          breq_op[k] <= request.op;
          breq_vq[k] <= request.vq;
          breq_id[k] <= request.id;
          breq_tag[k] <= request.tag;
        end else begin
          breq_valid[k] <= 1'b0;
        end
      end
    end
  end

  // releases from the completion unit, which carry no tag
  request_t release_queue [$];
  request_t release_sent [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else if (!rel_valid || rel_ready) begin
      if (release_queue.size() != 0 && $urandom_range(0, 99) < release_rate) begin
        request_t returned;
        returned = release_queue.pop_front();
        release_sent.push_back(returned);
        rel_valid <= 1'b1;
        rel_vq <= returned.vq;
        rel_id <= returned.id;
      end else begin
        rel_valid <= 1'b0;
      end
    end
  end

  // Responses. Each request taken at the pins is answered once after a delay. Stray
  // responses go out besides, for tags that are not outstanding, for a request the pins
  // hold and for one in the cycle its handshake is made, and must never reach a slice.
  typedef struct {
    response_t response;
    int        due;
  } answer_t;

  answer_t   answers [$];
  response_t expected_rsp [N][$];
  bit        outstanding [N][BUF_ENTRIES];
  int        dropped = 0;
  int        strays_made = 0;
  int        strays_at_handshake = 0;

  function automatic response_t random_response(input logic [TILE_TAG_W-1:0] tag);
    response_t response;
    response.address = {$urandom(), $urandom()};
    response.length = 16'($urandom());
    response.id = 16'($urandom());
    response.status = $urandom_range(0, 1);
    response.tag = tag;
    return response;
  endfunction

  // The pins' ready is drawn half a cycle ahead, so that a stray response can be aimed
  // at the cycle of a handshake.
  logic req_ready_next = 1'b0;

  always @(negedge clk) begin
    req_ready_next = $urandom_range(0, 99) < ready_rate;
  end

  // request pins: each slice's requests in order, tagged with the slice, and releases in order
  always @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= req_ready_next;
      if (req_valid && req_ready) begin
        checks++;
        if (req_op) begin
          if (release_sent.size() == 0 || release_sent[0].vq != req_vq || release_sent[0].id != req_id) begin
            fail($sformatf("release vq %h id %h is not the next release", req_vq, req_id));
          end else begin
            void'(release_sent.pop_front());
          end
          if (req_tag != 8'h00) begin
            fail($sformatf("release tag %h", req_tag));
          end
        end else begin
          int       slice;
          request_t want;
          slice = int'(req_vq[15:13]);
          if (sent[slice].size() == 0 || sent[slice][0].vq != req_vq || sent[slice][0].id != req_id
              || sent[slice][0].op != req_op) begin
            fail($sformatf("request vq %h id %h is not slice %0d's next request", req_vq, req_id,
                           slice));
          end else begin
            want = sent[slice].pop_front();
            served[slice]++;
            if (req_tag != {3'(slice), 1'b0, want.tag}) begin
              fail($sformatf("slice %0d request tag %h", slice, req_tag));
            end else begin
              answer_t answer;
              answer.response = random_response(req_tag);
              answer.due = cycle + $urandom_range(1, answer_delay);
              answers.push_back(answer);
            end
          end
        end
      end
    end
  end

  // the router registers its reset once, so its readies fall a cycle into the reset
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      if (cycle >= 2 && rsp_ready !== 1'b0) begin
        fail("response ready in reset");
      end
    end else begin
      // A request is outstanding from the cycle after its handshake until its response.
      if (rsp_valid && rsp_ready) begin
        if (!rsp.tag[4] && int'(rsp.tag[7:5]) < N && outstanding[rsp.tag[7:5]][rsp.tag[3:0]]) begin
          expected_rsp[rsp.tag[7:5]].push_back(rsp);
          outstanding[rsp.tag[7:5]][rsp.tag[3:0]] = 1'b0;
        end else begin
          dropped++;
        end
      end
      if (req_valid && req_ready && !req_op) begin
        outstanding[req_tag[7:5]][req_tag[3:0]] = 1'b1;
      end

      if (!rsp_valid || rsp_ready) begin
        rsp_valid <= 1'b0;
        if (req_valid && !req_ready && !req_op && $urandom_range(0, 99) < stray_rate) begin
          // the held request's tag, before the handshake or in its cycle
          rsp <= random_response(req_tag);
          rsp_valid <= 1'b1;
          strays_made++;
          strays_at_handshake += int'(req_ready_next);
        end else if (answers.size() != 0 && answers[0].due <= cycle && $urandom_range(0, 1) == 0) begin
          rsp <= answers.pop_front().response;
          rsp_valid <= 1'b1;
        end else if ($urandom_range(0, 99) < stray_rate) begin
          logic [TILE_TAG_W-1:0] tag;
          tag = 8'($urandom());
          if (tag[4] || int'(tag[7:5]) >= N || !outstanding[tag[7:5]][tag[3:0]]) begin
            rsp <= random_response(tag);
            rsp_valid <= 1'b1;
            strays_made++;
          end
        end
      end
      checks++;
      if (!$onehot0(brsp_valid)) begin
        fail("response to two slices");
      end
      for (int k = 0; k < N; k++) begin
        if (brsp_valid[k]) begin
          response_t want;
          if (expected_rsp[k].size() == 0) begin
            fail($sformatf("slice %0d got a response it was not sent, tag %h", k, brsp_tag));
          end else begin
            want = expected_rsp[k].pop_front();
            if (brsp_address != want.address || brsp_length != want.length || brsp_id != want.id
                || brsp_status != want.status || brsp_tag != want.tag[3:0]) begin
              fail($sformatf("slice %0d response fields", k));
            end
            entry_busy[k][want.tag[3:0]] = 1'b0;
          end
        end
      end
    end
  end

  task automatic drain();
    int busy;
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = answers.size() + release_queue.size() + release_sent.size();
      for (int k = 0; k < N; k++) begin
        busy += requests[k].size() + sent[k].size() + expected_rsp[k].size();
        for (int e = 0; e < BUF_ENTRIES; e++) begin
          busy += int'(entry_busy[k][e]);
        end
      end
    end while (busy != 0 && waited < 100000);
    checks++;
    if (busy != 0) begin
      fail("traffic did not drain");
    end
  endtask

  int start_served [N];

  initial begin
    repeat (3) @(posedge clk);
    checks++;
    if (breq_ready !== '0) begin
      fail("request ready in reset");
    end
    rst_n <= 1'b1;

    // random requests, releases, answers and stray responses
    for (int k = 0; k < N; k++) begin
      for (int n = 0; n < 100; n++) begin
        request_t request;
        request = '0;
        request.vq = {3'(k), 13'($urandom())};
        requests[k].push_back(request);
      end
    end
    for (int n = 0; n < 200; n++) begin
      request_t returned;
      returned.op = 1'b1;
      returned.vq = 16'($urandom());
      returned.id = 16'($urandom());
      returned.tag = '0;
      release_queue.push_back(returned);
    end
    drain();
    stray_rate = 0;
    repeat (20) @(posedge clk);
    $display("%0d stray responses dropped, %0d of them taken in the cycle of their request", dropped,
             strays_at_handshake);
    checks++;
    if (dropped != strays_made || strays_at_handshake == 0 || strays_made == strays_at_handshake) begin
      fail($sformatf("%0d responses dropped of %0d strays made, %0d at a handshake", dropped, strays_made,
                     strays_at_handshake));
    end

    // every slice asking at once: equal shares
    source_rate = 100;
    ready_rate = 100;
    for (int k = 0; k < N; k++) begin
      for (int n = 0; n < 200; n++) begin
        request_t request;
        request = '0;
        request.vq = {3'(k), 13'(n)};
        request.tag = 4'(n);
        requests[k].push_back(request);
      end
      start_served[k] = served[k];
    end
    // the router serves a request every other cycle at most
    repeat (800) @(posedge clk);
    for (int k = 0; k < N; k++) begin
      checks++;
      if (served[k] - start_served[k] < 400 / N - 4 || served[k] - start_served[k] > 400 / N + 4) begin
        fail($sformatf("slice %0d served %0d times in 800 cycles", k, served[k] - start_served[k]));
      end
    end
    drain();

    if (errors == 0) begin
      $display("tile_buf_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("tile_buf_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("tile_buf_tb: time out");
    $finish;
  end

endmodule
