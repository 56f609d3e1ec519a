// Lampeter-LRO shared widths and field positions
package lro_pkg;

  // data path
  localparam int DATA_W = 256;
  localparam int KEEP_W = 32;
  localparam int USER_W = 128;
  localparam int CPL_W = 192;

  // slice organisation
  localparam int CONTEXTS = 64;
  localparam int CTX_W = 6;
  localparam int RING_BEATS = 512;
  localparam int RING_W = 9;
  localparam int HDR_SLOTS = 8;
  localparam int BUF_ENTRIES = 16;
  localparam int BUF_TAG_W = 4;
  localparam int SLOT_CYCLES = 8;
  localparam int MAX_FRAME_BYTES = 2048;
  localparam int MAX_FRAME_BEATS = 64;

  // tile tag: [7:5] slice, [4] zero, [3:0] slice table entry
  localparam int TILE_TAG_W = 8;
  localparam int SCAN_SLICE = 2;
  localparam int SCAN_TILE = 20;

  // egress stream kinds, the first beat of a burst carrying its address beside the data
  localparam logic [1:0] EG_FIRST = 2'd0;
  localparam logic [1:0] EG_DATA = 2'd1;
  localparam logic [1:0] EG_ELEMENT = 2'd2;

  // egress address sideband: address bits [63:5] and burst beats less one
  localparam int EG_ADDRESS_W = 59;
  localparam int EG_LENGTH_W = 4;

  // s_axis_tuser fields
  localparam int TU_L3_LSB = 0;
  localparam int TU_L4_LSB = 7;
  localparam int TU_VQ_LSB = 14;
  localparam int TU_TCP_IPV4 = 30;

  // broadcast user word, beat 0
  localparam int B0_SIP_LSB = 0;
  localparam int B0_DIP_LSB = 32;
  localparam int B0_SPORT_LSB = 64;
  localparam int B0_DPORT_LSB = 80;
  localparam int B0_VQ_LSB = 96;
  localparam int B0_CTX_LSB = 112;
  localparam int B0_L3CODE_LSB = 118;
  localparam int B0_KEYED = 121;
  localparam int B0_ENABLE = 122;
  localparam int B0_GEN_LSB = 123;

  // broadcast user word, beat 1
  localparam int B1_SEQ_LSB = 0;
  localparam int B1_ACK_LSB = 32;
  localparam int B1_WIN_LSB = 64;
  localparam int B1_FLAGS_LSB = 80;
  localparam int B1_ECN_LSB = 88;
  localparam int B1_IPLEN_LSB = 90;
  localparam int B1_IPCSUM_LSB = 106;
  localparam int B1_DOFF_LSB = 122;

  // broadcast user word, beat 2
  localparam int B2_TSVAL_LSB = 0;
  localparam int B2_TSECR_LSB = 32;
  localparam int B2_TS_OK = 64;

  // used element fields
  localparam int EL_ID_LSB = 0;
  localparam int EL_LEN_LSB = 16;
  localparam int EL_VQ_LSB = 32;
  localparam int EL_FIRST_LSB = 48;
  localparam int EL_LAST = 64;
  localparam int EL_WERR = 65;
  localparam int EL_HDR_LSB = 80;

  // TCP flags
  localparam logic [7:0] TCP_ACK = 8'h10;
  localparam logic [7:0] TCP_PSH = 8'h08;

  // statistics events of a slice
  localparam int STAT_W = 7;

endpackage
