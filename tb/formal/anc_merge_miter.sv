// ============================================================================
// anc_merge_miter.sv: merge against its mutant, tx FIFO read side
// ============================================================================

`ifdef BAD_MUTANT
  `define MUTANT anc_merge_bad
`else
  `define MUTANT anc_merge_mut
`endif

module anc_merge_miter
  import anc_pkg::*;
(
  input  logic        clk_tx,
  input  logic        started,
  input  logic        rst_tx_n,
  input  logic        test_mode,
  input  logic        rst_core_port_n,
  input  logic [9:0]  pgm_y,
  input  logic [9:0]  pgm_c,
  input  logic        run,
  input  logic        ev_ack,
  input  logic [1:0]  rd_valid,
  input  txe_t [1:0]  rd_data
);

  localparam int Y = 0;
  localparam int C = 1;

  // --------------------------------------------------------------------------
  // Reference and mutant
  // --------------------------------------------------------------------------
  logic [1:0][9:0] tx_out    [2];
  logic [1:0]      rd_en     [2];
  logic            ev_toggle [2];
  logic [10:0]     ev_line   [2];
  logic [3:0]      ev_tag    [2];
  logic [11:0]     ev_hanc   [2];
  logic [11:0]     ev_active [2];
  logic            ev_stable [2];
  logic            ev_v      [2];
  logic [5:0]      ev_cut    [2];

  anc_merge ref_merge (
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .test_mode       (test_mode),
    .rst_core_port_n (rst_core_port_n),
    .pgm_y           (pgm_y),
    .pgm_c           (pgm_c),
    .tx_y            (tx_out[0][Y]),
    .tx_c            (tx_out[0][C]),
    .run             (run),
    .rd_valid_y      (rd_valid[Y]),
    .rd_data_y       (rd_data[Y]),
    .rd_en_y         (rd_en[0][Y]),
    .rd_valid_c      (rd_valid[C]),
    .rd_data_c       (rd_data[C]),
    .rd_en_c         (rd_en[0][C]),
    .ev_toggle       (ev_toggle[0]),
    .ev_line         (ev_line[0]),
    .ev_tag          (ev_tag[0]),
    .ev_hanc         (ev_hanc[0]),
    .ev_active       (ev_active[0]),
    .ev_stable       (ev_stable[0]),
    .ev_v            (ev_v[0]),
    .ev_cut          (ev_cut[0]),
    .ev_ack          (ev_ack)
  );

  `MUTANT mut_merge (
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .test_mode       (test_mode),
    .rst_core_port_n (rst_core_port_n),
    .pgm_y           (pgm_y),
    .pgm_c           (pgm_c),
    .tx_y            (tx_out[1][Y]),
    .tx_c            (tx_out[1][C]),
    .run             (run),
    .rd_valid_y      (rd_valid[Y]),
    .rd_data_y       (rd_data[Y]),
    .rd_en_y         (rd_en[1][Y]),
    .rd_valid_c      (rd_valid[C]),
    .rd_data_c       (rd_data[C]),
    .rd_en_c         (rd_en[1][C]),
    .ev_toggle       (ev_toggle[1]),
    .ev_line         (ev_line[1]),
    .ev_tag          (ev_tag[1]),
    .ev_hanc         (ev_hanc[1]),
    .ev_active       (ev_active[1]),
    .ev_stable       (ev_stable[1]),
    .ev_v            (ev_v[1]),
    .ev_cut          (ev_cut[1]),
    .ev_ack          (ev_ack)
  );

  // --------------------------------------------------------------------------
  // FIFO read side
  // --------------------------------------------------------------------------
  logic       core_reset_sync_n;
  logic       read_clear;
  logic       edge_seen_q;
  logic       clear_q;
  logic [1:0] hold_q;
  txe_t [1:0] data_q;

  anc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (rst_core_port_n),
    .q     (core_reset_sync_n)
  );

  assign read_clear = ~core_reset_sync_n & ~test_mode;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      edge_seen_q <= 1'b0;
      clear_q     <= 1'b0;
      hold_q      <= '0;
    end else begin
      edge_seen_q <= 1'b1;
      clear_q     <= read_clear;
      for (int s = 0; s < 2; s++) begin
        hold_q[s] <= rd_valid[s] & ~rd_en[0][s] & ~read_clear;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    data_q <= rd_data;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      // the valid flop is cleared by the transmit reset and loads only at an edge
      if (!rst_tx_n || !edge_seen_q) begin
        assume (!rd_valid[s]);
      end

      // a read clear at the last edge empties the output register
      if (clear_q) begin
        assume (!rd_valid[s]);
      end

`ifndef NO_HOLD
      // an unread head holds
      if (hold_q[s]) begin
        assume (rd_valid[s] && (rd_data[s] == data_q[s]));
      end
`endif
    end
  end

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------
  // Both copies power up alike and the transmit reset is asserted.
  `define STATE_CHECK assume

  always_comb begin
    if (!started) begin
      assume (!rst_tx_n);
      assume (ref_merge.vanc_wait_q == mut_merge.vanc_wait_q);
      `include "state_equal.svh"
    end
  end

  `undef STATE_CHECK

`ifndef NO_INVARIANTS
  // --------------------------------------------------------------------------
  // Induction invariants
  // --------------------------------------------------------------------------
  // The copies differ only where the reference has cancelled a VANC wait that
  // the mutant still holds. The FIFO head then stays put until the next EAV.
  `define STATE_CHECK assert

  logic [1:0] wait_differs;

  always_comb begin
    `include "state_equal.svh"

    assert (u_core_reset_sync.meta_q == ref_merge.u_core_reset_sync.meta_q);
    assert (u_core_reset_sync.stable_q == ref_merge.u_core_reset_sync.stable_q);

    for (int s = 0; s < 2; s++) begin
      wait_differs[s] = mut_merge.vanc_wait_q[s] & ~ref_merge.vanc_wait_q[s];

      assert (!ref_merge.vanc_wait_q[s] || mut_merge.vanc_wait_q[s]);

      // a waiting stream has no packet open and sits after its SAV
      if (mut_merge.vanc_wait_q[s]) begin
        assert (!mut_merge.in_packet_q[s]);
        assert (mut_merge.vanc_line_q && mut_merge.hanc_closed_q);
        assert ((mut_merge.region_q == 4'd7) || (mut_merge.region_q == 4'd8));
      end

      // A second SAV can set the wait flag beside an open VANC area, which
      // keeps the area open in both copies. Otherwise the head holds.
      if (wait_differs[s] && !ref_merge.vanc_on_q[s]) begin
        assert (rd_valid[s] && hold_q[s]);
        assert (!(ref_merge.head_current[s] && rd_data[s].sop && (rd_data[s].space == SPACE_VANC)));
        assert (!ref_merge.discard[s]);
        assert (ref_merge.region_q == 4'd8);
      end
    end
  end

  `undef STATE_CHECK

  // reachability of the state that the invariants describe
  always_comb begin
    cover (started && (wait_differs != 2'b00) && (ref_merge.vanc_on_q == 2'b00));
    cover (started && (wait_differs != 2'b00) && (mut_merge.region == 4'd1));
  end
`endif

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    assert (tx_out[0] == tx_out[1]);
    assert (rd_en[0] == rd_en[1]);
    assert (ev_toggle[0] == ev_toggle[1]);
    assert (ev_line[0] == ev_line[1]);
    assert (ev_tag[0] == ev_tag[1]);
    assert (ev_hanc[0] == ev_hanc[1]);
    assert (ev_active[0] == ev_active[1]);
    assert (ev_stable[0] == ev_stable[1]);
    assert (ev_v[0] == ev_v[1]);
    assert (ev_cut[0] == ev_cut[1]);
  end

endmodule
