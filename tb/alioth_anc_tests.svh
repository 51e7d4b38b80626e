// ============================================================================
// alioth_anc_tests.svh: runs of the Alioth-ANC testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] plan_max;
    real         accept_time;
    rx_request   request;
    int          target;
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    traffic = TRAFFIC_MIX;
    wait_lines(2);
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    for (int i = 0; i < 12; i++) begin
      wait_lines(4);
      check_read(8'(8'h10 + $urandom_range(0, 8)));
    end
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));

    // one full line: 16 class-1 packets, 9 of which carry, are pushed out by
    // 16 class-0 packets on the next line, which are all placed
    traffic = TRAFFIC_OFF;
    quiet_receive();
    wait_lines(4);
    // entries 17 to 31 are borrowed for this line and restored afterwards,
    // so that the test fits the smallest entry count
    for (int k = 1; k <= 8; k++)
      host_write(8'(8'h40 + 16 + k), entry(8'h48, 8'(k), 0, 1, 1, 2, 0, 1, k));
    for (int k = 1; k <= 7; k++)
      host_write(8'(8'h40 + 24 + k), entry(8'h49, 8'(k), 0, 1, 1, 2, 0, 0, k));
    // each stream in turn, as a slot takes 16 descriptors of both; the last
    // nine new ones are 32 words long, so every candidate index is copied
    // with a length above 31
    for (int s = 0; s < 2; s++) begin
      @(pgm_eav);
      target = model.open_line() + 7;
      repeat (16) begin
        request = send(make_packet(s, SPACE_HANC, 8'h48, 8'h01, 40));
        request.target_line = target;
      end
      for (int k = 0; k < 16; k++) begin
        request = send(make_packet(s, SPACE_HANC, 8'h49, 8'h01, k < 7 ? 0 : 25));
        request.target_line = target + 1;
      end
      wait_lines(10);
    end

    // two more full C lines, so that each candidate waits a different number
    // of cycles for the builder before its copy
    repeat (2) begin
      @(pgm_eav);
      target = model.open_line() + 6;
      for (int k = 0; k < 16; k++) begin
        request = send(make_packet(STREAM_C, SPACE_HANC, 8'h49, 8'h01, k < 7 ? 0 : 25));
        request.target_line = target;
      end
      wait_lines(8);
    end
    for (int i = 17; i < 32; i++)
      host_write(8'(8'h40 + i), standard_entry(i));
    traffic = TRAFFIC_MIX;
    wait_lines(12);
    drain(22);
    print_counters();
    host_read(8'h18, plan_max, accept_time);
    $display("FIGURE plan_cycles %0d", plan_max);
    if (plan_max != 16)
      bench_error($sformatf("PLAN_MAX %0d after a full line, expected 16", plan_max));
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // idle: video and unmatched packets only, configuration quiet
  // --------------------------------------------------------------------------
  task automatic test_idle();
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    traffic = TRAFFIC_UNMATCHED;
    wait_lines(3);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    wait_lines(24);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    drain(3);
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // power_full and power_idle: one format's V = 1 and V = 0 lines
  // --------------------------------------------------------------------------
  // Lines 5 and 6 after the frame wrap measure V = 1 lines and lines 101 and
  // 102 V = 0 lines, each window with every stage working on lines of its own
  // kind. The jump from line 8 to 100 keeps the frame length known.
  task automatic test_power(input bit full);
    string       format;
    int          total;
    int          active;
    int          frame;
    int          v_lines;
    logic [31:0] data;
    real         accept_time;
    logic [7:0]  address[6];
    string       names[6];

    if (!$value$plusargs("format=%s", format))
      format = "1080i50";
    case (format)
      "1080i50":    begin total = 2640; active = 1920; frame = 1125; end
      "1080i59.94": begin total = 2200; active = 1920; frame = 1125; end
      "720p50":     begin total = 1980; active = 1280; frame = 750;  end
      "720p59.94":  begin total = 1650; active = 1280; frame = 750;  end
      default: begin
        bench_error($sformatf("unknown format %s", format));
        finish_test();
        return;
      end
    endcase
    v_lines = 0;
    for (int line = 1; line <= frame; line++)
      v_lines += vanc_line(frame, line);
    $display("FIGURE power_format %s", format);
    $display("FIGURE power_v1_share %0.6f", real'(v_lines) / frame);

    // receive lines of the format from the second program line on
    rx_total      = total;
    rx_active     = active;
    rx_align_time = TX_PHASE_NS + VIDEO_PERIOD_NS / 2.0 + (total + 120) * VIDEO_PERIOD_NS;
    bring_up(total, active, frame - 8, frame);
    configure(4'b0011, 4'b0000);
    reschedule();
    if (sched_line < frame - 8)
      bench_error($sformatf("bring-up and configuration ran past the frame wrap, to line %0d", sched_line));
    schedule_lines(sched_line + 1, frame - sched_line, total, active, frame);
    schedule_lines(1, 8, total, active, frame);
    schedule_lines(100, 12, total, active, frame);

    // +no_packets leaves the idle run with video alone, for comparison
    traffic = full ? TRAFFIC_FULL : $test$plusargs("no_packets") ? TRAFFIC_OFF : TRAFFIC_QUIET;

    // VANC from the first line planned with the frame length known
    while (pgm_cur.line != 1)
      @(pgm_eav);
    fill_vanc = 1;
    while (pgm_cur.line != 5)
      @(pgm_eav);
    $display("FIGURE power_v1_start_ns %0d", $rtoi($realtime));
    wait_lines(2);
    $display("FIGURE power_v1_end_ns %0d", $rtoi($realtime));
    while (pgm_cur.line != 101)
      @(pgm_eav);
    $display("FIGURE power_v0_start_ns %0d", $rtoi($realtime));
    wait_lines(2);
    $display("FIGURE power_v0_end_ns %0d", $rtoi($realtime));
    drain(3);
    print_counters();

    // every filled packet sent whole, or at idle none queued or sent
    address = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};
    names   = '{"ERR_Y", "ERR_C", "DROP_QUEUE", "DROP_LATE", "DROP_CAND", "DROP_CUT"};
    for (int i = 0; i < 6; i++) begin
      host_read(address[i], data, accept_time);
      if (data != 0)
        bench_error($sformatf("%s is %0d after the %s run", names[i], data, full ? "full load" : "idle"));
    end
    host_read(8'h17, data, accept_time);
    $display("NOTE: %0d packets received, %0d queued, %0d sent whole", fill_count, data, complete_packets);
    if (data != (full ? fill_count : 0) || complete_packets != (full ? fill_count : 0))
      bench_error($sformatf("%0d packets received, %0d queued and %0d sent, expected %0d", fill_count, data,
                            complete_packets, full ? fill_count : 0));
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic, then a read in the first cycle
  // --------------------------------------------------------------------------
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    real         accept_time;
    int          edges;
    word_q_t     words;
    logic [7:0]  bytes[$];
    @(posedge clk_core);
    #1.0;
    release_resets(1);
    bytes = '{8'h00};
    words = host_packet(8'h02, bytes);
    cfg_put(words[0]);
    edges = core_edges;
    for (int i = 1; i < words.size(); i++)
      cfg_put(words[i]);
    accept_time = last_accept;
    $display("NOTE: first host word after the core reset accepted at edge %0d after release", edges);
    if (edges > 4)
      bench_error($sformatf("first host word after the core reset waited until edge %0d", edges));
    wait_response(8'h00, data);
    judge_read(8'h00, data, accept_time, 1);
  endtask

  task automatic quiet_receive();
    traffic = TRAFFIC_OFF;
    repeat (2) begin
      @(posedge clk_rx);
      while (rx_pos != 1)
        @(posedge clk_rx);
    end
  endtask

  task automatic test_reset_core();
    anc_packet packet;
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    traffic = TRAFFIC_MIX;
    wait_lines(8);
    quiet_receive();
    packet = make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, 200);
    void'(send(packet));
    while (packet.fate == FATE_NONE)
      @(posedge clk_rx);
    repeat (40)
      @(posedge clk_rx);
    loosen_pending();
    loose = 1;
    assert_resets(1);
    #200.0;
    first_access_after_core_reset();
    wait_lines(2);
    loose = 0;
    check_read(8'h01, 1);
    check_read(8'h02, 1);
    check_read(8'h40, 1);
    check_read(8'h52, 1);
    check_counters(1);
    wait_lines(2);
    configure(4'b0011, 4'b0000);
    traffic = TRAFFIC_MIX;
    wait_lines(8);
    drain(22);
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // reset_rx: receive reset alone in the middle of a packet
  // --------------------------------------------------------------------------
  task automatic test_reset_rx();
    anc_packet packet;
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    traffic = TRAFFIC_MIX;
    wait_lines(8);
    quiet_receive();
    packet = make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h01, 220);
    void'(send(packet));
    while (packet.fate == FATE_NONE)
      @(posedge clk_rx);
    repeat (60)
      @(posedge clk_rx);
    assert_resets(2);
    #300.0;

    // the first counted word is the EAV of a new receive line
    @(posedge clk_rx);
    #0.1;
    while (rx_pos != rx_cur.total - 1) begin
      @(posedge clk_rx);
      #0.1;
    end
    #0.9;
    release_resets(2);
    void'(send(make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, 12)));
    void'(send(make_packet(STREAM_C, SPACE_HANC, 8'h42, 8'h02, 30)));
    wait_lines(3);
    traffic = TRAFFIC_MIX;
    wait_lines(6);
    drain(22);
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // reset_tx: transmit reset alone, released so that an EAV is the first word
  // --------------------------------------------------------------------------
  task automatic release_tx_at_eav();
    @(posedge clk_tx);
    #0.1;
    while (pgm_pos != pgm_cur.total - 1) begin
      @(posedge clk_tx);
      #0.1;
    end
    #0.9;
    release_resets(4);
  endtask

  task automatic test_reset_tx();
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    traffic = TRAFFIC_MIX;
    wait_lines(8);
    @(pgm_eav);
    repeat (pgm_cur.first_active() + 40)
      @(posedge clk_tx);
    loosen_pending();
    assert_resets(4);
    #500.0;
    release_tx_at_eav();
    wait_lines(8);
    drain(22);
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // reset_tx_send: transmit reset while a line's packets are being sent
  // --------------------------------------------------------------------------
  // four packets a stream in HANC and four in VANC of the next receive line
  task automatic send_line_packets();
    for (int s = 0; s < 2; s++) begin
      repeat (4)
        void'(send(make_packet(s, SPACE_HANC, 8'h30, 8'h00, $urandom_range(0, 40)), $realtime));
      repeat (4)
        void'(send(make_packet(s, SPACE_VANC, 8'h30, 8'h00, $urandom_range(0, 40)), $realtime));
    end
  endtask

  task automatic traffic_until(input int line);
    while (pgm_cur.line != line) begin
      send_line_packets();
      @(pgm_eav);
    end
    send_line_packets();
  endtask

  // The reset is released in mid-line, so the next line is the first whose
  // output is checked.
  task automatic tx_reset_pulse(input string where);
    $display("NOTE: rst_tx_n low for %0.1f ns at %0.1f ns, program line %0d word %0d (%s)", RESET_MIN_NS, $realtime,
             pgm_cur.line, pgm_pos - 1, where);
    loosen_pending();
    assert_resets(4);
    #(RESET_MIN_NS);
    release_resets(4);
  endtask

  // The merge sends a line event at word 9 of its program line. The core
  // takes it about four core cycles later and loads the next line about six
  // cycles after that. A reset from word 12 reaches the merge just before the
  // core takes the event, and the core's clear ends before the load.
  localparam int EVENT_TAKEN_WORD = 12;

  task automatic test_reset_tx_send();
    int first_checked;
    int first_eavs;
    bring_up(1100, 500, 737, 750);
    host_write(8'h40, entry(8'h30, 8'h00, 0, 1, 1, 0, 0, 0, 0));
    host_write(8'h01, 1);
    rx_active = 500;
    rx_v = 1;

    // line 10's VANC packets wait for its active area, and the plan of line
    // 11 waits for the builder
    traffic_until(10);
    wait_pgm_word(270);
    tx_reset_pulse("plan of the next line waiting");
    first_checked = lines_checked;
    first_eavs    = pgm_eavs;

    // line 15's event is being taken, and line 16 is not yet loaded
    traffic_until(15);
    wait_pgm_word(EVENT_TAKEN_WORD);
    tx_reset_pulse("event being taken, next line not yet loaded");

    // line 21 is being loaded and planned
    traffic_until(20);
    wait_pgm_word(24);
    tx_reset_pulse("next line being planned");

    traffic_until(25);
    quiet_receive();
    drain(6);

    // every output line from line 11 on is checked, except the two with
    // resets and the one now on air
    #(20 * VIDEO_PERIOD_NS);
    if (lines_checked - first_checked != pgm_eavs - first_eavs - 3)
      bench_error($sformatf("%0d lines checked after the first release, expected %0d", lines_checked - first_checked,
                            pgm_eavs - first_eavs - 3));
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // reset_all: minimum-length resets from random states and across crossings
  // --------------------------------------------------------------------------
  task automatic recover(input int which);
    quiet_receive();
    wait_lines(5);
    if (which & 1)
      configure(4'b0011, 4'b0000, 20);
    clear_counters();
    model.clear_queue();
    loose = 0;
    wait_lines(2);
    void'(send(make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, $urandom_range(0, 40))));
    void'(send(make_packet(STREAM_C, SPACE_HANC, 8'h42, 8'h01, $urandom_range(0, 40))));
    wait_lines(4);
    check_counters(1);
  endtask

  task automatic disturb(input int which, input real length_ns);
    if ($test$plusargs("model_verbose"))
      $display("NOTE: resets %0d asserted at %0.1f ns for %0.1f ns", which, $realtime, length_ns);
    loosen_pending();
    loose = 1;
    assert_resets(which);
    #(length_ns);
    release_resets(which);
  endtask

  task automatic test_reset_all();
    anc_packet packet;
    int        order[4];
    rx_total = 400;
    bring_up(300, 60);
    configure(4'b0011, 4'b0000, 20);
    wait_lines(2);

    // from random states: all together, then each alone
    order = '{7, 1, 2, 4};
    foreach (order[i]) begin
      traffic = TRAFFIC_PASS;
      wait_lines($urandom_range(2, 4));
      #($urandom_range(0, 4000) * 1.0);
      disturb(order[i], RESET_MIN_NS);
      recover(order[i]);
    end

    // across the line event handshake: each cycle from the EAV's fourth word
    foreach (order[i]) begin
      if (order[i] != 1 && order[i] != 4)
        continue;
      for (int k = 0; k < 12; k++) begin
        @(pgm_eav);
        #((4 + k) * VIDEO_PERIOD_NS + 0.3);
        disturb(order[i], RESET_MIN_NS);
        recover(order[i]);
      end
    end

    // across the rx FIFO transfer of a packet's first words
    foreach (order[i]) begin
      if (order[i] != 2 && order[i] != 1)
        continue;
      for (int k = 0; k < 8; k++) begin
        quiet_receive();
        packet = make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, 30);
        void'(send(packet));
        while (packet.fate == FATE_NONE && !(rx_open[0] == packet))
          @(posedge clk_rx);
        #(k * rx_period_ns + 0.2);
        disturb(order[i], RESET_MIN_NS);
        recover(order[i]);
      end
    end
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // config: registers, ordering, back-pressure, malformed packets, wake-up
  // --------------------------------------------------------------------------
  int pending_reads;

  task automatic fire_read(input logic [7:0] address, output real accept_time);
    host_read_request(address, accept_time);
    pending_reads--;
  endtask

  task automatic malformed(input word_q_t words, input string what);
    cfg_send(words);
    model.count(CNT_HOST_ERR, last_accept);
    check_read(8'h16);
    check_read(8'h01);
  endtask

  // Away from line events and with no traffic the gate has closed, so the
  // first word of a packet sees cfg_in_ready low for exactly one cycle.
  task automatic check_wake();
    word_q_t    words;
    logic [7:0] bytes[$];
    real        accept_time;
    logic [31:0] data;
    bytes = '{8'h02};
    words = host_packet(8'h02, bytes);
    @(pgm_eav);
    #3000.0;
    @(negedge clk_core);
    cfg_in_data  = words[0];
    cfg_in_valid = 1;
    #0.5;
    if (cfg_in_ready !== 1'b0)
      bench_error("cfg_in_ready high at the first word after a quiet period");
    @(negedge clk_core);
    #0.5;
    if (cfg_in_ready !== 1'b1)
      bench_error("cfg_in_ready still low a cycle after the first word of a quiet period");
    foreach (words[i])
      cfg_put(words[i]);
    accept_time = last_accept;
    wait_response(8'h02, data);
    judge_read(8'h02, data, accept_time, 1);
  endtask

  task automatic test_config();
    logic [7:0]  addresses[$];
    logic [7:0]  bytes[$];
    logic [31:0] data;
    real         times[4];
    logic [7:0]  fired[4];
    word_q_t     words;
    bit          saw_block;
    bring_up(480, 120);

    // reset values and unlisted addresses
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h0f, 8'h19, 8'h1f, 8'h20, 8'h3f, 8'h70, 8'h7f, 8'h80, 8'hff};
    foreach (addresses[i])
      check_read(addresses[i], 1);
    check_counters(1);
    for (int i = 0; i < 48; i++)
      check_read(8'(8'h40 + i), 1);

    // writable fields, reserved bits, read-only and unlisted registers
    host_write(8'h01, 32'hffff_ffff);
    check_read(8'h01, 1);
    host_write(8'h01, 32'h0000_0000);
    host_write(8'h02, 32'hffff_ffff);
    check_read(8'h02, 1);
    host_write(8'h02, 32'h0000_0013);
    check_read(8'h02, 1);
    host_write(8'h00, 32'h1234_5678);
    check_read(8'h00, 1);
    host_write(8'h03, 32'hffff_ffff);
    check_read(8'h03, 1);
    host_write(8'h04, 32'hffff_ffff);
    check_read(8'h04, 1);
    host_write(8'h7f, 32'hffff_ffff);
    check_read(8'h7f, 1);
    for (int i = 0; i < 48; i++)
      host_write(8'(8'h40 + i), $urandom());
    for (int i = 0; i < 48; i++)
      check_read(8'(8'h40 + i), 1);
    host_write(8'h18, 0);
    check_read(8'h18);

    // reads during traffic
    configure(4'b0011, 4'b0000);
    for (int i = 33; i < 48; i++)
      host_write(8'(8'h40 + i), 0);
    traffic = TRAFFIC_MIX;
    for (int i = 0; i < 30; i++) begin
      if (i % 5 == 0) begin
        @(pgm_eav);
        #2500.0;
        check_read(8'h03, 1);
      end
      check_read(8'(8'h10 + $urandom_range(0, 8)));
    end
    traffic = TRAFFIC_OFF;

    // responses held back by cfg_out_ready
    cfg_out_ready = 0;
    fired = '{8'h01, 8'h02, 8'h00, 8'h41};
    pending_reads = 4;
    saw_block = 0;
    fork
      for (int i = 0; i < 4; i++)
        fire_read(fired[i], times[i]);
    join_none
    repeat (300) begin
      @(negedge clk_core);
      #0.5;
      if (cfg_in_valid && !cfg_in_ready)
        saw_block = 1;
    end
    if (!saw_block || pending_reads == 0)
      bench_error("requests were not held back while responses waited");
    cfg_out_ready = 1;
    wait (pending_reads == 0);
    for (int i = 0; i < 4; i++) begin
      wait_response(fired[i], data);
      judge_read(fired[i], data, times[i], 1);
    end

    // random back-pressure on the response side
    fork
      begin
        repeat (3000) begin
          @(negedge clk_core);
          cfg_out_ready = $urandom_range(0, 2) != 0;
        end
        cfg_out_ready = 1;
      end
      for (int i = 0; i < 20; i++)
        check_read(8'(i % 2 == 0 ? 8'h02 : 8'h40 + i));
    join
    cfg_out_ready = 1;

    // malformed host packets
    bytes = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    words = host_packet(8'h01, bytes);
    words[3] = with_parity(8'h51);
    words[11] = checksum_word(words[3][8:0] + words[4][8:0] + words[5][8:0] + words[6][8:0] + words[7][8:0] +
                              words[8][8:0] + words[9][8:0] + words[10][8:0]);
    malformed(words, "DID");
    words = host_packet(8'h03, bytes);
    malformed(words, "SDID");
    bytes = '{8'h01, 8'h00, 8'h00, 8'h00};
    malformed(host_packet(8'h01, bytes), "write DC");
    bytes = '{8'h01, 8'h00};
    malformed(host_packet(8'h02, bytes), "read DC");
    bytes = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    words = host_packet(8'h01, bytes);
    words[7][8] = ~words[7][8];
    words[7][9] = ~words[7][9];
    malformed(words, "UDW parity");
    words = host_packet(8'h01, bytes);
    words[4][9] = ~words[4][9];
    malformed(words, "SDID bit 9");
    words = host_packet(8'h01, bytes);
    words[11] = checksum_word(words[11][8:0] + 9'd1);
    malformed(words, "checksum");
    words = host_packet(8'h01, bytes);
    words[11][9] = words[11][8];
    malformed(words, "CS bit 9");
    words = host_packet(8'h01, bytes);
    while (words.size() > 8)
      void'(words.pop_back());
    malformed(words, "ADF before CS");

    // HOST_ERR stops at FFFFh: each 000h that follows an ADF is a DID with a
    // bad bit 9 and also starts the next ADF
    host_write(8'h16, 0);
    cfg_put(10'h000);
    repeat (65540) begin
      cfg_put(10'h3ff);
      cfg_put(10'h3ff);
      cfg_put(10'h000);
    end
    model.count(CNT_HOST_ERR, last_accept, 65540);
    check_read(8'h16, 1);
    words = '{10'h3ff, 10'h3ff, 10'h000};
    malformed(words, "DID after saturation");
    check_read(8'h16, 1);
    host_write(8'h16, 0);
    check_read(8'h16, 1);

    // words outside packets
    words = '{10'h123, 10'h3ff, 10'h040, 10'h000, 10'h200};
    cfg_send(words);
    check_read(8'h16, 1);
    host_write(8'h02, 32'h0000_0021);
    check_read(8'h02, 1);

    // R7: a host packet as the gate closes and after a long idle
    for (int quiet = 10; quiet <= 22; quiet++) begin
      real accept_time;
      host_read_request(8'h02, accept_time);
      wait_response(8'h02, data);
      judge_read(8'h02, data, accept_time, 1);
      repeat (quiet)
        @(negedge clk_core);
      check_read(8'h01, 1);
    end
    #20000.0;
    check_read(8'h02, 1);
    #20000.0;
    check_wake();
    host_write(8'h02, 32'h0000_0003);
    check_read(8'h02, 1);
    check_counters(1);
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // errors: parity, checksum, truncation by TRS, packets in picture
  // --------------------------------------------------------------------------
  function automatic anc_packet flip_parity(anc_packet packet, int which);
    if (which == 0) begin
      packet.did_word[8] = ~packet.did_word[8];
      packet.did_word[9] = ~packet.did_word[9];
    end else if (which == 1) begin
      packet.sdid_word[8] = ~packet.sdid_word[8];
      packet.sdid_word[9] = ~packet.sdid_word[9];
    end else begin
      packet.dc_word[8] = ~packet.dc_word[8];
      packet.dc_word[9] = ~packet.dc_word[9];
    end
    return packet;
  endfunction

  // bit 9 alone wrong, bit 8 still the parity
  function automatic anc_packet flip_bit9(anc_packet packet, int which);
    if (which == 0)
      packet.did_word[9] = ~packet.did_word[9];
    else if (which == 1)
      packet.sdid_word[9] = ~packet.sdid_word[9];
    else
      packet.dc_word[9] = ~packet.dc_word[9];
    return packet;
  endfunction

  task automatic test_errors();
    anc_packet packet;
    rx_request request;
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 2; s++) begin
        void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 10)));
        for (int which = 0; which < 3; which++) begin
          void'(send(flip_parity(make_packet(s, SPACE_HANC, 8'h42, 8'h01, 12 + which), which)));
          void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h02, 5)));
        end
        void'(send(flip_parity(make_packet(s, SPACE_HANC, 8'h71, 8'h01, 9), round)));
        packet = make_packet(s, SPACE_HANC, 8'h42, 8'h00, 20);
        packet.cs_word = checksum_word(packet.cs_word[8:0] + 9'd1);
        void'(send(packet));
        packet = make_packet(s, SPACE_HANC, 8'h43, 8'h01, 20);
        packet.cs_word[9] = packet.cs_word[8];
        void'(send(packet));
        packet = make_packet(s, SPACE_HANC, 8'h72, 8'h01, 20);
        packet.cs_word = checksum_word(packet.cs_word[8:0] + 9'd3);
        void'(send(packet));
        void'(send(make_packet(s, SPACE_HANC, 8'h85, 8'h07, 11)));
        void'(send(make_packet(s, SPACE_HANC, 8'h43, 8'h01, 6)));
        request = send(make_packet(s, SPACE_HANC, 8'h42, 8'h03, 40));
        request.cut_len = 20 + round * 10;
        void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 3)));
        request = send(make_packet(s, SPACE_HANC, 8'h73, 8'h03, 40));
        request.cut_len = 25;
        void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h01, 7)));
        for (int which = 0; which < 3; which++) begin
          void'(send(flip_bit9(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 4 + which), which)));
          void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h03, 2)));
        end

        // cut by SAV inside the ADF, after it, after the DID or the SDID
        // (before the DC), and right after the DC; each cut packet is
        // followed on its stream by a good one, which must be parsed from
        // its own DID whatever header position the cut left
        for (int cut = 1; cut <= 6; cut++) begin
          request = send(make_packet(s, SPACE_HANC, round == 0 ? 8'h42 : 8'h74, 8'h00, 20));
          request.cut_len = cut;
          void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h02, 4 + cut)));
        end
      end
      wait_sent(60);
    end

    // a VANC packet cut by the next EAV
    quiet_receive();
    rx_active = 400;
    rx_v = 1;
    for (int s = 0; s < 2; s++) begin
      request = send(make_packet(s, SPACE_VANC, 8'h61, 8'h01, 60));
      request.cut_len = 30;
    end
    wait_sent(10);
    quiet_receive();
    rx_v = 0;
    rx_active = 60;

    // packet-like words in picture are not searched
    rx_active = 500;
    decoy = 1;
    wait_lines(4);
    decoy = 0;
    rx_active = 60;
    drain(6);
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // formats: switches, TRS loss, V-line rules
  // --------------------------------------------------------------------------
  task automatic send_captions(input int count);
    for (int i = 0; i < count; i++)
      for (int s = 0; s < 2; s++)
        void'(send(make_packet(s, SPACE_VANC, 8'h61, 8'h01, $urandom_range(10, 60))));
  endtask

  task automatic send_full_hanc();
    for (int s = 0; s < 2; s++) begin
      void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 255), $realtime));
      void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 255), $realtime));
      void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 170), $realtime));
    end
  endtask

  task automatic test_formats();
    bring_up(480, 120, 1121, 1125);
    configure(4'b0001, 4'b0000, 33);
    while (pgm_cur.line != 1)
      @(pgm_eav);

    // after the wrap the frame length is known; lines 15 to 24 and 555 to 566
    // cross the V = 1 boundaries at 20/21 and 560/561
    reschedule();
    schedule_lines(2, 1, 480, 120, 1125);
    schedule_lines(15, 10, 480, 120, 1125);
    schedule_lines(555, 11, 480, 120, 1125);
    schedule_lines(600, 4, 2640, 1920, 1125);
    schedule_lines(604, 4, 2200, 1920, 1125);
    schedule_lines(608, 3, 2640, 1920, 1125);
    schedule_lines(745, 6, 1650, 1280, 750);
    schedule_lines(1, 3, 1980, 1280, 750);
    schedule_lines(4, 1, 480, 120, 750);
    schedule_line(5, 480 * 3, 120 + 480 * 2, 750);
    schedule_lines(6, 8, 480, 120, 750);
    rx_active = 500;
    rx_v = 1;
    while (pgm_cur.line != 15)
      @(pgm_eav);
    repeat (7) begin
      send_captions(2);
      @(pgm_eav);
    end
    while (pgm_cur.line != 555)
      @(pgm_eav);
    repeat (7) begin
      send_captions(2);
      @(pgm_eav);
    end
    quiet_receive();
    rx_v = 0;
    rx_active = 60;

    // 708-word plans, then 268, then back, then 720p; a TRS loss at line 5
    while (pgm_cur.line != 565)
      @(pgm_eav);
    repeat (13) begin
      if (pgm_cur.total >= 2200)
        send_full_hanc();
      else
        for (int s = 0; s < 2; s++)
          void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h01, 120), $realtime));
      @(pgm_eav);
    end
    traffic = TRAFFIC_PASS;
    while (pgm_cur.line != 9)
      @(pgm_eav);
    drain(5);
    skip_lines();
    print_counters();
    finish_test();
  endtask

  // Lines of 24 words come faster than a line with full slots and candidates
  // can be loaded, planned and copied, so line events find the previous line
  // still being prepared and lines are skipped. Which ones depends on the
  // cycle, so the lines are not checked word by word. Instead every
  // descriptor written must leave whole or be counted once as late, pushed
  // out or cut.
  task automatic skip_lines();
    anc_packet   packets[$];
    int          sent_before;
    int          sent;
    logic [31:0] count[4];
    logic [7:0]  address[4];
    real         accept_time;
    bit          all_seen;
    quiet_receive();
    wait_lines(3);
    clear_counters();
    wait_lines(1);
    sent_before = complete_packets;

    // 64 packets a stream for the lines 12 to 15 ahead, in while lines are long
    for (int i = 0; i < 64; i++)
      for (int s = 0; s < 2; s++) begin
        packets.push_back(make_packet(s, SPACE_HANC, 8'h41, 8'(8'h1c + i % 4), $urandom_range(0, 1)));
        void'(send(packets[$], $realtime));
      end
    do begin
      @(posedge clk_core);
      all_seen = 1;
      foreach (packets[i])
        if (packets[i].fate == FATE_NONE || packets[i].fate == FATE_PENDING)
          all_seen = 0;
    end while (!all_seen);

    // 24 short lines, then long ones again
    loosen_pending();
    loose = 1;
    reschedule();
    schedule_lines(sched_line >= sched_frame ? 1 : sched_line + 1, 24, 24, 4, sched_frame);
    schedule_next();
    sched_total  = 480;
    sched_active = 120;
    schedule_lines(sched_line >= sched_frame ? 1 : sched_line + 1, 1, 480, 120, sched_frame);
    wait_lines(40);

    address = '{8'h17, 8'h13, 8'h14, 8'h15};
    #(COUNT_LATENCY_NS);
    for (int i = 0; i < 4; i++)
      host_read(address[i], count[i], accept_time);
    sent = complete_packets - sent_before;
    $display("NOTE: short lines: %0d written, %0d sent whole, %0d late, %0d pushed out, %0d cut",
             count[0], sent, count[1], count[2], count[3]);
    if (count[0] != sent + count[1] + count[2] + count[3])
      bench_error("descriptors written and packets sent or counted differ after the short lines");
    if (count[1] == 0)
      bench_error("no packet was late in the short lines");

    // back to exact checks
    model.clear_queue();
    clear_counters();
    loose = 0;
    wait_lines(2);
    void'(send(make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, 12)));
    void'(send(make_packet(STREAM_C, SPACE_HANC, 8'h42, 8'h00, 20)));
    wait_lines(4);
    check_counters(1);
  endtask

  // --------------------------------------------------------------------------
  // rate: clk_rx at the core rate, one word pair per core cycle
  // --------------------------------------------------------------------------
  // a host packet whose CS is accepted at the core edge at cs_time
  task automatic host_at(input word_q_t words, input real cs_time);
    real start;
    start = cs_time - (words.size() + 2) * period_ns;
    if (start > $realtime)
      #(start - $realtime);
    for (int i = 0; i < words.size() - 1; i++)
      cfg_put(words[i]);
    if (cs_time - period_ns - 0.1 > $realtime)
      #(cs_time - period_ns - 0.1 - $realtime);
    cfg_put(words[words.size() - 1]);
    if (last_accept < cs_time - 0.01 || last_accept > cs_time + 0.01)
      bench_error($sformatf("host CS accepted at %0.2f ns, planned for %0.2f ns", last_accept, cs_time));
  endtask

  // With clk_rx at the core period the error event of a received packet
  // reaches ERR_Y at a fixed edge. A read of ERR_Y, or a clear, has its CS
  // accepted at each edge from 2 before to 22 after the packet's DID. The
  // last read that returns the old value and the last clear that leaves 1
  // afterwards must be at the same edge, the edge of the event.
  task automatic counter_collisions(input bit clear);
    localparam int POINTS = 25;
    real         line_start;
    real         word_time;
    real         cs_time;
    logic [7:0]  bytes[$];
    logic [31:0] data;
    real         accept_time;
    anc_packet   packet;
    rx_request   request;
    bit          first_kind[POINTS];
    int          last_first;

    host_write(8'h10, 0);
    quiet_receive();
    line_start = rx_cur.start_time + rx_cur.total * rx_period_ns;
    for (int j = 0; j < POINTS; j++) begin
      packet  = flip_parity(make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, 2), 0);
      request = send(packet);
      request.exact_time = line_start + ((j / 5) * rx_total + 100 + 200 * (j % 5)) * rx_period_ns;
    end
    for (int j = 0; j < POINTS; j++) begin
      word_time = line_start + ((j / 5) * rx_total + 103 + 200 * (j % 5)) * rx_period_ns;
      cs_time   = word_time + (RX_PHASE_NS > 0.0 ? period_ns - RX_PHASE_NS : 0.0) + (j - 2) * period_ns;
      if (clear) begin
        bytes = '{8'h10, 8'h00, 8'h00, 8'h00, 8'h00};
        host_at(host_packet(8'h01, bytes), cs_time);
        model.write(8'h10, 0, last_accept);
        #(40 * period_ns);
        host_read(8'h10, data, accept_time);
        if (data > 1)
          bench_error($sformatf("ERR_Y read %0d after a clear beside one event", data));
        first_kind[j] = data == 1;
      end else begin
        bytes = '{8'h10};
        host_at(host_packet(8'h02, bytes), cs_time);
        wait_response(8'h10, data);
        if (data != j && data != j + 1)
          bench_error($sformatf("ERR_Y read %0d beside event %0d", data, j + 1));
        first_kind[j] = data == j;
      end
    end

    // one step from the first kind to the other, inside the sweep
    last_first = -1;
    for (int j = 0; j < POINTS; j++)
      if (first_kind[j])
        last_first = j;
    for (int j = 0; j < last_first; j++)
      if (!first_kind[j])
        bench_error($sformatf("%s sweep not monotonic at edge %0d", clear ? "clear" : "read", j - 2));
    if (last_first < 0 || last_first == POINTS - 1)
      bench_error($sformatf("%s sweep did not reach the event", clear ? "clear" : "read"));
    $display("NOTE: %s in the event's cycle at edge %0d after the DID", clear ? "clear" : "read", last_first - 2);
    collision_edge[clear] = last_first;

    // settle the model: no event within its latency before a final clear
    #(COUNT_LATENCY_NS + 100.0);
    host_write(8'h10, 0);
  endtask

  int collision_edge[2];

  task automatic test_rate();
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    traffic = TRAFFIC_RATE;
    wait_lines(10);
    drain(4);

    // a counter event in the cycle of its read and of its clear
    counter_collisions(0);
    counter_collisions(1);
    if (collision_edge[0] != collision_edge[1])
      bench_error($sformatf("last old read at edge %0d, last clear that keeps the event at edge %0d",
                            collision_edge[0] - 2, collision_edge[1] - 2));
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // queue: R1, R2, R3, R4, frame wrap, descriptor during its slot's load
  // --------------------------------------------------------------------------
  // data count of a packet of the given number of bank entries
  function automatic int dc_for(int entries);
    return entries == 1 ? 0 : 3 * entries - 5;
  endfunction

  // one packet of DID 41h, whose entries store at offsets 0 to 15, for a line
  task automatic send_for_line(input int stream, input int line, input int entries, output anc_packet packet);
    rx_request request;
    packet = make_packet(stream, SPACE_HANC, 8'h41, 8'h10, dc_for(entries));
    request = send(packet, $realtime);
    request.target_line = line;
    request.target_base = 8'h10;
  endtask

  task automatic wait_header(input anc_packet packet, input string what);
    while (packet.fate == FATE_NONE)
      @(posedge clk_core);
    if (packet.fate == FATE_DELETED)
      bench_error($sformatf("ring edge: %s packet %0d matched no filter entry", what, packet.id));
  endtask

  // A bank keeps four line records at most. They are all taken when a later
  // line is reserved first, an earlier one dies behind it, and two more lines
  // follow before the first dies. A second packet of the fourth line must
  // then find its record.
  task automatic ring_records(input int bank);
    int        open;
    int        near;
    int        saved_total;
    anc_packet packet;
    saved_total = rx_total;
    rx_total = 300;
    foreach (model.rings[bank].rec_line[i])
      while (!model.surely_dead(model.rings[bank].rec_line[i], $realtime))
        @(pgm_eav);
    do begin
      @(pgm_eav);
      open = model.open_line();
      near = open + 3;
      while (near % 8 != bank)
        near++;
    end while (near > open + 7);
    send_for_line(STREAM_Y, near + 8, 1, packet);
    wait_header(packet, "first");
    send_for_line(STREAM_Y, near, 1, packet);
    wait_header(packet, "second");
    while (model.open_line() <= near)
      @(pgm_eav);
    send_for_line(STREAM_Y, near + 16, 1, packet);
    wait_header(packet, "third");
    while (model.open_line() < near + 9)
      @(pgm_eav);
    send_for_line(STREAM_Y, near + 24, 1, packet);
    wait_header(packet, "fourth");
    if (model.rings[bank].rec_line.size() != 4)
      bench_error($sformatf("ring records: bank %0d holds %0d records, not 4", bank, model.rings[bank].rec_line.size()));
    send_for_line(STREAM_Y, near + 24, 2, packet);
    wait_header(packet, "fourth line's second");
    if (packet.fate == FATE_DROPPED || packet.line != near + 24)
      bench_error("ring records: the fourth line's second packet was not queued on it");
    rx_total = saved_total;

    // the fourth line leaves before the next test's packets
    while (model.seq < near + 26)
      @(pgm_eav);
  endtask

  // Line far's packets fill its bank's ring to exactly 511 entries once the
  // lines reserved there before it have died, so the ring's tail must be
  // far's first entry, whose address has bit 1 set. An 81-entry packet then
  // fits exactly and a 1-entry packet after it is refused. With stuck set, a
  // later line is reserved first, so the earlier one dies behind it and both
  // records leave together, ahead of far's.
  task automatic ring_edge(input int bank, input bit stuck);
    int        open;
    int        near;
    int        far;
    int        extra;
    int        first;
    longint    used;
    anc_packet packet;
    anc_packet fill[$];
    anc_packet last[2];

    // every line that the bank held is dead, then a line of that bank three
    // to seven lines ahead
    foreach (model.rings[bank].rec_line[i])
      while (!model.surely_dead(model.rings[bank].rec_line[i], $realtime))
        @(pgm_eav);
    do begin
      @(pgm_eav);
      open = model.open_line();
      near = open + 3;
      while (near % 8 != bank)
        near++;
    end while (near > open + 7);
    far = near + 16;

    // records ahead of far's, sized so that far's first entry has bit 1 set
    extra = stuck ? 1 : 0;
    first = int'((2 - model.rings[bank].head - extra) % 4);
    if (first <= 0)
      first += 4;
    if (stuck) begin
      send_for_line(STREAM_Y, near + 8, first, packet);
      wait_header(packet, "first");
      send_for_line(STREAM_Y, near, 1, packet);
      wait_header(packet, "second");
    end else begin
      send_for_line(STREAM_Y, near, first, packet);
      wait_header(packet, "first");
    end
    if (packet.line != near)
      bench_error($sformatf("ring edge: packet %0d landed on line %0d, not %0d", packet.id, packet.line, near));

    // far becomes open for stores after near's load has started
    while (model.open_line() <= near)
      @(pgm_eav);
    for (int i = 0; i < 5; i++) begin
      send_for_line(i < 3 ? STREAM_Y : STREAM_C, far, 86, packet);
      fill.push_back(packet);
    end
    foreach (fill[i])
      wait_header(fill[i], "fill");
    if (model.rings[bank].rec_addr.size() == 0 || model.rings[bank].rec_addr[$] % 4 != 2 ||
        model.rings[bank].rec_line[$] != far)
      bench_error("ring edge: far's first entry does not have bit 1 set");

    // the edge, once the earlier records are surely dead
    while (!model.surely_dead(stuck ? near + 8 : near, $realtime - 100.0))
      @(posedge clk_core);
    send_for_line(STREAM_C, far, 81, last[0]);
    wait_header(last[0], "edge");
    send_for_line(STREAM_C, far, 1, last[1]);
    wait_header(last[1], "edge");
    used = model.rings[bank].head - model.rings[bank].rec_addr[0];
    if (model.rings[bank].rec_line[0] != far || used != 511 || last[0].fate == FATE_DROPPED ||
        last[1].fate != FATE_DROPPED)
      bench_error($sformatf("ring edge not reached: %0d entries used, fates %0d and %0d", used, last[0].fate, last[1].fate));
    foreach (fill[i])
      if (fill[i].line != far)
        bench_error($sformatf("ring edge: packet %0d landed on line %0d, not %0d", fill[i].id, fill[i].line, far));
  endtask

  task automatic test_queue();
    rx_request request;
    int        target;
    anc_packet first[2];
    anc_packet second[2];
    anc_packet carry_packets[$];
    anc_packet slot_packets[$];
    int        floating_total;
    int        floating_sent;
    real       event_time;
    bring_up(632, 20, 1108, 1125);
    configure(4'b0101, 4'b0000);

    // entries 20 to 31 are not used by this run's other traffic, so they hold
    // the line-targeted stores: 48h with offsets 1 to 8 in class 0 and 49h
    // with offsets 5 to 8 in class 3
    for (int k = 1; k <= 8; k++)
      host_write(8'(8'h40 + 19 + k), entry(8'h48, 8'(k), 0, 1, 1, 2, 0, 0, k));
    for (int k = 5; k <= 8; k++)
      host_write(8'(8'h40 + 23 + k), entry(8'h49, 8'(k), 0, 1, 1, 2, 0, 3, k));
    wait_lines(1);

    // R1 and the frame wrap: every store offset, with carries pending
    for (int k = 0; k < 16; k++)
      for (int s = 0; s < 2; s++)
        void'(send(make_packet(s, SPACE_HANC, 8'h41, 8'(8'h10 + k), 8)));
    for (int s = 0; s < 2; s++)
      repeat (3)
        void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 180)));
    wait_lines(1);
    for (int k = 15; k >= 0; k--)
      for (int s = 0; s < 2; s++)
        void'(send(make_packet(s, SPACE_HANC, 8'h41, 8'(8'h10 + k), 20)));
    wait_lines(20);

    // R3: two DC = 255 packets per stream for one line; the second packet's
    // store offset is chosen once the first one's line is known
    @(pgm_eav);
    for (int s = 0; s < 2; s++) begin
      first[s] = make_packet(s, SPACE_HANC, 8'h48, 8'h04, 255);
      void'(send(first[s], $realtime + GUARD_AFTER_NS));
    end
    while (first[0].fate == FATE_NONE || first[1].fate == FATE_NONE)
      @(posedge clk_core);
    @(pgm_eav);
    for (int s = 0; s < 2; s++) begin
      rx_request request;
      second[s] = make_packet(s, SPACE_HANC, 8'h48, 8'h01, 255);
      request = send(second[s], $realtime + GUARD_AFTER_NS);
      request.target_line = first[s].line;
    end
    wait_lines(2);
    for (int s = 0; s < 2; s++) begin
      if (first[s].fate == FATE_DELETED || second[s].fate == FATE_DELETED)
        bench_error($sformatf("R3 packets of stream %0d matched no filter entry", s));
      if (first[s].line != second[s].line)
        bench_error($sformatf("R3 packets of stream %0d landed on lines %0d and %0d", s, first[s].line, second[s].line));
    end
    wait_lines(6);

    // R4: a class-0 carry against a full slot of class-3 packets, one more
    // than the slot takes
    @(pgm_eav);
    target = model.open_line() + 7;
    repeat (3) begin
      carry_packets.push_back(make_packet(STREAM_Y, SPACE_HANC, 8'h48, 8'h01, 255));
      request = send(carry_packets[$], $realtime + GUARD_AFTER_NS);
      request.target_line = target;
    end
    repeat (17) begin
      slot_packets.push_back(make_packet(STREAM_Y, SPACE_HANC, 8'h49, 8'h05, 0));
      request = send(slot_packets[$]);
      request.target_line = target + 1;
    end
    wait_lines(12);
    foreach (carry_packets[i])
      if (carry_packets[i].fate == FATE_DELETED || carry_packets[i].line < target)
        bench_error($sformatf("R4: class-0 packet %0d missed line %0d", carry_packets[i].id, target));
    foreach (slot_packets[i])
      if (slot_packets[i].fate == FATE_DELETED)
        bench_error($sformatf("R4: class-3 packet %0d matched no filter entry", slot_packets[i].id));

    // ring edges in banks 1 and 4, with two dead records leaving together,
    // and in bank 6 with one
    quiet_receive();
    wait_lines(4);
    ring_edge(1, 1);
    ring_edge(4, 1);
    ring_edge(6, 0);
    ring_records(4);
    wait_lines(8);

    // R2 and descriptors completing during their slot's load: a line event
    // at every word of a DC = 255 packet
    quiet_receive();
    rx_total  = 632;
    rx_active = 4;
    // receive lines of 632 words start 300 words after a program EAV, from
    // the first such time that leaves room for the line in progress to end
    @(pgm_eav);
    rx_align_time = $realtime + 300 * VIDEO_PERIOD_NS;
    while (rx_align_time < rx_cur.start_time + (rx_cur.total + rx_active + 64) * rx_period_ns)
      rx_align_time += 632 * VIDEO_PERIOD_NS;
    while (rx_cur.start_time < rx_align_time - 1.0)
      @(posedge clk_rx);
    wait_lines(1);
    for (int k = 0; k < 131; k++) begin
      rx_request request;
      @(pgm_eav);
      event_time = $realtime + 632 * VIDEO_PERIOD_NS;
      for (int s = 0; s < 2; s++) begin
        request = send(make_packet(s, SPACE_HANC, 8'h42, s == 0 ? 8'h00 : 8'h03, 255));
        request.exact_time = event_time - (2 * k + s) * rx_period_ns - 0.5;
        request.unsafe_ok  = 1;
      end
    end
    rx_total  = 1100;
    rx_active = 60;
    drain(6);

    // undetermined packets are either sent once or late
    foreach (all_packets[i])
      if (all_packets[i].floating) begin
        floating_total++;
        floating_sent += all_packets[i].sent_count;
      end
    model.count(CNT_QUEUED, $realtime - COUNT_LATENCY_NS - 10.0, floating_sent);
    model.count(CNT_DROP_LATE, $realtime - COUNT_LATENCY_NS - 10.0, floating_total - floating_sent);
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // end_order: Y and C packets that end together for a slot's last place
  // --------------------------------------------------------------------------
  // Each case fills one line's slot to 15 with DC = 0 packets on Y, then ends
  // a Y and a C packet for that line with their CS words in one received word
  // or up to two words apart. The packet that ends first, or Y when both end
  // in the same word, takes the 16th place, and the other is dropped.
  localparam int ORDER_FILL  = 15;
  localparam int ORDER_CASES = 20;

  anc_packet order_y[$];
  anc_packet order_c[$];
  int        order_ahead[$];
  anc_packet order_fill[$];

  // every word of the span is clear of the line events
  function automatic bit span_safe(real start, int first, int length);
    for (int i = first; i < first + length; i++)
      if (!time_safe(start + i * rx_period_ns))
        return 0;
    return 1;
  endfunction

  // C's CS word comes ahead words before Y's, so a C packet with the larger
  // data count also has the earlier header
  task automatic order_case(input int y_count, input int c_count, input int ahead);
    real       start;
    int        first;
    int        last;
    int        span;
    int        y_at;
    int        c_at;
    anc_packet packet;
    rx_request request;

    // the first span of the next receive line clear of the line events
    start = rx_cur.start_time + rx_cur.total * rx_period_ns;
    span  = ORDER_FILL * 7 + 7 + 5 + 1;
    last  = rx_total - rx_active - 4;
    first = 8;
    while (first + span <= last && !span_safe(start, first, span))
      first++;
    if (first + span > last)
      bench_error("no room for an order case in the next receive line");

    for (int i = 0; i < ORDER_FILL; i++) begin
      packet = make_packet(STREAM_Y, SPACE_HANC, 8'h30, 8'h01, 0);
      request = send(packet);
      request.exact_time = start + (first + 7 * i) * rx_period_ns - 0.5;
      order_fill.push_back(packet);
    end

    y_at = first + ORDER_FILL * 7;
    c_at = y_at + y_count - c_count - ahead;
    packet = make_packet(STREAM_Y, SPACE_HANC, 8'h30, 8'h02, y_count);
    request = send(packet);
    request.exact_time = start + y_at * rx_period_ns - 0.5;
    order_y.push_back(packet);
    packet = make_packet(STREAM_C, SPACE_HANC, 8'h30, 8'h02, c_count);
    request = send(packet);
    request.exact_time = start + c_at * rx_period_ns - 0.5;
    order_c.push_back(packet);
    order_ahead.push_back(ahead);

    while (rx_cur.start_time < start - 1.0)
      @(posedge clk_rx);
  endtask

  task automatic test_end_order();
    int          y_counts[ORDER_CASES] = '{0, 1, 2, 2, 4, 4, 5, 5, 0, 3, 0, 1, 1, 3, 2, 0, 1, 2, 1, 5};
    int          c_counts[ORDER_CASES] = '{1, 3, 0, 3, 0, 3, 0, 3, 0, 5, 1, 0, 1, 2, 0, 0, 1, 0, 3, 0};
    int          aheads[ORDER_CASES]   = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, -1, -1};
    logic [31:0] data;
    real         accept_time;
    rx_total  = 2640;
    rx_active = 60;
    bring_up(2640, 1920);
    configure(4'b0000, 4'b0000);
    host_write(8'h40, entry(8'h30, 8'h01, 0, 1, 1, 0, 0, 0, 0));
    host_write(8'h41, entry(8'h30, 8'h02, 0, 1, 1, 0, 0, 1, 0));
    wait_lines(1);
    for (int k = 0; k < ORDER_CASES; k++)
      order_case(y_counts[k], c_counts[k], aheads[k]);
    wait_sent(2);
    drain(4);

    // the rule itself, so that the model is held to it too
    foreach (order_y[k]) begin
      anc_packet first;
      anc_packet second;
      first  = order_ahead[k] > 0 ? order_c[k] : order_y[k];
      second = order_ahead[k] > 0 ? order_y[k] : order_c[k];
      $display("NOTE: order case %0d: Y DC %0d, C DC %0d, C's CS %0d words ahead, line %0d, %s first", k,
               order_y[k].dc(), order_c[k].dc(), order_ahead[k], order_y[k].line, order_ahead[k] > 0 ? "C" : "Y");
      if (first.fate != FATE_QUEUED || second.fate != FATE_DROPPED)
        bench_error($sformatf("order case %0d: fates %0d of the first and %0d of the second", k, first.fate,
                              second.fate));
      for (int i = 0; i < ORDER_FILL; i++)
        if (order_fill[k * ORDER_FILL + i].fate != FATE_QUEUED || order_fill[k * ORDER_FILL + i].line != order_y[k].line)
          bench_error($sformatf("order case %0d: %s not queued on line %0d", k,
                                order_fill[k * ORDER_FILL + i].describe(), order_y[k].line));
      if (k > 0 && order_y[k].line == order_y[k - 1].line)
        bench_error($sformatf("order cases %0d and %0d share line %0d", k - 1, k, order_y[k].line));
    end

    print_counters();
    host_read(8'h12, data, accept_time);
    if (data != ORDER_CASES)
      bench_error($sformatf("DROP_QUEUE %0d after %0d order cases", data, ORDER_CASES));
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // vanc: captions in VANC, audio held off the line after switching lines
  // --------------------------------------------------------------------------
  task automatic test_vanc();
    bring_up(480, 120, 1121, 1125);
    configure(4'b0011, 4'b0010);
    while (pgm_cur.line != 1)
      @(pgm_eav);
    reschedule();
    schedule_lines(2, 24, 480, 120, 1125);
    schedule_lines(555, 24, 480, 120, 1125);
    rx_active = 500;
    rx_v = 1;
    while (pgm_cur.line != 2)
      @(pgm_eav);
    repeat (17) begin
      send_captions(1);
      for (int s = 0; s < 2; s++) begin
        void'(send(make_packet(s, SPACE_HANC, 8'h47, 8'he0, 24), $realtime));
        void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h00, 30), $realtime));
      end
      @(pgm_eav);
    end
    while (pgm_cur.line != 555)
      @(pgm_eav);
    repeat (17) begin
      send_captions(1);
      for (int s = 0; s < 2; s++) begin
        void'(send(make_packet(s, SPACE_HANC, 8'h47, 8'he0, 24), $realtime));
        void'(send(make_packet(s, SPACE_HANC, 8'h42, 8'h02, 30), $realtime));
      end
      @(pgm_eav);
    end
    wait_sent(40);
    quiet_receive();
    rx_v = 0;
    rx_active = 60;
    drain(5);
    if (model.held_total == 0)
      bench_error("no packet was held off a line after a switching line");
    print_counters();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // scan_hold: scan_en in mid-traffic leaves every macro untouched
  // --------------------------------------------------------------------------
  localparam int HOLD_CYCLES = 500;

`ifdef RTL_PROBES
  task automatic scan_stretch(input bit mode);
    int waited;
    bit reading;
    int edges;
    int selected;
    int changed;
    int filled;

    // a write registered at the last edge, and a read if one comes soon
    waited  = 0;
    reading = 0;
    do begin
      @(posedge clk_core);
      #0.5;
      waited++;
    end while (!(write_registered() && (read_registered() || waited > 4000)) && waited < 20000);
    if (!write_registered())
      bench_error("no macro write in flight to start the scan_en stretch");
    reading = read_registered();

    // The write registered at the last edge is sampled by the macro at the
    // next edge with csb forced high, so it is dropped. The snapshot is taken
    // after the falling edge, where the write sampled at the last edge has
    // landed.
    loosen_pending();
    loose = 1;
    @(negedge clk_core);
    #1.0;
    monitor_paused = mode;
    scan_en        = 1;
    test_mode      = mode;
    -> hold_snapshot;
    #0.1;
    foreach (hold_edges[m]) begin
      hold_edges[m]    = '{0, 0};
      hold_selected[m] = '{0, 0};
      hold_changed[m]  = 0;
    end
    hold_watch = 1;

    repeat (HOLD_CYCLES)
      @(posedge clk_core);
    @(negedge clk_core);
    #1.0;
    -> hold_compare;
    #0.1;
    hold_watch = 0;

    edges    = 0;
    selected = 0;
    changed  = 0;
    filled   = 0;
    foreach (hold_edges[m]) begin
      edges    += hold_edges[m][0] + hold_edges[m][1];
      selected += hold_selected[m][0] + hold_selected[m][1];
      changed  += hold_changed[m];
      filled   += hold_filled[m];
    end
    $display("NOTE: scan_en stretch with test_mode %0d at %0.1f ns: write%s in flight, %0d macro clock edges, %0d with a port selected, %0d of %0d nonzero words changed",
             mode, $realtime, reading ? " and read" : "", edges, selected, changed, filled);
    if (mode && edges < MACROS * 2 * HOLD_CYCLES)
      bench_error($sformatf("only %0d macro clock edges in shift, expected every edge at every port", edges));
    if (filled == 0)
      bench_error("the macros held no data to compare");

    // back to func, then every domain reset as in reset_all
    scan_en   = 0;
    test_mode = 0;
    disturb(7, RESET_MIN_NS);
    monitor_paused = 0;
    recover(7);
  endtask
`endif

  task automatic test_scan_hold();
`ifndef RTL_PROBES
    bench_error("scan_hold reads the macros inside the design: build with RTL_PROBES defined");
    finish_test();
`else
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
    traffic = TRAFFIC_MIX;
    wait_lines(4);
    scan_stretch(1);
    traffic = TRAFFIC_MIX;
    wait_lines(6);
    scan_stretch(0);
    traffic = TRAFFIC_MIX;
    wait_lines(6);
    drain(22);
    print_counters();
    finish_test();
`endif
  endtask

  // --------------------------------------------------------------------------
  // fifo_full: a core clock slower than clk_rx fills the rx FIFO
  // --------------------------------------------------------------------------
  // Only this run changes the core period. At 15 ns the core side reads one
  // entry while clk_rx writes 1.11, so a long packet fills the FIFO and a
  // short one never does. Without RTL_PROBES only the ports are checked.
  localparam real SLOW_CORE_NS = 15.0;
  localparam int  LONG_DC      = 200;
  localparam int  SHORT_DC     = 2;

  // A long packet loses a word well inside its body, after its header has
  // been kept, so it is dropped at its end and counted as an error. The
  // model cannot say which word is lost, so it is told only that the packet
  // is cut, once the packet has started on the port.
  anc_packet fifo_longs[$];
  anc_packet cut_due[$];

  always @(posedge clk_rx) begin
    int i;
    i = 0;
    while (i < cut_due.size()) begin
      if (rx_open[cut_due[i].stream] == cut_due[i]) begin
        cut_due[i].cut_after = cut_due[i].length() - 1;
        cut_due.delete(i);
      end else
        i++;
    end
  end

  task automatic send_long(input int stream, input int sdid, input real start_time = -1.0);
    anc_packet packet;
    rx_request request;
    packet = make_packet(stream, SPACE_HANC, 8'h42, 8'(sdid), LONG_DC);
    request = send(packet);
    request.exact_time = start_time;
    fifo_longs.push_back(packet);
    cut_due.push_back(packet);
    void'(send(make_packet(stream, SPACE_HANC, 8'h42, 8'(sdid ^ 1), SHORT_DC)));
  endtask

  // the first word of the next receive line at which a long packet's DID
  // and CS are both clear of the line events
  function automatic real long_start_time();
    real start;
    real at;
    int  length;
    length = LONG_DC + 7;
    start  = rx_cur.start_time + rx_cur.total * rx_period_ns;
    for (int k = 8; k + length <= rx_total - rx_active - 4; k++) begin
      at = start + k * rx_period_ns;
      if (time_safe(at + 3 * rx_period_ns) && time_safe(at + (length - 1) * rx_period_ns))
        return at;
    end
    bench_error("no room for a long packet in the next receive line");
    return -1.0;
  endfunction

  task automatic test_fifo_full();
    int        hits;
    real       normal_ns;
    real       start_time;
    bring_up(480, 120);
    configure(4'b0011, 4'b0000);
    wait_lines(2);
`ifdef RTL_PROBES
    fifo_watch = 1;
`else
    $display("NOTE: built without RTL_PROBES: the rx FIFO's own checks are left out, and only the ports are checked");
`endif
    normal_ns  = period_ns;
    period_ns  = SLOW_CORE_NS;
    wait_lines(2);

    // Y alone, C alone, then both in the same entries
    for (int round = 0; round < 2; round++) begin
      send_long(STREAM_Y, round);
      wait_sent(8);
      wait_lines(2);
      send_long(STREAM_C, 2 + round);
      wait_sent(8);
      wait_lines(2);
      start_time = long_start_time();
      send_long(STREAM_Y, 2 + round, start_time);
      send_long(STREAM_C, round, start_time);
      wait_sent(8);
      wait_lines(2);
    end
    wait_lines(2);

`ifdef RTL_PROBES
    // every long packet lost words once, and no other packet
    foreach (fifo_hit[i]) begin
      bit expected;
      expected = 0;
      foreach (fifo_longs[k])
        if (fifo_longs[k] == fifo_hit[i])
          expected = 1;
      if (!expected)
        bench_error($sformatf("rx FIFO full cut %s, which should fit", fifo_hit[i].describe()));
    end
    foreach (fifo_longs[k]) begin
      hits = 0;
      foreach (fifo_hit[i])
        if (fifo_hit[i] == fifo_longs[k])
          hits++;
      if (hits != 1)
        bench_error($sformatf("%s lost words %0d times at full, expected once", fifo_longs[k].describe(), hits));
    end
    $display("NOTE: rx FIFO at %0.1f ns: %0d writes, %0d reads, full at %0d clk_rx edges, most entries %0d, words lost Y %0d C %0d, aborts Y %0d C %0d",
             SLOW_CORE_NS, fifo_writes, fifo_pops, fifo_full_edges, fifo_most, fifo_lost[0], fifo_lost[1], fifo_aborts[0],
             fifo_aborts[1]);
    if (fifo_full_edges == 0 || fifo_lost[0] == 0 || fifo_lost[1] == 0)
      bench_error("the rx FIFO was never full on both streams");

    // The parser keeps the packet by the time its first UDW arrives, so a
    // loss at word 8 or later (the DID is word 0) leaves the prediction as is.
    if (fifo_first_loss < 8)
      bench_error($sformatf("a long packet lost word %0d, before its header was surely kept", fifo_first_loss));
`endif

    // recovery at the run's own core period
    period_ns = normal_ns;
    traffic = TRAFFIC_MIX;
    wait_lines(8);
    drain(22);
`ifdef RTL_PROBES
    if (fifo_copy.size() != 0)
      bench_error($sformatf("%0d rx FIFO entries never read", fifo_copy.size()));
`endif
    print_counters();
    finish_test();
  endtask
