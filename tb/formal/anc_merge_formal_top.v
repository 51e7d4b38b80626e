// ============================================================================
// anc_merge_formal_top.v: solver clock, transmit clock and FIFO stability
// ============================================================================

module anc_merge_formal_top (
  input         rst_tx_n,
  input         test_mode,
  input         rst_core_port_n,
  input  [9:0]  pgm_y,
  input  [9:0]  pgm_c,
  input         run,
  input         ev_ack,
  input  [1:0]  rd_valid,
  input  [77:0] rd_data
);

  // --------------------------------------------------------------------------
  // Solver step and transmit clock
  // --------------------------------------------------------------------------
  // clk_tx toggles on every solver step, so it rises on every second step.
  (* gclk *) reg step_clk;

  reg clk_tx  = 1'b0;
  reg started = 1'b0;

  always @(posedge step_clk) begin
    clk_tx  <= ~clk_tx;
    started <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // FIFO output register timing
  // --------------------------------------------------------------------------
  // The FIFO output register changes only at a rising edge of clk_tx, and
  // its valid flop also at the transmit reset.
  reg [1:0]  valid_step_q;
  reg [77:0] data_step_q;
  reg        rst_step_q;

  always @(posedge step_clk) begin
    valid_step_q <= rd_valid;
    data_step_q  <= rd_data;
    rst_step_q   <= rst_tx_n;
  end

  always @* begin
    if (started && !clk_tx) begin
      assume (rd_data == data_step_q);
      if (rst_tx_n && rst_step_q) begin
        assume (rd_valid == valid_step_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Miter
  // --------------------------------------------------------------------------
  anc_merge_miter u_miter (
    .clk_tx          (clk_tx),
    .started         (started),
    .rst_tx_n        (rst_tx_n),
    .test_mode       (test_mode),
    .rst_core_port_n (rst_core_port_n),
    .pgm_y           (pgm_y),
    .pgm_c           (pgm_c),
    .run             (run),
    .ev_ack          (ev_ack),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data)
  );

endmodule
