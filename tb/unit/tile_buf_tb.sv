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
  int ready_rate = 60;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // slice request sources; the slice number rides in the virtqueue's top bits
  request_t requests [N][$];
  request_t sent [N][$];
  int       served [N];

  for (genvar k = 0; k < N; k++) begin : g_source
    always @(posedge clk) begin
      if (!rst_n) begin
        breq_valid[k] <= 1'b0;
      end else if (!breq_valid[k] || breq_ready[k]) begin
        if (requests[k].size() != 0 && $urandom_range(0, 99) < source_rate) begin
          request_t request;
          request = requests[k].pop_front();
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

  // request pins: each slice's requests in order, tagged with the slice
  always @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= $urandom_range(0, 99) < ready_rate;
      if (req_valid && req_ready) begin
        int       slice;
        request_t want;
        checks++;
        slice = int'(req_vq[15:13]);
        if (sent[slice].size() == 0 || sent[slice][0].vq != req_vq || sent[slice][0].id != req_id
            || sent[slice][0].op != req_op) begin
          fail($sformatf("request vq %h id %h is not slice %0d's next request", req_vq, req_id,
                         slice));
        end else begin
          want = sent[slice].pop_front();
          served[slice]++;
          if (req_tag != (want.op ? 8'h00 : {3'(slice), 1'b0, want.tag})) begin
            fail($sformatf("slice %0d request tag %h", slice, req_tag));
          end
        end
      end
    end
  end

  // responses, routed by tag
  response_t responses [$];
  response_t expected_rsp [N][$];
  int        dropped = 0;

  // the router registers its reset once, so its readies fall a cycle into the reset
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      if (cycle >= 2 && rsp_ready !== 1'b0) begin
        fail("response ready in reset");
      end
    end else begin
      if (rsp_valid && rsp_ready) begin
        if (!rsp.tag[4] && int'(rsp.tag[7:5]) < N) begin
          expected_rsp[rsp.tag[7:5]].push_back(rsp);
        end else begin
          dropped++;
        end
      end
      if (!rsp_valid || rsp_ready) begin
        if (responses.size() != 0 && $urandom_range(0, 1) == 0) begin
          rsp <= responses.pop_front();
          rsp_valid <= 1'b1;
        end else begin
          rsp_valid <= 1'b0;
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
            fail($sformatf("slice %0d got a response it was not sent", k));
          end else begin
            want = expected_rsp[k].pop_front();
            if (brsp_address != want.address || brsp_length != want.length || brsp_id != want.id
                || brsp_status != want.status || brsp_tag != want.tag[3:0]) begin
              fail($sformatf("slice %0d response fields", k));
            end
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
      busy = responses.size();
      for (int k = 0; k < N; k++) begin
        busy += requests[k].size() + sent[k].size() + expected_rsp[k].size();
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

    // random requests and responses
    for (int k = 0; k < N; k++) begin
      for (int n = 0; n < 100; n++) begin
        request_t request;
        request.op = $urandom_range(0, 1);
        request.vq = {3'(k), 13'($urandom())};
        request.id = request.op ? 16'($urandom()) : 16'd0;
        request.tag = request.op ? '0 : 4'($urandom());
        requests[k].push_back(request);
      end
    end
    for (int n = 0; n < 600; n++) begin
      response_t response;
      response.address = {$urandom(), $urandom()};
      response.length = 16'($urandom());
      response.id = 16'($urandom());
      response.status = $urandom_range(0, 1);
      response.tag = 8'($urandom());
      responses.push_back(response);
    end
    drain();
    $display("%0d responses dropped for a tag never issued", dropped);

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
