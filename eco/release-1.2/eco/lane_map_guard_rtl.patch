--- a/rtl/sdp_ingress.sv
+++ b/rtl/sdp_ingress.sv
@@ -169,6 +169,29 @@
     skid_at <= pin_at;
   end
 
+  // PULSES OF ANY TAG
+  // The same record without the tag compare, for the LANE_MAP guard: a pulse of
+  // any tag from the cycle the beat was taken on.
+  logic pin_any_q;
+  logic skid_any_q;
+  logic pin_any;
+  logic skid_any;
+  logic head_any;
+
+  assign pin_any  = pin_any_q || pulse_now;
+  assign skid_any = skid_any_q || pulse_now;
+  assign head_any = skid_valid ? skid_any : pin_any;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pin_any_q  <= 1'b0;
+      skid_any_q <= 1'b0;
+    end else begin
+      pin_any_q  <= accept ? pulse_now : pin_any;
+      skid_any_q <= skid_valid ? skid_any : pin_any;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       pin_valid     <= 1'b0;
@@ -283,6 +306,7 @@
   logic        beat_clk;
   logic        beat_at;         // a crd_tag_done pulse of its tag when the beat was taken
   logic        beat_late;       // such a pulse after the beat was taken, up to its lookup
+  logic        beat_any;        // a pulse of any tag from the beat's take up to its lookup
   logic        end_look;
   logic        end_held;
   logic        end_seen;        // a tag end for the beat's tag since its lookup
@@ -306,6 +330,7 @@
     beat_ending      <= tag_ending[look_tag];
     beat_at          <= head_at;
     beat_late        <= head_late;
+    beat_any         <= head_any;
     beat_aborted     <= tag_aborted[look_tag];
     beat_remaining   <= tag_remaining[look_tag];
     beat_after_open  <= state_open && look_same;
@@ -552,7 +577,17 @@
   end
 
   // CONFIGURATION WRITES
+  // A LANE_MAP write is refused while a tag is live in the cycle its beat was
+  // taken: one opened by an earlier packet, with its crd_tag_done pulse in that
+  // cycle or later. The write is passed on as the value 3, which the registers
+  // refuse and count. A CONFIG beat leaves decode in the cycle after its lookup,
+  // so beat_any and the pulse of this cycle cover every pulse since the take.
   logic config_clk;
+  logic map_write;
+  logic map_live;
+
+  assign map_write = beat.data[7:0] == 8'h03;
+  assign map_live  = beat_any || pulse_now || (|tag_live);
 
   sdp_clock_gate u_cg_config (
     .clk         (clk),
@@ -564,6 +599,9 @@
   always_ff @(posedge config_clk) begin
     cfg_wr_addr <= beat.data[7:0];
     cfg_wr_data <= beat.data[63:32];
+    if (map_write && map_live) begin
+      cfg_wr_data[1:0] <= 2'd3;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -743,6 +781,10 @@
     push |-> !event_full)
     else $error("event pushed into a full queue");
 
+  assert property (@(posedge clk) disable iff (rst)
+    beat_valid && is_config |-> beat_take)
+    else $error("CONFIG beat held in decode");
+
   for (genvar i = 1; i < EVQ_DEPTH; i++) begin : g_entry_check
     assert property (@(posedge clk) disable iff (rst)
       entry_valid[i] |-> entry_valid[i-1])
