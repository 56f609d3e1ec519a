// Slice input: pin register, payload staging ring and header queue.
// Every beat of the broadcast bus is registered at the pins and written into the
// 512-beat staging ring, even ring indices in bank 0 and odd ones in bank 1. The
// user words of beats 0 to 2 are captured into the frame's header queue entry, which
// is offered to the context engine once its length, lookup result and checksum
// verdict are all in. Freed beats and popped entries return credits to the station.
module lro_slice_in
  import lro_pkg::*;
#(
  parameter int GEN_W = 2
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // broadcast bus pins
  input  logic                       bc_valid,
  input  logic [DATA_W-1:0]          bc_data,
  input  logic [KEEP_W-1:0]          bc_keep,
  input  logic [USER_W-1:0]          bc_user,
  input  logic                       bc_last,
  output logic                       credit_beat,
  output logic                       credit_hdr,

  // registered beat, to lookup and checksum
  output logic                       beat_valid,
  output logic                       beat_first,
  output logic                       beat_last,
  output logic [5:0]                 beat_index,
  output logic [2:0]                 beat_entry,
  output logic [DATA_W-1:0]          beat_data,
  output logic [USER_W-1:0]          beat_user,

  // lookup result
  input  logic                       lk_done,
  input  logic [2:0]                 lk_entry,
  input  logic                       lk_hit,
  input  logic [GEN_W-1:0]           lk_gen,

  // checksum verdict
  input  logic                       cs_done,
  input  logic [2:0]                 cs_entry,
  input  logic                       cs_ok,

  // header queue head
  output logic                       hq_valid,
  input  logic                       hq_pop,
  output logic [RING_W-1:0]          hq_ptr,
  output logic [6:0]                 hq_nbeats,
  output logic [11:0]                hq_frame_len,
  output logic                       hq_keyed,
  output logic                       hq_enable,
  output logic                       hq_abort,
  output logic [CTX_W-1:0]           hq_ctx,
  output logic                       hq_hit,
  output logic [GEN_W-1:0]           hq_gen,
  output logic                       hq_csum_ok,
  output logic [111:0]               hq_key,
  output logic [31:0]                hq_seq,
  output logic [31:0]                hq_ack,
  output logic [15:0]                hq_window,
  output logic [7:0]                 hq_flags,
  output logic [1:0]                 hq_ecn,
  output logic [15:0]                hq_ip_len,
  output logic [15:0]                hq_ip_csum,
  output logic [3:0]                 hq_doff,
  output logic [31:0]                hq_tsval,
  output logic [31:0]                hq_tsecr,
  output logic                       hq_ts_ok,
  output logic [2:0]                 hq_l3_code,

  // staging reads from the egress, data two cycles after the grant
  input  logic [1:0]                 stage_request,
  input  logic [1:0][RING_W-2:0]     stage_row,
  output logic [1:0]                 stage_grant,
  output logic [1:0][DATA_W-1:0]     stage_data,
  input  logic                       free,

  // staging banks, two macros each
  output logic [1:0]                 payload_enable,
  output logic [1:0]                 payload_write_enable,
  output logic [1:0][RING_W-2:0]     payload_address,
  output logic [DATA_W-1:0]          payload_write_data,
  input  logic [1:0][DATA_W-1:0]     payload_read_data
);

  localparam int ENTRIES = HDR_SLOTS;

  // pin register
  logic              pin_valid;
  logic              pin_last;
  logic [DATA_W-1:0] pin_data;
  logic [KEEP_W-1:0] pin_keep;
  logic [USER_W-1:0] pin_user;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= bc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_last <= bc_last;
    pin_data <= bc_data;
    pin_keep <= bc_keep;
    pin_user <= bc_user;
  end

  // frame position
  logic       in_frame;
  logic [5:0] beat_count;
  logic [2:0] tail;
  logic [2:0] frame_entry;
  logic       first;
  logic [2:0] entry;

  assign first = !in_frame;
  assign entry = first ? tail : frame_entry;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat_count <= '0;
      tail <= '0;
      frame_entry <= '0;
    end else if (pin_valid) begin
      in_frame <= !pin_last;
      beat_count <= pin_last ? 6'd0 : beat_count + 6'd1;
      if (first) begin
        tail <= tail + 3'd1;
        frame_entry <= tail;
      end
    end
  end

  assign beat_valid = pin_valid;
  assign beat_first = first;
  assign beat_last = pin_last;
  assign beat_index = beat_count;
  assign beat_entry = entry;
  assign beat_data = pin_data;
  assign beat_user = pin_user;

  // staging ring write
  logic [RING_W-1:0] write_pointer;
  logic [1:0]        bank_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (pin_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  assign bank_write[0] = pin_valid && !write_pointer[0];
  assign bank_write[1] = pin_valid && write_pointer[0];
  assign payload_write_data = pin_data;

  // bank access, the write wins
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign stage_grant[b] = stage_request[b] && !bank_write[b];
    assign payload_enable[b] = bank_write[b] || stage_request[b];
    assign payload_write_enable[b] = bank_write[b];
    assign payload_address[b] = bank_write[b] ? write_pointer[RING_W-1:1] : stage_row[b];
  end

  // The egress reads one bank at a time, so one register holds the read data and
  // both banks' data ports show it.
  logic              read_granted;
  logic              read_bank;
  logic              read_clk;
  logic [DATA_W-1:0] read_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_granted <= 1'b0;
    end else begin
      read_granted <= |stage_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= stage_grant[1];
  end

  lro_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_granted),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= payload_read_data[read_bank];
  end

  assign stage_data[0] = read_data;
  assign stage_data[1] = read_data;

  // end of frame: length from the last keep
  logic [5:0] last_bytes;

  always_comb begin
    last_bytes = '0;
    for (int i = 0; i < KEEP_W; i++) begin
      if (pin_keep[i]) begin
        last_bytes = 6'(i + 1);
      end
    end
  end

  logic       end_valid;
  logic [2:0] end_entry;
  logic [5:0] end_beat;
  logic [5:0] end_bytes;
  logic       end_abort;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= pin_valid && pin_last;
    end
  end

  always_ff @(posedge core_clk) begin
    end_entry <= entry;
    end_beat <= beat_count;
    end_bytes <= last_bytes;
    end_abort <= pin_user[USER_W-1];
  end

  logic [6:0]  end_nbeats;
  logic [11:0] end_length;

  assign end_nbeats = {1'b0, end_beat} + 7'd1;
  assign end_length = {{1'b0, end_beat} + {6'd0, end_bytes[5]}, end_bytes[4:0]};

  // user fields of beats 1 and 2, zero until their beat comes
  logic [125:0] beat1_fields;
  logic [64:0]  beat2_fields;

  assign beat1_fields = (beat_count == 6'd1) ? pin_user[125:0] : '0;
  assign beat2_fields = (beat_count == 6'd2) ? pin_user[64:0] : '0;

  // Head of the queue. The head is kept one-hot, in one copy for each group of fields,
  // so that the multiplexers into the update need no decoder and every copy drives
  // about a hundred of them.
  localparam int KEY_COPY = 0;
  localparam int BEAT1_COPY = 1;
  localparam int BEAT2_COPY = 2;
  localparam int FLAG_COPY = 3;

  logic [ENTRIES-1:0] head_select [4];

  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      if (!rst_n) begin
        head_select[copy] <= ENTRIES'(1);
      end else if (hq_pop) begin
        head_select[copy] <= {head_select[copy][ENTRIES-2:0], head_select[copy][ENTRIES-1]};
      end
    end
  end

  // header queue entries
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_ended;
  logic [ENTRIES-1:0] entry_looked_up;
  logic [ENTRIES-1:0] entry_checked;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_csum_ok;
  logic [GEN_W-1:0]   entry_gen [ENTRIES];

  logic [RING_W-1:0]  entry_ptr [ENTRIES];
  logic [111:0]       entry_key [ENTRIES];
  logic [CTX_W-1:0]   entry_ctx [ENTRIES];
  logic [2:0]         entry_l3_code [ENTRIES];
  logic               entry_keyed [ENTRIES];
  logic               entry_enable [ENTRIES];
  logic [125:0]       entry_beat1 [ENTRIES];
  logic [64:0]        entry_beat2 [ENTRIES];
  logic [6:0]         entry_nbeats [ENTRIES];
  logic [11:0]        entry_length [ENTRIES];
  logic               entry_abort [ENTRIES];

  logic       keyed;

  assign keyed = pin_user[B0_KEYED];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic select;
    logic clk_beat0;
    logic clk_beat1;
    logic clk_beat2;
    logic clk_end;

    assign select = pin_valid && entry == 3'(i);

    lro_clock_gate u_gate_beat0 (
      .clk         (core_clk),
      .enable      (select && first),
      .test_enable (scan_en),
      .gated_clk   (clk_beat0)
    );

    lro_clock_gate u_gate_beat1 (
      .clk         (core_clk),
      .enable      (select && beat_count <= 6'd1),
      .test_enable (scan_en),
      .gated_clk   (clk_beat1)
    );

    lro_clock_gate u_gate_beat2 (
      .clk         (core_clk),
      .enable      (select && (first || beat_count == 6'd2)),
      .test_enable (scan_en),
      .gated_clk   (clk_beat2)
    );

    lro_clock_gate u_gate_end (
      .clk         (core_clk),
      .enable      (end_valid && end_entry == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_end)
    );

    logic [RING_W-1:0] ptr;
    logic [111:0]      key;
    logic [CTX_W-1:0]  ctx;
    logic [2:0]        l3_code;
    logic              frame_keyed;
    logic              enable;
    logic [125:0]      beat1;
    logic [64:0]       beat2;
    logic [6:0]        nbeats;
    logic [11:0]       length;
    logic              abort;

    always_ff @(posedge clk_beat0) begin
      ptr <= write_pointer;
      key <= pin_user[111:0];
      ctx <= pin_user[B0_CTX_LSB +: CTX_W];
      l3_code <= pin_user[B0_L3CODE_LSB +: 3];
      frame_keyed <= keyed;
      enable <= pin_user[B0_ENABLE];
    end

    always_ff @(posedge clk_beat1) begin
      beat1 <= beat1_fields;
    end

    always_ff @(posedge clk_beat2) begin
      beat2 <= beat2_fields;
    end

    always_ff @(posedge clk_end) begin
      nbeats <= end_nbeats;
      length <= end_length;
      abort <= end_abort;
    end

    assign entry_ptr[i] = ptr;
    assign entry_key[i] = key;
    assign entry_ctx[i] = ctx;
    assign entry_l3_code[i] = l3_code;
    assign entry_keyed[i] = frame_keyed;
    assign entry_enable[i] = enable;
    assign entry_beat1[i] = beat1;
    assign entry_beat2[i] = beat2;
    assign entry_nbeats[i] = nbeats;
    assign entry_length[i] = length;
    assign entry_abort[i] = abort;

    // a frame that is not keyed needs no lookup
    always_ff @(posedge core_clk) begin
      if (lk_done && lk_entry == 3'(i)) begin
        entry_hit[i] <= lk_hit;
        entry_gen[i] <= lk_gen;
      end else if (select && first) begin
        entry_hit[i] <= 1'b0;
        entry_gen[i] <= '0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (cs_done && cs_entry == 3'(i)) begin
        entry_csum_ok[i] <= cs_ok;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_busy[i] <= 1'b0;
        entry_ended[i] <= 1'b0;
        entry_looked_up[i] <= 1'b0;
        entry_checked[i] <= 1'b0;
      end else if (select && first) begin
        entry_busy[i] <= 1'b1;
        entry_ended[i] <= 1'b0;
        entry_looked_up[i] <= !keyed;
        entry_checked[i] <= 1'b0;
      end else begin
        if (hq_pop && head_select[FLAG_COPY][i]) begin
          entry_busy[i] <= 1'b0;
        end
        if (end_valid && end_entry == 3'(i)) begin
          entry_ended[i] <= 1'b1;
        end
        if (lk_done && lk_entry == 3'(i)) begin
          entry_looked_up[i] <= 1'b1;
        end
        if (cs_done && cs_entry == 3'(i)) begin
          entry_checked[i] <= 1'b1;
        end
      end
    end
  end

  // head fields
  logic [125:0] head_beat1;
  logic [64:0]  head_beat2;

  always_comb begin
    hq_valid = 1'b0;
    hq_ptr = '0;
    hq_nbeats = '0;
    hq_frame_len = '0;
    hq_keyed = 1'b0;
    hq_enable = 1'b0;
    hq_abort = 1'b0;
    hq_ctx = '0;
    hq_hit = 1'b0;
    hq_gen = '0;
    hq_csum_ok = 1'b0;
    hq_key = '0;
    hq_l3_code = '0;
    head_beat1 = '0;
    head_beat2 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hq_valid |= head_select[FLAG_COPY][i] && entry_busy[i] && entry_ended[i] && entry_looked_up[i] && entry_checked[i];
      hq_keyed |= head_select[FLAG_COPY][i] && entry_keyed[i];
      hq_enable |= head_select[FLAG_COPY][i] && entry_enable[i];
      hq_abort |= head_select[FLAG_COPY][i] && entry_abort[i];
      hq_ctx |= {CTX_W{head_select[FLAG_COPY][i]}} & entry_ctx[i];
      hq_hit |= head_select[FLAG_COPY][i] && entry_hit[i];
      hq_gen |= {GEN_W{head_select[FLAG_COPY][i]}} & entry_gen[i];
      hq_csum_ok |= head_select[FLAG_COPY][i] && entry_csum_ok[i];
      hq_l3_code |= {3{head_select[FLAG_COPY][i]}} & entry_l3_code[i];
      hq_key |= {112{head_select[KEY_COPY][i]}} & entry_key[i];
      head_beat1 |= {126{head_select[BEAT1_COPY][i]}} & entry_beat1[i];
      head_beat2 |= {65{head_select[BEAT2_COPY][i]}} & entry_beat2[i];
      hq_ptr |= {RING_W{head_select[BEAT2_COPY][i]}} & entry_ptr[i];
      hq_nbeats |= {7{head_select[BEAT2_COPY][i]}} & entry_nbeats[i];
      hq_frame_len |= {12{head_select[BEAT2_COPY][i]}} & entry_length[i];
    end
  end

  assign hq_seq = head_beat1[B1_SEQ_LSB +: 32];
  assign hq_ack = head_beat1[B1_ACK_LSB +: 32];
  assign hq_window = head_beat1[B1_WIN_LSB +: 16];
  assign hq_flags = head_beat1[B1_FLAGS_LSB +: 8];
  assign hq_ecn = head_beat1[B1_ECN_LSB +: 2];
  assign hq_ip_len = head_beat1[B1_IPLEN_LSB +: 16];
  assign hq_ip_csum = head_beat1[B1_IPCSUM_LSB +: 16];
  assign hq_doff = head_beat1[B1_DOFF_LSB +: 4];
  assign hq_tsval = head_beat2[B2_TSVAL_LSB +: 32];
  assign hq_tsecr = head_beat2[B2_TSECR_LSB +: 32];
  assign hq_ts_ok = head_beat2[B2_TS_OK];

  // credits back to the station
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_beat <= 1'b0;
      credit_hdr <= 1'b0;
    end else begin
      credit_beat <= free;
      credit_hdr <= hq_pop;
    end
  end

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

  // station and egress discipline
  always_ff @(posedge core_clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      assert (!(pin_valid && first && entry_busy[tail]))
        else $error("header queue overrun");
      assert (!hq_pop || hq_valid)
        else $error("header queue pop while empty");
      assert (stage_request != 2'b11)
        else $error("staging read of both banks in one cycle");
    end
  end

endmodule
