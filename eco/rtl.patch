--- a/rtl/lro_ctx_update.sv
+++ b/rtl/lro_ctx_update.sv
@@ -49,6 +49,7 @@
   input  logic [31:0]                 hq_tsecr,
   input  logic                        hq_ts_ok,
   input  logic [2:0]                  hq_l3_code,
+  input  logic                        hq_ae,
 
   // key RAM, odd phases
   output logic                        key_read_enable,
@@ -720,6 +721,7 @@
   logic [7:0] key_groups;
   logic       ack_equal;
   logic       window_equal;
+  logic       key_read_ae;
 
   always_ff @(posedge core_clk) begin
     if (load) begin
@@ -727,7 +729,9 @@
         key_groups[g] <= key_read_data[g*14 +: 14] == hq_key[g*14 +: 14];
       end
       ack_equal <= key_read_data[K_ACK +: 32] == hq_ack;
-      window_equal <= key_read_data[K_WINDOW +: 16] == hq_window;
+      // The ECO's ECN, PSH and AE compares share the window's register, so rule 5 takes them with no new flop.
+      window_equal <= key_read_data[K_WINDOW +: 16] == hq_window && key_read_data[K_ECN +: 2] == hq_ecn
+                      && key_read_data[K_PSH] == hq_flags[3] && key_read_ae == hq_ae;
     end
   end
 
@@ -1951,6 +1955,21 @@
   assign key_read_enable = seg_read || phase_scan;
   assign key_write_enable = seg_write_key;
   assign key_address = phase_scan ? c_target : seg_ctx;
+
+  // The key word has no spare bit, so its bit 256, the AE flag of the context's first
+  // segment, is kept in flip-flops beside the valid bits. It is written with the key word
+  // and read with the segment's own read, which is the only one that phase 2 compares.
+  logic [CONTEXTS-1:0] key_ae;
+
+  always_ff @(posedge core_clk) begin
+    if (seg_write_key) begin
+      key_ae[seg_ctx_flops] <= hq_ae;
+    end
+    if (seg_read) begin
+      key_read_ae <= key_ae[seg_ctx_flops];
+    end
+  end
+
   always_comb begin
     key_write_data[111:0] = hq_key;
     key_write_data[K_FIRST_ADDR +: 58] = w_first_addr;
--- a/rtl/lro_slice.sv
+++ b/rtl/lro_slice.sv
@@ -197,6 +197,7 @@
   logic [31:0]       hq_tsecr;
   logic              hq_ts_ok;
   logic [2:0]        hq_l3_code;
+  logic              hq_ae;
 
   // staging reads
   logic [1:0]             stage_request;
@@ -258,6 +259,7 @@
     .hq_tsecr             (hq_tsecr),
     .hq_ts_ok             (hq_ts_ok),
     .hq_l3_code           (hq_l3_code),
+    .hq_ae                (hq_ae),
     .stage_request        (stage_request),
     .stage_row            (stage_row),
     .stage_grant          (stage_grant),
@@ -386,6 +388,7 @@
     .hq_tsecr           (hq_tsecr),
     .hq_ts_ok           (hq_ts_ok),
     .hq_l3_code         (hq_l3_code),
+    .hq_ae              (hq_ae),
     .key_read_enable    (update_key_read_enable),
     .key_write_enable   (update_key_write_enable),
     .key_address        (update_key_address),
--- a/rtl/lro_slice_in.sv
+++ b/rtl/lro_slice_in.sv
@@ -68,6 +68,7 @@
   output logic [31:0]                hq_tsecr,
   output logic                       hq_ts_ok,
   output logic [2:0]                 hq_l3_code,
+  output logic                       hq_ae,
 
   // staging reads from the egress, data two cycles after the grant
   input  logic [1:0]                 stage_request,
@@ -246,6 +247,14 @@
   assign beat1_fields = (beat_count == 6'd1) ? pin_user[125:0] : '0;
   assign beat2_fields = (beat_count == 6'd2) ? pin_user[64:0] : '0;
 
+  // The user word does not carry AE, bit 0 of TCP byte 12. That byte lies in beat 1 at
+  // byte 14 + 2 * l3 code for every header shape the ingress keys, so it is taken from the data.
+  logic [7:0] ae_by_code;
+
+  for (genvar c = 0; c < 8; c++) begin : g_ae_lane
+    assign ae_by_code[c] = pin_data[8 * (14 + 2 * c)];
+  end
+
   // Head of the queue. The head is kept one-hot, in one copy for each group of fields,
   // so that the multiplexers into the update need no decoder and every copy drives
   // about a hundred of them.
@@ -285,6 +294,7 @@
   logic [64:0]        entry_beat2 [ENTRIES];
   logic [6:0]         entry_nbeats [ENTRIES];
   logic [11:0]        entry_length [ENTRIES];
+  logic [ENTRIES-1:0] entry_ae;
   logic               entry_abort [ENTRIES];
 
   logic       keyed;
@@ -335,6 +345,7 @@
     logic              frame_keyed;
     logic              enable;
     logic [125:0]      beat1;
+    logic              ae;
     logic [64:0]       beat2;
     logic [6:0]        nbeats;
     logic [11:0]       length;
@@ -351,6 +362,7 @@
 
     always_ff @(posedge clk_beat1) begin
       beat1 <= beat1_fields;
+      ae <= beat_count == 6'd1 && ae_by_code[l3_code];
     end
 
     always_ff @(posedge clk_beat2) begin
@@ -370,6 +382,7 @@
     assign entry_keyed[i] = frame_keyed;
     assign entry_enable[i] = enable;
     assign entry_beat1[i] = beat1;
+    assign entry_ae[i] = ae;
     assign entry_beat2[i] = beat2;
     assign entry_nbeats[i] = nbeats;
     assign entry_length[i] = length;
@@ -467,6 +480,7 @@
   assign hq_ip_len = head_beat1[B1_IPLEN_LSB +: 16];
   assign hq_ip_csum = head_beat1[B1_IPCSUM_LSB +: 16];
   assign hq_doff = head_beat1[B1_DOFF_LSB +: 4];
+  assign hq_ae = |(head_select[BEAT1_COPY] & entry_ae);
   assign hq_tsval = head_beat2[B2_TSVAL_LSB +: 32];
   assign hq_tsecr = head_beat2[B2_TSECR_LSB +: 32];
   assign hq_ts_ok = head_beat2[B2_TS_OK];
