// ============================================================================
// anc_rx_fifo.sv: receive capture, packet extraction and word FIFO
// ============================================================================

module anc_rx_fifo
  import anc_pkg::*;
(
  // receive side
  input  logic       clk_rx,
  input  logic       rst_rx_n,
  input  logic       rst_core_port_n,
  input  logic [9:0] rx_y,
  input  logic [9:0] rx_c,

  // core side
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       rst_rx_port_n,
  output logic       rxw_valid,
  output logic [1:0] rxw_code_y,
  output logic       rxw_space_y,
  output logic [9:0] rxw_data_y,
  output logic [1:0] rxw_code_c,
  output logic       rxw_space_c,
  output logic [9:0] rxw_data_c,
  output logic       rxw_flush,
  output logic       rxw_wake_y,
  output logic       rxw_wake_c,
  output logic       rxw_wake_end_y,
  output logic       rxw_wake_end_c,
  input  logic       rxw_skip_y,
  input  logic       rxw_skip_c,
  input  logic [1:0] rxw_drop_y,
  input  logic [1:0] rxw_drop_c
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [1:0] code;
    logic       space;
    logic [9:0] data;
  } lane_t;

  typedef struct packed {
    lane_t y;
    lane_t c;
  } entry_t;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] next_gray2(input logic [1:0] value);
    return {value[0], ~value[1]};
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Receive side clear
  // ==========================================================================

  logic core_reset_sync_n;
  logic write_clear;

  anc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (rst_core_port_n),
    .q     (core_reset_sync_n)
  );

  assign write_clear = ~core_reset_sync_n & ~test_mode;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [9:0] port_y_q;
  logic [9:0] port_c_q;

  always_ff @(posedge clk_rx) begin
    port_y_q <= rx_y;
    port_c_q <= rx_c;
  end

  // ==========================================================================
  // Packet extraction, one lane per stream
  // ==========================================================================

  logic        full;
  logic        write_open;
  logic        write;
  logic [9:0]  port_word [2];
  logic [1:0]  drop [2];
  lane_t [1:0] lane;

  assign port_word[0] = port_y_q;
  assign port_word[1] = port_c_q;
  assign drop[0]      = rxw_drop_y;
  assign drop[1]      = rxw_drop_c;
  assign write_open   = ~full & ~write_clear;
  assign write        = write_open & ((lane[0].code != CODE_NONE) | (lane[1].code != CODE_NONE));

  for (genvar s = 0; s < 2; s++) begin : g_lane
    logic [9:0] word;
    logic       word_ones;
    logic       word_zeros;
    logic       prev1_ones_q;
    logic       prev1_zeros_q;
    logic       prev2_ones_q;
    logic       prev2_zeros_q;
    logic       xyz_next_q;
    logic       search_q;
    logic       region_space_q;
    logic       adf_seen_q;
    logic [1:0] position_q;
    logic [8:0] remain_q;
    logic       space_q;
    logic       abort_pending_q;
    logic [1:0] packet_q;
    logic [1:0] drop_sync;
    logic       drop_body;
    logic       preamble;
    logic       adf_found;
    logic       in_packet;
    logic       lost;
    logic       count_gclk;
    logic       flags_gclk;
    lane_t      result;

    localparam logic [1:0] POS_IDLE = 2'd0;
    localparam logic [1:0] POS_SDID = 2'd1;
    localparam logic [1:0] POS_DC   = 2'd2;
    localparam logic [1:0] POS_BODY = 2'd3;

    assign word = port_word[s];

    // timing reference and flag patterns
    // The history keeps only the two flags that the patterns compare.
    assign in_packet  = (position_q != POS_IDLE);
    assign word_ones  = (word == 10'h3FF);
    assign word_zeros = (word == 10'h000);
    assign preamble   = prev2_ones_q & prev1_zeros_q & word_zeros;
    assign adf_found  = prev2_zeros_q & prev1_ones_q & word_ones
                      & search_q & ~in_packet & ~abort_pending_q;

    // Body words of a packet that the core side has deleted are not written.
    // The core side returns the Gray count of the last such packet, and the
    // write side counts packets in the same way, so a request that arrives
    // late never matches the next packet.
    anc_sync #(
      .WIDTH (2)
    ) u_drop_sync (
      .clk   (clk_rx),
      .rst_n (rst_rx_n),
      .d     (drop[s]),
      .q     (drop_sync)
    );

    assign drop_body = (position_q == POS_BODY) & (packet_q == drop_sync);

    // word code
    always_comb begin
      result.code  = CODE_NONE;
      result.space = space_q;
      result.data  = word;
      if (abort_pending_q) begin
        result.code = CODE_ABORT;
      end else if (adf_seen_q) begin
        result.code  = CODE_WORD;
        result.space = region_space_q;
      end else if (in_packet && preamble) begin
        result.code = CODE_ABORT;
      end else if (position_q == POS_BODY && remain_q == 9'd1) begin
        result.code = CODE_LAST;
      end else if (in_packet && !drop_body) begin
        result.code = CODE_WORD;
      end
    end

    assign lane[s] = result;
    assign lost    = (result.code != CODE_NONE) & ~write_open & ~write_clear;

    // The flags are all clear between timing references and ADFs, where the
    // history would only reload zeros, so its gate opens on a flagged word.
    anc_clock_gate u_cg_flags (
      .clk       (clk_rx),
      .en        (word_ones | word_zeros | prev1_ones_q | prev1_zeros_q | prev2_ones_q | prev2_zeros_q | xyz_next_q),
      .test_mode (test_mode),
      .gclk      (flags_gclk)
    );

    // history and line region
    always_ff @(posedge flags_gclk or negedge rst_rx_n) begin
      if (!rst_rx_n) begin
        prev1_ones_q   <= 1'b0;
        prev1_zeros_q  <= 1'b1;
        prev2_ones_q   <= 1'b0;
        prev2_zeros_q  <= 1'b1;
        xyz_next_q     <= 1'b0;
        search_q       <= 1'b0;
        region_space_q <= SPACE_HANC;
      end else begin
        prev1_ones_q  <= word_ones;
        prev1_zeros_q <= word_zeros;
        prev2_ones_q  <= prev1_ones_q;
        prev2_zeros_q <= prev1_zeros_q;
        xyz_next_q    <= preamble;
        if (xyz_next_q) begin
          // EAV opens HANC, SAV opens VANC only on a blanking line
          search_q       <= word[6] | word[7];
          region_space_q <= word[6] ? SPACE_HANC : SPACE_VANC;
        end
      end
    end

    // packet position
    always_ff @(posedge clk_rx or negedge rst_rx_n) begin
      if (!rst_rx_n) begin
        adf_seen_q      <= 1'b0;
        position_q      <= POS_IDLE;
        space_q         <= SPACE_HANC;
        abort_pending_q <= 1'b0;
      end else if (write_clear) begin
        adf_seen_q      <= 1'b0;
        position_q      <= POS_IDLE;
        abort_pending_q <= 1'b0;
      end else if (lost) begin
        adf_seen_q      <= 1'b0;
        position_q      <= POS_IDLE;
        abort_pending_q <= 1'b1;
      end else begin
        adf_seen_q      <= adf_found;
        abort_pending_q <= 1'b0;
        if (adf_seen_q) begin
          position_q <= POS_SDID;
          space_q    <= region_space_q;
        end else if (in_packet && preamble) begin
          position_q <= POS_IDLE;
        end else begin
          case (position_q)
            POS_SDID: position_q <= POS_DC;
            POS_DC:   position_q <= POS_BODY;
            POS_BODY: begin
              if (remain_q == 9'd1) begin
                position_q <= POS_IDLE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end

    // The word and packet counts run only inside a packet, so they have a
    // gate of their own.
    anc_clock_gate u_cg_count (
      .clk       (clk_rx),
      .en        (in_packet | write_clear),
      .test_mode (test_mode),
      .gclk      (count_gclk)
    );

    // packet count, one step for each DID written
    always_ff @(posedge count_gclk or negedge rst_rx_n) begin
      if (!rst_rx_n) begin
        packet_q <= 2'd0;
      end else if (write_clear) begin
        packet_q <= 2'd0;
      end else if (position_q == POS_SDID) begin
        packet_q <= next_gray2(packet_q);
      end
    end

    always_ff @(posedge count_gclk or negedge rst_rx_n) begin
      if (!rst_rx_n) begin
        remain_q <= 9'd0;
      end else if (!write_clear && !lost && !adf_seen_q && !(in_packet && preamble)) begin
        if (position_q == POS_DC) begin
          remain_q <= {1'b0, word[7:0]} + 9'd1;
        end else if (position_q == POS_BODY) begin
          remain_q <= remain_q - 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  logic [3:0] write_bin_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_bin_next;
  logic [3:0] read_gray_q;
  logic [3:0] read_gray_sync;
  logic [3:0] read_bin_sync;

  anc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  assign read_bin_sync  = from_gray(read_gray_sync);
  assign full           = (write_bin_q[3] != read_bin_sync[3]) & (write_bin_q[2:0] == read_bin_sync[2:0]);
  assign write_bin_next = write_bin_q + 4'd1;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      write_bin_q  <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (write_clear) begin
      write_bin_q  <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (write) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= to_gray(write_bin_next);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Each entry has its own gate, opened only by a write to it, so the
  // storage is clocked once per packet word instead of every cycle.
  entry_t store [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_gclk;
    entry_t entry_q;

    anc_clock_gate u_cg (
      .clk       (clk_rx),
      .en        (write & (write_bin_q[2:0] == 3'(e))),
      .test_mode (test_mode),
      .gclk      (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= {lane[0], lane[1]};
    end

    assign store[e] = entry_q;
  end

  // ==========================================================================
  // Core side clear and clock gate
  // ==========================================================================

  logic rx_reset_sync_n;
  logic read_clear;
  logic cg_en_q;
  logic gclk;
  logic empty;
  logic valid_q;
  logic flush_q;
  logic clear_seen_q;

  anc_sync #(
    .WIDTH (1)
  ) u_rx_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_rx_port_n),
    .q     (rx_reset_sync_n)
  );

  assign read_clear = ~rx_reset_sync_n & ~test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q <= 1'b1;
    end else begin
      cg_en_q <= ~empty | read_clear | clear_seen_q | valid_q | flush_q;
    end
  end

  anc_clock_gate u_cg (
    .clk       (clk),
    .en        (cg_en_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ==========================================================================
  // Write pointer into the core domain
  // ==========================================================================

  // The synchronized pointer passes one more register before it is compared.
  // A receive reset clears the pointer at once, and this stage makes the
  // synchronized clear arrive no later than the cleared pointer, so stale
  // entries are never read.
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_late_q;

  anc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_late_q <= 4'd0;
    end else begin
      write_gray_late_q <= write_gray_sync;
    end
  end

  // ==========================================================================
  // Read pointer and output registers
  // ==========================================================================

  logic [3:0] read_bin_q;
  logic [3:0] read_bin_next;
  logic       pop;
  entry_t     head;
  lane_t      head_lane [2];
  logic       skip [2];

  assign empty         = (read_gray_q == write_gray_late_q);
  assign pop           = cg_en_q & ~empty & ~read_clear;
  assign read_bin_next = read_bin_q + 4'd1;
  assign head          = store[read_bin_q[2:0]];
  assign head_lane[0]  = head.y;
  assign head_lane[1]  = head.c;
  assign skip[0]       = rxw_skip_y;
  assign skip[1]       = rxw_skip_c;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin_q   <= 4'd0;
      read_gray_q  <= 4'd0;
      valid_q      <= 1'b0;
      flush_q      <= 1'b0;
      clear_seen_q <= 1'b0;
    end else begin
      clear_seen_q <= read_clear;
      flush_q      <= read_clear & ~clear_seen_q;
      valid_q      <= pop;
      if (read_clear) begin
        read_bin_q  <= 4'd0;
        read_gray_q <= 4'd0;
      end else if (pop) begin
        read_bin_q  <= read_bin_next;
        read_gray_q <= to_gray(read_bin_next);
      end
    end
  end

  // The codes load with every entry. A stream's word and space load only
  // when its parser will read them: inside the body of a packet deleted at
  // its header the parser reads codes alone.
  for (genvar s = 0; s < 2; s++) begin : g_out
    logic       data_load;
    logic       data_gclk;
    logic [1:0] code_q;
    logic       space_q;
    logic [9:0] data_q;

    assign data_load = pop & (head_lane[s].code != CODE_NONE) & ~skip[s];

    anc_clock_gate u_cg_data (
      .clk       (gclk),
      .en        (data_load),
      .test_mode (test_mode),
      .gclk      (data_gclk)
    );

    always_ff @(posedge gclk) begin
      if (pop) begin
        code_q <= head_lane[s].code;
      end
    end

    always_ff @(posedge data_gclk) begin
      if (data_load) begin
        space_q <= head_lane[s].space;
        data_q  <= head_lane[s].data;
      end
    end
  end

  assign rxw_valid   = valid_q;
  assign rxw_code_y  = g_out[0].code_q;
  assign rxw_space_y = g_out[0].space_q;
  assign rxw_data_y  = g_out[0].data_q;
  assign rxw_code_c  = g_out[1].code_q;
  assign rxw_space_c = g_out[1].space_q;
  assign rxw_data_c  = g_out[1].data_q;
  assign rxw_flush   = flush_q;

  // parser wakes
  // Each stream's wake is high in every cycle that ends in a load of a word
  // of that stream or of rxw_flush, and its end wake only for a last word,
  // an abort or rxw_flush. The head entry's codes are read only while the
  // synchronized write pointer shows the entry written.
  assign rxw_wake_y     = cg_en_q & (read_clear | (~empty & (head.y.code != CODE_NONE)));
  assign rxw_wake_c     = cg_en_q & (read_clear | (~empty & (head.c.code != CODE_NONE)));
  assign rxw_wake_end_y = cg_en_q & (read_clear | (~empty & ((head.y.code == CODE_LAST) | (head.y.code == CODE_ABORT))));
  assign rxw_wake_end_c = cg_en_q & (read_clear | (~empty & ((head.c.code == CODE_LAST) | (head.c.code == CODE_ABORT))));

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The resets appear here only as the assertions' disable condition.
  /* verilator lint_off SYNCASYNCNET */
  property write_has_room;
    @(posedge clk_rx) disable iff (!rst_rx_n) write |-> !full;
  endproperty

  property flush_without_entry;
    @(posedge clk) disable iff (!rst_n) flush_q |-> !valid_q;
  endproperty

  assert property (write_has_room);
  assert property (flush_without_entry);
  /* verilator lint_on SYNCASYNCNET */

endmodule
