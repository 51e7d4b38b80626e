// ============================================================================
// anc_tx_clear_tb.sv: line plans around a transmit-side clear
// ============================================================================

`timescale 1ns / 1ps

module anc_tx_clear_tb;
  import anc_pkg::*;

  // ----------------------------------------------------------------------------
  // Clocks and case timing
  // ----------------------------------------------------------------------------
  // Every case starts 42,087.5 ns after the last, the least common multiple
  // of the two periods, so that both clocks have the same phase at each start
  // and a case depends on its inputs alone.
  localparam real CORE_PERIOD  = 12.5;
  localparam real TX_HALF      = 6.734;
  localparam real TX_OFFSET    = 3.3;
  localparam real CASE_SPAN    = 42087.5;
  localparam real RESET_LENGTH = 53.9;
  localparam real CLEAR_PHASE  = 0.37;
  localparam int  LINE_GAP     = 300;
  localparam int  SETTLE       = 400;

  logic clk    = 1'b0;
  logic clk_tx = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TX_OFFSET);
    forever #(TX_HALF) clk_tx = ~clk_tx;
  end

  logic rst_n    = 1'b0;
  logic rst_tx_n = 1'b0;

  // ----------------------------------------------------------------------------
  // Load of each line
  // ----------------------------------------------------------------------------
  // A short load holds two empty packets, one a stream. A long load holds 16
  // empty packets of Y, of which 15 fit its 105 HANC words, so the packers
  // are busy for the whole sweep of the first event after the clear.
  logic [4:0]  slots;
  logic [11:0] hanc_words;
  logic        one_stream;

  // ----------------------------------------------------------------------------
  // Merge stand-in
  // ----------------------------------------------------------------------------
  logic        ev_toggle;
  logic [10:0] ev_line;
  logic [3:0]  ev_tag;
  logic        ev_ack;
  logic [1:0]  ack_sync_q;
  logic [1:0]  tx_reset_sync_q;
  logic        send_request = 1'b0;
  logic [10:0] next_line;
  logic [3:0]  next_tag;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tx_reset_sync_q <= 2'b00;
    end else begin
      tx_reset_sync_q <= {tx_reset_sync_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk_tx or negedge tx_reset_sync_q[1]) begin
    if (!tx_reset_sync_q[1]) begin
      ev_toggle  <= 1'b0;
      ack_sync_q <= 2'b00;
    end else begin
      ack_sync_q <= {ack_sync_q[0], ev_ack};
      if (send_request && (ev_toggle == ack_sync_q[1])) begin
        ev_toggle <= ~ev_toggle;
        ev_line   <= next_line;
        ev_tag    <= next_tag;
      end
    end
  end

  task automatic send_event();
    logic prior;

    @(negedge clk_tx);
    prior        = ev_toggle;
    send_request = 1'b1;
    while (ev_toggle == prior) begin
      @(posedge clk_tx);
      #1;
    end
    send_request = 1'b0;
    next_line    = next_line + 11'd1;
    next_tag     = next_tag + 4'd1;
  endtask

  // ----------------------------------------------------------------------------
  // Line control
  // ----------------------------------------------------------------------------
  logic [7:0]  open_seq;
  logic        load_start;
  logic [7:0]  load_seq;
  logic        load_end;
  logic        desc_rd_en;
  logic [7:0]  desc_rd_addr;
  logic [31:0] desc_rd_data;
  logic        line_busy;
  logic        prep;
  logic [7:0]  prep_seq;
  logic [3:0]  prep_tag;
  logic [11:0] prep_hanc;
  logic [11:0] prep_vanc;
  logic        prep_hold;
  logic        prep_stale;
  logic        tx_clear;
  logic        desc_valid;
  logic [31:0] desc_data;
  logic        load_done;
  logic        idle_y;
  logic        idle_c;
  logic [4:0]  cnt_drop_late;
  logic [5:0]  cnt_drop_cut;
  logic [10:0] line_number;
  logic [1:0]  format;
  logic        stable;

  anc_line_ctrl u_line_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .rst_tx_port_n (rst_tx_n),
    .ev_toggle     (ev_toggle),
    .ev_line       (ev_line),
    .ev_tag        (ev_tag),
    .ev_hanc       (hanc_words),
    .ev_active     (12'd500),
    .ev_stable     (1'b1),
    .ev_v          (1'b0),
    .ev_cut        (6'd0),
    .ev_ack        (ev_ack),
    .run           (1'b1),
    .open_seq      (open_seq),
    .load_start    (load_start),
    .load_seq      (load_seq),
    .load_end      (load_end),
    .slot_count    (slots),
    .desc_rd_en    (desc_rd_en),
    .desc_rd_addr  (desc_rd_addr),
    .desc_rd_data  (desc_rd_data),
    .line_busy     (line_busy),
    .prep          (prep),
    .prep_seq      (prep_seq),
    .prep_tag      (prep_tag),
    .prep_hanc     (prep_hanc),
    .prep_vanc     (prep_vanc),
    .prep_hold     (prep_hold),
    .prep_stale    (prep_stale),
    .tx_clear      (tx_clear),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .load_done     (load_done),
    .idle_y        (idle_y),
    .idle_c        (idle_c),
    .cnt_drop_late (cnt_drop_late),
    .cnt_drop_cut  (cnt_drop_cut),
    .line_number   (line_number),
    .format        (format),
    .stable        (stable)
  );

  // ----------------------------------------------------------------------------
  // Descriptor memory stand-in
  // ----------------------------------------------------------------------------
  // Every slot holds empty packets in bank 1.
  logic [7:0] desc_address_q;
  desc_t      descriptor;

  always_ff @(posedge clk) begin
    if (desc_rd_en) begin
      desc_address_q <= desc_rd_addr;
    end
  end

  always_comb begin
    descriptor        = '0;
    descriptor.stream = one_stream ? 1'b0 : desc_address_q[0];
    descriptor.bank   = 3'd1;
    descriptor.addr   = 9'd16;
  end

  assign desc_rd_data = descriptor;

  // ----------------------------------------------------------------------------
  // Packers
  // ----------------------------------------------------------------------------
  logic          plan_valid_y;
  logic          plan_valid_c;
  logic [7:0]    plan_seq_y;
  logic [7:0]    plan_seq_c;
  logic [3:0]    plan_tag_y;
  logic [3:0]    plan_tag_c;
  logic [4:0]    plan_count_y;
  logic [4:0]    plan_count_c;
  logic          plan_stale_y;
  logic          plan_stale_c;
  plan_t [15:0]  plan_entry_y;
  plan_t [15:0]  plan_entry_c;
  logic          plan_release;
  logic [4:0]    drop_late_y;
  logic [4:0]    drop_late_c;
  logic          drop_cand_y;
  logic          drop_cand_c;
  logic [4:0]    plan_cycles_y;
  logic [4:0]    plan_cycles_c;
  logic          plan_cycles_valid_y;
  logic          plan_cycles_valid_c;

  anc_packer #(
    .STREAM (1'b0)
  ) u_packer_y (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .line_busy         (line_busy),
    .prep              (prep),
    .prep_seq          (prep_seq),
    .prep_tag          (prep_tag),
    .prep_hanc         (prep_hanc),
    .prep_vanc         (prep_vanc),
    .prep_hold         (prep_hold),
    .prep_stale        (prep_stale),
    .tx_clear          (tx_clear),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .load_done         (load_done),
    .idle              (idle_y),
    .carry_en          (4'hF),
    .hold_en           (4'h0),
    .plan_valid        (plan_valid_y),
    .plan_seq          (plan_seq_y),
    .plan_tag          (plan_tag_y),
    .plan_count        (plan_count_y),
    .plan_stale        (plan_stale_y),
    .plan_entry        (plan_entry_y),
    .plan_release      (plan_release),
    .cnt_drop_late     (drop_late_y),
    .cnt_drop_cand     (drop_cand_y),
    .plan_cycles       (plan_cycles_y),
    .plan_cycles_valid (plan_cycles_valid_y)
  );

  anc_packer #(
    .STREAM (1'b1)
  ) u_packer_c (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .line_busy         (line_busy),
    .prep              (prep),
    .prep_seq          (prep_seq),
    .prep_tag          (prep_tag),
    .prep_hanc         (prep_hanc),
    .prep_vanc         (prep_vanc),
    .prep_hold         (prep_hold),
    .prep_stale        (prep_stale),
    .tx_clear          (tx_clear),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .load_done         (load_done),
    .idle              (idle_c),
    .carry_en          (4'hF),
    .hold_en           (4'h0),
    .plan_valid        (plan_valid_c),
    .plan_seq          (plan_seq_c),
    .plan_tag          (plan_tag_c),
    .plan_count        (plan_count_c),
    .plan_stale        (plan_stale_c),
    .plan_entry        (plan_entry_c),
    .plan_release      (plan_release),
    .cnt_drop_late     (drop_late_c),
    .cnt_drop_cand     (drop_cand_c),
    .plan_cycles       (plan_cycles_c),
    .plan_cycles_valid (plan_cycles_valid_c)
  );

  // ----------------------------------------------------------------------------
  // tx FIFO write sides
  // ----------------------------------------------------------------------------
  // The FIFOs report no room until the clear, so that the lines planned
  // before it wait in the packers, and are empty after it.
  logic       stall = 1'b1;
  logic [1:0] flush_sync_q;
  logic       flush;
  logic [4:0] free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_sync_q <= 2'b00;
    end else begin
      flush_sync_q <= {flush_sync_q[0], rst_tx_n};
    end
  end

  assign flush = ~flush_sync_q[1];
  assign free  = stall ? 5'd0 : 5'd16;

  // ----------------------------------------------------------------------------
  // Builder
  // ----------------------------------------------------------------------------
  logic [7:0] bank_rd_en;
  logic [8:0] bank_rd_addr;
  logic       wr_busy;
  logic       wr_en_y;
  logic       wr_en_c;
  txe_t       wr_data_y;
  txe_t       wr_data_c;
  logic [7:0] done_seq;
  logic       done_any;

  anc_builder u_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .plan_valid_y (plan_valid_y),
    .plan_seq_y   (plan_seq_y),
    .plan_tag_y   (plan_tag_y),
    .plan_count_y (plan_count_y),
    .plan_stale_y (plan_stale_y),
    .plan_entry_y (plan_entry_y),
    .plan_valid_c (plan_valid_c),
    .plan_seq_c   (plan_seq_c),
    .plan_tag_c   (plan_tag_c),
    .plan_count_c (plan_count_c),
    .plan_stale_c (plan_stale_c),
    .plan_entry_c (plan_entry_c),
    .plan_release (plan_release),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data ('0),
    .wr_busy      (wr_busy),
    .wr_en_y      (wr_en_y),
    .wr_data_y    (wr_data_y),
    .free_y       (free),
    .flush_y      (flush),
    .wr_en_c      (wr_en_c),
    .wr_data_c    (wr_data_c),
    .free_c       (free),
    .flush_c      (flush),
    .done_seq     (done_seq),
    .done_any     (done_any)
  );

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------
  // Ports are sampled at the falling edge, after every register has settled.
  // An event is taken at the rising edge where ev_ack changes while no clear
  // is running, and its sequence number counts events from the core reset.
  // Line L is planned by event L - 1, and it is stale when that event was
  // taken at or before the edge that starts the clear.
  int   cycle;
  int   event_count;
  int   event_cycle[int];
  int   clear_cycle;
  bit   armed;
  logic ack_last;
  logic clear_last;
  int   fresh_line;
  int   fresh_cycle;
  bit   fresh_sent_y;
  bit   fresh_sent_c;
  int   stale_starts[$];
  int   stale_skips;
  int   case_faults;
  int   reported[int];

  function automatic bit stale_line(int line);
    return (clear_cycle >= 0) && event_cycle.exists(line - 1) && (event_cycle[line - 1] <= clear_cycle);
  endfunction

  task automatic fault(string text);
    $display("FAULT %s", text);
    case_faults++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // events taken
      if ((ev_ack != ack_last) && !clear_last) begin
        event_count++;
        event_cycle[event_count] = cycle;
        if ((clear_cycle >= 0) && (fresh_line < 0)) begin
          fresh_line  = event_count + 1;
          fresh_cycle = cycle;
        end
      end
      ack_last   = ev_ack;
      clear_last = tx_clear;

      // clear under test
      if (armed && tx_clear && (clear_cycle < 0)) begin
        clear_cycle = cycle;
      end

      // loads and skips of stale lines
      if (load_start && stale_line(int'(load_seq)) && (cycle > clear_cycle)) begin
        stale_starts.push_back(cycle);
      end
      if (load_end && !load_done && stale_line(int'(load_seq))) begin
        stale_skips++;
      end

      // stale skip counted late
      if ((cnt_drop_late != 5'd0) && stale_line(int'(load_seq))) begin
        fault($sformatf("line %0d, planned at cycle %0d before the clear at cycle %0d, is skipped with %0d descriptors counted in DROP_LATE",
                        load_seq, event_cycle[int'(load_seq) - 1], clear_cycle, cnt_drop_late));
      end

      // stale plan written after the clear
      if ((wr_en_y || wr_en_c) && (clear_cycle >= 0) && (cycle > clear_cycle) && stale_line(int'(plan_seq_y))
          && !reported.exists(int'(plan_seq_y))) begin
        reported[int'(plan_seq_y)] = 1;
        fault($sformatf("line %0d, planned at cycle %0d before the clear at cycle %0d, is started by the builder at cycle %0d",
                        plan_seq_y, event_cycle[int'(plan_seq_y) - 1], clear_cycle, cycle));
      end

      // fresh line sent or dropped
      if (wr_en_y && wr_data_y.eol && (int'(plan_seq_y) == fresh_line)) begin
        fresh_sent_y = 1'b1;
      end
      if (wr_en_c && wr_data_c.eol && (int'(plan_seq_y) == fresh_line)) begin
        fresh_sent_c = 1'b1;
      end
      if (plan_release && (int'(done_seq) == fresh_line) && !(fresh_sent_y && fresh_sent_c)) begin
        fault($sformatf("line %0d, planned at cycle %0d after the clear, is dropped by the builder", fresh_line, fresh_cycle));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------
  int cases;
  int failed_cases;
  int window_cases;
  int skip_cases;

  task automatic run_case(int index, bit long_load, int clear_offset, int delay);
    int offset;
    bit window;

    #(index * CASE_SPAN - $realtime);

    // both resets
    rst_n        = 1'b0;
    rst_tx_n     = 1'b0;
    stall        = 1'b1;
    slots        = long_load ? 5'd16 : 5'd2;
    hanc_words   = long_load ? 12'd105 : 12'd200;
    one_stream   = long_load;
    next_line    = 11'd100;
    next_tag     = 4'd0;
    cycle        = 0;
    event_count  = 0;
    event_cycle.delete();
    reported.delete();
    stale_starts.delete();
    clear_cycle  = -1;
    armed        = 1'b0;
    ack_last     = 1'b0;
    clear_last   = 1'b1;
    fresh_line   = -1;
    fresh_cycle  = -1;
    fresh_sent_y = 1'b0;
    fresh_sent_c = 1'b0;
    stale_skips  = 0;
    case_faults  = 0;
    #100;
    rst_n    = 1'b1;
    rst_tx_n = 1'b1;
    #200;

    // three lines, the last two held in the packers
    send_event();
    #(LINE_GAP * CORE_PERIOD);
    send_event();
    #(LINE_GAP * CORE_PERIOD);
    send_event();

    // transmit reset
    #(clear_offset * CORE_PERIOD + CLEAR_PHASE);
    armed    = 1'b1;
    rst_tx_n = 1'b0;
    #(RESET_LENGTH);
    rst_tx_n = 1'b1;
    stall    = 1'b0;

    // first event after the clear
    repeat (delay) @(posedge clk_tx);
    send_event();
    #(SETTLE * CORE_PERIOD);

    // case checks
    if (clear_cycle < 0) begin
      fault("the clear was not seen");
    end
    if (fresh_line < 0) begin
      fault("no event was taken after the clear");
    end else if (!(fresh_sent_y && fresh_sent_c)) begin
      fault($sformatf("line %0d, planned at cycle %0d after the clear, never reached both tx FIFOs", fresh_line, fresh_cycle));
    end

    // The window of a stale line is its wake cycle and its start cycle.
    offset = 999;
    window = 1'b0;
    foreach (stale_starts[i]) begin
      if ((fresh_cycle - stale_starts[i] >= 0) && (fresh_cycle - stale_starts[i] <= 1)) begin
        window = 1'b1;
      end
      if ((fresh_cycle - stale_starts[i] < offset) && (fresh_cycle - stale_starts[i] >= -8)) begin
        offset = fresh_cycle - stale_starts[i];
      end
    end

    cases++;
    if (case_faults != 0) begin
      failed_cases++;
    end
    if (window) begin
      window_cases++;
    end
    if (stale_skips != 0) begin
      skip_cases++;
    end
    $display("case %3d  %s  clear %2d  delay %2d  clear cycle %4d  event cycle %4d  from stale load %4s  stale skips %0d  %s",
             index, long_load ? "long " : "short", clear_offset, delay, clear_cycle, fresh_cycle, (offset == 999) ? "none" : $sformatf("%0d", offset),
             stale_skips, (case_faults == 0) ? "pass" : "FAIL");
  endtask

  initial begin
    int index;

    index = 0;
    for (int long_load = 0; long_load <= 1; long_load++) begin
      for (int delay = 0; delay <= 60; delay += 2) begin
        for (int clear_offset = 3; clear_offset <= 24; clear_offset += 3) begin
          run_case(index, long_load[0], clear_offset, delay);
          index++;
        end
      end
    end

    $display("%0d cases, %0d failed, %0d with the first event in the wake or start cycle of a stale line, %0d with a stale line skipped",
             cases, failed_cases, window_cases, skip_cases);
    if ((window_cases == 0) || (skip_cases == 0)) begin
      $display("UNIT FAIL: the sweep did not reach the load window of a stale line");
      $fatal(1);
    end else if (failed_cases != 0) begin
      $display("UNIT FAIL");
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
