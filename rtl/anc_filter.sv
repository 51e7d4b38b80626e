// ============================================================================
// anc_filter.sv: DID/SDID filter table with two lookup ports
// ============================================================================

module anc_filter
  import anc_pkg::*;
#(
  parameter int FILTER_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // configuration
  input  logic        flt_wr,
  input  logic [5:0]  flt_index,
  input  logic [31:0] flt_wdata,
  input  logic [5:0]  flt_rindex,
  output logic [31:0] flt_rdata,

  // Y parser
  input  logic        lk_wake_y,
  input  logic        lk_valid_y,
  input  logic [7:0]  lk_did_y,
  input  logic [7:0]  lk_sdid_y,
  output logic        lk_match_y,
  output logic [1:0]  lk_action_y,
  output logic        lk_keep_y,
  output logic [1:0]  lk_class_y,
  output logic [3:0]  lk_offset_y,

  // C parser
  input  logic        lk_wake_c,
  input  logic        lk_valid_c,
  input  logic [7:0]  lk_did_c,
  input  logic [7:0]  lk_sdid_c,
  output logic        lk_match_c,
  output logic [1:0]  lk_action_c,
  output logic        lk_keep_c,
  output logic [1:0]  lk_class_c,
  output logic [3:0]  lk_offset_c
);

  localparam int LEAVES = 64;
  localparam int LEVELS = 6;

  // result of one lookup: action, keep, class, offset
  typedef struct packed {
    logic       match;
    logic [1:0] action;
    logic       keep;
    logic [1:0] pclass;
    logic [3:0] offset;
  } result_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The configuration unit raises flt_wr from a register of its own, with no
  // earlier warning, so the write is taken one cycle later from write_pending_q,
  // which runs on the free clock. flt_index and flt_wdata stay unchanged for
  // many cycles after a write.
  logic cg_en_q;
  logic gclk;
  logic write_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q         <= 1'b1;
      write_pending_q <= 1'b0;
    end else begin
      cg_en_q         <= lk_wake_y | lk_wake_c | flt_wr;
      write_pending_q <= flt_wr;
    end
  end

  anc_clock_gate u_cg (
    .clk       (clk),
    .en        (cg_en_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The table changes only on a configuration write, so it takes a gate of
  // its own and stays still through lookups. The gate takes the free clock,
  // beside the root gate rather than below it, so that the table's deep tree
  // does not follow two gates in series (specification, section 14); the
  // root gate is open whenever a write is pending (write_gate_open), so the
  // table loads on the same edges as below it.
  filter_t [FILTER_ENTRIES-1:0] entry_q;
  logic                         table_gclk;

  anc_clock_gate u_cg_table (
    .clk       (clk),
    .en        (write_pending_q),
    .test_mode (test_mode),
    .gclk      (table_gclk)
  );

  for (genvar i = 0; i < FILTER_ENTRIES; i++) begin : g_entry
    logic write_entry;

    assign write_entry = write_pending_q & (flt_index == 6'(i));

    always_ff @(posedge table_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else if (write_entry) begin
        entry_q[i] <= {4'd0, flt_wdata[27:0]};
      end
    end
  end

  // readback
  always_comb begin
    flt_rdata = 32'd0;
    for (int i = 0; i < FILTER_ENTRIES; i++) begin
      if (flt_rindex == 6'(i)) begin
        flt_rdata = entry_q[i];
      end
    end
  end

  // ==========================================================================
  // Lookup ports
  // ==========================================================================

  logic [1:0]       port_valid;
  logic [1:0][7:0]  port_did;
  logic [1:0][7:0]  port_sdid;
  result_t [1:0]    found;
  result_t [1:0]    result_q;

  assign port_valid = {lk_valid_c, lk_valid_y};
  assign port_did   = {lk_did_c, lk_did_y};
  assign port_sdid  = {lk_sdid_c, lk_sdid_y};

  for (genvar p = 0; p < 2; p++) begin : g_port
    result_t [LEAVES-1:0] leaf;
    result_t [LEAVES-1:0] node;

    // entry compare
    always_comb begin
      for (int i = 0; i < LEAVES; i++) begin
        leaf[i] = '0;
      end
      for (int i = 0; i < FILTER_ENTRIES; i++) begin
        leaf[i].match  = (p == 0 ? entry_q[i].en_y : entry_q[i].en_c)
                       & (entry_q[i].did == port_did[p])
                       & (entry_q[i].type1 | (entry_q[i].sdid == port_sdid[p]));
        leaf[i].action = entry_q[i].action;
        leaf[i].keep   = entry_q[i].keep;
        leaf[i].pclass = entry_q[i].pclass;
        leaf[i].offset = entry_q[i].offset;
      end
    end

    // First match wins. A balanced tree of two-way selections keeps the
    // depth at six levels instead of a 48-stage priority chain.
    always_comb begin
      node = leaf;
      for (int level = 0; level < LEVELS; level++) begin
        for (int i = 0; i < (LEAVES >> (level + 1)); i++) begin
          node[i] = node[2*i].match ? node[2*i] : node[2*i+1];
        end
      end
    end

    assign found[p] = node[0];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        result_q[p] <= '0;
      end else if (port_valid[p]) begin
        result_q[p] <= found[p];
      end
    end
  end

  assign lk_match_y  = result_q[0].match;
  assign lk_action_y = result_q[0].action;
  assign lk_keep_y   = result_q[0].keep;
  assign lk_class_y  = result_q[0].pclass;
  assign lk_offset_y = result_q[0].offset;
  assign lk_match_c  = result_q[1].match;
  assign lk_action_c = result_q[1].action;
  assign lk_keep_c   = result_q[1].keep;
  assign lk_class_c  = result_q[1].pclass;
  assign lk_offset_c = result_q[1].offset;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The resets appear here only as the assertions' disable condition.
  /* verilator lint_off SYNCASYNCNET */
  property lookup_gate_open;
    @(posedge clk) disable iff (!rst_n) (lk_valid_y | lk_valid_c) |-> cg_en_q;
  endproperty

  property write_gate_open;
    @(posedge clk) disable iff (!rst_n) write_pending_q |-> cg_en_q;
  endproperty

  property write_fields_held;
    @(posedge clk) disable iff (!rst_n) write_pending_q |-> $stable(flt_index) && $stable(flt_wdata);
  endproperty

  assert property (lookup_gate_open);
  assert property (write_gate_open);
  assert property (write_fields_held);
  /* verilator lint_on SYNCASYNCNET */

endmodule
