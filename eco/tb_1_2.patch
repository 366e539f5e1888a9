diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 23:11:23.107209490 +0000
+++ b/tb/README.rst	2026-12-21 23:11:45.724380855 +0000
@@ -77,7 +77,8 @@
                 strobe (ignored with no flag) and the first inverse beat
                 are offered. Registers are
                 read during and after the reset, and two rebuilds then use the
-                corrections written around it.
+                corrections written around it. In the 1.2 bench the run ends
+                with the strobe phase below.
 ring_reset      Frame forms (hop counts, none and response frames, a frame cut
                 short, a fifth byte, unused addresses and bits). ``ring_rst_n``
                 asserted at each byte position and in idle and released at
@@ -98,11 +99,32 @@
                 or file fails the run.
 saturation      The saturation event of release 1.1 in the scenarios below,
                 each reported on a line of its own.
+reset_strobe    The strobe phase of ``core_reset`` alone: a strobe at edge
+                E + 2 of a core reset, twice each as one that would start a
+                rebuild, one that would be a mismatch and one during a
+                rebuild that would be an overrun. STATUS reads must show
+                busy low and no overrun or mismatch, and a rebuild then
+                runs. It is not in the run list, which holds twelve runs,
+                the most that sign-off takes.
 ==============  =============================================================
 
 Every run has a watchdog, and a rebuild that makes no progress for 4,000
 cycles fails at once.
 
+Strobe in a core reset
+----------------------
+
+A strobe taken at edge E + 2 of a core reset could only leave a trace for one
+``clk`` cycle, because the core's state is cleared at E + 5. The event request
+and the busy level that it would raise are high from E + 4 to E + 5 alone. The
+strobe phase, which ends every ``core_reset`` run of the 1.2 bench, therefore
+places the fall of ``rst_n`` so that a ``ring_clk`` edge lands 0.25 to 0.75 of a ``clk`` period after E + 4, and
+fails when the edge lands elsewhere. A STATUS read whose byte 0 arrives at that
+edge takes busy with its byte 2. A second read, made once the configuration
+copy is back and 14 more ``ring_clk`` cycles have passed, shows the sticky
+bits. At a random phase the ring would sample that cycle in about one reset of
+ten, so the phase is not drawn.
+
 Saturation run
 --------------
 
diff -ruN a/tb/trogon_psw_tb.sv b/tb/trogon_psw_tb.sv
--- a/tb/trogon_psw_tb.sv	2026-12-21 23:11:23.107079783 +0000
+++ b/tb/trogon_psw_tb.sv	2026-12-21 23:11:32.591339229 +0000
@@ -2423,6 +2423,112 @@
     note($sformatf("saturation: %0d scenarios, %0d rebuilds", scenarios_run, rebuilds_completed));
   endtask
 
+  // STROBE AT EDGE E + 2
+  // rst_n falls so that a ring edge lands mid-cycle between clk edges E + 4 and E + 5. A strobe taken
+  // at E + 2 would raise its event request and the busy level in that cycle alone, and the read that
+  // starts at the ring edge takes busy at its byte 2.
+  task automatic reset_strobe_pulse(input logic [15:0] mask, input logic pattern, input int hold_cycles);
+    real ring_edge;
+    real first_edge;
+    real fourth_edge;
+    real offset;
+    int cycles;
+
+    ring_flush();
+    do begin
+      @(posedge ring_clk);
+      ring_edge = $realtime + RING_PERIOD;
+      @(posedge clk);
+      first_edge = $realtime;
+      cycles = 0;
+      while (first_edge + (cycles + 1) * clk_period < ring_edge)
+        cycles++;
+      offset = (ring_edge - first_edge) / clk_period - cycles;
+    end while (offset < 0.25 || offset > 0.75);
+    ring_push_frame(OP_READ, 6'd0, STATUS, 16'h0000);
+
+    repeat (cycles - 5) @(posedge clk);
+    #(clk_period * 0.4);
+    core_reset_assert();
+    note($sformatf("core reset asserted before edge %0d, strobe at edge %0d", core_reset_edge, core_reset_edge + 2));
+    strobe_mask_request = mask;
+    strobe_pattern_request = pattern;
+    strobe_timing = AT_ONCE;
+    strobe_earliest = core_reset_edge + 2;
+    strobe_done = 0;
+    strobe_pending = 1;
+
+    repeat (5) @(posedge clk);
+    fourth_edge = $realtime;
+    @(posedge ring_clk);
+    if ($realtime < fourth_edge + 0.2 * clk_period || $realtime > fourth_edge + 0.8 * clk_period)
+      fail($sformatf("bench: ring edge %0.3f ns after edge E + 4, not within the cycle", $realtime - fourth_edge));
+    if (!strobe_done || strobe_edge != core_reset_edge + 2)
+      fail($sformatf("bench: strobe in the core reset landed at edge %0d, not %0d", strobe_edge, core_reset_edge + 2));
+    if (strobe_outcome != QUIET)
+      fail($sformatf("bench: strobe at edge E + 2 judged%s", outcome_name(strobe_outcome)));
+
+    clock_cycles(hold_cycles);
+    core_release_early();
+    ring_flush();
+  endtask
+
+  // A read that the status model cannot judge fails.
+  task automatic check_status_clear(input logic [15:0] bits, input string what);
+    logic [15:0] value;
+    logic [15:0] care;
+    status_expectation(expect_window, value, care);
+    if ((care & bits) != bits || (value & bits) != 16'h0000)
+      fail($sformatf("bench: %s needs STATUS bits %04h compared as 0, but the model has %04h (bits compared %04h)",
+                     what, bits, value, care));
+  endtask
+
+  task automatic run_reset_strobe();
+    logic [15:0] masks [2];
+    masks[0] = random_mask(4, 13);
+    masks[1] = random_mask(4, 13);
+    configure(3'b111, masks[0], masks[1]);
+    queue_corrections(0, masks[0]);
+    queue_corrections(1, masks[1]);
+    wait_corrections_done();
+
+    for (int iteration = 0; iteration < 6; iteration++) begin
+      int scenario = iteration % 3;
+      logic pattern = 1'(data_below(2));
+      logic [15:0] mask = masks[pattern];
+      int hold = 6 + data_below(15);
+
+      ensure_inverse();
+      wait_events_settled();
+      case (scenario)
+        // Idle, a strobe that would start
+        0: ;
+        // Idle, a strobe that would be a mismatch
+        1: mask = mask ^ (16'h0001 << data_below(LINES));
+        // Running, a strobe that would be an overrun
+        default: begin
+          int target = 50 + data_below(1800);
+          expect_strobe(mask, pattern, AT_ONCE, STARTS);
+          while (running && running_inverse_taken < target)
+            @(posedge clk);
+          mask = masks[!pattern];
+          pattern = !pattern;
+        end
+      endcase
+
+      reset_strobe_pulse(mask, pattern, hold);
+      if (scenario != 2)
+        check_status_clear(16'h0001, "busy after a strobe at edge E + 2");
+      wait_configuration_settled();
+      wait_events_settled();
+      ring_read(STATUS);
+      check_status_clear(16'h0006, "overrun and mismatch after a strobe at edge E + 2");
+      clear_status();
+
+      rebuild(masks[pattern], pattern);
+    end
+  endtask
+
   // CASES
   logic [23:0] case_command [0:1];
   logic [131:0] case_inverse [0:BEATS_PER_REBUILD];
@@ -2537,11 +2643,12 @@
       "workload": return 60_000;
       "sweep": return 400_000;
       "random": return 300_000;
-      "core_reset": return 300_000;
+      "core_reset": return 400_000;
       "ring_reset": return 200_000;
       "status": return 200_000;
       "cases": return 150_000;
       "saturation": return 200_000;
+      "reset_strobe": return 100_000;
       default: return 10_000;
     endcase
   endfunction
@@ -2569,11 +2676,15 @@
       "workload": run_workload();
       "sweep": run_sweep();
       "random": run_random();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_reset_strobe();
+      end
       "ring_reset": run_ring_reset();
       "status": run_status();
       "cases": run_cases();
       "saturation": run_saturation();
+      "reset_strobe": run_reset_strobe();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
