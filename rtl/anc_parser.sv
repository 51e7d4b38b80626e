// ============================================================================
// anc_parser.sv: packet header, lookup and checksum of one stream
// ============================================================================

module anc_parser
  import anc_pkg::*;
#(
  parameter bit STREAM = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       run,

  // rx FIFO, both streams
  input  logic       rxw_valid,
  input  logic [1:0] rxw_code_y,
  input  logic       rxw_space_y,
  input  logic [9:0] rxw_data_y,
  input  logic [1:0] rxw_code_c,
  input  logic       rxw_space_c,
  input  logic [9:0] rxw_data_c,
  input  logic       rxw_flush,
  input  logic       rxw_wake,
  input  logic       rxw_wake_end,
  output logic       rxw_skip,
  output logic [1:0] rxw_drop,

  // filter lookup
  output logic       lk_wake,
  output logic       lk_valid,
  output logic [7:0] lk_did,
  output logic [7:0] lk_sdid,
  input  logic       lk_match,
  input  logic [1:0] lk_action,
  input  logic       lk_keep,
  input  logic [1:0] lk_class,
  input  logic [3:0] lk_offset,

  // queue writer
  output logic       hdr,
  output logic [7:0] hdr_did,
  output logic [7:0] hdr_sdid,
  output logic [7:0] hdr_dc,
  output logic       hdr_store,
  output logic [3:0] hdr_offset,
  output logic [1:0] hdr_class,
  output logic       hdr_space,
  output logic       hdr_del,
  output logic       word,
  output logic [9:0] word_data,
  output logic       done,
  output logic       done_ok,
  output logic       busy,

  // counter
  output logic       cnt_err
);

  localparam logic [1:0] POS_DID  = 2'd0;
  localparam logic [1:0] POS_SDID = 2'd1;
  localparam logic [1:0] POS_DC   = 2'd2;
  localparam logic [1:0] POS_BODY = 2'd3;

  function automatic logic parity_bad(input logic [9:0] value);
    return (value[8] != ^value[7:0]) | (value[9] == value[8]);
  endfunction

  function automatic logic [8:0] with_parity(input logic [7:0] value);
    return {^value, value};
  endfunction

  function automatic logic [1:0] next_gray2(input logic [1:0] value);
    return {value[0], ~value[1]};
  endfunction

  // ==========================================================================
  // Stream select
  // ==========================================================================

  logic [1:0] code;
  logic       space;
  logic [9:0] data;
  logic       arrive;
  logic       is_word;
  logic       is_last;
  logic       is_abort;

  assign code     = STREAM ? rxw_code_c  : rxw_code_y;
  assign space    = STREAM ? rxw_space_c : rxw_space_y;
  assign data     = STREAM ? rxw_data_c  : rxw_data_y;
  assign arrive   = rxw_valid & (code != CODE_NONE);
  assign is_word  = arrive & (code == CODE_WORD);
  assign is_last  = arrive & (code == CODE_LAST);
  assign is_abort = arrive & (code == CODE_ABORT);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       cg_en_q;
  logic       gclk;
  logic [1:0] position_q;
  logic       lk_valid_q;
  logic       result_ready_q;
  logic       kept_q;
  logic       hdr_q;
  logic       word_q;
  logic       done_q;
  logic       cnt_err_q;
  logic       decided_q;
  logic       deleted_body;
  logic       skip;
  logic [1:0] packet_q;
  logic [1:0] drop_q;

  // Inside the body of a packet deleted at its header no register changes
  // until the last word or an abort arrives, so the gate waits for the end
  // wake alone and the rx FIFO does not load the stream's words.
  assign deleted_body = (position_q == POS_BODY) & decided_q & ~kept_q;
  assign skip         = deleted_body & ~is_last & ~is_abort & ~rxw_flush;
  assign rxw_skip     = skip;

  // The rx FIFO's write side counts DIDs in the same Gray code and drops the
  // body words of the packet that drop_q names. drop_q trails packet_q by one
  // until the packet is deleted, and moves one step at a time, so it crosses
  // through a plain synchronizer and never names a packet still undecided.
  assign rxw_drop = drop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q <= 1'b1;
    end else begin
      cg_en_q <= (rxw_wake & ~skip)
               | rxw_wake_end
               | ((position_q != POS_DID) & ~deleted_body)
               | lk_valid_q
               | result_ready_q
               | kept_q
               | hdr_q
               | word_q
               | done_q
               | cnt_err_q;
    end
  end

  anc_clock_gate u_cg (
    .clk       (clk),
    .en        (cg_en_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ==========================================================================
  // Header stage
  // ==========================================================================

  logic [7:0] did_q;
  logic [7:0] sdid_q;
  logic [7:0] dc_q;
  logic       space_q;
  logic       header_bad_q;
  logic       quiet_q;
  logic       decide;
  logic       keep;
  logic       header_abort;
  logic       header_error;
  logic       action_delete;

  // The lookup result stays in the filter's register until this parser's
  // next lookup, so the decision reads it directly.
  assign decide        = (position_q == POS_BODY) & ~decided_q & (result_ready_q | quiet_q) & ~rxw_flush;
  assign action_delete = (lk_action == ACT_DELETE) | (lk_action == 2'd3);
  assign keep          = decide & run & ~quiet_q & ~header_bad_q & lk_match & (~action_delete | lk_keep);
  assign header_abort  = is_abort & (position_q == POS_SDID | position_q == POS_DC);
  assign header_error  = run & header_bad_q & ((decide & ~quiet_q) | header_abort);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      position_q     <= POS_DID;
      header_bad_q   <= 1'b0;
      quiet_q        <= 1'b0;
      decided_q      <= 1'b0;
      lk_valid_q     <= 1'b0;
      result_ready_q <= 1'b0;
      packet_q       <= 2'd0;
      drop_q         <= 2'd0;
    end else if (rxw_flush) begin
      position_q     <= POS_DID;
      lk_valid_q     <= 1'b0;
      result_ready_q <= 1'b0;
      packet_q       <= 2'd0;
      drop_q         <= 2'd0;
    end else begin
      lk_valid_q <= 1'b0;
      if (lk_valid_q) begin
        result_ready_q <= 1'b1;
      end else if (decide) begin
        result_ready_q <= 1'b0;
      end
      if (decide) begin
        decided_q <= 1'b1;
      end
      if (decide && !keep) begin
        drop_q <= packet_q;
      end

      case (position_q)
        POS_DID: begin
          if (is_word) begin
            position_q   <= POS_SDID;
            header_bad_q <= parity_bad(data);
            decided_q    <= 1'b0;
            packet_q     <= next_gray2(packet_q);
            drop_q       <= packet_q;
          end
        end
        POS_SDID: begin
          if (is_word) begin
            position_q   <= POS_DC;
            header_bad_q <= header_bad_q | parity_bad(data);
            quiet_q      <= ~run;
            lk_valid_q   <= run;
          end else if (arrive) begin
            position_q <= POS_DID;
          end
        end
        POS_DC: begin
          if (is_word) begin
            position_q   <= POS_BODY;
            header_bad_q <= header_bad_q | parity_bad(data);
          end else if (arrive) begin
            position_q <= POS_DID;
          end
        end
        default: begin
          if (is_last || is_abort) begin
            position_q <= POS_DID;
          end
        end
      endcase
    end
  end

  // header words, on a gate that opens only for header words
  logic header_gclk;

  anc_clock_gate u_cg_header (
    .clk       (gclk),
    .en        (is_word & (position_q != POS_BODY)),
    .test_mode (test_mode),
    .gclk      (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    if (is_word && position_q == POS_DID) begin
      did_q   <= data[7:0];
      space_q <= space;
    end
    if (is_word && position_q == POS_SDID) begin
      sdid_q <= data[7:0];
    end
    if (is_word && position_q == POS_DC) begin
      dc_q <= data[7:0];
    end
  end

  assign lk_wake  = (position_q == POS_SDID) & run;
  assign lk_valid = lk_valid_q;
  assign lk_did   = did_q;
  assign lk_sdid  = sdid_q;

  // ==========================================================================
  // Body stage
  // ==========================================================================

  // Body registers load only for kept packets, so unmatched packets clock
  // nothing here but the few control bits.
  logic       kept_active;
  logic       hold_valid_q;
  logic [9:0] hold_q;
  logic       end_pending_q;
  logic       end_abort_q;
  logic       end_flush_q;
  logic [9:0] cs_q;
  logic [8:0] sum_q;
  logic [8:0] sum_start;
  logic       send_word;
  logic       send_done;
  logic       checksum_ok;
  logic       done_ok_q;
  logic [9:0] word_data_q;
  logic       store_q;
  logic [3:0] offset_q;
  logic [1:0] class_q;
  logic       del_q;

  assign kept_active = kept_q | keep;
  assign send_word   = hold_valid_q & ~rxw_flush;
  assign send_done   = end_pending_q & ~hold_valid_q;
  assign sum_start   = with_parity(did_q) + with_parity(sdid_q) + with_parity(dc_q);
  assign checksum_ok = (cs_q[8:0] == sum_q) & (cs_q[9] != cs_q[8]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kept_q        <= 1'b0;
      hold_valid_q  <= 1'b0;
      end_pending_q <= 1'b0;
      end_abort_q   <= 1'b0;
      end_flush_q   <= 1'b0;
      hdr_q         <= 1'b0;
      word_q        <= 1'b0;
      done_q        <= 1'b0;
      done_ok_q     <= 1'b0;
      cnt_err_q     <= 1'b0;
    end else begin
      hdr_q     <= keep;
      word_q    <= send_word;
      done_q    <= send_done;
      done_ok_q <= send_done & ~end_abort_q & ~end_flush_q & checksum_ok;
      cnt_err_q <= header_error | (send_done & ~end_flush_q & (end_abort_q | ~checksum_ok));

      if (keep) begin
        kept_q <= 1'b1;
      end else if (send_done) begin
        kept_q <= 1'b0;
      end

      // word hold
      if (kept_active && is_word && !rxw_flush) begin
        hold_valid_q <= 1'b1;
      end else if (send_word || rxw_flush) begin
        hold_valid_q <= 1'b0;
      end

      // packet end
      if (kept_active && rxw_flush && !send_done) begin
        end_pending_q <= 1'b1;
        end_flush_q   <= 1'b1;
      end else if (kept_active && (is_last || is_abort)) begin
        end_pending_q <= 1'b1;
        end_abort_q   <= is_abort;
        end_flush_q   <= 1'b0;
      end else if (send_done) begin
        end_pending_q <= 1'b0;
      end
    end
  end

  // Body data loads only for kept packets, so its gate opens from the
  // keep decision until the last word has been sent.
  logic body_gclk;

  anc_clock_gate u_cg_body (
    .clk       (gclk),
    .en        (keep | kept_q | hold_valid_q),
    .test_mode (test_mode),
    .gclk      (body_gclk)
  );

  always_ff @(posedge body_gclk) begin
    if (kept_active && is_word) begin
      hold_q <= data;
    end
    if (kept_active && is_last) begin
      cs_q <= data;
    end
    if (keep) begin
      sum_q <= sum_start;
    end else if (send_word) begin
      sum_q <= sum_q + hold_q[8:0];
    end
    if (send_word) begin
      word_data_q <= hold_q;
    end
    if (keep) begin
      store_q  <= (lk_action == ACT_STORE);
      offset_q <= lk_offset;
      class_q  <= lk_class;
      del_q    <= action_delete;
    end
  end

  // ==========================================================================
  // Writer events
  // ==========================================================================

  // DID, SDID and DC are read from the header registers, which keep them
  // through the header event: the next DID can load at the earliest at the
  // end of that cycle.
  assign hdr        = hdr_q;
  assign hdr_did    = did_q;
  assign hdr_sdid   = sdid_q;
  assign hdr_dc     = dc_q;
  assign hdr_store  = store_q;
  assign hdr_offset = offset_q;
  assign hdr_class  = class_q;
  assign hdr_space  = space_q;
  assign hdr_del    = del_q;
  assign word       = word_q;
  assign word_data  = word_data_q;
  assign done       = done_q;
  assign done_ok    = done_ok_q;
  assign cnt_err    = cnt_err_q;

  // The writer's gate enable loads from busy, which is high in the cycle
  // before each event register loads.
  assign busy = kept_active;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The resets appear here only as the assertions' disable condition.
  /* verilator lint_off SYNCASYNCNET */
  property entry_gate_open;
    @(posedge clk) disable iff (!rst_n) ((arrive & ~(deleted_body & is_word)) | rxw_flush) |-> cg_en_q;
  endproperty

  property one_packet_in_body;
    @(posedge clk) disable iff (!rst_n) keep |-> !kept_q;
  endproperty

  property one_event_a_cycle;
    @(posedge clk) disable iff (!rst_n) $onehot0({hdr_q, word_q, done_q});
  endproperty

  property hold_never_overruns;
    @(posedge clk) disable iff (!rst_n) (kept_active & is_word & hold_valid_q) |-> send_word;
  endproperty

  // The drop count crosses into clk_rx through a plain synchronizer, so it
  // must change one bit at a time. A flush may jump it, because the receive
  // side is then still in reset.
  property drop_one_step;
    @(posedge clk) disable iff (!rst_n) !$past(rxw_flush) |-> ($countones(drop_q ^ $past(drop_q)) <= 1);
  endproperty

  assert property (entry_gate_open);
  assert property (drop_one_step);
  assert property (one_packet_in_body);
  assert property (one_event_a_cycle);
  assert property (hold_never_overruns);
  /* verilator lint_on SYNCASYNCNET */

endmodule
