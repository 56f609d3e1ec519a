// Unit testbench of the egress chains, the AXI write root and used-element ordering
module tile_egress_tb;
  import lro_pkg::*;

  localparam int N = 8;
  localparam int NONE = N;

  // chains as placed for eight slices: west 0, 6, 1, 7, 2 and east 5, 4, 3
  localparam int PRED [N] = '{NONE, 6, 7, 4, 5, NONE, 0, 1};
  localparam int UPSTREAM [N] = '{0, 2, 4, 2, 1, 0, 1, 3};
  localparam int WEST_TAIL = 2;
  localparam int EAST_TAIL = 3;

  localparam logic [1:0] EG_RELEASE = 2'd3;

  typedef struct packed {
    logic [1:0]              kind;
    logic [DATA_W-1:0]       data;
    logic [KEEP_W-1:0]       strb;
    logic                    last;
    logic [EG_ADDRESS_W-1:0] address;
    logic [EG_LENGTH_W-1:0]  length;
  } item_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // slice streams
  logic [N-1:0]             src_valid;
  logic [N-1:0]             src_ready;
  logic [N-1:0][1:0]        src_kind;
  logic [N-1:0][DATA_W-1:0] src_data;
  logic [N-1:0][KEEP_W-1:0] src_strb;
  logic [N-1:0]             src_last;
  logic [N-1:0][EG_ADDRESS_W-1:0] src_address;
  logic [N-1:0][EG_LENGTH_W-1:0]  src_length;

  // The completion unit holds a slice's stream while two of its elements and
  // releases are counted, as the tile gates it between the slice and its node.
  logic [N-1:0]             item_sent;
  logic [N-1:0]             egress_hold;
  logic [N-1:0]             local_valid;
  logic [N-1:0]             local_ready;

  assign local_valid = src_valid & ~egress_hold;
  assign src_ready = local_ready & ~egress_hold;

  for (genvar k = 0; k < N; k++) begin : g_sent
    assign item_sent[k] = src_valid[k] && src_ready[k] && src_kind[k][1];
  end

  // node outputs
  logic [N:0]             node_valid;
  logic [N-1:0]           node_ready;
  logic [N:0][1:0]        node_kind;
  logic [N:0][DATA_W-1:0] node_data;
  logic [N:0][KEEP_W-1:0] node_strb;
  logic [N:0]             node_last;
  logic [N:0][EG_ADDRESS_W-1:0] node_address;
  logic [N:0][EG_LENGTH_W-1:0]  node_length;
  logic [N:0][2:0]        node_slice;

  assign node_valid[NONE] = 1'b0;
  assign node_kind[NONE] = '0;
  assign node_data[NONE] = '0;
  assign node_strb[NONE] = '0;
  assign node_last[NONE] = 1'b0;
  assign node_address[NONE] = '0;
  assign node_length[NONE] = '0;
  assign node_slice[NONE] = '0;

  for (genvar k = 0; k < N; k++) begin : g_node
    logic up_ready;

    lro_egress_node #(
      .LOCAL_WEIGHT (1),
      .UP_WEIGHT    (UPSTREAM[k])
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .local_valid (local_valid[k]),
      .local_ready (local_ready[k]),
      .local_kind  (src_kind[k]),
      .local_data  (src_data[k]),
      .local_strb  (src_strb[k]),
      .local_last  (src_last[k]),
      .local_address (src_address[k]),
      .local_length (src_length[k]),
      .local_slice (3'(k)),
      .up_valid    (node_valid[PRED[k]]),
      .up_ready    (up_ready),
      .up_kind     (node_kind[PRED[k]]),
      .up_data     (node_data[PRED[k]]),
      .up_strb     (node_strb[PRED[k]]),
      .up_last     (node_last[PRED[k]]),
      .up_address  (node_address[PRED[k]]),
      .up_length   (node_length[PRED[k]]),
      .up_slice    (node_slice[PRED[k]]),
      .out_valid   (node_valid[k]),
      .out_ready   (node_ready[k]),
      .out_kind    (node_kind[k]),
      .out_data    (node_data[k]),
      .out_strb    (node_strb[k]),
      .out_last    (node_last[k]),
      .out_address (node_address[k]),
      .out_length  (node_length[k]),
      .out_slice   (node_slice[k])
    );

    if (PRED[k] != NONE) begin : g_up
      assign node_ready[PRED[k]] = up_ready;
    end
  end

  // write root and completion
  logic              elem_valid;
  logic              elem_ready;
  logic [CPL_W-1:0]  elem_data;
  logic [2:0]        elem_slice;
  logic              elem_release;
  logic              release_valid;
  logic              release_ready;
  logic [15:0]       release_vq;
  logic [15:0]       release_id;
  logic              burst_valid;
  logic [2:0]        burst_slice;
  logic              burst_hold;
  logic              write_error_event;

  logic [63:0]       awaddr;
  logic [7:0]        awlen;
  logic [2:0]        awsize;
  logic [1:0]        awburst;
  logic [3:0]        awid;
  logic              awvalid;
  logic              awready;
  logic [DATA_W-1:0] wdata;
  logic [KEEP_W-1:0] wstrb;
  logic              wlast;
  logic              wvalid;
  logic              wready;
  logic [3:0]        bid;
  logic [1:0]        bresp;
  logic              bvalid;
  logic              bready;
  logic [CPL_W-1:0]  cpl_data;
  logic              cpl_valid;
  logic              cpl_ready;

  lro_axi_wr #(
    .WEST_WEIGHT (5),
    .EAST_WEIGHT (3)
  ) u_axi_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .west_valid    (node_valid[WEST_TAIL]),
    .west_ready    (node_ready[WEST_TAIL]),
    .west_kind     (node_kind[WEST_TAIL]),
    .west_data     (node_data[WEST_TAIL]),
    .west_strb     (node_strb[WEST_TAIL]),
    .west_last     (node_last[WEST_TAIL]),
    .west_address  (node_address[WEST_TAIL]),
    .west_length   (node_length[WEST_TAIL]),
    .west_slice    (node_slice[WEST_TAIL]),
    .east_valid    (node_valid[EAST_TAIL]),
    .east_ready    (node_ready[EAST_TAIL]),
    .east_kind     (node_kind[EAST_TAIL]),
    .east_data     (node_data[EAST_TAIL]),
    .east_strb     (node_strb[EAST_TAIL]),
    .east_last     (node_last[EAST_TAIL]),
    .east_address  (node_address[EAST_TAIL]),
    .east_length   (node_length[EAST_TAIL]),
    .east_slice    (node_slice[EAST_TAIL]),
    .burst_hold    (burst_hold),
    .burst_valid   (burst_valid),
    .burst_slice   (burst_slice),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready),
    .elem_data     (elem_data),
    .elem_slice    (elem_slice),
    .elem_release  (elem_release),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_awsize  (awsize),
    .m_axi_awburst (awburst),
    .m_axi_awid    (awid),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready)
  );

  lro_cpl #(
    .NUM_SLICES (N)
  ) u_cpl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .elem_valid        (elem_valid),
    .elem_ready        (elem_ready),
    .elem_data         (elem_data),
    .elem_slice        (elem_slice),
    .elem_release      (elem_release),
    .item_sent         (item_sent),
    .egress_hold       (egress_hold),
    .burst_valid       (burst_valid),
    .burst_slice       (burst_slice),
    .burst_hold        (burst_hold),
    .m_axi_bid         (bid),
    .m_axi_bresp       (bresp),
    .m_axi_bvalid      (bvalid),
    .m_axi_bready      (bready),
    .cpl_data          (cpl_data),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .buf_release_valid (release_valid),
    .buf_release_ready (release_ready),
    .buf_release_vq    (release_vq),
    .buf_release_id    (release_id),
    .write_error_event (write_error_event)
  );

  // test knobs
  int  source_rate = 70;
  int  aw_rate = 70;
  int  w_rate = 70;
  int  cpl_rate = 70;
  int  release_rate = 70;
  int  held_slice = -1;
  int  b_delay_max = 40;
  int  error_rate = 5;
  int  cycle = 0;
  int  errors = 0;
  int  checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Item fields: a burst's address carries slice and burst number beside its first beat;
  // a data beat carries slice, burst number and beat; an element carries slice, its own
  // number, and the number of bursts its slice sent before it; a release carries its own
  // number as the buffer id and the slice and that burst count as the virtqueue.
  item_t source_queue [N][$];
  int    bursts_made [N];
  int    elements_made [N];
  int    releases_made [N];

  function automatic logic [DATA_W-1:0] beat_pattern(int slice, int burst, int beat);
    return {8'(slice), 24'(burst), 8'(beat), 216'(slice * 7919 + burst * 131 + beat)};
  endfunction

  task automatic make_burst(input int slice, input int fixed_length);
    item_t item;
    int    length;
    length = fixed_length < 0 ? $urandom_range(0, 15) : fixed_length;
    for (int beat = 0; beat <= length; beat++) begin
      item = '0;
      item.kind = beat == 0 ? EG_FIRST : EG_DATA;
      if (beat == 0) begin
        item.address = EG_ADDRESS_W'({8'(slice), 24'(bursts_made[slice]), 32'h0} >> 5);
        item.length = EG_LENGTH_W'(length);
      end else begin
        item.address = EG_ADDRESS_W'({$urandom(), $urandom()});
        item.length = EG_LENGTH_W'($urandom());
      end
      item.data = beat_pattern(slice, bursts_made[slice], beat);
      item.strb = $urandom();
      item.last = beat == length;
      source_queue[slice].push_back(item);
    end
    bursts_made[slice]++;
  endtask

  task automatic make_element(input int slice);
    item_t item;
    item = '0;
    item.kind = EG_ELEMENT;
    item.data[15:0] = 16'(elements_made[slice]);
    item.data[31:16] = 16'(bursts_made[slice]);
    item.data[34:32] = 3'(slice);
    source_queue[slice].push_back(item);
    elements_made[slice]++;
  endtask

  task automatic make_release(input int slice);
    item_t item;
    item = '0;
    item.kind = EG_RELEASE;
    item.data[15:0] = 16'(releases_made[slice]);
    item.data[47:32] = {13'(bursts_made[slice]), 3'(slice)};
    source_queue[slice].push_back(item);
    releases_made[slice]++;
  endtask

  // slice sources
  for (genvar k = 0; k < N; k++) begin : g_source
    always @(posedge clk) begin
      if (!rst_n) begin
        src_valid[k] <= 1'b0;
      end else if (!src_valid[k] || src_ready[k]) begin
        if (source_queue[k].size() != 0 && $urandom_range(0, 99) < source_rate) begin
          item_t item;
          item = source_queue[k].pop_front();
          src_valid[k] <= 1'b1;
          src_kind[k] <= item.kind;
          src_data[k] <= item.data;
          src_strb[k] <= item.strb;
          src_last[k] <= item.last;
          src_address[k] <= item.address;
          src_length[k] <= item.length;
        end else begin
          src_valid[k] <= 1'b0;
        end
      end
    end
  end

  // AXI slave: AW and W in their own orders, matched here
  typedef struct {
    int slice;
    int burst;
    int length;
  } burst_t;

  burst_t aw_queue [$];
  item_t  w_queue [$];
  int     aw_next [N];
  int     w_beat;
  int     response_due [N][$];
  logic   response_error [N][$];
  logic   burst_error [N][$];
  int     responses [N];
  int     data_beats;
  int     slice_beats [N];

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      awready <= $urandom_range(0, 99) < aw_rate;
      wready <= $urandom_range(0, 99) < w_rate;
    end
  end

  always @(posedge clk) begin
    if (rst_n && awvalid && awready) begin
      burst_t entry;
      entry.slice = int'(awaddr[63:56]);
      entry.burst = int'(awaddr[55:32]);
      entry.length = int'(awlen);
      if (awid != 4'(entry.slice)) begin
        fail($sformatf("AWID %0d on a burst of slice %0d", awid, entry.slice));
      end
      if (awsize != 3'd5 || awburst != 2'd1) begin
        fail("burst size or type");
      end
      if (entry.burst != aw_next[entry.slice]) begin
        fail($sformatf("slice %0d burst %0d out of order", entry.slice, entry.burst));
      end
      aw_next[entry.slice] = entry.burst + 1;
      aw_queue.push_back(entry);
    end
    if (rst_n && wvalid && wready) begin
      item_t beat;
      beat.kind = EG_DATA;
      beat.data = wdata;
      beat.strb = wstrb;
      beat.last = wlast;
      beat.address = '0;
      beat.length = '0;
      w_queue.push_back(beat);
    end
    while (aw_queue.size() != 0 && w_queue.size() != 0) begin
      burst_t entry;
      item_t  beat;
      entry = aw_queue[0];
      beat = w_queue.pop_front();
      checks++;
      if (beat.data != beat_pattern(entry.slice, entry.burst, w_beat)) begin
        fail($sformatf("data of slice %0d burst %0d beat %0d", entry.slice, entry.burst, w_beat));
      end
      if (beat.last != (w_beat == entry.length)) begin
        fail($sformatf("WLAST of slice %0d burst %0d beat %0d", entry.slice, entry.burst, w_beat));
      end
      data_beats++;
      slice_beats[entry.slice]++;
      if (w_beat == entry.length) begin
        int due;
        logic bad;
        due = cycle + $urandom_range(1, b_delay_max);
        if (response_due[entry.slice].size() != 0 && response_due[entry.slice][$] > due) begin
          due = response_due[entry.slice][$];
        end
        bad = $urandom_range(0, 99) < error_rate;
        response_due[entry.slice].push_back(due);
        response_error[entry.slice].push_back(bad);
        burst_error[entry.slice].push_back(bad);
        void'(aw_queue.pop_front());
        w_beat = 0;
      end else begin
        w_beat++;
      end
    end

    // At most one burst of data runs ahead of its address, and at most three
    // addresses run ahead of their data.
    if (rst_n) begin
      checks++;
      if (aw_queue.size() > 3) begin
        fail($sformatf("%0d write addresses ahead of their data", aw_queue.size()));
      end
      for (int i = 0; i + 1 < w_queue.size(); i++) begin
        if (w_queue[i].last) begin
          fail("W beats of two bursts ahead of their addresses");
          break;
        end
      end
    end
  end

  // B responses, in order for each ID and mixed across IDs
  always @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
    end else begin
      if (bvalid && bready) begin
        responses[bid]++;
      end
      if (!bvalid || bready) begin
        int pick;
        pick = -1;
        for (int s = 0, first = $urandom_range(0, N - 1); s < N; s++) begin
          int id;
          id = (first + s) % N;
          if (pick < 0 && id != held_slice && response_due[id].size() != 0 && response_due[id][0] <= cycle) begin
            pick = id;
          end
        end
        if (pick >= 0) begin
          void'(response_due[pick].pop_front());
          bvalid <= 1'b1;
          bid <= 4'(pick);
          bresp <= response_error[pick].pop_front() ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  // used elements: in order per slice, never ahead of their writes' responses
  int elements_seen [N];
  int elements_total;
  int last_element_bursts [N];

  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= $urandom_range(0, 99) < cpl_rate;
      if (cpl_valid) begin
        int slice;
        int bursts_before;
        slice = int'(cpl_data[34:32]);
        bursts_before = int'(cpl_data[31:16]);
        if (responses[slice] < bursts_before) begin
          fail($sformatf("slice %0d element %0d visible with %0d of %0d responses", slice,
                         cpl_data[15:0], responses[slice], bursts_before));
        end
      end
      if (cpl_valid && cpl_ready) begin
        int   slice;
        int   bursts_before;
        logic expect_error;
        slice = int'(cpl_data[34:32]);
        bursts_before = int'(cpl_data[31:16]);
        checks++;
        if (int'(cpl_data[15:0]) != elements_seen[slice]) begin
          fail($sformatf("slice %0d element %0d, expected %0d", slice, cpl_data[15:0],
                         elements_seen[slice]));
        end
        expect_error = 1'b0;
        for (int p = 0; p < bursts_before; p++) begin
          if (burst_error[slice][p] && p >= last_element_bursts[slice]) begin
            expect_error = 1'b1;
          end
        end
        if (cpl_data[EL_WERR] != expect_error) begin
          fail($sformatf("slice %0d element %0d write error %0b, expected %0b", slice,
                         cpl_data[15:0], cpl_data[EL_WERR], expect_error));
        end
        last_element_bursts[slice] = bursts_before;
        elements_seen[slice]++;
        elements_total++;
      end
    end
  end

  // buffer releases: in order per slice, never ahead of their writes' responses
  int releases_seen [N];
  int releases_total;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_ready <= 1'b0;
    end else begin
      release_ready <= $urandom_range(0, 99) < release_rate;
      if (release_valid) begin
        int slice;
        int bursts_before;
        slice = int'(release_vq[2:0]);
        bursts_before = int'(release_vq[15:3]);
        if (responses[slice] < bursts_before) begin
          fail($sformatf("slice %0d release %0d visible with %0d of %0d responses", slice,
                         release_id, responses[slice], bursts_before));
        end
      end
      if (release_valid && release_ready) begin
        int slice;
        slice = int'(release_vq[2:0]);
        checks++;
        if (int'(release_id) != releases_seen[slice]) begin
          fail($sformatf("slice %0d release %0d, expected %0d", slice, release_id, releases_seen[slice]));
        end
        releases_seen[slice]++;
        releases_total++;
      end
    end
  end

  // A slice has at most two elements and releases counted between its egress node and
  // the completion unit's output registers, which hold one element and one release.
  int items_entered [N];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < N; k++) begin
        items_entered[k] += int'(item_sent[k]);
        if (items_entered[k] - elements_seen[k] - releases_seen[k] > 4) begin
          fail($sformatf("slice %0d has %0d elements and releases in the completion unit", k,
                         items_entered[k] - elements_seen[k] - releases_seen[k]));
        end
      end
    end
  end

  // run until every queue has drained and every element and release has left
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int busy;
      busy = 0;
      for (int k = 0; k < N; k++) begin
        busy += source_queue[k].size() + response_due[k].size();
        if (elements_seen[k] != elements_made[k] || releases_seen[k] != releases_made[k]) begin
          busy++;
        end
      end
      if (busy == 0 && !awvalid && !wvalid && !cpl_valid && !release_valid) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("traffic did not drain");
    end
  endtask

  int window_start [N];
  int window_total;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // mixed traffic with stalls on every interface, then with slow responses so that
    // elements wait in the completion queue
    for (int phase = 0; phase < 2; phase++) begin
      b_delay_max = phase == 0 ? 40 : 400;
      aw_rate = phase == 0 ? 70 : 95;
      w_rate = aw_rate;
      for (int round = 0; round < 60; round++) begin
        for (int k = 0; k < N; k++) begin
          int units;
          units = $urandom_range(0, 3);
          for (int u = 0; u < units; u++) begin
            case ($urandom_range(0, 7))
              0, 1: make_element(k);
              2: make_release(k);
              default: make_burst(k, -1);
            endcase
          end
        end
      end
      for (int k = 0; k < N; k++) begin
        make_element(k);
      end
      drain(400000);
      $display("mixed %0d: %0d data beats, %0d elements, %0d releases", phase, data_beats, elements_total,
               releases_total);
    end

    // One slice's B responses are held. Its stream stops once two of its elements and
    // releases wait, and every other slice's elements and releases still leave.
    held_slice = 2;
    b_delay_max = 40;
    aw_rate = 70;
    w_rate = 70;
    for (int k = 0; k < N; k++) begin
      for (int u = 0; u < 10; u++) begin
        make_burst(k, -1);
        if (u % 3 == 2) begin
          make_release(k);
        end else begin
          make_element(k);
        end
      end
    end
    repeat (1500) @(posedge clk);
    for (int k = 0; k < N; k++) begin
      checks++;
      if (k == held_slice && elements_seen[k] + releases_seen[k] == elements_made[k] + releases_made[k]) begin
        fail($sformatf("slice %0d delivered everything with its responses held", k));
      end
      if (k != held_slice && (elements_seen[k] != elements_made[k] || releases_seen[k] != releases_made[k])) begin
        fail($sformatf("slice %0d: %0d of %0d elements and %0d of %0d releases while slice %0d is held", k,
                       elements_seen[k], elements_made[k], releases_seen[k], releases_made[k], held_slice));
      end
    end
    held_slice = -1;
    drain(200000);
    $display("held slice: %0d elements, %0d releases", elements_total, releases_total);

    // Every slice saturated and the slave always ready: equal shares, and since each
    // burst's address rides on its first beat the write channel carries a beat every cycle.
    source_rate = 100;
    aw_rate = 100;
    w_rate = 100;
    cpl_rate = 100;
    error_rate = 0;
    for (int k = 0; k < N; k++) begin
      for (int u = 0; u < 120; u++) begin
        make_burst(k, 7);
      end
    end
    repeat (300) @(posedge clk);
    for (int k = 0; k < N; k++) begin
      window_start[k] = slice_beats[k];
    end
    window_total = data_beats;
    repeat (2000) @(posedge clk);
    window_total = data_beats - window_total;
    for (int k = 0; k < N; k++) begin
      int share;
      share = slice_beats[k] - window_start[k];
      $display("slice %0d: %0d of %0d data beats", k, share, window_total);
      checks++;
      if (share * N < window_total * 8 / 10 || share * N > window_total * 12 / 10) begin
        fail($sformatf("slice %0d share %0d of %0d", k, share, window_total));
      end
    end
    checks++;
    if (window_total < 2000 * 99 / 100) begin
      fail($sformatf("%0d data beats in 2000 cycles", window_total));
    end
    drain(200000);

    // single-beat bursts from every slice, one address and one beat a cycle
    for (int k = 0; k < N; k++) begin
      for (int u = 0; u < 400; u++) begin
        make_burst(k, 0);
      end
    end
    repeat (200) @(posedge clk);
    window_total = data_beats;
    repeat (2000) @(posedge clk);
    window_total = data_beats - window_total;
    $display("single-beat bursts: %0d data beats in 2000 cycles", window_total);
    checks++;
    if (window_total < 2000 * 99 / 100) begin
      fail($sformatf("single-beat bursts: %0d data beats", window_total));
    end
    drain(200000);

    // one slice alone reaches the full rate through the whole chain
    for (int k = 0; k < N; k += 3) begin
      int start_beats;
      for (int u = 0; u < 300; u++) begin
        make_burst(k, 15);
      end
      repeat (200) @(posedge clk);
      start_beats = slice_beats[k];
      repeat (2000) @(posedge clk);
      $display("slice %0d alone: %0d data beats in 2000 cycles", k, slice_beats[k] - start_beats);
      checks++;
      if (slice_beats[k] - start_beats < 2000 * 99 / 100) begin
        fail($sformatf("slice %0d alone: %0d data beats", k, slice_beats[k] - start_beats));
      end
      drain(200000);
    end

    if (errors == 0) begin
      $display("tile_egress_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("tile_egress_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("tile_egress_tb: time out");
    $finish;
  end

endmodule
