diff --git a/design.json b/design.json
index 9eb048f..b0da7b5 100644
--- a/design.json
+++ b/design.json
@@ -51,14 +51,14 @@
       "+test=workload",
       "+test=starve,queue_fill",
       "+test=reject,ports",
-      "+test=reset,lane_blip",
+      "+test=reset,lane_blip,map_reset",
       "+test=export_back,ring_stall",
       "+test=export_split,drr",
       "+test=remote_close,chain_race",
       "+test=backpressure,port_abort",
-      "+test=rebind,nak",
-      "+test=port_down,pair_cap",
-      "+test=reuse,abort_empty,map_edge",
+      "+test=rebind,nak,map_close",
+      "+test=port_down,pair_cap,map_open",
+      "+test=reuse,abort_empty,map_edge,map_gap",
       "+test=config,failover,map_live"
     ]
   },
diff --git a/tb/sdp_ref_pkg.sv b/tb/sdp_ref_pkg.sv
index c6a52ee..4071f53 100644
--- a/tb/sdp_ref_pkg.sv
+++ b/tb/sdp_ref_pkg.sv
@@ -225,6 +225,17 @@ package sdp_ref_pkg;
     endfunction
   endclass
 
+  // one LANE_MAP beat, judged once the pins of the next cycle are seen
+  class ref_map_write;
+    int cycle = 0;
+    int value = 0;
+    bit tag_live = 0;
+  endclass
+
+  localparam int CONN_NONE    = 0;
+  localparam int CONN_OPENING = 1;
+  localparam int CONN_OPEN    = 2;
+
   // MODEL
   class sdp_ref;
     int num_banks = 0;
@@ -247,6 +258,8 @@ package sdp_ref_pkg;
     ref_transfer transfers[$];
     int          drops = 0;
     int          map_refused = 0;     // LANE_MAP writes refused while a tag was live
+    int          map_refused_conn = 0;  // refused for a connection alone, no tag live
+    int          map_during_conn = 0;   // LANE_MAP writes taken while a connection counted
     int          data_packets = 0;
     int          frames_checked = 0;
     int          tag_done_pulses = 0;
@@ -260,6 +273,12 @@ package sdp_ref_pkg;
 
     ref_lane lanes[4];
 
+    // connections as the pins show them
+    int           conn_phase[4];
+    int           conn_tail[4];       // last cycle of the lane's last connection that ended
+    bit           up_then[4];         // laneN_up as last seen
+    ref_map_write map_waiting[$];
+
     function new(int banks);
       num_banks = banks;
       for (int n = 0; n < 4; n++)
@@ -300,14 +319,19 @@ package sdp_ref_pkg;
       for (int n = 0; n < 4; n++) begin
         lanes[n].unanswered.delete();
         lanes[n].after_nak = 0;
+        conn_phase[n] = CONN_NONE;
+        conn_tail[n] = -100;
+        up_then[n] = 0;
       end
+      map_waiting.delete();
+      drops = 0;
     endfunction
 
     // INGRESS
     // Called for every beat taken at the pins. The bench builds every beat
     // beforehand, so a packet is judged whole at its first beat, in stream
     // order. A CONFIG packet is judged beat by beat instead, because the
-    // LANE_MAP guard looks at the tags live in the cycle of each beat.
+    // LANE_MAP guard looks at the tags and connections of each beat's cycle.
     function void beat_taken(sdp_packet p, int beat);
       p.beat_cycles.push_back(cycle);
       if (p.kind == TYPE_CONFIG)
@@ -430,14 +454,13 @@ package sdp_ref_pkg;
         max_burst = int'(value[23:0]);
       else if (address == REG_CONNECT_LIMIT)
         connect_limit = int'(value[23:0]);
-      else if (address == REG_LANE_MAP && any_tag_live()) begin
-        map_refused++;
-        drops++;
-      end else if (address == REG_LANE_MAP && value[1:0] != 2'd3)
-        lane_map = int'(value[1:0]);
-      else if (address == REG_LANE_MAP)
-        drops++;
-      else if (address == REG_PORT0_ADDR)
+      else if (address == REG_LANE_MAP) begin
+        ref_map_write w = new();
+        w.cycle = cycle;
+        w.value = int'(value[1:0]);
+        w.tag_live = any_tag_live();
+        map_waiting.push_back(w);
+      end else if (address == REG_PORT0_ADDR)
         port_addr[0] = value[23:0];
       else if (address == REG_PORT1_ADDR)
         port_addr[1] = value[23:0];
@@ -447,6 +470,63 @@ package sdp_ref_pkg;
         drops++;
     endfunction
 
+    // CONNECTIONS
+    // A lane's connection counts from the cycle before connN_open through the
+    // cycle after the rejection, or after connN_closed once it was opened,
+    // and at most through the cycle after the first cycle with laneN_up low.
+    // Called ahead of the cycle's beats for a lane whose connN_ pins pulse or
+    // whose laneN_up changed, which the bench also tracks. An open on a lane
+    // that was already low ends at once.
+    function void connection_pins(int lane, bit open, bit opened, bit rejected, bit closed, bit up);
+      if (open) begin
+        conn_phase[lane] = CONN_OPENING;
+        if (!up_then[lane])
+          connection_ends(lane, cycle);
+        else if (!up)
+          connection_ends(lane, cycle + 1);
+      end else if (conn_phase[lane] != CONN_NONE) begin
+        if (!up)
+          connection_ends(lane, cycle + 1);
+        else if (conn_phase[lane] == CONN_OPENING && rejected)
+          connection_ends(lane, cycle + 1);
+        else if (conn_phase[lane] == CONN_OPENING && opened)
+          conn_phase[lane] = CONN_OPEN;
+        else if (conn_phase[lane] == CONN_OPEN && closed)
+          connection_ends(lane, cycle + 1);
+      end
+      up_then[lane] = up;
+    endfunction
+
+    function void connection_ends(int lane, int last);
+      conn_phase[lane] = CONN_NONE;
+      conn_tail[lane] = last;
+    endfunction
+
+    // Judges the LANE_MAP beats of the previous cycle, once connection_pins()
+    // has seen this one, with this cycle's connN_open pulses. A refused write
+    // counts once, whatever refused it.
+    function void settle_map_writes(bit [3:0] opens);
+      bit busy = 0;
+      for (int n = 0; n < 4; n++)
+        busy |= opens[n] || conn_phase[n] != CONN_NONE || cycle - 1 <= conn_tail[n];
+      while (map_waiting.size() > 0 && map_waiting[0].cycle < cycle) begin
+        ref_map_write w = map_waiting.pop_front();
+        if (w.cycle != cycle - 1)
+          fail($sformatf("bench: LANE_MAP beat of cycle %0d judged in cycle %0d", w.cycle, cycle));
+        if (busy)
+          map_during_conn++;
+        if (w.tag_live || busy || w.value == 3) begin
+          drops++;
+          if (w.tag_live)
+            map_refused++;
+          else if (busy)
+            map_refused_conn++;
+        end else begin
+          lane_map = w.value;
+        end
+      end
+    endfunction
+
     // CREDIT RETURN
     function void credit(int tag, int lines, bit done);
       ref_transfer t = live[tag];
@@ -748,6 +828,8 @@ package sdp_ref_pkg;
       for (int n = 0; n < 4; n++)
         if (lanes[n].unanswered.size() != 0)
           fail($sformatf("lane %0d: %0d frames unanswered at drain", n, lanes[n].unanswered.size()));
+      if (map_waiting.size() != 0)
+        fail($sformatf("bench: %0d LANE_MAP beats never judged", map_waiting.size()));
       if (crd_drops != (drops % 256))
         fail($sformatf("crd_drops is %0d, expected %0d", crd_drops, drops % 256));
     endfunction
diff --git a/tb/sdp_tb.sv b/tb/sdp_tb.sv
index 1458179..99b560c 100644
--- a/tb/sdp_tb.sv
+++ b/tb/sdp_tb.sv
@@ -158,6 +158,7 @@ module sdp_tb;
   int        glue_misses;
   int        reopen_hits;
   int        reopen_misses;
+  bit        config_taken;          // the model judges its LANE_MAP writes in the next cycle
   int        ingress_stalls;
   int        crd_init_cycle;
   int        first_beat_cycle;
@@ -169,6 +170,7 @@ module sdp_tb;
   bit        tready_due;
   bit        reset_armed;
   int        reset_hold;
+  int        reset_at;              // rst_n falls at this edge
   bit        reset_taken;
   int        resets;
   bit        reset_hit_partial_frame;
@@ -186,6 +188,7 @@ module sdp_tb;
   bit        follow_reset[4];
   int        retrain[4];
   int        retrain_left[4];
+  logic [3:0] up_seen;              // laneN_up as the model last saw it
   int        down_cycle[4];
   bit        seen_low[4];
   bit        usable[4];
@@ -233,6 +236,12 @@ module sdp_tb;
   bit        remote_cut[4];         // dwords after a remote close, until tvalid falls
   int        answer_delay_max;
   bit        hold_answers;          // opens wait until the run sets conn_answer_at
+  bit        hold_closes;           // closes wait until the run sets conn_answer_at
+  int        open_seen[4];          // pin cycles of the last connN_open and connN_close
+  int        close_seen[4];
+  int        opened_pin[4];         // pin cycles of the last answers
+  int        rejected_pin[4];
+  int        closed_pin[4];
   int        reject_left[8];
   int        opens;
   int        rejects;
@@ -385,6 +394,7 @@ module sdp_tb;
       if (first_beat_cycle < 0)
         first_beat_cycle = cycle;
       model.beat_taken(bm_packet, bm_beat);
+      config_taken = bm_packet.kind == TYPE_CONFIG;
       if (bm_beat == 0) begin
         bm_packet.sent_cycle = cycle;
         if (trace)
@@ -477,6 +487,7 @@ module sdp_tb;
   // Link layers, port layer and the buffer manager follow the block's reset.
   task automatic reset_everything();
     model.reset_all();
+    up_seen = '0;
     bm_packet = null;
     bm_busy = 0;
     bm_queue.delete();
@@ -975,6 +986,7 @@ module sdp_tb;
     if (trace && conn_close[n])
       $display("%0d: lane %0d close", cycle, n);
     if (conn_open[n]) begin
+      open_seen[n] = cycle;
       opens++;
       opens_on_lane[n]++;
       if (starve_open)
@@ -1027,8 +1039,11 @@ module sdp_tb;
         if (window && conn_frames[n] > 0)
           tail_cycles[n] += cycle - last_dword_cycle[n];
         closes++;
+        close_seen[n] = cycle;
         conn_state[n] = C_CLOSING;
         conn_answer_at[n] = cycle + (answer_delay_max > 0 ? random_range(0, answer_delay_max) : 0);
+        if (hold_closes)
+          conn_answer_at[n] = 1 << 30;
       end
     end
 
@@ -1038,12 +1053,14 @@ module sdp_tb;
     if (conn_state[n] == C_OPENING && cycle >= conn_answer_at[n]) begin
       if (conn_reject_next[n]) begin
         conn_rejected[n] <= 1'b1;
+        rejected_pin[n] = cycle + 1;
         conn_state[n] = C_IDLE;
         rejects++;
         last_reject_cycle[n] = cycle;
         last_reject_dest[n] = conn_init[n];
       end else begin
         conn_opened[n] <= 1'b1;
+        opened_pin[n] = cycle + 1;
         conn_state[n] = C_OPEN;
         conn_opened_cycle[n] = cycle;
         conn_frames[n] = 0;
@@ -1053,6 +1070,7 @@ module sdp_tb;
       end
     end else if (conn_state[n] == C_CLOSING && cycle >= conn_answer_at[n]) begin
       conn_closed[n] <= 1'b1;
+      closed_pin[n] = cycle + 1;
       conn_state[n] = C_IDLE;
     end else if (remote_close_req[n] && conn_state[n] == C_OPEN) begin
       int poisoned = model.unanswered_of(n);
@@ -1092,6 +1110,9 @@ module sdp_tb;
       reset_hold--;
       if (reset_hold == 0)
         rst_n <= 1'b1;
+    end else if (reset_at == cycle) begin
+      reset_hold = 10;
+      rst_n <= 1'b0;
     end
 
     if (!rst_n && reset_low == 0 && cycle > 2) begin
@@ -1100,6 +1121,17 @@ module sdp_tb;
     end
     reset_tick();
     credit_tick();
+
+    // connections for the LANE_MAP rule, ahead of this cycle's beats
+    if (rst_n && ((conn_open | conn_opened | conn_rejected | conn_closed) != 4'h0 || lane_up != up_seen)) begin
+      for (int n = 0; n < 4; n++)
+        if (conn_open[n] || conn_opened[n] || conn_rejected[n] || conn_closed[n] || lane_up[n] != up_seen[n])
+          model.connection_pins(n, conn_open[n], conn_opened[n], conn_rejected[n], conn_closed[n], lane_up[n]);
+      up_seen = lane_up;
+    end
+    if (rst_n && config_taken)
+      model.settle_map_writes(conn_open);
+    config_taken = 0;
     for (int n = 0; n < 4; n++) begin
       lane_tick(n);
       close_tick(n);
@@ -1304,6 +1336,9 @@ module sdp_tb;
       $display("note: %0d connection requests on a lane that was down", down_opens);
     if (model.map_refused > 0)
       $display("note: %0d LANE_MAP writes refused while a tag was live", model.map_refused);
+    if (model.map_during_conn > 0)
+      $display("note: %0d LANE_MAP writes taken while a connection counted, %0d refused for it alone",
+               model.map_during_conn, model.map_refused_conn);
     $display("run %s: %0d idle connections waited for connN_close, longest %0d cycles (limit %0d)", test,
              close_checks, close_wait_max, CLOSE_WAIT);
     if (model.errors == 0) begin
@@ -3171,6 +3206,401 @@ module sdp_tb;
     map_probe(24, 1);
   endtask
 
+  // LANE_MAP AND CONNECTIONS
+  // From release 1.4 a LANE_MAP write is also refused while a lane's
+  // connection counts, from the cycle before connN_open through the cycle
+  // after its rejection, its connN_closed or its lane's first low cycle.
+  // Lane 0 is down whenever a probe runs, as in the cases above, and the
+  // tags are of one line, so a tag of port 0 shows the map that the block
+  // holds.
+  function automatic sdp_packet map_beat_at(int value, int at);
+    sdp_packet p = make_config(REG_LANE_MAP, value);
+    p.start_at = at - 1;
+    bm_queue.push_back(p);
+    return p;
+  endfunction
+
+  function automatic void check_beat_at(sdp_packet p, int at, string what);
+    int taken = p.beat_cycles.size() > 0 ? p.beat_cycles[0] : -1;
+    if (taken != at)
+      model.fail($sformatf("case not reached: LANE_MAP beat %s taken in cycle %0d, planned for %0d", what, taken,
+                           at));
+  endfunction
+
+  function automatic void check_pin_at(int seen, int at, string what);
+    if (seen != at)
+      model.fail($sformatf("case not reached: %s in cycle %0d, planned for %0d", what, seen, at));
+  endfunction
+
+  task automatic wait_until(int at);
+    while (cycle < at)
+      @(negedge clk);
+  endtask
+
+  // The answer to the lane's open, or connN_closed, goes on the pins in cycle `at`.
+  task automatic answer_at(int lane, int at, bit reject);
+    conn_reject_next[lane] = reject;
+    conn_answer_at[lane] = at - 1;
+  endtask
+
+  // Compares crd_drops at the pins and the model's map with what the case expects.
+  task automatic expect_writes(int drops_before, int refused, int lane_map, string where);
+    wait_staged();
+    wait_cycles(8);
+    $display("%s: crd_drops %0d to %0d, LANE_MAP %0d in the model", where, drops_before, crd_drops, model.lane_map);
+    if (8'(crd_drops - 8'(drops_before)) != 8'(refused))
+      model.fail($sformatf("%s: crd_drops moved by %0d, %0d refused LANE_MAP writes expected", where,
+                           8'(crd_drops - 8'(drops_before)), refused));
+    if (model.lane_map != lane_map)
+      model.fail($sformatf("bench: %s: the model holds LANE_MAP %0d, the case expects %0d", where, model.lane_map,
+                           lane_map));
+  endtask
+
+  // one-line tag of port 0, which leaves on the lane paired with lane 0
+  task automatic small_probe(int tag, int lane_map);
+    bm_queue.push_back(open_stream(tag, 0, 64));
+    bm_queue.push_back(next_data(tag));
+    drain(5000);
+    check_lane(tag, lane_map);
+  endtask
+
+  // The lane opens for a tag of one line and the answer is held. The tag is
+  // then aborted, so from the cycle after its crd_tag_done no tag is live
+  // while the connection is still being opened.
+  task automatic open_then_abort(int lane, int tag, int initiator);
+    int start = cycle;
+    hold_answers = 1;
+    tag_done_at[tag] = -1;
+    bm_queue.push_back(open_stream(tag, initiator, 64));
+    bm_queue.push_back(next_data(tag));
+    while (!(conn_state[lane] == C_OPENING && conn_init[lane] == initiator) && cycle - start < 3000)
+      @(negedge clk);
+    if (conn_state[lane] != C_OPENING || conn_init[lane] != initiator) begin
+      model.fail($sformatf("case not reached: lane %0d never opened to initiator %0d", lane, initiator));
+      show_state();
+      finish_run();
+    end
+    bm_queue.push_back(make_abort(tag));
+    while (tag_done_at[tag] < 0 && cycle - start < 3000)
+      @(negedge clk);
+    hold_answers = 0;
+    if (tag_done_at[tag] < 0 || model.live_count() != 0 || conn_state[lane] != C_OPENING) begin
+      model.fail($sformatf("case not reached: tag %0d not ended while lane %0d waits for its answer", tag, lane));
+      show_state();
+      finish_run();
+    end
+  endtask
+
+  // Opens and rejections. A write while lane 1 sends its tag, then a packet
+  // of LANE_MAP beats, one a cycle, from the cycle in which lane 1 comes
+  // back up past its connN_open, while the tag is live. That tag is then
+  // aborted and the open rejected, with beats on the rejection, the cycle
+  // after, the first accepted cycle and the back-off. Last, lane 3 falls
+  // while it opens under LANE_MAP 2.
+  task automatic run_map_open();
+    sdp_packet opening;
+    sdp_packet reject_beat[4];
+    sdp_packet down_beat[2];
+    sdp_packet live_beat;
+    int drops;
+    int up_at;
+    int at;
+    int on_open;
+    test_down[0] = 1;
+    set_ack(20, 60);
+    bm_queue.push_back(address_config());
+    drops = int'(crd_drops);
+
+    // a write while the tag is live and lane 1 connected
+    bm_queue.push_back(open_stream(1, 1, 64));
+    bm_queue.push_back(next_data(1));
+    wait_connected(1, 1, 2000);
+    live_beat = make_config(REG_LANE_MAP, 2);
+    bm_queue.push_back(live_beat);
+    wait_staged();
+    if (!(live_beat.beat_cycles[0] > opened_pin[1] && model.live[1] != null && conn_state[1] == C_OPEN))
+      model.fail("case not reached: LANE_MAP not taken while tag 1 was live and lane 1 connected");
+    drain(5000);
+
+    // the open and the cycle after, with the tag live
+    test_down[1] = 1;
+    wait_cycles(20);
+    hold_answers = 1;
+    bm_queue.push_back(open_stream(2, 1, 64));
+    bm_queue.push_back(next_data(2));
+    wait_staged();
+    wait_cycles(20);
+    up_at = cycle + 2;
+    opening = make_config(REG_LANE_MAP, 1);
+    for (int b = 1; b < 40; b++)
+      add_config_beat(opening, REG_LANE_MAP, 1 + b % 2);
+    opening.start_at = up_at - 1;
+    bm_queue.push_back(opening);
+    test_down[1] = 0;
+    wait_staged();
+    on_open = -1;
+    for (int b = 0; b + 1 < opening.beat_cycles.size(); b++)
+      if (opening.beat_cycles[b] == open_seen[1] && opening.beat_cycles[b + 1] == open_seen[1] + 1)
+        on_open = b;
+    $display("lane 1: conn1_open at %0d, %0d cycles after lane1_up rose; LANE_MAP beats taken from %0d to %0d",
+             open_seen[1], open_seen[1] - up_at, opening.beat_cycles[0], opening.end_cycle);
+    if (on_open < 0 || open_seen[1] < up_at || conn_state[1] != C_OPENING)
+      model.fail("case not reached: no LANE_MAP beats on conn1_open and the cycle after");
+    expect_writes(drops, 41, 0, "writes while a tag is live");
+
+    // rejected with no tag live, then the back-off
+    bm_queue.push_back(make_abort(2));
+    tag_done_at[2] = -1;
+    while (tag_done_at[2] < 0 && cycle < up_at + 2000)
+      @(negedge clk);
+    hold_answers = 0;
+    if (tag_done_at[2] < 0 || conn_state[1] != C_OPENING) begin
+      model.fail("case not reached: tag 2 not ended while lane 1 waits for its answer");
+      show_state();
+      finish_run();
+    end
+    drops = int'(crd_drops);
+    at = cycle + 6;
+    answer_at(1, at, 1);
+    reject_beat[0] = map_beat_at(1, at);
+    reject_beat[1] = map_beat_at(2, at + 1);
+    reject_beat[2] = map_beat_at(1, at + 2);
+    reject_beat[3] = map_beat_at(2, at + 30);
+    wait_until(at + 32);
+    check_pin_at(rejected_pin[1], at, "conn1_rejected");
+    check_beat_at(reject_beat[0], at, "on conn1_rejected");
+    check_beat_at(reject_beat[1], at + 1, "after conn1_rejected");
+    check_beat_at(reject_beat[2], at + 2, "two cycles after conn1_rejected");
+    check_beat_at(reject_beat[3], at + 30, "in lane 1's back-off");
+    expect_writes(drops, 2, 2, "a rejection");
+    small_probe(3, 2);
+
+    // lane 3, of port 0 under LANE_MAP 2, falls while it opens
+    drops = int'(crd_drops);
+    open_then_abort(3, 4, 1);
+    at = cycle + 2;
+    test_down[3] = 1;
+    down_beat[0] = map_beat_at(1, at + 1);
+    down_beat[1] = map_beat_at(0, at + 2);
+    wait_until(at + 4);
+    check_pin_at(down_cycle[3] + 1, at, "first cycle with lane3_up low");
+    check_beat_at(down_beat[0], at + 1, "after lane3_up fell");
+    check_beat_at(down_beat[1], at + 2, "two cycles after lane3_up fell");
+    expect_writes(drops, 1, 0, "lane 3 down while it opens");
+    wait_cycles(20);
+    test_down[3] = 0;
+    small_probe(5, 0);
+  endtask
+
+  // Opened and closed connections with no tag live. Lane 1 opens, its tag is
+  // aborted and the open answered; the connection has nothing to send, so
+  // the block closes it, and connN_closed is held. The first pass measures
+  // the cycles from connN_opened to connN_close, with beats on the answer
+  // and the cycle after, a packet of several writes while the close waits
+  // and beats on connN_closed, the cycle after and the first accepted
+  // cycle. The second pass places beats on the close and the cycle after.
+  task automatic run_map_close();
+    sdp_packet opened_beat[2];
+    sdp_packet closed_beat[3];
+    sdp_packet close_beat[2];
+    sdp_packet mixed;
+    int drops;
+    int at;
+    int close_after;
+    int close_at;
+    int start;
+    test_down[0] = 1;
+    set_ack(20, 60);
+    bm_queue.push_back(address_config());
+    drops = int'(crd_drops);
+
+    // connN_opened, then the close, held
+    open_then_abort(1, 1, 1);
+    hold_closes = 1;
+    at = cycle + 6;
+    answer_at(1, at, 0);
+    opened_beat[0] = map_beat_at(1, at);
+    opened_beat[1] = map_beat_at(3, at + 1);
+    start = cycle;
+    while (conn_state[1] != C_CLOSING && cycle - start < 2000)
+      @(negedge clk);
+    if (conn_state[1] != C_CLOSING) begin
+      model.fail("case not reached: lane 1 did not close its empty connection");
+      show_state();
+      finish_run();
+    end
+    close_at = close_seen[1];
+    close_after = close_at - at;
+    check_pin_at(opened_pin[1], at, "conn1_opened");
+    check_beat_at(opened_beat[0], at, "on conn1_opened");
+    check_beat_at(opened_beat[1], at + 1, "of value 3 after conn1_opened");
+
+    // several writes while the close waits
+    mixed = make_config(REG_PORT0_ADDR, 32'h00C4_D5E6);
+    add_config_beat(mixed, REG_LANE_MAP, 2);
+    add_config_beat(mixed, REG_INIT_ADDR, 32'h0017_2839);
+    add_config_beat(mixed, REG_QUANTUM, 2048);
+    mixed.start_at = close_at + 2;
+    bm_queue.push_back(mixed);
+    at = close_at + 12;
+    answer_at(1, at, 0);
+    closed_beat[0] = map_beat_at(1, at);
+    closed_beat[1] = map_beat_at(2, at + 1);
+    closed_beat[2] = map_beat_at(1, at + 2);
+    wait_until(at + 4);
+    hold_closes = 0;
+    check_beat_at(mixed, close_at + 3, "in a packet of four writes while conn1_closed waits");
+    check_pin_at(closed_pin[1], at, "conn1_closed");
+    check_beat_at(closed_beat[0], at, "on conn1_closed");
+    check_beat_at(closed_beat[1], at + 1, "after conn1_closed");
+    check_beat_at(closed_beat[2], at + 2, "two cycles after conn1_closed");
+    expect_writes(drops, 5, 1, "opened and closed");
+    if (model.port_addr[0] != 24'hC4_D5E6 || model.init_addr[0] != 24'h17_2839 || model.quantum != 2048)
+      model.fail("bench: the model did not take the other writes of the packet");
+    $display("lane 1: conn1_close %0d cycles after conn1_opened", close_after);
+    small_probe(2, 1);
+    map_write_done(map_beat_at(0, cycle + 4), int'(crd_drops), 0, 0);
+
+    // the close and the cycle after
+    drops = int'(crd_drops);
+    open_then_abort(1, 3, 1);
+    hold_closes = 1;
+    at = cycle + 6;
+    answer_at(1, at, 0);
+    close_beat[0] = map_beat_at(1, at + close_after);
+    close_beat[1] = map_beat_at(2, at + close_after + 1);
+    wait_until(at + close_after + 4);
+    check_pin_at(close_seen[1], at + close_after, "conn1_close");
+    check_beat_at(close_beat[0], at + close_after, "on conn1_close");
+    check_beat_at(close_beat[1], at + close_after + 1, "after conn1_close");
+    answer_at(1, cycle + 8, 0);
+    hold_closes = 0;
+    expect_writes(drops, 2, 0, "the close");
+    small_probe(4, 0);
+  endtask
+
+  // A reset right after a LANE_MAP beat. Lane 0 waits for conn0_closed, so
+  // two beats are refused, and the reset comes right after the second with
+  // the close still waiting. The block then takes a write in the first cycle
+  // of s_axis_tready. Last, a beat is accepted and the reset clears it.
+  task automatic run_map_reset();
+    sdp_packet write;
+    int start;
+    test_down[1] = 1;
+    set_ack(20, 60);
+    bm_queue.push_back(address_config());
+
+    // refused, then reset
+    hold_closes = 1;
+    tag_done_at[1] = -1;
+    bm_queue.push_back(open_stream(1, 1, 64));
+    bm_queue.push_back(next_data(1));
+    start = cycle;
+    while (!(tag_done_at[1] >= 0 && conn_state[0] == C_CLOSING) && cycle - start < 3000)
+      @(negedge clk);
+    if (tag_done_at[1] < 0 || conn_state[0] != C_CLOSING) begin
+      model.fail("case not reached: tag 1 not ended while lane 0 waits for conn0_closed");
+      show_state();
+      finish_run();
+    end
+    write = map_beat_at(1, cycle + 3);
+    expect_writes(0, 1, 0, "a write while conn0_closed waits");
+    check_beat_at(write, write.start_at + 1, "while conn0_closed waits");
+    write = map_beat_at(2, cycle + 3);
+    reset_at = cycle + 3;
+    while (!reset_taken && cycle - start < 5000)
+      @(negedge clk);
+    check_beat_at(write, reset_at, "refused just before the reset");
+    if (closed_pin[0] >= 0)
+      model.fail("case not reached: conn0_closed answered before the reset");
+
+    // taken in the first cycle after the reset, then a probe with lane 0 down
+    test_down[0] = 1;
+    test_down[1] = 0;
+    write = make_config(REG_LANE_MAP, 2);
+    bm_queue.push_back(write);
+    while (rst_n == 1'b0 || !bm_started)
+      @(negedge clk);
+    hold_closes = 0;
+    if (crd_drops != 8'd0)
+      model.fail($sformatf("crd_drops %0d after the reset", crd_drops));
+    map_write_done(write, 0, 0, 2);
+    if (write.beat_cycles[0] != crd_init_cycle + 1)
+      model.fail("case not reached: LANE_MAP not taken in the first cycle of s_axis_tready");
+    small_probe(2, 2);
+
+    // accepted, then reset
+    write = map_beat_at(1, cycle + 4);
+    reset_taken = 0;
+    reset_at = cycle + 4;
+    start = cycle;
+    while (!reset_taken && cycle - start < 100)
+      @(negedge clk);
+    check_beat_at(write, reset_at, "accepted just before the reset");
+    while (rst_n == 1'b0 || !bm_started)
+      @(negedge clk);
+    if (model.lane_map != 0)
+      model.fail("bench: the model keeps LANE_MAP through the reset");
+    small_probe(3, 0);
+  endtask
+
+  // A connection left in place after the last tag's pulse. Initiator 5 is
+  // reached through both ports, and lanes 0 and 3 are down, so port 1's tag
+  // leaves on lane 2 and port 0's on lane 1. The port layer holds lane 2's
+  // conn2_closed while a LANE_MAP write comes after the tag's pulse, and a
+  // tag of port 0 for initiator 5 follows. Re-paired, lane 2 would belong to
+  // port 0 under a connection opened for port 1.
+  task automatic run_map_gap();
+    sdp_packet write;
+    int drops;
+    int start;
+    int held_from;
+    model.port_rule = 1;
+    reach[5] = 2'b11;
+    test_down[0] = 1;
+    test_down[3] = 1;
+    set_ack(20, 60);
+    bm_queue.push_back(address_config());
+
+    hold_closes = 1;
+    tag_done_at[20] = -1;
+    bm_queue.push_back(open_stream(20, 5, 64, 1));
+    bm_queue.push_back(next_data(20));
+    start = cycle;
+    while (!(tag_done_at[20] >= 0 && conn_state[2] == C_CLOSING) && cycle - start < 3000)
+      @(negedge clk);
+    if (tag_done_at[20] < 0 || conn_state[2] != C_CLOSING || model.live_count() != 0) begin
+      model.fail("case not reached: tag 20 not ended while lane 2 waits for conn2_closed");
+      show_state();
+      finish_run();
+    end
+    held_from = conn_opened_cycle[2];
+    drops = int'(crd_drops);
+    write = map_beat_at(1, cycle + 2);
+    bm_queue.push_back(open_stream(21, 5, 64, 0));
+    bm_queue.push_back(next_data(21));
+    wait_staged();
+    check_beat_at(write, write.start_at + 1, "after the last pulse with conn2_closed held");
+    $display("tag 20: crd_tag_done at %0d, conn2_close at %0d, LANE_MAP at %0d", tag_done_at[20], close_seen[2],
+             write.beat_cycles[0]);
+
+    // conn2_closed comes once the tag of port 0 has had time to leave
+    if (!model.by_ssp.exists(int'(streams[21].ssp_tag))) begin
+      model.fail("tag 21: TAG_OPEN not taken");
+      finish_run();
+    end
+    start = cycle;
+    while (model.by_ssp[int'(streams[21].ssp_tag)].frames_sent == 0 && cycle - start < 1000)
+      @(negedge clk);
+    if (conn_state[2] != C_CLOSING || conn_opened_cycle[2] != held_from)
+      model.fail("case not reached: lane 2's connection did not stay in place");
+    answer_at(2, cycle + 2, 0);
+    hold_closes = 0;
+    expect_writes(drops, 1, 0, "the write behind the last pulse");
+    drain(5000);
+    check_lane(21, 0);
+  endtask
+
   // CASES
   // Each case has its own process, which runs it when MAIN names it in
   // case_now. A single process calling every case compiled to one C++
@@ -3217,6 +3647,10 @@ module sdp_tb;
   `BENCH_CASE(queue_fill, run_queue_fill())
   `BENCH_CASE(map_live, run_map_live())
   `BENCH_CASE(map_edge, run_map_edge())
+  `BENCH_CASE(map_open, run_map_open())
+  `BENCH_CASE(map_close, run_map_close())
+  `BENCH_CASE(map_reset, run_map_reset())
+  `BENCH_CASE(map_gap, run_map_gap())
   `undef BENCH_CASE
 
   // WATCHDOG
@@ -3279,6 +3713,7 @@ module sdp_tb;
     glue_misses = 0;
     reopen_hits = 0;
     reopen_misses = 0;
+    config_taken = 0;
     ingress_stalls = 0;
     crd_init_cycle = -1;
     first_beat_cycle = -1;
@@ -3293,6 +3728,7 @@ module sdp_tb;
     tready_due = 0;
     reset_armed = 0;
     reset_hold = 0;
+    reset_at = -1;
     reset_taken = 0;
     resets = 0;
     reset_hit_partial_frame = 0;
@@ -3310,6 +3746,7 @@ module sdp_tb;
     follow_reset = '{default: 1};
     retrain = '{24, 32, 40, 48};
     retrain_left = '{default: 0};
+    up_seen = '0;
     down_cycle = '{default: 0};
     seen_low = '{default: 0};
     usable = '{default: 0};
@@ -3353,6 +3790,12 @@ module sdp_tb;
     remote_cut = '{default: 0};
     answer_delay_max = 0;
     hold_answers = 0;
+    hold_closes = 0;
+    open_seen = '{default: -1};
+    close_seen = '{default: -1};
+    opened_pin = '{default: -1};
+    rejected_pin = '{default: -1};
+    closed_pin = '{default: -1};
     reject_left = '{default: 0};
     opens = 0;
     rejects = 0;
