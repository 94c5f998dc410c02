diff --git a/tests/unit/guard_mutants.sh b/tests/unit/guard_mutants.sh
index 66457bb..c229b6b 100755
--- a/tests/unit/guard_mutants.sh
+++ b/tests/unit/guard_mutants.sh
@@ -43,16 +43,28 @@ PY
     survivors=$((survivors + 1))
   fi
 done <<'LIST'
-pulse at the take lost@pin_any_q  <= accept ? pulse_now : pin_any;@pin_any_q  <= accept ? 1'b0 : pin_any;
-pin record not kept@pin_any_q  <= accept ? pulse_now : pin_any;@pin_any_q  <= pulse_now;
-skid record loses its pulses@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= skid_valid ? pulse_now : pin_any;
+pulse at the take lost@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= accept ? 1'b0 : pin_any;
+pin record not kept@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= any_now;
+skid record loses its pulses@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= skid_valid ? any_now : pin_any;
 skid record follows the pin@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= pin_any;
 lookup record lost@beat_any         <= head_any;@beat_any         <= 1'b0;
 skid record ignored at lookup@assign head_any = skid_valid ? skid_any : pin_any;@assign head_any = pin_any;
 pulse of the decode cycle left out@assign map_live  = beat_any || pulse_now || (|tag_live);@assign map_live  = beat_any || (|tag_live);
 live bits left out@assign map_live  = beat_any || pulse_now || (|tag_live);@assign map_live  = beat_any || pulse_now;
-forced value 2@cfg_wr_data[1:0] <= 2'd3;@cfg_wr_data[1:0] <= 2'd2;
+forced value 2@assign map_low  = (map_write && map_live) ? 2'd3 : beat.data[33:32];@assign map_low  = (map_write && map_live) ? 2'd2 : beat.data[33:32];
 address 2@assign map_write = beat.data[7:0] == 8'h03;@assign map_write = beat.data[7:0] == 8'h02;
+busy left out@assign any_now  = pulse_now || conn_busy;@assign any_now  = pulse_now;
+pulses left out@assign any_now  = pulse_now || conn_busy;@assign any_now  = conn_busy;
+busy only with a pulse@assign any_now  = pulse_now || conn_busy;@assign any_now  = pulse_now && conn_busy;
+busy inverted@assign any_now  = pulse_now || conn_busy;@assign any_now  = pulse_now || !conn_busy;
+busy at the take lost@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= accept ? pulse_now : pin_any;
+record of the beat before kept at the take@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= accept ? pin_any : pin_any;
+busy in the pin register left out@assign pin_any  = pin_any_q || any_now;@assign pin_any  = pin_any_q || pulse_now;
+busy in the skid register left out@assign skid_any = skid_any_q || any_now;@assign skid_any = skid_any_q || pulse_now;
+busy of the decode cycle left out@assign map_busy = map_write && conn_busy;@assign map_busy = 1'b0;
+busy forces bit 1 only@cfg_wr_data[1:0] <= map_low | {2{map_busy}};@cfg_wr_data[1:0] <= map_low | {map_busy, 1'b0};
+busy refuses every register@assign map_busy = map_write && conn_busy;@assign map_busy = conn_busy;
+pin record lost at the move to the skid register@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= skid_valid ? skid_any : any_now;
 LIST
 echo "guard mutants: $index planted, $((index - survivors)) caught"
 [ "$index" -gt 0 ] && [ "$survivors" -eq 0 ]
diff --git a/tests/unit/sdp_ingress_tb.sv b/tests/unit/sdp_ingress_tb.sv
index badce10..a8778cd 100644
--- a/tests/unit/sdp_ingress_tb.sv
+++ b/tests/unit/sdp_ingress_tb.sv
@@ -67,6 +67,9 @@ module sdp_ingress_tb;
   logic [3:0][LINE_BITS-1:0] irel_lines;
   logic                      start;
   logic                      lines_withheld = 1'b0;
+  logic                      conn_busy;
+  int                        busy_from = 1;   // conn_busy is high in these cycles
+  int                        busy_to = 0;
   logic                      ingress_free_valid;
 
   logic       ev_valid;
@@ -101,6 +104,11 @@ module sdp_ingress_tb;
   // so that a DATA beat stops at decode and the beats behind it wait.
   assign ingress_free_valid = free_valid && !lines_withheld;
 
+  // A lane's connection as the scheduler reports it. The bench's cycle count
+  // steps at the rising edge, so conn_busy holds for whole cycles and a beat
+  // offered at a falling edge is taken in the cycle that edge lies in.
+  assign conn_busy = (cycle >= busy_from) && (cycle <= busy_to);
+
   sdp_reset #(
     .NUM_BANKS (NUM_BANKS)
   ) u_rst (
@@ -117,12 +125,15 @@ module sdp_ingress_tb;
     .lane_reset  (lane_reset)
   );
 
+  // conn_busy is driven freely here, also where no lane could start to open
   sdp_ingress #(
-    .NUM_BANKS (NUM_BANKS)
+    .NUM_BANKS        (NUM_BANKS),
+    .CONN_START_CHECK (1'b0)
   ) u_ingress (
     .clk           (clk),
     .rst           (rst_ingress),
     .scan_en       (scan_en),
+    .conn_busy     (conn_busy),
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tkeep  (s_axis_tkeep),
     .s_axis_tuser  (s_axis_tuser),
@@ -1412,6 +1423,247 @@ module sdp_ingress_tb;
     check_conservation("LANE_MAP guard");
   endtask
 
+  // LANE_MAP GUARD AND BUSY CONNECTIONS
+  // From release 1.4 a LANE_MAP write is also refused when conn_busy is high
+  // in any cycle from the beat's take to the write. No tag is live here
+  // unless a test opens one. A plain write first gives the cycles from the
+  // take to the decode.
+  int map_lead = -1;
+
+  task automatic busy_cycles(input int from, input int to);
+    busy_from = from;
+    busy_to   = to;
+  endtask
+
+  task automatic measure_map_lead();
+    int take;
+    set_config_idle(0, 4096, "plain LANE_MAP write");
+    send_config(8'h03, 2, 1);
+    take = cycle - 1;
+    idle();
+    drain();
+    map_lead = map_decode_cycle - take;
+    $display("LANE_MAP write decoded %0d cycles after its take", map_lead);
+    check_config(2, 4096, "plain LANE_MAP write");
+    if (map_lead < 1) begin
+      fail($sformatf("plain LANE_MAP write decoded %0d cycles after its take", map_lead));
+    end
+  endtask
+
+  // A one-beat LANE_MAP packet, with conn_busy high from `from` to `to`
+  // cycles after its take
+  task automatic test_busy_window(input int from, input int to, input int value, input bit refused);
+    string where;
+    int    drops_before;
+    int    planned;
+    int    take;
+    bit    meets;
+    where = $sformatf("LANE_MAP %0d, conn_busy from take + %0d to take + %0d (decode at take + %0d)", value, from,
+                      to, map_lead);
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    planned = cycle;
+    busy_cycles(planned + from, planned + to);
+    send_config(8'h03, value, 1);
+    take = cycle - 1;
+    idle();
+    wait_cycles(map_lead + 4);
+    busy_cycles(1, 0);
+    meets = (planned + to >= take) && (planned + from <= map_decode_cycle);
+    if ((take != planned) || (map_decode_cycle - take != map_lead) || (meets != refused)) begin
+      fail($sformatf("%s: taken in cycle %0d, planned for %0d, decoded in %0d, case not reached", where, take,
+                     planned, map_decode_cycle));
+    end
+    drain();
+    check_config(refused || (value == 3) ? 0 : value, 4096, where);
+    expect_drops(drops_before, refused || (value == 3) ? 1 : 0, where);
+  endtask
+
+  // conn_busy high for one cycle while the beat waits behind a DATA beat held
+  // at decode, in the skid register (a QUANTUM beat behind it) or in the pin
+  // register (a QUANTUM beat ahead of it)
+  task automatic test_busy_waiting(input bit in_skid);
+    string where;
+    int    drops_before;
+    int    busy_cycle;
+    bit    reached;
+    where = $sformatf("conn_busy while LANE_MAP waits in the %0s register", in_skid ? "skid" : "pin");
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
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
+    busy_cycle = cycle + 1;
+    busy_cycles(busy_cycle, busy_cycle);
+    wait_cycles(1);
+    if (in_skid) begin
+      reached = u_ingress.skid_valid && (u_ingress.skid_beat.user[7:6] == PKT_CONFIG)
+                && (u_ingress.skid_beat.data[7:0] == 8'h03);
+    end else begin
+      reached = u_ingress.pin_valid && u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
+                && (u_ingress.pin_beat.data[7:0] == 8'h03);
+    end
+    reached = reached && conn_busy && u_ingress.beat_valid && !s_axis_tready;
+    if (!reached) begin
+      fail($sformatf("%s: beat not waiting there while busy, case not reached", where));
+    end
+    wait_cycles(3);
+    lines_withheld = 1'b0;
+    drain();
+    busy_cycles(1, 0);
+    if (map_decode_cycle <= busy_cycle + 1) begin
+      fail($sformatf("%s: decoded in cycle %0d, busy in %0d, case not reached", where, map_decode_cycle,
+                     busy_cycle));
+    end
+    check_config(0, 8192, where);
+    expect_drops(drops_before, 2, where);
+  endtask
+
+  // conn_busy high while the beat waits alone in the pin register, and low
+  // again before a later beat moves it to the skid register
+  task automatic test_busy_moved_to_skid();
+    string where;
+    int    drops_before;
+    where = "conn_busy while LANE_MAP waits in the pin register, then moved to the skid register";
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    lines_withheld = 1'b1;
+    send_data(63, 16, 0);
+    send_config(8'h03, 1, 1);
+    idle();
+    wait_cycles(2);
+    busy_cycles(cycle + 1, cycle + 1);
+    wait_cycles(1);
+    if (!(conn_busy && u_ingress.pin_valid && !u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
+          && (u_ingress.pin_beat.data[7:0] == 8'h03) && u_ingress.beat_valid)) begin
+      fail($sformatf("%s: beat not alone in the pin register while busy, case not reached", where));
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
+    busy_cycles(1, 0);
+    check_config(0, 8192, where);
+    expect_drops(drops_before, 2, where);
+  endtask
+
+  // Two beats of one packet taken in consecutive cycles, conn_busy high in
+  // the first beat's cycle only: the record stays with the first beat.
+  task automatic test_busy_straddle(input bit map_first);
+    string where;
+    int    drops_before;
+    int    first_take;
+    int    second_take;
+    where = map_first ? "conn_busy at LANE_MAP's take, QUANTUM after" : "conn_busy at QUANTUM's take, LANE_MAP after";
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    busy_cycles(cycle, cycle);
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
+    if ((first_take != busy_from) || (second_take != busy_to + 1)) begin
+      fail($sformatf("%s: beats taken in cycles %0d and %0d, busy in %0d, case not reached", where,
+                     first_take, second_take, busy_from));
+    end
+    drain();
+    busy_cycles(1, 0);
+    check_config(map_first ? 0 : 2, 12288, where);
+    expect_drops(drops_before, map_first ? 1 : 0, where);
+  endtask
+
+  // A tag live and conn_busy high at the take: one refusal, counted once
+  task automatic test_busy_and_live();
+    string where;
+    int    drops_before;
+    int    pulse_cycle;
+    int    take;
+    where = "LANE_MAP with a tag live and conn_busy";
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    open_held(26);
+    busy_cycles(cycle - 2, cycle + 2);
+    send_config(8'h03, 1, 1);
+    take = cycle - 1;
+    idle();
+    if ((take < busy_from) || (take > busy_to) || (u_ingress.tag_live == '0)) begin
+      fail($sformatf("%s: taken in cycle %0d, case not reached", where, take));
+    end
+    wait_cycles(map_lead + 4);
+    busy_cycles(1, 0);
+    release_until_done(26, pulse_cycle);
+    drain();
+    check_config(0, 4096, where);
+    expect_drops(drops_before, 1, where);
+  endtask
+
+  // Another register written while conn_busy is high from its take to its
+  // write: it takes its value unchanged and counts nothing.
+  task automatic test_busy_other_register();
+    string where;
+    int    drops_before;
+    int    take;
+    where = "QUANTUM with conn_busy from take to write";
+    set_config_idle(0, 4096, where);
+    drops_before = int'(crd_drops);
+    busy_cycles(cycle - 2, cycle + map_lead + 4);
+    send_config(8'h00, 12288, 1);
+    take = cycle - 1;
+    idle();
+    if ((take < busy_from) || (take + map_lead > busy_to)) begin
+      fail($sformatf("%s: taken in cycle %0d, case not reached", where, take));
+    end
+    drain();
+    busy_cycles(1, 0);
+    check_config(0, 12288, where);
+    expect_drops(drops_before, 0, where);
+  endtask
+
+  task automatic test_busy_guard();
+    measure_map_lead();
+    test_busy_window(0, 0, 1, 1);
+    test_busy_window(-1, -1, 1, 0);
+    test_busy_window(-4, -1, 2, 0);
+    for (int k = 1; k <= map_lead; k++) begin
+      test_busy_window(k, k, 2, 1);
+    end
+    test_busy_window(map_lead + 1, map_lead + 1, 1, 0);
+    test_busy_window(map_lead + 1, map_lead + 6, 2, 0);
+    test_busy_window(-3, map_lead + 3, 1, 1);
+    test_busy_window(0, 0, 3, 1);
+    test_busy_window(-1, -1, 3, 0);
+    test_busy_waiting(1);
+    test_busy_waiting(0);
+    test_busy_moved_to_skid();
+    test_busy_straddle(0);
+    test_busy_straddle(1);
+    test_busy_and_live();
+    test_busy_other_register();
+    check_done_pending();
+    check_conservation("LANE_MAP guard with busy connections");
+  endtask
+
   initial begin
     test_reset_start();
     test_config();
@@ -1430,6 +1682,7 @@ module sdp_ingress_tb;
     if (same_cycle_hits == 0) fail("no pop met an append on a longer chain");
     test_mid_reset();
     test_map_guard();
+    test_busy_guard();
     $display("%0d lines, %0d events, %0d frames checked", NUM_LINES, events_seen, frames_checked);
     if (errors == 0) begin
       $display("UNIT PASS");
