diff --git a/rtl/score_lane.v b/rtl/score_lane.v
index 4324640..65957e7 100644
--- a/rtl/score_lane.v
+++ b/rtl/score_lane.v
@@ -81,11 +81,12 @@ end
 wire [20:0] x3_forward = {x3_candidate[19], x3_candidate} - {x3_blank[19], x3_blank};
 wire [20:0] x3_backward = {x3_blank[19], x3_blank} - {x3_candidate[19], x3_candidate};
 wire        x3_blank_larger = x3_forward[20];
-// Revision A reads the distance in whole table steps, so the low bits are left over.
+// Revision B reads the distance in half table steps, so bits 5:0 are left over.
 /* verilator lint_off UNUSEDSIGNAL */
 wire [20:0] x3_difference = x3_blank_larger ? x3_backward : x3_forward;
 /* verilator lint_on UNUSEDSIGNAL */
-wire        x3_far = |x3_difference[20:14];
+// Every distance from 8192 up rounds past the table, so it counts as far.
+wire        x3_far = |x3_difference[20:13];
 
 reg  [19:0] c4_maximum;
 reg  [6:0]  c4_distance;
@@ -100,15 +101,16 @@ always @(posedge clk) begin
 end
 
 // A plain candidate takes the largest distance so that its correction is zero.
-// Only the distance in table steps (2^-3 nat) is kept.
+// Only the distance in half table steps (2^-4 nat) is kept.
 always @(posedge clk) begin
     c4_maximum <= (x3_dup & x3_blank_larger) ? x3_blank : x3_candidate;
-    c4_distance <= (x3_dup & ~x3_far) ? x3_difference[13:7] : 7'h7f;
+    c4_distance <= (x3_dup & ~x3_far) ? x3_difference[12:6] : 7'h7f;
     c4_tag <= x3_tag;
 end
 
-// C4 correction
-wire [7:0]  correction_index = {1'b0, c4_distance};
+// C4 correction, rounded to the nearest table step. The largest distance
+// rounds to 64, past the table.
+wire [7:0]  correction_index = {2'b00, c4_distance[6:1]} + {7'd0, c4_distance[0]};
 wire [9:0]  c4_correction;
 
 logadd_table table_unit (
