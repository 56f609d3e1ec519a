// Broadcast station between the hash and the slices. It keeps each slice's beat and header
// credits and tells the ingress when every slice has room for one more frame beyond those
// already taken, so every beat that reaches the station is sent at once. New settings are
// applied between frames, and every first beat carries the enable and settings generation
// in force when it is sent.
module lro_bcast
  import lro_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // beats from the ingress
  input  logic                  beat_valid,
  input  logic [DATA_W-1:0]     beat_data,
  input  logic [KEEP_W-1:0]     beat_keep,
  input  logic [USER_W-1:0]     beat_user,
  input  logic                  beat_last,
  input  logic                  beat_first,
  input  logic [NUM_SLICES-1:0] beat_slice,

  // admission of new frames at the ingress pins
  input  logic                  frame_accepted,
  output logic                  room_one,
  output logic                  room_two,

  // broadcast bus
  output logic [NUM_SLICES-1:0] bc_valid,
  output logic [DATA_W-1:0]     bc_data,
  output logic [KEEP_W-1:0]     bc_keep,
  output logic [USER_W-1:0]     bc_user,
  output logic                  bc_last,
  input  logic [NUM_SLICES-1:0] credit_beat,
  input  logic [NUM_SLICES-1:0] credit_hdr,

  // new settings from the register crossing
  input  logic                  set_valid,
  output logic                  set_take,
  input  logic                  set_enable,
  input  logic [16:0]           set_timeout,
  input  logic [15:0]           set_max_len,
  input  logic                  set_flush,
  output logic                  settings_loaded,

  // settings to the slices
  output logic                  cfg_enable,
  output logic [16:0]           cfg_timeout,
  output logic [15:0]           cfg_max_len,
  output logic                  cfg_flush
);

  // reset, registered beside the unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int BEAT_COUNT_W = $clog2(RING_BEATS) + 1;
  localparam int HDR_COUNT_W = $clog2(HDR_SLOTS) + 1;
  localparam int GEN_W = 4;

  localparam logic [BEAT_COUNT_W-1:0] BEAT_CREDITS = BEAT_COUNT_W'(RING_BEATS);
  localparam logic [HDR_COUNT_W-1:0] HDR_CREDITS = HDR_COUNT_W'(HDR_SLOTS);

  // returned credits, registered at the station
  logic [NUM_SLICES-1:0] beat_return;
  logic [NUM_SLICES-1:0] hdr_return;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_return <= '0;
      hdr_return <= '0;
    end else begin
      beat_return <= credit_beat;
      hdr_return <= credit_hdr;
    end
  end

  // beats and frames sent
  logic                  start;
  logic [NUM_SLICES-1:0] sent;
  logic [NUM_SLICES-1:0] started;

  assign start = beat_valid && beat_first;
  assign sent = beat_valid ? beat_slice : '0;
  assign started = start ? beat_slice : '0;

  // credit counts
  logic [NUM_SLICES-1:0][BEAT_COUNT_W-1:0] beat_credit;
  logic [NUM_SLICES-1:0][HDR_COUNT_W-1:0]  hdr_credit;
  logic [NUM_SLICES-1:0][BEAT_COUNT_W-1:0] beat_base;
  logic [NUM_SLICES-1:0][HDR_COUNT_W-1:0]  hdr_base;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      beat_base[k] = beat_credit[k] + BEAT_COUNT_W'(beat_return[k]);
      hdr_base[k] = hdr_credit[k] + HDR_COUNT_W'(hdr_return[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_credit <= {NUM_SLICES{BEAT_CREDITS}};
      hdr_credit <= {NUM_SLICES{HDR_CREDITS}};
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        beat_credit[k] <= beat_base[k] - BEAT_COUNT_W'(sent[k]);
        hdr_credit[k] <= hdr_base[k] - HDR_COUNT_W'(started[k]);
      end
    end
  end

  // Frames taken at the ingress pins and not yet started here. Each may hash to any slice,
  // so every slice must hold a header credit for all of them.
  localparam int FLIGHT_W = HDR_COUNT_W;

  logic [FLIGHT_W-1:0] in_flight;
  logic [FLIGHT_W-1:0] flight_base;

  assign flight_base = in_flight - FLIGHT_W'(start);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= frame_accepted ? flight_base + 1'b1 : flight_base;
    end
  end

  // Room for one or two more frames, from registers only, since the ingress registers its
  // ready and picks one with the frame it takes in the same cycle. Ahead of a new frame's
  // first beat there can be five beats in the ingress (pin, hold, key, hash and slice
  // registers) and one on its way out, so a slice needs that many beats beyond a frame.
  localparam int INGRESS_BEATS = 5;
  localparam logic [BEAT_COUNT_W-1:0] ADMIT_BEATS = BEAT_COUNT_W'(MAX_FRAME_BEATS + INGRESS_BEATS + 1);

  logic [NUM_SLICES-1:0] beats_free;
  logic [NUM_SLICES-1:0] hdr_free_one;
  logic [NUM_SLICES-1:0] hdr_free_two;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      beats_free[k] = beat_credit[k] >= ADMIT_BEATS;
      hdr_free_one[k] = hdr_credit[k] > in_flight;
      hdr_free_two[k] = hdr_credit[k] > in_flight + 1'b1;
    end
  end

  assign room_one = (beats_free & hdr_free_one) == '1;
  assign room_two = (beats_free & hdr_free_two) == '1;

  // settings, applied between frames
  logic             in_frame;
  logic             apply;
  logic [GEN_W-1:0] generation;
  logic             stamp_enable;
  logic [GEN_W-1:0] stamp_generation;

  assign apply = set_valid && !in_frame;
  assign set_take = apply;
  assign stamp_enable = apply ? set_enable : cfg_enable;
  assign stamp_generation = apply ? generation + 1'b1 : generation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      generation <= '0;
      settings_loaded <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_timeout <= 17'd16384;
      cfg_max_len <= 16'd65535;
      cfg_flush <= 1'b0;
    end else begin
      if (beat_valid) begin
        in_frame <= !beat_last;
      end
      cfg_flush <= apply && set_flush;
      if (apply) begin
        generation <= generation + 1'b1;
        settings_loaded <= 1'b1;
        cfg_enable <= set_enable;
        cfg_timeout <= set_timeout;
        cfg_max_len <= set_max_len;
      end
    end
  end

  // broadcast bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= sent;
    end
  end

  // The bus copies the station's head whenever it holds a beat, so its clock gate is
  // enabled straight from a register. Only bc_valid says when a beat was sent.
  logic bus_clk;

  lro_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bc_data <= beat_data;
    bc_keep <= beat_keep;
    bc_last <= beat_last;
    bc_user <= beat_user;
    if (beat_first) begin
      bc_user[B0_ENABLE] <= stamp_enable;
      bc_user[B0_GEN_LSB +: GEN_W] <= stamp_generation;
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

  // credits never go below zero nor above the slice's room
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_check
    beat_credit_floor : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      sent[k] |-> beat_credit[k] != '0)
      else $error("beat sent to slice %0d without a credit", k);

    frame_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      started[k] |-> beat_credit[k] >= BEAT_COUNT_W'(MAX_FRAME_BEATS))
      else $error("frame started in slice %0d without room for the longest frame", k);

    hdr_credit_floor : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      started[k] |-> hdr_credit[k] != '0)
      else $error("frame started in slice %0d without a header credit", k);

    beat_credit_ceiling : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      beat_credit[k] <= BEAT_CREDITS)
      else $error("slice %0d returned more beat credits than it holds", k);

    hdr_credit_ceiling : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      hdr_credit[k] <= HDR_CREDITS)
      else $error("slice %0d returned more header credits than it holds", k);
  end

  flight_bound : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    in_flight <= FLIGHT_W'(INGRESS_BEATS))
    else $error("more frames between the ingress pins and the station than beats fit there");

  one_slice : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    beat_valid |-> $onehot(beat_slice))
    else $error("beat offered without exactly one slice");

endmodule
