diff -ru a/rtl/lane_align.sv b/rtl/lane_align.sv
--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -5,7 +5,8 @@
 // a window of 24 cycles, the rotation starts so that lane N's marker word is read at cycle R + N, with
 // R = max(t_N - N) + 5 and t_N the edge at which lane N's marker became visible. While locked, the
 // occupancy of every lane, the marker positions and the lane resets are watched, and any fault
-// drops lock, pulses lane_fault and restarts the search.
+// drops lock, pulses lane_fault and restarts the search. While searching, a lane is also flagged when
+// it shows no marker for 288 cycles, whatever holds it, or when rejected windows blame it four times.
 
 module lane_align (
   input  logic             core_clk,
@@ -44,6 +45,11 @@
   logic [49:0] read_word;
   logic        gear_marker;
   logic [3:0]  missing_lanes;
+  logic [2:0]  found_total;
+  logic [3:0]  outside_window;
+  logic [3:0]  rejected_lanes;
+  logic [3:0]  held_lanes;
+  logic        blaming;
 
   assign reading = locked | start;
   assign read_lane = read_position[1:0];
@@ -64,6 +70,7 @@
     logic       jump;
     logic [8:0] marker_wait;
     logic       missing;
+    logic [1:0] rejected_count;
 
     // Pointer decode
     for (genvar i = 0; i < 4; i++) begin : g_bit
@@ -155,9 +162,12 @@
 
     // Missing lane
     // A lane counts as missing only after a full frame and the skew have passed without a marker,
-    // so a search that starts between the lanes' markers blames nobody.
+    // so a search that starts between the lanes' markers blames nobody. The count runs through the
+    // lane's own resets and its 32 cycles of hold, because a lane whose clock stopped can keep either
+    // reset high. Only an eligible lane's marker restarts it, because the pointer of a held lane can
+    // select a stale buffer entry.
     always_ff @(posedge core_clk) begin
-      if (core_rst || locked || !eligible || missing || (step && rd_word[lane][48])) begin
+      if (core_rst || locked || missing || (eligible && step && rd_word[lane][48])) begin
         marker_wait <= '0;
       end else begin
         marker_wait <= marker_wait + 9'd1;
@@ -166,6 +176,34 @@
 
     assign missing = marker_wait == 9'(MISSING_CYCLES - 1);
     assign missing_lanes[lane] = missing;
+
+    // Rejected windows
+    always_ff @(posedge core_clk) begin
+      if (core_rst || locked) begin
+        rejected_count <= '0;
+      end else if (blaming && outside_window[lane]) begin
+        rejected_count <= rejected_count + 2'd1;
+      end
+    end
+
+    assign rejected_lanes[lane] = blaming & outside_window[lane] & (rejected_count == 2'd3);
+    assign held_lanes[lane] = ~eligible;
+  end
+
+  // A window that closes with one or three lanes found blames the lanes on the smaller side. With
+  // two on each side nobody can tell which pair is out of place, so all four are blamed. While a
+  // lane is held the window says nothing about the others, and the missing count covers the held
+  // lane, so nobody is blamed.
+  assign blaming = expire & ~(|held_lanes);
+  assign found_total = 3'(found[0]) + 3'(found[1]) + 3'(found[2]) + 3'(found[3]);
+
+  always_comb begin
+    case (found_total)
+      3'd1:    outside_window = found;
+      3'd2:    outside_window = 4'b1111;
+      3'd3:    outside_window = ~found;
+      default: outside_window = 4'b0000;
+    endcase
   end
 
   // Search window
@@ -197,7 +235,7 @@
       lane_fault <= '0;
     end else begin
       locked <= locked_next;
-      lane_fault <= fault_now | missing_lanes;
+      lane_fault <= fault_now | missing_lanes | rejected_lanes;
     end
   end
 
