--- a/rtl/bq_config_sync.sv
+++ b/rtl/bq_config_sync.sv
@@ -254,10 +254,22 @@
       parity_error <= 1'b0;
     end else begin
       tiles_done <= tiles_done + 16'(ev_tile_done);
-      points_dropped <= points_dropped + 16'(ev_point_dropped);
-      parity_drops <= parity_drops + 16'(ev_parity_drop);
       groups_sent <= groups_sent + 16'(ev_group_sent);
       replays <= replays + 16'(ev_replay);
+
+      // The drop counters cover the configuration in force, so taking effect
+      // clears them ahead of a drop in the same cycle. They stop at all ones.
+      if (cfg_take) begin
+        points_dropped <= '0;
+        parity_drops <= '0;
+      end else begin
+        if (ev_point_dropped && points_dropped != 16'hffff) begin
+          points_dropped <= points_dropped + 16'd1;
+        end
+        if (ev_parity_drop && parity_drops != 16'hffff) begin
+          parity_drops <= parity_drops + 16'd1;
+        end
+      end
       if (cfg_take) begin
         parity_error <= 1'b0;
       end else if (ev_parity_drop) begin
