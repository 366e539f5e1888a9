diff -ruN a/rtl/psw_core_config.v b/rtl/psw_core_config.v
--- a/rtl/psw_core_config.v	2026-12-22 03:30:06.408290125 +0000
+++ b/rtl/psw_core_config.v	2026-12-22 03:30:11.691227671 +0000
@@ -8,13 +8,14 @@
   output wire [1:0]  cfg_pattern_valid,
   output wire [15:0] cfg_subset0,
   output wire [15:0] cfg_subset1,
+  output wire        cfg_flag_empty,
   input  wire        event_overrun,
   input  wire        event_mismatch,
   input  wire        event_saturated,
   input  wire        busy,
   output wire        cfg_req,
   input  wire        cfg_ack,
-  input  wire [34:0] cfg_snapshot,
+  input  wire [35:0] cfg_snapshot,
   output wire [2:0]  event_req,
   input  wire [2:0]  event_ack,
   output wire        busy_sync_src
@@ -52,7 +53,7 @@
 reg        config_request;
 reg        copy_valid;
 reg        discard;
-reg [34:0] copy;
+reg [35:0] copy;
 
 wire acknowledged = config_request & cfg_ack_sync;
 wire capture = acknowledged & ~discard;
@@ -82,7 +83,7 @@
 
 always @(posedge clk) begin
   if (clear) begin
-    copy <= 35'd0;
+    copy <= 36'd0;
   end else if (capture) begin
     copy <= cfg_snapshot;
   end
@@ -94,6 +95,7 @@
 assign cfg_pattern_valid = copy[2:1];
 assign cfg_subset0 = copy[18:3];
 assign cfg_subset1 = copy[34:19];
+assign cfg_flag_empty = copy[35];
 
 // STATUS EVENTS
 reg [2:0] pending;
diff -ruN a/rtl/psw_ring_node.v b/rtl/psw_ring_node.v
--- a/rtl/psw_ring_node.v	2026-12-22 03:30:06.407733470 +0000
+++ b/rtl/psw_ring_node.v	2026-12-22 03:30:11.690894521 +0000
@@ -8,7 +8,7 @@
   output wire [7:0]  ring_out_data,
   input  wire        cfg_req,
   output wire        cfg_ack,
-  output wire [34:0] cfg_snapshot,
+  output wire [35:0] cfg_snapshot,
   input  wire [2:0]  event_req,
   output wire [2:0]  event_ack,
   input  wire        busy_sync_src
@@ -22,6 +22,9 @@
 localparam [7:0] ADDRESS_SUBSET0 = 8'h01;
 localparam [7:0] ADDRESS_SUBSET1 = 8'h02;
 localparam [7:0] ADDRESS_STATUS = 8'h03;
+localparam [7:0] ADDRESS_REVISION = 8'h04;
+
+localparam [15:0] REVISION = 16'h0103;
 
 // SYNCHRONIZERS
 wire       cfg_req_sync;
@@ -108,19 +111,19 @@
 end
 
 // RING REGISTERS
-reg [2:0]  control;
+reg [3:0]  control;                    // flag_empty, pattern_valid, enable
 reg [15:0] subset0;
 reg [15:0] subset1;
 reg [2:0]  sticky;                     // saturated, mismatch, overrun
 
 always @(posedge ring_clk) begin
   if (ring_reset) begin
-    control <= 3'd0;
+    control <= 4'd0;
     subset0 <= 16'd0;
     subset1 <= 16'd0;
   end else if (write_last) begin
     if (address == ADDRESS_CONTROL) begin
-      control <= write_data[2:0];
+      control <= write_data[3:0];
     end
 
     if (address == ADDRESS_SUBSET0) begin
@@ -135,11 +138,12 @@
 
 always @(*) begin
   case (address)
-    ADDRESS_CONTROL: read_value = {13'd0, control};
-    ADDRESS_SUBSET0: read_value = subset0;
-    ADDRESS_SUBSET1: read_value = subset1;
-    ADDRESS_STATUS:  read_value = {12'd0, sticky, busy_sync};
-    default:         read_value = 16'd0;
+    ADDRESS_CONTROL:  read_value = {12'd0, control};
+    ADDRESS_SUBSET0:  read_value = subset0;
+    ADDRESS_SUBSET1:  read_value = subset1;
+    ADDRESS_STATUS:   read_value = {12'd0, sticky, busy_sync};
+    ADDRESS_REVISION: read_value = REVISION;
+    default:          read_value = 16'd0;
   endcase
 end
 
@@ -165,7 +169,7 @@
 
 // CONFIGURATION HANDSHAKE
 reg        config_acknowledge;
-reg [34:0] snapshot;
+reg [35:0] snapshot;
 
 always @(posedge ring_clk) begin
   if (ring_reset) begin
@@ -177,7 +181,7 @@
 
 always @(posedge ring_clk) begin
   if (cfg_req_sync && !config_acknowledge) begin
-    snapshot <= {subset1, subset0, control};
+    snapshot <= {control[3], subset1, subset0, control[2:0]};
   end
 end
 
diff -ruN a/rtl/psw_sequencer.v b/rtl/psw_sequencer.v
--- a/rtl/psw_sequencer.v	2026-12-22 03:30:06.408103198 +0000
+++ b/rtl/psw_sequencer.v	2026-12-22 03:30:11.691518584 +0000
@@ -15,6 +15,7 @@
   input  wire [1:0]           cfg_pattern_valid,
   input  wire [15:0]          cfg_subset0,
   input  wire [15:0]          cfg_subset1,
+  input  wire                 cfg_flag_empty,
   output reg                  event_overrun,
   output reg                  event_mismatch,
   output reg                  busy,
@@ -92,7 +93,8 @@
 wire        config_ready = cfg_valid & cfg_enable;
 wire        judged = strobe & ~strobe_running;
 wire        overrun = strobe & strobe_running;
-wire        mismatch = judged & (~config_ready | (~strobe_empty & ~strobe_full & ~pattern_match));
+wire        mismatch = judged & (~config_ready | (~strobe_empty & ~strobe_full & ~pattern_match)
+                                 | (strobe_empty & cfg_flag_empty));
 
 assign accept = judged & config_ready & ~strobe_empty & (strobe_full | pattern_match);
 assign start = accept;
diff -ruN a/rtl/trogon_psw.v b/rtl/trogon_psw.v
--- a/rtl/trogon_psw.v	2026-12-22 03:30:06.407941246 +0000
+++ b/rtl/trogon_psw.v	2026-12-22 03:30:11.692225896 +0000
@@ -64,13 +64,14 @@
 wire [1:0]  cfg_pattern_valid;
 wire [15:0] cfg_subset0;
 wire [15:0] cfg_subset1;
+wire        cfg_flag_empty;
 wire        event_overrun;
 wire        event_mismatch;
 wire        event_saturated;
 wire        busy;
 wire        cfg_req;
 wire        cfg_ack;
-wire [34:0] cfg_snapshot;
+wire [35:0] cfg_snapshot;
 wire [2:0]  event_req;
 wire [2:0]  event_ack;
 wire        busy_sync_src;
@@ -84,6 +85,7 @@
   .cfg_pattern_valid (cfg_pattern_valid),
   .cfg_subset0       (cfg_subset0),
   .cfg_subset1       (cfg_subset1),
+  .cfg_flag_empty    (cfg_flag_empty),
   .event_overrun     (event_overrun),
   .event_mismatch    (event_mismatch),
   .event_saturated   (event_saturated),
@@ -155,6 +157,7 @@
   .cfg_pattern_valid (cfg_pattern_valid),
   .cfg_subset0       (cfg_subset0),
   .cfg_subset1       (cfg_subset1),
+  .cfg_flag_empty    (cfg_flag_empty),
   .event_overrun     (event_overrun),
   .event_mismatch    (event_mismatch),
   .busy              (busy),
