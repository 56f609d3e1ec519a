// Unit testbench of the AHB-Lite registers and their settings and statistics crossings
module tile_regs_tb;
  import lro_pkg::*;

  localparam int N = 8;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FLUSH = 12'h004;
  localparam logic [11:0] TIMEOUT = 12'h008;
  localparam logic [11:0] MAX_LEN = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] SLICES = 12'h014;
  localparam logic [11:0] VERSION = 12'h018;
  localparam logic [11:0] STAT = 12'h020;

  // clocks: core at 2 time units, fabric at about 5 with jitter so the phases drift
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_pin_n = 1'b0;
  logic fabric_pin_n = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  always #1 core_clk = !core_clk;

  always begin
    #($urandom_range(2, 3));
    fabric_clk = !fabric_clk;
  end

  lro_sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_pin_n),
    .rst_out_n (core_rst_n)
  );

  lro_sync_reset u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_pin_n),
    .rst_out_n (fabric_rst_n)
  );

  // AHB-Lite master signals
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // core side
  logic                      set_valid;
  logic                      set_take;
  logic                      set_enable;
  logic [16:0]               set_timeout;
  logic [15:0]               set_max_len;
  logic                      set_flush;
  logic [N-1:0][STAT_W-1:0]  slice_event = '0;
  logic                      frame_event = 1'b0;
  logic                      oversize_event = 1'b0;
  logic                      write_error_event = 1'b0;

  lro_ahb_regs #(
    .NUM_SLICES (N)
  ) u_regs (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .ahb_hsel          (hsel),
    .ahb_haddr         (haddr),
    .ahb_htrans        (htrans),
    .ahb_hwrite        (hwrite),
    .ahb_hsize         (hsize),
    .ahb_hwdata        (hwdata),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (hreadyout),
    .ahb_hrdata        (hrdata),
    .ahb_hresp         (hresp),
    .set_valid         (set_valid),
    .set_take          (set_take),
    .set_enable        (set_enable),
    .set_timeout       (set_timeout),
    .set_max_len       (set_max_len),
    .set_flush         (set_flush),
    .slice_event       (slice_event),
    .frame_event       (frame_event),
    .oversize_event    (oversize_event),
    .write_error_event (write_error_event)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got,
                                       input logic [31:0] want);
    checks++;
    if (got != want) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
    end
  endfunction

  // station model: takes a waiting set after a random delay and records it
  logic        take_now = 1'b0;
  int          sets_taken = 0;
  int          flushes_taken = 0;
  logic        taken_enable;
  logic [16:0] taken_timeout;
  logic [15:0] taken_max_len;

  assign set_take = set_valid && take_now;

  // a core reset drops the station's copy
  always @(posedge core_clk) begin
    take_now <= 1'($urandom_range(0, 3) == 0);
    if (!core_rst_n) begin
      taken_enable = 1'bx;
      taken_timeout = '0;
      taken_max_len = '0;
    end else if (set_take) begin
      sets_taken++;
      if (set_flush) begin
        flushes_taken++;
      end
      taken_enable = set_enable;
      taken_timeout = set_timeout;
      taken_max_len = set_max_len;
    end
  end

  // bus tasks in the fabric domain, driven on the falling edge
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(negedge fabric_clk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    value = hrdata;
  endtask

  // a read whose address phase is the data phase of a write to the same register
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] result);
    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(negedge fabric_clk);
    hwrite = 1'b0;
    hwdata = value;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    result = hrdata;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    ahb_read(address, value);
    expect_equal($sformatf("read 0x%03h", address), value, want);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      ahb_read(STATUS, value);
      polls++;
    end while (value[0] && polls < 200);
    checks++;
    if (value[0]) begin
      fail("settings update still in flight");
    end
    polls = 0;
    while (set_valid && polls < 100) begin
      @(posedge core_clk);
      polls++;
    end
    repeat (2) @(posedge core_clk);
  endtask

  task automatic check_core(input logic enable, input int timeout, input int max_len);
    checks++;
    if (set_valid || taken_enable !== enable || taken_timeout !== 17'(timeout)
        || taken_max_len !== 16'(max_len)) begin
      fail($sformatf("core holds enable %0b timeout %0d max %0d, expected %0b %0d %0d",
                     taken_enable, taken_timeout, taken_max_len, enable, timeout, max_len));
    end
  endtask

  // statistics stimulus in the core domain
  logic [63:0] expected_stat [9];

  task automatic pulse_events(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge core_clk);
      frame_event = 1'($urandom_range(0, 1));
      oversize_event = $urandom_range(0, 3) == 0;
      write_error_event = $urandom_range(0, 4) == 0;
      for (int k = 0; k < N; k++) begin
        slice_event[k] = 7'($urandom_range(0, 127));
      end
      expected_stat[0] += 64'(frame_event);
      expected_stat[7] += 64'(write_error_event);
      expected_stat[8] += 64'(oversize_event);
      for (int k = 0; k < N; k++) begin
        for (int t = 0; t < 6; t++) begin
          expected_stat[t + 1] += 64'(slice_event[k][t]);
        end
      end
    end
    @(negedge core_clk);
    frame_event = 1'b0;
    oversize_event = 1'b0;
    write_error_event = 1'b0;
    slice_event = '0;
  endtask

  task automatic check_stats(input string when);
    logic [31:0] value;
    for (int t = 0; t < 9; t++) begin
      ahb_read(STAT + 12'(4 * t), value);
      expect_equal($sformatf("%s STAT_%0d", when, t), value, expected_stat[t][31:0]);
    end
  endtask

  logic [31:0] value;
  int          flushes_before;

  initial begin
    repeat (6) @(posedge fabric_clk);
    core_pin_n = 1'b1;
    fabric_pin_n = 1'b1;

    // reset values, and an access in the first cycle after the fabric reset
    @(posedge fabric_clk iff fabric_rst_n);
    check_read(CTRL, 32'h1);
    check_read(TIMEOUT, 32'd16384);
    check_read(MAX_LEN, 32'd65535);
    check_read(SLICES, 32'(N));
    check_read(VERSION, 32'h0001_0000);
    check_read(FLUSH, 32'h0);
    check_read(STAT, 32'h0);
    check_read(12'h100, 32'h0);
    expect_equal("hreadyout", 32'(hreadyout), 1);
    expect_equal("hresp", 32'(hresp), 0);

    // the core asks for a copy after its reset and gets the defaults
    wait_idle();
    check_core(1'b1, 16384, 65535);

    // writes, clamps, and ignored writes
    ahb_write(CTRL, 32'h0);
    ahb_read(STATUS, value);
    expect_equal("status after a write", value, 1);
    ahb_write(TIMEOUT, 32'd5000);
    ahb_write(MAX_LEN, 32'd4000);
    wait_idle();
    check_core(1'b0, 5000, 4000);
    ahb_write(MAX_LEN, 32'd70000);
    check_read(MAX_LEN, 32'd65535);
    ahb_write(MAX_LEN, 32'd100);
    check_read(MAX_LEN, 32'd1500);
    ahb_write(MAX_LEN, 32'd9000);
    ahb_write(SLICES, 32'd3);
    ahb_write(VERSION, 32'd3);
    ahb_write(STAT, 32'd3);
    ahb_write(12'h100, 32'd3);
    check_read(SLICES, 32'(N));
    check_read(VERSION, 32'h0001_0000);
    check_read(STAT, 32'h0);
    check_read(MAX_LEN, 32'd9000);
    ahb_write_read(TIMEOUT, 32'd777, value);
    expect_equal("read behind a write", value, 777);
    wait_idle();
    check_core(1'b0, 777, 9000);

    // flush-all is carried once
    flushes_before = flushes_taken;
    ahb_write(FLUSH, 32'h1);
    wait_idle();
    expect_equal("flushes", flushes_taken - flushes_before, 1);
    ahb_write(FLUSH, 32'h0);
    wait_idle();
    expect_equal("flushes after writing 0", flushes_taken - flushes_before, 1);

    // core reset alone: registers keep their values and the core gets them again
    ahb_write(MAX_LEN, 32'd4000);
    wait_idle();
    @(posedge core_clk);
    core_pin_n = 1'b0;
    repeat (5) @(posedge core_clk);
    core_pin_n = 1'b1;
    @(posedge core_clk iff core_rst_n);
    check_read(MAX_LEN, 32'd4000);
    wait_idle();
    check_core(1'b0, 777, 4000);

    // core reset in the middle of an update
    for (int delay = 0; delay < 12; delay++) begin
      fork
        ahb_write(TIMEOUT, 32'(1000 + delay));
        begin
          repeat (delay) @(posedge core_clk);
          core_pin_n = 1'b0;
          repeat (3) @(posedge core_clk);
          core_pin_n = 1'b1;
        end
      join
      wait_idle();
      check_core(1'b0, 1000 + delay, 4000);
    end

    // fabric reset in the middle of an update: the core keeps a whole set
    for (int delay = 0; delay < 12; delay++) begin
      logic [16:0] previous;
      previous = taken_timeout;
      fork
        ahb_write(TIMEOUT, 32'(2000 + delay));
        begin
          repeat (delay) @(posedge core_clk);
          fabric_pin_n = 1'b0;
          repeat (3) @(posedge fabric_clk);
          fabric_pin_n = 1'b1;
        end
      join
      @(posedge fabric_clk iff fabric_rst_n);
      check_read(TIMEOUT, 32'd16384);
      repeat (40) @(posedge fabric_clk);
      checks++;
      if (set_valid || taken_enable !== 1'b0 || taken_max_len !== 16'd4000
          || (taken_timeout !== 17'(2000 + delay) && taken_timeout !== previous)) begin
        fail($sformatf("core holds timeout %0d max %0d after a fabric reset", taken_timeout,
                       taken_max_len));
      end
      ahb_write(MAX_LEN, 32'd4000);
      ahb_write(CTRL, 32'h0);
      wait_idle();
    end
    ahb_write(TIMEOUT, 32'd3000);
    wait_idle();
    check_core(1'b0, 3000, 4000);

    // statistics arrive within two snapshot periods
    pulse_events(3000);
    repeat (2 * 1024 + 200) @(posedge core_clk);
    check_stats("counted");

    // a core reset alone keeps the readable counters
    core_pin_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_pin_n = 1'b1;
    @(posedge core_clk iff core_rst_n);
    check_stats("after a core reset");
    pulse_events(500);
    repeat (2 * 1024 + 200) @(posedge core_clk);
    check_stats("counted after a core reset");

    // a fabric reset clears them
    fabric_pin_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    fabric_pin_n = 1'b1;
    @(posedge fabric_clk iff fabric_rst_n);
    for (int t = 0; t < 9; t++) begin
      expected_stat[t] = 0;
    end
    check_stats("after a fabric reset");
    pulse_events(700);
    repeat (2 * 1024 + 200) @(posedge core_clk);
    check_stats("counted after a fabric reset");

    if (errors == 0) begin
      $display("tile_regs_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("tile_regs_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("tile_regs_tb: time out");
    $finish;
  end

endmodule
