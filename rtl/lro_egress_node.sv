// Egress merge point of two streams, one burst or element at a time.
// Each input has a registered ready and one skid slot, so an item sent while the ready was
// high is either taken straight into the output register or parked in the slot. A write
// address item locks the grant until the last data item of its burst has passed. Between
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
  input  logic [2:0]        local_slice,

  // upstream node
  input  logic              up_valid,
  output logic              up_ready,
  input  logic [1:0]        up_kind,
  input  logic [DATA_W-1:0] up_data,
  input  logic [KEEP_W-1:0] up_strb,
  input  logic              up_last,
  input  logic [2:0]        up_slice,

  // towards the root
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_kind,
  output logic [DATA_W-1:0] out_data,
  output logic [KEEP_W-1:0] out_strb,
  output logic              out_last,
  output logic [2:0]        out_slice
);

  localparam int ITEM_W = 2 + DATA_W + KEEP_W + 1 + 3;
  localparam int CREDIT_W = 4;
  localparam int LOCAL = 0;
  localparam int UP = 1;

  localparam logic [CREDIT_W-1:0] LOCAL_CREDITS = CREDIT_W'(LOCAL_WEIGHT);
  localparam logic [CREDIT_W-1:0] UP_CREDITS = CREDIT_W'(UP_WEIGHT);

  // inputs as items
  logic [1:0]             in_valid;
  logic [1:0]             in_ready;
  logic [1:0][ITEM_W-1:0] in_item;

  assign in_valid[LOCAL] = local_valid;
  assign in_valid[UP] = up_valid;
  assign in_item[LOCAL] = {local_kind, local_data, local_strb, local_last, local_slice};
  assign in_item[UP] = {up_kind, up_data, up_strb, up_last, up_slice};
  assign local_ready = in_ready[LOCAL];
  assign up_ready = in_ready[UP];

  // heads and grants
  logic [1:0]             head_valid;
  logic [1:0][ITEM_W-1:0] head_item;
  logic [1:0]             take;
  logic                   out_load;

  assign out_load = !out_valid || out_ready;

  // input slots
  for (genvar i = 0; i < 2; i++) begin : g_input
    logic              arrive;
    logic              skid_valid;
    logic              skid_load;
    logic              skid_clk;
    logic [ITEM_W-1:0] skid_item;

    assign arrive = in_valid[i] && in_ready[i];
    assign head_valid[i] = skid_valid || arrive;
    assign head_item[i] = skid_valid ? skid_item : in_item[i];
    assign skid_load = arrive && !take[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
        in_ready[i] <= 1'b0;
      end else begin
        skid_valid <= skid_valid ? !take[i] : skid_load;
        in_ready[i] <= skid_valid ? take[i] : !skid_load;
      end
    end

    // the slot loads only when the output is blocked
    lro_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_item <= in_item[i];
    end
  end

  // unit boundaries
  function automatic logic unit_end(input logic [1:0] kind, input logic last);
    return (kind != EG_ADDR) && (kind != EG_DATA || last);
  endfunction

  // weighted round robin between units
  logic                locked;
  logic                lock_up;
  logic [CREDIT_W-1:0] local_credit;
  logic [CREDIT_W-1:0] up_credit;
  logic                reload;
  logic [CREDIT_W-1:0] local_have;
  logic [CREDIT_W-1:0] up_have;
  logic                pick_up;
  logic                start;

  assign reload = (local_credit == '0) && (up_credit == '0);
  assign local_have = reload ? LOCAL_CREDITS : local_credit;
  assign up_have = reload ? UP_CREDITS : up_credit;

  always_comb begin
    if (locked) begin
      pick_up = lock_up;
    end else if (head_valid[LOCAL] && head_valid[UP]) begin
      pick_up = (local_have == '0) && (up_have != '0);
    end else begin
      pick_up = head_valid[UP];
    end
  end

  logic [ITEM_W-1:0] pick_item;

  assign pick_item = head_item[pick_up];

  assign take[LOCAL] = out_load && !pick_up && head_valid[LOCAL];
  assign take[UP] = out_load && pick_up && head_valid[UP];
  assign start = !locked && (take != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_up <= 1'b0;
      local_credit <= LOCAL_CREDITS;
      up_credit <= UP_CREDITS;
    end else begin
      if (take != '0) begin
        locked <= !unit_end(pick_item[ITEM_W-1 -: 2], pick_item[3]);
        lock_up <= pick_up;
      end
      if (start) begin
        local_credit <= (!pick_up && local_have != '0) ? local_have - 1'b1 : local_have;
        up_credit <= (pick_up && up_have != '0) ? up_have - 1'b1 : up_have;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= take != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && take != '0) begin
      {out_kind, out_data, out_strb, out_last, out_slice} <= pick_item;
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(locked && take != '0) || pick_up == lock_up)
        else $error("egress node: grant moved inside a unit");
    end
  end

endmodule
