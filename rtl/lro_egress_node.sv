// Egress merge point of two streams, one burst or element at a time.
// The node raises the ready of one input at a time from a register, choosing it a cycle
// ahead, so at most one item arrives per cycle. An item that finds the output register
// stalled waits in a single skid slot, and no input is granted while the slot is taken.
// A burst's first beat keeps the grant until the last beat of the burst. Between
// units, a weighted round robin serves LOCAL_WEIGHT local units for UP_WEIGHT upstream units.
module lro_egress_node
  import lro_pkg::*;
#(
  parameter int LOCAL_WEIGHT = 1,
  parameter int UP_WEIGHT = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // local stream
  input  logic              local_valid,
  output logic              local_ready,
  input  logic [1:0]        local_kind,
  input  logic [DATA_W-1:0] local_data,
  input  logic [KEEP_W-1:0] local_strb,
  input  logic              local_last,
  input  logic [EG_ADDRESS_W-1:0] local_address,
  input  logic [EG_LENGTH_W-1:0] local_length,
  input  logic [2:0]        local_slice,

  // upstream node
  input  logic              up_valid,
  output logic              up_ready,
  input  logic [1:0]        up_kind,
  input  logic [DATA_W-1:0] up_data,
  input  logic [KEEP_W-1:0] up_strb,
  input  logic              up_last,
  input  logic [EG_ADDRESS_W-1:0] up_address,
  input  logic [EG_LENGTH_W-1:0] up_length,
  input  logic [2:0]        up_slice,

  // towards the root
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_kind,
  output logic [DATA_W-1:0] out_data,
  output logic [KEEP_W-1:0] out_strb,
  output logic              out_last,
  output logic [EG_ADDRESS_W-1:0] out_address,
  output logic [EG_LENGTH_W-1:0] out_length,
  output logic [2:0]        out_slice
);

  // reset, registered beside the unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ITEM_W = 2 + DATA_W + KEEP_W + 1 + EG_ADDRESS_W + EG_LENGTH_W + 3;
  localparam int CREDIT_W = 4;

  localparam logic [CREDIT_W-1:0] LOCAL_CREDITS = CREDIT_W'(LOCAL_WEIGHT);
  localparam logic [CREDIT_W-1:0] UP_CREDITS = CREDIT_W'(UP_WEIGHT);

  // the granted input's item
  logic              grant_up;
  logic              arrive;
  logic [ITEM_W-1:0] arrive_item;
  logic              arrive_end;

  assign arrive = (local_ready && local_valid) || (up_ready && up_valid);
  assign arrive_item = grant_up ? {up_kind, up_data, up_strb, up_last, up_address, up_length, up_slice}
                                : {local_kind, local_data, local_strb, local_last, local_address, local_length,
                                   local_slice};
  assign arrive_end = grant_up ? up_kind[1] || up_last : local_kind[1] || local_last;

  // output register and skid slot
  logic              out_load;
  logic              skid_valid;
  logic [ITEM_W-1:0] skid_item;
  logic              out_enable;
  logic              skid_enable;
  logic              skid_next;
  logic              out_clk;
  logic              skid_clk;

  assign out_load = !out_valid || out_ready;
  assign out_enable = out_load && (skid_valid || arrive);
  assign skid_enable = arrive && (skid_valid || !out_load);
  assign skid_next = skid_valid ? !out_load || arrive : arrive && !out_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || arrive;
      end
      skid_valid <= skid_next;
    end
  end

  lro_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_kind, out_data, out_strb, out_last, out_address, out_length, out_slice} <= skid_valid ? skid_item : arrive_item;
  end

  lro_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_item <= arrive_item;
  end

  // unit lock and weighted round robin, charged as a unit starts
  logic                locked;
  logic                locked_next;
  logic                start;
  logic [CREDIT_W-1:0] local_credit;
  logic [CREDIT_W-1:0] up_credit;
  logic [CREDIT_W-1:0] local_after;
  logic [CREDIT_W-1:0] up_after;
  logic                next_up;

  assign locked_next = arrive ? !arrive_end : locked;
  assign start = arrive && !locked;

  always_comb begin
    local_after = local_credit;
    up_after = up_credit;
    if (local_credit == '0 && up_credit == '0) begin
      local_after = LOCAL_CREDITS;
      up_after = UP_CREDITS;
    end
    if (start && !grant_up && local_after != '0) begin
      local_after = local_after - 1'b1;
    end
    if (start && grant_up && up_after != '0) begin
      up_after = up_after - 1'b1;
    end
  end

  // Between units the grant goes to the side whose turn it is, or to the other side when
  // the turn side offers nothing. A side that has just finished a unit shows its next item
  // only a cycle later, so it is not asked to show one before it keeps the grant. When
  // neither side offers an item the grant stays put, because moving it would cost the
  // stream that returns first a cycle.
  logic turn_up;
  logic turn_idle;
  logic other_idle;

  assign turn_up = local_after == '0 && up_after != '0;
  assign turn_idle = turn_up ? !up_valid : !local_valid;
  assign other_idle = turn_up ? !local_valid : !up_valid;

  always_comb begin
    if (locked_next) begin
      next_up = grant_up;
    end else if (turn_idle && other_idle) begin
      next_up = grant_up;
    end else begin
      next_up = turn_up ^ turn_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_up <= 1'b0;
      local_ready <= 1'b0;
      up_ready <= 1'b0;
      locked <= 1'b0;
      local_credit <= LOCAL_CREDITS;
      up_credit <= UP_CREDITS;
    end else begin
      grant_up <= next_up;
      local_ready <= !skid_next && !next_up;
      up_ready <= !skid_next && next_up;
      locked <= locked_next;
      local_credit <= local_after;
      up_credit <= up_after;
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

  // protocol checks
  one_grant : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    !(local_ready && up_ready))
    else $error("egress node granted both inputs");

  skid_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    !(arrive && skid_valid && !out_load))
    else $error("egress node took an item with nowhere to put it");

  out_stable : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_kind)
      && $stable(out_slice))
    else $error("egress node output changed while stalled");

endmodule
