// Used-element completion. Bursts are counted per slice as they pass to the write address
// channel, and B responses are counted per AWID. An element is queued with its slice's burst
// count as a tag and marked done when the B count reaches that tag, so it never leaves before
// any earlier write of its slice. Buffer releases are queued and held the same way, then go to
// the buffer request port. The queue leaves in arrival order, and errors seen since the slice's
// previous element are folded into the element's write-error bit.
module lro_cpl
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // elements from the egress root
  input  logic             elem_valid,
  output logic             elem_ready,
  input  logic [CPL_W-1:0] elem_data,
  input  logic [2:0]       elem_slice,
  input  logic             elem_release,

  // bursts passed to the write address channel
  input  logic             burst_valid,
  input  logic [2:0]       burst_slice,
  output logic             burst_hold,

  // write responses
  input  logic [3:0]       m_axi_bid,
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,

  // used elements
  output logic [CPL_W-1:0] cpl_data,
  output logic             cpl_valid,
  input  logic             cpl_ready,

  // buffer releases
  output logic             buf_release_valid,
  input  logic             buf_release_ready,
  output logic [15:0]      buf_release_vq,
  output logic [15:0]      buf_release_id,

  output logic             write_error_event
);

  // reset, registered beside the unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int DEPTH = 8;
  localparam int INDEX_W = $clog2(DEPTH);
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
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0]              entry_done;
  logic [DEPTH-1:0]              entry_error;
  logic [DEPTH-1:0]              entry_release;
  logic [DEPTH-1:0][2:0]         entry_slice;
  logic [DEPTH-1:0][TAG_W-1:0]   entry_tag;
  logic [DEPTH-1:0][BODY_W-1:0]  entry_body;
  logic [INDEX_W-1:0]            head;
  logic [INDEX_W-1:0]            tail;
  logic [INDEX_W:0]              count;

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
  logic             insert;
  logic [TAG_W-1:0] insert_tag;
  logic [TAG_W-1:0] insert_seen;
  logic             insert_done;
  logic             insert_error;
  logic             response_same;

  assign insert = elem_valid && elem_ready;
  assign insert_tag = burst_count[elem_slice];
  assign response_same = response_known && response_slice == elem_slice;
  assign insert_seen = response_same ? response_next : response_count[elem_slice];
  assign insert_done = (!writes_since[elem_slice] && !elem_release) || insert_seen == insert_tag;
  assign insert_error = writes_since[elem_slice] && insert_done && !elem_release
    && (error_since[elem_slice] || (response_same && response_error));

  // leave from the head; the pin's ready comes last
  logic             release_head;
  logic             head_open;
  logic [INDEX_W:0] count_in;

  assign count_in = count + (INDEX_W + 1)'(insert);

  assign head_open = entry_release[head] ? !buf_release_valid || buf_release_ready
                                         : !cpl_valid || cpl_ready;
  assign release_head = entry_valid[head] && entry_done[head] && head_open;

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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_done <= '0;
      entry_error <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      elem_ready <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (match[e]) begin
          entry_done[e] <= 1'b1;
          entry_error[e] <= error_since[response_slice] || response_error;
        end
      end
      if (release_head) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (insert) begin
        entry_valid[tail] <= 1'b1;
        entry_done[tail] <= insert_done;
        entry_error[tail] <= insert_error;
        tail <= tail + 1'b1;
      end
      count <= release_head ? count_in - 1'b1 : count_in;
      elem_ready <= release_head ? count_in <= (INDEX_W + 1)'(DEPTH)
                                 : count_in < (INDEX_W + 1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      entry_slice[tail] <= elem_slice;
      entry_tag[tail] <= insert_tag;
      entry_release[tail] <= elem_release;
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
      .enable      (insert && tail == INDEX_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      body <= {elem_data[EL_HDR_LSB +: HDR_W], elem_data[EL_WERR:0]};
    end

    assign entry_body[e] = body;
  end

  // output register
  logic [CPL_W-1:0] head_data;

  always_comb begin
    head_data = '0;
    head_data[EL_HDR_LSB +: HDR_W] = entry_body[head][BODY_W-1 -: HDR_W];
    head_data[EL_WERR:0] = entry_body[head][EL_WERR:0];
    head_data[EL_WERR] = entry_body[head][EL_WERR] || entry_error[head];
  end

  logic head_element;
  logic head_release;

  assign head_element = release_head && !entry_release[head];
  assign head_release = release_head && entry_release[head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid <= 1'b0;
    end else if (!cpl_valid || cpl_ready) begin
      cpl_valid <= head_element;
    end
  end

  logic cpl_clk;

  lro_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (head_element),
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
      buf_release_valid <= head_release;
    end
  end

  always_ff @(posedge clk) begin
    if (head_release) begin
      buf_release_vq <= entry_body[head][EL_VQ_LSB +: 16];
      buf_release_id <= entry_body[head][EL_ID_LSB +: 16];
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

endmodule
