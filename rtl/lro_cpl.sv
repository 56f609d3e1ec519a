// Used-element completion. Bursts are counted per slice as they pass to the write address
// channel, and B responses are counted per AWID. An element is queued with its slice's burst
// count as a tag and marked done when the B count reaches that tag, so it never leaves before
// any earlier write of its slice. Buffer releases are held the same way, then go to the buffer
// request port. Each slice has a queue of its own, left in order, and a round-robin pick among
// the slices whose head is done serves each port, so a slice that waits for its B responses
// holds back no other slice. Errors seen since the slice's previous element are folded into
// the element's write-error bit.
module lro_cpl
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // elements from the egress root
  input  logic                  elem_valid,
  output logic                  elem_ready,
  input  logic [CPL_W-1:0]      elem_data,
  input  logic [2:0]            elem_slice,
  input  logic                  elem_release,

  // elements and releases entering each slice's egress node
  input  logic [NUM_SLICES-1:0] item_sent,
  output logic [NUM_SLICES-1:0] egress_hold,

  // bursts passed to the write address channel
  input  logic                  burst_valid,
  input  logic [2:0]            burst_slice,
  output logic                  burst_hold,

  // write responses
  input  logic [3:0]            m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,

  // used elements
  output logic [CPL_W-1:0]      cpl_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,

  // buffer releases
  output logic                  buf_release_valid,
  input  logic                  buf_release_ready,
  output logic [15:0]           buf_release_vq,
  output logic [15:0]           buf_release_id,

  output logic                  write_error_event
);

  // reset, registered beside the unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // entries are numbered {slice, position}
  localparam int SLICE_DEPTH = 2;
  localparam int POSITION_W = $clog2(SLICE_DEPTH);
  localparam int DEPTH = NUM_SLICES * SLICE_DEPTH;
  localparam int INDEX_W = 3 + POSITION_W;
  localparam int CREDIT_W = $clog2(SLICE_DEPTH + 1);
  localparam int TAG_W = 10;

  // an element's reserved bits are not stored
  localparam int HDR_W = 96;
  localparam int BODY_W = HDR_W + EL_WERR + 1;

  // Tags wrap at 1,024, so bursts are held back well before a slice has that many
  // responses outstanding.
  localparam logic [TAG_W-1:0] OUTSTANDING_LIMIT = TAG_W'(1000);

  // per-slice counts
  logic [NUM_SLICES-1:0][TAG_W-1:0] burst_count;
  logic [NUM_SLICES-1:0][TAG_W-1:0] response_count;
  logic [NUM_SLICES-1:0][TAG_W-1:0] response_count_next;
  logic [NUM_SLICES-1:0]            error_since;
  logic [NUM_SLICES-1:0]            writes_since;

  // write responses at the pins
  logic       b_seen;
  logic [3:0] b_id;
  logic       b_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_bready <= 1'b0;
      b_seen <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_seen <= m_axi_bvalid && m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= m_axi_bid;
    b_error <= m_axi_bresp != 2'b00;
  end

  // The count a response brings its slice to is looked up a cycle ahead, taking the
  // response in process into account, so the matching below starts from a register.
  logic             response_known;
  logic [2:0]       response_slice;
  logic             response_error;
  logic [TAG_W-1:0] response_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_known <= 1'b0;
    end else begin
      response_known <= b_seen && b_id < 4'(NUM_SLICES);
    end
  end

  always_ff @(posedge clk) begin
    response_slice <= b_id[2:0];
    response_error <= b_error;
    if (response_known && response_slice == b_id[2:0]) begin
      response_next <= response_next + 1'b1;
    end else begin
      response_next <= response_count_next[b_id[2:0]];
    end
  end

  // queue entries
  logic [DEPTH-1:0]                      entry_valid;
  logic [DEPTH-1:0]                      entry_done;
  logic [DEPTH-1:0]                      entry_error;
  logic [DEPTH-1:0]                      entry_release;
  logic [DEPTH-1:0][2:0]                 entry_slice;
  logic [DEPTH-1:0][TAG_W-1:0]           entry_tag;
  logic [DEPTH-1:0][BODY_W-1:0]          entry_body;
  logic [NUM_SLICES-1:0][POSITION_W-1:0] slice_head;
  logic [NUM_SLICES-1:0][POSITION_W-1:0] slice_tail;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_slice
    assign entry_slice[e] = 3'(e / SLICE_DEPTH);
  end

  // responses that complete a waiting element or release
  logic [DEPTH-1:0] match;
  logic             matched;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match[e] = response_known && entry_valid[e] && !entry_done[e]
        && entry_slice[e] == response_slice && entry_tag[e] == response_next;
    end
  end

  // a release takes no write error from its slice
  assign matched = (match & ~entry_release) != '0;

  // a new element, done at once when its writes already have their responses
  logic               insert;
  logic [INDEX_W-1:0] insert_index;
  logic [TAG_W-1:0]   insert_tag;
  logic [TAG_W-1:0]   insert_seen;
  logic               insert_done;
  logic               insert_error;
  logic               response_same;

  assign insert = elem_valid && elem_ready;
  assign insert_index = {elem_slice, slice_tail[elem_slice]};
  assign insert_tag = burst_count[elem_slice];
  assign response_same = response_known && response_slice == elem_slice;
  assign insert_seen = response_same ? response_next : response_count[elem_slice];
  assign insert_done = (!writes_since[elem_slice] && !elem_release) || insert_seen == insert_tag;
  assign insert_error = writes_since[elem_slice] && insert_done && !elem_release
    && (error_since[elem_slice] || (response_same && response_error));

  // each slice's head entry, and whether it is a done element or release
  logic [NUM_SLICES-1:0][INDEX_W-1:0] head_index;
  logic [NUM_SLICES-1:0]              head_ready;
  logic [NUM_SLICES-1:0]              element_waiting;
  logic [NUM_SLICES-1:0]              buffer_waiting;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      head_index[s] = {3'(s), slice_head[s]};
      head_ready[s] = entry_valid[head_index[s]] && entry_done[head_index[s]];
      element_waiting[s] = head_ready[s] && !entry_release[head_index[s]];
      buffer_waiting[s] = head_ready[s] && entry_release[head_index[s]];
    end
  end

  // one-hot round robin: the first request after the slice served last, else the first one
  function automatic logic [NUM_SLICES-1:0] next_turn(input logic [NUM_SLICES-1:0] request,
                                                      input logic [NUM_SLICES-1:0] previous);
    logic [NUM_SLICES-1:0] after;
    logic [NUM_SLICES-1:0] pool;
    after = ~(previous | (previous - 1'b1));
    pool = (request & after) != '0 ? request & after : request;
    return pool & (~pool + 1'b1);
  endfunction

  // Both ports pick from registers alone, and the pins' readies only let the
  // picked head go.
  logic [NUM_SLICES-1:0] element_grant;
  logic [NUM_SLICES-1:0] element_last;
  logic                  release_head;
  logic [NUM_SLICES-1:0] buffer_grant;
  logic [NUM_SLICES-1:0] buffer_last;
  logic                  buffer_go;
  logic [NUM_SLICES-1:0] leave;

  assign element_grant = next_turn(element_waiting, element_last);
  assign release_head = element_waiting != '0 && (!cpl_valid || cpl_ready);

  assign buffer_grant = next_turn(buffer_waiting, buffer_last);
  assign buffer_go = buffer_waiting != '0 && (!buf_release_valid || buf_release_ready);

  assign leave = ({NUM_SLICES{release_head}} & element_grant)
               | ({NUM_SLICES{buffer_go}} & buffer_grant);

  // picked entries by number, read by the checks at the end
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] buffer_head;

  always_comb begin
    head = '0;
    buffer_head = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (element_grant[s]) begin
        head = head_index[s];
      end
      if (buffer_grant[s]) begin
        buffer_head = head_index[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_count <= '0;
      response_count <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        response_count_next[s] <= TAG_W'(1);
      end
      error_since <= '0;
      writes_since <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (burst_valid && burst_slice == 3'(s)) begin
          burst_count[s] <= burst_count[s] + 1'b1;
          writes_since[s] <= 1'b1;
        end else if (insert && elem_slice == 3'(s) && !elem_release) begin
          writes_since[s] <= 1'b0;
        end
        if (response_known && response_slice == 3'(s)) begin
          response_count[s] <= response_next;
          response_count_next[s] <= response_next + 1'b1;
        end
        if (insert && elem_slice == 3'(s) && writes_since[s] && insert_done && !elem_release) begin
          error_since[s] <= 1'b0;
        end else if (response_known && response_slice == 3'(s)) begin
          error_since[s] <= !matched && (error_since[s] || response_error);
        end
      end
    end
  end

  // The credits below keep room in each slice's queue for everything on its
  // way, so an element is never refused once the unit is out of reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_done <= '0;
      entry_error <= '0;
      slice_head <= '0;
      slice_tail <= '0;
      element_last <= NUM_SLICES'(1) << (NUM_SLICES - 1);
      buffer_last <= NUM_SLICES'(1) << (NUM_SLICES - 1);
      elem_ready <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (match[e]) begin
          entry_done[e] <= 1'b1;
          entry_error[e] <= error_since[response_slice] || response_error;
        end
      end
      if (release_head) begin
        element_last <= element_grant;
      end
      if (buffer_go) begin
        buffer_last <= buffer_grant;
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (leave[s]) begin
          entry_valid[head_index[s]] <= 1'b0;
          slice_head[s] <= slice_head[s] + 1'b1;
        end
      end
      if (insert) begin
        entry_valid[insert_index] <= 1'b1;
        entry_done[insert_index] <= insert_done;
        entry_error[insert_index] <= insert_error;
        slice_tail[elem_slice] <= slice_tail[elem_slice] + 1'b1;
      end
      elem_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      entry_tag[insert_index] <= insert_tag;
      entry_release[insert_index] <= elem_release;
    end
  end

  logic unused_reserved;

  assign unused_reserved = ^{elem_data[CPL_W-1:EL_HDR_LSB + HDR_W], elem_data[EL_HDR_LSB-1:EL_WERR+1]};

  // element bodies, each loaded once
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [BODY_W-1:0] body;

    lro_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert && insert_index == INDEX_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      body <= {elem_data[EL_HDR_LSB +: HDR_W], elem_data[EL_WERR:0]};
    end

    assign entry_body[e] = body;
  end

  // picked bodies, selected by the one-hot grants
  logic [BODY_W-1:0] element_body;
  logic              element_error;
  logic [BODY_W-1:0] buffer_body;

  always_comb begin
    element_body = '0;
    element_error = 1'b0;
    buffer_body = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      element_body = element_body | ({BODY_W{element_grant[s]}} & entry_body[head_index[s]]);
      element_error = element_error || (element_grant[s] && entry_error[head_index[s]]);
      buffer_body = buffer_body | ({BODY_W{buffer_grant[s]}} & entry_body[head_index[s]]);
    end
  end

  // output register
  logic [CPL_W-1:0] head_data;

  always_comb begin
    head_data = '0;
    head_data[EL_HDR_LSB +: HDR_W] = element_body[BODY_W-1 -: HDR_W];
    head_data[EL_WERR:0] = element_body[EL_WERR:0];
    head_data[EL_WERR] = element_body[EL_WERR] || element_error;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid <= 1'b0;
    end else if (!cpl_valid || cpl_ready) begin
      cpl_valid <= release_head;
    end
  end

  logic cpl_clk;

  lro_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (release_head),
    .test_enable (scan_en),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_data <= head_data;
  end

  // release register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buf_release_valid <= 1'b0;
    end else if (!buf_release_valid || buf_release_ready) begin
      buf_release_valid <= buffer_go;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_go) begin
      buf_release_vq <= buffer_body[EL_VQ_LSB +: 16];
      buf_release_id <= buffer_body[EL_ID_LSB +: 16];
    end
  end

  // Egress credits. An element or release counts against its slice from the
  // cycle it enters the slice's egress node until the cycle after it leaves
  // here, and a slice with SLICE_DEPTH of them counted has its egress stream
  // held. The leave pulses are registered first because they cross the die to
  // the nodes.
  logic [NUM_SLICES-1:0]               slice_left;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] in_flight;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] in_flight_next;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      in_flight_next[s] = in_flight[s] + CREDIT_W'(item_sent[s]) - CREDIT_W'(slice_left[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_left <= '0;
      in_flight <= '0;
      egress_hold <= '0;
    end else begin
      slice_left <= leave;
      in_flight <= in_flight_next;
      for (int s = 0; s < NUM_SLICES; s++) begin
        egress_hold[s] <= in_flight_next[s] == CREDIT_W'(SLICE_DEPTH);
      end
    end
  end

  // hold bursts back near the tag range
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_hold <= 1'b0;
      write_error_event <= 1'b0;
    end else begin
      burst_hold <= 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (burst_count[s] - response_count[s] >= OUTSTANDING_LIMIT) begin
          burst_hold <= 1'b1;
        end
      end
      write_error_event <= response_known && response_error;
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

  // ordering rules
  cpl_stable : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_data))
    else $error("used element changed while stalled");

  logic [TAG_W-1:0] head_margin;

  assign head_margin = response_count[entry_slice[head]] - entry_tag[head];

  release_after_writes : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    release_head |-> !head_margin[TAG_W-1])
    else $error("element released before its write responses");

  response_expected : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    response_known |-> response_count[response_slice] != burst_count[response_slice])
    else $error("write response without an outstanding burst");

  single_match : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    $onehot0(match & ~entry_release))
    else $error("one response completed two elements");

  release_held : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    buf_release_valid && !buf_release_ready |=> buf_release_valid && $stable(buf_release_vq)
      && $stable(buf_release_id))
    else $error("buffer release changed while stalled");

  queue_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    !(elem_valid && !elem_ready))
    else $error("element offered to a full queue");

  logic [TAG_W-1:0] buffer_margin;

  assign buffer_margin = response_count[entry_slice[buffer_head]] - entry_tag[buffer_head];

  buffer_after_writes : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    buffer_go |-> !buffer_margin[TAG_W-1])
    else $error("buffer release passed on before its write responses");

  slice_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    insert |-> !entry_valid[insert_index])
    else $error("element arrived for a full slice queue");

endmodule
