// Timeout and flush-all scanner of the context engine
module lro_timeout
  import lro_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           slot_phase,

  // settings
  input  logic [16:0]          cfg_timeout,
  input  logic                 cfg_flush,

  // scan read, issued by the update in the scan phase
  output logic [CTX_W-1:0]     scan_ctx,
  input  logic                 scan_data_valid,
  input  logic [7:0]           scan_open_time,
  input  logic                 scan_ctx_valid,
  input  logic                 scan_ctx_busy,

  // update closed or opened a context, so its flush mark is spent
  input  logic                 clear_valid,
  input  logic [CTX_W-1:0]     clear_ctx,

  // time in units of 512 cycles, stamped into a context when it opens
  output logic [7:0]           time_now,

  // close the scanned context
  output logic                 close_valid
);

  // scan position and time base
  logic last_phase;

  assign last_phase = slot_phase == 3'd7;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scan_ctx <= '0;
      time_now <= '0;
    end else if (last_phase) begin
      scan_ctx <= scan_ctx + 1'b1;
      if (&scan_ctx) begin
        time_now <= time_now + 8'd1;
      end
    end
  end

  // Round the timeout up to whole units. An 8-bit open time wraps after 256 units,
  // so the limit stops at 254 units.
  logic [8:0] units_raw;
  logic [7:0] timeout_units;

  assign units_raw = {1'b0, cfg_timeout[16:9]} + {8'd0, |cfg_timeout[8:0]};
  assign timeout_units = (units_raw > 9'd254) ? 8'd254 : units_raw[7:0];

  // decision
  logic [7:0] age;
  logic       aged;
  logic [CONTEXTS-1:0] flush_mark;

  // The mark is read a cycle ahead of the decision. A flush that lands in between is
  // met on the next pass, still within the pass that follows the flush.
  logic             mark_now;
  logic [CTX_W-1:0] mark_ctx;

  // a copy of the scan position for the mark mux alone
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mark_ctx <= '0;
    end else if (last_phase) begin
      mark_ctx <= scan_ctx + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    mark_now <= flush_mark[mark_ctx];
  end

  assign age = time_now - scan_open_time;
  assign aged = age > timeout_units;
  assign close_valid = scan_data_valid && scan_ctx_valid && !scan_ctx_busy && (aged || mark_now);

  // Flush marks. The scanned context's mark is cleared a cycle after the decision,
  // while the scan position still names it.
  logic scan_clear;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scan_clear <= 1'b0;
    end else begin
      scan_clear <= scan_data_valid && (!scan_ctx_valid || close_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_mark <= '0;
    end else if (cfg_flush) begin
      flush_mark <= '1;
    end else begin
      if (scan_clear) begin
        flush_mark[mark_ctx] <= 1'b0;
      end
      if (clear_valid) begin
        flush_mark[clear_ctx] <= 1'b0;
      end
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

  always_ff @(posedge core_clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      assert (!scan_data_valid || slot_phase == 3'd5)
        else $error("scan data outside its phase");
      assert (mark_ctx == scan_ctx)
        else $error("scan position copies differ");
    end
  end

endmodule
