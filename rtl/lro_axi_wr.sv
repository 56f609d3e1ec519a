// Egress root at the corner: the west and east chains onto the AXI write master, and
// used elements to the completion unit. Each chain lands in a two-entry buffer whose ready
// is a register, so both chains can hand over an item in the same cycle. A burst's first
// beat carries its address, which goes out as soon as the beat reaches the head of its
// buffer. Its chain then joins a small order queue from which the W beats are served, so
// one chain's address leaves while the other chain's beats stream, and with the queue
// empty the first beat leaves with its address. A chain holds at most one queued burst,
// because its next first beat follows its own last beat. Weighted credits decide which
// chain's address goes first. Buffer releases go to the completion unit the same way as
// used elements.
module lro_axi_wr
  import lro_pkg::*;
#(
  parameter int WEST_WEIGHT = 1,
  parameter int EAST_WEIGHT = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // west chain
  input  logic              west_valid,
  output logic              west_ready,
  input  logic [1:0]        west_kind,
  input  logic [DATA_W-1:0] west_data,
  input  logic [KEEP_W-1:0] west_strb,
  input  logic              west_last,
  input  logic [EG_ADDRESS_W-1:0] west_address,
  input  logic [EG_LENGTH_W-1:0] west_length,
  input  logic [2:0]        west_slice,

  // east chain
  input  logic              east_valid,
  output logic              east_ready,
  input  logic [1:0]        east_kind,
  input  logic [DATA_W-1:0] east_data,
  input  logic [KEEP_W-1:0] east_strb,
  input  logic              east_last,
  input  logic [EG_ADDRESS_W-1:0] east_address,
  input  logic [EG_LENGTH_W-1:0] east_length,
  input  logic [2:0]        east_slice,

  // burst accounting with the completion unit
  input  logic              burst_hold,
  output logic              burst_valid,
  output logic [2:0]        burst_slice,

  // used elements
  output logic              elem_valid,
  input  logic              elem_ready,
  output logic [CPL_W-1:0]  elem_data,
  output logic [2:0]        elem_slice,
  output logic              elem_release,

  // write address and data channels
  output logic [63:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic [3:0]        m_axi_awid,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [KEEP_W-1:0] m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready
);

  // reset, registered beside the unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam int CREDIT_W = 4;

  localparam logic [1:0] EG_RELEASE = 2'd3;

  localparam logic [CREDIT_W-1:0] WEST_CREDITS = CREDIT_W'(WEST_WEIGHT);
  localparam logic [CREDIT_W-1:0] EAST_CREDITS = CREDIT_W'(EAST_WEIGHT);

  // item fields, kind on top
  localparam int ITEM_W = 2 + DATA_W + KEEP_W + 1 + EG_ADDRESS_W + EG_LENGTH_W + 3;
  localparam int LENGTH_LSB = 3;
  localparam int ADDRESS_LSB = LENGTH_LSB + EG_LENGTH_W;
  localparam int LAST_BIT = ADDRESS_LSB + EG_ADDRESS_W;
  localparam int STRB_LSB = LAST_BIT + 1;
  localparam int DATA_LSB = STRB_LSB + KEEP_W;
  localparam int KIND_LSB = DATA_LSB + DATA_W;

  logic [1:0]             chain_valid;
  logic [1:0]             chain_ready;
  logic [1:0][ITEM_W-1:0] chain_item;

  assign chain_valid = {east_valid, west_valid};
  assign chain_item[WEST] = {west_kind, west_data, west_strb, west_last, west_address, west_length, west_slice};
  assign chain_item[EAST] = {east_kind, east_data, east_strb, east_last, east_address, east_length, east_slice};
  assign west_ready = chain_ready[WEST];
  assign east_ready = chain_ready[EAST];

  // landing buffers: the head is served, the spare refills it
  logic [1:0]             take;
  logic [1:0]             head_valid;
  logic [1:0][ITEM_W-1:0] head;

  for (genvar s = 0; s < 2; s++) begin : g_landing
    logic              arrive;
    logic              head_load;
    logic              spare_load;
    logic              valid_next;
    logic              spare_next;
    logic              valid;
    logic              spare_valid;
    logic              ready;
    logic              head_clk;
    logic              spare_clk;
    logic [ITEM_W-1:0] head_item;
    logic [ITEM_W-1:0] spare_item;

    assign arrive = chain_valid[s] && ready;
    assign head_load = take[s] ? spare_valid || arrive : !valid && arrive;
    assign spare_load = arrive && (take[s] ? spare_valid : valid);
    assign valid_next = take[s] ? spare_valid || arrive : valid || arrive;
    assign spare_next = take[s] ? spare_valid && arrive : spare_valid || (valid && arrive);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
        spare_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        valid <= valid_next;
        spare_valid <= spare_next;
        ready <= !spare_next;
      end
    end

    lro_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_item <= spare_valid ? spare_item : chain_item[s];
    end

    lro_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_item <= chain_item[s];
    end

    assign chain_ready[s] = ready;
    assign head_valid[s] = valid;
    assign head[s] = head_item;
  end

  // Queued bursts in address order. Each chain holds at most one, so two
  // entries suffice and the second one always belongs to the other chain.
  logic [1:0] order_count;
  logic       order_side;
  logic [1:0] queued;

  assign queued[WEST] = order_count == 2'd2 || (order_count == 2'd1 && order_side == 1'(WEST));
  assign queued[EAST] = order_count == 2'd2 || (order_count == 2'd1 && order_side == 1'(EAST));

  // what each head offers, a first beat being an address until its burst is queued
  logic [1:0]      head_address;
  logic [1:0]      head_beat;
  logic [1:0]      head_element;
  logic [1:0]      head_release;
  logic [1:0]      head_last;
  logic [1:0][2:0] head_slice;

  for (genvar s = 0; s < 2; s++) begin : g_offer
    logic [1:0] kind;

    assign kind = head[s][KIND_LSB +: 2];
    assign head_address[s] = head_valid[s] && kind == EG_FIRST && !queued[s];
    assign head_beat[s] = head_valid[s] && (kind == EG_DATA || (kind == EG_FIRST && queued[s]));
    assign head_element[s] = head_valid[s] && (kind == EG_ELEMENT || kind == EG_RELEASE);
    assign head_release[s] = kind == EG_RELEASE;
    assign head_last[s] = head[s][LAST_BIT];
    assign head_slice[s] = head[s][2:0];
  end

  // Write addresses. A chain with no credit left waits while the other chain has
  // a burst or an address in hand, and when both may go they take turns.
  logic [1:0][CREDIT_W-1:0] credit;
  logic [1:0][CREDIT_W-1:0] credit_spent;
  logic [1:0]               busy;
  logic [1:0]               aw_allowed;
  logic                     aw_side;
  logic                     aw_last_side;
  logic                     aw_open;
  logic                     aw_take;

  assign busy = head_address | head_beat;
  assign aw_allowed[WEST] = head_address[WEST] && (credit[WEST] != '0 || !busy[EAST]);
  assign aw_allowed[EAST] = head_address[EAST] && (credit[EAST] != '0 || !busy[WEST]);
  assign aw_side = aw_allowed[EAST] && (!aw_allowed[WEST] || aw_last_side == 1'(WEST));
  assign aw_open = !m_axi_awvalid || m_axi_awready;
  assign aw_take = aw_allowed != 2'b00 && aw_open && !burst_hold;

  // W beats of the oldest queued burst, or with no burst queued the first beat
  // of the burst whose address is taken in this cycle
  logic w_open;
  logic w_side;
  logic w_take;
  logic w_done;

  assign w_open = !m_axi_wvalid || m_axi_wready;
  assign w_side = order_count != 2'd0 ? order_side : aw_side;
  assign w_take = w_open && (order_count != 2'd0 ? head_beat[order_side] : aw_take);
  assign w_done = w_take && head_last[w_side];

  always_comb begin
    credit_spent = credit;
    if (aw_take && credit[aw_side] != '0) begin
      credit_spent[aw_side] = credit[aw_side] - 1'b1;
    end
  end

  // used elements, taking turns when both chains offer one
  logic elem_side;
  logic elem_last_side;
  logic elem_take;

  assign elem_side = head_element[EAST] && (!head_element[WEST] || elem_last_side == 1'(WEST));
  assign elem_take = head_element != 2'b00 && elem_ready;

  for (genvar s = 0; s < 2; s++) begin : g_take
    assign take[s] = (w_take && w_side == 1'(s)) || (elem_take && elem_side == 1'(s));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_count <= 2'd0;
      order_side <= 1'(WEST);
      credit <= {EAST_CREDITS, WEST_CREDITS};
      aw_last_side <= 1'(EAST);
      elem_last_side <= 1'(EAST);
    end else begin
      order_count <= order_count + 2'(aw_take) - 2'(w_done);
      if (aw_take && (order_count == 2'd0 || w_done)) begin
        order_side <= aw_side;
      end else if (w_done) begin
        order_side <= !order_side;
      end
      if (credit_spent == '0) begin
        credit <= {EAST_CREDITS, WEST_CREDITS};
      end else begin
        credit <= credit_spent;
      end
      if (aw_take) begin
        aw_last_side <= aw_side;
      end
      if (elem_take) begin
        elem_last_side <= elem_side;
      end
    end
  end

  // to the completion unit
  assign burst_valid = aw_take;
  assign burst_slice = head_slice[aw_side];
  assign elem_valid = elem_take;
  assign elem_data = head[elem_side][DATA_LSB +: CPL_W];
  assign elem_slice = head_slice[elem_side];
  assign elem_release = head_release[elem_side];

  // write address channel
  logic aw_clk;

  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_open) begin
      m_axi_awvalid <= aw_take;
    end
  end

  lro_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    m_axi_awaddr <= {head[aw_side][ADDRESS_LSB +: EG_ADDRESS_W], 5'd0};
    m_axi_awlen <= {4'd0, head[aw_side][LENGTH_LSB +: EG_LENGTH_W]};
    m_axi_awid <= {1'b0, head_slice[aw_side]};
  end

  // write data channel
  logic w_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
    end else if (w_open) begin
      m_axi_wvalid <= w_take;
      if (w_take) begin
        m_axi_wlast <= head_last[w_side];
      end
    end
  end

  lro_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    m_axi_wdata <= head[w_side][DATA_LSB +: DATA_W];
    m_axi_wstrb <= head[w_side][STRB_LSB +: KEEP_W];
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

  // AXI handshake rules
  aw_stable : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr)
      && $stable(m_axi_awlen) && $stable(m_axi_awid))
    else $error("write address changed while stalled");

  w_stable : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata)
      && $stable(m_axi_wstrb) && $stable(m_axi_wlast))
    else $error("write data changed while stalled");

  // burst order
  one_burst_per_chain : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    aw_take |-> order_count == 2'd0 || (order_count == 2'd1 && order_side != aw_side))
    else $error("second burst of one chain queued");

  beats_of_queued_burst : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    order_count != 2'd0 && head_valid[order_side] |-> head_beat[order_side])
    else $error("queued chain shows an item other than a W beat");

endmodule
