diff -ruN a/rtl/psw_core_config.v b/rtl/psw_core_config.v
--- a/rtl/psw_core_config.v	2026-12-21 17:30:12.976352028 +0000
+++ b/rtl/psw_core_config.v	2026-12-21 17:30:32.023650454 +0000
@@ -10,19 +10,20 @@
   output wire [15:0] cfg_subset1,
   input  wire        event_overrun,
   input  wire        event_mismatch,
+  input  wire        event_saturated,
   input  wire        busy,
   output wire        cfg_req,
   input  wire        cfg_ack,
   input  wire [34:0] cfg_snapshot,
-  output wire [1:0]  event_req,
-  input  wire [1:0]  event_ack,
+  output wire [2:0]  event_req,
+  input  wire [2:0]  event_ack,
   output wire        busy_sync_src
 );
 
 // SYNCHRONIZERS
 wire       ring_rst_n_sync;
 wire       cfg_ack_sync;
-wire [1:0] event_ack_sync;
+wire [2:0] event_ack_sync;
 
 psw_synchronizer u_ring_reset_sync (
   .clk        (clk),
@@ -37,7 +38,7 @@
 );
 
 psw_synchronizer #(
-  .WIDTH (2)
+  .WIDTH (3)
 ) u_event_ack_sync (
   .clk        (clk),
   .data_async (event_ack),
@@ -95,16 +96,16 @@
 assign cfg_subset1 = copy[34:19];
 
 // STATUS EVENTS
-reg [1:0] pending;
-reg [1:0] event_request;
+reg [2:0] pending;
+reg [2:0] event_request;
 
-wire [1:0] event_pulse = {event_mismatch, event_overrun};
-wire [1:0] event_launch = ~event_request & ~event_ack_sync & (pending | event_pulse);
+wire [2:0] event_pulse = {event_saturated, event_mismatch, event_overrun};
+wire [2:0] event_launch = ~event_request & ~event_ack_sync & (pending | event_pulse);
 
 always @(posedge clk) begin
   if (clear) begin
-    pending <= 2'b00;
-    event_request <= 2'b00;
+    pending <= 3'b000;
+    event_request <= 3'b000;
   end else begin
     pending <= (pending | event_pulse) & ~event_launch;
     event_request <= event_launch | (event_request & ~event_ack_sync);
diff -ruN a/rtl/psw_lane.v b/rtl/psw_lane.v
--- a/rtl/psw_lane.v	2026-12-21 17:30:12.976531839 +0000
+++ b/rtl/psw_lane.v	2026-12-21 17:30:32.021047807 +0000
@@ -15,7 +15,8 @@
   input  wire [31:0]  start_value,
   input  wire [255:0] correction_words,
 
-  output wire [31:0]  result
+  output wire [31:0]  result,
+  output wire         saturated
 );
 
 // CONTROL PIPELINE
@@ -155,26 +156,33 @@
 
 // ROUND AND SATURATE
 reg [31:0] result_q;
+reg        result_saturated;
 
 wire [15:0] rounded_re;
 wire [15:0] rounded_im;
+wire        saturated_re;
+wire        saturated_im;
 
 psw_round u_round_re (
-  .acc    (acc_re),
-  .value  (rounded_re)
+  .acc       (acc_re),
+  .value     (rounded_re),
+  .saturated (saturated_re)
 );
 
 psw_round u_round_im (
-  .acc    (acc_im),
-  .value  (rounded_im)
+  .acc       (acc_im),
+  .value     (rounded_im),
+  .saturated (saturated_im)
 );
 
 always @(posedge lane_clock) begin
   if (round_valid) begin
     result_q <= {rounded_re, rounded_im};
+    result_saturated <= saturated_re | saturated_im;
   end
 end
 
 assign result = result_q;
+assign saturated = result_saturated;
 
 endmodule
diff -ruN a/rtl/psw_output_packer.v b/rtl/psw_output_packer.v
--- a/rtl/psw_output_packer.v	2026-12-21 17:30:12.976578797 +0000
+++ b/rtl/psw_output_packer.v	2026-12-21 17:30:32.022065040 +0000
@@ -11,6 +11,8 @@
   input  wire                input_done,
 
   input  wire [32*LANES-1:0] lane_result,
+  input  wire [LANES-1:0]    lane_saturated,
+  input  wire                busy,
   input  wire [LANES-1:0]    tag_valid,
   input  wire [4*LANES-1:0]  tag_column,
   input  wire [2*LANES-1:0]  tag_place,
@@ -20,6 +22,7 @@
 
   output wire                row_drained,
   output wire                rebuild_end,
+  output wire                event_saturated,
 
   output wire                out_valid,
   output wire [127:0]        out_data,
@@ -218,6 +221,23 @@
 end
 
 assign rebuild_end = out_valid_q & out_ready & out_final_q;
+
+// SATURATION EVENT
+// An idle lane keeps its last flag, so each flag counts only with its own tag. Every tagged entry
+// of a rebuild is sent, and the register is clear whenever no rebuild runs.
+reg rebuild_saturated;
+
+wire entry_saturated = |(lane_saturated & tag_valid);
+
+always @(posedge clk) begin
+  if (core_reset || !busy) begin
+    rebuild_saturated <= 1'b0;
+  end else if (entry_saturated) begin
+    rebuild_saturated <= 1'b1;
+  end
+end
+
+assign event_saturated = rebuild_end & rebuild_saturated;
 assign out_valid = out_valid_q;
 assign out_data = out_data_q;
 assign out_last = out_last_q;
diff -ruN a/rtl/psw_ring_node.v b/rtl/psw_ring_node.v
--- a/rtl/psw_ring_node.v	2026-12-21 17:30:12.976668293 +0000
+++ b/rtl/psw_ring_node.v	2026-12-21 17:30:32.025787815 +0000
@@ -9,8 +9,8 @@
   input  wire        cfg_req,
   output wire        cfg_ack,
   output wire [34:0] cfg_snapshot,
-  input  wire [1:0]  event_req,
-  output wire [1:0]  event_ack,
+  input  wire [2:0]  event_req,
+  output wire [2:0]  event_ack,
   input  wire        busy_sync_src
 );
 
@@ -25,7 +25,7 @@
 
 // SYNCHRONIZERS
 wire       cfg_req_sync;
-wire [1:0] event_req_sync;
+wire [2:0] event_req_sync;
 wire       busy_sync;
 
 psw_synchronizer u_cfg_req_sync (
@@ -35,7 +35,7 @@
 );
 
 psw_synchronizer #(
-  .WIDTH (2)
+  .WIDTH (3)
 ) u_event_req_sync (
   .clk        (ring_clk),
   .data_async (event_req),
@@ -111,7 +111,7 @@
 reg [2:0]  control;
 reg [15:0] subset0;
 reg [15:0] subset1;
-reg [1:0]  sticky;                     // mismatch, overrun
+reg [2:0]  sticky;                     // saturated, mismatch, overrun
 
 always @(posedge ring_clk) begin
   if (ring_reset) begin
@@ -138,23 +138,23 @@
     ADDRESS_CONTROL: read_value = {13'd0, control};
     ADDRESS_SUBSET0: read_value = subset0;
     ADDRESS_SUBSET1: read_value = subset1;
-    ADDRESS_STATUS:  read_value = {13'd0, sticky, busy_sync};
+    ADDRESS_STATUS:  read_value = {12'd0, sticky, busy_sync};
     default:         read_value = 16'd0;
   endcase
 end
 
 // STATUS EVENTS
-reg  [1:0] event_acknowledge;
+reg  [2:0] event_acknowledge;
 
-wire [1:0] event_set = event_req_sync & ~event_acknowledge;
+wire [2:0] event_set = event_req_sync & ~event_acknowledge;
 wire       status_write = write_last & (address == ADDRESS_STATUS);
-wire [1:0] status_clear = status_write ? write_data[2:1] : 2'b00;
+wire [2:0] status_clear = status_write ? write_data[3:1] : 3'b000;
 
 // An event and a clear at the same edge leave the bit set.
 always @(posedge ring_clk) begin
   if (ring_reset) begin
-    event_acknowledge <= 2'b00;
-    sticky <= 2'b00;
+    event_acknowledge <= 3'b000;
+    sticky <= 3'b000;
   end else begin
     event_acknowledge <= event_req_sync;
     sticky <= event_set | (sticky & ~status_clear);
diff -ruN a/rtl/psw_round.v b/rtl/psw_round.v
--- a/rtl/psw_round.v	2026-12-21 17:30:12.976714928 +0000
+++ b/rtl/psw_round.v	2026-12-21 18:06:49.007898616 +0000
@@ -1,7 +1,8 @@
 // Round half to even at bit 12 and saturate to Q1.15.
 module psw_round (
   input  wire [39:0] acc,
-  output wire [15:0] value
+  output wire [15:0] value,
+  output wire        saturated
 );
 
 wire [27:0] truncated = acc[39:12];
@@ -16,4 +17,12 @@
 
 assign value = over ? 16'h7fff : under ? 16'h8000 : truncated[15:0] + {15'd0, round_up};
 
+// Saturation is judged on the rounded value, so -32769 rounded up to -32768 is not saturated although the
+// clamp fires for it. Rounding decides only at 32767 and -32769, which are odd, so their round-up is bit 11
+// alone and the flag needs no bit below it.
+wire high_edge = at_top & acc[11];
+wire low_edge = (truncated == 28'hfff7fff) & acc[11];
+
+assign saturated = (~truncated[27] & ~fits) | high_edge | (under & ~low_edge);
+
 endmodule
diff -ruN a/rtl/trogon_psw.v b/rtl/trogon_psw.v
--- a/rtl/trogon_psw.v	2026-12-21 17:30:12.976949233 +0000
+++ b/rtl/trogon_psw.v	2026-12-21 17:30:36.624616067 +0000
@@ -66,12 +66,13 @@
 wire [15:0] cfg_subset1;
 wire        event_overrun;
 wire        event_mismatch;
+wire        event_saturated;
 wire        busy;
 wire        cfg_req;
 wire        cfg_ack;
 wire [34:0] cfg_snapshot;
-wire [1:0]  event_req;
-wire [1:0]  event_ack;
+wire [2:0]  event_req;
+wire [2:0]  event_ack;
 wire        busy_sync_src;
 
 psw_core_config u_core_config (
@@ -85,6 +86,7 @@
   .cfg_subset1       (cfg_subset1),
   .event_overrun     (event_overrun),
   .event_mismatch    (event_mismatch),
+  .event_saturated   (event_saturated),
   .busy              (busy),
   .cfg_req           (cfg_req),
   .cfg_ack           (cfg_ack),
@@ -244,6 +246,7 @@
 
 // LANES
 wire [32*LANES-1:0] lane_result;
+wire [LANES-1:0]    lane_saturated;
 
 generate
   for (l = 0; l < LANES; l = l + 1) begin : g_lane
@@ -260,7 +263,8 @@
       .broadcast        (broadcast),
       .start_value      (start_value[32*l +: 32]),
       .correction_words (correction_words),
-      .result           (lane_result[32*l +: 32])
+      .result           (lane_result[32*l +: 32]),
+      .saturated        (lane_saturated[l])
     );
   end
 endgenerate
@@ -269,25 +273,28 @@
 psw_output_packer #(
   .LANES (LANES)
 ) u_packer (
-  .clk           (clk),
-  .scan_en       (scan_en),
-  .core_reset    (core_reset),
-  .reset_request (reset_request),
-  .active_count  (active_count),
-  .input_done    (input_done),
-  .lane_result   (lane_result),
-  .tag_valid     (tag_valid),
-  .tag_column    (tag_column),
-  .tag_place     (tag_place),
-  .tag_row_end   (tag_row_end),
-  .tag_tone_end  (tag_tone_end),
-  .tag_final     (tag_final),
-  .row_drained   (row_drained),
-  .rebuild_end   (rebuild_end),
-  .out_valid     (out_valid),
-  .out_data      (out_data),
-  .out_last      (out_last),
-  .out_ready     (out_ready)
+  .clk             (clk),
+  .scan_en         (scan_en),
+  .core_reset      (core_reset),
+  .reset_request   (reset_request),
+  .active_count    (active_count),
+  .input_done      (input_done),
+  .lane_result     (lane_result),
+  .lane_saturated  (lane_saturated),
+  .busy            (busy),
+  .tag_valid       (tag_valid),
+  .tag_column      (tag_column),
+  .tag_place       (tag_place),
+  .tag_row_end     (tag_row_end),
+  .tag_tone_end    (tag_tone_end),
+  .tag_final       (tag_final),
+  .row_drained     (row_drained),
+  .rebuild_end     (rebuild_end),
+  .event_saturated (event_saturated),
+  .out_valid       (out_valid),
+  .out_data        (out_data),
+  .out_last        (out_last),
+  .out_ready       (out_ready)
 );
 
 // SCAN
