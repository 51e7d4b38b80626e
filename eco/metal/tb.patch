# ==============================================================================
# tb.patch: UNMATCHED_PASS checks in the config run
# ==============================================================================

diff -ruN a/tb/alioth_anc_tests.svh b/tb/alioth_anc_tests.svh
--- a/tb/alioth_anc_tests.svh
+++ b/tb/alioth_anc_tests.svh
@@ -522,10 +522,171 @@
     host_write(8'h02, 32'h0000_0003);
     check_read(8'h02, 1);
     check_counters(1);
+    check_unmatched_pass();
     finish_test();
   endtask
 
   // --------------------------------------------------------------------------
+  // config, metal revision: CTRL.UNMATCHED_PASS
+  // --------------------------------------------------------------------------
+  task automatic settle_receive();
+    quiet_receive();
+    wait_lines(5);
+  endtask
+
+  task automatic wait_received(input anc_packet packet);
+    while (packet.fate == FATE_NONE)
+      @(posedge clk_core);
+  endtask
+
+  // the model's plan of a line, read before the plan is retired
+  function automatic bit planned_on(anc_packet packet, int seq);
+    cand_list planned;
+    if (!model.plans.exists(seq))
+      return 0;
+    planned = model.plans[seq].list(packet.stream, packet.space);
+    foreach (planned.items[i])
+      if (planned.items[i].pkt == packet)
+        return 1;
+    return 0;
+  endfunction
+
+  // Two stores fill line target to 334 of its 348 HANC words on each stream.
+  // An unmatched packet of 17 words then finds that line open and full. It
+  // is queued behind the stores with its header due after the fourth line
+  // event from now, when target is the first open line.
+  task automatic unmatched_on_full_line(input logic [3:0] carry);
+    anc_packet fill[$];
+    anc_packet late[2];
+    anc_packet packet;
+    int        target;
+    real       open_time;
+    host_write(8'h02, {28'd0, carry});
+    @(pgm_eav);
+    target    = model.open_line() + 4;
+    open_time = $realtime + 4 * sched_total * VIDEO_PERIOD_NS;
+    for (int s = 0; s < 2; s++) begin
+      repeat (2) begin
+        send_for_line(s, target, 55, packet);
+        fill.push_back(packet);
+      end
+      late[s] = make_packet(s, SPACE_HANC, 8'h7d, 8'h00, 10);
+      void'(send(late[s], open_time + GUARD_AFTER_NS));
+    end
+
+    // the case is reached when the stores are placed on line target and the
+    // unmatched packets miss it
+    for (int s = 0; s < 2; s++)
+      wait_received(late[s]);
+    while (model.seq < target)
+      @(pgm_eav);
+    foreach (fill[i])
+      if (!planned_on(fill[i], target))
+        bench_error($sformatf("full line: %s not placed on line %0d", fill[i].describe(), target));
+    for (int s = 0; s < 2; s++) begin
+      if (late[s].line != target || late[s].pclass != 3)
+        bench_error($sformatf("full line: %s not queued in class 3 for line %0d", late[s].describe(), target));
+      if (planned_on(late[s], target) || planned_on(late[s], target + 1) != carry[3])
+        bench_error($sformatf("full line: %s placed against CARRY %h", late[s].describe(), carry));
+    end
+    settle_receive();
+    check_counters(1);
+  endtask
+
+  task automatic check_unmatched_pass();
+    anc_packet first[2];
+    anc_packet second[2];
+
+    // Read back. A write elsewhere leaves the bit alone, and two reads
+    // follow it, since a load on the read's own address shows only in the
+    // second.
+    host_write(8'h01, 32'h0000_0003);
+    check_read(8'h01, 1);
+    host_write(8'h02, 32'h0000_0001);
+    check_read(8'h01, 1);
+    check_read(8'h01, 1);
+    host_write(8'h01, 32'h0000_0001);
+    check_read(8'h01, 1);
+    host_write(8'h02, 32'h0000_00f2);
+    check_read(8'h01, 1);
+    check_read(8'h01, 1);
+    host_write(8'h01, 32'h0000_0002);
+    check_read(8'h01, 1);
+    host_write(8'h01, 32'hffff_fffd);
+    check_read(8'h01, 1);
+    host_write(8'h02, 32'h0000_0003);
+    check_read(8'h02, 1);
+
+    // bit clear: unmatched packets are deleted
+    clear_counters();
+    traffic = TRAFFIC_UNMATCHED;
+    wait_lines(6);
+    settle_receive();
+    check_counters(1);
+
+    // bit set: unmatched packets pass in class 3 on both streams, beside
+    // matched traffic
+    host_write(8'h01, 32'h0000_0003);
+    traffic = TRAFFIC_UNMATCHED;
+    wait_lines(6);
+    traffic = TRAFFIC_MIX;
+    wait_lines(8);
+    settle_receive();
+    check_counters(1);
+
+    // an unmatched packet follows a later class-2 packet of its line
+    @(pgm_eav);
+    for (int s = 0; s < 2; s++) begin
+      first[s]  = make_packet(s, SPACE_HANC, 8'h7e, 8'h01, 6);
+      second[s] = make_packet(s, SPACE_HANC, 8'h42, 8'h02, 6);
+      void'(send(first[s], $realtime + GUARD_AFTER_NS));
+      void'(send(second[s]));
+    end
+    for (int s = 0; s < 2; s++) begin
+      wait_received(first[s]);
+      wait_received(second[s]);
+    end
+    while (model.seq < first[0].line - 1 || model.seq < first[1].line - 1)
+      @(pgm_eav);
+    for (int s = 0; s < 2; s++)
+      if (!planned_on(first[s], first[s].line) || !planned_on(second[s], first[s].line))
+        bench_error($sformatf("class order: %s and %s not placed on one line", first[s].describe(), second[s].describe()));
+    wait_lines(4);
+
+    // the first open line full, class 3 without and with CARRY
+    unmatched_on_full_line(4'b0111);
+    unmatched_on_full_line(4'b1000);
+
+    // bit cleared again: release 1.4's behaviour
+    host_write(8'h02, 32'h0000_0003);
+    host_write(8'h01, 32'h0000_0001);
+    check_read(8'h01, 1);
+    traffic = TRAFFIC_UNMATCHED;
+    wait_lines(6);
+    settle_receive();
+    check_counters(1);
+
+    // a core reset clears the bit
+    host_write(8'h01, 32'h0000_0003);
+    check_read(8'h01, 1);
+    loosen_pending();
+    loose = 1;
+    assert_resets(1);
+    #200.0;
+    @(posedge clk_core);
+    #1.0;
+    release_resets(1);
+    wait_lines(2);
+    loose = 0;
+    check_read(8'h01, 1);
+    configure(4'b0011, 4'b0000);
+    traffic = TRAFFIC_UNMATCHED;
+    wait_lines(4);
+    settle_receive();
+    check_counters(1);
+  endtask
+
+  // --------------------------------------------------------------------------
   // errors: parity, checksum, truncation by TRS, packets in picture
   // --------------------------------------------------------------------------
   function automatic anc_packet flip_parity(anc_packet packet, int which);
