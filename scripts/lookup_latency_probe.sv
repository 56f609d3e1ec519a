// Ingress-to-lookup latency probe, bound into lro_tile
module lookup_latency_probe #(
  parameter int NUM_SLICES = 8
) (
  input logic core_clk,
  input logic core_reset_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic s_axis_tlast
);

  localparam int ENTRIES = lro_pkg::HDR_SLOTS;

  longint unsigned cycle = 0;
  longint unsigned accepted [$];
  bit in_frame = 0;
  int frames = 0;
  int keyed_frames = 0;
  int results = 0;
  int faults = 0;

  // per slice, sampled at the clock edge
  logic [NUM_SLICES-1:0] slice_reset_n;
  logic [NUM_SLICES-1:0] pin_start;
  logic [NUM_SLICES-1:0] pin_keyed;
  logic [NUM_SLICES-1:0][2:0] pin_entry;
  logic [NUM_SLICES-1:0] result;
  logic [NUM_SLICES-1:0][2:0] result_entry;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_tap
    assign slice_reset_n[k] = g_slice[k].u_slice.u_in.rst_n;
    assign pin_start[k] = g_slice[k].u_slice.u_in.pin_valid && g_slice[k].u_slice.u_in.first;
    assign pin_keyed[k] = g_slice[k].u_slice.u_in.pin_user[lro_pkg::B0_KEYED];
    assign pin_entry[k] = g_slice[k].u_slice.u_in.tail;
    assign result[k] = g_slice[k].u_slice.u_in.lk_done;
    assign result_entry[k] = g_slice[k].u_slice.u_in.lk_entry;
  end

  // ingress cycle of the frame in each header queue entry, 0 when none waits
  longint unsigned waiting [NUM_SLICES][ENTRIES];

  always @(posedge core_clk) begin
    cycle++;

    // a reset drops every frame in flight
    if (core_reset_n !== 1'b1 || slice_reset_n !== '1) begin
      accepted.delete();
      in_frame = 0;
      foreach (waiting[k, e])
        waiting[k][e] = 0;
    end else begin

      // results registered at this edge
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (result[k] === 1'b1) begin
          if (waiting[k][result_entry[k]] == 0) begin
            $display("lookup_probe: fault cycle=%0d slice=%0d entry=%0d result without a frame", cycle, k, result_entry[k]);
            faults++;
          end else begin
            $display("lookup_probe: pair slice=%0d entry=%0d ingress=%0d result=%0d latency=%0d",
                     k, result_entry[k], waiting[k][result_entry[k]], cycle, cycle - waiting[k][result_entry[k]]);
            waiting[k][result_entry[k]] = 0;
            results++;
          end
        end
      end

      // Frames keep their order from the ingress pins to the slices' pin registers,
      // so a first beat at a slice belongs to the oldest frame taken at the ingress.
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (pin_start[k] === 1'b1) begin
          if (accepted.size() == 0) begin
            $display("lookup_probe: fault cycle=%0d slice=%0d frame at the pins that the ingress never took", cycle, k);
            faults++;
          end else if (pin_keyed[k] === 1'b1) begin
            waiting[k][pin_entry[k]] = accepted.pop_front();
            keyed_frames++;
          end else begin
            void'(accepted.pop_front());
          end
        end
      end

      // first beats accepted at the ingress
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (!in_frame) begin
          accepted.push_back(cycle);
          frames++;
        end
        in_frame = !s_axis_tlast;
      end
    end
  end

  // frames still waiting when the run ends
  final begin
    foreach (waiting[k, e])
      if (waiting[k][e] != 0)
        $display("lookup_probe: open slice=%0d entry=%0d ingress=%0d age=%0d", k, e, waiting[k][e], cycle - waiting[k][e]);
    $display("lookup_probe: done cycles=%0d frames=%0d keyed=%0d results=%0d at_ingress=%0d faults=%0d",
             cycle, frames, keyed_frames, results, accepted.size(), faults);
  end

endmodule

bind lro_tile lookup_latency_probe #(.NUM_SLICES(NUM_SLICES)) u_lookup_latency_probe (.*);
