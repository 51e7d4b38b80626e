// ============================================================================
// alioth_anc.sv: Alioth-ANC ancillary data processor, top level
// ============================================================================

// Each raw reset also enters the neighbouring domains as data, through the
// synchronizers of their clears.
/* verilator lint_off SYNCASYNCNET */
module alioth_anc
  import anc_pkg::*;
(
  // receive video, west
  input  logic       clk_rx,
  input  logic       rst_rx_n,
  input  logic [9:0] rx_y,
  input  logic [9:0] rx_c,

  // program and transmit video, east
  input  logic       clk_tx,
  input  logic       rst_tx_n,
  input  logic [9:0] pgm_y,
  input  logic [9:0] pgm_c,
  output logic [9:0] tx_y,
  output logic [9:0] tx_c,

  // core clock and configuration link, south
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [9:0] cfg_in_data,
  input  logic       cfg_in_valid,
  output logic       cfg_in_ready,
  output logic [9:0] cfg_out_data,
  output logic       cfg_out_valid,
  input  logic       cfg_out_ready,

  // test, north
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       scan_en,
  input  logic       test_mode
);
/* verilator lint_on SYNCASYNCNET */

  localparam int FILTER_ENTRIES = 32;
  localparam int BANKS          = 8;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  logic rst_core_sync_n;
  logic rst_rx_sync_n;
  logic rst_tx_sync_n;

  anc_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync_n)
  );

  anc_reset_sync u_rst_rx (
    .clk       (clk_rx),
    .rst_n_in  (rst_rx_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rx_sync_n)
  );

  anc_reset_sync u_rst_tx (
    .clk       (clk_tx),
    .rst_n_in  (rst_tx_n),
    .test_mode (test_mode),
    .rst_n_out (rst_tx_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------------------------
  // rx FIFO to parsers
  logic       rxw_valid;
  logic [1:0] rxw_code_y;
  logic       rxw_space_y;
  logic [9:0] rxw_data_y;
  logic [1:0] rxw_code_c;
  logic       rxw_space_c;
  logic [9:0] rxw_data_c;
  logic       rxw_flush;
  logic       rxw_wake_y;
  logic       rxw_wake_c;
  logic       rxw_wake_end_y;
  logic       rxw_wake_end_c;
  logic       rxw_skip_y;
  logic       rxw_skip_c;
  logic [1:0] rxw_drop_y;
  logic [1:0] rxw_drop_c;

  // parsers to filter
  logic       lk_wake_y;
  logic       lk_valid_y;
  logic [7:0] lk_did_y;
  logic [7:0] lk_sdid_y;
  logic       lk_match_y;
  logic [1:0] lk_action_y;
  logic       lk_keep_y;
  logic [1:0] lk_class_y;
  logic [3:0] lk_offset_y;
  logic       lk_wake_c;
  logic       lk_valid_c;
  logic [7:0] lk_did_c;
  logic [7:0] lk_sdid_c;
  logic       lk_match_c;
  logic [1:0] lk_action_c;
  logic       lk_keep_c;
  logic [1:0] lk_class_c;
  logic [3:0] lk_offset_c;

  // parsers to writer
  logic       hdr_y;
  logic [7:0] hdr_did_y;
  logic [7:0] hdr_sdid_y;
  logic [7:0] hdr_dc_y;
  logic       hdr_store_y;
  logic [3:0] hdr_offset_y;
  logic [1:0] hdr_class_y;
  logic       hdr_space_y;
  logic       hdr_del_y;
  logic       word_y;
  logic [9:0] word_data_y;
  logic       done_y;
  logic       done_ok_y;
  logic       busy_y;
  logic       hdr_c;
  logic [7:0] hdr_did_c;
  logic [7:0] hdr_sdid_c;
  logic [7:0] hdr_dc_c;
  logic       hdr_store_c;
  logic [3:0] hdr_offset_c;
  logic [1:0] hdr_class_c;
  logic       hdr_space_c;
  logic       hdr_del_c;
  logic       word_c;
  logic [9:0] word_data_c;
  logic       done_c;
  logic       done_ok_c;
  logic       busy_c;

  // configuration
  logic        flt_wr;
  logic [5:0]  flt_index;
  logic [31:0] flt_wdata;
  logic [5:0]  flt_rindex;
  logic [31:0] flt_rdata;
  logic        run;
  logic [3:0]  carry_en;
  logic [3:0]  hold_en;

  // line control, writer and descriptor memory
  logic        line_busy;
  logic [7:0]  open_seq;
  logic        load_start;
  logic [7:0]  load_seq;
  logic        load_end;
  logic [4:0]  slot_count;
  logic [7:0]  done_seq;
  logic        done_any;
  logic        desc_wr_en;
  logic [7:0]  desc_wr_addr;
  logic [31:0] desc_wr_data;
  logic        desc_rd_en;
  logic [7:0]  desc_rd_addr;
  logic [31:0] desc_rd_data;

  // banks
  logic [BANKS-1:0]       bank_wr_en;
  logic [8:0]             bank_wr_addr;
  logic [31:0]            bank_wr_data;
  logic [BANKS-1:0]       bank_rd_en;
  logic [8:0]             bank_rd_addr;
  logic [BANKS-1:0][31:0] bank_rd_data;

  // line control to packers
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

  // packers to builder
  logic         plan_valid_y;
  logic [7:0]   plan_seq_y;
  logic [3:0]   plan_tag_y;
  logic [4:0]   plan_count_y;
  logic         plan_stale_y;
  plan_t [15:0] plan_entry_y;
  logic         plan_valid_c;
  logic [7:0]   plan_seq_c;
  logic [3:0]   plan_tag_c;
  logic [4:0]   plan_count_c;
  logic         plan_stale_c;
  plan_t [15:0] plan_entry_c;
  logic         plan_release;

  // builder to tx FIFOs
  logic       wr_busy;
  logic       wr_en_y;
  txe_t       wr_data_y;
  logic [4:0] free_y;
  logic       flush_y;
  logic       wr_en_c;
  txe_t       wr_data_c;
  logic [4:0] free_c;
  logic       flush_c;

  // tx FIFOs to merge
  logic rd_valid_y;
  txe_t rd_data_y;
  logic rd_en_y;
  logic rd_valid_c;
  txe_t rd_data_c;
  logic rd_en_c;

  // line events
  logic        ev_toggle;
  logic [10:0] ev_line;
  logic [3:0]  ev_tag;
  logic [11:0] ev_hanc;
  logic [11:0] ev_active;
  logic        ev_stable;
  logic        ev_v;
  logic [5:0]  ev_cut;
  logic        ev_ack;

  // counter events and status
  logic        cnt_err_y;
  logic        cnt_err_c;
  logic        cnt_queued;
  logic        cnt_drop_queue;
  logic [4:0]  cnt_drop_late_writer;
  logic [4:0]  cnt_drop_late_line;
  logic [4:0]  cnt_drop_late_y;
  logic [4:0]  cnt_drop_late_c;
  logic        cnt_drop_cand_y;
  logic        cnt_drop_cand_c;
  logic [5:0]  cnt_drop_cut;
  logic [4:0]  plan_cycles_y;
  logic        plan_cycles_valid_y;
  logic [4:0]  plan_cycles_c;
  logic        plan_cycles_valid_c;
  logic [10:0] line_number;
  logic [1:0]  format;
  logic        stable;

  // ----------------------------------------------------------------------------
  // Receive side
  // ----------------------------------------------------------------------------
  anc_rx_fifo u_rx_fifo (
    .clk_rx          (clk_rx),
    .rst_rx_n        (rst_rx_sync_n),
    .rst_core_port_n (rst_core_n),
    .rx_y            (rx_y),
    .rx_c            (rx_c),
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .rst_rx_port_n   (rst_rx_n),
    .rxw_valid       (rxw_valid),
    .rxw_code_y      (rxw_code_y),
    .rxw_space_y     (rxw_space_y),
    .rxw_data_y      (rxw_data_y),
    .rxw_code_c      (rxw_code_c),
    .rxw_space_c     (rxw_space_c),
    .rxw_data_c      (rxw_data_c),
    .rxw_flush       (rxw_flush),
    .rxw_wake_y      (rxw_wake_y),
    .rxw_wake_c      (rxw_wake_c),
    .rxw_wake_end_y  (rxw_wake_end_y),
    .rxw_wake_end_c  (rxw_wake_end_c),
    .rxw_skip_y      (rxw_skip_y),
    .rxw_skip_c      (rxw_skip_c),
    .rxw_drop_y      (rxw_drop_y),
    .rxw_drop_c      (rxw_drop_c)
  );

  anc_parser #(
    .STREAM (1'b0)
  ) u_parser_y (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .run          (run),
    .rxw_valid    (rxw_valid),
    .rxw_code_y   (rxw_code_y),
    .rxw_space_y  (rxw_space_y),
    .rxw_data_y   (rxw_data_y),
    .rxw_code_c   (rxw_code_c),
    .rxw_space_c  (rxw_space_c),
    .rxw_data_c   (rxw_data_c),
    .rxw_flush    (rxw_flush),
    .rxw_wake     (rxw_wake_y),
    .rxw_wake_end (rxw_wake_end_y),
    .rxw_skip     (rxw_skip_y),
    .rxw_drop     (rxw_drop_y),
    .lk_wake      (lk_wake_y),
    .lk_valid     (lk_valid_y),
    .lk_did       (lk_did_y),
    .lk_sdid      (lk_sdid_y),
    .lk_match     (lk_match_y),
    .lk_action    (lk_action_y),
    .lk_keep      (lk_keep_y),
    .lk_class     (lk_class_y),
    .lk_offset    (lk_offset_y),
    .hdr          (hdr_y),
    .hdr_did      (hdr_did_y),
    .hdr_sdid     (hdr_sdid_y),
    .hdr_dc       (hdr_dc_y),
    .hdr_store    (hdr_store_y),
    .hdr_offset   (hdr_offset_y),
    .hdr_class    (hdr_class_y),
    .hdr_space    (hdr_space_y),
    .hdr_del      (hdr_del_y),
    .word         (word_y),
    .word_data    (word_data_y),
    .done         (done_y),
    .done_ok      (done_ok_y),
    .busy         (busy_y),
    .cnt_err      (cnt_err_y)
  );

  anc_parser #(
    .STREAM (1'b1)
  ) u_parser_c (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .run          (run),
    .rxw_valid    (rxw_valid),
    .rxw_code_y   (rxw_code_y),
    .rxw_space_y  (rxw_space_y),
    .rxw_data_y   (rxw_data_y),
    .rxw_code_c   (rxw_code_c),
    .rxw_space_c  (rxw_space_c),
    .rxw_data_c   (rxw_data_c),
    .rxw_flush    (rxw_flush),
    .rxw_wake     (rxw_wake_c),
    .rxw_wake_end (rxw_wake_end_c),
    .rxw_skip     (rxw_skip_c),
    .rxw_drop     (rxw_drop_c),
    .lk_wake      (lk_wake_c),
    .lk_valid     (lk_valid_c),
    .lk_did       (lk_did_c),
    .lk_sdid      (lk_sdid_c),
    .lk_match     (lk_match_c),
    .lk_action    (lk_action_c),
    .lk_keep      (lk_keep_c),
    .lk_class     (lk_class_c),
    .lk_offset    (lk_offset_c),
    .hdr          (hdr_c),
    .hdr_did      (hdr_did_c),
    .hdr_sdid     (hdr_sdid_c),
    .hdr_dc       (hdr_dc_c),
    .hdr_store    (hdr_store_c),
    .hdr_offset   (hdr_offset_c),
    .hdr_class    (hdr_class_c),
    .hdr_space    (hdr_space_c),
    .hdr_del      (hdr_del_c),
    .word         (word_c),
    .word_data    (word_data_c),
    .done         (done_c),
    .done_ok      (done_ok_c),
    .busy         (busy_c),
    .cnt_err      (cnt_err_c)
  );

  anc_filter #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_filter (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .flt_wr      (flt_wr),
    .flt_index   (flt_index),
    .flt_wdata   (flt_wdata),
    .flt_rindex  (flt_rindex),
    .flt_rdata   (flt_rdata),
    .lk_wake_y   (lk_wake_y),
    .lk_valid_y  (lk_valid_y),
    .lk_did_y    (lk_did_y),
    .lk_sdid_y   (lk_sdid_y),
    .lk_match_y  (lk_match_y),
    .lk_action_y (lk_action_y),
    .lk_keep_y   (lk_keep_y),
    .lk_class_y  (lk_class_y),
    .lk_offset_y (lk_offset_y),
    .lk_wake_c   (lk_wake_c),
    .lk_valid_c  (lk_valid_c),
    .lk_did_c    (lk_did_c),
    .lk_sdid_c   (lk_sdid_c),
    .lk_match_c  (lk_match_c),
    .lk_action_c (lk_action_c),
    .lk_keep_c   (lk_keep_c),
    .lk_class_c  (lk_class_c),
    .lk_offset_c (lk_offset_c)
  );

  // ----------------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------------
  anc_writer u_writer (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_mode      (test_mode),
    .hdr_y          (hdr_y),
    .hdr_did_y      (hdr_did_y),
    .hdr_sdid_y     (hdr_sdid_y),
    .hdr_dc_y       (hdr_dc_y),
    .hdr_store_y    (hdr_store_y),
    .hdr_offset_y   (hdr_offset_y),
    .hdr_class_y    (hdr_class_y),
    .hdr_space_y    (hdr_space_y),
    .hdr_del_y      (hdr_del_y),
    .word_y         (word_y),
    .word_data_y    (word_data_y),
    .done_y         (done_y),
    .done_ok_y      (done_ok_y),
    .busy_y         (busy_y),
    .hdr_c          (hdr_c),
    .hdr_did_c      (hdr_did_c),
    .hdr_sdid_c     (hdr_sdid_c),
    .hdr_dc_c       (hdr_dc_c),
    .hdr_store_c    (hdr_store_c),
    .hdr_offset_c   (hdr_offset_c),
    .hdr_class_c    (hdr_class_c),
    .hdr_space_c    (hdr_space_c),
    .hdr_del_c      (hdr_del_c),
    .word_c         (word_c),
    .word_data_c    (word_data_c),
    .done_c         (done_c),
    .done_ok_c      (done_ok_c),
    .busy_c         (busy_c),
    .carry_en       (carry_en),
    .line_busy      (line_busy),
    .open_seq       (open_seq),
    .load_start     (load_start),
    .load_seq       (load_seq),
    .load_end       (load_end),
    .slot_count     (slot_count),
    .done_seq       (done_seq),
    .done_any       (done_any),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .desc_wr_en     (desc_wr_en),
    .desc_wr_addr   (desc_wr_addr),
    .desc_wr_data   (desc_wr_data),
    .cnt_queued     (cnt_queued),
    .cnt_drop_queue (cnt_drop_queue),
    .cnt_drop_late  (cnt_drop_late_writer)
  );

  anc_desc_ram u_desc (
    .clk_wr    (clk_core),
    .clk_rd    (clk_core),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (desc_wr_en),
    .wr_addr   (desc_wr_addr),
    .wr_data   (desc_wr_data),
    .rd_en     (desc_rd_en),
    .rd_addr   (desc_rd_addr),
    .rd_data   (desc_rd_data)
  );

  // An instance array keeps the macro paths at u_bank[i].u_ram.
  anc_bank_ram u_bank [BANKS-1:0] (
    .clk_wr    (clk_core),
    .clk_rd    (clk_core),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (bank_wr_en),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data),
    .rd_en     (bank_rd_en),
    .rd_addr   (bank_rd_addr),
    .rd_data   (bank_rd_data)
  );

  // ----------------------------------------------------------------------------
  // Planning
  // ----------------------------------------------------------------------------
  anc_line_ctrl u_line_ctrl (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .rst_tx_port_n (rst_tx_n),
    .ev_toggle     (ev_toggle),
    .ev_line       (ev_line),
    .ev_tag        (ev_tag),
    .ev_hanc       (ev_hanc),
    .ev_active     (ev_active),
    .ev_stable     (ev_stable),
    .ev_v          (ev_v),
    .ev_cut        (ev_cut),
    .ev_ack        (ev_ack),
    .run           (run),
    .open_seq      (open_seq),
    .load_start    (load_start),
    .load_seq      (load_seq),
    .load_end      (load_end),
    .slot_count    (slot_count),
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
    .cnt_drop_late (cnt_drop_late_line),
    .cnt_drop_cut  (cnt_drop_cut),
    .line_number   (line_number),
    .format        (format),
    .stable        (stable)
  );

  anc_packer #(
    .STREAM (1'b0)
  ) u_packer_y (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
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
    .carry_en          (carry_en),
    .hold_en           (hold_en),
    .plan_valid        (plan_valid_y),
    .plan_seq          (plan_seq_y),
    .plan_tag          (plan_tag_y),
    .plan_count        (plan_count_y),
    .plan_stale        (plan_stale_y),
    .plan_entry        (plan_entry_y),
    .plan_release      (plan_release),
    .cnt_drop_late     (cnt_drop_late_y),
    .cnt_drop_cand     (cnt_drop_cand_y),
    .plan_cycles       (plan_cycles_y),
    .plan_cycles_valid (plan_cycles_valid_y)
  );

  anc_packer #(
    .STREAM (1'b1)
  ) u_packer_c (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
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
    .carry_en          (carry_en),
    .hold_en           (hold_en),
    .plan_valid        (plan_valid_c),
    .plan_seq          (plan_seq_c),
    .plan_tag          (plan_tag_c),
    .plan_count        (plan_count_c),
    .plan_stale        (plan_stale_c),
    .plan_entry        (plan_entry_c),
    .plan_release      (plan_release),
    .cnt_drop_late     (cnt_drop_late_c),
    .cnt_drop_cand     (cnt_drop_cand_c),
    .plan_cycles       (plan_cycles_c),
    .plan_cycles_valid (plan_cycles_valid_c)
  );

  // ----------------------------------------------------------------------------
  // Transmit side
  // ----------------------------------------------------------------------------
  anc_builder u_builder (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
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
    .bank_rd_data (bank_rd_data),
    .wr_busy      (wr_busy),
    .wr_en_y      (wr_en_y),
    .wr_data_y    (wr_data_y),
    .free_y       (free_y),
    .flush_y      (flush_y),
    .wr_en_c      (wr_en_c),
    .wr_data_c    (wr_data_c),
    .free_c       (free_c),
    .flush_c      (flush_c),
    .done_seq     (done_seq),
    .done_any     (done_any)
  );

  anc_tx_fifo u_tx_fifo_y (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .rst_tx_port_n   (rst_tx_n),
    .wr_busy         (wr_busy),
    .wr_en           (wr_en_y),
    .wr_data         (wr_data_y),
    .free            (free_y),
    .flush           (flush_y),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_sync_n),
    .rst_core_port_n (rst_core_n),
    .rd_valid        (rd_valid_y),
    .rd_data         (rd_data_y),
    .rd_en           (rd_en_y)
  );

  anc_tx_fifo u_tx_fifo_c (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .rst_tx_port_n   (rst_tx_n),
    .wr_busy         (wr_busy),
    .wr_en           (wr_en_c),
    .wr_data         (wr_data_c),
    .free            (free_c),
    .flush           (flush_c),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_sync_n),
    .rst_core_port_n (rst_core_n),
    .rd_valid        (rd_valid_c),
    .rd_data         (rd_data_c),
    .rd_en           (rd_en_c)
  );

  anc_merge u_merge (
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_sync_n),
    .test_mode       (test_mode),
    .rst_core_port_n (rst_core_n),
    .pgm_y           (pgm_y),
    .pgm_c           (pgm_c),
    .tx_y            (tx_y),
    .tx_c            (tx_c),
    .run             (run),
    .rd_valid_y      (rd_valid_y),
    .rd_data_y       (rd_data_y),
    .rd_en_y         (rd_en_y),
    .rd_valid_c      (rd_valid_c),
    .rd_data_c       (rd_data_c),
    .rd_en_c         (rd_en_c),
    .ev_toggle       (ev_toggle),
    .ev_line         (ev_line),
    .ev_tag          (ev_tag),
    .ev_hanc         (ev_hanc),
    .ev_active       (ev_active),
    .ev_stable       (ev_stable),
    .ev_v            (ev_v),
    .ev_cut          (ev_cut),
    .ev_ack          (ev_ack)
  );

  // ----------------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------------
  // The writer drops at most one late packet a cycle, so its amount is a flag.
  anc_config #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_config (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .test_mode            (test_mode),
    .cfg_in_data          (cfg_in_data),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_ready         (cfg_in_ready),
    .cfg_out_data         (cfg_out_data),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_ready        (cfg_out_ready),
    .flt_wr               (flt_wr),
    .flt_index            (flt_index),
    .flt_wdata            (flt_wdata),
    .flt_rindex           (flt_rindex),
    .flt_rdata            (flt_rdata),
    .run                  (run),
    .carry_en             (carry_en),
    .hold_en              (hold_en),
    .cnt_err_y            (cnt_err_y),
    .cnt_err_c            (cnt_err_c),
    .cnt_drop_queue       (cnt_drop_queue),
    .cnt_drop_late_writer (|cnt_drop_late_writer),
    .cnt_drop_late_line   (cnt_drop_late_line),
    .cnt_drop_late_y      (cnt_drop_late_y),
    .cnt_drop_late_c      (cnt_drop_late_c),
    .cnt_drop_cand_y      (cnt_drop_cand_y),
    .cnt_drop_cand_c      (cnt_drop_cand_c),
    .cnt_drop_cut         (cnt_drop_cut),
    .cnt_queued           (cnt_queued),
    .plan_cycles_y        (plan_cycles_y),
    .plan_cycles_valid_y  (plan_cycles_valid_y),
    .plan_cycles_c        (plan_cycles_c),
    .plan_cycles_valid_c  (plan_cycles_valid_c),
    .line_number          (line_number),
    .format               (format),
    .stable               (stable)
  );

  // ----------------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------------
  // The scan chains are stitched after placement, which rewires these ports.
  assign scan_out = 8'd0;

endmodule
