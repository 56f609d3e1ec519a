// Guest buffer table of the reassembly slice. Each of its 16 entries holds one buffer request
// of the context engine, and the entry number is the tag sent with it. A response fills the
// entry and raises an arrival event, after which the engine takes the buffer into its context
// (free) or gives it back (release). Requests leave on the breq port. Releases leave towards
// the egress, which orders them behind the slice's earlier writes.
module lro_buf_mgr
  import lro_pkg::*;
#(
  parameter int GEN_W = 2
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // request from the context engine
  input  logic                        bm_req_valid,
  input  logic                        bm_req_ahead,
  output logic                        bm_req_ready,
  output logic [BUF_TAG_W-1:0]        bm_req_entry,
  input  logic [CTX_W-1:0]            bm_req_ctx,
  input  logic [GEN_W-1:0]            bm_req_gen,
  input  logic [15:0]                 bm_req_vq,

  // arrival events
  output logic                        bm_arr_valid,
  input  logic                        bm_arr_ready,
  output logic [BUF_TAG_W-1:0]        bm_arr_entry,
  output logic [CTX_W-1:0]            bm_arr_ctx,
  output logic [GEN_W-1:0]            bm_arr_gen,
  output logic                        bm_arr_none,

  // entry read, same cycle
  input  logic [BUF_TAG_W-1:0]        bm_rd_entry,
  output logic [1:0]                  bm_rd_state,
  output logic [CTX_W-1:0]            bm_rd_ctx,
  output logic [GEN_W-1:0]            bm_rd_gen,
  output logic [63:0]                 bm_rd_address,
  output logic [15:0]                 bm_rd_length,
  output logic [15:0]                 bm_rd_id,

  // entry taken (free) or given back (release)
  input  logic                        bm_done_valid,
  input  logic [BUF_TAG_W-1:0]        bm_done_entry,
  input  logic                        bm_done_release,

  // release of a buffer held outside the table
  input  logic                        bm_rel_valid,
  output logic                        bm_rel_ready,
  input  logic [15:0]                 bm_rel_vq,
  input  logic [15:0]                 bm_rel_id,

  // releases, to the egress
  output logic                        rel_out_valid,
  input  logic                        rel_out_ready,
  output logic [15:0]                 rel_out_vq,
  output logic [15:0]                 rel_out_id,

  // slice buffer port
  output logic                        breq_valid,
  input  logic                        breq_ready,
  output logic                        breq_op,
  output logic [15:0]                 breq_vq,
  output logic [15:0]                 breq_id,
  output logic [BUF_TAG_W-1:0]        breq_tag,
  input  logic                        brsp_valid,
  input  logic [63:0]                 brsp_address,
  input  logic [15:0]                 brsp_length,
  input  logic [15:0]                 brsp_id,
  input  logic                        brsp_status,
  input  logic [BUF_TAG_W-1:0]        brsp_tag
);

  localparam int ENTRIES = BUF_ENTRIES;

  // entry states, as read by the engine on bm_rd_state
  localparam logic [1:0] ST_FREE = 2'd0;
  localparam logic [1:0] ST_OUTSTANDING = 2'd1;
  localparam logic [1:0] ST_ARRIVED = 2'd2;

  localparam logic OP_REQUEST = 1'b0;

  // set from the lowest set bit upwards
  function automatic logic [ENTRIES-1:0] spread_up(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    result = bits;
    for (int k = 1; k < ENTRIES; k = k * 2) begin
      result = result | (result << k);
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    return bits & ~(spread_up(bits) << 1);
  endfunction

  // Round robin by a mask of entries served in this round. An entry waits for
  // at most one grant of every other entry.
  function automatic logic [ENTRIES-1:0] next_unserved(input logic [ENTRIES-1:0] pending,
                                                       input logic [ENTRIES-1:0] served);
    logic [ENTRIES-1:0] fresh;
    fresh = pending & ~served;
    return fresh != '0 ? lowest(fresh) : lowest(pending);
  endfunction

  function automatic logic [ENTRIES-1:0] served_after(input logic [ENTRIES-1:0] pending,
                                                      input logic [ENTRIES-1:0] served,
                                                      input logic [ENTRIES-1:0] grant);
    return ((pending & ~served) != '0 ? served : '0) | grant;
  endfunction

  function automatic logic [BUF_TAG_W-1:0] encode(input logic [ENTRIES-1:0] grant);
    logic [BUF_TAG_W-1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (grant[i]) begin
        result = result | BUF_TAG_W'(i);
      end
    end
    return result;
  endfunction

  // entry control
  logic [ENTRIES-1:0][1:0]            entry_state;
  logic [ENTRIES-1:0]                 entry_sent;
  logic [ENTRIES-1:0]                 entry_none;
  logic [ENTRIES-1:0]                 entry_release;
  logic [ENTRIES-1:0]                 entry_event;

  // entry contents
  logic [ENTRIES-1:0][CTX_W-1:0]      entry_ctx;
  logic [ENTRIES-1:0][GEN_W-1:0]      entry_gen;
  logic [ENTRIES-1:0][15:0]           entry_vq;
  logic [ENTRIES-1:0][57:0]           entry_address;
  logic [ENTRIES-1:0][15:0]           entry_length;
  logic [ENTRIES-1:0][15:0]           entry_id;

  // done from the engine
  logic [ENTRIES-1:0]                 done_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      done_hit[i] = bm_done_valid && bm_done_entry == BUF_TAG_W'(i) && entry_state[i] == ST_ARRIVED;
    end
  end

  // allocation, lowest open entry first, and never one whose release is still to be sent
  logic [ENTRIES-1:0]                 send_held;
  logic [ENTRIES-1:0]                 entry_open;
  logic [ENTRIES-1:0]                 alloc_grant;
  logic [ENTRIES-1:0]                 alloc_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_open[i] = entry_state[i] == ST_FREE && !entry_release[i] && !send_held[i];
    end
  end

  // A buffer ahead is granted only while another entry stays open for a first
  // buffer or the one the engine waits for, so buffers ahead never fill the table.
  // An entry that the done port frees in this cycle counts as open here, because
  // the engine's one try ahead comes in the cycle of the done for the buffer it
  // has just taken.
  logic [ENTRIES-1:0]                 entry_freeing;
  logic                               spare_open;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_freeing[i] = done_hit[i] && !(bm_done_release && !entry_none[i]);
    end
  end

  assign alloc_grant = lowest(entry_open);
  assign spare_open = ((entry_open | entry_freeing) & ~alloc_grant) != '0;
  assign bm_req_ready = entry_open != '0 && (!bm_req_ahead || spare_open);
  assign bm_req_entry = encode(alloc_grant);
  assign alloc_hit = bm_req_valid && bm_req_ready ? alloc_grant : '0;

  // responses, taken only by an entry whose request has gone out
  logic [ENTRIES-1:0]                 rsp_hit;
  logic                               rsp_misaligned;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rsp_hit[i] = brsp_valid && brsp_tag == BUF_TAG_W'(i) && entry_state[i] == ST_OUTSTANDING && entry_sent[i];
    end
  end

  assign rsp_misaligned = brsp_address[5:0] != 6'd0;

  // release queue, two entries
  logic [1:0]                         rel_count;
  logic                               rel_head;
  logic                               rel_tail;
  logic [1:0][31:0]                   rel_slot;
  logic                               rel_push;
  logic                               rel_pop;

  // send stage: the next request
  logic                               send_valid;
  logic [BUF_TAG_W-1:0]               send_entry;
  logic [ENTRIES-1:0]                 send_grant;
  logic [ENTRIES-1:0]                 send_served;
  logic [ENTRIES-1:0]                 send_pending;
  logic [ENTRIES-1:0]                 send_pick;
  logic [ENTRIES-1:0]                 send_taken;
  logic                               send_move;
  logic                               send_load;
  logic                               choose_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      send_pending[i] = entry_state[i] == ST_OUTSTANDING && !entry_sent[i];
    end
  end

  assign send_pick = next_unserved(send_pending, send_served);
  assign send_move = send_valid && (!breq_valid || breq_ready);
  assign send_load = !send_valid || send_move;
  assign choose_entry = send_load && send_pending != '0;
  assign send_held = send_valid ? send_grant : '0;
  assign send_taken = choose_entry ? send_pick : '0;

  // release stage, from the table or the outside queue, taking turns
  logic [ENTRIES-1:0]                 release_served;
  logic [ENTRIES-1:0]                 release_pick;
  logic [ENTRIES-1:0]                 release_taken;
  logic                               release_load;
  logic                               prefer_outside;
  logic                               choose_outside;
  logic                               choose_release;
  logic [15:0]                        pick_vq;
  logic [15:0]                        pick_id;

  assign release_pick = next_unserved(entry_release, release_served);
  assign release_load = !rel_out_valid || rel_out_ready;
  assign choose_outside = release_load && rel_count != 2'd0 && (entry_release == '0 || prefer_outside);
  assign choose_release = release_load && entry_release != '0 && !choose_outside;
  assign release_taken = choose_release ? release_pick : '0;

  always_comb begin
    pick_vq = '0;
    pick_id = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (release_pick[i]) begin
        pick_vq = pick_vq | entry_vq[i];
        pick_id = pick_id | entry_id[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rel_out_valid <= 1'b0;
      release_served <= '0;
      prefer_outside <= 1'b0;
    end else if (release_load) begin
      rel_out_valid <= choose_outside || choose_release;
      if (choose_release) begin
        release_served <= served_after(entry_release, release_served, release_pick);
      end
      if (choose_outside || choose_release) begin
        prefer_outside <= choose_release;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (choose_outside) begin
      rel_out_vq <= rel_slot[rel_head][31:16];
      rel_out_id <= rel_slot[rel_head][15:0];
    end else if (choose_release) begin
      rel_out_vq <= pick_vq;
      rel_out_id <= pick_id;
    end
  end

  assign bm_rel_ready = rel_count != 2'd2;
  assign rel_push = bm_rel_valid && bm_rel_ready;
  assign rel_pop = choose_outside;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rel_count <= 2'd0;
      rel_head <= 1'b0;
      rel_tail <= 1'b0;
    end else begin
      rel_count <= rel_count + {1'b0, rel_push} - {1'b0, rel_pop};
      if (rel_pop) begin
        rel_head <= !rel_head;
      end
      if (rel_push) begin
        rel_tail <= !rel_tail;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rel_push) begin
      rel_slot[rel_tail] <= {bm_rel_vq, bm_rel_id};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_grant <= '0;
      send_served <= '0;
    end else if (send_load) begin
      send_valid <= choose_entry;
      if (choose_entry) begin
        send_grant <= send_pick;
        send_served <= served_after(send_pending, send_served, send_pick);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (choose_entry) begin
      send_entry <= encode(send_pick);
    end
  end

  // breq register, requests only
  assign breq_op = OP_REQUEST;
  assign breq_id = 16'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      breq_valid <= 1'b0;
      breq_tag <= '0;
    end else begin
      if (breq_ready) begin
        breq_valid <= 1'b0;
      end
      if (send_move) begin
        breq_valid <= 1'b1;
        breq_tag <= send_entry;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_move) begin
      breq_vq <= entry_vq[send_entry];
    end
  end

  // arrival events
  logic [ENTRIES-1:0]                 event_pick;
  logic [ENTRIES-1:0]                 event_served;
  logic [ENTRIES-1:0]                 event_taken;
  logic                               event_load;
  logic [CTX_W-1:0]                   event_ctx;
  logic [GEN_W-1:0]                   event_gen;
  logic                               event_none;

  assign event_pick = next_unserved(entry_event, event_served);
  assign event_load = entry_event != '0 && (!bm_arr_valid || bm_arr_ready);
  assign event_taken = event_load ? event_pick : '0;

  always_comb begin
    event_ctx = '0;
    event_gen = '0;
    event_none = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (event_pick[i]) begin
        event_ctx = event_ctx | entry_ctx[i];
        event_gen = event_gen | entry_gen[i];
        event_none = event_none | entry_none[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bm_arr_valid <= 1'b0;
      event_served <= '0;
    end else begin
      if (bm_arr_ready) begin
        bm_arr_valid <= 1'b0;
      end
      if (event_load) begin
        bm_arr_valid <= 1'b1;
        event_served <= served_after(entry_event, event_served, event_pick);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_load) begin
      bm_arr_entry <= encode(event_pick);
      bm_arr_ctx <= event_ctx;
      bm_arr_gen <= event_gen;
      bm_arr_none <= event_none;
    end
  end

  // entry updates
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_state <= '0;
      entry_sent <= '0;
      entry_none <= '0;
      entry_release <= '0;
      entry_event <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_hit[i]) begin
          entry_state[i] <= ST_OUTSTANDING;
          entry_sent[i] <= 1'b0;
          entry_none[i] <= 1'b0;
        end

        if (send_taken[i]) begin
          entry_sent[i] <= 1'b1;
        end

        if (release_taken[i]) begin
          entry_release[i] <= 1'b0;
        end

        if (rsp_hit[i]) begin
          entry_state[i] <= ST_ARRIVED;
          entry_none[i] <= !brsp_status || rsp_misaligned;
          entry_release[i] <= brsp_status && rsp_misaligned;
          entry_event[i] <= 1'b1;
        end

        if (event_taken[i]) begin
          entry_event[i] <= 1'b0;
        end

        if (done_hit[i]) begin
          entry_state[i] <= ST_FREE;
          if (bm_done_release && !entry_none[i]) begin
            entry_release[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_hit[i]) begin
        entry_ctx[i] <= bm_req_ctx;
        entry_gen[i] <= bm_req_gen;
        entry_vq[i] <= bm_req_vq;
      end
      if (rsp_hit[i]) begin
        entry_address[i] <= brsp_address[63:6];
        entry_length[i] <= brsp_length;
        entry_id[i] <= brsp_id;
      end
    end
  end

  // entry read
  assign bm_rd_state = entry_state[bm_rd_entry];
  assign bm_rd_ctx = entry_ctx[bm_rd_entry];
  assign bm_rd_gen = entry_gen[bm_rd_entry];
  assign bm_rd_address = {entry_address[bm_rd_entry], 6'd0};
  assign bm_rd_length = entry_length[bm_rd_entry];
  assign bm_rd_id = entry_id[bm_rd_entry];

  // Checks start once the unit has seen its reset, because gate-level
  // runs power the registers up at random. Scan shift scrambles the state in
  // the same way, so it disarms them until the next reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (scan_en !== 1'b0) begin
      checks_armed <= 1'b0;
    end else if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  a_quiet_after_reset: assert property (@(posedge core_clk)
    rst_n === 1'b0 |=> !breq_valid && !bm_arr_valid && !rel_out_valid);

  a_done_arrived: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    bm_done_valid |-> entry_state[bm_done_entry] == ST_ARRIVED && !entry_event[bm_done_entry]);

  a_breq_held: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    breq_valid && !breq_ready |=> breq_valid && $stable({breq_op, breq_tag, breq_vq, breq_id}));

  a_release_held: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    rel_out_valid && !rel_out_ready |=> rel_out_valid && $stable({rel_out_vq, rel_out_id}));

  a_event_held: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    bm_arr_valid && !bm_arr_ready |=> bm_arr_valid && $stable({bm_arr_entry, bm_arr_none}));

  a_one_send: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $onehot0(send_grant));

endmodule
