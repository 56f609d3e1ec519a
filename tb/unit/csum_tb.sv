// Random frames through the checksum unit, each verdict against a reference sum
module csum_tb;
  import lro_pkg::*;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #500ps core_clk = !core_clk;

  // stimulus, registered like the slice's pin register
  logic              drive_valid = 1'b0;
  logic              drive_first = 1'b0;
  logic              drive_last = 1'b0;
  logic [5:0]        drive_index = '0;
  logic [2:0]        drive_entry = '0;
  logic [DATA_W-1:0] drive_data = '0;
  logic [USER_W-1:0] drive_user = '0;
  logic              beat_valid;
  logic              beat_first;
  logic              beat_last;
  logic [5:0]        beat_index;
  logic [2:0]        beat_entry;
  logic [DATA_W-1:0] beat_data;
  logic [USER_W-1:0] beat_user;
  logic              done;
  logic [2:0]        done_entry;
  logic              ok;

  lro_csum dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_index (beat_index),
    .beat_entry (beat_entry),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .done       (done),
    .done_entry (done_entry),
    .ok         (ok)
  );

  always_ff @(posedge core_clk) begin
    beat_valid <= drive_valid;
    beat_first <= drive_first;
    beat_last <= drive_last;
    beat_index <= drive_index;
    beat_entry <= drive_entry;
    beat_data <= drive_data;
    beat_user <= drive_user;
  end

  localparam int FRAMES = 400;

  logic [7:0] frame [2048];
  logic       expected [$];
  int         errors = 0;
  int         passed = 0;
  int         failed = 0;

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] folded;
    folded = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    folded = {16'd0, folded[15:0]} + {16'd0, folded[31:16]};
    return folded[15:0];
  endfunction

  // verdicts in frame order
  always @(posedge core_clk) begin
    if (rst_n && done) begin
      logic want;
      want = expected.pop_front();
      if (ok !== want) begin
        errors++;
        $error("verdict %b, expected %b", ok, want);
      end
      if (ok) begin
        passed++;
      end else begin
        failed++;
      end
    end
  end

  initial begin
    int seed;
    int entry;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    entry = 0;

    repeat (3) @(posedge core_clk);
    rst_n <= 1'b1;
    @(posedge core_clk);

    for (int n = 0; n < FRAMES; n++) begin
      int          l3;
      int          ip_length;
      int          length;
      int          beats;
      int          style;
      logic        keyed;
      logic        corrupt;
      logic [31:0] source;
      logic [31:0] destination;
      logic [31:0] sum;
      logic [USER_W-1:0] user0;
      logic [USER_W-1:0] user1;

      // sizes: short, mid-size, largest, padded
      l3 = 14 + 2 * $urandom_range(0, 6);
      style = $urandom_range(0, 3);
      case (style)
        0: ip_length = 40 + $urandom_range(0, 40);
        1: ip_length = 40 + $urandom_range(0, 1500);
        2: ip_length = 2048 - l3 - $urandom_range(0, 3);
        default: ip_length = 40 + $urandom_range(0, 6);
      endcase
      length = l3 + ip_length;
      if (length < 60) begin
        length = 60;
      end
      if (style == 3) begin
        length = l3 + ip_length + $urandom_range(0, 31);
      end
      if (length > 2048) begin
        length = 2048;
      end
      beats = (length + 31) / 32;
      keyed = $urandom_range(0, 15) != 0;
      corrupt = $urandom_range(0, 3) == 0;

      for (int i = 0; i < 2048; i++) begin
        frame[i] = 8'($urandom);
      end
      source = $urandom;
      destination = $urandom;
      if (n % 5 == 0) begin
        source = '1;
        destination = '1;
        for (int i = l3 + 20; i < l3 + ip_length; i++) begin
          frame[i] = 8'hFF;
        end
      end

      // reference: pseudo-header and segment, checksum field last
      frame[l3 + 36] = 8'h00;
      frame[l3 + 37] = 8'h00;
      sum = {16'd0, source[31:16]} + {16'd0, source[15:0]};
      sum += {16'd0, destination[31:16]} + {16'd0, destination[15:0]};
      sum += 32'd6 + 32'(ip_length - 20);
      for (int i = l3 + 20; i < l3 + ip_length; i += 2) begin
        logic [7:0] low;
        low = (i + 1 < l3 + ip_length) ? frame[i+1] : 8'h00;
        sum += {16'd0, frame[i], low};
      end
      {frame[l3 + 36], frame[l3 + 37]} = ~fold(sum);
      if (corrupt) begin
        int position;
        position = $urandom_range(l3 + 20, l3 + ip_length - 1);
        frame[position] = frame[position] ^ (8'd1 << $urandom_range(0, 7));
      end
      expected.push_back(keyed && !corrupt);

      user0 = '0;
      user0[B0_SIP_LSB +: 32] = source;
      user0[B0_DIP_LSB +: 32] = destination;
      user0[B0_L3CODE_LSB +: 3] = 3'((l3 - 14) / 2);
      user0[B0_KEYED] = keyed;
      user1 = '0;
      user1[B1_IPLEN_LSB +: 16] = 16'(ip_length);

      for (int b = 0; b < beats; b++) begin
        for (int i = 0; i < 32; i++) begin
          drive_data[8*i +: 8] <= (32 * b + i < length) ? frame[32*b+i] : 8'($urandom);
        end
        drive_valid <= 1'b1;
        drive_first <= b == 0;
        drive_last <= b == beats - 1;
        drive_index <= 6'(b);
        drive_entry <= 3'(entry);
        drive_user <= b == 0 ? user0 : (b == 1 ? user1 : '0);
        @(posedge core_clk);
        while ($urandom_range(0, 7) == 0) begin
          drive_valid <= 1'b0;
          drive_data <= {8{$urandom}};
          drive_user <= {4{$urandom}};
          @(posedge core_clk);
        end
      end
      drive_valid <= 1'b0;
      entry = (entry + 1) % 8;
    end

    repeat (20) @(posedge core_clk);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d verdicts missing", expected.size());
    end
    if (errors == 0) begin
      $display("PASS: %0d frames, %0d passed and %0d failed their checksum", FRAMES, passed, failed);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
