// ============================================================================
// anc_merge.sv: program video timing, packet insertion and line events
// ============================================================================

module anc_merge
  import anc_pkg::*;
(
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        test_mode,
  input  logic        rst_core_port_n,

  // video
  input  logic [9:0]  pgm_y,
  input  logic [9:0]  pgm_c,
  output logic [9:0]  tx_y,
  output logic [9:0]  tx_c,

  // configuration, core clock
  input  logic        run,

  // tx FIFO read sides
  input  logic        rd_valid_y,
  input  txe_t        rd_data_y,
  output logic        rd_en_y,
  input  logic        rd_valid_c,
  input  txe_t        rd_data_c,
  output logic        rd_en_c,

  // line events
  output logic        ev_toggle,
  output logic [10:0] ev_line,
  output logic [3:0]  ev_tag,
  output logic [11:0] ev_hanc,
  output logic [11:0] ev_active,
  output logic        ev_stable,
  output logic        ev_v,
  output logic [5:0]  ev_cut,
  input  logic        ev_ack
);

  // ----------------------------------------------------------------------------
  // Types and codes
  // ----------------------------------------------------------------------------
  localparam int Y = 0;
  localparam int C = 1;

  typedef enum logic [3:0] {
    R_NONE   = 4'd0,
    R_EAV    = 4'd1,
    R_LN0    = 4'd2,
    R_LN1    = 4'd3,
    R_CR0    = 4'd4,
    R_CR1    = 4'd5,
    R_HANC   = 4'd6,
    R_SAV    = 4'd7,
    R_ACTIVE = 4'd8
  } region_t;

  localparam logic [11:0] COUNT_MAX = 12'hFFF;

  // Each word enters least significant bit first; the register shifts right
  // with the feedback taps of x^18 + x^5 + x^4 + 1 in reflected order.
  function automatic logic [17:0] crc_step(input logic [17:0] crc, input logic [9:0] word);
    logic [17:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 10; i++) begin
      feedback  = value[0] ^ word[i];
      value     = value >> 1;
      value[17] = feedback;
      value[13] = value[13] ^ feedback;
      value[12] = value[12] ^ feedback;
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Clears and synchronizers
  // ----------------------------------------------------------------------------
  logic core_reset_sync_n;
  logic core_clear;
  logic run_sync;
  logic ack_sync;

  anc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (rst_core_port_n),
    .q     (core_reset_sync_n)
  );

  assign core_clear = ~core_reset_sync_n & ~test_mode;

  anc_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (run),
    .q     (run_sync)
  );

  anc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (ev_ack),
    .q     (ack_sync)
  );

  // ----------------------------------------------------------------------------
  // Program words and look-ahead
  // ----------------------------------------------------------------------------
  // The port register feeds a ring of three entries, one loaded per cycle, so
  // each entry is clocked once every three cycles instead of shifting. The
  // ring holds look-ahead positions 2 (last loaded), 1 and 0 (next to load),
  // and position 0 is the word being decided.
  localparam int RING = 3;

  typedef struct packed {
    logic [1:0][9:0] word;
    logic            ones;
    logic            zeros;
  } look_t;

  logic [1:0][9:0]       port_q;
  look_t                 ring [RING];
  logic [1:0]            slot_q;
  logic [1:0]            slot_next;
  look_t                 look_in;
  logic [1:0][9:0]       program_word;
  logic [9:0]            xyz;
  logic                  trs;
  logic                  eav;
  logic                  sav;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      port_q <= '0;
    end else begin
      port_q[Y] <= pgm_y;
      port_q[C] <= pgm_c;
    end
  end

  // ring slot to load next, which holds position 0
  assign slot_next = (slot_q == 2'd2) ? 2'd0 : slot_q + 2'd1;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_next;
    end
  end

  // The TRS words are flagged on the way in, so that detection reads two bits
  // an entry instead of comparing three words.
  assign look_in.word  = port_q;
  assign look_in.ones  = (port_q[Y] == 10'h3FF);
  assign look_in.zeros = (port_q[Y] == 10'h000);

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic  ring_gclk;
    look_t entry_q;

    anc_clock_gate u_cg (
      .clk       (clk_tx),
      .en        (slot_q == 2'(e)),
      .test_mode (test_mode),
      .gclk      (ring_gclk)
    );

    // a reset entry reads as a zero word, flags included
    always_ff @(posedge ring_gclk or negedge rst_tx_n) begin
      if (!rst_tx_n) begin
        entry_q.word  <= '0;
        entry_q.ones  <= 1'b0;
        entry_q.zeros <= 1'b1;
      end else begin
        entry_q <= look_in;
      end
    end

    assign ring[e] = entry_q;
  end

  // position 0 is the oldest entry, the one that loads next
  always_comb begin
    case (slot_q)
      2'd1: begin
        program_word = ring[1].word;
        trs          = ring[1].ones & ring[2].zeros & ring[0].zeros;
      end
      2'd2: begin
        program_word = ring[2].word;
        trs          = ring[2].ones & ring[0].zeros & ring[1].zeros;
      end
      default: begin
        program_word = ring[0].word;
        trs          = ring[0].ones & ring[1].zeros & ring[2].zeros;
      end
    endcase
  end

  assign xyz = port_q[Y];
  assign eav = trs &  xyz[6];
  assign sav = trs & ~xyz[6];

  // ----------------------------------------------------------------------------
  // Line position
  // ----------------------------------------------------------------------------
  region_t    region_q;
  region_t    region;
  logic [1:0] index_q;
  logic [1:0] index;
  logic       first_active;

  always_comb begin
    region = region_q;
    index  = 2'd0;
    if (eav) begin
      region = R_EAV;
    end else if (sav) begin
      region = R_SAV;
    end else begin
      case (region_q)
        R_EAV: begin
          region = (index_q == 2'd3) ? R_LN0 : R_EAV;
          index  = index_q + 2'd1;
        end
        R_SAV: begin
          region = (index_q == 2'd3) ? R_ACTIVE : R_SAV;
          index  = index_q + 2'd1;
        end
        R_LN0:   region = R_LN1;
        R_LN1:   region = R_CR0;
        R_CR0:   region = R_CR1;
        R_CR1:   region = R_HANC;
        default: region = region_q;
      endcase
    end
  end

  // The position holds through HANC, the active area and before the first
  // TRS, where index_q is 0, so it loads only at a TRS or inside the timing
  // words.
  logic position_gclk;

  anc_clock_gate u_cg_position (
    .clk       (clk_tx),
    .en        (trs | ~((region_q == R_HANC) | (region_q == R_ACTIVE) | (region_q == R_NONE))),
    .test_mode (test_mode),
    .gclk      (position_gclk)
  );

  always_ff @(posedge position_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      region_q <= R_NONE;
      index_q  <= 2'd0;
    end else begin
      region_q <= region;
      index_q  <= index;
    end
  end

  assign first_active = (region == R_ACTIVE) & (region_q == R_SAV);

  // ----------------------------------------------------------------------------
  // Line state
  // ----------------------------------------------------------------------------
  // RUN is sampled at each EAV and holds for the whole line.
  logic [3:0] tag_q;
  logic       run_line_q;
  logic       hanc_closed_q;
  logic       vanc_line_q;
  logic       crc_line_q;
  logic       line_gclk;

  // line state gate, also for the CRC replacement flags
  anc_clock_gate u_cg_line (
    .clk       (clk_tx),
    .en        (eav | sav | (region == R_CR0) | (region == R_CR1)),
    .test_mode (test_mode),
    .gclk      (line_gclk)
  );

  always_ff @(posedge line_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tag_q         <= 4'd0;
      run_line_q    <= 1'b0;
      hanc_closed_q <= 1'b0;
      vanc_line_q   <= 1'b0;
      crc_line_q    <= 1'b0;
    end else begin
      if (eav) begin
        tag_q         <= tag_q + 4'd1;
        run_line_q    <= run_sync;
        hanc_closed_q <= 1'b0;
        vanc_line_q   <= 1'b0;
      end else if (sav) begin
        hanc_closed_q <= 1'b1;
        vanc_line_q   <= run_line_q & xyz[7];
      end
      if (sav) begin
        crc_line_q <= run_line_q & xyz[7];
      end else if (region == R_CR0) begin
        crc_line_q <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Packet insertion
  // ----------------------------------------------------------------------------
  txe_t [1:0]       head;
  logic [1:0]       head_valid;
  logic [1:0]       in_packet_q;
  logic [1:0][1:0]  word_index_q;
  logic [1:0][8:0]  left_q;
  logic [1:0][2:0]  position_q;
  logic [1:0]       vanc_wait_q;
  logic [1:0]       vanc_on_q;

  logic [1:0]       hanc_window;
  logic [1:0]       vanc_open;
  logic [1:0]       vanc_fill;
  logic [1:0]       window;
  logic [1:0]       head_current;
  logic [1:0]       head_older;
  logic [1:0]       start;
  logic [1:0]       emit;
  logic [1:0]       packet_end;
  logic [1:0]       pop;
  logic [1:0]       discard;
  logic [1:0]       cut;
  logic [1:0]       vanc_cancel;
  logic [1:0][9:0]  packet_word;
  logic [1:0][3:0]  tag_age;
  logic [1:0][1:0]  cut_count;
  logic [1:0]       cut_sop_q;

  assign head[Y]       = rd_data_y;
  assign head[C]       = rd_data_c;
  assign head_valid[Y] = rd_valid_y;
  assign head_valid[C] = rd_valid_c;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      tag_age[s]      = tag_q - head[s].tag;
      head_current[s] = head_valid[s] & (tag_age[s] == 4'd0);
      head_older[s]   = head_valid[s] & (tag_age[s] != 4'd0) & ~tag_age[s][3];

      hanc_window[s]  = run_line_q & (region == R_HANC);
      vanc_open[s]    = vanc_line_q & (region == R_ACTIVE) & (vanc_on_q[s] | vanc_wait_q[s]);
      vanc_fill[s]    = (region == R_ACTIVE) & vanc_on_q[s];
      window[s]       = hanc_window[s] | vanc_fill[s];

      // a new packet starts only at its own space
      start[s] = ~in_packet_q[s] & head_current[s] & head[s].sop &
                 ((hanc_window[s] & (head[s].space == SPACE_HANC)) |
                  (vanc_open[s] & (head[s].space == SPACE_VANC)));

      // a packet in progress takes its next word or is cut
      emit[s] = start[s] |
                (in_packet_q[s] & window[s] & head_current[s] &
                 ((word_index_q[s] != 2'd0) | (~head[s].sop & ~head[s].eol)));
      cut[s]  = in_packet_q[s] & ~emit[s];

      case (word_index_q[s])
        2'd0:    packet_word[s] = head[s].words[9:0];
        2'd1:    packet_word[s] = head[s].words[19:10];
        default: packet_word[s] = head[s].words[29:20];
      endcase
      packet_end[s]  = emit[s] & ~start[s] & (left_q[s] == 9'd1);
      pop[s]         = emit[s] & (((word_index_q[s] + 2'd1) == head[s].count) | packet_end[s]);

      // left-overs of a cut packet, closed HANC space and older lines
      discard[s] = ~emit[s] & head_valid[s] &
                   (head_older[s] |
                    (~head[s].sop & ~head[s].eol & ~in_packet_q[s]) |
                    (head_current[s] & head[s].sop & (head[s].space == SPACE_HANC) & hanc_closed_q));

      // a VANC line whose FIFO shows no VANC packet keeps its active area
      vanc_cancel[s] = vanc_open[s] & vanc_wait_q[s] & head_valid[s] & ~start[s] & ~discard[s];

      // A packet cut inside its ADF entry counts once, not again when that
      // entry is discarded.
      cut_count[s] = {1'b0, cut[s] | (discard[s] & head[s].sop & ~cut_sop_q[s])};
    end
  end

  assign rd_en_y = pop[Y] | discard[Y];
  assign rd_en_c = pop[C] | discard[C];

  // The insertion registers change only on a FIFO entry, a packet in
  // progress or a timing reference, so they are quiet on lines without packets.
  logic insert_gclk;
  logic insert_change;

  assign insert_change = core_clear | eav | sav | (|emit) | (|cut) | (|discard) | (|vanc_cancel);

  anc_clock_gate u_cg_insert (
    .clk       (clk_tx),
    .en        (insert_change),
    .test_mode (test_mode),
    .gclk      (insert_gclk)
  );

  always_ff @(posedge insert_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      cut_sop_q <= '0;
    end else if (core_clear) begin
      cut_sop_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pop[s] | discard[s]) begin
          cut_sop_q[s] <= 1'b0;
        end else if (cut[s] & head[s].sop) begin
          cut_sop_q[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge insert_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      in_packet_q  <= '0;
      word_index_q <= '0;
      vanc_wait_q  <= '0;
      vanc_on_q    <= '0;
    end else if (core_clear) begin
      in_packet_q  <= '0;
      word_index_q <= '0;
      vanc_wait_q  <= '0;
      vanc_on_q    <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start[s]) begin
          in_packet_q[s] <= 1'b1;
        end else if (cut[s] | packet_end[s]) begin
          in_packet_q[s] <= 1'b0;
        end

        if (pop[s] | discard[s]) begin
          word_index_q[s] <= 2'd0;
        end else if (emit[s]) begin
          word_index_q[s] <= word_index_q[s] + 2'd1;
        end

        if (eav) begin
          vanc_wait_q[s] <= 1'b0;
          vanc_on_q[s]   <= 1'b0;
        end else if (sav) begin
          vanc_wait_q[s] <= run_line_q & xyz[7];
        end else if (vanc_open[s] & start[s]) begin
          vanc_wait_q[s] <= 1'b0;
          vanc_on_q[s]   <= 1'b1;
        end else if (vanc_cancel[s]) begin
          vanc_wait_q[s] <= 1'b0;
        end
      end
    end
  end

  // Words left in the packet, learnt from DC at the packet's sixth word
  always_ff @(posedge insert_gclk) begin
    for (int s = 0; s < 2; s++) begin
      if (start[s]) begin
        left_q[s]     <= 9'd6;
        position_q[s] <= 3'd1;
      end else if (emit[s]) begin
        left_q[s] <= left_q[s] - 9'd1 + ((position_q[s] == 3'd5) ? {1'b0, packet_word[s][7:0]} : 9'd0);
        if (position_q[s] != 3'd6) begin
          position_q[s] <= position_q[s] + 3'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Line CRC
  // ----------------------------------------------------------------------------
  // The registers load only on lines that may carry VANC packets, so they are
  // quiet at idle.
  logic [1:0][17:0] crc_q;
  logic [1:0]       crc_replace_q;
  logic             crc_enable;
  logic [1:0][9:0]  out_word;
  logic             crc_gclk;

  assign crc_enable = crc_line_q &
                      ((region == R_ACTIVE) | (region == R_EAV) | (region == R_LN0) | (region == R_LN1));

  anc_clock_gate u_cg_crc (
    .clk       (clk_tx),
    .en        (crc_enable),
    .test_mode (test_mode),
    .gclk      (crc_gclk)
  );

  always_ff @(posedge crc_gclk) begin
    for (int s = 0; s < 2; s++) begin
      crc_q[s] <= crc_step(first_active ? 18'd0 : crc_q[s], out_word[s]);
    end
  end

  always_ff @(posedge line_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      crc_replace_q <= '0;
    end else if (eav) begin
      crc_replace_q <= vanc_on_q;
    end else if (region == R_CR1) begin
      crc_replace_q <= '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Output words
  // ----------------------------------------------------------------------------
  logic [1:0][9:0] blank;
  logic [9:0]      tx_y_q;
  logic [9:0]      tx_c_q;

  assign blank[Y] = BLANK_Y;
  assign blank[C] = BLANK_C;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (emit[s]) begin
        out_word[s] = packet_word[s];
      end else if (window[s]) begin
        out_word[s] = blank[s];
      end else if (crc_replace_q[s] & (region == R_CR0)) begin
        out_word[s] = {~crc_q[s][8], crc_q[s][8:0]};
      end else if (crc_replace_q[s] & (region == R_CR1)) begin
        out_word[s] = {~crc_q[s][17], crc_q[s][17:9]};
      end else begin
        out_word[s] = program_word[s];
      end
    end
  end

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tx_y_q <= 10'd0;
      tx_c_q <= 10'd0;
    end else begin
      tx_y_q <= out_word[Y];
      tx_c_q <= out_word[C];
    end
  end

  assign tx_y = tx_y_q;
  assign tx_c = tx_c_q;

  // ----------------------------------------------------------------------------
  // Line measurement
  // ----------------------------------------------------------------------------
  logic [11:0] line_count;
  logic [11:0] hanc_count;
  logic [11:0] active_count;
  logic        eav_seen_q;
  logic        sav_seen_q;
  logic        line_complete;
  logic [11:0] hanc_length_q;
  logic [11:0] active_length_q;
  logic [11:0] last_line_q;
  logic [11:0] last_hanc_q;
  logic        last_valid_q;
  logic        stable_q;
  logic        v_q;
  logic        length_gclk;
  logic        hanc_gclk;

  assign line_complete = eav_seen_q & sav_seen_q & (line_count != COUNT_MAX);

  // Each word counter keeps its low bits on the clock that it counts on and
  // its high bits behind a gate of their own, which passes only the clear at
  // EAV and the carries out of the low bits.
  localparam int LOW_BITS  = 4;
  localparam int HIGH_BITS = 12 - LOW_BITS;

  localparam logic [LOW_BITS-1:0] LOW_MAX = '1;

  logic [LOW_BITS-1:0]  line_count_low_q;
  logic [HIGH_BITS-1:0] line_count_high_q;
  logic [LOW_BITS-1:0]  active_count_low_q;
  logic [HIGH_BITS-1:0] active_count_high_q;
  logic [LOW_BITS-1:0]  hanc_count_low_q;
  logic [HIGH_BITS-1:0] hanc_count_high_q;
  logic                 line_step;
  logic                 line_carry;
  logic                 active_step;
  logic                 active_carry;
  logic                 hanc_step;
  logic                 hanc_carry;
  logic                 line_high_gclk;
  logic                 active_high_gclk;
  logic                 hanc_high_gclk;

  assign line_count   = {line_count_high_q, line_count_low_q};
  assign active_count = {active_count_high_q, active_count_low_q};
  assign hanc_count   = {hanc_count_high_q, hanc_count_low_q};

  assign line_step    = (line_count != COUNT_MAX);
  assign line_carry   = line_step & (line_count_low_q == LOW_MAX);
  assign active_step  = (region == R_ACTIVE) & (active_count != COUNT_MAX);
  assign active_carry = active_step & (active_count_low_q == LOW_MAX);
  assign hanc_step    = (region == R_HANC) & (hanc_count != COUNT_MAX);
  assign hanc_carry   = hanc_step & (hanc_count_low_q == LOW_MAX);

  // line and active words, low bits
  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      line_count_low_q   <= '0;
      active_count_low_q <= '0;
    end else if (eav) begin
      line_count_low_q   <= LOW_BITS'(1);
      active_count_low_q <= '0;
    end else begin
      if (line_step) begin
        line_count_low_q <= line_count_low_q + LOW_BITS'(1);
      end
      if (active_step) begin
        active_count_low_q <= active_count_low_q + LOW_BITS'(1);
      end
    end
  end

  // line words, high bits
  anc_clock_gate u_cg_line_high (
    .clk       (clk_tx),
    .en        (eav | line_carry),
    .test_mode (test_mode),
    .gclk      (line_high_gclk)
  );

  always_ff @(posedge line_high_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      line_count_high_q <= '0;
    end else if (eav) begin
      line_count_high_q <= '0;
    end else if (line_carry) begin
      line_count_high_q <= line_count_high_q + HIGH_BITS'(1);
    end
  end

  // active words, high bits
  anc_clock_gate u_cg_active_high (
    .clk       (clk_tx),
    .en        (eav | active_carry),
    .test_mode (test_mode),
    .gclk      (active_high_gclk)
  );

  always_ff @(posedge active_high_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      active_count_high_q <= '0;
    end else if (eav) begin
      active_count_high_q <= '0;
    end else if (active_carry) begin
      active_count_high_q <= active_count_high_q + HIGH_BITS'(1);
    end
  end

  // timing references seen, on the line state gate
  always_ff @(posedge line_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      eav_seen_q <= 1'b0;
      sav_seen_q <= 1'b0;
    end else if (eav) begin
      eav_seen_q <= 1'b1;
      sav_seen_q <= 1'b0;
    end else if (sav) begin
      sav_seen_q <= 1'b1;
    end
  end

  // HANC words, counted on a gate that is closed through the active area
  anc_clock_gate u_cg_hanc (
    .clk       (clk_tx),
    .en        (eav | (region == R_HANC)),
    .test_mode (test_mode),
    .gclk      (hanc_gclk)
  );

  always_ff @(posedge hanc_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      hanc_count_low_q <= '0;
    end else if (eav) begin
      hanc_count_low_q <= '0;
    end else if (hanc_step) begin
      hanc_count_low_q <= hanc_count_low_q + LOW_BITS'(1);
    end
  end

  // The high bits' gate takes the HANC clock, so that its own clock input is
  // quiet outside HANC as well.
  anc_clock_gate u_cg_hanc_high (
    .clk       (hanc_gclk),
    .en        (eav | hanc_carry),
    .test_mode (test_mode),
    .gclk      (hanc_high_gclk)
  );

  always_ff @(posedge hanc_high_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      hanc_count_high_q <= '0;
    end else if (eav) begin
      hanc_count_high_q <= '0;
    end else if (hanc_carry) begin
      hanc_count_high_q <= hanc_count_high_q + HIGH_BITS'(1);
    end
  end

  // lengths of the line that ends at this EAV
  anc_clock_gate u_cg_length (
    .clk       (clk_tx),
    .en        (eav),
    .test_mode (test_mode),
    .gclk      (length_gclk)
  );

  always_ff @(posedge length_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      hanc_length_q   <= '0;
      active_length_q <= '0;
      last_line_q     <= '0;
      last_hanc_q     <= '0;
      last_valid_q    <= 1'b0;
      stable_q        <= 1'b0;
      v_q             <= 1'b0;
    end else if (eav) begin
      v_q <= xyz[7];
      if (line_complete) begin
        hanc_length_q   <= hanc_count;
        active_length_q <= active_count;
        last_line_q     <= line_count;
        last_hanc_q     <= hanc_count;
        last_valid_q    <= 1'b1;
        stable_q        <= last_valid_q & (line_count == last_line_q) & (hanc_count == last_hanc_q);
      end else begin
        hanc_length_q   <= '0;
        active_length_q <= '0;
        last_valid_q    <= 1'b0;
        stable_q        <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Line events
  // ----------------------------------------------------------------------------
  // An event is sent after LN1 only when the core has taken the previous
  // one. A skipped event keeps its cut count for the next.
  logic [6:0]  line_low_q;
  logic        send;
  logic [5:0]  cut_total_q;
  logic [6:0]  cut_sum;
  logic        toggle_q;
  logic [10:0] ev_line_q;
  logic [3:0]  ev_tag_q;
  logic [11:0] ev_hanc_q;
  logic [11:0] ev_active_q;
  logic        ev_stable_q;
  logic        ev_v_q;
  logic [5:0]  ev_cut_q;
  logic        event_gclk;
  logic        event_change;

  assign send    = (region == R_LN1) & (toggle_q == ack_sync) & ~core_clear;
  assign cut_sum = {1'b0, send ? 6'd0 : cut_total_q} + {5'd0, cut_count[Y]} + {5'd0, cut_count[C]};

  assign event_change = send | core_clear | (region == R_LN0) | (|cut_count[Y]) | (|cut_count[C]);

  anc_clock_gate u_cg_event (
    .clk       (clk_tx),
    .en        (event_change),
    .test_mode (test_mode),
    .gclk      (event_gclk)
  );

  always_ff @(posedge event_gclk) begin
    if (region == R_LN0) begin
      line_low_q <= program_word[Y][8:2];
    end
  end

  always_ff @(posedge event_gclk or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      toggle_q    <= 1'b0;
      cut_total_q <= '0;
    end else if (core_clear) begin
      toggle_q    <= 1'b0;
      cut_total_q <= '0;
    end else begin
      toggle_q    <= toggle_q ^ send;
      cut_total_q <= cut_sum[6] ? 6'h3F : cut_sum[5:0];
    end
  end

  // The fields have no reset, so that they hold through a transmit reset.
  // The core may take an event whose toggle it saw just before the reset
  // reached it, and then still reads that event's own fields.
  always_ff @(posedge event_gclk) begin
    if (send) begin
      ev_line_q   <= {program_word[Y][5:2], line_low_q};
      ev_tag_q    <= tag_q;
      ev_hanc_q   <= hanc_length_q;
      ev_active_q <= active_length_q;
      ev_stable_q <= stable_q;
      ev_v_q      <= v_q;
      ev_cut_q    <= cut_total_q;
    end
  end

  assign ev_toggle = toggle_q;
  assign ev_line   = ev_line_q;
  assign ev_tag    = ev_tag_q;
  assign ev_hanc   = ev_hanc_q;
  assign ev_active = ev_active_q;
  assign ev_stable = ev_stable_q;
  assign ev_v      = ev_v_q;
  assign ev_cut    = ev_cut_q;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // The reset only disables the checks here, so it is not a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  logic timing_word;

  assign timing_word = (region == R_EAV) | (region == R_SAV) | (region == R_LN0) | (region == R_LN1);

  property timing_words_pass;
    @(posedge clk_tx) disable iff (!rst_tx_n) timing_word |-> (out_word == program_word);
  endproperty

  property pop_only_valid;
    @(posedge clk_tx) disable iff (!rst_tx_n) (rd_en_y || rd_en_c) |->
      (!rd_en_y || rd_valid_y) && (!rd_en_c || rd_valid_c);
  endproperty

  property passes_while_stopped;
    @(posedge clk_tx) disable iff (!rst_tx_n) (!run_line_q && (crc_replace_q == 2'b00)) |-> (out_word == program_word);
  endproperty

  assert property (timing_words_pass);
  assert property (pop_only_valid);
  assert property (passes_while_stopped);
  /* verilator lint_on SYNCASYNCNET */

endmodule
