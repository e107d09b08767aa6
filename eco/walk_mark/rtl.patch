--- a/rtl/oleron_tcache_tags.sv
+++ b/rtl/oleron_tcache_tags.sv
@@ -137,16 +137,17 @@
       walk_mark <= '0;
       walk_bank <= 1'b0;
     end else begin
+      // a mark that arrives in the cycle in which the next walk starts belongs to the walk that ends, and
+      // lands in that walk's bank, which the start does not clear
       if (walk_start) begin
         walk_bank <= ~walk_bank;
         walk_mark[~walk_bank] <= '0;
-      end else begin
-        if (found_valid) begin
-          walk_mark[walk_bank][found_set] <= walk_mark[walk_bank][found_set] | found_way;
-        end
-        if (write_valid && mark_write) begin
-          walk_mark[walk_bank][write_set][write_way] <= 1'b1;
-        end
+      end
+      if (found_valid) begin
+        walk_mark[walk_bank][found_set] <= walk_mark[walk_bank][found_set] | found_way;
+      end
+      if (write_valid && mark_write) begin
+        walk_mark[walk_bank][write_set][write_way] <= 1'b1;
       end
     end
   end
