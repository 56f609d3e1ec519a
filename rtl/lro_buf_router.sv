// Buffer request merge and response return. Releases come from the completion unit, once
// every earlier write of their slice has its response, and take a turn like one more slice.
module lro_buf_router
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // slices' requests
  input  logic [NUM_SLICES-1:0]                breq_valid,
  output logic [NUM_SLICES-1:0]                breq_ready,
  input  logic [NUM_SLICES-1:0]                breq_op,
  input  logic [NUM_SLICES-1:0][15:0]          breq_vq,
  input  logic [NUM_SLICES-1:0][15:0]          breq_id,
  input  logic [NUM_SLICES-1:0][BUF_TAG_W-1:0] breq_tag,

  // releases from the completion unit
  input  logic                                 rel_valid,
  output logic                                 rel_ready,
  input  logic [15:0]                          rel_vq,
  input  logic [15:0]                          rel_id,

  // responses to the slices, shared but for the valid
  output logic [NUM_SLICES-1:0]                brsp_valid,
  output logic [63:0]                          brsp_address,
  output logic [15:0]                          brsp_length,
  output logic [15:0]                          brsp_id,
  output logic                                 brsp_status,
  output logic [BUF_TAG_W-1:0]                 brsp_tag,

  // tile pins
  output logic                                 buf_req_op,
  output logic [15:0]                          buf_req_virtqueue,
  output logic [15:0]                          buf_req_id,
  output logic [TILE_TAG_W-1:0]                buf_req_tag,
  output logic                                 buf_req_valid,
  input  logic                                 buf_req_ready,
  input  logic [63:0]                          buf_rsp_address,
  input  logic [15:0]                          buf_rsp_length,
  input  logic [15:0]                          buf_rsp_id,
  input  logic                                 buf_rsp_status,
  input  logic [TILE_TAG_W-1:0]                buf_rsp_tag,
  input  logic                                 buf_rsp_valid,
  output logic                                 buf_rsp_ready
);

  // reset, registered beside the unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int INDEX_W = 3;
  localparam int SOURCES = NUM_SLICES + 1;

  // the slices, then the releases
  logic [SOURCES-1:0]                in_valid;
  logic [SOURCES-1:0]                in_ready;
  logic [SOURCES-1:0]                in_op;
  logic [SOURCES-1:0][15:0]          in_vq;
  logic [SOURCES-1:0][15:0]          in_id;
  logic [SOURCES-1:0][BUF_TAG_W-1:0] in_tag;

  assign in_valid = {rel_valid, breq_valid};
  assign in_op = {1'b1, breq_op};
  assign in_vq = {rel_vq, breq_vq};
  assign in_id = {rel_id, breq_id};
  assign in_tag = {BUF_TAG_W'(0), breq_tag};
  assign breq_ready = in_ready[NUM_SLICES-1:0];
  assign rel_ready = in_ready[NUM_SLICES];

  // one request slot per source
  logic [SOURCES-1:0]                slot_valid;
  logic [SOURCES-1:0]                slot_op;
  logic [SOURCES-1:0][15:0]          slot_vq;
  logic [SOURCES-1:0][15:0]          slot_id;
  logic [SOURCES-1:0][BUF_TAG_W-1:0] slot_tag;
  logic [SOURCES-1:0]                arrive;
  logic [SOURCES-1:0]                grant;

  assign arrive = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      in_ready <= '0;
    end else begin
      for (int k = 0; k < SOURCES; k++) begin
        slot_valid[k] <= slot_valid[k] ? !grant[k] : arrive[k];
        in_ready[k] <= slot_valid[k] ? grant[k] : !arrive[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      if (arrive[k]) begin
        slot_op[k] <= in_op[k];
        slot_vq[k] <= in_vq[k];
        slot_id[k] <= in_id[k];
        slot_tag[k] <= in_tag[k];
      end
    end
  end

  // Round robin, the sources above the last one served first. The choice is registered
  // and served in the next cycle, so a request leaves at most every other cycle, which is
  // far more than buffers are asked for.
  logic [SOURCES-1:0]    above_last;
  logic [SOURCES-1:0]    high;
  logic [SOURCES-1:0]    choice;
  logic                  choice_valid;
  logic [SOURCES-1:0]    pick;
  logic                  pick_valid;
  logic                  take;
  logic                  pick_op;
  logic [15:0]           pick_vq;
  logic [15:0]           pick_id;
  logic [TILE_TAG_W-1:0] pick_tag;

  assign high = slot_valid & above_last;
  assign choice_valid = slot_valid != '0;

  logic [SOURCES-1:0]    from;
  logic                  found;

  always_comb begin
    from = high != '0 ? high : slot_valid;
    choice = '0;
    found = 1'b0;
    for (int k = 0; k < SOURCES; k++) begin
      if (from[k] && !found) begin
        choice[k] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else if (take || !pick_valid) begin
      pick_valid <= !take && choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      pick <= choice;
    end
  end

  // a release carries no tag
  always_comb begin
    pick_op = 1'b0;
    pick_vq = '0;
    pick_id = '0;
    pick_tag = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (pick[k]) begin
        pick_op = pick_op | slot_op[k];
        pick_vq = pick_vq | slot_vq[k];
        pick_id = pick_id | slot_id[k];
        pick_tag = pick_tag | (slot_op[k] ? '0 : {INDEX_W'(k), 1'b0, slot_tag[k]});
      end
    end
  end

  // output register with a skid slot, so the pin's ready reaches no slot logic
  localparam int REQ_W = 1 + 16 + 16 + TILE_TAG_W;

  logic             out_space;
  logic             out_open;
  logic             skid_valid;
  logic [REQ_W-1:0] skid_request;
  logic [REQ_W-1:0] picked;

  assign take = pick_valid && out_space;
  assign grant = take ? pick : '0;
  assign out_open = !buf_req_valid || buf_req_ready;
  assign picked = {pick_op, pick_vq, pick_id, pick_tag};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buf_req_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_space <= 1'b0;
      above_last <= '0;
    end else begin
      if (out_open) begin
        buf_req_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid ? !out_open : take && !out_open;
      out_space <= skid_valid ? out_open : !(take && !out_open);
      if (take) begin
        for (int k = 0; k < SOURCES; k++) begin
          above_last[k] <= (pick & (((SOURCES)'(1) << k) - 1'b1)) != '0;
        end
      end
    end
  end

  // The skid slot copies every request taken, and its valid bit says whether it holds one,
  // so only the output register's clock gate waits for the pin.
  logic out_clk;

  lro_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_open && (skid_valid || take)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {buf_req_op, buf_req_virtqueue, buf_req_id, buf_req_tag} <= skid_valid ? skid_request : picked;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_request <= picked;
    end
  end

  // responses at the pins
  logic                  rsp_valid;
  logic [63:0]           rsp_address;
  logic [15:0]           rsp_length;
  logic [15:0]           rsp_id;
  logic                  rsp_status;
  logic [TILE_TAG_W-1:0] rsp_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buf_rsp_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      buf_rsp_ready <= 1'b1;
      rsp_valid <= buf_rsp_valid && buf_rsp_ready;
    end
  end

  logic rsp_clk;
  logic return_clk;

  lro_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (buf_rsp_valid && buf_rsp_ready),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_address <= buf_rsp_address;
    rsp_length <= buf_rsp_length;
    rsp_id <= buf_rsp_id;
    rsp_status <= buf_rsp_status;
    rsp_tag <= buf_rsp_tag;
  end

  // Requests the partner has taken and not yet answered, one bit per tag. A slice marks
  // its request sent several registers before the pin, so a response is passed on only
  // when its tag is set here. The handshake is registered first, which makes a request
  // outstanding from the cycle after it and drops a response taken in the same cycle.
  logic                                  req_taken;
  logic [TILE_TAG_W-1:0]                 req_taken_tag;
  logic [NUM_SLICES-1:0][BUF_ENTRIES-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_taken <= 1'b0;
    end else begin
      req_taken <= buf_req_valid && buf_req_ready && !buf_req_op;
    end
  end

  always_ff @(posedge clk) begin
    req_taken_tag <= buf_req_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        for (int e = 0; e < BUF_ENTRIES; e++) begin
          if (rsp_valid && !rsp_tag[4] && rsp_tag[7:5] == INDEX_W'(k) && rsp_tag[3:0] == BUF_TAG_W'(e)) begin
            outstanding[k][e] <= 1'b0;
          end
          if (req_taken && req_taken_tag[7:5] == INDEX_W'(k) && req_taken_tag[3:0] == BUF_TAG_W'(e)) begin
            outstanding[k][e] <= 1'b1;
          end
        end
      end
    end
  end

  // back to the slice named in the tag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      brsp_valid <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        brsp_valid[k] <= rsp_valid && !rsp_tag[4] && rsp_tag[7:5] == INDEX_W'(k) && outstanding[k][rsp_tag[3:0]];
      end
    end
  end

  lro_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    brsp_address <= rsp_address;
    brsp_length <= rsp_length;
    brsp_id <= rsp_id;
    brsp_status <= rsp_status;
    brsp_tag <= rsp_tag[BUF_TAG_W-1:0];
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

  // handshake rules
  req_stable : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    buf_req_valid && !buf_req_ready |=> buf_req_valid && $stable(buf_req_op)
      && $stable(buf_req_virtqueue) && $stable(buf_req_id) && $stable(buf_req_tag))
    else $error("buffer request changed while stalled");

endmodule
