diff --git a/tests/unit/sdp_ingress_tb.sv b/tests/unit/sdp_ingress_tb.sv
index 056e067..badce10 100644
--- a/tests/unit/sdp_ingress_tb.sv
+++ b/tests/unit/sdp_ingress_tb.sv
@@ -66,6 +66,8 @@ module sdp_ingress_tb;
   logic [2:0]                irel_count;
   logic [3:0][LINE_BITS-1:0] irel_lines;
   logic                      start;
+  logic                      lines_withheld = 1'b0;
+  logic                      ingress_free_valid;
 
   logic       ev_valid;
   logic       ev_ready = 1'b0;
@@ -95,6 +97,10 @@ module sdp_ingress_tb;
   logic                      rel_done = 1'b0;
 
   // UNITS
+  // The line offer can be withheld from the ingress, as when no line is free,
+  // so that a DATA beat stops at decode and the beats behind it wait.
+  assign ingress_free_valid = free_valid && !lines_withheld;
+
   sdp_reset #(
     .NUM_BANKS (NUM_BANKS)
   ) u_rst (
@@ -125,7 +131,7 @@ module sdp_ingress_tb;
     .s_axis_tready (s_axis_tready),
     .crd_drops     (crd_drops),
     .start         (start),
-    .free_valid    (free_valid),
+    .free_valid    (ingress_free_valid),
     .free_line     (free_line),
     .alloc         (alloc),
     .app_valid     (app_valid),
@@ -1106,6 +1112,306 @@ module sdp_ingress_tb;
     check_conservation("after reset in traffic");
   endtask
 
+  // LANE_MAP GUARD
+  // Decode cycles of LANE_MAP writes and of accepted TAG_OPENs
+  int map_decode_cycle = 0;
+  int open_decode_cycle = 0;
+
+  always @(posedge clk) begin
+    if (cfg_wr_valid && (cfg_wr_addr == 8'h03)) begin
+      map_decode_cycle = cycle - 1;
+    end
+    if (u_ingress.state_open) begin
+      open_decode_cycle = cycle;
+    end
+  end
+
+  // Writes made with no tag live, which every release applies
+  task automatic set_config_idle(input int lane_map, input int quantum, input string where);
+    drain();
+    if (u_ingress.tag_live != '0) begin
+      fail($sformatf("%s: tags %h still live", where, u_ingress.tag_live));
+    end
+    send_config(8'h03, lane_map, 0);
+    send_config(8'h00, quantum, 1);
+    idle();
+    wait_cycles(6);
+    if ((cfg_lane_map != 2'(lane_map)) || (cfg_quantum != 17'(quantum))) begin
+      fail($sformatf("%s: idle writes not applied", where));
+    end
+  endtask
+
+  // The tag's only frame stays in flight until the release is let go.
+  task automatic open_held(input int tag);
+    release_hold = 1;
+    send_transfer(tag, 64);
+    idle();
+    while (inflight_of[tag] == 0) @(negedge clk);
+  endtask
+
+  // Returns at the falling edge inside the cycle of the tag's crd_tag_done
+  // pulse, so a beat offered now is taken in that cycle.
+  task automatic release_until_done(input int tag, output int pulse_cycle);
+    int waited;
+    waited = 0;
+    release_hold = 0;
+    while (!(crd_valid && crd_tag_done && (crd_tag == 6'(tag))) && (waited < 200)) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 200) begin
+      fail($sformatf("no crd_tag_done pulse for tag %0d", tag));
+    end
+    pulse_cycle = cycle;
+  endtask
+
+  task automatic check_config(input int lane_map, input int quantum, input string where);
+    if (cfg_lane_map != 2'(lane_map)) begin
+      fail($sformatf("%s: LANE_MAP %0d, want %0d", where, cfg_lane_map, lane_map));
+    end
+    if (cfg_quantum != 17'(quantum)) begin
+      fail($sformatf("%s: QUANTUM %0d, want %0d", where, cfg_quantum, quantum));
+    end
+  endtask
+
+  // A LANE_MAP beat taken while a tag is live waits behind a DATA beat held at
+  // decode, in the skid register (a QUANTUM beat behind it) or in the pin
+  // register (a QUANTUM beat ahead of it). The tag's pulse comes while it
+  // waits, and decode is let go hold_after cycles later.
+  task automatic test_map_waiting(input bit in_skid, input int hold_after);
+    string where;
+    int    drops_before;
+    int    pulse_cycle;
+    bit    reached;
+    where = $sformatf("LANE_MAP held in the %0s register, %0d cycles past the pulse", in_skid ? "skid" : "pin",
+                      hold_after);
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    open_held(20);
+
+    // Closed tag: the DATA beat waits for a line, then is dropped
+    lines_withheld = 1'b1;
+    send_data(63, 16, 0);
+    if (in_skid) begin
+      send_config(8'h03, 1, 1);
+      send_config(8'h00, 8192, 1);
+    end else begin
+      send_config(8'h00, 8192, 1);
+      send_config(8'h03, 1, 1);
+    end
+    idle();
+    wait_cycles(2);
+
+    release_until_done(20, pulse_cycle);
+    if (in_skid) begin
+      reached = u_ingress.skid_valid && (u_ingress.skid_beat.user[7:6] == PKT_CONFIG)
+                && (u_ingress.skid_beat.data[7:0] == 8'h03);
+    end else begin
+      reached = u_ingress.pin_valid && u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
+                && (u_ingress.pin_beat.data[7:0] == 8'h03);
+    end
+    reached = reached && u_ingress.beat_valid && !s_axis_tready;
+    if (!reached) begin
+      fail($sformatf("%s: beat not waiting there at the pulse, case not reached", where));
+    end
+    wait_cycles(hold_after);
+    lines_withheld = 1'b0;
+    drain();
+
+    if (map_decode_cycle <= pulse_cycle) begin
+      fail($sformatf("%s: decoded in cycle %0d, pulse in %0d, case not reached", where, map_decode_cycle,
+                     pulse_cycle));
+    end
+    check_config(0, 8192, where);
+    expect_drops(drops_before, 2, where);
+  endtask
+
+  // A two-beat CONFIG packet whose first beat is taken in the pulse cycle and
+  // second in the cycle after. Only a LANE_MAP beat in the pulse cycle is refused.
+  task automatic test_map_straddle(input bit map_first);
+    string where;
+    int    drops_before;
+    int    pulse_cycle;
+    int    first_take;
+    int    second_take;
+    where = map_first ? "LANE_MAP in the pulse cycle, QUANTUM after" : "QUANTUM in the pulse cycle, LANE_MAP after";
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    open_held(21);
+
+    release_until_done(21, pulse_cycle);
+    if (map_first) begin
+      send_config(8'h03, 2, 0);
+      first_take = cycle - 1;
+      send_config(8'h00, 12288, 1);
+    end else begin
+      send_config(8'h00, 12288, 0);
+      first_take = cycle - 1;
+      send_config(8'h03, 2, 1);
+    end
+    second_take = cycle - 1;
+    idle();
+    if ((first_take != pulse_cycle) || (second_take != pulse_cycle + 1)) begin
+      fail($sformatf("%s: beats taken in cycles %0d and %0d, pulse in %0d, case not reached", where,
+                     first_take, second_take, pulse_cycle));
+    end
+    drain();
+
+    check_config(map_first ? 0 : 2, 12288, where);
+    expect_drops(drops_before, map_first ? 1 : 0, where);
+  endtask
+
+  // A one-beat LANE_MAP packet taken delay cycles after the pulse cycle of a
+  // tag ended by the release of its final frame
+  task automatic test_map_at_pulse(input int delay, input int value);
+    string where;
+    int    drops_before;
+    int    pulse_cycle;
+    int    take;
+    bit    refused;
+    where = $sformatf("LANE_MAP %0d taken at pulse + %0d", value, delay);
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    open_held(22);
+
+    release_until_done(22, pulse_cycle);
+    wait_cycles(delay);
+    send_config(8'h03, value, 1);
+    take = cycle - 1;
+    idle();
+    if (take != pulse_cycle + delay) begin
+      fail($sformatf("%s: taken in cycle %0d, pulse in %0d, case not reached", where, take, pulse_cycle));
+    end
+    drain();
+
+    refused = (delay == 0) || (value == 3);
+    check_config(refused ? 0 : value, 4096, where);
+    expect_drops(drops_before, refused ? 1 : 0, where);
+  endtask
+
+  // TAG_OPEN and LANE_MAP back to back: the open is decoded in the cycle
+  // before the write, and the write is refused.
+  task automatic test_map_after_open();
+    string where;
+    int    drops_before;
+    int    open_take;
+    int    map_take;
+    where = "LANE_MAP right after a TAG_OPEN";
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+
+    send_open(23, 64, 1);
+    open_take = cycle - 1;
+    send_config(8'h03, 1, 1);
+    map_take = cycle - 1;
+    idle();
+    wait_cycles(6);
+    if ((map_take != open_take + 1) || (map_decode_cycle != open_decode_cycle + 1)) begin
+      fail($sformatf("%s: taken in cycles %0d and %0d, decoded in %0d and %0d, case not reached", where,
+                     open_take, map_take, open_decode_cycle, map_decode_cycle));
+    end
+    send_data(23, 64, 1);
+    drain();
+
+    check_config(0, 4096, where);
+    expect_drops(drops_before, 1, where);
+  endtask
+
+  // A one-beat LANE_MAP packet taken lead cycles before the pulse of a tag
+  // ended by the release of its final frame, with nothing stalled. A first
+  // release of the same tag measures the delay from the release to the pulse.
+  task automatic test_map_before_pulse(input int lead);
+    string where;
+    int    drops_before;
+    int    release_cycle;
+    int    pulse_cycle;
+    int    delay;
+    int    take;
+    where = $sformatf("LANE_MAP taken %0d cycles before the pulse", lead);
+    set_config_idle(0, 4096, where);
+    open_held(24);
+    release_cycle = cycle;
+    release_until_done(24, pulse_cycle);
+    delay = pulse_cycle - release_cycle;
+    drain();
+    if (delay <= lead) begin
+      fail($sformatf("%s: the pulse comes %0d cycles after the release, case not reached", where, delay));
+    end
+
+    drops_before = int'(crd_drops);
+    open_held(24);
+    release_cycle = cycle;
+    release_hold = 0;
+    wait_cycles(delay - lead);
+    send_config(8'h03, 1, 1);
+    take = cycle - 1;
+    idle();
+    release_until_done(24, pulse_cycle);
+    if ((take != pulse_cycle - lead) || (pulse_cycle - release_cycle != delay)) begin
+      fail($sformatf("%s: taken in cycle %0d, pulse in %0d, case not reached", where, take, pulse_cycle));
+    end
+    drain();
+
+    check_config(0, 4096, where);
+    expect_drops(drops_before, 1, where);
+  endtask
+
+  // A LANE_MAP beat waits in the pin register behind a DATA beat held at
+  // decode while the tag's pulse comes, and moves to the skid register when a
+  // later beat is taken. Its record of the pulse must move with it.
+  task automatic test_map_moved_to_skid();
+    string where;
+    int    drops_before;
+    int    pulse_cycle;
+    where = "LANE_MAP moved from the pin to the skid register after the pulse";
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    open_held(25);
+
+    lines_withheld = 1'b1;
+    send_data(63, 16, 0);
+    send_config(8'h03, 1, 1);
+    idle();
+    wait_cycles(2);
+    release_until_done(25, pulse_cycle);
+    if (!(u_ingress.pin_valid && !u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
+          && (u_ingress.pin_beat.data[7:0] == 8'h03) && u_ingress.beat_valid)) begin
+      fail($sformatf("%s: beat not alone in the pin register at the pulse, case not reached", where));
+    end
+    wait_cycles(2);
+    send_config(8'h00, 8192, 1);
+    idle();
+    wait_cycles(2);
+    if (!(u_ingress.skid_valid && (u_ingress.skid_beat.user[7:6] == PKT_CONFIG)
+          && (u_ingress.skid_beat.data[7:0] == 8'h03))) begin
+      fail($sformatf("%s: beat not moved to the skid register, case not reached", where));
+    end
+    lines_withheld = 1'b0;
+    drain();
+
+    check_config(0, 8192, where);
+    expect_drops(drops_before, 2, where);
+  endtask
+
+  task automatic test_map_guard();
+    test_map_waiting(1, 0);
+    test_map_waiting(1, 3);
+    test_map_waiting(0, 0);
+    test_map_waiting(0, 3);
+    test_map_straddle(0);
+    test_map_straddle(1);
+    test_map_at_pulse(0, 1);
+    test_map_at_pulse(1, 1);
+    test_map_at_pulse(0, 3);
+    test_map_after_open();
+    test_map_before_pulse(1);
+    test_map_before_pulse(2);
+    test_map_before_pulse(3);
+    test_map_moved_to_skid();
+    check_done_pending();
+    check_conservation("LANE_MAP guard");
+  endtask
+
   initial begin
     test_reset_start();
     test_config();
@@ -1123,6 +1429,7 @@ module sdp_ingress_tb;
     test_same_cycle(0);
     if (same_cycle_hits == 0) fail("no pop met an append on a longer chain");
     test_mid_reset();
+    test_map_guard();
     $display("%0d lines, %0d events, %0d frames checked", NUM_LINES, events_seen, frames_checked);
     if (errors == 0) begin
       $display("UNIT PASS");
