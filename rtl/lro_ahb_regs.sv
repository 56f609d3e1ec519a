// Registers on AHB-Lite in the fabric domain, with the crossings to and from the core.
// Settings travel to the core as one held word under a four-phase request and acknowledge,
// sent after every write and whenever the core asks for a copy after its reset. Statistics
// are counted in the core as amounts since the last snapshot, and every 1,024 cycles those
// amounts cross back the same way and are added to the readable counters.
module lro_ahb_regs
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                              fabric_clk,
  input  logic                              fabric_rst_n,
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hresp,

  // settings in the core domain
  output logic                              set_valid,
  input  logic                              set_take,
  output logic                              set_enable,
  output logic [16:0]                       set_timeout,
  output logic [15:0]                       set_max_len,
  output logic                              set_flush,

  // statistics events in the core domain
  input  logic [NUM_SLICES-1:0][STAT_W-1:0] slice_event,
  input  logic                              frame_event,
  input  logic                              oversize_event,
  input  logic                              write_error_event
);

  // core reset, registered beside the unit
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  localparam int STATS = 9;
  localparam int SETTINGS_W = 1 + 17 + 16 + 1;
  localparam int SNAPSHOT_W = 10;
  localparam int EVENT_W = $clog2(NUM_SLICES + 1);

  // A snapshot is taken every 1,024 cycles, so an amount stays below 8 x 1,024 events
  // while the fabric clock runs and 16 bits hold it.
  localparam int AMOUNT_W = 16;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_FLUSH = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_MAX_LEN = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SLICES = 12'h014;
  localparam logic [11:0] ADDR_VERSION = 12'h018;
  localparam logic [11:0] ADDR_STAT = 12'h020;
  localparam logic [31:0] VERSION = 32'h0001_0000;

  localparam logic [16:0] TIMEOUT_RESET = 17'd16384;
  localparam logic [15:0] MAX_LEN_RESET = 16'd65535;
  localparam logic [15:0] MAX_LEN_FLOOR = 16'd1500;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  logic        access;
  logic        write_phase;
  logic [11:0] write_addr;
  logic        write_now;

  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      write_phase <= 1'b0;
    end else if (ahb_hready) begin
      write_phase <= access && ahb_hwrite && ahb_hsize == 3'b010;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (access) begin
      write_addr <= ahb_haddr;
    end
  end

  assign write_now = write_phase && ahb_hready;

  // settings registers and their next values
  logic        ctrl_enable;
  logic [16:0] timeout;
  logic [15:0] max_len;
  logic        flush_pending;
  logic        dirty;
  logic        ctrl_enable_next;
  logic [16:0] timeout_next;
  logic [15:0] max_len_next;
  logic        flush_pending_next;
  logic        dirty_next;
  logic        settings_write;
  logic        send_settings;

  assign settings_write = write_now && (write_addr == ADDR_CTRL || write_addr == ADDR_TIMEOUT
    || write_addr == ADDR_MAX_LEN || (write_addr == ADDR_FLUSH && ahb_hwdata[0]));

  always_comb begin
    ctrl_enable_next = ctrl_enable;
    timeout_next = timeout;
    max_len_next = max_len;
    flush_pending_next = flush_pending && !send_settings;
    dirty_next = settings_write || (dirty && !send_settings);
    if (write_now && write_addr == ADDR_CTRL) begin
      ctrl_enable_next = ahb_hwdata[0];
    end
    if (write_now && write_addr == ADDR_TIMEOUT) begin
      timeout_next = ahb_hwdata[16:0];
    end
    if (write_now && write_addr == ADDR_MAX_LEN) begin
      if (ahb_hwdata[31:16] != '0) begin
        max_len_next = 16'hFFFF;
      end else if (ahb_hwdata[15:0] < MAX_LEN_FLOOR) begin
        max_len_next = MAX_LEN_FLOOR;
      end else begin
        max_len_next = ahb_hwdata[15:0];
      end
    end
    if (write_now && write_addr == ADDR_FLUSH && ahb_hwdata[0]) begin
      flush_pending_next = 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_enable <= 1'b1;
      timeout <= TIMEOUT_RESET;
      max_len <= MAX_LEN_RESET;
      flush_pending <= 1'b0;
      dirty <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      timeout <= timeout_next;
      max_len <= max_len_next;
      flush_pending <= flush_pending_next;
      dirty <= dirty_next;
    end
  end

  // settings crossing, fabric side
  logic                  settings_request;
  logic                  settings_ack_seen;
  logic                  copy_wanted_seen;
  logic                  settings_ack;
  logic                  copy_wanted;
  logic                  settings_idle;
  logic                  held_clk;
  logic [SETTINGS_W-1:0] held_settings;

  lro_sync_bit u_settings_ack_sync (
    .clk (fabric_clk),
    .d   (settings_ack),
    .q   (settings_ack_seen)
  );

  lro_sync_bit u_copy_wanted_sync (
    .clk (fabric_clk),
    .d   (copy_wanted),
    .q   (copy_wanted_seen)
  );

  assign settings_idle = !settings_request && !settings_ack_seen;
  assign send_settings = fabric_rst_n && settings_idle && (dirty || copy_wanted_seen);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settings_request <= 1'b0;
    end else if (send_settings) begin
      settings_request <= 1'b1;
    end else if (settings_ack_seen) begin
      settings_request <= 1'b0;
    end
  end

  // the held word changes only while no request is up
  lro_clock_gate u_held_gate (
    .clk         (fabric_clk),
    .enable      (send_settings),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_settings <= {ctrl_enable, timeout, max_len, flush_pending};
  end

  // settings crossing, core side
  logic                  settings_request_seen;
  logic                  capture;
  logic                  copy_clk;
  logic                  held_flush;

  lro_sync_bit u_settings_request_sync (
    .clk (core_clk),
    .d   (settings_request),
    .q   (settings_request_seen)
  );

  assign capture = settings_request_seen && !settings_ack;
  assign held_flush = held_settings[0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settings_ack <= 1'b0;
      copy_wanted <= 1'b1;
      set_valid <= 1'b0;
      set_flush <= 1'b0;
    end else begin
      if (capture) begin
        settings_ack <= 1'b1;
        copy_wanted <= 1'b0;
      end else if (!settings_request_seen) begin
        settings_ack <= 1'b0;
      end
      if (capture) begin
        set_valid <= 1'b1;
        set_flush <= held_flush || (set_flush && !set_take);
      end else if (set_take) begin
        set_valid <= 1'b0;
        set_flush <= 1'b0;
      end
    end
  end

  lro_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    {set_enable, set_timeout, set_max_len} <= held_settings[SETTINGS_W-1:1];
  end

  // statistics events, registered after the long wires from the slices
  logic [NUM_SLICES-1:0][STAT_W-1:0] slice_event_q;
  logic [STATS-1:0][EVENT_W-1:0]     increment;
  logic [5:0][EVENT_W-1:0]           slice_sum;
  logic [NUM_SLICES-1:0]             unused_reserved_event;

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      slice_sum[t] = '0;
      for (int k = 0; k < NUM_SLICES; k++) begin
        slice_sum[t] = slice_sum[t] + EVENT_W'(slice_event_q[k][t]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slice_event_q <= '0;
      increment <= '0;
    end else begin
      slice_event_q <= slice_event;
      increment <= '0;
      increment[0] <= EVENT_W'(frame_event);
      increment[7] <= EVENT_W'(write_error_event);
      increment[8] <= EVENT_W'(oversize_event);
      for (int t = 0; t < 6; t++) begin
        increment[t + 1] <= slice_sum[t];
      end
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_reserved
    assign unused_reserved_event[k] = slice_event_q[k][6];
  end

  // counts since the last snapshot
  logic [SNAPSHOT_W-1:0]    snapshot_timer;
  logic [STATS-1:0][AMOUNT_W-1:0] amount;
  logic                     stats_request;
  logic                     stats_ack_seen;
  logic                     take_snapshot;
  logic                     snapshot_clk;
  logic [STATS-1:0][AMOUNT_W-1:0] snapshot;

  logic snapshot_due;

  assign take_snapshot = snapshot_due && !stats_request && !stats_ack_seen;

  logic [STATS-1:0][AMOUNT_W-1:0] amount_sum;

  // the sums come from registers alone and the snapshot only selects
  always_comb begin
    for (int t = 0; t < STATS; t++) begin
      amount_sum[t] = amount[t] + AMOUNT_W'(increment[t]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      snapshot_timer <= '0;
      snapshot_due <= 1'b0;
      amount <= '0;
      stats_request <= 1'b0;
    end else begin
      snapshot_timer <= snapshot_timer + 1'b1;
      snapshot_due <= snapshot_timer == SNAPSHOT_W'(2 ** SNAPSHOT_W - 2);
      for (int t = 0; t < STATS; t++) begin
        amount[t] <= take_snapshot ? AMOUNT_W'(increment[t]) : amount_sum[t];
      end
      if (take_snapshot) begin
        stats_request <= 1'b1;
      end else if (stats_ack_seen) begin
        stats_request <= 1'b0;
      end
    end
  end

  lro_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= amount;
  end

  // statistics crossing, fabric side
  logic                   stats_request_seen;
  logic                   stats_ack;
  logic                   stats_capture;
  logic                   stat_clk;
  logic [STATS-1:0][31:0] stat;

  lro_sync_bit u_stats_request_sync (
    .clk (fabric_clk),
    .d   (stats_request),
    .q   (stats_request_seen)
  );

  lro_sync_bit u_stats_ack_sync (
    .clk (core_clk),
    .d   (stats_ack),
    .q   (stats_ack_seen)
  );

  assign stats_capture = stats_request_seen && !stats_ack;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      stats_ack <= 1'b0;
    end else if (stats_capture) begin
      stats_ack <= 1'b1;
    end else if (!stats_request_seen) begin
      stats_ack <= 1'b0;
    end
  end

  lro_clock_gate u_stat_gate (
    .clk         (fabric_clk),
    .enable      (stats_capture || !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    if (!fabric_rst_n) begin
      stat <= '0;
    end else begin
      for (int t = 0; t < STATS; t++) begin
        stat[t] <= stat[t] + 32'(snapshot[t]);
      end
    end
  end

  // read data, from the values after a write in the same cycle
  logic        update_in_flight;
  logic [31:0] read_value;
  logic [1:0]  unused_htrans;

  assign update_in_flight = dirty_next || send_settings || settings_request || settings_ack_seen;
  assign unused_htrans = ahb_htrans;

  always_comb begin
    read_value = '0;
    case (ahb_haddr)
      ADDR_CTRL: read_value = {31'd0, ctrl_enable_next};
      ADDR_TIMEOUT: read_value = {15'd0, timeout_next};
      ADDR_MAX_LEN: read_value = {16'd0, max_len_next};
      ADDR_STATUS: read_value = {31'd0, update_in_flight};
      ADDR_SLICES: read_value = 32'(NUM_SLICES);
      ADDR_VERSION: read_value = VERSION;
      default: begin
        for (int t = 0; t < STATS; t++) begin
          if (ahb_haddr == ADDR_STAT + 12'(4 * t)) begin
            read_value = stat[t];
          end
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (access && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // Checks start once the unit has seen its reset, because gate-level
  // runs power the registers up at random. Scan shift scrambles the state in
  // the same way, so it disarms them until the next reset.
  logic fabric_checks_armed;

  initial fabric_checks_armed = 1'b0;

  always @(posedge fabric_clk) begin
    if (scan_en !== 1'b0) begin
      fabric_checks_armed <= 1'b0;
    end else if (fabric_rst_n === 1'b0) begin
      fabric_checks_armed <= 1'b1;
    end
  end

  logic core_checks_armed;

  initial core_checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (scan_en !== 1'b0) begin
      core_checks_armed <= 1'b0;
    end else if (core_reset_n === 1'b0) begin
      core_checks_armed <= 1'b1;
    end
  end

  // handshake rules
  held_stable : assert property (@(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1 || !fabric_checks_armed)
    settings_request |=> $stable(held_settings))
    else $error("settings changed while the request was up");

  snapshot_stable : assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_checks_armed)
    stats_request |=> $stable(snapshot))
    else $error("statistics snapshot changed while the request was up");

endmodule
