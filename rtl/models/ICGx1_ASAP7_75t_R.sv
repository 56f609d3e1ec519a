// Simulation model of the kit's integrated clock gate
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while the clock is low. Drive the enable from a register: in Verilator
  // an enable set by a testbench's initial block reaches the gate one edge late.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
