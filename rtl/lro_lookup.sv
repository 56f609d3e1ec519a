// Early flow-key lookup of the reassembly slice.
// Each keyed frame's beat 0 reads its context's key word in the next even phase,
// either straight from the pin register or one cycle later from the held request.
// The stored key is compared as it leaves the macro, and hit or miss is returned
// with the valid bit and generation that the context had when its row was read.
module lro_lookup
  import lro_pkg::*;
#(
  parameter int GEN_W = 2
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       odd_phase,

  // beat 0 of a keyed frame
  input  logic                       request,
  input  logic [CTX_W-1:0]           request_ctx,
  input  logic [111:0]               request_key,
  input  logic [2:0]                 request_entry,

  // key RAM, even phases
  output logic                       key_read_enable,
  output logic [CTX_W-1:0]           key_address,
  input  logic [255:0]               key_read_data,

  // context flops of the update
  input  logic [CONTEXTS-1:0]        ctx_valid,
  input  logic [CONTEXTS*GEN_W-1:0]  ctx_generation,

  // result
  output logic                       done,
  output logic [2:0]                 done_entry,
  output logic [CTX_W-1:0]           done_ctx,
  output logic                       hit,
  output logic [GEN_W-1:0]           generation
);

  // stored key: {virtqueue, destination port, source port, destination, source}
  localparam int KEY_W = 112;

  // held request
  logic               key_clk;
  logic [KEY_W-1:0]   held_key;
  logic [CTX_W-1:0]   held_ctx;
  logic [2:0]         held_entry;
  logic               pending;

  lro_clock_gate u_key_gate (
    .clk         (core_clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    held_key <= request_key;
    held_ctx <= request_ctx;
    held_entry <= request_entry;
  end

  // a request on an odd phase waits one cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request && odd_phase;
    end
  end

  // read issue
  logic             issue;
  logic [2:0]       issue_entry;

  assign issue = pending || (request && !odd_phase);
  assign key_read_enable = issue;
  assign key_address = pending ? held_ctx : request_ctx;
  assign issue_entry = pending ? held_entry : request_entry;

  // valid and generation are taken in the cycle of the read
  logic             read_valid;
  logic [2:0]       read_entry;
  logic [CTX_W-1:0] read_ctx;
  logic             read_ctx_valid;
  logic [GEN_W-1:0] read_gen;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    read_entry <= issue_entry;
    read_ctx <= key_address;
    read_ctx_valid <= ctx_valid[key_address];
    read_gen <= ctx_generation[key_address*GEN_W +: GEN_W];
  end

  // compare straight off the macro
  assign done = read_valid;
  assign done_entry = read_entry;
  assign done_ctx = read_ctx;
  assign hit = read_ctx_valid && key_read_data[KEY_W-1:0] == held_key;
  assign generation = read_gen;

  // key bits above the flow key are not compared
  logic unused_key_bits;

  assign unused_key_bits = ^key_read_data[255:KEY_W];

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
      assert (!(pending && request))
        else $error("lookup requests closer than two cycles");
    end
  end

endmodule
