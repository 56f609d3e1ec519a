// Scan shift through every chain of a placed netlist, set up by scripts/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .core_clk (clk),
`ifdef SCAN_FABRIC
    .fabric_clk (clk),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift mode runs at 10 ns
  always #5 clk = !clk;

  // A different maximal-length sequence on every chain, so a chain that
  // skips or repeats a flip-flop shows a wrong lag.
  logic [30:0] state [CHAINS];
  byte in_bits [CHAINS][CYCLES];
  byte out_bits [CHAINS][CYCLES];

  initial begin
    for (int c = 0; c < CHAINS; c++)
      state[c] = 31'(32'h1234_5678 + 32'h9E37_79B9 * c);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        case (scan_out[c])
          1'b0: out_bits[c][t] = "0";
          1'b1: out_bits[c][t] = "1";
          default: out_bits[c][t] = "x";
        endcase
        state[c] = {state[c][29:0], state[c][30] ^ state[c][27]};
        scan_in[c] = state[c][0];
        in_bits[c][t] = state[c][0] ? "1" : "0";
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $write("scan_shift: chain %0d in ", c);
      for (int t = 0; t < CYCLES; t++)
        $write("%c", in_bits[c][t]);
      $write("\nscan_shift: chain %0d out ", c);
      for (int t = 0; t < CYCLES; t++)
        $write("%c", out_bits[c][t]);
      $write("\n");
    end
    $display("scan_shift: done chains=%0d cycles=%0d", CHAINS, CYCLES);
    $finish;
  end

endmodule
