// Self-checking testbench of lro_tile, acting as the host
`timescale 1ns/1ps

module lro_tile_tb;

  localparam int STIM_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int MAX_UNITS = 8192;
  localparam int MAX_STREAMS = 1024;
  localparam int HEADER_BYTES = 160;
  localparam int NUM_SLOTS = 16384;
  localparam int SLICES = 6;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int STALL_CYCLES = 8000;
  localparam int SETTINGS_FETCH_CYCLES = 32;
  localparam int MAX_ERRORS = 20;
  localparam longint unsigned BUFFER_BASE = 64'h0000_0040_0000_0000;
  // slots 128 KiB apart, so that a 65,535-byte buffer at its slot's offset
  // of up to 4,032 bytes stays clear of the next slot
  localparam int SLOT_SHIFT = 17;
  // a stray response names this buffer, which lies outside every slot
  localparam longint unsigned STRAY_ADDRESS = BUFFER_BASE + 64'h8000_0000;
  localparam int STRAY_ID = 16'hFFFF;

  // bytes of a first buffer that the IPv4 rewrite may change: 12 + l3_offset + 2 to
  // 12 + l3_offset + 11 for every l3_offset from 14 to 26
  localparam longint unsigned REWRITE_FIRST = 28;
  localparam longint unsigned REWRITE_LAST = 49;

  // stimulus opcodes
  localparam int OP_FRAME = 8'h01;
  localparam int OP_IDLE = 8'h02;
  localparam int OP_AHB_WRITE = 8'h03;
  localparam int OP_AHB_READ = 8'h04;
  localparam int OP_AHB_WAIT = 8'h05;
  localparam int OP_AHB_CHECK = 8'h06;
  localparam int OP_HOST = 8'h07;
  localparam int OP_CORE_RESET = 8'h08;
  localparam int OP_FABRIC_RESET = 8'h09;
  localparam int OP_DRAIN = 8'h0A;
  localparam int OP_WINDOW_START = 8'h0B;
  localparam int OP_WINDOW_END = 8'h0C;
  localparam int OP_TIME_MARK = 8'h0D;
  localparam int OP_NOT_BEFORE = 8'h0E;
  localparam int OP_END = 8'h0F;
  localparam int OP_RATE_CHECK = 8'h10;
  localparam int OP_CORE_RESET_AT_B = 8'h12;
  localparam int OP_READ_HOST_COUNT = 8'h13;
  localparam int OP_CORE_RESET_MID_BURST = 8'h14;
  localparam int OP_CORE_FABRIC_RESET = 8'h15;
  localparam int OP_STRAY_RESPONSE = 8'h16;
  localparam int OP_DRAIN_OTHERS = 8'h18;
  localparam int OP_SCAN_SHIFT = 8'h1A;

  // host settings
  localparam int HOST_BUF_LATENCY_MIN = 1;
  localparam int HOST_BUF_LATENCY_MAX = 2;
  localparam int HOST_BUF_IN_ORDER = 3;
  localparam int HOST_NONE_VQ = 4;
  localparam int HOST_BUF_LENGTH = 5;
  localparam int HOST_MISALIGN_VQ = 6;
  localparam int HOST_B_LATENCY_MIN = 7;
  localparam int HOST_B_LATENCY_MAX = 8;
  localparam int HOST_B_ERROR_PERIOD = 9;
  localparam int HOST_AWREADY_PERCENT = 10;
  localparam int HOST_WREADY_PERCENT = 11;
  localparam int HOST_CPL_READY_PERCENT = 12;
  localparam int HOST_BUF_REQ_READY_PERCENT = 13;
  localparam int HOST_ID_SCRAMBLE = 14;
  localparam int HOST_SEED = 15;
  localparam int HOST_B_LATENCY_ID_MIN = 16;
  localparam int HOST_B_LATENCY_ID_MAX = 17;
  localparam int HOST_REFUSE_NEXT = 18;
  localparam int HOST_HOLD_B = 19;
  localparam int HOST_REPOST = 20;
  localparam int HOST_BUF_HOLD = 21;
  localparam int HOST_HOLD_NEXT = 22;
  localparam int HOST_REFUSE_MISALIGNED = 23;
  localparam int ALL_VQS = 16'hFFFF;

  // expected-result records
  localparam int REC_STREAM = 8'hA1;
  localparam int REC_UNIT = 8'hA2;
  localparam int REC_SLICE = 8'hA3;
  localparam int REC_END = 8'hAF;

  // unit flags
  localparam int BOUNDARY_REQUIRED = 0;
  localparam int BOUNDARY_FREE = 1;
  localparam int BOUNDARY_FORBIDDEN = 2;

  // buffer slot states
  localparam int SLOT_FREE = 0;
  localparam int SLOT_HANDED = 1;
  localparam int SLOT_USED = 2;
  localparam int SLOT_RETIRED = 3;

  localparam int AHB_STATUS = 12'h010;

  localparam real SHIFT_PERIOD_NS = 10.0;

  // DUT ports
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic [127:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awid;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [191:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready;
  logic buf_req_op;
  logic [15:0] buf_req_virtqueue;
  logic [15:0] buf_req_id;
  logic [7:0] buf_req_tag;
  logic buf_req_valid;
  logic buf_req_ready;
  logic [63:0] buf_rsp_address;
  logic [15:0] buf_rsp_length;
  logic [15:0] buf_rsp_id;
  logic buf_rsp_status;
  logic [7:0] buf_rsp_tag;
  logic buf_rsp_valid;
  logic buf_rsp_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  lro_tile dut (.*);

  // run state
  string test_name;
  real period_ns;
  bit shifting;
  int errors;
  longint unsigned cycle;
  int core_epoch;
  bit checks_on;
  bit finished;
  bit verbose;
  longint unsigned reset_release_cycle;
  longint unsigned fabric_release_cycle;
  int unsigned random_state;
  int unsigned extra_seed;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int draw(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 0;
    #(period_ns * 0.37);
    forever #(shifting ? period_ns / 2.0 : period_ns * 1.25) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // case files

  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] expect_words [0:EXPECT_WORDS-1];

  int stream_index [string];
  int stream_first [0:MAX_STREAMS-1];
  int stream_end [0:MAX_STREAMS-1];
  int stream_head [0:MAX_STREAMS-1];
  int stream_vq [0:MAX_STREAMS-1];
  int streams;

  int unit_flags [0:MAX_UNITS-1];
  int unit_epoch [0:MAX_UNITS-1];
  int unit_slice [0:MAX_UNITS-1];
  int unit_hdr_len [0:MAX_UNITS-1];
  int unit_len [0:MAX_UNITS-1];
  int unsigned unit_seed [0:MAX_UNITS-1];
  int unsigned unit_seq [0:MAX_UNITS-1];
  int unit_corrupt_at [0:MAX_UNITS-1];
  int unit_corrupt_xor [0:MAX_UNITS-1];
  int unit_l3 [0:MAX_UNITS-1];
  int unit_max_len [0:MAX_UNITS-1];
  int unit_pad [0:MAX_UNITS-1];
  int unit_mark [0:MAX_UNITS-1];
  byte unsigned unit_header [0:MAX_UNITS*HEADER_BYTES-1];
  int units;

  int expected_used [0:SLICES-1];
  int expected_requests [0:SLICES-1];
  int expected_packets [0:SLICES-1];
  bit expected_checked [0:SLICES-1];
  bit expected_requests_bound [0:SLICES-1];
  int expected_epoch;

  function automatic string stream_key(int vq, int unsigned saddr, int unsigned daddr,
                                       int unsigned ports);
    return $sformatf("%0d:%08x:%08x:%08x", vq, saddr, daddr, ports);
  endfunction

  task automatic load_expected();
    int position;
    int kind;
    int count;
    int stream;
    int word;
    position = 0;
    streams = 0;
    units = 0;
    forever begin
      word = expect_words[position];
      kind = word[31:24];
      count = word[15:0];
      if (kind == REC_END) begin
        break;
      end else if (kind == REC_STREAM) begin
        stream = streams;
        streams++;
        stream_index[stream_key(expect_words[position + 1], expect_words[position + 2],
                                expect_words[position + 3], expect_words[position + 4])] = stream;
        stream_vq[stream] = expect_words[position + 1];
        stream_first[stream] = units;
        stream_head[stream] = units;
        stream_end[stream] = units + expect_words[position + 5];
      end else if (kind == REC_UNIT) begin
        word = expect_words[position + 1];
        unit_flags[units] = word[7:0];
        unit_epoch[units] = word[15:8];
        unit_slice[units] = word[18:16];
        unit_hdr_len[units] = word[31:24];
        word = expect_words[position + 2];
        unit_len[units] = word[15:0];
        unit_seed[units] = word[31:16];
        unit_seq[units] = expect_words[position + 3];
        word = expect_words[position + 4];
        unit_corrupt_at[units] = word[15:0];
        unit_corrupt_xor[units] = word[23:16];
        unit_l3[units] = word[30:24];
        word = expect_words[position + 5];
        unit_max_len[units] = word[15:0];
        unit_pad[units] = word[31:16];
        unit_mark[units] = expect_words[position + 6];
        for (int i = 0; i < unit_hdr_len[units]; i++) begin
          word = expect_words[position + 7 + i / 4];
          unit_header[units * HEADER_BYTES + i] = word[8 * (i % 4) +: 8];
        end
        units++;
      end else if (kind == REC_SLICE) begin
        word = expect_words[position + 1];
        expected_epoch = word[15:8];
        expected_checked[word[2:0]] = word[16];
        expected_requests_bound[word[2:0]] = word[17];
        expected_used[word[2:0]] = expect_words[position + 2];
        expected_requests[word[2:0]] = expect_words[position + 3];
        expected_packets[word[2:0]] = expect_words[position + 4];
      end else begin
        $display("ERROR: unreadable expected-result file at word %0d", position);
        errors++;
        break;
      end
      position += count;
    end
  endtask

  // host settings

  int buf_latency_min [int];
  int buf_latency_max [int];
  int buf_length [int];
  bit none_vq [int];
  int refuse_next [int];
  int refuse_skip [int];
  bit refuse_misaligned [int];
  int hold_next [int];
  int hold_skip [int];
  bit misalign_vq [int];
  bit buf_in_order;
  int b_latency_min;
  int b_latency_max;
  int hold_b_id;
  int hold_b_skip;
  int hold_b_latency;
  int b_latency_id_min [int];
  int b_latency_id_max [int];
  int b_error_period;
  int awready_percent;
  int wready_percent;
  int cpl_ready_percent;
  int buf_req_ready_percent;
  bit id_scramble;
  bit repost;
  bit buf_hold;

  function automatic int setting_of(ref int table_of [int], input int vq, input int fallback);
    if (table_of.exists(vq))
      return table_of[vq];
    if (table_of.exists(ALL_VQS))
      return table_of[ALL_VQS];
    return fallback;
  endfunction

  task automatic host_setting(int item, int unsigned value);
    int vq;
    vq = value[31:16];
    case (item)
      HOST_BUF_LATENCY_MIN: buf_latency_min[vq] = value[15:0];
      HOST_BUF_LATENCY_MAX: buf_latency_max[vq] = value[15:0];
      HOST_BUF_IN_ORDER: buf_in_order = value[0];
      HOST_NONE_VQ: none_vq[vq] = value[0];
      HOST_BUF_LENGTH: buf_length[vq] = value[15:0];
      HOST_MISALIGN_VQ: misalign_vq[vq] = value[0];
      HOST_B_LATENCY_MIN: b_latency_min = value;
      HOST_B_LATENCY_MAX: b_latency_max = value;
      HOST_B_ERROR_PERIOD: b_error_period = value;
      HOST_AWREADY_PERCENT: awready_percent = value;
      HOST_WREADY_PERCENT: wready_percent = value;
      HOST_CPL_READY_PERCENT: cpl_ready_percent = value;
      HOST_BUF_REQ_READY_PERCENT: buf_req_ready_percent = value;
      HOST_ID_SCRAMBLE: id_scramble = value[0];
      HOST_SEED: random_state = 32'h9E3779B9 ^ ((value + extra_seed) * 32'h01000193);
      HOST_B_LATENCY_ID_MIN: b_latency_id_min[vq] = value[15:0];
      HOST_REFUSE_NEXT: begin
        refuse_skip[vq] = value[15:8];
        refuse_next[vq] = value[7:0];
      end
      HOST_HOLD_B: begin
        hold_b_id = value[31:28];
        hold_b_skip = value[27:16];
        hold_b_latency = value[15:0];
      end
      HOST_B_LATENCY_ID_MAX: b_latency_id_max[vq] = value[15:0];
      HOST_REPOST: repost = value[0];
      HOST_BUF_HOLD: buf_hold = value[0];
      HOST_HOLD_NEXT: begin
        hold_skip[vq] = value[15:8];
        hold_next[vq] = value[7:0];
      end
      HOST_REFUSE_MISALIGNED: refuse_misaligned[vq] = value[0];
      default: fail($sformatf("unknown host setting %0d", item));
    endcase
  endtask

  // guest buffers and memory

  int slot_state [0:NUM_SLOTS-1];
  int slot_vq [0:NUM_SLOTS-1];
  int slot_id [0:NUM_SLOTS-1];
  int slot_length [0:NUM_SLOTS-1];
  int slot_slice [0:NUM_SLOTS-1];
  int slot_pending [0:NUM_SLOTS-1];
  int slot_next [0:NUM_SLOTS-1];
  int slot_element_len [0:NUM_SLOTS-1];
  longint unsigned slot_address [0:NUM_SLOTS-1];
  int id_slot [int];
  int next_slot;
  int released_slots [$];
  logic [7:0] guest [longint unsigned];

  int requests_of [0:SLICES-1];
  int handed_of [0:SLICES-1];
  int used_of [0:SLICES-1];
  int released_of [0:SLICES-1];
  int packets_of [0:SLICES-1];
  int outstanding_of [0:SLICES-1];
  int werr_responses [0:SLICES-1];
  int werr_elements [0:SLICES-1];
  longint unsigned last_werr_response [0:SLICES-1];
  longint unsigned last_werr_element [0:SLICES-1];
  int handed_now;

  function automatic longint unsigned slot_base(int slot);
    return BUFFER_BASE + (longint'(slot) << SLOT_SHIFT) + longint'((slot * 32'h1C0) & 32'hFC0);
  endfunction

  function automatic int slot_of_address(longint unsigned address);
    longint unsigned offset;
    if (address < BUFFER_BASE)
      return -1;
    offset = (address - BUFFER_BASE) >> SLOT_SHIFT;
    if (offset >= NUM_SLOTS)
      return -1;
    return int'(offset);
  endfunction

  // With repost set, a released buffer goes out again first, as a host that
  // recycles its buffers at once would do.
  function automatic int allocate_slot();
    while (repost && released_slots.size() > 0) begin
      int slot;
      slot = released_slots.pop_back();
      if (slot_state[slot] == SLOT_FREE)
        return slot;
    end
    for (int tries = 0; tries < NUM_SLOTS; tries++) begin
      int slot;
      slot = next_slot;
      next_slot = (next_slot + 1) % NUM_SLOTS;
      if (slot_state[slot] == SLOT_FREE)
        return slot;
    end
    return -1;
  endfunction

  task automatic forget_bytes(int slot);
    longint unsigned address;
    longint unsigned current;
    longint unsigned limit;
    bit more;
    address = slot_address[slot];
    limit = BUFFER_BASE + (longint'(slot + 1) << SLOT_SHIFT);
    if (!guest.exists(address) && !guest.next(address))
      return;
    while (address < limit) begin
      current = address;
      more = guest.next(address);
      guest.delete(current);
      if (!more)
        break;
    end
  endtask

  task automatic retire_slot(int slot, int state);
    forget_bytes(slot);
    id_slot.delete((slot_vq[slot] << 16) | slot_id[slot]);
    slot_state[slot] = state;
    handed_now--;
  endtask

  // host queues

  typedef struct {
    int vq;
    int tag;
    longint unsigned due;
    bit held;
  } request_t;

  typedef struct {
    longint unsigned address;
    int length;
    int id;
    int slot;
    int beat;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
  } beat_t;

  typedef struct {
    int id;
    int slot;
    bit error;
    longint unsigned due;
  } response_t;

  logic drive_bvalid;
  logic [3:0] drive_bid;
  logic [1:0] drive_bresp;
  logic drive_rsp_valid;
  logic drive_rsp_status;
  logic [63:0] drive_rsp_address;
  logic [15:0] drive_rsp_length;
  logic [15:0] drive_rsp_id;
  logic [7:0] drive_rsp_tag;

  request_t requests [$];
  burst_t bursts [$];
  beat_t beats [$];
  response_t responses [$];
  int burst_count;
  int error_responses;
  int refused_responses;
  bit rsp_busy;
  int rsp_slot;
  bit rsp_stray;
  int stray_state;
  bit stray_status;
  bit stray_handshake;
  bit force_req_ready;
  bit b_busy;
  response_t b_current;
  int assembly_head [int];
  int assembly_tail [int];
  int assembly_count [int];
  int elements_seen;
  int packets_checked;

  // previous-cycle copies for the stability checks
  logic previous_awvalid;
  logic previous_awready;
  logic [78:0] previous_aw;
  logic previous_wvalid;
  logic previous_wready;
  logic [288:0] previous_w;
  logic previous_cpl_valid;
  logic previous_cpl_ready;
  logic [191:0] previous_cpl;
  logic previous_req_valid;
  logic previous_req_ready;
  logic [40:0] previous_req;

  task automatic host_reset();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (slot_state[slot] == SLOT_HANDED || slot_state[slot] == SLOT_USED)
        retire_slot(slot, SLOT_RETIRED);
    end
    handed_now = 0;
    requests.delete();
    bursts.delete();
    beats.delete();
    responses.delete();
    assembly_head.delete();
    assembly_tail.delete();
    assembly_count.delete();
    rsp_busy = 0;
    rsp_stray = 0;
    stray_state = 0;
    force_req_ready = 0;
    b_busy = 0;
    for (int s = 0; s < SLICES; s++) begin
      requests_of[s] = 0;
      handed_of[s] = 0;
      used_of[s] = 0;
      released_of[s] = 0;
      packets_of[s] = 0;
      outstanding_of[s] = 0;
      werr_responses[s] = 0;
      werr_elements[s] = 0;
    end
    core_epoch++;
    for (int stream = 0; stream < streams; stream++) begin
      while (stream_head[stream] < stream_end[stream]
             && unit_epoch[stream_head[stream]] < core_epoch)
        stream_head[stream]++;
    end
  endtask

  // packet check

  logic [7:0] packet [0:70000];
  int packet_len;

  function automatic byte unsigned payload_byte(int unsigned seed, int unsigned seq_number);
    int unsigned value;
    value = seq_number * 32'h9D + seed * 32'h3B + (seq_number >> 8) * 32'h17;
    return value[7:0];
  endfunction

  function automatic int ones_add(int a, int b);
    int sum;
    sum = a + b;
    return (sum & 16'hFFFF) + (sum >> 16);
  endfunction

  task automatic check_packet(int key, logic [191:0] last_element);
    int slot;
    int count;
    int stream;
    int head;
    int first;
    int l3;
    int l4;
    int ihl;
    int offset;
    int payload_end;
    int taken;
    int expected_flags;
    int expected_gso;
    int expected_hdr_len;
    int expected_gso_size;
    int expected_segments;
    bit ok;
    bit keyed;
    logic [95:0] vnet;
    int unsigned saddr;
    int unsigned daddr;
    int unsigned ports;
    int vq;
    string where;

    // rebuild the packet from its buffers
    slot = assembly_head[key];
    count = assembly_count[key];
    packet_len = 0;
    ok = 1;
    for (int element = 0; element < count; element++) begin
      int start;
      start = (element == 0) ? 12 : 0;
      if (slot_pending[slot] != 0)
        fail($sformatf("last element of a packet sent before the B response of a write into its buffer %0d",
                       slot_id[slot]));
      if (element == 0) begin
        for (int i = 0; i < 12; i++)
          if (guest.exists(slot_address[slot] + i)) begin
            fail($sformatf("header space of buffer %0d written", slot_id[slot]));
            break;
          end
      end
      for (int i = start; i < slot_element_len[slot] && packet_len < 70000; i++) begin
        if (!guest.exists(slot_address[slot] + i)) begin
          if (ok)
            fail($sformatf("byte %0d of buffer %0d (vq %0d) reported but never written",
                           i, slot_id[slot], slot_vq[slot]));
          ok = 0;
          packet[packet_len] = 0;
        end else begin
          packet[packet_len] = guest[slot_address[slot] + i];
        end
        packet_len++;
      end
      slot = slot_next[slot];
    end
    vq = last_element[47:32];
    vnet = last_element[175:80];

    // find its stream
    l3 = 14;
    while (l3 < 40 && packet_len > l3 && ((packet[l3 - 2] == 8'h81 && packet[l3 - 1] == 8'h00)
                                          || (packet[l3 - 2] == 8'h88 && packet[l3 - 1] == 8'hA8)))
      l3 += 4;
    if (packet_len < l3 + 20) begin
      fail($sformatf("packet of %0d bytes on vq %0d is too short to parse", packet_len, vq));
      return;
    end
    ihl = packet[l3] & 15;
    l4 = l3 + 4 * ihl;
    saddr = {packet[l3 + 12], packet[l3 + 13], packet[l3 + 14], packet[l3 + 15]};
    daddr = {packet[l3 + 16], packet[l3 + 17], packet[l3 + 18], packet[l3 + 19]};
    ports = {packet[l4], packet[l4 + 1], packet[l4 + 2], packet[l4 + 3]};
    where = stream_key(vq, saddr, daddr, ports);
    if (!stream_index.exists(where)) begin
      fail($sformatf("packet of unknown flow %s, %0d bytes", where, packet_len));
      return;
    end
    stream = stream_index[where];
    head = stream_head[stream];
    if (head >= stream_end[stream] || unit_epoch[head] != core_epoch) begin
      fail($sformatf("flow %s delivered more packets than expected", where));
      return;
    end
    first = head;
    keyed = unit_flags[first][3];
    l3 = unit_l3[first];
    if (unit_flags[first][1:0] == BOUNDARY_FORBIDDEN)
      fail($sformatf("flow %s: packet starts at segment %0d, inside a merge (seq %08x)",
                     where, first - stream_first[stream], unit_seq[first]));

    // header, with the length and checksum rewritten for keyed packets
    for (int i = 0; i < unit_hdr_len[first] && i < packet_len; i++) begin
      byte unsigned expected;
      expected = unit_header[first * HEADER_BYTES + i];
      if (keyed) begin
        int old_length;
        int new_length;
        int old_checksum;
        int checksum;
        old_length = {unit_header[first * HEADER_BYTES + l3 + 2],
                      unit_header[first * HEADER_BYTES + l3 + 3]};
        old_checksum = {unit_header[first * HEADER_BYTES + l3 + 10],
                        unit_header[first * HEADER_BYTES + l3 + 11]};
        new_length = packet_len - l3;
        checksum = ones_add(ones_add(~old_checksum & 16'hFFFF, ~old_length & 16'hFFFF), new_length);
        checksum = ~checksum & 16'hFFFF;
        if (i == l3 + 2) expected = new_length[15:8];
        if (i == l3 + 3) expected = new_length[7:0];
        if (i == l3 + 10) expected = checksum[15:8];
        if (i == l3 + 11) expected = checksum[7:0];
      end
      // a packet cut short by a refused buffer may keep either length
      if (unit_flags[first][6] && (i == l3 + 2 || i == l3 + 3 || i == l3 + 10 || i == l3 + 11))
        continue;
      if (packet[i] !== expected) begin
        fail($sformatf("flow %s segment %0d: header byte %0d is %02x, expected %02x",
                       where, first - stream_first[stream], i, packet[i], expected));
        break;
      end
    end

    // payload, segment by segment
    offset = unit_hdr_len[first];
    payload_end = packet_len - unit_pad[first];
    taken = 0;
    while (1) begin
      int unit;
      unit = head + taken;
      if (unit >= stream_end[stream] || unit_epoch[unit] != core_epoch) begin
        fail($sformatf("flow %s: packet holds %0d payload bytes more than the segments sent",
                       where, payload_end - offset));
        break;
      end
      if (taken > 0) begin
        if (unit_flags[unit][1:0] == BOUNDARY_REQUIRED || unit_flags[unit][2])
          fail($sformatf("flow %s: segment %0d (seq %08x) merged where the model closes",
                         where, unit - stream_first[stream], unit_seq[unit]));
        if (unit_flags[first][2])
          fail($sformatf("flow %s: segment delivered alone has company", where));
      end
      for (int i = 0; i < unit_len[unit] && offset + i < payload_end; i++) begin
        byte unsigned expected;
        expected = payload_byte(unit_seed[unit], unit_seq[unit] + i);
        if (i == unit_corrupt_at[unit])
          expected ^= unit_corrupt_xor[unit][7:0];
        if (packet[offset + i] !== expected) begin
          fail($sformatf("flow %s segment %0d: payload byte %0d is %02x, expected %02x",
                         where, unit - stream_first[stream], i, packet[offset + i], expected));
          break;
        end
      end
      offset += unit_len[unit];
      if (unit_flags[unit][6] && offset > payload_end)
        offset = payload_end;
      taken++;
      if (offset >= payload_end)
        break;
    end
    if (offset != payload_end)
      fail($sformatf("flow %s: packet ends inside segment %0d", where, head + taken - 1 - stream_first[stream]));
    for (int i = payload_end; i < packet_len; i++)
      if (packet[i] !== 8'h00) begin
        fail($sformatf("flow %s: padding byte %0d is %02x", where, i, packet[i]));
        break;
      end
    if (head + taken < stream_end[stream] && unit_epoch[head + taken] == core_epoch
        && unit_flags[head + taken][1:0] == BOUNDARY_FORBIDDEN)
      fail($sformatf("flow %s: packet closed before segment %0d, where the model merges",
                     where, head + taken - stream_first[stream]));
    if (taken > 255)
      fail($sformatf("flow %s: %0d segments in one packet", where, taken));
    if (keyed && taken > 1 && packet_len - l3 > unit_max_len[head + taken - 1])
      fail($sformatf("flow %s: IPv4 length %0d over the limit %0d", where, packet_len - l3,
                     unit_max_len[head + taken - 1]));

    // virtio-net header
    expected_segments = taken;
    if (!keyed) begin
      expected_flags = 0;
      expected_gso = 0;
      expected_hdr_len = 0;
      expected_gso_size = 0;
      expected_segments = 0;
    end else if (taken >= 2) begin
      expected_flags = 6;
      expected_gso = 1;
      expected_hdr_len = unit_hdr_len[first];
      expected_gso_size = unit_len[first];
    end else begin
      expected_flags = unit_flags[first][4] && !unit_flags[first][6] ? 2 : 0;
      expected_gso = 0;
      expected_hdr_len = unit_hdr_len[first];
      expected_gso_size = 0;
      expected_segments = 0;
    end
    if (vnet[7:0] != expected_flags[7:0] || vnet[15:8] != expected_gso[7:0]
        || vnet[31:16] != expected_hdr_len[15:0] || vnet[47:32] != expected_gso_size[15:0]
        || vnet[63:48] != expected_segments[15:0] || vnet[79:64] != 0
        || vnet[95:80] != count[15:0])
      fail($sformatf("flow %s segment %0d: virtio-net header %h, expected flags %0d gso %0d hdr_len %0d gso_size %0d csum_start %0d num_buffers %0d",
                     where, first - stream_first[stream], vnet, expected_flags, expected_gso,
                     expected_hdr_len, expected_gso_size, expected_segments, count));

    // buffers: right slice, nothing beyond a strict packet's bytes
    slot = assembly_head[key];
    for (int element = 0; element < count; element++) begin
      int next;
      next = slot_next[slot];
      if (slot_slice[slot] != unit_slice[first])
        fail($sformatf("flow %s: buffer %0d was requested by slice %0d, the flow is on slice %0d",
                       where, slot_id[slot], slot_slice[slot], unit_slice[first]));
      if (unit_flags[first][5] && element == count - 1) begin
        longint unsigned address;
        address = slot_address[slot] + slot_element_len[slot];
        if (guest.exists(address) || (guest.next(address)
                                      && address < slot_address[slot] + slot_length[slot]))
          fail($sformatf("flow %s: byte written beyond the packet in buffer %0d", where,
                         slot_id[slot]));
      end
      used_of[slot_slice[slot]]++;
      retire_slot(slot, SLOT_FREE);
      slot = next;
    end
    packets_of[unit_slice[first]]++;
    stream_head[stream] = head + taken;
    packets_checked++;
    assembly_head.delete(key);
    assembly_tail.delete(key);
    assembly_count.delete(key);
  endtask

  // host side of the core ports

  task automatic take_element();
    int vq;
    int id;
    int slot;
    int key;
    bit last;
    vq = cpl_data[47:32];
    id = cpl_data[15:0];
    last = cpl_data[64];
    elements_seen++;
    if (verbose)
      $display("cycle %0d: element buffer %0d vq %0d len %0d first %0d last %0d werr %0d", cycle,
               id, vq, cpl_data[31:16], cpl_data[63:48], last, cpl_data[65]);
    if (cpl_data[79:66] != 0 || cpl_data[191:176] != 0)
      fail($sformatf("used element has reserved bits set: %h", cpl_data));
    if (!id_slot.exists((vq << 16) | id)) begin
      fail($sformatf("used element names buffer %0d of vq %0d, which is not handed out", id, vq));
      return;
    end
    slot = id_slot[(vq << 16) | id];
    if (slot_state[slot] != SLOT_HANDED) begin
      fail($sformatf("used element names buffer %0d of vq %0d twice", id, vq));
      return;
    end
    // The IPv4 rewrite at close goes into the first buffer after that buffer's
    // element may have left, so only the last element waits for it.
    if (slot_pending[slot] != 0 && (last || cpl_data[63:48] != id))
      fail($sformatf("used element for buffer %0d sent before the B response of its writes", id));
    if (cpl_data[31:16] == 0 || cpl_data[31:16] > slot_length[slot])
      fail($sformatf("used element reports %0d bytes in a buffer of %0d", cpl_data[31:16],
                     slot_length[slot]));
    if (cpl_data[65]) begin
      werr_elements[slot_slice[slot]]++;
      last_werr_element[slot_slice[slot]] = cycle;
      if (werr_elements[slot_slice[slot]] > werr_responses[slot_slice[slot]])
        fail($sformatf("write error reported for slice %0d without a failing B response",
                       slot_slice[slot]));
    end
    slot_state[slot] = SLOT_USED;
    slot_element_len[slot] = cpl_data[31:16];
    slot_next[slot] = -1;
    key = (vq << 16) | cpl_data[63:48];
    if (!assembly_head.exists(key)) begin
      if (cpl_data[63:48] != id)
        fail($sformatf("first element of a packet names buffer %0d but first buffer %0d",
                       id, cpl_data[63:48]));
      assembly_head[key] = slot;
      assembly_count[key] = 0;
    end else begin
      slot_next[assembly_tail[key]] = slot;
    end
    assembly_tail[key] = slot;
    assembly_count[key]++;
    if (last)
      check_packet(key, cpl_data);
  endtask

  task automatic take_request();
    int slice;
    int vq;
    bit held;
    vq = buf_req_virtqueue;
    if (buf_req_op == 0) begin
      slice = buf_req_tag[7:5];
      if (buf_req_id != 0 || buf_req_tag[4] != 0 || slice >= SLICES)
        fail($sformatf("malformed buffer request: id %0d tag %h", buf_req_id, buf_req_tag));
      foreach (requests[i])
        if (requests[i].tag == buf_req_tag)
          fail($sformatf("buffer request tag %h reused while outstanding", buf_req_tag));
      if (rsp_busy && buf_rsp_tag == buf_req_tag)
        fail($sformatf("buffer request tag %h reused while outstanding", buf_req_tag));
      held = 0;
      if (hold_next.exists(vq) && hold_next[vq] > 0) begin
        if (hold_skip[vq] > 0) begin
          hold_skip[vq]--;
        end else begin
          held = 1;
          hold_next[vq]--;
        end
      end
      if (verbose)
        $display("cycle %0d: buffer request tag %h vq %0d", cycle, buf_req_tag, vq);
      requests_of[slice]++;
      outstanding_of[slice]++;
      if (outstanding_of[slice] > 16)
        fail($sformatf("slice %0d has more than 16 buffer requests outstanding", slice));
      requests.push_back('{vq: vq, tag: buf_req_tag,
                           due: cycle + longint'(draw(setting_of(buf_latency_min, vq, 4),
                                                      setting_of(buf_latency_max, vq, 12))),
                           held: held});
    end else begin
      int slot;
      if (buf_req_tag != 0)
        fail($sformatf("buffer release with tag %h", buf_req_tag));
      if (!id_slot.exists((vq << 16) | buf_req_id)) begin
        fail($sformatf("release of buffer %0d of vq %0d, which is not handed out", buf_req_id, vq));
        return;
      end
      slot = id_slot[(vq << 16) | buf_req_id];
      if (slot_state[slot] != SLOT_HANDED) begin
        fail($sformatf("release of buffer %0d of vq %0d after it was used", buf_req_id, vq));
        return;
      end
      // A write lands when its B response is given, so a buffer returned before then
      // would still be written after the host has taken it back.
      if (slot_pending[slot] != 0)
        fail($sformatf("release of buffer %0d of vq %0d with %0d writes into it still without a B response",
                       buf_req_id, vq, slot_pending[slot]));
      released_of[slot_slice[slot]]++;
      if (verbose)
        $display("cycle %0d: release of buffer %0d vq %0d", cycle, buf_req_id, vq);
      retire_slot(slot, SLOT_FREE);
      released_slots.push_back(slot);
    end
  endtask

  task automatic offer_response();
    int pick;
    int slot;
    bit misaligned;
    request_t request;
    // Held requests are answered back to back once the hold ends.
    pick = -1;
    foreach (requests[i]) begin
      if (buf_hold && requests[i].held) begin
        continue;
      end else if (requests[i].due <= cycle) begin
        pick = i;
        if (buf_in_order || chance(50))
          break;
      end else if (buf_in_order) begin
        break;
      end
    end
    if (pick < 0)
      return;
    request = requests[pick];
    requests.delete(pick);
    drive_rsp_tag = request.tag[7:0];
    drive_rsp_valid = 1;
    rsp_busy = 1;
    rsp_slot = -1;
    misaligned = misalign_vq.exists(request.vq) && misalign_vq[request.vq];
    if (refuse_next.exists(request.vq) && refuse_next[request.vq] > 0
        && refuse_skip[request.vq] > 0) begin
      refuse_skip[request.vq]--;
    end else if (refuse_next.exists(request.vq) && refuse_next[request.vq] > 0
                 && refuse_misaligned.exists(request.vq) && refuse_misaligned[request.vq]) begin
      // refused with a buffer at an address that is not 64-byte aligned
      refuse_next[request.vq]--;
      misaligned = 1;
    end else if ((none_vq.exists(request.vq) && none_vq[request.vq])
                 || (refuse_next.exists(request.vq) && refuse_next[request.vq] > 0)) begin
      if (refuse_next.exists(request.vq) && refuse_next[request.vq] > 0)
        refuse_next[request.vq]--;
      refused_responses++;
      drive_rsp_status = 0;
      drive_rsp_address = {next_random(), next_random()};
      drive_rsp_length = next_random();
      drive_rsp_id = next_random();
      return;
    end
    slot = allocate_slot();
    if (slot < 0) begin
      fail("host ran out of buffer slots");
      return;
    end
    slot_vq[slot] = request.vq;
    slot_id[slot] = id_scramble ? ((slot * 40503 + 7) & 16'hFFFF) : slot;
    slot_length[slot] = setting_of(buf_length, request.vq, 4096);
    slot_address[slot] = slot_base(slot);
    slot_slice[slot] = request.tag[7:5];
    slot_pending[slot] = 0;
    rsp_slot = slot;
    if (misaligned)
      refused_responses++;
    drive_rsp_status = 1;
    drive_rsp_address = slot_address[slot] + (misaligned ? 64'd8 : 64'd0);
    drive_rsp_length = slot_length[slot][15:0];
    drive_rsp_id = slot_id[slot][15:0];
  endtask

  // A response for the request the tile offers at the pin, before the partner takes it,
  // naming a buffer that was never handed out. With the handshake set, the request is
  // taken in the same cycle as the response.
  task automatic offer_stray();
    drive_rsp_valid = 1;
    drive_rsp_tag = buf_req_tag;
    drive_rsp_status = stray_status;
    drive_rsp_address = STRAY_ADDRESS;
    drive_rsp_length = 16'd4096;
    drive_rsp_id = STRAY_ID[15:0];
    rsp_busy = 1;
    rsp_slot = -1;
    rsp_stray = 1;
    force_req_ready = stray_handshake;
    stray_state = 2;
    if (verbose)
      $display("cycle %0d: stray buffer response tag %h status %0d", cycle, buf_req_tag, stray_status);
  endtask

  task automatic response_taken();
    int slice;
    if (rsp_stray) begin
      rsp_stray = 0;
      stray_state = 0;
      rsp_busy = 0;
      return;
    end
    slice = buf_rsp_tag[7:5];
    if (outstanding_of[slice] > 0)
      outstanding_of[slice]--;
    if (verbose)
      $display("cycle %0d: buffer response tag %h slot %0d", cycle, buf_rsp_tag, rsp_slot);
    if (rsp_slot >= 0) begin
      slot_state[rsp_slot] = SLOT_HANDED;
      id_slot[(slot_vq[rsp_slot] << 16) | slot_id[rsp_slot]] = rsp_slot;
      handed_of[slot_slice[rsp_slot]]++;
      handed_now++;
    end
    rsp_busy = 0;
  endtask

  task automatic take_burst();
    longint unsigned address;
    longint unsigned line_end;
    int slot;
    address = m_axi_awaddr;
    slot = slot_of_address(address);
    if (m_axi_awlen > 15)
      fail($sformatf("burst of %0d beats", m_axi_awlen + 1));
    if (address[4:0] != 0)
      fail($sformatf("burst address %h not aligned to the beat", address));
    if ((address & 64'hFFF) + 32 * (longint'(m_axi_awlen) + 1) > 4096)
      fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, m_axi_awlen + 1));
    if (m_axi_awid >= SLICES)
      fail($sformatf("AWID %0d names no slice", m_axi_awid));
    if (slot < 0 || (slot_state[slot] != SLOT_HANDED && slot_state[slot] != SLOT_USED)) begin
      fail($sformatf("burst at %h outside every buffer handed out", address));
      slot = -1;
    end else begin
      line_end = (slot_address[slot] + slot_length[slot] + 31) & ~64'd31;
      if (address < slot_address[slot] || address + 32 * (longint'(m_axi_awlen) + 1) > line_end)
        fail($sformatf("burst at %h of %0d beats runs outside buffer %0d", address,
                       m_axi_awlen + 1, slot_id[slot]));
      if (m_axi_awid != slot_slice[slot])
        fail($sformatf("slice %0d writes into buffer %0d of slice %0d", m_axi_awid,
                       slot_id[slot], slot_slice[slot]));
      slot_pending[slot]++;
    end
    if (verbose)
      $display("cycle %0d: AW %h len %0d id %0d slot %0d (buffer %0d vq %0d)", cycle, address,
               m_axi_awlen, m_axi_awid, slot, slot >= 0 ? slot_id[slot] : -1,
               slot >= 0 ? slot_vq[slot] : -1);
    bursts.push_back('{address: address, length: m_axi_awlen, id: m_axi_awid, slot: slot, beat: 0});
  endtask

  task automatic apply_beats();
    while (bursts.size() > 0 && beats.size() > 0) begin
      burst_t burst;
      beat_t beat;
      longint unsigned address;
      burst = bursts[0];
      beat = beats.pop_front();
      address = burst.address + 32 * longint'(burst.beat);
      for (int lane = 0; lane < 32; lane++) begin
        if (beat.strobe[lane]) begin
          longint unsigned byte_address;
          int slot;
          byte_address = address + lane;
          slot = slot_of_address(byte_address);
          if (slot < 0 || (slot_state[slot] != SLOT_HANDED && slot_state[slot] != SLOT_USED)
              || byte_address < slot_address[slot]
              || byte_address >= slot_address[slot] + slot_length[slot]) begin
            fail($sformatf("write to %h outside every buffer handed out", byte_address));
            break;
          end
          // A packet byte has one value, so only the IPv4 length and checksum
          // rewrite may change a byte already written.
          if (guest.exists(byte_address) && guest[byte_address] !== beat.data[8 * lane +: 8]
              && !(byte_address - slot_address[slot] inside {[REWRITE_FIRST:REWRITE_LAST]}))
            fail($sformatf("byte %0d of buffer %0d written as %02x and then as %02x",
                           byte_address - slot_address[slot], slot_id[slot],
                           guest[byte_address], beat.data[8 * lane +: 8]));
          guest[byte_address] = beat.data[8 * lane +: 8];
        end
      end
      if (beat.last != (burst.beat == burst.length))
        fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", beat.last, burst.beat,
                       burst.length + 1));
      if (burst.beat == burst.length || beat.last) begin
        bit error;
        int latency;
        void'(bursts.pop_front());
        burst_count++;
        error = b_error_period > 0 && (burst_count % b_error_period) == 0;
        latency = draw(setting_of(b_latency_id_min, burst.id, b_latency_min),
                       setting_of(b_latency_id_max, burst.id, b_latency_max));
        if (hold_b_id == burst.id) begin
          if (hold_b_skip == 0) begin
            latency = hold_b_latency;
            hold_b_id = -1;
          end else begin
            hold_b_skip--;
          end
        end
        responses.push_back('{id: burst.id, slot: burst.slot, error: error,
                              due: cycle + longint'(latency)});
      end else begin
        bursts[0].beat++;
      end
    end
  endtask

  task automatic offer_b();
    int pick;
    bit seen [16];
    pick = -1;
    foreach (responses[i]) begin
      int id;
      id = responses[i].id & 15;
      if (!seen[id]) begin
        seen[id] = 1;
        if (responses[i].due <= cycle) begin
          pick = i;
          if (chance(50))
            break;
        end
      end
    end
    if (pick < 0)
      return;
    b_current = responses[pick];
    responses.delete(pick);
    b_busy = 1;
    drive_bvalid = 1;
    drive_bid = b_current.id[3:0];
    drive_bresp = b_current.error ? 2'b10 : 2'b00;
  endtask

  task automatic b_taken();
    if (b_current.slot >= 0 && slot_pending[b_current.slot] > 0)
      slot_pending[b_current.slot]--;
    if (b_current.error) begin
      error_responses++;
      werr_responses[b_current.id & 7]++;
      last_werr_response[b_current.id & 7] = cycle;
    end
    b_busy = 0;
  endtask

  task automatic check_stable();
    if (previous_awvalid && !previous_awready
        && (!m_axi_awvalid || {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid}
                              != previous_aw))
      fail("AW changed or dropped before AWREADY");
    if (previous_wvalid && !previous_wready
        && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} != previous_w))
      fail("W changed or dropped before WREADY");
    if (previous_cpl_valid && !previous_cpl_ready && (!cpl_valid || cpl_data != previous_cpl))
      fail("used element changed or dropped before cpl_ready");
    if (previous_req_valid && !previous_req_ready
        && (!buf_req_valid || {buf_req_op, buf_req_virtqueue, buf_req_id, buf_req_tag} != previous_req))
      fail("buffer request changed or dropped before buf_req_ready");
  endtask

  task automatic remember_outputs();
    previous_awvalid = m_axi_awvalid;
    previous_awready = m_axi_awready;
    previous_aw = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid};
    previous_wvalid = m_axi_wvalid;
    previous_wready = m_axi_wready;
    previous_w = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    previous_cpl_valid = cpl_valid;
    previous_cpl_ready = cpl_ready;
    previous_cpl = cpl_data;
    previous_req_valid = buf_req_valid;
    previous_req_ready = buf_req_ready;
    previous_req = {buf_req_op, buf_req_virtqueue, buf_req_id, buf_req_tag};
  endtask

  task automatic clear_previous();
    previous_awvalid = 0;
    previous_wvalid = 0;
    previous_cpl_valid = 0;
    previous_req_valid = 0;
  endtask

  bit in_reset;

  // The host samples on the falling edge, where every signal is settled, and
  // drives a fifth of a period after the rising edge, so no simulator can
  // order its drives against the tile's sampling.
  always @(posedge core_clk) begin
    #(period_ns * 0.2);
    m_axi_bvalid = drive_bvalid;
    m_axi_bid = drive_bid;
    m_axi_bresp = drive_bresp;
    buf_rsp_valid = drive_rsp_valid;
    buf_rsp_status = drive_rsp_status;
    buf_rsp_address = drive_rsp_address;
    buf_rsp_length = drive_rsp_length;
    buf_rsp_id = drive_rsp_id;
    buf_rsp_tag = drive_rsp_tag;
    m_axi_awready = chance(awready_percent);
    m_axi_wready = chance(wready_percent);
    cpl_ready = chance(cpl_ready_percent);
    buf_req_ready = chance(buf_req_ready_percent) || force_req_ready;
    force_req_ready = 0;
    if (shifting) begin
      m_axi_awready = 0;
      m_axi_wready = 0;
      cpl_ready = 0;
      buf_req_ready = 0;
    end
  end

  always @(negedge core_clk) begin
    if (!checks_on) begin
      in_reset = 1;
    end else if (core_rst_n !== 1'b1 || cycle < reset_release_cycle + 2) begin
      // reset: the host forgets everything, and the tile must stay silent
      if (!in_reset) begin
        in_reset = 1;
        host_reset();
        drive_bvalid = 0;
        drive_rsp_valid = 0;
        clear_previous();
      end
      // valids and readies must be low from the fall of the pin, not from the
      // synchronized reset
      if ({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, cpl_valid, buf_req_valid,
           buf_rsp_ready} !== 7'b0)
        fail($sformatf("valid or ready high in core reset: tready %b awvalid %b wvalid %b bready %b cpl_valid %b buf_req_valid %b buf_rsp_ready %b",
                       s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, cpl_valid,
                       buf_req_valid, buf_rsp_ready));
    end else begin
      in_reset = 0;

      // no unknown control outputs out of reset
      if ($isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                      cpl_valid, buf_req_valid, buf_rsp_ready}))
        fail($sformatf("unknown control output after reset: tready %b awvalid %b wvalid %b wlast %b bready %b cpl_valid %b buf_req_valid %b buf_rsp_ready %b",
                       s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                       cpl_valid, buf_req_valid, buf_rsp_ready));
      if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awaddr, m_axi_awlen, m_axi_awsize,
                                                m_axi_awburst, m_axi_awid}))
        fail("unknown AW fields");
      if (m_axi_wvalid === 1'b1 && $isunknown({m_axi_wstrb, m_axi_wlast}))
        fail("unknown W strobes");
      if (cpl_valid === 1'b1 && $isunknown(cpl_data))
        fail("unknown used element");
      if (buf_req_valid === 1'b1 && $isunknown({buf_req_op, buf_req_virtqueue, buf_req_id, buf_req_tag}))
        fail("unknown buffer request");
      if (m_axi_awvalid === 1'b1 && (m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1))
        fail($sformatf("AWSIZE %0d AWBURST %0d", m_axi_awsize, m_axi_awburst));
      if (cycle > reset_release_cycle + 16 && (m_axi_bready !== 1'b1 || buf_rsp_ready !== 1'b1))
        fail("bready or buf_rsp_ready low out of reset");
      check_stable();

      // transfers of the coming edge
      if (m_axi_awvalid && m_axi_awready)
        take_burst();
      if (m_axi_wvalid && m_axi_wready)
        beats.push_back('{data: m_axi_wdata, strobe: m_axi_wstrb, last: m_axi_wlast});
      apply_beats();
      if (m_axi_bvalid && m_axi_bready)
        b_taken();
      if (cpl_valid && cpl_ready)
        take_element();
      if (buf_rsp_valid && buf_rsp_ready)
        response_taken();
      if (buf_req_valid && buf_req_ready)
        take_request();
      remember_outputs();

      // next offers
      if (!b_busy) begin
        drive_bvalid = 0;
        offer_b();
      end
      if (!rsp_busy) begin
        drive_rsp_valid = 0;
        if (stray_state == 1 && buf_req_valid === 1'b1 && buf_req_op === 1'b0 && buf_req_ready === 1'b0)
          offer_stray();
        else
          offer_response();
      end
    end
  end

  // register access on the fabric clock

  typedef struct {
    int kind;
    int address;
    int unsigned data;
    int unsigned mask;
    bit poll;
  } ahb_op_t;

  localparam int AHB_KIND_WRITE = 0;
  localparam int AHB_KIND_READ = 1;
  localparam int AHB_KIND_RESET = 2;

  ahb_op_t ahb_ops [$];
  bit ahb_active;
  int fabric_edges;

  task automatic fabric_drive_point();
    @(posedge fabric_clk);
    #(period_ns * 0.6);
  endtask

  task automatic ahb_address(int address, bit write);
    ahb_hsel = 1;
    ahb_haddr = address[11:0];
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_quiet();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  task automatic ahb_write(int address, int unsigned data);
    ahb_address(address, 1);
    fabric_drive_point();
    ahb_quiet();
    ahb_hwdata = data;
    fabric_drive_point();
  endtask

  task automatic ahb_read(int address, output int unsigned data);
    ahb_address(address, 0);
    fabric_drive_point();
    ahb_quiet();
    @(negedge fabric_clk);
    data = ahb_hrdata;
    fabric_drive_point();
  endtask

  initial begin
    ahb_op_t op;
    int unsigned data;
    fabric_rst_n = 0;
    ahb_quiet();
    ahb_hready = 1;
    ahb_haddr = 0;
    ahb_hwdata = 0;
    ahb_hsize = 3'd2;
    ahb_active = 0;
    repeat (8) fabric_drive_point();
    fabric_rst_n = 1;
    repeat (4) fabric_drive_point();
    forever begin
      if (ahb_ops.size() == 0) begin
        fabric_drive_point();
        continue;
      end
      ahb_active = 1;
      op = ahb_ops.pop_front();
      case (op.kind)
        AHB_KIND_WRITE: begin
          ahb_write(op.address, op.data);
          if (op.poll) begin
            int polls;
            polls = 0;
            do begin
              ahb_read(AHB_STATUS, data);
              if (polls == 0 && data[0] !== 1'b1)
                fail($sformatf("STATUS reads %h right after a settings write to %h", data,
                               op.address));
              polls++;
            end while (data[0] === 1'b1 && polls < 200);
            if (data[0] !== 1'b0)
              fail($sformatf("settings update after writing %h to %h never completes",
                             op.data, op.address));
          end
        end
        AHB_KIND_READ: begin
          ahb_read(op.address, data);
          if ((data & op.mask) !== (op.data & op.mask))
            fail($sformatf("register %h reads %h, expected %h", op.address, data, op.data));
        end
        AHB_KIND_RESET: begin
          // a reset timed against a core reset starts on the given fabric edge after it
          if (op.poll) begin
            wait (core_rst_n === 1'b0);
            repeat (op.address) @(posedge fabric_clk);
            #(period_ns * 0.6);
          end

          // in reset a write is ignored and a read returns 0
          fabric_rst_n = 0;
          repeat (2) fabric_drive_point();
          ahb_write(12'h00C, 32'd2000);
          ahb_read(12'h018, data);
          if (data !== 32'd0)
            fail($sformatf("VERSION reads %h in fabric reset", data));
          repeat (op.data > 6 ? op.data - 6 : 0) fabric_drive_point();
          fabric_rst_n = 1;
          fabric_release_cycle = cycle;
          // an access right away, then the first one the registers must serve
          ahb_address(12'h000, 0);
          fabric_drive_point();
          ahb_quiet();
          repeat (3) fabric_drive_point();
        end
        default: ;
      endcase
      ahb_active = 0;
    end
  end

  always @(negedge fabric_clk) begin
    if (verbose && (ahb_hsel || ahb_htrans != 0 || fabric_edges < 40))
      $display("fabric edge %0d: rst %b hsel %b htrans %b hwrite %b haddr %h hwdata %h hrdata %h",
               fabric_edges, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hwdata, ahb_hrdata);
    fabric_edges <= fabric_edges + 1;
    if (fabric_edges > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
  end

  function automatic bit ahb_busy();
    return ahb_ops.size() != 0 || ahb_active;
  endfunction

  // segment stream and the run's script

  byte unsigned frame [0:4095];
  longint unsigned beats_accepted;
  longint unsigned frames_accepted;
  longint unsigned payload_accepted;
  longint unsigned bytes_written;
  longint unsigned window_cycle [0:7];
  longint unsigned window_count [0:7];
  longint unsigned window_payload [0:7];
  longint unsigned window_written [0:7];
  int figure [0:7];
  longint unsigned time_mark [0:7];

  int drains;

  function automatic bit waiting(int stream);
    int head;
    head = stream_head[stream];
    return head < stream_end[stream] && unit_epoch[head] <= core_epoch && unit_mark[head] <= drains;
  endfunction

  function automatic bit others_drained(int slice);
    for (int stream = 0; stream < streams; stream++)
      if (waiting(stream) && unit_slice[stream_head[stream]] != slice)
        return 0;
    return 1;
  endfunction

  function automatic bit drained(bit units_only);
    for (int stream = 0; stream < streams; stream++)
      if (waiting(stream))
        return 0;
    if (units_only)
      return 1;
    return handed_now == 0 && requests.size() == 0 && !rsp_busy && bursts.size() == 0
           && responses.size() == 0 && !b_busy && assembly_count.size() == 0;
  endfunction

  task automatic report_drain();
    int shown;
    shown = 0;
    for (int stream = 0; stream < streams; stream++)
      if (waiting(stream)) begin
        if (shown < 8)
          $display("  flow %0d (vq %0d) still waits for segment %0d of %0d", stream,
                   stream_vq[stream], stream_head[stream] - stream_first[stream],
                   stream_end[stream] - stream_first[stream]);
        shown++;
      end
    $display("  %0d buffers held, %0d requests unanswered, %0d bursts open, %0d B responses due, %0d packets without their last element",
             handed_now, requests.size(), bursts.size(), responses.size(), assembly_count.size());
  endtask

  task automatic drive_point();
    @(posedge core_clk);
    #(period_ns * 0.3);
  endtask

  task automatic send_frame(int position);
    int unsigned word;
    int frame_len;
    int payload_len;
    int hdr_len;
    int unsigned seed;
    int unsigned seq_number;
    int corrupt_at;
    int corrupt_xor;
    int beat_count;
    logic [127:0] user;
    word = stim[position + 1];
    frame_len = word[15:0];
    payload_len = word[31:16];
    user = {96'b0, stim[position + 2]};
    word = stim[position + 3];
    seed = word[15:0];
    hdr_len = word[23:16];
    seq_number = stim[position + 4];
    word = stim[position + 5];
    corrupt_at = word[15:0];
    corrupt_xor = word[23:16];
    for (int i = 0; i < hdr_len; i++) begin
      word = stim[position + 6 + i / 4];
      frame[i] = word[8 * (i % 4) +: 8];
    end
    for (int i = 0; i < payload_len; i++) begin
      frame[hdr_len + i] = payload_byte(seed, seq_number + i);
      if (i == corrupt_at)
        frame[hdr_len + i] ^= corrupt_xor[7:0];
    end
    for (int i = hdr_len + payload_len; i < frame_len; i++)
      frame[i] = 0;
    beat_count = (frame_len + 31) / 32;
    for (int beat = 0; beat < beat_count; beat++) begin
      logic [255:0] data;
      logic [31:0] keep;
      for (int lane = 0; lane < 32; lane++) begin
        int index;
        index = beat * 32 + lane;
        data[8 * lane +: 8] = index < frame_len ? frame[index] : 8'h00;
        keep[lane] = index < frame_len;
      end
      s_axis_tdata = data;
      s_axis_tkeep = keep;
      // tuser counts on the first beat only, so later beats carry noise
      s_axis_tuser = beat == 0 ? user : {next_random(), next_random(), next_random(), next_random()};
      s_axis_tlast = beat == beat_count - 1;
      s_axis_tvalid = 1;
      for (int waited = 0; ; waited++) begin
        bit accepted;
        @(negedge core_clk);
        accepted = s_axis_tready === 1'b1 && core_rst_n === 1'b1;
        drive_point();
        if (accepted)
          break;
        if (waited == STALL_CYCLES) begin
          fail($sformatf("ingress has not taken a beat for %0d cycles", STALL_CYCLES));
          report_drain();
          $display("BENCH FAIL");
          $finish;
        end
      end
      beats_accepted++;
    end
    frames_accepted++;
    payload_accepted += longint'(payload_len);
    s_axis_tvalid = 0;
  endtask

  // bytes written, to tell a steady window from one in which the queues fill
  always @(negedge core_clk)
    if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1)
      bytes_written += longint'($countones(m_axi_wstrb));

  function automatic string figure_name(int number);
    case (number)
      0: return "line_rate_beats_per_kcycle";
      1: return "min_size_segments_per_kcycle";
      2: return "single_slice_segments_per_kcycle";
      4: return "single_slice_256_segments_per_kcycle";
      5: return "single_slice_240_segments_per_kcycle";
      6: return "single_slice_224_segments_per_kcycle";
      7: return "single_slice_long_beats_per_kcycle";
      default: return $sformatf("window_%0d_per_kcycle", number);
    endcase
  endfunction

  // figures 0, 3 and 7 count beats, the others segments
  function automatic bit counts_beats(int number);
    return number == 0 || number == 3 || number == 7;
  endfunction

  task automatic final_checks();
    drains = 1 << 30;
    if (!drained(0)) begin
      fail("run ended with packets, buffers or writes outstanding");
      report_drain();
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (slot_state[slot] == SLOT_HANDED)
        fail($sformatf("buffer %0d of vq %0d was neither used nor released", slot_id[slot],
                       slot_vq[slot]));
    for (int s = 0; s < SLICES; s++) begin
      // the element after the last failing write comes after its B response
      if (werr_responses[s] > 0 && (werr_elements[s] == 0
                                    || last_werr_element[s] < last_werr_response[s]))
        fail($sformatf("failing B response of slice %0d never reported in an element", s));
      if (expected_checked[s] && expected_epoch == core_epoch) begin
        // a crowded slice holds fewer buffers ahead, so its model count is the most it may ask for
        if (used_of[s] != expected_used[s] || packets_of[s] != expected_packets[s]
            || (expected_requests_bound[s] ? requests_of[s] < used_of[s] || requests_of[s] > expected_requests[s]
                                           : requests_of[s] != expected_requests[s]))
          fail($sformatf("slice %0d: %0d packets in %0d buffers from %0d requests, model %0d in %0d from %0d",
                         s, packets_of[s], used_of[s], requests_of[s], expected_packets[s],
                         expected_used[s], expected_requests[s]));
      end
      if (handed_of[s] != used_of[s] + released_of[s])
        fail($sformatf("slice %0d: %0d buffers handed out, %0d used, %0d released", s,
                       handed_of[s], used_of[s], released_of[s]));
    end
  endtask

  initial begin
    int position;
    int word;
    int code;
    int argument;
    int limit;

    // quiet ports, both resets held
    errors = 0;
    cycle = 0;
    core_epoch = 0;
    checks_on = 0;
    shifting = 0;
    finished = 0;
    random_state = 32'h2545F491;
    core_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bvalid = 0;
    m_axi_bid = 0;
    m_axi_bresp = 0;
    cpl_ready = 0;
    buf_req_ready = 0;
    buf_rsp_valid = 0;
    buf_rsp_address = 0;
    buf_rsp_length = 0;
    buf_rsp_id = 0;
    buf_rsp_status = 0;
    buf_rsp_tag = 0;
    drive_bvalid = 0;
    drive_bid = 0;
    drive_bresp = 0;
    drive_rsp_valid = 0;
    drive_rsp_status = 0;
    drive_rsp_address = 0;
    drive_rsp_length = 0;
    drive_rsp_id = 0;
    drive_rsp_tag = 0;
    buf_in_order = 0;
    b_latency_min = 1;
    b_latency_max = 8;
    b_error_period = 0;
    awready_percent = 100;
    wready_percent = 100;
    cpl_ready_percent = 100;
    buf_req_ready_percent = 100;
    id_scramble = 0;
    repost = 0;
    buf_hold = 0;
    next_slot = 0;
    handed_now = 0;
    burst_count = 0;
    hold_b_id = -1;
    hold_b_skip = 0;
    hold_b_latency = 0;
    error_responses = 0;
    refused_responses = 0;
    rsp_busy = 0;
    rsp_stray = 0;
    stray_state = 0;
    stray_status = 0;
    stray_handshake = 0;
    force_req_ready = 0;
    b_busy = 0;
    beats_accepted = 0;
    frames_accepted = 0;
    payload_accepted = 0;
    bytes_written = 0;
    elements_seen = 0;
    packets_checked = 0;
    fabric_edges = 0;
    in_reset = 1;
    reset_release_cycle = 0;
    clear_previous();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_state[slot] = SLOT_FREE;
      slot_pending[slot] = 0;
      slot_vq[slot] = 0;
      slot_id[slot] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      expected_checked[s] = 0;
      requests_of[s] = 0;
      handed_of[s] = 0;
      used_of[s] = 0;
      released_of[s] = 0;
      packets_of[s] = 0;
      outstanding_of[s] = 0;
      werr_responses[s] = 0;
      werr_elements[s] = 0;
    end
    expected_epoch = 0;
    drains = 0;

    // case files
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", extra_seed))
      extra_seed = 0;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_words);
    if (stim[0] === 32'hx || stim[0] == 0 || expect_words[0] === 32'hx) begin
      $display("ERROR: no case files for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    load_expected();

    // first reset of the core; tready and friends are judged from its end
    repeat (12) drive_point();
    checks_on = 1;
    repeat (8) drive_point();
    core_rst_n = 1;
    reset_release_cycle = cycle;
    drive_point();

    verbose = $test$plusargs("verbose");
    position = 0;
    forever begin
      word = stim[position];
      code = word[31:24];
      argument = word[23:0];
      if (verbose && code != OP_FRAME)
        $display("cycle %0d: step %0d, word %h", cycle, position, word);
      case (code)
        OP_FRAME: begin
          send_frame(position);
          position += word[15:0];
        end
        OP_IDLE: begin
          s_axis_tvalid = 0;
          repeat (argument) drive_point();
          position += 1;
        end
        OP_AHB_WRITE: begin
          ahb_ops.push_back('{kind: AHB_KIND_WRITE, address: argument & 12'hFFF,
                              data: stim[position + 1], mask: 0, poll: !word[23]});
          position += 2;
        end
        OP_AHB_READ: begin
          ahb_ops.push_back('{kind: AHB_KIND_READ, address: argument & 12'hFFF,
                              data: stim[position + 1], mask: stim[position + 2], poll: 0});
          position += 3;
        end
        OP_AHB_WAIT: begin
          while (ahb_busy())
            drive_point();
          position += 1;
        end
        OP_AHB_CHECK: begin
          if (ahb_busy())
            fail("settings update still in flight at the end of the filler frames");
          position += 1;
        end
        OP_HOST: begin
          host_setting(argument, stim[position + 1]);
          position += 2;
        end
        OP_CORE_RESET: begin
          s_axis_tvalid = 0;
          core_rst_n = 0;
          m_axi_bvalid = 0;
          buf_rsp_valid = 0;
          repeat (argument) drive_point();
          // the next frame is offered in the first cycle after the reset
          core_rst_n = 1;
          reset_release_cycle = cycle;
          position += 1;
        end
        OP_CORE_RESET_AT_B: begin
          // reset right after an edge that took a B response
          limit = 0;
          forever begin
            bit taken;
            @(negedge core_clk);
            taken = m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1;
            drive_point();
            if (taken)
              break;
            limit++;
            if (limit > 20000) begin
              fail("no B response to reset on");
              break;
            end
          end
          s_axis_tvalid = 0;
          core_rst_n = 0;
          m_axi_bvalid = 0;
          buf_rsp_valid = 0;
          repeat (argument) drive_point();
          core_rst_n = 1;
          reset_release_cycle = cycle;
          position += 1;
        end
        OP_CORE_RESET_MID_BURST: begin
          // cut a burst of at least 8 beats after the given number of W beats
          limit = 0;
          while (!(bursts.size() > 0 && bursts[0].length >= 7
                   && bursts[0].beat == int'(stim[position + 1]))) begin
            drive_point();
            limit++;
            if (limit > 20000) begin
              fail("no long burst to cut with a reset");
              break;
            end
          end
          m_axi_wready = 0;
          wready_percent = 0;
          s_axis_tvalid = 0;
          core_rst_n = 0;
          m_axi_bvalid = 0;
          buf_rsp_valid = 0;
          repeat (argument) drive_point();
          core_rst_n = 1;
          reset_release_cycle = cycle;
          position += 2;
        end
        OP_FABRIC_RESET: begin
          ahb_ops.push_back('{kind: AHB_KIND_RESET, address: 0, data: argument, mask: 0, poll: 0});
          position += 1;
        end
        OP_CORE_FABRIC_RESET: begin
          // The fabric reset starts a given number of fabric edges after the core reset
          // does, so that across a run it meets every step of the core's settings fetch.
          while (ahb_busy())
            drive_point();
          ahb_ops.push_back('{kind: AHB_KIND_RESET, address: argument[15:8], data: argument[23:16],
                              mask: 0, poll: 1});
          while (!ahb_active)
            drive_point();
          s_axis_tvalid = 0;
          core_rst_n = 0;
          m_axi_bvalid = 0;
          buf_rsp_valid = 0;
          repeat (argument[7:0]) drive_point();
          core_rst_n = 1;
          reset_release_cycle = cycle;
          while (ahb_busy())
            drive_point();

          // with both resets over, the core must fetch the settings without a register write
          while (s_axis_tready !== 1'b1
                 && (cycle < fabric_release_cycle + SETTINGS_FETCH_CYCLES
                     || cycle < reset_release_cycle + SETTINGS_FETCH_CYCLES))
            drive_point();
          if (verbose)
            $display("settings fetch after fabric edge %0d: tready high by cycle %0d, core reset ended at %0d, fabric reset at %0d",
                     argument[15:8], cycle, reset_release_cycle, fabric_release_cycle);
          if (s_axis_tready !== 1'b1)
            fail($sformatf("s_axis_tready still low %0d cycles after a fabric reset from fabric edge %0d of a core reset",
                           SETTINGS_FETCH_CYCLES, argument[15:8]));
          position += 1;
        end
        OP_SCAN_SHIFT: begin
          real functional_period;

          // The tile's outputs carry nothing from the first shift edge until both
          // resets are over, so the host drops its state and stops looking at them.
          while (ahb_busy())
            drive_point();
          s_axis_tvalid = 0;
          checks_on = 0;
          drive_bvalid = 0;
          drive_rsp_valid = 0;
          host_reset();
          clear_previous();

          // shift with both clocks at the scan period and the host's readies low
          functional_period = period_ns;
          period_ns = SHIFT_PERIOD_NS;
          shifting = 1;
          m_axi_awready = 0;
          m_axi_wready = 0;
          cpl_ready = 0;
          buf_req_ready = 0;
          scan_en = 1;
          repeat (argument) begin
            drive_point();
            scan_in = 20'(next_random());
          end
          scan_en = 0;
          scan_in = 0;
          period_ns = functional_period;
          shifting = 0;

          // both resets, the fabric's starting with the core's
          ahb_ops.push_back('{kind: AHB_KIND_RESET, address: 0, data: 8, mask: 0, poll: 1});
          core_rst_n = 0;
          drive_point();
          checks_on = 1;
          repeat (15) drive_point();
          core_rst_n = 1;
          reset_release_cycle = cycle;
          while (ahb_busy())
            drive_point();
          position += 1;
        end
        OP_DRAIN: begin
          limit = argument & 24'h7FFFFF;
          s_axis_tvalid = 0;
          for (int waited = 0; !drained(word[23]); waited++) begin
            if (waited >= limit) begin
              fail($sformatf("not drained after %0d cycles", limit));
              report_drain();
              break;
            end
            drive_point();
          end
          drains++;
          position += 1;
        end
        OP_DRAIN_OTHERS: begin
          // every packet closed so far on the other slices, while one slice may wait
          limit = argument[15:0];
          s_axis_tvalid = 0;
          for (int waited = 0; !others_drained(argument[18:16]); waited++) begin
            if (waited >= limit) begin
              fail($sformatf("packets of slices other than %0d not delivered after %0d cycles",
                             argument[18:16], limit));
              report_drain();
              break;
            end
            drive_point();
          end
          drains++;
          position += 1;
        end
        OP_WINDOW_START: begin
          window_cycle[argument & 7] = cycle;
          window_count[argument & 7] = counts_beats(argument & 7) ? beats_accepted : frames_accepted;
          window_payload[argument & 7] = payload_accepted;
          window_written[argument & 7] = bytes_written;
          position += 1;
        end
        OP_WINDOW_END: begin
          longint unsigned count;
          longint unsigned span;
          longint unsigned payload;
          longint unsigned written;
          count = (counts_beats(argument & 7) ? beats_accepted : frames_accepted)
                  - window_count[argument & 7];
          span = cycle - window_cycle[argument & 7];
          payload = payload_accepted - window_payload[argument & 7];
          written = bytes_written - window_written[argument & 7];
          // While the queues fill, the ingress takes more than the tile writes out, so
          // a figure window that wrote less than 97% of the payload it took is counted
          // at the written share.
          if ((argument & 7) != 3) begin
            $display("window %0d: %0d of %0d payload bytes written over %0d cycles", argument & 7,
                     written, payload, span);
            if (written * 100 < payload * 97)
              count = count * written / payload;
          end
          figure[argument & 7] = span == 0 ? 0 : int'(count * 1000 / span);
          if ((argument & 7) != 3)
            $display("FIGURE %s %0d", figure_name(argument & 7), figure[argument & 7]);
          else
            $display("window %0d: %0d per 1000 cycles over %0d cycles", argument & 7,
                     figure[argument & 7], span);
          position += 1;
        end
        OP_RATE_CHECK: begin
          if (figure[argument & 7] < int'(stim[position + 1]))
            fail($sformatf("%0d per 1000 cycles in window %0d, at least %0d expected",
                           figure[argument & 7], argument & 7, stim[position + 1]));
          position += 2;
        end
        OP_TIME_MARK: begin
          time_mark[argument & 7] = cycle;
          position += 1;
        end
        OP_NOT_BEFORE: begin
          s_axis_tvalid = 0;
          while (cycle < time_mark[argument & 7] + stim[position + 1])
            drive_point();
          position += 2;
        end
        OP_READ_HOST_COUNT: begin
          // a statistics register against the host's own count of its events
          ahb_ops.push_back('{kind: AHB_KIND_READ, address: argument & 12'hFFF,
                              data: word[23] ? refused_responses : error_responses,
                              mask: 32'hFFFFFFFF, poll: 0});
          position += 1;
        end
        OP_STRAY_RESPONSE: begin
          s_axis_tvalid = 0;
          stray_status = argument[0];
          stray_handshake = argument[1];
          stray_state = 1;
          for (int waited = 0; stray_state != 0; waited++) begin
            if (waited >= 2000) begin
              fail("no buffer request held at the pin for a stray response");
              stray_state = 0;
              break;
            end
            drive_point();
          end
          position += 1;
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("unknown stimulus word %h at %0d", word, position));
          break;
        end
      endcase
    end

    final_checks();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d frames, %0d used elements, %0d packets checked, %0d errors", frames_accepted,
             elements_seen, packets_checked, errors);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    if (!finished) begin
      $display("ERROR: watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
