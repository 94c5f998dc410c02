diff --git a/rtl/sdp_ingress.sv b/rtl/sdp_ingress.sv
index 3b1a8bc..ee428f5 100644
--- a/rtl/sdp_ingress.sv
+++ b/rtl/sdp_ingress.sv
@@ -2,7 +2,8 @@
 module sdp_ingress
   import sdp_pkg::*;
 #(
-  parameter int NUM_BANKS = 12
+  parameter int NUM_BANKS = 12,
+  parameter bit CONN_START_CHECK = 1'b1   // off where a bench drives conn_busy freely
 ) (
   input  logic                      clk,
   input  logic                      rst,
@@ -33,6 +34,7 @@ module sdp_ingress
   input  logic [5:0]                tag_end_tag,
   input  logic                      done_valid,   // crd_tag_done of done_tag is on the pins in the next cycle
   input  logic [5:0]                done_tag,
+  input  logic                      conn_busy,    // a lane's connection is being opened, open or being closed
   output logic                      cfg_wr_valid,
   output logic [7:0]                cfg_wr_addr,
   output logic [31:0]               cfg_wr_data,
@@ -169,17 +171,20 @@ module sdp_ingress
     skid_at <= pin_at;
   end
 
-  // PULSES OF ANY TAG
+  // PULSES OF ANY TAG, BUSY CONNECTIONS
   // The same record without the tag compare, for the LANE_MAP guard: a pulse of
-  // any tag from the cycle the beat was taken on.
+  // any tag, or a lane whose connection is being opened, open or being closed,
+  // from the cycle the beat was taken on.
   logic pin_any_q;
   logic skid_any_q;
   logic pin_any;
   logic skid_any;
   logic head_any;
+  (* keep *) logic any_now;  // a net of its own, so that ECO 2 leaves the logic around it as it was
 
-  assign pin_any  = pin_any_q || pulse_now;
-  assign skid_any = skid_any_q || pulse_now;
+  assign any_now  = pulse_now || conn_busy;
+  assign pin_any  = pin_any_q || any_now;
+  assign skid_any = skid_any_q || any_now;
   assign head_any = skid_valid ? skid_any : pin_any;
 
   always_ff @(posedge clk) begin
@@ -187,7 +192,7 @@ module sdp_ingress
       pin_any_q  <= 1'b0;
       skid_any_q <= 1'b0;
     end else begin
-      pin_any_q  <= accept ? pulse_now : pin_any;
+      pin_any_q  <= accept ? any_now : pin_any;
       skid_any_q <= skid_valid ? skid_any : pin_any;
     end
   end
@@ -579,8 +584,9 @@ module sdp_ingress
   // CONFIGURATION WRITES
   // A LANE_MAP write is refused while a tag is live in the cycle its beat was
   // taken: one opened by an earlier packet, with its crd_tag_done pulse in that
-  // cycle or later. The write is passed on as the value 3, which the registers
-  // refuse and count. A CONFIG beat leaves decode in the cycle after its lookup,
+  // cycle or later, or while a lane's connection is being opened, open or
+  // being closed from that cycle on (ECO 2). The write is passed on as the
+  // value 3, which the registers refuse and count. A CONFIG beat leaves decode in the cycle after its lookup,
   // so beat_any and the pulse of this cycle cover every pulse since the take.
   logic config_clk;
   logic map_write;
@@ -596,12 +602,18 @@ module sdp_ingress
     .gated_clk   (config_clk)
   );
 
+  // ECO 2 adds the connections on top of release 1.3's value, which keeps a
+  // net of its own. beat_any already holds them from the take on.
+  (* keep *) logic [1:0] map_low;
+  logic                  map_busy;
+
+  assign map_low  = (map_write && map_live) ? 2'd3 : beat.data[33:32];
+  assign map_busy = map_write && conn_busy;
+
   always_ff @(posedge config_clk) begin
-    cfg_wr_addr <= beat.data[7:0];
-    cfg_wr_data <= beat.data[63:32];
-    if (map_write && map_live) begin
-      cfg_wr_data[1:0] <= 2'd3;
-    end
+    cfg_wr_addr      <= beat.data[7:0];
+    cfg_wr_data      <= beat.data[63:32];
+    cfg_wr_data[1:0] <= map_low | {2{map_busy}};
   end
 
   always_ff @(posedge clk) begin
@@ -785,6 +797,14 @@ module sdp_ingress
     beat_valid && is_config |-> beat_take)
     else $error("CONFIG beat held in decode");
 
+  // A lane opens only for frames of a live tag, so with no tag live no
+  // connection starts between a LANE_MAP beat's take and its write.
+  if (CONN_START_CHECK) begin : g_conn_start
+    assert property (@(posedge clk) disable iff (rst)
+      conn_busy && !$past(conn_busy) |-> $past((|tag_live) || pulse_now))
+      else $error("a connection starts with no tag live");
+  end
+
   for (genvar i = 1; i < EVQ_DEPTH; i++) begin : g_entry_check
     assert property (@(posedge clk) disable iff (rst)
       entry_valid[i] |-> entry_valid[i-1])
diff --git a/rtl/sdp_sched.sv b/rtl/sdp_sched.sv
index 90a6237..c9d8027 100644
--- a/rtl/sdp_sched.sv
+++ b/rtl/sdp_sched.sv
@@ -53,6 +53,7 @@ module sdp_sched
   output logic [3:0][2:0]                conn_dest,
   output logic [3:0]                     conn_active,
   output logic [3:0][2:0]                conn_init,
+  output logic [3:0]                     conn_busy,     // opening, open or closing
   input  logic [3:0]                     ret_valid,
   output logic [3:0]                     ret_ready,
   input  logic [3:0][5:0]                ret_tag,
@@ -498,6 +499,7 @@ module sdp_sched
       .close_req         (conn_close_req[k]),
       .dest              (conn_dest[k]),
       .conn_active       (conn_active[k]),
+      .conn_busy         (conn_busy[k]),
       .conn_init         (conn_init[k])
     );
 
diff --git a/rtl/sdp_sched_lane.sv b/rtl/sdp_sched_lane.sv
index 8bb134e..1f77f18 100644
--- a/rtl/sdp_sched_lane.sv
+++ b/rtl/sdp_sched_lane.sv
@@ -41,7 +41,8 @@ module sdp_sched_lane (
   output logic        close_req,
   output logic [2:0]  dest,
   output logic        conn_active,
-  output logic [2:0]  conn_init
+  output logic [2:0]  conn_init,
+  output logic        conn_busy      // opening, open or closing
 );
 
   typedef enum logic [2:0] {
@@ -72,6 +73,9 @@ module sdp_sched_lane (
   assign choose_req  = (state == CHOOSE);
   assign claim       = (state == OPENING) || (state == ACTIVE);
   assign conn_active = (state == ACTIVE) || (state == CLOSING);
+  // OPENING, ACTIVE and CLOSING are the only codes with bit 1 or 2 set, so the
+  // guard reads two of the state flops.
+  assign conn_busy   = state[1] || state[2];
   assign sum_sent    = {1'b0, bytes_sent} + 25'(commit_bytes);
 
   // CONNECTION STATE
diff --git a/rtl/sdp_top.sv b/rtl/sdp_top.sv
index 124d71f..1e3c8ad 100644
--- a/rtl/sdp_top.sv
+++ b/rtl/sdp_top.sv
@@ -191,6 +191,7 @@ module sdp_top
   logic [3:0]                    conn_close_req;
   logic [3:0][2:0]               conn_dest;
   logic [3:0]                    conn_active;
+  logic [3:0]                    conn_busy;
   logic [3:0][2:0]               conn_init;
   logic [3:0]                    ret_valid;
   logic [3:0]                    ret_ready;
@@ -266,6 +267,7 @@ module sdp_top
     .tag_end_valid (tag_end_valid),
     .tag_end_tag   (tag_end_tag),
     .done_valid    (done_valid),
+    .conn_busy     (|conn_busy),
     .done_tag      (done_tag),
     .cfg_wr_valid  (cfg_wr_valid),
     .cfg_wr_addr   (cfg_wr_addr),
@@ -375,6 +377,7 @@ module sdp_top
     .conn_close_req    (conn_close_req),
     .conn_dest         (conn_dest),
     .conn_active       (conn_active),
+    .conn_busy         (conn_busy),
     .conn_init         (conn_init),
     .ret_valid         (ret_valid),
     .ret_ready         (ret_ready),
