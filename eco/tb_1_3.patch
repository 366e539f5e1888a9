diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 03:32:35.817097615 +0000
+++ b/tb/README.rst	2026-12-22 04:24:48.127662345 +0000
@@ -33,6 +33,12 @@
   overrun, a mismatch or nothing.
 - Every ring byte is forwarded one ``ring_clk`` cycle after it arrives, changed
   as its operation and hop count require, and each read returns the register.
+  CONTROL reads back bits 3:0 of its last write (bit 3 is ``flag_empty`` from
+  release 1.3), REVISION (0x04) reads 0x0103 and ignores writes, and every
+  read of all registers reads REVISION too.
+- A strobe with mask 0 is ignored with no flag while ``flag_empty`` is 0 and
+  is a mismatch while it is 1, after conditions 1 to 3 (release 1.3). The
+  flag reaches the core with the other CONTROL bits.
 - A rebuild that sends a saturated entry raises a saturation event at the edge
   where its last beat is taken. A rebuild aborted by a core reset raises none.
 - An event found while the ring is in reset is not recorded. The saturation
@@ -62,15 +68,22 @@
                 with random data and unstalled streams, the idle pattern
                 reloaded during each. Prints ``FIGURE rebuild_cycles``, the
                 largest count from the strobe's edge to the last beat's edge,
-                and reads STATUS at the end.
+                and reads STATUS at the end. ``flag_empty`` stays 0.
 sweep           Every active count from 1 to 16 with the inactive lines as one
                 block at the start, the middle and the end of the mask (45
                 subsets, 0xFFE0 among them), unstalled. Prints the worst count
-                and reads STATUS at the end.
+                and reads STATUS at the end. From 1.3 the sweep runs with
+                ``flag_empty`` set and ends with a strobe with mask 0, a
+                mismatch.
 random 1 to 3   Random subsets, patterns and data with random stalls on the
                 three streams, idle patterns reloaded during rebuilds, held
                 writes to the pattern in use, overruns at the last beat's edge
-                and mismatches, then the status read and cleared.
+                and mismatches, then the status read and cleared. From 1.3
+                ``flag_empty`` starts at random and is toggled now and then;
+                a third of the overrun strobes have mask 0, a strobe with
+                mask 0 precedes every rebuild strobed when idle, with STATUS
+                read and cleared before it and read after it, and the run
+                ends with one at each value of the flag, read the same way.
 core_reset 1-2  ``rst_n`` asserted at a random phase during the inverse stream,
                 during a correction burst, with output beats pending and with
                 held writes. In the first cycle after release a write, a
@@ -78,18 +91,34 @@
                 are offered. Registers are
                 read during and after the reset, and two rebuilds then use the
                 corrections written around it. In the 1.2 bench the run ends
-                with the strobe phase below.
+                with the strobe phase below. From 1.3 every other iteration
+                sets ``flag_empty`` before the reset: its strobe in the first
+                cycle after release has mask 0 (still ignored with no flag),
+                CONTROL reads the flag back after the reset, and once the
+                copy is back a strobe with mask 0 is a mismatch with the flag
+                and ignored without it.
 ring_reset      Frame forms (hop counts, none and response frames, a frame cut
                 short, a fifth byte, unused addresses and bits). ``ring_rst_n``
                 asserted at each byte position and in idle and released at
                 another, a frame in the first cycle after release, a strobe
                 while the ring is held in reset, and a rebuild running across
-                a ring reset.
+                a ring reset. From 1.3: CONTROL read back after the writes of
+                0xFFF8 and 0xFFFF (bit 3 kept); REVISION read after writes of
+                0xFFFF, 0, 0xFEFC and 0x0008, with CONTROL unchanged by them;
+                the addresses one bit away from REVISION and from CONTROL
+                (0x05, 0x06, 0x0C to 0x84, and 0x08 to 0x80) written and read
+                as unused; a read and a write for other slices and a
+                response addressed to REVISION pass on as other frames do;
+                random frames reach REVISION too. Both ring resets of the
+                last two steps come with ``flag_empty`` set: CONTROL reads 0
+                after them, mask 0 is a mismatch (block disabled) until the
+                block is enabled again, and ignored with no flag after that.
 status          Overrun and mismatch set, read, cleared and set again, two
                 strobes 4 cycles apart, pairs of events 1 to 8 cycles apart,
                 sticky bits across a core reset and a ring reset, a full mask
                 on an invalid and on a mismatched pattern, a disabled block,
                 mask 0, and strobes at and after the last beat's edge.
+                From 1.3 it ends with the ``flag_empty`` steps below.
                 Seed 2 runs with ``test_mode`` high, so both resets come
                 from the pins through the synchronizer bypass.
 cases           Every case folder: corrections written through the port, the
@@ -98,11 +127,13 @@
                 model is compared with both files as well. A missing folder
                 or file fails the run.
 saturation      The saturation event of release 1.1 in the scenarios below,
-                each reported on a line of its own.
+                each reported on a line of its own. From 1.3 the last
+                scenario writes ``flag_empty`` beside the saturated bit.
 reset_strobe    The strobe phase of ``core_reset`` alone: a strobe at edge
                 E + 2 of a core reset, twice each as one that would start a
-                rebuild, one that would be a mismatch and one during a
-                rebuild that would be an overrun. STATUS reads must show
+                rebuild, one that would be a mismatch, one during a
+                rebuild that would be an overrun and (from 1.3) one with
+                mask 0 and ``flag_empty`` set. STATUS reads must show
                 busy low and no overrun or mismatch, and a rebuild then
                 runs. It is not in the run list, which holds twelve runs,
                 the most that sign-off takes.
@@ -125,6 +156,58 @@
 bits. At a random phase the ring would sample that cycle in about one reset of
 ten, so the phase is not drawn.
 
+Release 1.3: flag_empty and REVISION
+------------------------------------
+
+The 1.3 bench (``eco/tb_1_3.patch`` on top of the 1.2 bench) models CONTROL
+bit 3 and the REVISION register as the specification's section "Empty-strobe
+flag and revision" gives them. The configuration model keeps bits 3:0 of
+CONTROL, a ring reset clears them, and condition 4 judges mask 0 as a mismatch
+when the copy in force has the flag. A strobe within the crossing window of a
+CONTROL write is judged on either copy, as for the other bits, and a strobe
+judged either way leaves the mismatch bit uncompared until the next clear.
+Steps that need a sticky bit compared wait until the status model compares it,
+and fail when it would not. The new cases are:
+
+=================  ============================================================
+run                what it adds
+=================  ============================================================
+status             Mask 0 with the flag at 1 on both patterns (mismatch) and at
+                   0 (ignored); a rebuild, a full mask and a wrong table with
+                   the flag at 1, unchanged. Condition 4 before 6 and 7: with
+                   SUBSET0 at 0, and with enable alone, mask 0 is ignored
+                   without the flag and a mismatch with it, never a rebuild.
+                   Condition 3 first: with CONTROL 0x6, 0xE and 0x8 mask 0
+                   is a mismatch, and with 0x8 a full and a matching mask
+                   are too. Condition 2 first: mask 0 during a rebuild is an
+                   overrun with the flag at 1 and at 0, and at the last
+                   beat's edge; one edge later it is a mismatch. The flag written to 1 and to 0 with a
+                   strobe with mask 0 at 0 to 3, 40 to 79 and 100 to 119
+                   ``clk`` cycles after the write's byte 3 (either outcome,
+                   the bit read is printed), each followed by a strobe judged
+                   on the new value. A core reset with the flag set: mask 0
+                   inside the reset raises nothing, CONTROL still reads the
+                   flag after it, and mask 0 is a mismatch once the copy is
+                   back; after a second reset, mask 0 at edge X + 6 to
+                   X + 13 is a mismatch whether the copy is back or not.
+ring_reset         REVISION, address decoding and the ring reset with the
+                   flag set (see the runs table).
+core_reset 1-2     The flag in every other iteration, mask 0 in the first
+                   cycle after release and after the copy is back, and mask 0
+                   with the flag at edge E + 2 (see the runs table).
+saturation         ``flag_empty beside the saturated bit``: CONTROL bit 3
+                   written to 1 and 0 and read back while STATUS bit 3 is set
+                   and while it is clear. Neither write changes STATUS bit 3,
+                   clearing STATUS bit 3 leaves the flag and the mismatch bit,
+                   and a saturating rebuild with the flag set raises its event.
+random 1 to 3      The flag toggled at random, mask 0 idle (its mismatch bit
+                   read alone) and as an overrun.
+sweep              The 45 subsets with the flag set, then mask 0 (mismatch).
+=================  ============================================================
+
+Each read of all registers includes REVISION, so every run fails on a release
+before 1.3, which reads 0 there.
+
 Saturation run
 --------------
 
@@ -183,6 +266,13 @@
                              to 4, which then idle). Each bit is cleared, and a
                              clean rebuild at a = 2, which never uses lane 4,
                              leaves it at 0.
+flag_empty beside the        Release 1.3. The bit set by a saturating rebuild,
+saturated bit                then CONTROL written with the flag and read
+                             back, a strobe with mask 0 (mismatch), bit 3
+                             cleared alone (mismatch kept, CONTROL kept), the
+                             flag written to 0 and 1 with bit 3 clear, a
+                             saturating rebuild with the flag at 1, the flag
+                             written to 0 with bit 3 set and mask 0 ignored.
 ===========================  ==================================================
 
 Choices the specification leaves open
@@ -193,6 +283,14 @@
 - Condition 3 after a core reset alone (out of reset, no copy yet) is not
   tested on its own. A fetch in flight as the reset began can return the copy
   in the first cycles after release, so no strobe time is sure to fall in it.
+  With ``flag_empty`` set, mask 0 from edge X + 6 is a mismatch either way,
+  which the status run checks.
+- A strobe within 12 ``ring_clk`` cycles (and a 2-cycle margin) of the byte 3
+  that writes ``flag_empty`` may be judged on the old or the new flag. The
+  status run prints which one the block took.
+- A ring reset clears ``flag_empty``, but every CONTROL write sets all of bits
+  3:0, so the cleared flag shows at the ports only as CONTROL reading 0 and as
+  mask 0 being ignored after the block is enabled again without it.
 - A frame that starts within 3 ``ring_clk`` cycles of a ring reset's release
   may be forwarded whole or dropped whole, because the release depends on the
   synchronizer. Later frames must be taken.
diff -ruN a/tb/trogon_psw_tb.sv b/tb/trogon_psw_tb.sv
--- a/tb/trogon_psw_tb.sv	2026-12-22 03:32:35.817004121 +0000
+++ b/tb/trogon_psw_tb.sv	2026-12-22 04:22:43.371801422 +0000
@@ -13,6 +13,10 @@
   localparam logic [7:0] SUBSET0 = 8'h01;
   localparam logic [7:0] SUBSET1 = 8'h02;
   localparam logic [7:0] STATUS = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
+  // Release 1.3: REVISION reads major 1, minor 3, and CONTROL bit 3 is flag_empty.
+  localparam logic [15:0] REVISION_VALUE = 16'h0103;
+  localparam int FLAG_EMPTY = 3;
 
   // STROBE OUTCOMES
   localparam int STARTS = 1;
@@ -336,20 +340,20 @@
   typedef struct {
     real from;
     real settled;
-    logic [2:0] control;
+    logic [3:0] control;
     logic [15:0] subset0;
     logic [15:0] subset1;
   } configuration_t;
 
   configuration_t configuration_history[$];
-  logic [2:0] control_register = '0;
+  logic [3:0] control_register = '0;
   logic [15:0] subset_register [2];
 
   function automatic void push_configuration(input real from, input real settled, input bit dropped = 0);
     configuration_t entry;
     entry.from = from;
     entry.settled = settled;
-    entry.control = dropped ? 3'b000 : control_register;
+    entry.control = dropped ? 4'b0000 : control_register;
     entry.subset0 = dropped ? 16'h0000 : subset_register[0];
     entry.subset1 = dropped ? 16'h0000 : subset_register[1];
     configuration_history.push_back(entry);
@@ -360,8 +364,9 @@
   function automatic int judge_configuration(input configuration_t entry, input logic [15:0] mask, input logic pattern);
     if (!entry.control[0])
       return MISMATCH;
+    // Condition 4: mask 0 is ignored, and from release 1.3 raises a mismatch when flag_empty is set.
     if (mask == 16'h0000)
-      return QUIET;
+      return entry.control[FLAG_EMPTY] ? MISMATCH : QUIET;
     if (mask == 16'hffff)
       return STARTS;
     if (!entry.control[1 + pattern] || (pattern ? entry.subset1 : entry.subset0) != mask)
@@ -890,7 +895,7 @@
   function automatic void write_register(input logic [7:0] address, input logic [15:0] data, input real when);
     case (address)
       CONTROL: begin
-        control_register = data[2:0];
+        control_register = data[3:0];
         push_configuration(when, when + 12.0 * RING_PERIOD + RING_MARGIN);
       end
       SUBSET0, SUBSET1: begin
@@ -905,6 +910,7 @@
         if (data[3])
           clear_sticky(3, when);
       end
+      // REVISION has no storage: a write to it is ignored, as one to an unused address.
       default: ;
     endcase
   endfunction
@@ -1013,7 +1019,8 @@
     logic [15:0] value;
     care = 16'hffff;
     case (address)
-      CONTROL: return {13'd0, control_register};
+      CONTROL: return {12'd0, control_register};
+      REVISION: return REVISION_VALUE;
       SUBSET0: return subset_register[0];
       SUBSET1: return subset_register[1];
       STATUS: begin
@@ -1136,6 +1143,7 @@
     ring_read(SUBSET0);
     ring_read(SUBSET1);
     ring_read(STATUS);
+    ring_read(REVISION);
   endtask
 
   task automatic wait_configuration_settled();
@@ -1147,8 +1155,8 @@
     repeat (12 + 2) @(posedge ring_clk);
   endtask
 
-  task automatic configure(input logic [2:0] control, input logic [15:0] subset0, input logic [15:0] subset1);
-    ring_write(CONTROL, {13'd0, control});
+  task automatic configure(input logic [3:0] control, input logic [15:0] subset0, input logic [15:0] subset1);
+    ring_write(CONTROL, {12'd0, control});
     ring_write(SUBSET0, subset0);
     ring_write(SUBSET1, subset1);
     read_all_registers();
@@ -1159,6 +1167,48 @@
     ring_write(STATUS, 16'h000e);
   endtask
 
+  // RELEASE 1.3 HELPERS
+  // CONTROL written and read back, bits 3:0 kept (bit 3 is flag_empty).
+  task automatic write_control(input logic [3:0] control);
+    ring_write(CONTROL, {12'd0, control});
+    ring_read(CONTROL);
+  endtask
+
+  // A strobe at clk edge earliest or later, judged by the model.
+  task automatic strobe_from(input logic [15:0] mask, input logic pattern, input longint earliest, output int outcome);
+    while (strobe_pending || strobe_follow)
+      @(posedge clk);
+    strobe_mask_request = mask;
+    strobe_pattern_request = pattern;
+    strobe_timing = AT_ONCE;
+    strobe_earliest = earliest;
+    strobe_done = 0;
+    strobe_pending = 1;
+    while (!strobe_done)
+      @(posedge clk);
+    outcome = strobe_outcome;
+  endtask
+
+  // After a STATUS read: the model must compare the given bits, with the given values.
+  function automatic void check_status_model(input logic [15:0] bits, input logic [15:0] expected, input string what);
+    logic [15:0] value;
+    logic [15:0] care;
+    status_expectation(expect_window, value, care);
+    if ((care & bits) != bits || (value & bits) != (expected & bits))
+      fail($sformatf("bench: %s needs STATUS bits %04h compared as %04h, but the model has %04h (bits compared %04h)",
+                     what, bits, expected & bits, value, care));
+  endfunction
+
+  // The overrun and mismatch bits read once the events have settled, compared as given, then cleared.
+  task automatic read_events(input logic [15:0] expected, input string what);
+    wait_events_settled();
+    while ($realtime < sticky_settled[1] + RING_PERIOD || $realtime < sticky_settled[2] + RING_PERIOD)
+      @(posedge ring_clk);
+    ring_read(STATUS);
+    check_status_model(16'h0006, expected, what);
+    clear_status();
+  endtask
+
   // A read that the status model cannot judge fails, and every caller gets a compare of bit 3.
   task automatic check_saturated(input bit expected, input string what);
     logic [15:0] value;
@@ -1372,7 +1422,8 @@
     end
     masks.push_back(16'hffff);
 
-    configure(3'b111, masks[0], masks[1]);
+    // Release 1.3: the sweep runs with flag_empty set, which changes no rebuild
+    configure(4'b1111, masks[0], masks[1]);
     queue_corrections(0, masks[0]);
     fill_next_inverse();
     wait_corrections_done();
@@ -1394,6 +1445,8 @@
     $display("FIGURE rebuild_cycles %0d", worst_rebuild_cycles);
     wait_events_settled();
     ring_read(STATUS);
+    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
+    read_events(16'h0004, "mask 0 after the sweep with flag_empty at 1");
   endtask
 
   // RANDOM
@@ -1402,9 +1455,14 @@
     int extra_overruns = 0;
     int extra_mismatches = 0;
     int held_updates = 0;
+    int empty_strobes [2] = '{0, 0};  // idle strobes with mask 0, by flag_empty
+    int empty_overruns = 0;
+    logic flag;
     masks[0] = random_mask(2, 14);
     masks[1] = random_mask(2, 14);
-    configure(3'b111, masks[0], masks[1]);
+    // Release 1.3: flag_empty starts at random and is toggled now and then. It changes only mask 0.
+    flag = 1'(data_below(2));
+    configure({flag, 3'b111}, masks[0], masks[1]);
     queue_corrections(0, masks[0]);
     queue_corrections(1, masks[1]);
     wait_corrections_done();
@@ -1438,19 +1496,27 @@
       end
 
       fill_next_inverse();
+      if (data_below(3) == 0) begin
+        flag = !flag;
+        ring_write(CONTROL, {12'd0, flag, 3'b111});
+      end
       if (!(running && running_pattern == pattern))
         wait_corrections_done();
       wait_configuration_settled();
 
       if (running && running_beats_taken + 50 < beats_per_rebuild(running_mask) && data_below(4) == 0) begin
-        expect_strobe(mask, pattern, AT_ONCE, OVERRUN);
+        logic [15:0] overrun_mask = data_below(3) == 0 ? 16'h0000 : mask;
+        expect_strobe(overrun_mask, pattern, AT_ONCE, OVERRUN);
         extra_overruns++;
+        empty_overruns += int'(overrun_mask == 16'h0000);
       end
 
       timing = data_below(3);
       if (timing == AT_LAST_BEAT && running) begin
-        expect_strobe(mask, pattern, AT_LAST_BEAT, OVERRUN);
+        logic [15:0] overrun_mask = data_below(3) == 0 ? 16'h0000 : mask;
+        expect_strobe(overrun_mask, pattern, AT_LAST_BEAT, OVERRUN);
         extra_overruns++;
+        empty_overruns += int'(overrun_mask == 16'h0000);
         timing = AT_ONCE;
       end else if (timing == AT_ONCE) begin
         wait_rebuild_end();
@@ -1462,6 +1528,13 @@
             extra_mismatches++;
           end
         end
+        // Mask 0 while idle is judged by flag_empty alone: STATUS is read and cleared before it and read after
+        wait_events_settled();
+        ring_read(STATUS);
+        clear_status();
+        expect_strobe(16'h0000, pattern, AT_ONCE, flag ? MISMATCH : QUIET);
+        empty_strobes[flag]++;
+        read_events({13'd0, flag, 2'b00}, "mask 0 while idle");
       end
       if (running && pattern == running_pattern && running_mask != 16'hffff)
         timing = AFTER_LAST_BEAT;
@@ -1475,8 +1548,18 @@
     clear_status();
     wait_events_settled();
     ring_read(STATUS);
+    for (int n = 0; n < 2; n++) begin
+      expect_strobe(16'h0000, 1'(n), AT_ONCE, flag ? MISMATCH : QUIET);
+      empty_strobes[flag]++;
+      read_events({13'd0, flag, 2'b00}, "mask 0 at the end of the random run");
+      flag = !flag;
+      write_control({flag, 3'b111});
+      wait_configuration_settled();
+    end
     note($sformatf("random seed %0d: %0d rebuilds, %0d held update bursts, %0d overruns, %0d mismatches provoked",
                    seed, rebuilds_completed, held_updates, extra_overruns, extra_mismatches));
+    note($sformatf("random seed %0d: mask 0 strobed idle %0d times with flag_empty at 0 and %0d at 1, %0d overruns",
+                   seed, empty_strobes[0], empty_strobes[1], empty_overruns));
   endtask
 
   // CORE RESET
@@ -1505,7 +1588,11 @@
       logic pattern = 1'(data_below(2));
       logic after_pattern = 1'(data_below(2));
       int hold = 6 + data_below(15);
+      // Release 1.3: flag_empty is set in every other iteration and kept by the ring across the reset
+      logic flag = 1'(iteration % 2);
 
+      write_control({flag, 3'b111});
+      wait_configuration_settled();
       set_stalls(data_below(3) * 10, data_below(3) * 10, 0);
       if (!inverse_armed[inverse_current])
         fill_next_inverse();
@@ -1560,10 +1647,11 @@
         core_reset_pulse(hold);
       end
 
-      // First cycle after release: a write, a strobe and the first inverse beat
+      // First cycle after release: a write, a strobe and the first inverse beat. With flag_empty set the
+      // strobe has mask 0, still ignored with no flag
       if (correction_queue.size() == 0)
         queue_correction_updates(after_pattern, masks[after_pattern], 1);
-      strobe_mask_request = masks[pattern];
+      strobe_mask_request = flag ? 16'h0000 : masks[pattern];
       strobe_pattern_request = pattern;
       strobe_timing = AT_ONCE;
       strobe_earliest = core_release_edge;
@@ -1585,6 +1673,10 @@
       wait_events_settled();
       ring_read(STATUS);
 
+      // The fetch after the reset brings flag_empty back to the core
+      expect_strobe(16'h0000, pattern, AT_ONCE, flag ? MISMATCH : QUIET);
+      read_events({13'd0, flag, 2'b00}, "mask 0 after a core reset");
+
       set_stalls(0, 0, 0);
       rebuild(masks[after_pattern], after_pattern);
       fill_next_inverse();
@@ -1595,7 +1687,7 @@
   // RING RESET
   task automatic push_random_frames(input int count);
     for (int n = 0; n < count; n++) begin
-      logic [7:0] address = 8'(data_below(4));
+      logic [7:0] address = 8'(data_below(5));
       logic [15:0] data = 16'(next_random(data_random));
       ring_push_frame(data_below(2) == 0 ? OP_WRITE : OP_READ, 6'd0, address, data);
     end
@@ -1609,8 +1701,11 @@
 
   task automatic ring_protocol_checks();
     configure(3'b111, 16'h0f0f, 16'hf0f0);
+    // Release 1.3 keeps CONTROL bit 3 (flag_empty): ones in bits 15:3 set it
     ring_write(CONTROL, 16'hfff8);
+    ring_read(CONTROL);
     ring_write(CONTROL, 16'hffff);
+    ring_read(CONTROL);
     ring_write(STATUS, 16'hfff9);
     ring_write(8'h04, 16'h1234);
     ring_write(8'hff, 16'hffff);
@@ -1619,6 +1714,26 @@
     ring_read(8'hff);
     read_all_registers();
 
+    // REVISION reads 0x0103 and ignores writes, which leave CONTROL as it is; addresses one bit away from
+    // REVISION and CONTROL read 0 and ignore writes
+    for (int n = 0; n < 4; n++) begin
+      write_control(n % 2 == 0 ? 4'b0111 : 4'b1111);
+      ring_write(REVISION, n == 0 ? 16'hffff : n == 1 ? 16'h0000 : n == 2 ? ~REVISION_VALUE : 16'h0008);
+      ring_read(REVISION);
+      ring_read(CONTROL);
+    end
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      if (bit_index != 2) begin
+        ring_write(REVISION ^ (8'h01 << bit_index), 16'hffff);
+        ring_read(REVISION ^ (8'h01 << bit_index));
+      end
+      if (bit_index >= 3) begin
+        ring_write(CONTROL ^ (8'h01 << bit_index), 16'h0000);
+        ring_read(CONTROL ^ (8'h01 << bit_index));
+      end
+    end
+    read_all_registers();
+
     // Frames for other slices and frames that only pass
     ring_push_frame(OP_WRITE, 6'd3, SUBSET0, 16'h1111);
     ring_push_frame(OP_READ, 6'd1, SUBSET1, 16'h2222);
@@ -1627,6 +1742,9 @@
     ring_push_frame(OP_NONE, 6'd5, SUBSET1, 16'h5555);
     ring_push_frame(OP_RESPONSE, 6'd0, SUBSET0, 16'h6666);
     ring_push_frame(OP_RESPONSE, 6'd9, STATUS, 16'h7777);
+    ring_push_frame(OP_READ, 6'd1, REVISION, 16'h8888);
+    ring_push_frame(OP_WRITE, 6'd2, REVISION, 16'h9999);
+    ring_push_frame(OP_RESPONSE, 6'd0, REVISION, 16'haaaa);
     ring_flush();
     read_all_registers();
 
@@ -1692,9 +1810,11 @@
     note($sformatf("frames at release: %0d forwarded whole, %0d dropped whole", optional_frames_taken,
                    optional_frames_dropped));
 
-    // A strobe while the ring is held in reset is a mismatch that is not recorded
+    // A strobe while the ring is held in reset is a mismatch that is not recorded. The reset clears
+    // flag_empty (release 1.3): CONTROL reads 0, and mask 0 is a mismatch by condition 3 until the block is
+    // enabled again
     mask = random_mask(3, 13);
-    configure(3'b111, mask, mask);
+    configure(4'b1111, mask, mask);
     queue_corrections(0, mask);
     wait_corrections_done();
     fill_next_inverse();
@@ -1708,15 +1828,18 @@
     ring_release_early();
     repeat (16) @(posedge ring_clk);
     ring_read(STATUS);
+    ring_read(CONTROL);
     expect_strobe(mask, 0, AT_ONCE, MISMATCH);
+    expect_strobe(16'h0000, 1, AT_ONCE, MISMATCH);
     wait_events_settled();
     ring_read(STATUS);
     clear_status();
     wait_events_settled();
     ring_read(STATUS);
 
-    // A rebuild running across a ring reset keeps its latched subset
-    configure(3'b111, mask, 16'h0001);
+    // A rebuild running across a ring reset keeps its latched subset. flag_empty, set before the reset,
+    // is 0 after it: mask 0 raises nothing once the block is enabled again
+    configure(4'b1111, mask, 16'h0001);
     expect_strobe(mask, 0, AT_ONCE, STARTS);
     while (running && running_inverse_taken < 600)
       @(posedge clk);
@@ -1727,9 +1850,15 @@
     repeat (6) @(posedge ring_clk);
     ring_read(STATUS);
     ring_read(SUBSET0);
+    ring_read(CONTROL);
     wait_rebuild_end();
     expect_strobe(mask, 0, AT_ONCE, MISMATCH);
+    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
+    read_events(16'h0004, "mask 0 after a ring reset, block disabled");
     configure(3'b011, mask, 16'h0001);
+    expect_strobe(16'h0000, 0, AT_ONCE, QUIET);
+    expect_strobe(16'h0000, 1, AT_ONCE, QUIET);
+    read_events(16'h0000, "mask 0 after a ring reset, block enabled without the flag");
     fill_next_inverse();
     rebuild(mask, 0);
     wait_events_settled();
@@ -1892,6 +2021,135 @@
     clear_status();
     wait_events_settled();
     ring_read(STATUS);
+
+    status_flag_empty(masks[0], masks[1]);
+  endtask
+
+  // FLAG_EMPTY (release 1.3)
+  // Condition 4 with the flag at 0 and at 1, conditions 1 to 3 coming first whatever the flag, the flag
+  // written in the crossing window, and a core reset with the flag set.
+  task automatic status_flag_empty(input logic [15:0] mask0, input logic [15:0] mask1);
+    int outcome;
+    longint earliest;
+
+    // Mask 0 with the flag at 1 on both patterns is a mismatch, and the flag changes no other outcome
+    write_control(4'b1111);
+    wait_configuration_settled();
+    for (int n = 0; n < 2; n++) begin
+      expect_strobe(16'h0000, 1'(n), AT_ONCE, MISMATCH);
+      read_events(16'h0004, "mask 0 with flag_empty at 1");
+    end
+    rebuild(mask0, 0);
+    fill_next_inverse();
+    rebuild(16'hffff, 1);
+    fill_next_inverse();
+    expect_strobe(mask1 ^ 16'h0010, 1, AT_ONCE, MISMATCH);
+    read_events(16'h0004, "a wrong table with flag_empty at 1");
+    write_control(4'b0111);
+    wait_configuration_settled();
+    expect_strobe(16'h0000, 1, AT_ONCE, QUIET);
+    read_events(16'h0000, "mask 0 with flag_empty at 0");
+
+    // Condition 4 comes before 6 and 7: a table of 0 never starts a rebuild, and no valid pattern is needed
+    ring_write(SUBSET0, 16'h0000);
+    for (int n = 0; n < 4; n++) begin
+      logic flag = 1'(n % 2);
+      write_control(n < 2 ? {flag, 3'b111} : {flag, 3'b001});
+      wait_configuration_settled();
+      expect_strobe(16'h0000, 0, AT_ONCE, flag ? MISMATCH : QUIET);
+      read_events(flag ? 16'h0004 : 16'h0000, "mask 0 with a table of 0 or no valid pattern");
+    end
+    ring_write(SUBSET0, mask0);
+
+    // Condition 3 comes first: a disabled block is a mismatch whatever the flag
+    for (int n = 0; n < 3; n++) begin
+      write_control(n == 0 ? 4'b0110 : n == 1 ? 4'b1110 : 4'b1000);
+      wait_configuration_settled();
+      expect_strobe(16'h0000, 1'(n), AT_ONCE, MISMATCH);
+      read_events(16'h0004, "mask 0 with the block disabled");
+    end
+    expect_strobe(16'hffff, 0, AT_ONCE, MISMATCH);
+    expect_strobe(mask0, 0, AT_ONCE, MISMATCH);
+    read_events(16'h0004, "flag_empty alone");
+
+    // Condition 2 comes first: mask 0 during a rebuild is an overrun whatever the flag, also at the last
+    // beat's edge, and one edge later it is judged by the flag
+    write_control(4'b1111);
+    wait_configuration_settled();
+    expect_strobe(mask1, 1, AT_ONCE, STARTS);
+    clock_cycles(50);
+    expect_strobe(16'h0000, 0, AT_ONCE, OVERRUN);
+    read_events(16'h0002, "mask 0 with flag_empty at 1 during a rebuild");
+    write_control(4'b0111);
+    wait_configuration_settled();
+    expect_strobe(16'h0000, 1, AT_ONCE, OVERRUN);
+    read_events(16'h0002, "mask 0 with flag_empty at 0 during a rebuild");
+    write_control(4'b1111);
+    wait_configuration_settled();
+    if (!running)
+      fail("bench: the rebuild ended before the overrun strobes with mask 0");
+    expect_strobe(16'h0000, 1, AT_LAST_BEAT, OVERRUN);
+    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
+    if (strobe_edge != last_end_edge + 1)
+      fail($sformatf("bench: strobe after the last beat landed at edge %0d, not %0d", strobe_edge, last_end_edge + 1));
+    read_events(16'h0006, "mask 0 at and after the last beat's edge with flag_empty at 1");
+    fill_next_inverse();
+
+    // The flag written in the crossing window: a strobe within 12 ring_clk cycles of byte 3 may be judged on
+    // the old or the new value, and the new value holds once the window has passed
+    write_control(4'b0111);
+    wait_configuration_settled();
+    for (int trial = 0; trial < 6; trial++) begin
+      logic [3:0] control = {1'(trial % 2 == 0), 3'b111};
+      int delay = trial < 2 ? data_below(4) : trial < 4 ? 40 + data_below(40) : 100 + data_below(20);
+      ring_push_frame(OP_WRITE, 6'd0, CONTROL, {12'd0, control});
+      while (ring_transmit.size() > 1)
+        @(posedge ring_clk);
+      earliest = clk_edges + 1 + delay;
+      strobe_from(16'h0000, 1'(trial / 2), earliest, outcome);
+      if (outcome != (QUIET | MISMATCH) && delay < 110)
+        fail($sformatf("bench: a strobe %0d cycles after the write of flag_empty judged%s", delay, outcome_name(outcome)));
+      wait_events_settled();
+      ring_read(STATUS);
+      note($sformatf("flag_empty written to %0d, mask 0 strobed %0d clk cycles after byte 3: mismatch bit read %0d",
+                     control[3], delay, last_read_value[2]));
+      clear_status();
+      ring_read(CONTROL);
+      wait_configuration_settled();
+      expect_strobe(16'h0000, 1'(trial / 2), AT_ONCE, control[3] ? MISMATCH : QUIET);
+      read_events({13'd0, control[3], 2'b00}, "mask 0 once the window has passed");
+    end
+
+    // A core reset with the flag set: mask 0 in the reset raises nothing, the ring keeps the flag, and the
+    // next fetch brings it back to the core
+    write_control(4'b1111);
+    wait_configuration_settled();
+    core_phase();
+    core_reset_assert();
+    clock_cycles(4);
+    expect_strobe(16'h0000, 0, AT_ONCE, QUIET);
+    clock_cycles(4 + data_below(8));
+    core_release_early();
+    wait_configuration_settled();
+    read_all_registers();
+    ring_read(STATUS);
+    check_status_model(16'h0006, 16'h0000, "mask 0 in a core reset with flag_empty at 1");
+    expect_strobe(16'h0000, 1, AT_ONCE, MISMATCH);
+    read_events(16'h0004, "mask 0 after a core reset with flag_empty at 1");
+    rebuild(mask0, 0);
+    fill_next_inverse();
+
+    // Just after the release there may be no copy yet: mask 0 is a mismatch by condition 3 or by the flag
+    core_reset_pulse(6 + data_below(8));
+    strobe_from(16'h0000, 0, core_release_edge + 6 + data_below(8), outcome);
+    if (outcome != MISMATCH)
+      fail($sformatf("bench: mask 0 just after a core reset with flag_empty at 1 judged%s", outcome_name(outcome)));
+    read_events(16'h0004, "mask 0 just after a core reset with flag_empty at 1");
+    wait_configuration_settled();
+    write_control(4'b0111);
+    wait_configuration_settled();
+    expect_strobe(16'h0000, 0, AT_ONCE, QUIET);
+    read_events(16'h0000, "mask 0 after flag_empty is cleared");
   endtask
 
   // SATURATION
@@ -2404,6 +2662,56 @@
     end_scenario("no stale flag from an idle lane");
   endtask
 
+  // FLAG_EMPTY BESIDE THE SATURATED BIT (release 1.3)
+  // CONTROL bit 3 and STATUS bit 3 are separate: each is written and read while the other is set and clear.
+  // A rebuild with one saturated entry in a lane that the pattern's subset uses. The draws are made one by one,
+  // so every simulator gets the same scenario.
+  task automatic start_flag_lane_rebuild(input logic pattern);
+    int active = active_count(saturation_masks[pattern]);
+    int lane = data_below(active * active < LANES ? active * active : LANES);
+    bit imaginary = 1'(data_below(2));
+    bit low = 1'(data_below(2));
+    int tone = data_below(TONES);
+    int beat;
+    start_lane_rebuild(pattern, lane, imaginary, low, 0, tone, AT_ONCE, beat);
+  endtask
+
+  task automatic saturation_flag_empty();
+    begin_scenario("flag_empty beside the saturated bit");
+    start_flag_lane_rebuild(0);
+    wait_rebuild_end();
+    check_saturated(1, "saturating rebuild with flag_empty at 0");
+    write_control(4'b1111);
+    check_saturated(1, "flag_empty written to 1 while bit 3 is set");
+    wait_configuration_settled();
+    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
+    wait_events_settled();
+    while ($realtime < sticky_settled[2] + RING_PERIOD)
+      @(posedge ring_clk);
+    check_saturated(1, "mask 0 with flag_empty at 1 while bit 3 is set");
+    check_status_model(16'h000e, 16'h000c, "mask 0 with flag_empty at 1 while bit 3 is set");
+    clear_saturated("bit 3 cleared with flag_empty at 1");
+    check_status_model(16'h000e, 16'h0004, "bit 3 cleared, the mismatch kept");
+    ring_read(CONTROL);
+    ring_write(STATUS, 16'h0004);
+    write_control(4'b0111);
+    check_saturated(0, "flag_empty written to 0 while bit 3 is clear");
+    write_control(4'b1111);
+    check_saturated(0, "flag_empty written to 1 while bit 3 is clear");
+    start_flag_lane_rebuild(1);
+    wait_rebuild_end();
+    check_saturated(1, "saturating rebuild with flag_empty at 1");
+    write_control(4'b0111);
+    check_saturated(1, "flag_empty written to 0 while bit 3 is set");
+    wait_configuration_settled();
+    expect_strobe(16'h0000, 1, AT_ONCE, QUIET);
+    check_saturated(1, "mask 0 with flag_empty at 0 while bit 3 is set");
+    check_status_model(16'h000e, 16'h0008, "mask 0 with flag_empty at 0 while bit 3 is set");
+    clear_saturated("bit 3 cleared with flag_empty at 0");
+    ring_read(CONTROL);
+    end_scenario("CONTROL bit 3 and STATUS bit 3 written, read and cleared apart");
+  endtask
+
   task automatic run_saturation();
     saturation_masks[0] = random_mask(4, 4);
     saturation_masks[1] = block_mask(1, data_below(LINES));
@@ -2420,6 +2728,7 @@
     saturation_ring_reset();
     saturation_collision();
     saturation_idle_lanes();
+    saturation_flag_empty();
     note($sformatf("saturation: %0d scenarios, %0d rebuilds", scenarios_run, rebuilds_completed));
   endtask
 
@@ -2492,8 +2801,8 @@
     queue_corrections(1, masks[1]);
     wait_corrections_done();
 
-    for (int iteration = 0; iteration < 6; iteration++) begin
-      int scenario = iteration % 3;
+    for (int iteration = 0; iteration < 8; iteration++) begin
+      int scenario = iteration % 4;
       logic pattern = 1'(data_below(2));
       logic [15:0] mask = masks[pattern];
       int hold = 6 + data_below(15);
@@ -2505,6 +2814,12 @@
         0: ;
         // Idle, a strobe that would be a mismatch
         1: mask = mask ^ (16'h0001 << data_below(LINES));
+        // Idle with flag_empty set, mask 0, a strobe that would be a mismatch (release 1.3)
+        3: begin
+          write_control(4'b1111);
+          wait_configuration_settled();
+          mask = 16'h0000;
+        end
         // Running, a strobe that would be an overrun
         default: begin
           int target = 50 + data_below(1800);
@@ -2526,6 +2841,10 @@
       clear_status();
 
       rebuild(masks[pattern], pattern);
+      if (scenario == 3) begin
+        write_control(4'b0111);
+        wait_configuration_settled();
+      end
     end
   endtask
 
