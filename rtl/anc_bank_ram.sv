// ============================================================================
// anc_bank_ram.sv: queue bank, 512 x 32 SRAM with port registers
// ============================================================================

module anc_bank_ram (
  input  logic        clk_wr,
  input  logic        clk_rd,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // ----------------------------------------------------------------------------
  // Port 0 registers, write only
  // ----------------------------------------------------------------------------

  logic        write_csb_q;
  logic        write_sampled_q;
  logic [3:0]  write_mask_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;

  // The request itself enables the gate: the latch takes it while the clock
  // is low, so the gate passes exactly the edge that loads it. The edge after
  // a request returns csb to 1, and one more edge lets the macro sample csb
  // at 1, so that its clock never stops with a write selected.
  logic write_gate_en;
  logic write_gclk;
  logic reset_q;

  assign write_gate_en = wr_en | !write_csb_q | write_sampled_q | reset_q;

  anc_clock_gate u_cg_write (
    .clk       (clk_wr),
    .en        (write_gate_en),
    .test_mode (test_mode),
    .gclk      (write_gclk)
  );

  // The mask pins share the address pins' slew limit, so a register beside
  // the macro drives them instead of a tie cell.
  // A core reset can cut that sequence short, so both port gates stay open
  // from its assertion to the first edge after its release, and each port
  // samples csb at 1. The flag is a register beside the macro, because the
  // reset tree is too slow to reach the gates at the clock entry directly.
  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b1;
    end else begin
      reset_q <= 1'b0;
    end
  end

  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_csb_q     <= 1'b1;
      write_sampled_q <= 1'b0;
      write_mask_q    <= 4'b1111;
    end else begin
      write_csb_q     <= !wr_en;
      write_sampled_q <= !write_csb_q;
      write_mask_q    <= 4'b1111;
    end
  end

  always_ff @(posedge write_gclk) begin
    if (wr_en) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Port 1 registers and capture
  // ----------------------------------------------------------------------------

  logic        read_csb_q;
  logic [8:0]  read_addr_q;
  logic        read_sampled_q;
  logic [31:0] read_data_q;
  logic [31:0] ram_dout;

  // The port gate passes the request's edge, the edge that returns csb to 1
  // and the edge that clears the sampled flag, and every edge of a core
  // reset and the first after it. The capture gate passes only
  // the edge after the macro's sample, two edges after the request's. Both
  // take the free clock, so that each stands at the clock entry with a trunk
  // of its own (specification, section 14).
  logic read_gate_en;
  logic read_gclk;
  logic capture_gclk;

  assign read_gate_en = rd_en | !read_csb_q | read_sampled_q | reset_q;

  anc_clock_gate u_cg_read (
    .clk       (clk_rd),
    .en        (read_gate_en),
    .test_mode (test_mode),
    .gclk      (read_gclk)
  );

  anc_clock_gate u_cg_capture (
    .clk       (clk_rd),
    .en        (read_sampled_q),
    .test_mode (test_mode),
    .gclk      (capture_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_csb_q     <= 1'b1;
      read_sampled_q <= 1'b0;
    end else begin
      read_csb_q     <= !rd_en;
      read_sampled_q <= !read_csb_q;
    end
  end

  always_ff @(posedge read_gclk) begin
    if (rd_en) begin
      read_addr_q <= rd_addr;
    end
  end

  // Read data appears after the falling edge that follows the macro's sample.
  always_ff @(posedge capture_gclk) begin
    read_data_q <= ram_dout;
  end

  assign rd_data = read_data_q;

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  // Every gate is open in scan shift, so the chains' contents would reach
  // the macro as random accesses. The scan enable deselects both ports
  // instead, which leaves the clock tree and the port registers as they are.
  logic write_csb;
  logic read_csb;

  assign write_csb = write_csb_q | scan_en;
  assign read_csb  = read_csb_q | scan_en;

  // Each port's clock pin takes its port gate's clock, so the macro sees the
  // edge that loads its port registers, the edge at which it samples them and
  // the edge at which it samples csb at 1 again, and no other in func
  // (specification, section 11.1). Port 0 only writes, so its read data stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_ram (
    .clk0   (write_gclk),
    .csb0   (write_csb),
    .web0   (1'b0),
    .wmask0 (write_mask_q),
    .addr0  (write_addr_q),
    .din0   (write_data_q),
    .dout0  (),
    .clk1   (read_gclk),
    .csb1   (read_csb),
    .addr1  (read_addr_q),
    .dout1  (ram_dout)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // A read and a write of one address issued in the same cycle meet in the
  // macro's second half cycle, where the read word is undefined. No unit
  // issues such a pair.
  /* verilator lint_off SYNCASYNCNET */
  property no_read_during_write;
    @(posedge clk_rd) disable iff (!rst_n) !(rd_en && wr_en && rd_addr == wr_addr);
  endproperty

  // Gated port registers still follow every request cycle by cycle.
  property write_csb_follows_request;
    @(posedge clk_wr) disable iff (!rst_n) write_csb_q == !$past(wr_en);
  endproperty

  property read_csb_follows_request;
    @(posedge clk_rd) disable iff (!rst_n) read_csb_q == !$past(rd_en);
  endproperty

  property capture_after_sample;
    @(posedge clk_rd) disable iff (!rst_n) read_sampled_q |=> read_data_q == $past(ram_dout);
  endproperty

  assert property (no_read_during_write);
  assert property (write_csb_follows_request);
  assert property (read_csb_follows_request);
  assert property (capture_after_sample);
  /* verilator lint_on SYNCASYNCNET */

endmodule
