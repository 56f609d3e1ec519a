// Egress root split: write bursts onto the AXI master, elements to completion
module lro_axi_wr
  import lro_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // merged egress stream
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [1:0]        in_kind,
  input  logic [DATA_W-1:0] in_data,
  input  logic [KEEP_W-1:0] in_strb,
  input  logic              in_last,
  input  logic [2:0]        in_slice,

  // burst accounting with the completion unit
  input  logic              burst_hold,
  output logic              burst_valid,
  output logic [2:0]        burst_slice,

  // used elements
  output logic              elem_valid,
  input  logic              elem_ready,
  output logic [CPL_W-1:0]  elem_data,
  output logic [2:0]        elem_slice,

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

  localparam int AW_W = 64 + 8 + 4;
  localparam int W_W = DATA_W + KEEP_W + 1;

  // dispatch by kind
  logic aw_space;
  logic w_space;
  logic arrive;
  logic aw_arrive;
  logic w_arrive;

  assign in_ready = aw_space && w_space && elem_ready && !burst_hold;
  assign arrive = in_valid && in_ready;
  assign aw_arrive = arrive && in_kind == EG_ADDR;
  assign w_arrive = arrive && in_kind == EG_DATA;

  assign burst_valid = aw_arrive;
  assign burst_slice = in_slice;
  assign elem_valid = arrive && in_kind == EG_ELEMENT;
  assign elem_data = in_data[CPL_W-1:0];
  assign elem_slice = in_slice;

  // write address channel
  logic [AW_W-1:0] aw_in;
  logic            aw_open;
  logic            aw_skid_valid;
  logic [AW_W-1:0] aw_skid;

  assign aw_in = {in_data[63:0], in_data[71:64], 1'b0, in_slice};
  assign aw_open = !m_axi_awvalid || m_axi_awready;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_space <= 1'b0;
    end else begin
      if (aw_open) begin
        m_axi_awvalid <= aw_skid_valid || aw_arrive;
      end
      aw_skid_valid <= aw_skid_valid ? !aw_open : aw_arrive && !aw_open;
      aw_space <= aw_skid_valid ? aw_open : !(aw_arrive && !aw_open);
    end
  end

  // the slot copies every address dispatched; its valid bit says whether it holds one
  logic aw_clk;

  lro_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_open && (aw_skid_valid || aw_arrive)),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    {m_axi_awaddr, m_axi_awlen, m_axi_awid} <= aw_skid_valid ? aw_skid : aw_in;
  end

  always_ff @(posedge clk) begin
    if (aw_arrive) begin
      aw_skid <= aw_in;
    end
  end

  // write data channel
  logic [W_W-1:0] w_in;
  logic           w_open;
  logic           w_skid_valid;
  logic           w_skid_load;
  logic           w_skid_clk;
  logic           w_clk;
  logic [W_W-1:0] w_skid;

  assign w_in = {in_data, in_strb, in_last};
  assign w_open = !m_axi_wvalid || m_axi_wready;
  assign w_skid_load = w_arrive && !w_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
      w_space <= 1'b0;
    end else begin
      if (w_open) begin
        m_axi_wvalid <= w_skid_valid || w_arrive;
      end
      w_skid_valid <= w_skid_valid ? !w_open : w_skid_load;
      w_space <= w_skid_valid ? w_open : !w_skid_load;
    end
  end

  lro_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_open && (w_skid_valid || w_arrive)),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    {m_axi_wdata, m_axi_wstrb} <= w_skid_valid ? w_skid[W_W-1:1] : w_in[W_W-1:1];
  end

  // the last flag is known out of reset, as the valids are
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_wlast <= 1'b0;
    end else if (w_open && (w_skid_valid || w_arrive)) begin
      m_axi_wlast <= w_skid_valid ? w_skid[0] : w_in[0];
    end
  end

  // the slot loads only while the slave holds off
  lro_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid <= w_in;
  end

  // Checks start once the unit has seen its reset, because gate-level
  // runs power the registers up at random.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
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

  dispatch_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    !(aw_arrive && aw_skid_valid) && !(w_arrive && w_skid_valid))
    else $error("item dispatched into a full channel");

endmodule
