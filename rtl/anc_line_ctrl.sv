// ============================================================================
// anc_line_ctrl.sv: output line state and descriptor loads
// ============================================================================

module anc_line_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rst_tx_port_n,

  // merge
  input  logic        ev_toggle,
  input  logic [10:0] ev_line,
  input  logic [3:0]  ev_tag,
  input  logic [11:0] ev_hanc,
  input  logic [11:0] ev_active,
  input  logic        ev_stable,
  input  logic        ev_v,
  input  logic [5:0]  ev_cut,
  output logic        ev_ack,

  // configuration
  input  logic        run,

  // queue writer
  output logic [7:0]  open_seq,
  output logic        load_start,
  output logic [7:0]  load_seq,
  output logic        load_end,
  input  logic [4:0]  slot_count,

  // descriptor memory port 1
  output logic        desc_rd_en,
  output logic [7:0]  desc_rd_addr,
  input  logic [31:0] desc_rd_data,

  // packers
  output logic        line_busy,
  output logic        prep,
  output logic [7:0]  prep_seq,
  output logic [3:0]  prep_tag,
  output logic [11:0] prep_hanc,
  output logic [11:0] prep_vanc,
  output logic        prep_hold,
  output logic        prep_stale,
  output logic        tx_clear,
  output logic        desc_valid,
  output logic [31:0] desc_data,
  output logic        load_done,
  input  logic        idle_y,
  input  logic        idle_c,

  // counters and status
  output logic [4:0]  cnt_drop_late,
  output logic [5:0]  cnt_drop_cut,
  output logic [10:0] line_number,
  output logic [1:0]  format,
  output logic        stable
);

  // ----------------------------------------------------------------------------
  // Format constants
  // ----------------------------------------------------------------------------
  localparam logic [10:0] LINES_1125 = 11'd1125;
  localparam logic [10:0] LINES_750  = 11'd750;

  localparam logic [1:0]  FORMAT_UNKNOWN = 2'd0;
  localparam logic [1:0]  FORMAT_1125    = 2'd1;
  localparam logic [1:0]  FORMAT_750     = 2'd2;

  typedef enum logic [2:0] {
    ST_IDLE  = 3'd0,
    ST_WAKE  = 3'd1,
    ST_SKIP  = 3'd2,
    ST_CLOSE = 3'd3,
    ST_START = 3'd4,
    ST_COUNT = 3'd5,
    ST_READ  = 3'd6,
    ST_DRAIN = 3'd7
  } state_t;

  // ----------------------------------------------------------------------------
  // Transmit-side clear
  // ----------------------------------------------------------------------------
  logic tx_running;

  anc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_tx_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_tx_port_n),
    .q     (tx_running)
  );

  assign tx_clear = ~tx_running & ~test_mode;

  // ----------------------------------------------------------------------------
  // Line event synchronizer
  // ----------------------------------------------------------------------------
  // The toggle takes one stage more than the clear, so a toggle that falls
  // with a transmit reset is always absorbed by the clear and never taken as
  // an event.
  logic toggle_sync;
  logic toggle_late_q;
  logic toggle_seen_q;
  logic event_seen;

  anc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ev_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ev_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_late_q <= 1'b0;
    end else begin
      toggle_late_q <= toggle_sync & ~tx_clear;
    end
  end

  assign event_seen = (toggle_late_q != toggle_seen_q) & ~tx_clear;

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------
  logic   cg_en_q;
  logic   gclk;
  logic   work;
  state_t state_q;
  logic   stage_line_q;
  logic   stage_plan_q;
  logic   params_valid_q;
  logic   load_wanted;
  logic   skip_wanted;
  logic   pulse_any;

  // The gate stays open in reset, so that the reset reaches every gated
  // register even where the reset net never falls after power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q <= 1'b1;
    end else begin
      cg_en_q <= event_seen | tx_clear | work;
    end
  end

  anc_clock_gate u_cg (
    .clk       (clk),
    .en        (cg_en_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  assign work = (state_q != ST_IDLE)
              | stage_line_q
              | stage_plan_q
              | load_wanted
              | skip_wanted
              | pulse_any;

  // ----------------------------------------------------------------------------
  // Event capture and handshake
  // ----------------------------------------------------------------------------
  // The merge holds the event fields until it sees the acknowledge, which is
  // returned at the edge that captures them.
  logic        ack_q;
  logic [7:0]  seq_q;
  logic [10:0] line_q;
  logic [3:0]  tag_q;
  logic [11:0] hanc_q;
  logic [11:0] active_q;
  logic        stable_q;
  logic [5:0]  cut_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      ack_q         <= 1'b0;
      seq_q         <= 8'd0;
      stable_q      <= 1'b0;
      line_q        <= 11'd0;
    end else if (tx_clear) begin
      toggle_seen_q <= 1'b0;
      ack_q         <= 1'b0;
    end else if (event_seen) begin
      toggle_seen_q <= toggle_late_q;
      ack_q         <= toggle_late_q;
      seq_q         <= seq_q + 8'd1;
      stable_q      <= ev_stable;
      line_q        <= ev_line;
    end
  end

  always_ff @(posedge gclk) begin
    if (event_seen) begin
      tag_q    <= ev_tag;
      hanc_q   <= ev_hanc;
      active_q <= ev_active;
      cut_q    <= ev_cut;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame length and next line number
  // ----------------------------------------------------------------------------
  logic [10:0] last_line_q;
  logic [10:0] highest_q;
  logic [10:0] frame_lines_q;
  logic [10:0] next_line_q;
  logic [5:0]  cut_count_q;
  logic        line_fell;

  assign line_fell = line_q < last_line_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_line_q  <= 1'b0;
      last_line_q   <= 11'd0;
      highest_q     <= 11'd0;
      frame_lines_q <= 11'd0;
      cut_count_q   <= 6'd0;
    end else begin
      stage_line_q <= event_seen;
      cut_count_q  <= stage_line_q ? cut_q : 6'd0;
      if (stage_line_q) begin
        last_line_q <= line_q;
        if (line_fell) begin
          frame_lines_q <= highest_q;
          highest_q     <= line_q;
        end else if (line_q > highest_q) begin
          highest_q <= line_q;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_line_q) begin
      next_line_q <= (line_q == frame_lines_q) ? 11'd1 : line_q + 11'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Planned spaces of the next line
  // ----------------------------------------------------------------------------
  logic [1:0]  format_now;
  logic        vanc_line;
  logic        hold_line;
  logic        planned;
  logic [3:0]  plan_tag_q;
  logic [11:0] plan_hanc_q;
  logic [11:0] plan_vanc_q;
  logic        plan_hold_q;

  always_comb begin
    if (frame_lines_q == LINES_1125) begin
      format_now = FORMAT_1125;
    end else if (frame_lines_q == LINES_750) begin
      format_now = FORMAT_750;
    end else begin
      format_now = FORMAT_UNKNOWN;
    end
  end

  // format table, lines with V = 1
  always_comb begin
    case (format_now)
      FORMAT_1125: vanc_line = (next_line_q >= 11'd1    && next_line_q <= 11'd20)
                             | (next_line_q >= 11'd561  && next_line_q <= 11'd583)
                             | (next_line_q >= 11'd1124 && next_line_q <= 11'd1125);
      FORMAT_750:  vanc_line = (next_line_q >= 11'd1    && next_line_q <= 11'd25)
                             | (next_line_q >= 11'd746  && next_line_q <= 11'd750);
      default:     vanc_line = 1'b0;
    endcase
  end

  // lines after a switching line
  always_comb begin
    case (format_now)
      FORMAT_1125: hold_line = (next_line_q == 11'd8) | (next_line_q == 11'd570);
      FORMAT_750:  hold_line = (next_line_q == 11'd8);
      default:     hold_line = 1'b0;
    endcase
  end

  assign planned = run & stable_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_plan_q   <= 1'b0;
      params_valid_q <= 1'b0;
    end else begin
      stage_plan_q <= stage_line_q;
      if (event_seen) begin
        params_valid_q <= 1'b0;
      end else if (stage_plan_q) begin
        params_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_plan_q) begin
      plan_tag_q  <= tag_q + 4'd1;
      plan_hanc_q <= planned ? hanc_q : 12'd0;
      plan_vanc_q <= (planned & vanc_line) ? active_q : 12'd0;
      plan_hold_q <= hold_line;
    end
  end

  // ----------------------------------------------------------------------------
  // Load sequence
  // ----------------------------------------------------------------------------
  // The line after the one on air is due once its parameters are ready. A
  // line that is still due when the next event arrives is skipped: its slot
  // is opened and closed without reads. The wake cycle raises line_busy one
  // cycle ahead of load_start, so the writer and the packers have their
  // gates open for it, and the choice is made again after it.
  logic [7:0] next_load_q;
  logic [7:0] lag;
  logic [7:0] load_seq_q;
  logic [4:0] count_q;
  logic [4:0] index_q;
  logic [2:0] valid_pipe_q;
  logic       load_start_q;
  logic       load_end_q;
  logic       load_done_q;
  logic       prep_q;
  logic       busy_q;
  logic [4:0] drop_late_q;
  logic       read_issue;
  logic       load_stale_q;
  state_t     state_next;

  // Reset treats line 1 as already loaded, so the first event plans line 2.
  assign lag         = (seq_q + 8'd1) - next_load_q;
  assign load_wanted = (lag == 8'd0) & params_valid_q;
  assign skip_wanted = (lag != 8'd0) & ~lag[7];
  assign read_issue  = (state_q == ST_READ) & (index_q != count_q);

  logic load_ready;

  assign load_ready = load_wanted & idle_y & idle_c;

  always_comb begin
    state_next = state_q;
    case (state_q)
      ST_IDLE: begin
        if (skip_wanted | load_ready) begin
          state_next = ST_WAKE;
        end
      end
      ST_WAKE: begin
        if (skip_wanted) begin
          state_next = ST_SKIP;
        end else if (load_ready) begin
          state_next = ST_START;
        end else begin
          state_next = ST_IDLE;
        end
      end
      ST_SKIP:  state_next = ST_CLOSE;
      ST_CLOSE: state_next = ST_IDLE;
      ST_START: state_next = ST_COUNT;
      ST_COUNT: state_next = ST_READ;
      ST_READ:  if (index_q == count_q) state_next = ST_DRAIN;
      ST_DRAIN: if (valid_pipe_q[1:0] == 2'b00) state_next = ST_IDLE;
      default:  state_next = ST_IDLE;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= ST_IDLE;
      next_load_q  <= 8'd2;
      load_seq_q   <= 8'd1;
      load_start_q <= 1'b0;
      load_end_q   <= 1'b0;
      load_done_q  <= 1'b0;
      prep_q       <= 1'b0;
      busy_q       <= 1'b0;
      count_q      <= 5'd0;
      index_q      <= 5'd0;
      valid_pipe_q <= 3'd0;
      drop_late_q  <= 5'd0;
    end else begin
      state_q      <= state_next;
      load_start_q <= 1'b0;
      load_end_q   <= 1'b0;
      load_done_q  <= 1'b0;
      prep_q       <= 1'b0;
      drop_late_q  <= 5'd0;
      valid_pipe_q <= {valid_pipe_q[1:0], read_issue};

      // wake the writer and the packers
      if (state_q == ST_IDLE) begin
        busy_q <= (state_next == ST_WAKE);
      end

      // open the slot's load, or skip it
      if ((state_q == ST_WAKE) & (state_next != ST_IDLE)) begin
        load_start_q <= 1'b1;
        load_seq_q   <= next_load_q;
        next_load_q  <= next_load_q + 8'd1;
      end

      if ((state_q == ST_WAKE) & (state_next == ST_IDLE)) begin
        busy_q <= 1'b0;
      end

      // skipped line, slot count known
      if (state_q == ST_CLOSE) begin
        drop_late_q <= load_stale_q ? 5'd0 : slot_count;
        load_end_q  <= 1'b1;
        busy_q      <= 1'b0;
      end

      // prepare both packers
      if (state_q == ST_START) begin
        prep_q <= 1'b1;
      end

      // slot count known
      if (state_q == ST_COUNT) begin
        count_q <= slot_count;
        index_q <= 5'd0;
      end

      if (read_issue) begin
        index_q <= index_q + 5'd1;
      end

      // last descriptor handed over
      if ((state_q == ST_DRAIN) & (state_next == ST_IDLE)) begin
        load_done_q <= 1'b1;
        load_end_q  <= 1'b1;
        busy_q      <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stale marks
  // ----------------------------------------------------------------------------
  // A transmit-side clear marks every line whose event came before it. The
  // count of such lines still due survives later events, and each load or
  // skip takes its mark when it is committed, so that an event taken between
  // the commit and prep cannot turn a stale line into a fresh one.
  logic       commit;
  logic [1:0] stale_lines_q;

  assign commit = (state_q == ST_WAKE) & (state_next != ST_IDLE);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stale_lines_q <= 2'd0;
    end else if (tx_clear) begin
      stale_lines_q <= lag[1:0] + 2'd1 - {1'b0, commit};
    end else if (commit & (stale_lines_q != 2'd0)) begin
      stale_lines_q <= stale_lines_q - 2'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      load_stale_q <= 1'b0;
    end else if (commit) begin
      load_stale_q <= tx_clear | (stale_lines_q != 2'd0);
    end else if (tx_clear) begin
      load_stale_q <= 1'b1;
    end
  end

  assign pulse_any = load_start_q | load_end_q | load_done_q | prep_q | (|drop_late_q) | (|cut_count_q);

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  assign ev_ack        = ack_q;
  assign open_seq      = next_load_q;
  assign load_start    = load_start_q;
  assign load_seq      = load_seq_q;
  assign load_end      = load_end_q;
  assign desc_rd_en    = read_issue;
  assign desc_rd_addr  = {load_seq_q[3:0], index_q[3:0]};
  assign line_busy     = busy_q;
  assign prep          = prep_q;
  assign prep_seq      = load_seq_q;
  assign prep_tag      = plan_tag_q;
  assign prep_hanc     = plan_hanc_q;
  assign prep_vanc     = plan_vanc_q;
  assign prep_hold     = plan_hold_q;
  assign prep_stale    = load_stale_q;
  assign desc_valid    = valid_pipe_q[2];
  assign desc_data     = desc_rd_data;
  assign load_done     = load_done_q;
  assign cnt_drop_late = drop_late_q;
  assign cnt_drop_cut  = cut_count_q;
  assign line_number   = line_q;
  assign format        = format_now;
  assign stable        = stable_q;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // The reset only disables the checks here, so it is not a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  property gate_open_while_working;
    @(posedge clk) disable iff (!rst_n) work |-> cg_en_q;
  endproperty

  property prep_to_idle_packers;
    @(posedge clk) disable iff (!rst_n) prep |-> idle_y && idle_c;
  endproperty

  // line_busy leads every event to the writer and the packers by a cycle
  property wake_ahead_of_events;
    @(posedge clk) disable iff (!rst_n) (load_start || load_end || prep) |-> $past(busy_q);
  endproperty

  // Lines fall due once per event and are skipped within a few cycles.
  property due_lines_bounded;
    @(posedge clk) disable iff (!rst_n) (lag == 8'hFF) || (lag <= 8'd2);
  endproperty

  assert property (gate_open_while_working);
  assert property (prep_to_idle_packers);
  assert property (wake_ahead_of_events);
  assert property (due_lines_bounded);
  /* verilator lint_on SYNCASYNCNET */

endmodule
