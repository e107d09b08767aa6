--- a/tb/oleron_tb.sv
+++ b/tb/oleron_tb.sv
@@ -819,9 +819,15 @@
 
   // the seam frame, then three pure yaw frames at W = 256 on which the prefetch monitor also makes its
   // fetch-once check (seam256 is one too); in the last the write port stalls for 450 cycles after
-  // every 64 beats, so that the lanes stop while the prefetched tiles of the next block arrive
+  // every 64 beats, so that the lanes stop while the prefetched tiles of the next block arrive; four of
+  // the frames follow at other read latencies
   task automatic test_seam();
     string more [3] = '{"yaw256a", "yaw256b", "yaw256c"};
+    string late_name [4] = '{"yaw256a", "yaw256b", "seam256", "seam256"};
+    int    late_min [4] = '{2, 30, 250, 20};
+    int    late_max [4] = '{2, 30, 250, 400};
+    int    late_gap_pct [4] = '{0, 0, 0, 30};
+    string what;
     test_single("seam256");
     foreach (more[i]) begin
       load_case(more[i]);
@@ -837,10 +843,34 @@
       stall_cycles = 0;
       note($sformatf("%s: %0d cycles", more[i], last_response_cycle - start_cycle));
     end
-    // the four frames are the ones on which the fetch-once and replacement checks run: a run in which
+
+    // the checks again at other read latencies, where a walk can find its last tile present in the
+    // cycle before the next walk starts; the last frame reads at a random latency with gaps on a source
+    // stream of its own, stream 2, on which that frame alone fails when the mark is dropped, where streams
+    // 1 and 3 do not show it
+    foreach (late_name[i]) begin
+      if (late_min[i] != late_max[i]) random_seed = seed_state(seed, 2);
+      read_latency_min = late_min[i];
+      read_latency_max = late_max[i];
+      ar_gap_pct = late_gap_pct[i];
+      r_gap_pct = late_gap_pct[i];
+      what = $sformatf("%s at a read latency of %0d to %0d", late_name[i], late_min[i], late_max[i]);
+      load_case(late_name[i]);
+      set_layout(0);
+      program_registers(0, ST_EVENTS);
+      feed_gyro();
+      run_frame(0, what, frame_timeout(), 32'h0);
+      note($sformatf("%s: %0d cycles", what, last_response_cycle - start_cycle));
+    end
+    read_latency_min = 150;
+    read_latency_max = 150;
+    ar_gap_pct = 0;
+    r_gap_pct = 0;
+
+    // the eight frames are the ones on which the fetch-once and replacement checks run: a run in which
     // they did not run, or found no tile replaced and fetched again, has not made those checks
-    if (u_prefetch_monitor.once_frames != 4 || u_prefetch_monitor.replace_fetched == 0) begin
-      fail($sformatf("fetch-once and replacement checks ran on %0d frames, with %0d tiles fetched again after replacement; 4 frames and some tiles wanted",
+    if (u_prefetch_monitor.once_frames != 8 || u_prefetch_monitor.replace_fetched == 0) begin
+      fail($sformatf("fetch-once and replacement checks ran on %0d frames, with %0d tiles fetched again after replacement; 8 frames and some tiles wanted",
                      u_prefetch_monitor.once_frames, u_prefetch_monitor.replace_fetched));
     end
   endtask
--- a/tb/tb_axi_source.sv
+++ b/tb/tb_axi_source.sv
@@ -59,6 +59,7 @@
   logic         prev_arready = 0;
   logic [39:0]  prev_araddr = 0;
   int           quiet = 0;
+  logic [31:0]  seeded_from = '0;
 
   initial begin
     arready = 1'b0;
@@ -126,9 +127,11 @@
     int other_col;
     logic present;
 
-    if (!seeded) begin
+    // a new seed from the testbench starts a new stream, so that a frame can read at latencies of its own
+    if (!seeded || random_seed != seeded_from) begin
       random = random_seed;
       seeded = 1'b1;
+      seeded_from = random_seed;
     end
 
     // protocol of the address channel
