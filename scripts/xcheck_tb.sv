// Four-state check that no control output of lro_tile is unknown once a reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 4000;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic [127:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awid;
  logic m_axi_awvalid;
  logic m_axi_awready = 1;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready = 1;
  logic [3:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 0;
  logic m_axi_bready;
  logic [191:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready = 1;
  logic buf_req_op;
  logic [15:0] buf_req_virtqueue;
  logic [15:0] buf_req_id;
  logic [7:0] buf_req_tag;
  logic buf_req_valid;
  logic buf_req_ready = 1;
  logic [63:0] buf_rsp_address = '0;
  logic [15:0] buf_rsp_length = '0;
  logic [15:0] buf_rsp_id = '0;
  logic buf_rsp_status = 0;
  logic [7:0] buf_rsp_tag = '0;
  logic buf_rsp_valid = 0;
  logic buf_rsp_ready;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  lro_tile dut (.*);

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #1.25 fabric_clk = !fabric_clk;
  end

  // Design assertions are held off until the resets have reached every register,
  // because before that their enables are themselves unknown.
  initial $assertoff(0, dut);

  // cycles since each reset fell, saturating
  int core_low = 0;
  int fabric_low = 0;
  bit core_known = 0;
  bit fabric_known = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  int unknowns = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && core_low < SETTLE_CYCLES)
      core_low++;
    if (core_low >= SETTLE_CYCLES)
      core_known = 1;
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b0 && fabric_low < SETTLE_CYCLES)
      fabric_low++;
    if (fabric_low >= SETTLE_CYCLES)
      fabric_known = 1;
  end

  // core-domain control outputs, checked in the middle of every cycle
  always @(negedge core_clk) begin
    if (core_known) begin
      core_checks++;
      check_bit("s_axis_tready", s_axis_tready);
      check_bit("m_axi_awvalid", m_axi_awvalid);
      check_bit("m_axi_wvalid", m_axi_wvalid);
      check_bit("m_axi_wlast", m_axi_wlast);
      check_bit("m_axi_bready", m_axi_bready);
      check_bit("cpl_valid", cpl_valid);
      check_bit("buf_req_valid", buf_req_valid);
      check_bit("buf_rsp_ready", buf_rsp_ready);
      for (int i = 0; i < 20; i++)
        check_bit($sformatf("scan_out[%0d]", i), scan_out[i]);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_known) begin
      fabric_checks++;
      check_bit("ahb_hreadyout", ahb_hreadyout);
      check_bit("ahb_hresp", ahb_hresp);
    end
  end

  // unknown cycles per output
  longint unsigned cycle = 0;
  int unknown_count [string];
  longint unsigned unknown_first [string];
  longint unsigned unknown_last [string];

  always @(posedge core_clk)
    cycle++;

  function automatic void check_bit(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = cycle;
      end
      unknown_count[name]++;
      unknown_last[name] = cycle;
    end
  endfunction

  // host side: buffers for every request, a B response for every burst
  int unsigned next_buffer = 1;
  logic [3:0] burst_ids [$];
  int b_delay = 0;
  int bursts = 0;
  int elements = 0;

  always @(posedge core_clk) begin
    if (buf_rsp_valid === 1'b1 && buf_rsp_ready === 1'b1)
      buf_rsp_valid <= 0;
    if (buf_req_valid === 1'b1 && buf_req_ready === 1'b1 && buf_req_op === 1'b0) begin
      buf_rsp_valid <= 1;
      buf_rsp_address <= 64'h0000_0040_0000_0000 + 64'(next_buffer) * 64'h1_0000;
      buf_rsp_length <= 16'd4096;
      buf_rsp_id <= 16'(next_buffer);
      buf_rsp_status <= 1;
      buf_rsp_tag <= buf_req_tag;
      next_buffer++;
    end
    if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
      burst_ids.push_back(m_axi_awid);
      bursts++;
    end
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1)
      elements++;
    if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1)
      m_axi_bvalid <= 0;
    if (b_delay > 0)
      b_delay--;
    else if (burst_ids.size() > 0 && !(m_axi_bvalid === 1'b1 && m_axi_bready !== 1'b1)) begin
      m_axi_bvalid <= 1;
      m_axi_bid <= burst_ids.pop_front();
      b_delay = 5;
    end
    if (core_rst_n === 1'b0) begin
      burst_ids.delete();
      m_axi_bvalid <= 0;
      buf_rsp_valid <= 0;
    end
  end

  // one AHB-Lite write, address and data phases on two fabric edges
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1;
    ahb_haddr <= address;
    @(posedge fabric_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= data;
  endtask

  // A keyed IPv4 TCP frame with 14-byte Ethernet header and a payload of the given length
  task automatic send_frame(int flow, int seq_number, int payload, bit keyed);
    logic [7:0] bytes [];
    int length = 54 + payload;
    int beats = (length + 31) / 32;
    bytes = new[length];
    foreach (bytes[i])
      bytes[i] = 8'(i * 7 + flow);
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[15] = 8'h00;
    bytes[16] = 8'((40 + payload) >> 8);
    bytes[17] = 8'(40 + payload);
    bytes[20] = 8'h40;
    bytes[21] = 8'h00;
    bytes[23] = 8'd6;
    bytes[26] = 8'd10;
    bytes[29] = 8'(flow);
    bytes[30] = 8'd10;
    bytes[33] = 8'd200;
    bytes[38] = 8'(seq_number >> 24);
    bytes[39] = 8'(seq_number >> 16);
    bytes[40] = 8'(seq_number >> 8);
    bytes[41] = 8'(seq_number);
    bytes[46] = 8'h50;
    bytes[47] = 8'h10;
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_tvalid <= 1;
      for (int i = 0; i < 32; i++) begin
        s_axis_tdata[8 * i +: 8] <= (32 * beat + i < length) ? bytes[32 * beat + i] : 8'h00;
        s_axis_tkeep[i] <= 32 * beat + i < length;
      end
      s_axis_tlast <= beat == beats - 1;
      s_axis_tuser <= beat == 0 ? {97'd0, keyed, 16'(flow % 4), 7'd34, 7'd14} : '0;
      do
        @(posedge core_clk);
      while (s_axis_tready !== 1'b1);
    end
    s_axis_tvalid <= 0;
    s_axis_tlast <= 0;
  endtask

  task automatic traffic(int first_sequence);
    for (int flow = 0; flow < 6; flow++)
      for (int segment = 0; segment < 3; segment++)
        send_frame(flow, first_sequence + 100 * segment, 100, 1);
    send_frame(7, 0, 40, 0);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1;
    fabric_rst_n <= 1;
    repeat (4) @(posedge core_clk);
    $asserton(0, dut);

    // settings and traffic
    ahb_write(12'h00C, 32'd3000);
    ahb_write(12'h008, 32'd600);
    repeat (200) @(posedge core_clk);
    traffic(1000);
    ahb_write(12'h004, 32'd1);
    repeat (300) @(posedge core_clk);

    // core reset alone in mid-traffic
    fork
      traffic(5000);
      begin
        repeat (30) @(posedge core_clk);
        core_rst_n <= 0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1;
      end
    join_any
    disable fork;
    s_axis_tvalid <= 0;
    repeat (300) @(posedge core_clk);

    // fabric reset alone
    @(posedge fabric_clk);
    fabric_rst_n <= 0;
    repeat (8) @(posedge fabric_clk);
    fabric_rst_n <= 1;
    traffic(9000);
    ahb_write(12'h004, 32'd1);
    repeat (RUN_CYCLES - 1500) @(posedge core_clk);

    foreach (unknown_count[name])
      $display("xcheck: unknown %s in %0d checks, first at core cycle %0d, last at %0d", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    $display("xcheck: done core_checks=%0d fabric_checks=%0d unknowns=%0d buffers=%0d bursts=%0d elements=%0d",
             core_checks, fabric_checks, unknowns, next_buffer - 1, bursts, elements);
    if (unknowns > 0)
      $error("control outputs were unknown");
    $finish;
  end

endmodule
