// Receive coalescing tile: ports only, body to follow
module lro_tile
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_TILE-1:0]  scan_in,
  output logic [SCAN_TILE-1:0]  scan_out,

  // segment ingress
  input  logic [DATA_W-1:0]     s_axis_tdata,
  input  logic [KEEP_W-1:0]     s_axis_tkeep,
  input  logic [USER_W-1:0]     s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  // guest writes
  output logic [63:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic [3:0]            m_axi_awid,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [DATA_W-1:0]     m_axi_wdata,
  output logic [KEEP_W-1:0]     m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [3:0]            m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,

  // used elements
  output logic [CPL_W-1:0]      cpl_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,

  // buffer requests and responses
  output logic                  buf_req_op,
  output logic [15:0]           buf_req_virtqueue,
  output logic [15:0]           buf_req_id,
  output logic [TILE_TAG_W-1:0] buf_req_tag,
  output logic                  buf_req_valid,
  input  logic                  buf_req_ready,
  input  logic [63:0]           buf_rsp_address,
  input  logic [15:0]           buf_rsp_length,
  input  logic [15:0]           buf_rsp_id,
  input  logic                  buf_rsp_status,
  input  logic [TILE_TAG_W-1:0] buf_rsp_tag,
  input  logic                  buf_rsp_valid,
  output logic                  buf_rsp_ready,

  // register access
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp
);

endmodule
