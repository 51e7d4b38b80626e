// ============================================================================
// alioth_anc_tb.sv: self-checking top-level testbench of Alioth-ANC
// ============================================================================

`timescale 1ns / 1ps

module alioth_anc_tb;

  import anc_model_pkg::*;
  import anc_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real VIDEO_PERIOD_NS = 13.468;
  localparam real RESET_MIN_NS    = 53.9;
  localparam real RX_PHASE_NS     = 3.1;
  localparam real TX_PHASE_NS     = 7.7;

  // Entry count of the design as built, which the ID register reports
  localparam int  FILTER_ENTRIES  = 32;

  // Received packets keep their DID and CS words clear of this window around
  // every program EAV, so that the line event and the packet are ordered.
  localparam real GUARD_BEFORE_NS = 600.0;
  localparam real GUARD_AFTER_NS  = 1500.0;

  localparam int TRAFFIC_OFF       = 0;
  localparam int TRAFFIC_MIX       = 1;
  localparam int TRAFFIC_UNMATCHED = 2;
  localparam int TRAFFIC_RATE      = 3;
  localparam int TRAFFIC_PASS      = 4;
  localparam int TRAFFIC_FULL      = 5;
  localparam int TRAFFIC_QUIET     = 6;

  real   period_ns;
  real   rx_period_ns;
  string test_name;
  int    seed;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic       clk_core      = 0;
  logic       clk_rx        = 0;
  logic       clk_tx        = 0;
  logic       rst_core_n    = 0;
  logic       rst_rx_n      = 0;
  logic       rst_tx_n      = 0;
  logic [9:0] rx_y          = 0;
  logic [9:0] rx_c          = 0;
  logic [9:0] pgm_y         = 0;
  logic [9:0] pgm_c         = 0;
  wire  [9:0] tx_y;
  wire  [9:0] tx_c;
  logic [9:0] cfg_in_data   = 0;
  logic       cfg_in_valid  = 0;
  wire        cfg_in_ready;
  wire  [9:0] cfg_out_data;
  wire        cfg_out_valid;
  logic       cfg_out_ready = 1;
  logic [7:0] scan_in       = 0;
  wire  [7:0] scan_out;
  logic       scan_en       = 0;
  logic       test_mode     = 0;

  alioth_anc dut (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .rx_y          (rx_y),
    .rx_c          (rx_c),
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .pgm_y         (pgm_y),
    .pgm_c         (pgm_c),
    .tx_y          (tx_y),
    .tx_c          (tx_c),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  anc_model  model;
  int        errors;
  int        sb_errors;
  int        packet_count;
  anc_packet all_packets[$];

  function automatic void bench_error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rx_period_ns = test_name == "rate" ? period_ns : VIDEO_PERIOD_NS;
    model = new(FILTER_ENTRIES);
    model.verbose = $test$plusargs("model_verbose");
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(RX_PHASE_NS);
        forever #(rx_period_ns / 2.0) clk_rx = ~clk_rx;
      end
      begin
        #(TX_PHASE_NS);
        forever #(VIDEO_PERIOD_NS / 2.0) clk_tx = ~clk_tx;
      end
    join_none
  end

  // ==========================================================================
  // Program video
  // ==========================================================================
  video_line   pgm_sched[$];
  video_line   pgm_cur;
  video_line   pgm_prev;
  int          pgm_pos;
  int          tx_edges;
  real         sched_end_time = TX_PHASE_NS + VIDEO_PERIOD_NS / 2.0;
  int          sched_line     = 99;
  int          sched_total    = 480;
  int          sched_active   = 120;
  int          sched_frame    = 1125;
  real         eav_times[$];
  logic [17:0] pgm_crc[2];
  exp_line     exp_q[$];
  exp_line     exp_prev;
  bit          loose;
  int          pgm_eavs;
  event        pgm_eav;

  function automatic void schedule_line(int number, int total, int active, int frame);
    video_line item;
    bit        v;
    bit        f;

    // The flags are worked out first: an argument named like a member of the
    // class being built was read as that member.
    v    = vanc_line(frame, number);
    f    = frame == 1125 && number >= 564;
    item = new(number, total, active, v, f);
    item.start_time = sched_end_time;
    sched_end_time += total * VIDEO_PERIOD_NS;
    pgm_sched.push_back(item);
    eav_times.push_back(item.start_time);
    sched_line   = number;
    sched_total  = total;
    sched_active = active;
    sched_frame  = frame;
  endfunction

  function automatic void schedule_next();
    schedule_line(sched_line >= sched_frame ? 1 : sched_line + 1, sched_total, sched_active, sched_frame);
  endfunction

  function automatic void schedule_lines(int first, int count, int total, int active, int frame);
    int line;
    line = first;
    for (int i = 0; i < count; i++) begin
      schedule_line(line, total, active, frame);
      line = line >= frame ? 1 : line + 1;
    end
  endfunction

  // drop the lines scheduled after the current one
  function automatic void reschedule();
    pgm_sched.delete();
    while (eav_times.size() > 0 && eav_times[eav_times.size() - 1] > pgm_cur.start_time + 1.0)
      void'(eav_times.pop_back());
    sched_end_time = pgm_cur.start_time + pgm_cur.total * VIDEO_PERIOD_NS;
    sched_line     = pgm_cur.line;
  endfunction

  // A received word at this time cannot race a line event.
  function automatic bit time_safe(real time_ns);
    while (sched_end_time < time_ns + GUARD_BEFORE_NS + 1.0)
      schedule_next();
    while (eav_times.size() > 0 && eav_times[0] + GUARD_AFTER_NS + 1000.0 < $realtime - 20000.0)
      void'(eav_times.pop_front());
    foreach (eav_times[i])
      if (time_ns >= eav_times[i] - GUARD_BEFORE_NS && time_ns <= eav_times[i] + GUARD_AFTER_NS)
        return 0;
    return 1;
  endfunction

  function automatic void build_program(video_line item);
    logic [9:0] word;
    logic [17:0] crc;
    for (int s = 0; s < 2; s++) begin
      logic [9:0] words[$];
      crc = pgm_crc[s];
      words.push_back(10'h3ff);
      words.push_back(10'h000);
      words.push_back(10'h000);
      words.push_back(xyz_word(item.f, item.v, 1'b1));
      words.push_back(ln0_word(item.line));
      words.push_back(ln1_word(item.line));
      for (int i = 0; i < 6; i++)
        crc = crc_step(crc, words[i]);
      words.push_back(crc_word(crc[8:0]));
      words.push_back(crc_word(crc[17:9]));
      for (int i = 0; i < item.hanc(); i++)
        words.push_back(s == 0 ? 10'h100 + 10'((i + item.line) % 256) : 10'h180 + 10'((3 * i + item.line) % 256));
      words.push_back(10'h3ff);
      words.push_back(10'h000);
      words.push_back(10'h000);
      words.push_back(xyz_word(item.f, item.v, 1'b0));
      crc = 0;
      for (int i = 0; i < item.active; i++) begin
        word = s == 0 ? 10'h080 + 10'((5 * i + item.line) % 384) : 10'h0c0 + 10'((7 * i + 2 * item.line) % 320);
        words.push_back(word);
        crc = crc_step(crc, word);
      end
      pgm_crc[s] = crc;
      if (s == 0)
        item.y = words;
      else
        item.c = words;
    end
  endfunction

  function automatic bit core_alive();
    return rst_core_n && core_edges >= 3;
  endfunction

  // fill one space with the plan's packets, counting what does not fit
  function automatic int fill_space(word_list words, int first, int length, anc_cand items[$], int blank);
    int filled;
    int cut;
    word_q_t packet;
    filled = 0;
    cut    = 0;
    foreach (items[i]) begin
      packet = items[i].pkt.out_words();
      if (filled + packet.size() > length)
        cut++;
      foreach (packet[k])
        if (filled < length) begin
          words.w[first + filled] = int'(packet[k]);
          filled++;
        end
    end
    for (int k = filled; k < length; k++)
      words.w[first + k] = blank;
    return cut;
  endfunction

  function automatic void build_expected(exp_line item, line_plan plan, bit run_merge);
    video_line  line;
    int         cut;
    logic [17:0] crc;
    line = item.src;
    item.plan = plan;
    for (int s = 0; s < 2; s++) begin
      item.words[s].w.delete();
      for (int i = 0; i < line.total; i++)
        item.words[s].w.push_back(int'(s == 0 ? line.y[i] : line.c[i]));
    end
    if (!item.check)
      return;

    // CRC words follow the previous line's output
    for (int s = 0; s < 2; s++) begin
      if (exp_prev == null || !exp_prev.check) begin
        if (exp_prev != null) begin
          item.words[s].w[6] = -1;
          item.words[s].w[7] = -1;
        end
      end else if (exp_prev.changed[s]) begin
        crc = 0;
        for (int i = exp_prev.src.first_active(); i < exp_prev.src.total; i++)
          crc = crc_step(crc, 10'(exp_prev.words[s].w[i]));
        for (int i = 0; i < 6; i++)
          crc = crc_step(crc, 10'(item.words[s].w[i]));
        item.words[s].w[6] = int'(crc_word(crc[8:0]));
        item.words[s].w[7] = int'(crc_word(crc[17:9]));
      end
    end

    if (!run_merge)
      return;
    cut = 0;
    for (int s = 0; s < 2; s++) begin
      anc_cand hanc_items[$];
      anc_cand vanc_items[$];
      bit      optional;
      if (plan != null && !plan.lost) begin
        hanc_items = plan.list(s, SPACE_HANC).items;
        vanc_items = plan.list(s, SPACE_VANC).items;
      end
      optional = 0;
      foreach (hanc_items[i])
        if (hanc_items[i].optional)
          optional = 1;
      if (optional) begin
        item.match_hanc[s] = 1;
        for (int i = 0; i < line.hanc(); i++)
          item.words[s].w[8 + i] = -2;
      end else
        cut += fill_space(item.words[s], 8, line.hanc(), hanc_items, s == 0 ? 'h040 : 'h200);
      if (vanc_items.size() > 0 && model.verbose)
        $display("MODEL: line %0d %s expects %0d VANC packets (V %0d)", line.line, s ? "C" : "Y", vanc_items.size(), line.v);
      if (vanc_items.size() > 0) begin
        if (line.v) begin
          cut += fill_space(item.words[s], line.first_active(), line.active, vanc_items, s == 0 ? 'h040 : 'h200);
          item.changed[s] = 1;
        end else
          cut += vanc_items.size();
      end
    end
    if (cut > 0) begin
      model.count(CNT_DROP_CUT, line.start_time + line.total * VIDEO_PERIOD_NS, cut);
      if (model.verbose)
        $display("MODEL: %0.1f line %0d cuts %0d packets", $realtime, line.line, cut);
    end
  endfunction

  function automatic void start_line(video_line item);
    exp_line  expected;
    line_plan plan;
    bit       run_merge;
    item.counted = rst_tx_n && tx_edges >= 2;
    expected = new(item);
    expected.check = item.counted && !loose;
    plan = null;
    run_merge = 0;
    if (item.counted) begin
      if (pgm_prev != null && pgm_prev.counted)
        model.line_measured(pgm_prev.total, pgm_prev.hanc(), pgm_prev.active);
      if (core_alive()) begin
        plan = model.line_event(item.line, $realtime);
        run_merge = model.run;
      end
    end
    build_expected(expected, plan, run_merge);
    exp_q.push_back(expected);
    exp_prev = expected;
    pgm_eavs++;
    -> pgm_eav;
  endfunction

  always @(posedge clk_tx) begin
    if (!rst_tx_n)
      tx_edges = 0;
    else if (tx_edges < 1000)
      tx_edges++;
    if (pgm_cur == null || pgm_pos >= pgm_cur.total) begin
      if (pgm_sched.size() == 0)
        schedule_next();
      pgm_prev = pgm_cur;
      pgm_cur  = pgm_sched.pop_front();
      pgm_pos  = 0;
      if ($realtime - pgm_cur.start_time > 0.01 || pgm_cur.start_time - $realtime > 0.01)
        bench_error($sformatf("program schedule slipped: line %0d due at %0t", pgm_cur.line, pgm_cur.start_time));
      build_program(pgm_cur);
      start_line(pgm_cur);
    end
    pgm_y <= pgm_cur.y[pgm_pos];
    pgm_c <= pgm_cur.c[pgm_pos];
    pgm_pos++;
  end

  // ==========================================================================
  // Output monitor and scoreboard
  // ==========================================================================
  int  mon_hist_y[$];
  int  mon_hist_c[$];
  bit  mon_aligned;
  int  mon_ptr;
  real mon_delay;
  bit  mon_delay_known;
  int  region_buf[2][$];
  int  hanc_actual[2][$];
  int  lines_checked;
  int  packets_seen;

  function automatic string region_name(video_line line, int ptr);
    if (ptr < 4)
      return "EAV";
    if (ptr < 6)
      return "LN";
    if (ptr < 8)
      return "CRC";
    if (ptr < line.sav())
      return $sformatf("HANC+%0d", ptr - 8);
    if (ptr < line.first_active())
      return "SAV";
    return $sformatf("active+%0d", ptr - line.first_active());
  endfunction

  bit monitor_paused;

  int mismatch_count[2];
  int mismatch_first[2];
  int mismatch_last[2];

  function automatic void mismatch(exp_line item, int stream, int ptr, int expected, int actual);
    if (mismatch_count[stream] == 0) begin
      sb_errors++;
      bench_error($sformatf("output line %0d %s word %0d (%s): expected %03h, got %03h", item.src.line, stream ? "C" : "Y",
                            ptr, region_name(item.src, ptr), expected, actual));
      mismatch_first[stream] = ptr;
    end
    mismatch_count[stream]++;
    mismatch_last[stream] = ptr;
  endfunction

  function automatic void match_hanc(exp_line item, int stream);
    anc_cand items[$];
    word_q_t packet;
    int      pos;
    bit      same;
    int      blank;
    items = item.plan.list(stream, SPACE_HANC).items;
    blank = stream == 0 ? 'h040 : 'h200;
    pos = 0;
    foreach (items[i]) begin
      packet = items[i].pkt.out_words();
      same = pos + packet.size() <= region_buf[stream].size();
      for (int k = 0; k < packet.size() && same; k++)
        if (region_buf[stream][pos + k] != int'(packet[k]))
          same = 0;
      if (same) begin
        pos += packet.size();
        items[i].pkt.sent_count++;
        items[i].pkt.sent_line = item.plan.seq;
      end else if (!items[i].optional)
        mismatch(item, stream, 8 + pos, int'(packet[0]), region_buf[stream][pos]);
    end
    for (int k = pos; k < region_buf[stream].size(); k++)
      if (region_buf[stream][k] != blank) begin
        mismatch(item, stream, 8 + k, blank, region_buf[stream][k]);
        identify(stream, k);
        break;
      end
    region_buf[stream].delete();
  endfunction

  // the packets that the output line carried in HANC, by name
  function automatic void list_hanc(exp_line item, int stream);
    string text;
    int    pos;
    text = "";
    pos  = 0;
    while (pos + 6 < hanc_actual[stream].size()) begin
      if (hanc_actual[stream][pos] == 0 && hanc_actual[stream][pos + 1] == 'h3ff && hanc_actual[stream][pos + 2] == 'h3ff) begin
        string name;
        name = $sformatf(" ?%02h", hanc_actual[stream][pos + 3] & 'hff);
        foreach (all_packets[i]) begin
          word_q_t packet;
          bit      same;
          if (all_packets[i].stream != stream)
            continue;
          packet = all_packets[i].out_words();
          same = pos + packet.size() <= hanc_actual[stream].size();
          for (int k = 0; k < packet.size() && same; k++)
            if (hanc_actual[stream][pos + k] != int'(packet[k]))
              same = 0;
          if (same) begin
            name = $sformatf(" pkt%0d", all_packets[i].id);
            break;
          end
        end
        text = {text, name};
        pos += 7 + (hanc_actual[stream][pos + 5] & 'hff);
      end else
        pos++;
    end
    $display("       line %0d %s HANC carried:%s", item.src.line, stream ? "C" : "Y", text);
    if (item.plan != null) begin
      text = "";
      foreach (item.plan.lists[stream * 2].items[i])
        text = {text, $sformatf(" pkt%0d", item.plan.lists[stream * 2].items[i].pkt.id)};
      $display("       line %0d %s HANC planned:%s", item.src.line, stream ? "C" : "Y", text);
    end
  endfunction

  // name the received packet whose words stand at this place
  function automatic void identify(int stream, int pos);
    word_q_t packet;
    bit      same;
    foreach (all_packets[i]) begin
      if (all_packets[i].stream != stream)
        continue;
      packet = all_packets[i].out_words();
      same = pos + packet.size() <= region_buf[stream].size();
      for (int k = 0; k < packet.size() && same; k++)
        if (region_buf[stream][pos + k] != int'(packet[k]))
          same = 0;
      if (same) begin
        $display("       it is %s (fate %0d, lines %0d..%0d, floating %0d, sent %0d)", all_packets[i].describe(),
                 all_packets[i].fate, all_packets[i].first_line, all_packets[i].last_line, all_packets[i].floating,
                 all_packets[i].sent_count);
        return;
      end
    end
  endfunction

  function automatic void compare_word(exp_line item, int ptr, int y, int c);
    for (int s = 0; s < 2; s++) begin
      int expected;
      int actual;
      bit trs;
      actual   = s == 0 ? y : c;
      expected = item.words[s].w[ptr];
      trs      = ptr < 6 || (ptr >= item.src.sav() && ptr < item.src.first_active());
      if (ptr >= 8 && ptr < item.src.sav())
        hanc_actual[s].push_back(actual);
      if (!item.check && !trs)
        continue;
      if (expected == -2) begin
        region_buf[s].push_back(actual);
        if (ptr == item.src.sav() - 1)
          match_hanc(item, s);
      end else if (expected >= 0 && actual != expected)
        mismatch(item, s, ptr, expected, actual);
    end
  endfunction

  function automatic void finish_line(exp_line item);
    for (int s = 0; s < 2; s++) begin
      if (mismatch_count[s] > 1 && errors <= 40)
        $display("       line %0d %s: %0d words differ from %s to %s", item.src.line, s ? "C" : "Y", mismatch_count[s],
                 region_name(item.src, mismatch_first[s]), region_name(item.src, mismatch_last[s]));
      if (mismatch_count[s] > 0 && errors <= 40)
        list_hanc(item, s);
      mismatch_count[s] = 0;
      hanc_actual[s].delete();
    end
    if (item.check) begin
      lines_checked++;
      if (item.plan != null && !item.plan.lost)
        for (int s = 0; s < 2; s++)
          for (int p = 0; p < 2; p++)
            packets_seen += item.plan.count(s, p);
    end
  endfunction

  function automatic void monitor_sample(int y, int c);
    exp_line item;
    if (!mon_aligned) begin
      mon_hist_y.push_back(y);
      mon_hist_c.push_back(c);
      if (mon_hist_y.size() > 6) begin
        void'(mon_hist_y.pop_front());
        void'(mon_hist_c.pop_front());
      end
      if (mon_hist_y.size() == 6 && mon_hist_y[0] == 'h3ff && mon_hist_y[1] == 0 && mon_hist_y[2] == 0 &&
          mon_hist_y[3][9] && mon_hist_y[3][6]) begin
        real t0;
        int  line;
        t0   = $realtime - 5 * VIDEO_PERIOD_NS;
        line = int'({mon_hist_y[5][5:2], mon_hist_y[4][8:2]});
        while (exp_q.size() > 0) begin
          if (mon_delay_known ? exp_q[0].src.start_time + mon_delay < t0 - 1.0 : (exp_q[0].src.line != line || !exp_q[0].src.counted))
            void'(exp_q.pop_front());
          else
            break;
        end
        if (exp_q.size() == 0) begin
          bench_error($sformatf("output EAV of line %0d matches no program line", line));
          return;
        end
        item = exp_q[0];
        if (!mon_delay_known) begin
          mon_delay       = t0 - item.src.start_time;
          mon_delay_known = 1;
          $display("NOTE: program to output delay %0.3f ns (%0d clk_tx cycles)", mon_delay, $rtoi(mon_delay / VIDEO_PERIOD_NS + 0.5));
        end else if (item.src.start_time + mon_delay > t0 + 1.0 || item.src.start_time + mon_delay < t0 - 1.0) begin
          sb_errors++;
          bench_error($sformatf("program to output delay changed on line %0d", line));
        end
        mon_aligned = 1;
        mon_ptr     = 0;
        for (int i = 0; i < 6; i++) begin
          compare_word(item, mon_ptr, mon_hist_y[i], mon_hist_c[i]);
          mon_ptr++;
        end
      end
      return;
    end
    if (exp_q.size() == 0) begin
      bench_error("output ran ahead of the program");
      mon_aligned = 0;
      return;
    end
    item = exp_q[0];
    compare_word(item, mon_ptr, y, c);
    mon_ptr++;
    if (mon_ptr >= item.src.total) begin
      finish_line(item);
      void'(exp_q.pop_front());
      mon_ptr = 0;
    end
  endfunction

  always @(negedge clk_tx) begin
    // test_mode opens every register group gate, so the output means nothing
    if (monitor_paused) begin
      mon_aligned = 0;
      mon_hist_y.delete();
      mon_hist_c.delete();
      region_buf[0].delete();
      region_buf[1].delete();
    end else
    if (!rst_tx_n) begin
      if (tx_y !== 10'd0 || tx_c !== 10'd0)
        bench_error($sformatf("tx_y/tx_c not 0 in transmit reset: %03h %03h", tx_y, tx_c));
      mon_aligned = 0;
      mon_hist_y.delete();
      mon_hist_c.delete();
      region_buf[0].delete();
      region_buf[1].delete();
    end else if ($isunknown({tx_y, tx_c})) begin
      if (mon_aligned)
        bench_error("tx_y/tx_c unknown");
    end else begin
      monitor_sample(int'(tx_y), int'(tx_c));
      count_packets(0, tx_y);
      count_packets(1, tx_c);
    end
  end

  // ==========================================================================
  // Output packet count
  // ==========================================================================
  // Packets that leave whole, with a good CS, on either stream. A TRS ends
  // the packet in progress; neither 3FFh nor a TRS occurs inside a packet.
  int         complete_packets;
  int         out_state[2];
  int         out_index[2];
  int         out_left[2];
  logic [8:0] out_sum[2];
  logic [9:0] out_last[2][2];

  function automatic void count_packets(int s, logic [9:0] word);
    if (out_last[s][1] == 10'h3ff && out_last[s][0] == 10'h000 && word == 10'h000)
      out_state[s] = 0;
    else
      case (out_state[s])
        0: if (out_last[s][1] == 10'h000 && out_last[s][0] == 10'h3ff && word == 10'h3ff) begin
          out_state[s] = 1;
          out_index[s] = 0;
          out_sum[s]   = 0;
        end
        1: begin
          out_sum[s] += word[8:0];
          out_index[s]++;
          if (out_index[s] == 3) begin
            out_left[s]  = int'(word[7:0]);
            out_state[s] = out_left[s] > 0 ? 2 : 3;
          end
        end
        2: begin
          out_sum[s] += word[8:0];
          out_left[s]--;
          if (out_left[s] == 0)
            out_state[s] = 3;
        end
        default: begin
          if (word == checksum_word(out_sum[s]))
            complete_packets++;
          out_state[s] = 0;
        end
      endcase
    out_last[s][1] = out_last[s][0];
    out_last[s][0] = word;
  endfunction

  // lines already in flight become unchecked
  function automatic void loosen_pending();
    foreach (exp_q[i])
      exp_q[i].check = 0;
    if (exp_prev != null)
      exp_prev.check = 0;
  endfunction

  // ==========================================================================
  // Received video and packets
  // ==========================================================================
  rx_request rx_queue[2][$];
  rx_line    rx_cur;
  int        rx_pos;
  int        rx_edges;
  int        rx_total    = 1100;
  int        rx_active   = 60;
  bit        rx_v        = 0;
  int        traffic     = TRAFFIC_OFF;
  anc_packet rx_open[2];
  anc_packet rx_cut_end[2];
  bit        decoy;
  real       rx_align_time = -1.0;

  function automatic anc_packet make_packet(int stream, int space, logic [7:0] did, logic [7:0] sdid, int count);
    anc_packet packet;
    packet_count++;
    packet = new(packet_count, stream, space, did, sdid, count);
    all_packets.push_back(packet);
    return packet;
  endfunction

  function automatic rx_request send(anc_packet packet, real not_before = 0.0);
    rx_request request;
    request = new(packet);
    request.not_before = not_before;
    rx_queue[packet.stream].push_back(request);
    return request;
  endfunction

  function automatic int small_count();
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < 4)
      return 255;
    if (roll < 12)
      return $urandom_range(60, 160);
    return $urandom_range(0, 40);
  endfunction

  // traffic made on demand for the run's mix
  function automatic rx_request generate_request(int stream, int space);
    anc_packet packet;
    rx_request made;
    int        roll;
    int        pick;
    if (space != SPACE_HANC)
      return null;
    roll = $urandom_range(0, 99);
    pick = $urandom_range(0, 15);
    case (traffic)
      TRAFFIC_MIX: begin
        if (roll < 28)
          packet = make_packet(stream, space, 8'h42, 8'(pick % 4), small_count());
        else if (roll < 50)
          packet = make_packet(stream, space, 8'h41, 8'(8'h10 + pick), $urandom_range(0, 60));
        else if (roll < 57)
          packet = make_packet(stream, space, 8'h43, 8'h01, small_count());
        else if (roll < 62)
          packet = make_packet(stream, space, 8'h43, 8'(2 + pick % 2), small_count());
        else if (roll < 67)
          packet = make_packet(stream, space, 8'h85, 8'($urandom_range(0, 255)), small_count());
        else if (roll < 72)
          packet = make_packet(stream, space, 8'h44, 8'h01, small_count());
        else if (roll < 76)
          packet = make_packet(stream, space, 8'h45, 8'h01, small_count());
        else if (roll < 80)
          packet = make_packet(stream, space, 8'h46, 8'h01, small_count());
        else
          packet = make_packet(stream, space, 8'(8'h70 + pick), 8'($urandom_range(0, 255)), small_count());
      end
      TRAFFIC_UNMATCHED:
        packet = make_packet(stream, space, 8'(8'h70 + pick), 8'($urandom_range(0, 255)), $urandom_range(0, 40));
      TRAFFIC_RATE: begin
        if (roll < 6)
          packet = make_packet(stream, space, 8'h42, 8'(pick % 4), $urandom_range(0, 3));
        else
          packet = make_packet(stream, space, 8'(8'h70 + pick), 8'($urandom_range(0, 255)), $urandom_range(0, 3));
        if (roll >= 6 && roll < 30)
          packet.did_word[8] = ~packet.did_word[8];
        if (roll >= 6 && roll < 30)
          packet.did_word[9] = ~packet.did_word[9];
      end
      TRAFFIC_PASS: begin
        if (roll < 80)
          packet = make_packet(stream, space, 8'h42, 8'(pick % 4), $urandom_range(0, 60));
        else
          packet = make_packet(stream, space, 8'(8'h70 + pick), 8'h00, $urandom_range(0, 60));
      end
      default:
        return null;
    endcase
    made = new(packet);
    return made;
  endfunction

  // --------------------------------------------------------------------------
  // Filled lines of the power runs
  // --------------------------------------------------------------------------
  // Each receive line starts about 120 words after a program EAV, so that all
  // its packets reach the writer within that program line and are queued for
  // the line two ahead. TRAFFIC_FULL fills that line to the queue's capacity
  // with packets that pass, and TRAFFIC_QUIET fills the same spaces with
  // packets that match no entry.
  typedef int length_q_t[$];

  bit fill_vanc;
  int fill_count;
  bit fill_shown[2];

  function automatic bit filling();
    return traffic == TRAFFIC_FULL || traffic == TRAFFIC_QUIET;
  endfunction

  function automatic video_line line_ahead(int count);
    while (pgm_sched.size() < count)
      schedule_next();
    return pgm_sched[count - 1];
  endfunction

  function automatic length_q_t even_parts(int total, int count);
    length_q_t parts;
    for (int i = 0; i < count; i++)
      parts.push_back(total / count + (i < total % count ? 1 : 0));
    return parts;
  endfunction

  // words from the first active word to the guard before the next program EAV
  function automatic int vanc_room(rx_line line);
    int last;
    last = line.total;
    foreach (eav_times[i])
      if (eav_times[i] > line.start_time + 1.0) begin
        last = $rtoi((eav_times[i] - GUARD_BEFORE_NS - line.start_time) / rx_period_ns) - 2;
        break;
      end
    if (last > line.total)
      last = line.total;
    return last - (8 + line.hanc() + 4);
  endfunction

  function automatic void fill_packet(anc_packet packet);
    rx_request request;
    if (packet.dc() != packet.udw.size())
      bench_error($sformatf("fill packet of DC %0d is out of range", packet.udw.size()));
    request = send(packet);
    request.any_order = 1;
    fill_count++;
  endfunction

  // random packets of DC 0 to 40 that no entry matches, the last one sized
  // to end on the space's last word
  function automatic void fill_unmatched(int stream, int space, int length);
    int left;
    int count;
    left = length;
    while (left >= 7) begin
      count = left <= 54 ? left - 7 : $urandom_range(0, 40);
      fill_packet(make_packet(stream, space, 8'(8'h70 + $urandom_range(0, 15)), 8'($urandom_range(0, 255)), count));
      left -= count + 7;
    end
  endfunction

  function automatic void fill_line(rx_line line);
    length_q_t hanc;
    length_q_t vanc;
    int        entries;
    int        words;
    int        room;
    if (line.total != rx_total || line.start_time - pgm_cur.start_time < 100.0 * VIDEO_PERIOD_NS ||
        line.start_time - pgm_cur.start_time > 140.0 * VIDEO_PERIOD_NS) begin
      bench_error($sformatf("receive line of %0d words at %0.1f ns is not aligned to program line %0d", line.total,
                            line.start_time, pgm_cur.line));
      return;
    end
    room = line.v ? vanc_room(line) : 0;
    if (traffic == TRAFFIC_QUIET) begin
      for (int s = 0; s < 2; s++) begin
        fill_unmatched(s, SPACE_HANC, line.hanc());
        fill_unmatched(s, SPACE_VANC, room);
      end
      return;
    end

    // A slot takes 16 descriptors and a ring 511 entries, so a V = 1 line
    // carries four HANC and four VANC packets a stream, the VANC ones as long
    // as the entries that HANC leaves allow (DC 3e - 3 fills e entries).
    hanc    = even_parts(line.hanc(), line.v ? 4 : 8);
    entries = 0;
    foreach (hanc[i])
      entries += (hanc[i] - 2) / 3;
    if (line.v) begin
      vanc  = even_parts((RING_ENTRIES - 1 - 2 * entries) / 2, 4);
      words = 0;
      foreach (vanc[i]) begin
        vanc[i] = 3 * vanc[i] + 4;
        words  += vanc[i];
      end
      if (words > room)
        bench_error($sformatf("VANC fill of %0d words exceeds the %0d words before the guard", words, room));
    end
    for (int s = 0; s < 2; s++) begin
      foreach (hanc[i])
        fill_packet(make_packet(s, SPACE_HANC, 8'h42, 8'(i % 4), hanc[i] - 7));
      foreach (vanc[i])
        fill_packet(make_packet(s, SPACE_VANC, 8'h61, 8'h01, vanc[i] - 7));
    end
    if (!fill_shown[line.v]) begin
      fill_shown[line.v] = 1;
      words = 0;
      foreach (vanc[i]) begin
        words   += vanc[i];
        entries += (vanc[i] - 2) / 3;
      end
      $display("NOTE: V = %0d line filled with %0d HANC packets (%0d words) and %0d VANC packets (%0d words) a stream, %0d ring entries",
               line.v, hanc.size(), line.hanc(), vanc.size(), words, 2 * entries);
    end
  endfunction

  function automatic int first_index(rx_line line, real time_ns);
    real offset;
    offset = (time_ns - line.start_time) / rx_period_ns;
    if (offset <= 0.0)
      return 0;
    return $rtoi(offset - 0.001) + 1;
  endfunction

  // Y and C events a few cycles apart may reach the writer in either order,
  // which decides the packet that a nearly full slot or ring refuses.
  function automatic bit apart_from_y(rx_line line, int header, int finish);
    foreach (line.headers[0].at[position])
      if (header > position - 16 && header < position + 16)
        return 0;
    foreach (line.ends[0].at[position])
      if (finish > position - 16 && finish < position + 16)
        return 0;
    return 1;
  endfunction

  // lay the queued packets of one stream into one space of a receive line
  function automatic void place(rx_line line, int stream, int first, int last, int space);
    int        pos;
    int        at;
    int        length;
    int        header;
    int        finish;
    bit        found;
    rx_request request;
    word_q_t   words;
    pos = first;
    forever begin
      if (rx_queue[stream].size() == 0) begin
        rx_request made;
        made = generate_request(stream, space);
        if (made == null)
          return;
        rx_queue[stream].push_back(made);
      end
      request = rx_queue[stream][0];
      if (request.pkt.space != space)
        return;
      length = request.cut_len > 0 ? request.cut_len : request.pkt.length();
      found  = 0;
      if (request.exact_time >= 0.0) begin
        at = first_index(line, request.exact_time);
        if (at >= last)
          return;
        if (at < pos || at + length > last) begin
          bench_error($sformatf("packet %0d cannot be placed at %0t", request.pkt.id, request.exact_time));
          void'(rx_queue[stream].pop_front());
          continue;
        end
        found = 1;
      end else begin
        at = pos;
        if (line.start_time + at * rx_period_ns < request.not_before) begin
          int wanted;
          wanted = first_index(line, request.not_before);
          if (wanted > at)
            at = wanted;
        end
        if (request.cut_len > 0) begin
          if (at > last - length)
            return;
          at = last - length;
        end
        for (; at + length <= last; at++) begin
          header = at + 3;
          finish = request.cut_len > 0 ? last : at + length - 1;
          if (request.unsafe_ok ||
              (time_safe(line.start_time + header * rx_period_ns) && time_safe(line.start_time + finish * rx_period_ns) &&
               (stream == 0 || request.any_order || apart_from_y(line, header, finish)))) begin
            found = 1;
            break;
          end
          if (request.cut_len > 0)
            break;
        end
      end
      if (!found)
        return;
      header = at + 3;
      finish = request.cut_len > 0 ? last : at + length - 1;
      if (request.target_line >= 0)
        request.pkt.set_sdid(8'(request.target_base + request.target_line -
                                open_at(line.start_time + header * rx_period_ns)));
      if (request.unsafe_ok &&
          !(time_safe(line.start_time + header * rx_period_ns) && time_safe(line.start_time + finish * rx_period_ns)))
        request.pkt.floating = 1;
      if (request.cut_len > 0)
        request.pkt.cut_after = request.cut_len;
      words = request.pkt.rx_words();
      foreach (words[k])
        line.words[stream][at + k] = words[k];
      line.starts[stream].at[at]      = request.pkt;
      line.headers[stream].at[header] = request.pkt;
      if (finish < line.total)
        line.ends[stream].at[finish] = request.pkt;
      else
        line.tail_end[stream] = request.pkt;
      void'(rx_queue[stream].pop_front());
      pos = at + length + request.gap_after;
      if (pos >= last)
        return;
    end
  endfunction

  // the first open line that a header at this time will see
  function automatic int open_at(real time_ns);
    int events;
    events = 0;
    foreach (eav_times[i])
      if (eav_times[i] > $realtime + 0.5 && eav_times[i] < time_ns)
        events++;
    return model.open_line() + events;
  endfunction

  function automatic rx_line build_rx_line();
    rx_line    line;
    int        sav;
    int        total;
    bit        v;
    int        number;
    video_line target;
    total  = rx_total;
    v      = rx_v;
    number = 300;

    // one line of another length puts the next line start at rx_align_time
    if (rx_align_time > $realtime) begin
      total = $rtoi((rx_align_time - $realtime) / rx_period_ns + 0.5);
      while (total < rx_active + 64)
        total += rx_total;
      rx_align_time = -1.0;
    end

    // a filled line takes the number and V of the program line it feeds
    if (filling()) begin
      target = line_ahead(2);
      number = target.line;
      v      = fill_vanc && target.v;
    end
    line = new(total, rx_active, v);
    line.start_time = $realtime;
    sav = 8 + line.hanc();
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < line.total; i++)
        line.words[s].push_back(s == 0 ? 10'h040 : 10'h200);
      line.words[s][0] = 10'h3ff;
      line.words[s][1] = 10'h000;
      line.words[s][2] = 10'h000;
      line.words[s][3] = xyz_word(1'b0, line.v, 1'b1);
      line.words[s][4] = ln0_word(number);
      line.words[s][5] = ln1_word(number);
      line.words[s][6] = 10'h200;
      line.words[s][7] = 10'h200;
      line.words[s][sav]     = 10'h3ff;
      line.words[s][sav + 1] = 10'h000;
      line.words[s][sav + 2] = 10'h000;
      line.words[s][sav + 3] = xyz_word(1'b0, line.v, 1'b0);
      if (!line.v) begin
        for (int i = sav + 4; i < line.total; i++)
          line.words[s][i] = 10'h100 + 10'((i * 3) % 512);
        if (decoy) begin
          anc_packet fake;
          word_q_t   words;
          fake = new(0, s, SPACE_HANC, 8'h42, 8'h00, 4);
          words = fake.rx_words();
          foreach (words[k])
            line.words[s][sav + 10 + k] = words[k];
        end
      end
    end
    if (filling())
      fill_line(line);
    for (int s = 0; s < 2; s++) begin
      place(line, s, 8, sav, SPACE_HANC);
      if (line.v)
        place(line, s, sav + 4, line.total, SPACE_VANC);
    end
    if (filling() && (rx_queue[0].size() > 0 || rx_queue[1].size() > 0)) begin
      bench_error($sformatf("fill of line %0d left %0d Y and %0d C packets unplaced", number, rx_queue[0].size(),
                            rx_queue[1].size()));
      rx_queue[0].delete();
      rx_queue[1].delete();
    end
    return line;
  endfunction

  function automatic bit rx_counted();
    return rst_rx_n && rx_edges >= 2;
  endfunction

  // Y's events of a word come before C's, as the writer takes Y's end first.
  function automatic void rx_events(int pos);
    for (int s = 0; s < 2; s++) begin
      anc_packet packet;
      if (pos == 0 && rx_cut_end[s] != null) begin
        if (rx_counted())
          model.rx_end(rx_cut_end[s], $realtime);
        rx_cut_end[s] = null;
        rx_open[s] = null;
      end
      if (rx_cur.starts[s].at.exists(pos))
        rx_open[s] = rx_cur.starts[s].at[pos];
      if (rx_cur.headers[s].at.exists(pos)) begin
        packet = rx_cur.headers[s].at[pos];
        if (rx_counted() && packet.fate == FATE_NONE)
          model.rx_header(packet, $realtime);
        else if (packet.fate == FATE_NONE)
          packet.fate = FATE_LOST;
      end
      if (rx_cur.ends[s].at.exists(pos)) begin
        packet = rx_cur.ends[s].at[pos];
        if (rx_counted())
          model.rx_end(packet, $realtime);
        else
          model.rx_lost(packet);
        rx_open[s] = null;
      end
    end
  endfunction

  always @(posedge clk_rx) begin
    if (!rst_rx_n)
      rx_edges = 0;
    else if (rx_edges < 1000)
      rx_edges++;
    if (rx_cur == null || rx_pos >= rx_cur.total) begin
      // a packet cut by the EAV ends at the first word of the next line
      for (int s = 0; s < 2; s++)
        rx_cut_end[s] = rx_cur == null ? null : rx_cur.tail_end[s];
      rx_cur = build_rx_line();
      rx_pos = 0;
    end
    rx_y <= rx_cur.words[0][rx_pos];
    rx_c <= rx_cur.words[1][rx_pos];
    rx_events(rx_pos);
    rx_pos++;
  end

  // packets caught by a reset of the receive side or of the core
  function automatic void lose_open_packets();
    for (int s = 0; s < 2; s++) begin
      if (rx_open[s] != null) begin
        if (rx_open[s].fate == FATE_NONE)
          rx_open[s].fate = FATE_LOST;
        model.rx_lost(rx_open[s]);
      end
    end
  endfunction

  // ==========================================================================
  // Configuration link
  // ==========================================================================
  int          core_edges;
  logic [9:0]  resp_words[$];
  logic [39:0] responses[$];
  real         last_accept;
  int          host_words;
  bit          out_was_waiting;
  logic [9:0]  out_waiting_data;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_edges <= 0;
    else if (core_edges < 1000)
      core_edges <= core_edges + 1;
  end

  // outputs are sampled mid-cycle, where they hold until the next edge
  always @(negedge clk_core) begin
    #0.5;
    if (!rst_core_n || core_edges < 2) begin
      if (cfg_in_ready === 1'b1)
        bench_error("cfg_in_ready high while the core is in reset");
      if (cfg_out_valid === 1'b1 && !rst_core_n)
        bench_error("cfg_out_valid high while the core is in reset");
    end
    if (rst_core_n && cfg_out_valid === 1'b1) begin
      if (out_was_waiting && cfg_out_data !== out_waiting_data)
        bench_error("cfg_out_data changed before it was accepted");
      if (cfg_out_ready) begin
        resp_words.push_back(cfg_out_data);
        parse_response();
        out_was_waiting = 0;
      end else begin
        out_was_waiting  = 1;
        out_waiting_data = cfg_out_data;
      end
    end else begin
      if (out_was_waiting && rst_core_n)
        bench_error("cfg_out_valid fell before the word was accepted");
      out_was_waiting = 0;
    end
  end

  function automatic void parse_response();
    logic [8:0] sum;
    if (resp_words.size() == 1 && resp_words[0] != 10'h000) begin
      void'(resp_words.pop_front());
      bench_error("response word outside a packet");
      return;
    end
    if (resp_words.size() == 3 && !(resp_words[1] == 10'h3ff && resp_words[2] == 10'h3ff)) begin
      bench_error("response without an ADF");
      resp_words.delete();
      return;
    end
    if (resp_words.size() < 12)
      return;
    sum = 0;
    for (int i = 3; i < 11; i++) begin
      sum = sum + resp_words[i][8:0];
      if (!parity_ok(resp_words[i]))
        bench_error($sformatf("response word %0d parity: %03h", i, resp_words[i]));
    end
    if (resp_words[3][7:0] != 8'h50 || resp_words[4][7:0] != 8'h82 || resp_words[5][7:0] != 8'd5)
      bench_error($sformatf("response header %03h %03h %03h", resp_words[3], resp_words[4], resp_words[5]));
    if (resp_words[11] != checksum_word(sum))
      bench_error($sformatf("response checksum %03h, expected %03h", resp_words[11], checksum_word(sum)));
    responses.push_back({resp_words[6][7:0], resp_words[10][7:0], resp_words[9][7:0], resp_words[8][7:0], resp_words[7][7:0]});
    resp_words.delete();
  endfunction

  task automatic cfg_put(input logic [9:0] word);
    @(negedge clk_core);
    cfg_in_data  = word;
    cfg_in_valid = 1;
    #0.5;
    while (cfg_in_ready !== 1'b1) begin
      @(negedge clk_core);
      #0.5;
    end
    @(posedge clk_core);
    last_accept = $realtime;
    host_words++;
    #1.0;
    cfg_in_valid = 0;
  endtask

  function automatic word_q_t host_packet(logic [7:0] sdid, logic [7:0] bytes[$]);
    word_q_t    words;
    logic [8:0] sum;
    words.push_back(10'h000);
    words.push_back(10'h3ff);
    words.push_back(10'h3ff);
    words.push_back(with_parity(8'h50));
    words.push_back(with_parity(sdid));
    words.push_back(with_parity(8'(bytes.size())));
    foreach (bytes[i])
      words.push_back(with_parity(bytes[i]));
    sum = 0;
    for (int i = 3; i < words.size(); i++)
      sum = sum + words[i][8:0];
    words.push_back(checksum_word(sum));
    return words;
  endfunction

  task automatic cfg_send(input word_q_t words);
    foreach (words[i])
      cfg_put(words[i]);
  endtask

  task automatic host_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes[$];
    bytes = '{address, data[7:0], data[15:8], data[23:16], data[31:24]};
    cfg_send(host_packet(8'h01, bytes));
    model.write(address, data, last_accept);
  endtask

  task automatic host_read_request(input logic [7:0] address, output real accept_time);
    logic [7:0] bytes[$];
    bytes = '{address};
    cfg_send(host_packet(8'h02, bytes));
    accept_time = last_accept;
  endtask

  task automatic wait_response(input logic [7:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (responses.size() == 0) begin
      bench_error($sformatf("no response to the read of %02h", address));
      data = 'x;
      return;
    end
    if (responses[0][39:32] != address)
      bench_error($sformatf("response for %02h, expected %02h", responses[0][39:32], address));
    data = responses[0][31:0];
    void'(responses.pop_front());
  endtask

  task automatic host_read(input logic [7:0] address, output logic [31:0] data, output real accept_time);
    host_read_request(address, accept_time);
    wait_response(address, data);
  endtask

  function automatic void judge_read(logic [7:0] address, logic [31:0] data, real accept_time, bit exact);
    logic [31:0] low;
    logic [31:0] high;
    model.expect_read(address, accept_time, low, high);
    if ($isunknown(data) || data < low || data > high)
      bench_error($sformatf("register %02h read %08h, expected %08h..%08h", address, data, low, high));
    else if (exact && low != high)
      bench_error($sformatf("register %02h not settled for an exact check (%0d..%0d)", address, low, high));
  endfunction

  task automatic check_read(input logic [7:0] address, input bit exact = 0);
    logic [31:0] data;
    real         accept_time;
    if (address == 8'h03) begin
      @(pgm_eav);
      #2500.0;
    end
    if (exact && address >= 8'h10 && address <= 8'h18)
      #(COUNT_LATENCY_NS);
    host_read(address, data, accept_time);
    judge_read(address, data, accept_time, exact);
  endtask

  task automatic check_counters(input bit exact);
    if (exact)
      #(COUNT_LATENCY_NS);
    for (int address = 8'h10; address <= 8'h18; address++)
      check_read(8'(address), exact);
  endtask

  task automatic clear_counters();
    for (int address = 8'h10; address <= 8'h18; address++)
      host_write(8'(address), 0);
  endtask

  task automatic print_counters();
    logic [31:0] data;
    real         accept_time;
    string       names[9];
    names = '{"ERR_Y", "ERR_C", "DROP_QUEUE", "DROP_LATE", "DROP_CAND", "DROP_CUT", "HOST_ERR", "QUEUED", "PLAN_MAX"};
    #(COUNT_LATENCY_NS);
    for (int i = 0; i < 9; i++) begin
      host_read(8'(8'h10 + i), data, accept_time);
      judge_read(8'(8'h10 + i), data, accept_time, 1);
      $display("NOTE: %-10s %0d", names[i], data);
    end
  endtask

  // ==========================================================================
  // Filter table
  // ==========================================================================
  function automatic logic [31:0] entry(logic [7:0] did, logic [7:0] sdid, bit type1, bit en_y, bit en_c,
                                        int action, bit keep, int pclass, int offset);
    return {4'h0, 4'(offset), 2'(pclass), keep, 2'(action), en_c, en_y, type1, sdid, did};
  endfunction

  function automatic logic [31:0] standard_entry(int index);
    if (index < 16)
      return entry(8'h41, 8'(8'h10 + index), 0, 1, 1, 2, 0, index % 4, index);
    case (index)
      16, 17, 18, 19: return entry(8'h42, 8'(index - 16), 0, 1, 1, 0, 0, index - 16, 0);
      20: return entry(8'h43, 8'h01, 0, 1, 1, 1, 1, 1, 0);
      21: return entry(8'h43, 8'h02, 0, 1, 1, 1, 0, 0, 0);
      22: return entry(8'h43, 8'h03, 0, 1, 1, 3, 0, 0, 0);
      23: return entry(8'h85, 8'h55, 1, 1, 1, 0, 0, 2, 0);
      24: return entry(8'h44, 8'h01, 0, 1, 0, 0, 0, 0, 0);
      25: return entry(8'h44, 8'h01, 0, 0, 1, 2, 0, 1, 3);
      26: return entry(8'h45, 8'h01, 0, 0, 0, 0, 0, 3, 0);
      27: return entry(8'h45, 8'h01, 0, 1, 1, 1, 1, 2, 0);
      28: return entry(8'h46, 8'h01, 0, 1, 1, 0, 0, 3, 0);
      29: return entry(8'h46, 8'h01, 0, 1, 1, 2, 0, 0, 5);
      30: return entry(8'h47, 8'he0, 0, 1, 1, 0, 0, 1, 0);
      31: return entry(8'h61, 8'h01, 0, 1, 1, 0, 0, 0, 0);
      32: return entry(8'h62, 8'h01, 0, 1, 1, 2, 0, 2, 2);
      default: return 0;
    endcase
  endfunction

  task automatic configure(input logic [3:0] carry, input logic [3:0] hold, input int entries = FILTER_ENTRIES);
    for (int i = 0; i < entries; i++)
      host_write(8'(8'h40 + i), standard_entry(i));
    host_write(8'h02, {24'd0, hold, carry});
    host_write(8'h01, 1);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_lines(input int count);
    repeat (count)
      @(pgm_eav);
  endtask

  // wait until the program driver is at a given word of its line
  task automatic wait_pgm_word(input int word);
    do
      @(posedge clk_tx);
    while (pgm_pos != word + 1);
  endtask

  task automatic bring_up(input int total, input int active, input int first_line = 100, input int frame = 1125);
    sched_line   = first_line - 1;
    sched_total  = total;
    sched_active = active;
    sched_frame  = frame;
    #100.0;
    rst_core_n = 1;
    #37.0;
    rst_rx_n = 1;
    #23.0;
    rst_tx_n = 1;
    wait_lines(4);
  endtask

  // wait until every requested packet has been laid into a receive line
  task automatic wait_sent(input int max_lines);
    int lines;
    lines = 0;
    while ((rx_queue[0].size() > 0 || rx_queue[1].size() > 0) && lines < max_lines) begin
      @(pgm_eav);
      lines++;
    end
    if (rx_queue[0].size() > 0 || rx_queue[1].size() > 0)
      bench_error($sformatf("%0d Y and %0d C packets still unsent after %0d lines", rx_queue[0].size(),
                            rx_queue[1].size(), max_lines));
  endtask

  task automatic drain(input int count);
    traffic = TRAFFIC_OFF;
    wait_lines(count);
  endtask

  task automatic finish_test();
    int floating_sent;
    int floating_total;
    wait_lines(2);
    foreach (all_packets[i]) begin
      if (all_packets[i].sent_count > 1)
        bench_error($sformatf("%s sent %0d times", all_packets[i].describe(), all_packets[i].sent_count));
      if (all_packets[i].floating) begin
        floating_total++;
        floating_sent += all_packets[i].sent_count;
      end
    end
    if (model.problems > 0)
      bench_error($sformatf("%0d model problems", model.problems));
    for (int s = 0; s < 2; s++)
      if (rx_queue[s].size() > 0)
        bench_error($sformatf("%0d %s packets were never sent", rx_queue[s].size(), s ? "C" : "Y"));
    $display("NOTE: %0d output lines checked, %0d packets placed, %0d received packets, %0d mismatches",
             lines_checked, packets_seen, packet_count, sb_errors);
    if (floating_total > 0)
      $display("NOTE: %0d of %0d undetermined packets were sent", floating_sent, floating_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // resets: bit 0 core, bit 1 rx, bit 2 tx
  task automatic assert_resets(input int which);
    if (which & 1) begin
      rst_core_n = 0;
      model.reset_core($realtime);
      lose_open_packets();
    end
    if (which & 2) begin
      rst_rx_n = 0;
      lose_open_packets();
    end
    if (which & 4) begin
      rst_tx_n = 0;
      model.reset_tx();
      if (pgm_cur != null)
        pgm_cur.counted = 0;
    end
  endtask

  task automatic release_resets(input int which);
    if (which & 1)
      rst_core_n = 1;
    if (which & 2)
      rst_rx_n = 1;
    if (which & 4)
      rst_tx_n = 1;
  endtask

  // ==========================================================================
  // RTL probes
  // ==========================================================================
  // The scan_hold and fifo_full runs look inside the design, which only
  // tb/run.sh builds (RTL_PROBES). Without it scan_hold fails and fifo_full
  // checks the ports alone.
`ifdef RTL_PROBES
  localparam int MACROS = 9;

  // macro ports while scan_en is 1: index 8 is the descriptor memory
  bit   hold_watch;
  int   hold_edges[MACROS][2];
  int   hold_selected[MACROS][2];
  int   hold_changed[MACROS];
  int   hold_filled[MACROS];
  event hold_snapshot;
  event hold_compare;

  function automatic void hold_edge(int macro, int port, logic csb);
    if (!hold_watch)
      return;
    hold_edges[macro][port]++;
    if (csb !== 1'b1) begin
      hold_selected[macro][port]++;
      if (hold_selected[macro][port] <= 2)
        bench_error($sformatf("%s port %0d selected (csb%0d %b) while scan_en is 1",
                              macro < 8 ? $sformatf("u_bank[%0d].u_ram", macro) : "u_desc.u_ram", port, port, csb));
    end
  endfunction

  function automatic void hold_word(int macro, int address, logic [31:0] now, logic [31:0] saved);
    if (now === saved)
      return;
    hold_changed[macro]++;
    if (hold_changed[macro] <= 2)
      bench_error($sformatf("%s word %0d changed while scan_en was 1: %08h, saved %08h",
                            macro < 8 ? $sformatf("u_bank[%0d].u_ram", macro) : "u_desc.u_ram", address, now, saved));
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_bank_probe
    logic [31:0] saved [512];

    always @(hold_snapshot) begin
      hold_filled[b] = 0;
      foreach (saved[a]) begin
        saved[a] = dut.u_bank[b].u_ram.mem[a];
        if (saved[a] != 0)
          hold_filled[b]++;
      end
    end

    always @(hold_compare)
      foreach (saved[a])
        hold_word(b, a, dut.u_bank[b].u_ram.mem[a], saved[a]);

    always @(posedge dut.u_bank[b].u_ram.clk0)
      hold_edge(b, 0, dut.u_bank[b].u_ram.csb0);

    always @(posedge dut.u_bank[b].u_ram.clk1)
      hold_edge(b, 1, dut.u_bank[b].u_ram.csb1);
  end

  logic [31:0] desc_saved [256];

  always @(hold_snapshot) begin
    hold_filled[8] = 0;
    foreach (desc_saved[a]) begin
      desc_saved[a] = dut.u_desc.u_ram.mem[a];
      if (desc_saved[a] != 0)
        hold_filled[8]++;
    end
  end

  always @(hold_compare)
    foreach (desc_saved[a])
      hold_word(8, a, dut.u_desc.u_ram.mem[a], desc_saved[a]);

  always @(posedge dut.u_desc.u_ram.clk0)
    hold_edge(8, 0, dut.u_desc.u_ram.csb0);

  always @(posedge dut.u_desc.u_ram.clk1)
    hold_edge(8, 1, dut.u_desc.u_ram.csb1);

  // a write or read registered at the last edge, seen at the macro pins
  function automatic bit write_registered();
    for (int b = 0; b < 8; b++)
      if (bank_csb0(b) == 1'b0)
        return 1;
    return dut.u_desc.u_ram.csb0 == 1'b0;
  endfunction

  function automatic bit read_registered();
    for (int b = 0; b < 8; b++)
      if (bank_csb1(b) == 1'b0)
        return 1;
    return dut.u_desc.u_ram.csb1 == 1'b0;
  endfunction

  function automatic logic bank_csb0(int b);
    case (b)
      0: return dut.u_bank[0].u_ram.csb0;
      1: return dut.u_bank[1].u_ram.csb0;
      2: return dut.u_bank[2].u_ram.csb0;
      3: return dut.u_bank[3].u_ram.csb0;
      4: return dut.u_bank[4].u_ram.csb0;
      5: return dut.u_bank[5].u_ram.csb0;
      6: return dut.u_bank[6].u_ram.csb0;
      default: return dut.u_bank[7].u_ram.csb0;
    endcase
  endfunction

  function automatic logic bank_csb1(int b);
    case (b)
      0: return dut.u_bank[0].u_ram.csb1;
      1: return dut.u_bank[1].u_ram.csb1;
      2: return dut.u_bank[2].u_ram.csb1;
      3: return dut.u_bank[3].u_ram.csb1;
      4: return dut.u_bank[4].u_ram.csb1;
      5: return dut.u_bank[5].u_ram.csb1;
      6: return dut.u_bank[6].u_ram.csb1;
      default: return dut.u_bank[7].u_ram.csb1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // rx FIFO
  // --------------------------------------------------------------------------
  // The bench keeps its own copy of the entries in flight, so an entry that
  // is written over before it is read shows even where full is wrong.
  bit          fifo_watch;
  logic [25:0] fifo_copy[$];
  int          fifo_writes;
  int          fifo_pops;
  int          fifo_full_edges;
  int          fifo_most;
  int          fifo_lost[2];
  int          fifo_aborts[2];
  int          fifo_words[2];
  int          fifo_first_loss = 1000;
  bit          fifo_abort_due[2];
  anc_packet   fifo_hit[$];

  always @(posedge clk_rx) begin
    logic [12:0] lane[2];
    bit          write;
    bit          clear;
    if (fifo_watch) begin
      lane[0] = dut.u_rx_fifo.lane[0];
      lane[1] = dut.u_rx_fifo.lane[1];
      write   = dut.u_rx_fifo.write;
      clear   = dut.u_rx_fifo.write_clear;
      if (dut.u_rx_fifo.full)
        fifo_full_edges++;
      if (write) begin
        fifo_writes++;
        if (dut.u_rx_fifo.full)
          bench_error("rx FIFO entry written while full");
        if (fifo_copy.size() >= 8)
          bench_error($sformatf("rx FIFO entry written over one of %0d unread entries", fifo_copy.size()));
        fifo_copy.push_back({lane[0], lane[1]});
        if (fifo_copy.size() > fifo_most)
          fifo_most = fifo_copy.size();
      end
      for (int s = 0; s < 2; s++) begin
        if (lane[s][12:11] == 2'd0)
          continue;
        if (write) begin
          fifo_words[s] = lane[s][12:11] == 2'd1 ? fifo_words[s] + 1 : 0;
          if (lane[s][12:11] == 2'd3)
            fifo_aborts[s]++;
          if (fifo_abort_due[s] && lane[s][12:11] != 2'd3)
            bench_error($sformatf("rx FIFO %s: code %0d written where the lost word's abort was due", s ? "C" : "Y",
                                  lane[s][12:11]));
          fifo_abort_due[s] = 0;
        end else if (!clear) begin
          // a word that the FIFO could not take
          if (!dut.u_rx_fifo.full)
            bench_error($sformatf("rx FIFO %s word lost while not full", s ? "C" : "Y"));
          if (!fifo_abort_due[s]) begin
            fifo_lost[s]++;
            if (rx_open[s] != null)
              fifo_hit.push_back(rx_open[s]);
            if (fifo_words[s] < fifo_first_loss)
              fifo_first_loss = fifo_words[s];
            $display("NOTE: %0.1f ns rx FIFO full, %s word %0d after the ADF lost (%s)", $realtime, s ? "C" : "Y",
                     fifo_words[s], rx_open[s] == null ? "no packet" : rx_open[s].describe());
          end
          fifo_abort_due[s] = 1;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    logic [25:0] head;
    if (fifo_watch && dut.u_rx_fifo.pop) begin
      head = dut.u_rx_fifo.head;
      fifo_pops++;
      if (fifo_copy.size() == 0)
        bench_error($sformatf("rx FIFO read an entry that was never written: %07h", head));
      else if (fifo_copy[0] !== head) begin
        bench_error($sformatf("rx FIFO read %07h, written in this place %07h", head, fifo_copy[0]));
        void'(fifo_copy.pop_front());
      end else
        void'(fifo_copy.pop_front());
    end
  end
`endif

  `include "alioth_anc_tests.svh"
  `include "anc_port_checks.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    #1.0;
    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "reset_core":    test_reset_core();
      "reset_rx":      test_reset_rx();
      "reset_tx":      test_reset_tx();
      "reset_tx_send": test_reset_tx_send();
      "reset_all":     test_reset_all();
      "config":        test_config();
      "errors":        test_errors();
      "formats":       test_formats();
      "rate":          test_rate();
      "queue":         test_queue();
      "vanc":          test_vanc();
      "scan_hold":     test_scan_hold();
      "fifo_full":     test_fifo_full();
      "sram_ports":    test_sram_ports();
      "power_full":    test_power(1);
      "power_idle":    test_power(0);
      "end_order":     test_end_order();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 20.0e6;
    #(limit_ns);
    $display("ERROR: watchdog at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
