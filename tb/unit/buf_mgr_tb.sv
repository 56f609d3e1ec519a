// Unit testbench of the slice buffer table against a host that answers out of order
module buf_mgr_tb;
  import lro_pkg::*;

  localparam int GEN_W = 2;

  logic                        core_clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;

  logic                        bm_req_valid;
  logic                        bm_req_ahead;
  logic                        bm_req_ready;
  logic [BUF_TAG_W-1:0]        bm_req_entry;
  logic [CTX_W-1:0]            bm_req_ctx;
  logic [GEN_W-1:0]            bm_req_gen;
  logic [15:0]                 bm_req_vq;
  logic                        bm_arr_valid;
  logic                        bm_arr_ready;
  logic [BUF_TAG_W-1:0]        bm_arr_entry;
  logic [CTX_W-1:0]            bm_arr_ctx;
  logic [GEN_W-1:0]            bm_arr_gen;
  logic                        bm_arr_none;
  logic [BUF_TAG_W-1:0]        bm_rd_entry;
  logic [1:0]                  bm_rd_state;
  logic [CTX_W-1:0]            bm_rd_ctx;
  logic [GEN_W-1:0]            bm_rd_gen;
  logic [63:0]                 bm_rd_address;
  logic [15:0]                 bm_rd_length;
  logic [15:0]                 bm_rd_id;
  logic                        bm_done_valid;
  logic [BUF_TAG_W-1:0]        bm_done_entry;
  logic                        bm_done_release;
  logic                        bm_rel_valid;
  logic                        bm_rel_ready;
  logic [15:0]                 bm_rel_vq;
  logic [15:0]                 bm_rel_id;
  logic                        rel_out_valid;
  logic                        rel_out_ready;
  logic [15:0]                 rel_out_vq;
  logic [15:0]                 rel_out_id;
  logic                        breq_valid;
  logic                        breq_ready;
  logic                        breq_op;
  logic [15:0]                 breq_vq;
  logic [15:0]                 breq_id;
  logic [BUF_TAG_W-1:0]        breq_tag;
  logic                        brsp_valid;
  logic [63:0]                 brsp_address;
  logic [15:0]                 brsp_length;
  logic [15:0]                 brsp_id;
  logic                        brsp_status;
  logic [BUF_TAG_W-1:0]        brsp_tag;

  always #1 core_clk = !core_clk;

  lro_buf_mgr #(.GEN_W(GEN_W)) u_dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // what the bench expects of each entry
  typedef enum {IDLE, ASKED, SENT, ARRIVED} phase_t;

  phase_t                      phase [BUF_ENTRIES];
  logic [CTX_W-1:0]            want_ctx [BUF_ENTRIES];
  logic [GEN_W-1:0]            want_gen [BUF_ENTRIES];
  logic [15:0]                 want_vq [BUF_ENTRIES];
  logic [63:0]                 want_address [BUF_ENTRIES];
  logic [15:0]                 want_length [BUF_ENTRIES];
  logic [15:0]                 want_id [BUF_ENTRIES];
  bit                          want_none [BUF_ENTRIES];
  bit                          release_pending [BUF_ENTRIES];
  int                          answer_at [BUF_ENTRIES];

  int                          releases [logic [31:0]];
  int                          release_count = 0;
  int                          request_count = 0;
  int                          arrival_count = 0;
  int                          misaligned_count = 0;
  int                          none_count = 0;
  int                          stray_count = 0;
  int                          max_release_wait = 0;
  int                          release_since [logic [31:0]];
  int                          release_entry [logic [31:0]];
  int                          ahead_count = 0;
  int                          ahead_refused = 0;

  int                          cycle = 0;
  int                          requests_left = 3000;
  int                          outside_left = 300;
  logic [15:0]                 next_id = 16'd1;
  logic [BUF_TAG_W-1:0]        done_queue [$];
  int                          done_at [$];

  task automatic expect_release(input logic [15:0] vq, input logic [15:0] id, input int entry);
    if (entry >= 0) begin
      release_pending[entry] = 1'b1;
      release_entry[{vq, id}] = entry;
    end
    if (releases.exists({vq, id})) begin
      releases[{vq, id}]++;
    end else begin
      releases[{vq, id}] = 1;
      release_since[{vq, id}] = cycle;
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (!rst_n) begin
      bm_req_valid <= 1'b0;
      bm_req_ahead <= 1'b0;
      bm_arr_ready <= 1'b0;
      bm_done_valid <= 1'b0;
      bm_rel_valid <= 1'b0;
      breq_ready <= 1'b0;
      brsp_valid <= 1'b0;
      rel_out_ready <= 1'b0;
      for (int i = 0; i < BUF_ENTRIES; i++) begin
        phase[i] = IDLE;
        release_pending[i] = 1'b0;
      end
    end else begin

      // releases leave towards the egress
      if (rel_out_valid && rel_out_ready) begin
        if (!releases.exists({rel_out_vq, rel_out_id})) begin
          fail($sformatf("unexpected release vq %0d id %h", rel_out_vq, rel_out_id));
        end else begin
          if (cycle - release_since[{rel_out_vq, rel_out_id}] > max_release_wait) begin
            max_release_wait = cycle - release_since[{rel_out_vq, rel_out_id}];
          end
          releases[{rel_out_vq, rel_out_id}]--;
          if (releases[{rel_out_vq, rel_out_id}] == 0) begin
            releases.delete({rel_out_vq, rel_out_id});
            release_since.delete({rel_out_vq, rel_out_id});
          end
          release_count++;
        end
      end
      rel_out_ready <= $urandom_range(99) < 60;

      // An entry is open again once its release has been loaded into the release
      // register, which is the cycle before the register shows it.
      if (rel_out_valid && release_entry.exists({rel_out_vq, rel_out_id})) begin
        release_pending[release_entry[{rel_out_vq, rel_out_id}]] = 1'b0;
        release_entry.delete({rel_out_vq, rel_out_id});
      end

      // engine requests, a first buffer held until taken and a try ahead for one cycle
      begin
        int open;
        int freeing;
        bit grant;
        open = 0;
        for (int i = 0; i < BUF_ENTRIES; i++) begin
          if (phase[i] == IDLE && !release_pending[i] && !(bm_done_valid && bm_done_entry == BUF_TAG_W'(i))) begin
            open++;
          end
        end
        freeing = bm_done_valid && !(bm_done_release && !want_none[bm_done_entry]) ? 1 : 0;
        grant = open >= 1 && (!bm_req_ahead || open + freeing >= 2);
        if (bm_req_valid && bm_req_ready != grant) begin
          fail($sformatf("request %s %s with %0d entries open and %0d freeing",
                         bm_req_ahead ? "ahead" : "first", bm_req_ready ? "granted" : "refused", open, freeing));
        end
      end
      if (bm_req_valid && bm_req_ready) begin
        if (phase[bm_req_entry] != IDLE || release_pending[bm_req_entry]) begin
          fail($sformatf("entry %0d handed out while in use", bm_req_entry));
        end
        phase[bm_req_entry] = ASKED;
        want_ctx[bm_req_entry] = bm_req_ctx;
        want_gen[bm_req_entry] = bm_req_gen;
        want_vq[bm_req_entry] = bm_req_vq;
        request_count++;
        requests_left--;
        ahead_count += bm_req_ahead;
      end
      if (bm_req_valid && !bm_req_ready && bm_req_ahead) begin
        ahead_refused++;
      end
      if (!bm_req_valid || bm_req_ready || bm_req_ahead) begin
        bm_req_valid <= requests_left > 0 && $urandom_range(99) < 40;
        bm_req_ahead <= $urandom_range(99) < 50;
        bm_req_ctx <= CTX_W'($urandom());
        bm_req_gen <= GEN_W'($urandom());
        bm_req_vq <= 16'($urandom_range(7));
      end

      // releases of buffers held outside the table
      if (bm_rel_valid && bm_rel_ready) begin
        expect_release(bm_rel_vq, bm_rel_id, -1);
        outside_left--;
      end
      if (!bm_rel_valid || bm_rel_ready) begin
        bm_rel_valid <= outside_left > 0 && $urandom_range(99) < 10;
        bm_rel_vq <= 16'($urandom_range(7));
        bm_rel_id <= 16'h8000 | 16'($urandom_range(4095));
      end

      // host side of breq, which carries requests only
      if (breq_valid && breq_ready) begin
        if (breq_op != 1'b0) begin
          fail($sformatf("release on the request port, vq %0d id %h", breq_vq, breq_id));
        end else if (phase[breq_tag] != ASKED) begin
          fail($sformatf("request for entry %0d that was not asked", breq_tag));
        end else if (breq_vq != want_vq[breq_tag] || breq_id != 16'd0) begin
          fail("request fields wrong");
        end else begin
          phase[breq_tag] = SENT;
          answer_at[breq_tag] = cycle + $urandom_range(40, 2);
        end
      end
      breq_ready <= $urandom_range(99) < 60;

      // responses in any order, with an occasional stray one
      brsp_valid <= 1'b0;
      begin
        int pick;
        pick = -1;
        for (int n = 0; n < BUF_ENTRIES; n++) begin
          int i;
          i = (n + cycle) % BUF_ENTRIES;
          if (pick < 0 && phase[i] == SENT && answer_at[i] <= cycle) begin
            pick = i;
          end
        end
        if (pick >= 0 && $urandom_range(99) < 70) begin
          brsp_valid <= 1'b1;
          brsp_tag <= BUF_TAG_W'(pick);
          brsp_id <= next_id;
          brsp_length <= 16'($urandom_range(65535, 128));
          brsp_status <= $urandom_range(99) >= 8;
          brsp_address <= {32'($urandom()), 26'($urandom()), 6'd0};
          if ($urandom_range(99) < 8) begin
            brsp_address[5:0] <= 6'($urandom_range(63, 1));
          end
          next_id <= next_id + 16'd1;
          phase[pick] = ARRIVED;
        end else if ($urandom_range(99) < 3) begin
          int i;
          i = $urandom_range(BUF_ENTRIES - 1);
          if (phase[i] != SENT && phase[i] != ASKED) begin
            brsp_valid <= 1'b1;
            brsp_tag <= BUF_TAG_W'(i);
            brsp_id <= 16'hffff;
            brsp_status <= 1'b1;
            brsp_address <= '0;
            brsp_length <= 16'd128;
            stray_count++;
          end
        end
      end

      // what the table should have taken from a response one cycle ago
      if (brsp_valid && brsp_id != 16'hffff) begin
        want_none[brsp_tag] = !brsp_status || brsp_address[5:0] != 6'd0;
        want_address[brsp_tag] = brsp_address;
        want_length[brsp_tag] = brsp_length;
        want_id[brsp_tag] = brsp_id;
        if (brsp_status && brsp_address[5:0] != 6'd0) begin
          expect_release(want_vq[brsp_tag], brsp_id, int'(brsp_tag));
          misaligned_count++;
        end
        if (!brsp_status) begin
          none_count++;
        end
      end

      // arrival events
      if (bm_arr_valid && bm_arr_ready) begin
        if (phase[bm_arr_entry] != ARRIVED) begin
          fail($sformatf("arrival for entry %0d, which has no response", bm_arr_entry));
        end
        if (bm_arr_ctx != want_ctx[bm_arr_entry] || bm_arr_gen != want_gen[bm_arr_entry]
            || bm_arr_none != want_none[bm_arr_entry]) begin
          fail($sformatf("arrival fields of entry %0d wrong", bm_arr_entry));
        end
        done_queue.push_back(bm_arr_entry);
        done_at.push_back(cycle + $urandom_range(20));
        arrival_count++;
      end
      bm_arr_ready <= $urandom_range(99) < 70;

      // engine reads an entry and later frees or releases it
      bm_done_valid <= 1'b0;
      if (done_queue.size() > 0 && done_at[0] <= cycle && bm_rd_entry == done_queue[0]) begin
        logic [BUF_TAG_W-1:0] entry;
        entry = done_queue.pop_front();
        void'(done_at.pop_front());
        if (bm_rd_state != 2'd2 || bm_rd_ctx != want_ctx[entry] || bm_rd_gen != want_gen[entry]) begin
          fail($sformatf("read of entry %0d wrong", entry));
        end
        if (!want_none[entry] && (bm_rd_address != want_address[entry]
            || bm_rd_length != want_length[entry] || bm_rd_id != want_id[entry])) begin
          fail($sformatf("buffer of entry %0d wrong", entry));
        end
        bm_done_valid <= 1'b1;
        bm_done_entry <= entry;
        bm_done_release <= $urandom_range(99) < 30;
        phase[entry] = IDLE;
      end
      if (bm_done_valid && bm_done_release && !want_none[bm_done_entry]) begin
        expect_release(want_vq[bm_done_entry], want_id[bm_done_entry], int'(bm_done_entry));
      end
      if (done_queue.size() > 0) begin
        bm_rd_entry <= done_queue[0];
      end
    end
  end

  initial begin
    bm_rd_entry = '1;
    repeat (4) @(posedge core_clk);
    rst_n <= 1'b1;
    while (requests_left > 0 || outside_left > 0) begin
      @(posedge core_clk);
    end
    repeat (400) @(posedge core_clk);

    for (int i = 0; i < BUF_ENTRIES; i++) begin
      if (phase[i] != IDLE) begin
        fail($sformatf("entry %0d never finished", i));
      end
    end
    if (releases.num() != 0) begin
      fail($sformatf("%0d releases never sent", releases.num()));
    end
    if (arrival_count != request_count) begin
      fail($sformatf("%0d arrivals for %0d requests", arrival_count, request_count));
    end
    if (ahead_count == 0 || ahead_refused == 0) begin
      fail($sformatf("%0d requests ahead granted and %0d refused, both must occur", ahead_count, ahead_refused));
    end
    $display("requests %0d (ahead %0d, %0d tries ahead refused), releases %0d (misaligned %0d), none %0d, stray %0d, longest release wait %0d",
             request_count, ahead_count, ahead_refused, release_count, misaligned_count, none_count, stray_count, max_release_wait);
    if (errors == 0) begin
      $display("PASS buf_mgr_tb");
    end else begin
      $error("FAIL buf_mgr_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL buf_mgr_tb: time out");
    $finish;
  end

endmodule
