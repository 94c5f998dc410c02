diff --git a/design.json b/design.json
index d785ba5..9eb048f 100644
--- a/design.json
+++ b/design.json
@@ -58,8 +58,8 @@
       "+test=backpressure,port_abort",
       "+test=rebind,nak",
       "+test=port_down,pair_cap",
-      "+test=reuse,abort_empty",
-      "+test=config,failover"
+      "+test=reuse,abort_empty,map_edge",
+      "+test=config,failover,map_live"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/sdp_ref_pkg.sv b/tb/sdp_ref_pkg.sv
index 0b883fb..c6a52ee 100644
--- a/tb/sdp_ref_pkg.sv
+++ b/tb/sdp_ref_pkg.sv
@@ -77,6 +77,7 @@ package sdp_ref_pkg;
     int         start_at = -1;  // earliest cycle of its first beat
     int         sent_cycle = -1;
     int         end_cycle = -1;
+    int         beat_cycles[$];   // cycle each beat was taken at the pins
     string      note;
 
     function int payload_bytes();
@@ -245,6 +246,7 @@ package sdp_ref_pkg;
     ref_transfer by_ssp[int];
     ref_transfer transfers[$];
     int          drops = 0;
+    int          map_refused = 0;     // LANE_MAP writes refused while a tag was live
     int          data_packets = 0;
     int          frames_checked = 0;
     int          tag_done_pulses = 0;
@@ -302,14 +304,23 @@ package sdp_ref_pkg;
     endfunction
 
     // INGRESS
-    // Called when the first beat of a packet is taken. The bench builds every
-    // beat beforehand, so the whole packet is judged here in stream order.
+    // Called for every beat taken at the pins. The bench builds every beat
+    // beforehand, so a packet is judged whole at its first beat, in stream
+    // order. A CONFIG packet is judged beat by beat instead, because the
+    // LANE_MAP guard looks at the tags live in the cycle of each beat.
+    function void beat_taken(sdp_packet p, int beat);
+      p.beat_cycles.push_back(cycle);
+      if (p.kind == TYPE_CONFIG)
+        config_write(p.beats[beat]);
+      else if (beat == 0)
+        packet_taken(p);
+    endfunction
+
     function void packet_taken(sdp_packet p);
       case (p.kind)
-        TYPE_DATA:   data_taken(p);
-        TYPE_OPEN:   open_taken(p);
-        TYPE_CONFIG: config_taken(p);
-        default:     abort_taken(p);
+        TYPE_DATA: data_taken(p);
+        TYPE_OPEN: open_taken(p);
+        default:   abort_taken(p);
       endcase
     endfunction
 
@@ -401,29 +412,39 @@ package sdp_ref_pkg;
         t.no_more_frames = 1;
     endfunction
 
-    function void config_taken(sdp_packet p);
-      foreach (p.beats[b]) begin
-        int address = int'(p.beats[b][7:0]);
-        bit [31:0] value = p.beats[b][63:32];
-        if (address == REG_QUANTUM)
-          quantum = int'(value[16:0]);
-        else if (address == REG_MAX_BURST)
-          max_burst = int'(value[23:0]);
-        else if (address == REG_CONNECT_LIMIT)
-          connect_limit = int'(value[23:0]);
-        else if (address == REG_LANE_MAP && value[1:0] != 2'd3)
-          lane_map = int'(value[1:0]);
-        else if (address == REG_LANE_MAP)
-          drops++;
-        else if (address == REG_PORT0_ADDR)
-          port_addr[0] = value[23:0];
-        else if (address == REG_PORT1_ADDR)
-          port_addr[1] = value[23:0];
-        else if (address >= REG_INIT_ADDR && address < REG_INIT_ADDR + 8)
-          init_addr[address - REG_INIT_ADDR] = value[23:0];
-        else
-          drops++;
-      end
+    // A tag is live up to and including the cycle of its crd_tag_done, and
+    // credit() has already seen this cycle's pulse when a beat is judged.
+    function bit any_tag_live();
+      foreach (live[t])
+        if (live[t] != null || done_cycle[t] == cycle)
+          return 1;
+      return 0;
+    endfunction
+
+    function void config_write(bit [127:0] beat);
+      int address = int'(beat[7:0]);
+      bit [31:0] value = beat[63:32];
+      if (address == REG_QUANTUM)
+        quantum = int'(value[16:0]);
+      else if (address == REG_MAX_BURST)
+        max_burst = int'(value[23:0]);
+      else if (address == REG_CONNECT_LIMIT)
+        connect_limit = int'(value[23:0]);
+      else if (address == REG_LANE_MAP && any_tag_live()) begin
+        map_refused++;
+        drops++;
+      end else if (address == REG_LANE_MAP && value[1:0] != 2'd3)
+        lane_map = int'(value[1:0]);
+      else if (address == REG_LANE_MAP)
+        drops++;
+      else if (address == REG_PORT0_ADDR)
+        port_addr[0] = value[23:0];
+      else if (address == REG_PORT1_ADDR)
+        port_addr[1] = value[23:0];
+      else if (address >= REG_INIT_ADDR && address < REG_INIT_ADDR + 8)
+        init_addr[address - REG_INIT_ADDR] = value[23:0];
+      else
+        drops++;
     endfunction
 
     // CREDIT RETURN
diff --git a/tb/sdp_tb.sv b/tb/sdp_tb.sv
index d7d78b7..1458179 100644
--- a/tb/sdp_tb.sv
+++ b/tb/sdp_tb.sv
@@ -384,9 +384,9 @@ module sdp_tb;
     if (s_tvalid && s_tready) begin
       if (first_beat_cycle < 0)
         first_beat_cycle = cycle;
+      model.beat_taken(bm_packet, bm_beat);
       if (bm_beat == 0) begin
         bm_packet.sent_cycle = cycle;
-        model.packet_taken(bm_packet);
         if (trace)
           $display("%0d: packet type %0d tag %0d, %0d beats, %0d credits%s", cycle, bm_packet.kind, bm_packet.tag,
                    bm_packet.beats.size(), bm_packet.credits, bm_packet.dropped ? {" dropped: ", bm_packet.note} : "");
@@ -1302,6 +1302,8 @@ module sdp_tb;
       $display("note: %0d connections opened and closed with no frame", empty_connections);
     if (down_opens > 0)
       $display("note: %0d connection requests on a lane that was down", down_opens);
+    if (model.map_refused > 0)
+      $display("note: %0d LANE_MAP writes refused while a tag was live", model.map_refused);
     $display("run %s: %0d idle connections waited for connN_close, longest %0d cycles (limit %0d)", test,
              close_checks, close_wait_max, CLOSE_WAIT);
     if (model.errors == 0) begin
@@ -2947,6 +2949,228 @@ module sdp_tb;
     blip_moved_binding();
   endtask
 
+  // LANE_MAP GUARD
+  // Lane 0 stays down in these runs, so a tag of port 0 leaves on the lane
+  // that the map in force pairs with lane 0: lane 1, 2 or 3 under maps 0, 1
+  // and 2. Initiators 0 to 3 are reached through port 0 only and 4 to 7
+  // through port 1 only.
+  function automatic void check_lane(int tag, int lane_map);
+    int ssp_tag = int'(streams[tag].ssp_tag);
+    int port = streams[tag].port;
+    int lane;
+    if (!model.by_ssp.exists(ssp_tag)) begin
+      model.fail($sformatf("tag %0d: TAG_OPEN not taken", tag));
+      return;
+    end
+    lane = model.by_ssp[ssp_tag].last_lane;
+    $display("tag %0d of port %0d left on lane %0d under LANE_MAP %0d", tag, port, lane, lane_map);
+    if (lane < 0)
+      model.fail($sformatf("tag %0d of port %0d sent no frame", tag, port));
+    else if (port_of_lane(lane, lane_map) != port || (port == 0 && lane != partner_lane(0, lane_map)))
+      model.fail($sformatf("tag %0d of port %0d left on lane %0d, not on a lane of its port under LANE_MAP %0d",
+                           tag, port, lane, lane_map));
+  endfunction
+
+  // a one-frame tag of each port after the write
+  task automatic map_probe(int first_tag, int lane_map);
+    bm_queue.push_back(open_stream(first_tag, 0, FRAME_BYTES));
+    bm_queue.push_back(next_data(first_tag));
+    bm_queue.push_back(open_stream(first_tag + 1, 4, FRAME_BYTES));
+    bm_queue.push_back(next_data(first_tag + 1));
+    drain(20000);
+    check_lane(first_tag, lane_map);
+    check_lane(first_tag + 1, lane_map);
+  endtask
+
+  // Waits for the CONFIG packet to be taken, then checks crd_drops at the
+  // pins and the map that the model holds. With in_traffic set, a lane must
+  // have had a frame in flight in the cycle of its last beat.
+  task automatic map_write_done(sdp_packet write, int drops_before, int refused, int lane_map, bit in_traffic = 0);
+    int start = cycle;
+    int model_drops = model.drops;
+    bit quiet = 1;
+    while (write.end_cycle < 0 && cycle - start < 5000) begin
+      @(negedge clk);
+      quiet = lanes_quiet();
+    end
+    if (write.end_cycle < 0) begin
+      model.fail("case not reached: CONFIG packet not taken within 5000 cycles");
+      show_state();
+      finish_run();
+    end
+    if (in_traffic && quiet)
+      model.fail("case not reached: no frame in flight when the CONFIG packet was taken");
+    wait_cycles(8);
+    $display("CONFIG of %0d beats taken at cycles %0d to %0d: crd_drops %0d to %0d, LANE_MAP %0d in the model",
+             write.beats.size(), write.beat_cycles[0], write.end_cycle, drops_before, crd_drops, model.lane_map);
+    if (8'(crd_drops - 8'(drops_before)) != 8'(refused))
+      model.fail($sformatf("crd_drops moved by %0d for a CONFIG packet with %0d refused writes",
+                           8'(crd_drops - 8'(drops_before)), refused));
+    if (model.lane_map != lane_map)
+      model.fail($sformatf("bench: the model holds LANE_MAP %0d, the case expects %0d", model.lane_map, lane_map));
+  endtask
+
+  // Refused while a tag is live: in the cycle after its TAG_OPEN, in a
+  // packet of several writes while frames are on the lanes, and after the
+  // TAG_ABORT of the only live tag.
+  task automatic run_map_live();
+    sdp_packet open;
+    sdp_packet abort;
+    sdp_packet write;
+    int drops;
+    int start;
+    test_down[0] = 1;
+    set_ack(20, 60);
+    bm_queue.push_back(address_config());
+
+    // the cycle after a TAG_OPEN
+    open = open_stream(1, 0, FRAME_BYTES);
+    write = make_config(REG_LANE_MAP, 1);
+    drops = int'(crd_drops);
+    bm_queue.push_back(open);
+    bm_queue.push_back(write);
+    bm_queue.push_back(next_data(1));
+    map_write_done(write, drops, 1, 0);
+    if (write.beat_cycles[0] != open.sent_cycle + 1)
+      model.fail($sformatf("case not reached: TAG_OPEN taken at %0d, LANE_MAP at %0d", open.sent_cycle,
+                           write.beat_cycles[0]));
+    drain(20000);
+    check_lane(1, 0);
+
+    // during traffic of port 1, with writes that take effect around it
+    bm_queue.push_back(open_stream(2, 5, 4 * FRAME_BYTES));
+    repeat (2)
+      bm_queue.push_back(next_data(2));
+    start = cycle;
+    while (!(rx_count[2] > 20 || rx_count[3] > 20) && cycle - start < 5000)
+      @(negedge clk);
+    write = make_config(REG_PORT0_ADDR, 32'h0097_8675);
+    add_config_beat(write, REG_LANE_MAP, 2);
+    add_config_beat(write, REG_MAX_BURST, FRAME_BYTES);
+    add_config_beat(write, REG_LANE_MAP, 3);
+    add_config_beat(write, REG_QUANTUM, 2048);
+    drops = int'(crd_drops);
+    bm_queue.push_front(write);
+    repeat (2)
+      bm_queue.push_back(next_data(2));
+    map_write_done(write, drops, 2, 0, 1);
+    if (model.port_addr[0] != 24'h97_8675 || model.max_burst != FRAME_BYTES || model.quantum != 2048)
+      model.fail("bench: the model did not take the other writes of the packet");
+    burst_from = write.end_cycle + 20;
+    drain(20000);
+    check_lane(2, 0);
+    map_probe(10, 0);
+    $display("connections opened under MAX_BURST %0d after the packet: %0d", FRAME_BYTES, burst_connections);
+    if (burst_connections < 3)
+      model.fail("case not reached: fewer than three connections opened under the MAX_BURST of the packet");
+
+    // after the TAG_ABORT of the only live tag, before its crd_tag_done
+    ack_min[1] = 300;
+    ack_max[1] = 300;
+    bm_queue.push_back(open_stream(3, 2, 2 * FRAME_BYTES));
+    repeat (2)
+      bm_queue.push_back(next_data(3));
+    start = cycle;
+    while (model.unanswered_of(1) == 0 && cycle - start < 5000)
+      @(negedge clk);
+    if (model.unanswered_of(1) == 0 || model.live_count() != 1) begin
+      model.fail("case not reached: tag 3 not alone with a frame unanswered on lane 1");
+      show_state();
+      finish_run();
+    end
+    abort = make_abort(3);
+    write = make_config(REG_LANE_MAP, 1);
+    tag_done_at[3] = -1;
+    drops = int'(crd_drops);
+    bm_queue.push_back(abort);
+    bm_queue.push_back(write);
+    map_write_done(write, drops, 1, 0);
+    ack_min[1] = 20;
+    ack_max[1] = 60;
+    drain(20000);
+    $display("tag 3: TAG_ABORT taken at %0d, LANE_MAP at %0d, crd_tag_done at %0d", abort.sent_cycle,
+             write.beat_cycles[0], tag_done_at[3]);
+    if (abort.dropped || write.beat_cycles[0] != abort.sent_cycle + 1 || tag_done_at[3] <= write.beat_cycles[0])
+      model.fail("case not reached: LANE_MAP not taken between the TAG_ABORT and the crd_tag_done of tag 3");
+    map_probe(12, 0);
+  endtask
+
+  // Returns the pulse's cycle less the cycle of the TAG_ABORT taken right
+  // after the tag's TAG_OPEN, with no other traffic.
+  task automatic abort_latency(int tag, output int latency);
+    sdp_packet abort = make_abort(tag);
+    int start = cycle;
+    tag_done_at[tag] = -1;
+    bm_queue.push_back(open_stream(tag, 0, FRAME_BYTES));
+    bm_queue.push_back(abort);
+    while (tag_done_at[tag] < 0 && cycle - start < 2000)
+      @(negedge clk);
+    latency = tag_done_at[tag] - abort.sent_cycle;
+    if (tag_done_at[tag] < 0 || latency < 1) begin
+      model.fail($sformatf("tag %0d: no crd_tag_done after its TAG_ABORT, or in the same cycle", tag));
+      finish_run();
+    end
+    wait_cycles(20);
+  endtask
+
+  // A LANE_MAP write behind the TAG_ABORT of the only live tag, `offset`
+  // cycles after that tag's crd_tag_done (0 is the pulse's own cycle).
+  task automatic map_at_pulse(int tag, int latency, int offset, int value, int refused, int lane_map);
+    sdp_packet abort = make_abort(tag);
+    sdp_packet write = make_config(REG_LANE_MAP, value);
+    int drops = int'(crd_drops);
+    tag_done_at[tag] = -1;
+    write.gap = latency - 1 + offset;
+    write.glued = write.gap == 0;
+    bm_queue.push_back(open_stream(tag, 0, FRAME_BYTES));
+    bm_queue.push_back(abort);
+    bm_queue.push_back(write);
+    map_write_done(write, drops, refused, lane_map);
+    $display("tag %0d: TAG_ABORT taken at %0d, crd_tag_done at %0d, LANE_MAP %0d at %0d", tag, abort.sent_cycle,
+             tag_done_at[tag], value, write.beat_cycles[0]);
+    if (write.beat_cycles[0] != tag_done_at[tag] + offset)
+      model.fail($sformatf("case not reached: LANE_MAP taken %0d cycles after the crd_tag_done, not %0d",
+                           write.beat_cycles[0] - tag_done_at[tag], offset));
+    if (model.live_count() != 0)
+      model.fail("case not reached: another tag live beside the aborted one");
+  endtask
+
+  // The cycle of the last live tag's crd_tag_done and the cycle after it.
+  task automatic run_map_edge();
+    int latency;
+    sdp_packet write;
+    int drops;
+    int start;
+    test_down[0] = 1;
+    set_ack(20, 60);
+    bm_queue.push_back(address_config());
+    wait_staged();
+    wait_cycles(20);
+    abort_latency(5, latency);
+    $display("crd_tag_done %0d cycles after a TAG_ABORT that follows its TAG_OPEN", latency);
+
+    // refused in the pulse's cycle, taken in the next
+    map_at_pulse(5, latency, 0, 1, 1, 0);
+    map_probe(20, 0);
+    map_at_pulse(5, latency, 1, 2, 0, 2);
+    map_probe(22, 2);
+
+    // the cycle after the pulse that an ACK gives
+    write = make_config(REG_LANE_MAP, 1);
+    drops = int'(crd_drops);
+    tag_done_at[6] = -1;
+    bm_queue.push_back(open_stream(6, 1, FRAME_BYTES));
+    bm_queue.push_back(next_data(6));
+    reopen[6] = write;
+    map_write_done(write, drops, 0, 1);
+    reopen_done_cycle[6] = -1;
+    $display("tag 6: crd_tag_done at %0d, LANE_MAP at %0d", tag_done_at[6], write.beat_cycles[0]);
+    if (model.by_ssp[int'(streams[6].ssp_tag)].delivered != 1 || write.beat_cycles[0] != tag_done_at[6] + 1)
+      model.fail("case not reached: LANE_MAP not taken in the cycle after the crd_tag_done of tag 6's ACK");
+    check_lane(6, 2);
+    map_probe(24, 1);
+  endtask
+
   // CASES
   // Each case has its own process, which runs it when MAIN names it in
   // case_now. A single process calling every case compiled to one C++
@@ -2991,6 +3215,8 @@ module sdp_tb;
   `BENCH_CASE(abort_empty, run_abort_empty())
   `BENCH_CASE(lane_blip, run_lane_blip())
   `BENCH_CASE(queue_fill, run_queue_fill())
+  `BENCH_CASE(map_live, run_map_live())
+  `BENCH_CASE(map_edge, run_map_edge())
   `undef BENCH_CASE
 
   // WATCHDOG
