--- a/rtl/oleron_tcache_tags.sv
+++ b/rtl/oleron_tcache_tags.sv
@@ -52,7 +52,6 @@
   // the results, which keeps it off the bank address path
   logic [15:0][3:0] c5_match;
   logic [15:0][3:0] held_match;
-  logic [15:0][3:0] held_hit_way;
 
   always_comb begin
     for (int s = 0; s < 16; s++) begin
@@ -63,7 +62,6 @@
       for (int w = 0; w < 4; w++) begin
         c5_match[s][w] = (tag[s][w] == c5_wanted);
         held_match[s][w] = (tag[s][w] == held_wanted);
-        held_hit_way[s][w] = held_valid & held_need[s] & valid[s][w] & held_match[s][w];
       end
       c5_way[s][0] = (valid[s][1] & c5_match[s][1]) | (valid[s][3] & c5_match[s][3]);
       c5_way[s][1] = (valid[s][2] & c5_match[s][2]) | (valid[s][3] & c5_match[s][3]);
@@ -98,16 +96,9 @@
 
   assign set_miss = stall ? held_miss : c5_miss;
 
-  // ways that the held group hit in the last cycle, which a lookahead fill leaves alone
-  logic [15:0][3:0] held_mark;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n || frame_start || !stall) begin
-      held_mark <= '0;
-    end else begin
-      held_mark <= held_hit_way;
-    end
-  end
+  // ways that the last lookup hit, from its registered hits below; a lookahead fill and a prefetch leave them
+  // alone, because the used marks show these hits only one cycle later
+  logic [15:0][3:0] hit_last;
 
   // ways that the walks of the last two prefetch boxes found or filled, which later prefetches leave
   // alone until the block that needs them has started
@@ -160,7 +151,7 @@
   logic [3:0]       sel_pending;
   logic [3:0]       sel_used;
   logic [3:0][1:0]  sel_age;
-  logic [3:0]       sel_held;
+  logic [3:0]       sel_hit;
   logic [3:0]       sel_mark;
   logic [3:0]       present_way;
   logic             present;
@@ -179,7 +170,7 @@
     sel_pending = '0;
     sel_used = '0;
     sel_age = '0;
-    sel_held = '0;
+    sel_hit = '0;
     sel_mark = '0;
     for (int s = 0; s < 16; s++) begin
       sel_tag = sel_tag | ({60{alloc_select[s]}} & tag[s]);
@@ -187,7 +178,7 @@
       sel_pending = sel_pending | ({4{alloc_select[s]}} & pending[s]);
       sel_used = sel_used | ({4{alloc_select[s]}} & used[s]);
       sel_age = sel_age | ({8{alloc_select[s]}} & age[s]);
-      sel_held = sel_held | ({4{alloc_select[s]}} & held_mark[s]);
+      sel_hit = sel_hit | ({4{alloc_select[s]}} & hit_last[s]);
       sel_mark = sel_mark | ({4{alloc_select[s]}} & (walk_mark[0][s] | walk_mark[1][s]));
     end
 
@@ -201,7 +192,8 @@
     for (int w = 0; w < 4; w++) begin
       present_way[w] = (sel_valid[w] | sel_pending[w]) & (sel_tag[w] == alloc_tag);
       present = present | present_way[w];
-      free[w] = ~sel_pending[w] & ~(alloc_prefetch & (sel_used[w] | sel_mark[w])) & ~(alloc_ahead & sel_held[w]);
+      free[w] = ~sel_pending[w] & ~(alloc_prefetch & (sel_used[w] | sel_mark[w]))
+              & ~((alloc_ahead | alloc_prefetch) & sel_hit[w]);
       empty[w] = free[w] & ~sel_valid[w];
     end
     for (int w = 0; w < 4; w++) begin
@@ -259,7 +251,6 @@
   logic             fill_touch;
   logic [3:0]       fill_touch_set;
   logic [1:0]       fill_touch_way;
-  logic [15:0][3:0] hit_last;
   logic [15:0][3:0] touch;
   logic [15:0][1:0] touch_age;
 
