// Receive coalescing tile: ingress, broadcast station, slices, egress chains and registers.
// Segments are hashed at the west pins and broadcast to NUM_SLICES slices under credit flow
// control. The slices' egress streams merge in two chains that meet at the root beside the
// notch, where the writes leave on the AXI master and used elements wait for their writes' B
// responses. Registers live in the fabric domain and reach the core through handshakes.
module lro_tile
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 6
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

  localparam int ITEM_SLICE_W = 3;

  // chain membership, from the slices' places in the floorplan
  localparam int WEST_BOTTOM = (NUM_SLICES - 2) / 2;
  localparam int WEST_COUNT = WEST_BOTTOM + 2;
  localparam int EAST_COUNT = NUM_SLICES - WEST_COUNT;
  localparam int NO_SLICE = NUM_SLICES;

  // The west chain runs from the west end towards the corner, taking the bottom and upper
  // slices in turn by their distance from the west edge. The east chain runs from the east
  // end back towards the corner.
  function automatic int chain_slice(input int west, input int position);
    int slice;
    if (west != 0) begin
      if (position < 4) begin
        slice = (position % 2 == 0) ? position / 2 : NUM_SLICES - 2 + position / 2;
      end else begin
        slice = position - 2;
      end
    end else begin
      slice = NUM_SLICES - 3 - position;
    end
    return slice;
  endfunction

  function automatic int chain_is_west(input int slice);
    return (slice < WEST_BOTTOM || slice >= NUM_SLICES - 2) ? 1 : 0;
  endfunction

  function automatic int chain_position(input int slice);
    int position;
    position = 0;
    for (int p = 0; p < NUM_SLICES; p++) begin
      if (chain_slice(chain_is_west(slice), p) == slice) begin
        position = p;
      end
    end
    return position;
  endfunction

  function automatic int chain_pred(input int slice);
    int position;
    position = chain_position(slice);
    return (position == 0) ? NO_SLICE : chain_slice(chain_is_west(slice), position - 1);
  endfunction

  localparam int WEST_TAIL = chain_slice(1, WEST_COUNT - 1);
  localparam int EAST_TAIL = chain_slice(0, EAST_COUNT - 1);

  // resets
  logic core_reset_n;
  logic fabric_reset_n;

  lro_sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  lro_sync_reset u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .rst_out_n (fabric_reset_n)
  );

  // Port registers reset only once the synchronized reset reaches them, a few cycles
  // after the pin. Each valid and ready is gated by the raw pin, so it falls with
  // core_rst_n as AXI requires of a master in reset, and by the synchronized reset,
  // so that a short reset never lets a register show through before it is cleared.
  logic ports_out_of_reset;
  logic s_axis_tready_reg;
  logic m_axi_awvalid_reg;
  logic m_axi_wvalid_reg;
  logic m_axi_bready_reg;
  logic cpl_valid_reg;
  logic buf_req_valid_reg;
  logic buf_rsp_ready_reg;

  assign ports_out_of_reset = core_rst_n && core_reset_n;
  assign s_axis_tready = s_axis_tready_reg && ports_out_of_reset;
  assign m_axi_awvalid = m_axi_awvalid_reg && ports_out_of_reset;
  assign m_axi_wvalid = m_axi_wvalid_reg && ports_out_of_reset;
  assign m_axi_bready = m_axi_bready_reg && ports_out_of_reset;
  assign cpl_valid = cpl_valid_reg && ports_out_of_reset;
  assign buf_req_valid = buf_req_valid_reg && ports_out_of_reset;
  assign buf_rsp_ready = buf_rsp_ready_reg && ports_out_of_reset;

  // ingress to station
  logic                          beat_valid;
  logic [DATA_W-1:0]             beat_data;
  logic [KEEP_W-1:0]             beat_keep;
  logic [USER_W-1:0]             beat_user;
  logic                          beat_last;
  logic                          beat_first;
  logic [NUM_SLICES-1:0]         beat_slice;
  logic                          settings_loaded;
  logic                          frame_accepted;
  logic                          room_one;
  logic                          room_two;
  logic                          frame_event;
  logic                          oversize_event;

  lro_ingress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ingress (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready_reg),
    .settings_loaded (settings_loaded),
    .frame_accepted  (frame_accepted),
    .room_one        (room_one),
    .room_two        (room_two),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_first      (beat_first),
    .beat_slice      (beat_slice),
    .frame_event     (frame_event),
    .oversize_event  (oversize_event)
  );

  // broadcast station
  logic [NUM_SLICES-1:0]         bc_valid;
  logic [DATA_W-1:0]             bc_data;
  logic [KEEP_W-1:0]             bc_keep;
  logic [USER_W-1:0]             bc_user;
  logic                          bc_last;
  logic [NUM_SLICES-1:0]         credit_beat;
  logic [NUM_SLICES-1:0]         credit_hdr;
  logic                          cfg_enable;
  logic [16:0]                   cfg_timeout;
  logic [15:0]                   cfg_max_len;
  logic                          cfg_flush;
  logic                          set_valid;
  logic                          set_take;
  logic                          set_enable;
  logic [16:0]                   set_timeout;
  logic [15:0]                   set_max_len;
  logic                          set_flush;

  lro_bcast #(
    .NUM_SLICES (NUM_SLICES)
  ) u_bcast (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_first      (beat_first),
    .beat_slice      (beat_slice),
    .frame_accepted  (frame_accepted),
    .room_one        (room_one),
    .room_two        (room_two),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_keep         (bc_keep),
    .bc_user         (bc_user),
    .bc_last         (bc_last),
    .credit_beat     (credit_beat),
    .credit_hdr      (credit_hdr),
    .set_valid       (set_valid),
    .set_take        (set_take),
    .set_enable      (set_enable),
    .set_timeout     (set_timeout),
    .set_max_len     (set_max_len),
    .set_flush       (set_flush),
    .settings_loaded (settings_loaded),
    .cfg_enable      (cfg_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_max_len     (cfg_max_len),
    .cfg_flush       (cfg_flush)
  );

  // slices and their egress nodes
  logic [NUM_SLICES-1:0]                   slice_reset_n;
  logic [NUM_SLICES-1:0][STAT_W-1:0]       slice_event;

  logic [NUM_SLICES-1:0]                   breq_valid;
  logic [NUM_SLICES-1:0]                   breq_ready;
  logic [NUM_SLICES-1:0]                   breq_op;
  logic [NUM_SLICES-1:0][15:0]             breq_vq;
  logic [NUM_SLICES-1:0][15:0]             breq_id;
  logic [NUM_SLICES-1:0][BUF_TAG_W-1:0]    breq_tag;
  logic [NUM_SLICES-1:0]                   brsp_valid;
  logic [63:0]                             brsp_address;
  logic [15:0]                             brsp_length;
  logic [15:0]                             brsp_id;
  logic                                    brsp_status;
  logic [BUF_TAG_W-1:0]                    brsp_tag;

  // node outputs, one more entry for an empty upstream
  logic [NUM_SLICES:0]                     node_valid;
  logic [NUM_SLICES-1:0]                   node_ready;
  logic [NUM_SLICES:0][1:0]                node_kind;
  logic [NUM_SLICES:0][DATA_W-1:0]         node_data;
  logic [NUM_SLICES:0][KEEP_W-1:0]         node_strb;
  logic [NUM_SLICES:0]                     node_last;
  logic [NUM_SLICES:0][EG_ADDRESS_W-1:0]   node_address;
  logic [NUM_SLICES:0][EG_LENGTH_W-1:0]    node_length;
  logic [NUM_SLICES:0][ITEM_SLICE_W-1:0]   node_slice;

  // elements and releases entering the nodes, and the completion unit's hold on each slice
  logic [NUM_SLICES-1:0]                   item_sent;
  logic [NUM_SLICES-1:0]                   egress_hold;

  assign node_valid[NO_SLICE] = 1'b0;
  assign node_kind[NO_SLICE] = '0;
  assign node_data[NO_SLICE] = '0;
  assign node_strb[NO_SLICE] = '0;
  assign node_last[NO_SLICE] = 1'b0;
  assign node_address[NO_SLICE] = '0;
  assign node_length[NO_SLICE] = '0;
  assign node_slice[NO_SLICE] = '0;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    localparam int PRED = chain_pred(k);
    localparam int UPSTREAM = chain_position(k);

    logic             eg_valid;
    logic             eg_ready;
    logic [1:0]       eg_kind;
    logic [DATA_W-1:0] eg_data;
    logic [KEEP_W-1:0] eg_strb;
    logic             eg_last;
    logic [EG_ADDRESS_W-1:0] eg_address;
    logic [EG_LENGTH_W-1:0] eg_length;
    logic             up_ready;
    logic             local_valid;
    logic             local_ready;

    // one reset register per slice, placed beside its pins
    always_ff @(posedge core_clk) begin
      slice_reset_n[k] <= core_reset_n;
    end

    lro_slice u_slice (
      .core_clk     (core_clk),
      .core_rst_n   (slice_reset_n[k]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[2*k+1:2*k]),
      .scan_out     (scan_out[2*k+1:2*k]),
      .bc_valid     (bc_valid[k]),
      .bc_data      (bc_data),
      .bc_keep      (bc_keep),
      .bc_user      (bc_user),
      .bc_last      (bc_last),
      .credit_beat  (credit_beat[k]),
      .credit_hdr   (credit_hdr[k]),
      .cfg_enable   (cfg_enable),
      .cfg_timeout  (cfg_timeout),
      .cfg_max_len  (cfg_max_len),
      .cfg_flush    (cfg_flush),
      .eg_valid     (eg_valid),
      .eg_ready     (eg_ready),
      .eg_kind      (eg_kind),
      .eg_data      (eg_data),
      .eg_strb      (eg_strb),
      .eg_last      (eg_last),
      .eg_address   (eg_address),
      .eg_length    (eg_length),
      .breq_valid   (breq_valid[k]),
      .breq_ready   (breq_ready[k]),
      .breq_op      (breq_op[k]),
      .breq_vq      (breq_vq[k]),
      .breq_id      (breq_id[k]),
      .breq_tag     (breq_tag[k]),
      .brsp_valid   (brsp_valid[k]),
      .brsp_address (brsp_address),
      .brsp_length  (brsp_length),
      .brsp_id      (brsp_id),
      .brsp_status  (brsp_status),
      .brsp_tag     (brsp_tag),
      .stat_event   (slice_event[k])
    );

    lro_egress_node #(
      .LOCAL_WEIGHT (1),
      .UP_WEIGHT    (UPSTREAM)
    ) u_node (
      .clk         (core_clk),
      .rst_n       (slice_reset_n[k]),
      .scan_en     (scan_en),
      .local_valid (local_valid),
      .local_ready (local_ready),
      .local_kind  (eg_kind),
      .local_data  (eg_data),
      .local_strb  (eg_strb),
      .local_last  (eg_last),
      .local_address (eg_address),
      .local_length (eg_length),
      .local_slice (ITEM_SLICE_W'(k)),
      .up_valid    (node_valid[PRED]),
      .up_ready    (up_ready),
      .up_kind     (node_kind[PRED]),
      .up_data     (node_data[PRED]),
      .up_strb     (node_strb[PRED]),
      .up_last     (node_last[PRED]),
      .up_address  (node_address[PRED]),
      .up_length   (node_length[PRED]),
      .up_slice    (node_slice[PRED]),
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

    // The hold rises only in the cycle after an element or a release (kinds 2
    // and 3) is taken, never inside a burst.
    assign local_valid = eg_valid && !egress_hold[k];
    assign eg_ready = local_ready && !egress_hold[k];
    assign item_sent[k] = eg_valid && eg_ready && eg_kind[1];

    if (PRED != NO_SLICE) begin : g_upstream
      assign node_ready[PRED] = up_ready;
    end else begin : g_head
      logic unused_up_ready;
      assign unused_up_ready = up_ready;
    end
  end

  // Chains of the top's own registers are stitched after placement, so their
  // scan inputs stay unread here.
  logic unused_scan;
  assign unused_scan = ^scan_in[SCAN_TILE-1:SCAN_SLICE*NUM_SLICES];

  // scan bits of absent slices and of the top's own chains
  if (NUM_SLICES < SCAN_TILE / SCAN_SLICE) begin : g_scan_tie
    assign scan_out[SCAN_TILE-1:SCAN_SLICE*NUM_SLICES] = '0;
  end

  // egress root at the corner: write bursts onto the AXI master, elements to completion
  logic                          elem_valid;
  logic                          elem_ready;
  logic [CPL_W-1:0]              elem_data;
  logic [ITEM_SLICE_W-1:0]       elem_slice;
  logic                          elem_release;
  logic                          buf_release_valid;
  logic                          buf_release_ready;
  logic [15:0]                   buf_release_vq;
  logic [15:0]                   buf_release_id;
  logic                          burst_valid;
  logic [ITEM_SLICE_W-1:0]       burst_slice;
  logic                          burst_hold;
  logic                          write_error_event;

  lro_axi_wr #(
    .WEST_WEIGHT (WEST_COUNT),
    .EAST_WEIGHT (EAST_COUNT)
  ) u_axi_wr (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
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
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awvalid (m_axi_awvalid_reg),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid_reg),
    .m_axi_wready  (m_axi_wready)
  );

  lro_cpl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cpl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready_reg),
    .cpl_data          (cpl_data),
    .cpl_valid         (cpl_valid_reg),
    .cpl_ready         (cpl_ready),
    .buf_release_valid (buf_release_valid),
    .buf_release_ready (buf_release_ready),
    .buf_release_vq    (buf_release_vq),
    .buf_release_id    (buf_release_id),
    .write_error_event (write_error_event)
  );

  // buffer requests
  lro_buf_router #(
    .NUM_SLICES (NUM_SLICES)
  ) u_buf_router (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .breq_valid        (breq_valid),
    .breq_ready        (breq_ready),
    .breq_op           (breq_op),
    .breq_vq           (breq_vq),
    .breq_id           (breq_id),
    .breq_tag          (breq_tag),
    .rel_valid         (buf_release_valid),
    .rel_ready         (buf_release_ready),
    .rel_vq            (buf_release_vq),
    .rel_id            (buf_release_id),
    .brsp_valid        (brsp_valid),
    .brsp_address      (brsp_address),
    .brsp_length       (brsp_length),
    .brsp_id           (brsp_id),
    .brsp_status       (brsp_status),
    .brsp_tag          (brsp_tag),
    .buf_req_op        (buf_req_op),
    .buf_req_virtqueue (buf_req_virtqueue),
    .buf_req_id        (buf_req_id),
    .buf_req_tag       (buf_req_tag),
    .buf_req_valid     (buf_req_valid_reg),
    .buf_req_ready     (buf_req_ready),
    .buf_rsp_address   (buf_rsp_address),
    .buf_rsp_length    (buf_rsp_length),
    .buf_rsp_id        (buf_rsp_id),
    .buf_rsp_status    (buf_rsp_status),
    .buf_rsp_tag       (buf_rsp_tag),
    .buf_rsp_valid     (buf_rsp_valid),
    .buf_rsp_ready     (buf_rsp_ready_reg)
  );

  // registers, settings and statistics
  lro_ahb_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ahb_regs (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .set_valid         (set_valid),
    .set_take          (set_take),
    .set_enable        (set_enable),
    .set_timeout       (set_timeout),
    .set_max_len       (set_max_len),
    .set_flush         (set_flush),
    .slice_event       (slice_event),
    .frame_event       (frame_event),
    .oversize_event    (oversize_event),
    .write_error_event (write_error_event)
  );

endmodule
