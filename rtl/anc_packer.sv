// ============================================================================
// anc_packer.sv: candidate registers and line plan of one stream
// ============================================================================

module anc_packer
  import anc_pkg::*;
#(
  parameter bit STREAM = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // line control
  input  logic         line_busy,
  input  logic         prep,
  input  logic [7:0]   prep_seq,
  input  logic [3:0]   prep_tag,
  input  logic [11:0]  prep_hanc,
  input  logic [11:0]  prep_vanc,
  input  logic         prep_hold,
  input  logic         prep_stale,
  input  logic         tx_clear,
  input  logic         desc_valid,
  input  logic [31:0]  desc_data,
  input  logic         load_done,
  output logic         idle,

  // configuration
  input  logic [3:0]   carry_en,
  input  logic [3:0]   hold_en,

  // builder
  output logic         plan_valid,
  output logic [7:0]   plan_seq,
  output logic [3:0]   plan_tag,
  output logic [4:0]   plan_count,
  output logic         plan_stale,
  output plan_t [15:0] plan_entry,
  input  logic         plan_release,

  // counters
  output logic [4:0]   cnt_drop_late,
  output logic         cnt_drop_cand,
  output logic [4:0]   plan_cycles,
  output logic         plan_cycles_valid
);

  // ----------------------------------------------------------------------------
  // Types and state
  // ----------------------------------------------------------------------------
  localparam int SLOTS = 16;

  typedef struct packed {
    logic       carry;
    logic [1:0] pclass;
    logic       space;
    logic       del;
    logic [2:0] bank;
    logic [8:0] addr;
    logic [8:0] length;
  } cand_t;

  typedef enum logic [2:0] {
    ST_IDLE    = 3'd0,
    ST_LOAD    = 3'd1,
    ST_PLAN    = 3'd2,
    ST_SETTLE  = 3'd3,
    ST_WAIT    = 3'd4,
    ST_COPY    = 3'd5,
    ST_COMPACT = 3'd6
  } state_t;

  state_t             state_q;
  state_t             state_next;
  cand_t [SLOTS-1:0]  cand_q;
  cand_t [SLOTS-1:0]  cand_next;
  logic  [SLOTS-1:0]  valid_q;
  logic  [SLOTS-1:0]  valid_next;
  logic  [SLOTS-1:0]  placed_q;
  logic  [SLOTS-1:0]  placed_next;

  logic [11:0] remain_hanc_q;
  logic [11:0] remain_vanc_q;
  logic        hanc_planned_q;
  logic        vanc_planned_q;
  logic        hold_line_q;
  logic [7:0]  line_seq_q;
  logic [3:0]  line_tag_q;
  logic        line_stale_q;
  logic [3:0]  placements_q;
  logic [4:0]  copy_index_q;

  logic        plan_valid_q;
  logic [7:0]  plan_seq_q;
  logic [3:0]  plan_tag_q;
  logic [4:0]  plan_count_q;
  logic        plan_stale_q;
  plan_t [SLOTS-1:0] plan_entry_q;

  logic [4:0]  cnt_drop_late_q;
  logic        cnt_drop_cand_q;
  logic [4:0]  plan_cycles_q;
  logic        plan_cycles_valid_q;

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------
  logic cg_en_q;
  logic gclk;
  logic work;

  assign work = (state_q != ST_IDLE);

  // The gate stays open in reset, so that the reset reaches every gated
  // register even where the reset net never falls after power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q <= 1'b1;
    end else begin
      cg_en_q <= line_busy | work;
    end
  end

  anc_clock_gate u_cg (
    .clk       (clk),
    .en        (cg_en_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ----------------------------------------------------------------------------
  // Candidate views
  // ----------------------------------------------------------------------------
  logic [SLOTS-1:0] space_vec;
  logic [SLOTS-1:0] space_planned;
  logic [SLOTS-1:0] class_held;
  logic [SLOTS-1:0] class_carries;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      space_vec[i]     = cand_q[i].space;
      space_planned[i] = cand_q[i].space ? vanc_planned_q : hanc_planned_q;
      class_held[i]    = hold_line_q & hold_en[cand_q[i].pclass];
      class_carries[i] = carry_en[cand_q[i].pclass] & ~cand_q[i].carry;
    end
  end

  // ----------------------------------------------------------------------------
  // Fit loop
  // ----------------------------------------------------------------------------
  // Each candidate subtracts its own length from the remaining length of its
  // own space, so the selected difference is registered without a further
  // subtraction. This is the one-cycle loop of the placement.
  logic [SLOTS-1:0]       eligible;
  logic [SLOTS-1:0]       fits;
  logic [SLOTS-1:0]       ready;
  logic [SLOTS-1:0]       ready_below;
  logic [SLOTS-1:0]       select;
  logic [SLOTS-1:0][11:0] difference;
  logic [11:0]            selected_difference;
  logic                   hanc_hit;
  logic                   vanc_hit;
  logic                   select_any;

  assign eligible = valid_q & ~placed_q & space_planned & ~class_held;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [12:0] remain;
      logic [12:0] result;
      remain        = {1'b0, (cand_q[i].space ? remain_vanc_q : remain_hanc_q)};
      result        = remain - {4'd0, cand_q[i].length};
      fits[i]       = ~result[12];
      difference[i] = result[11:0];
    end
  end

  assign ready = eligible & fits;

  // lowest ready candidate
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready_below[i] = |(ready & ((SLOTS'(1) << i) - SLOTS'(1)));
    end
  end

  assign select     = ready & ~ready_below;
  assign select_any = |ready;
  assign hanc_hit   = |(select & ~space_vec);
  assign vanc_hit   = |(select & space_vec);

  // AND-OR mux of the differences
  always_comb begin
    selected_difference = '0;
    for (int i = 0; i < SLOTS; i++) begin
      selected_difference = selected_difference | ({12{select[i]}} & difference[i]);
    end
  end

  // ----------------------------------------------------------------------------
  // Insertion
  // ----------------------------------------------------------------------------
  // The descriptor's top bits are zero by format.
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t            incoming;
  /* verilator lint_on UNUSEDSIGNAL */
  cand_t            incoming_cand;
  logic             take;
  logic [SLOTS-1:0] stays;
  logic [SLOTS-1:0] insert_here;
  logic [SLOTS-1:0] insert_shift;

  assign incoming = desc_t'(desc_data);
  assign take     = (state_q == ST_LOAD) & desc_valid & (incoming.stream == STREAM);

  always_comb begin
    incoming_cand.carry  = incoming.carry;
    incoming_cand.pclass = incoming.pclass;
    incoming_cand.space  = incoming.space;
    incoming_cand.del    = incoming.del;
    incoming_cand.bank   = incoming.bank;
    incoming_cand.addr   = incoming.addr;
    incoming_cand.length = {1'b0, incoming.dc} + 9'd7;
  end

  // The valid candidates are contiguous and sorted by class, so the new one
  // goes right after the last candidate of its own or a higher class.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      stays[i] = valid_q[i] & (cand_q[i].pclass <= incoming.pclass);
    end
    insert_here[0]  = take & ~stays[0];
    insert_shift[0] = 1'b0;
    for (int i = 1; i < SLOTS; i++) begin
      insert_here[i]  = take & ~stays[i] &  stays[i-1];
      insert_shift[i] = take & ~stays[i] & ~stays[i-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Settling
  // ----------------------------------------------------------------------------
  logic [SLOTS-1:0] missed;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] carry_set;
  logic [SLOTS-1:0] dropped;
  logic [4:0]       dropped_count;

  assign missed    = valid_q & ~placed_q;
  assign held      = missed & class_held;
  assign carry_set = {SLOTS{state_q == ST_SETTLE}} & missed & ~held & class_carries;
  assign dropped   = {SLOTS{state_q == ST_SETTLE}} & missed & ~held & ~class_carries;

  always_comb begin
    dropped_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      dropped_count = dropped_count + 5'(dropped[i]);
    end
  end

  // ----------------------------------------------------------------------------
  // Plan copy
  // ----------------------------------------------------------------------------
  logic [SLOTS-1:0] copy_hanc;
  logic [SLOTS-1:0] copy_vanc;
  logic [SLOTS-1:0] copy_pool;
  logic [SLOTS-1:0] copy_pick;
  logic             copy_any;
  logic             copy_write;
  logic             copy_finish;
  cand_t            copy_cand;
  plan_t            copy_entry;

  assign copy_hanc   = valid_q & placed_q & ~space_vec;
  assign copy_vanc   = valid_q & placed_q &  space_vec;
  assign copy_pool   = (|copy_hanc) ? copy_hanc : copy_vanc;
  assign copy_any    = |copy_pool;
  assign copy_write  = (state_q == ST_COPY) & copy_any;
  assign copy_finish = (state_q == ST_COPY) & ~copy_any;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      copy_pick[i] = copy_pool[i] & ~(|(copy_pool & ((SLOTS'(1) << i) - SLOTS'(1))));
    end
  end

  always_comb begin
    copy_cand = '0;
    for (int i = 0; i < SLOTS; i++) begin
      copy_cand = copy_cand | ({$bits(cand_t){copy_pick[i]}} & cand_q[i]);
    end
    copy_entry.space = copy_cand.space;
    copy_entry.del   = copy_cand.del;
    copy_entry.bank  = copy_cand.bank;
    copy_entry.addr  = copy_cand.addr;
    copy_entry.dc    = copy_cand.length[7:0] - 8'd7;
  end

  // ----------------------------------------------------------------------------
  // Compaction
  // ----------------------------------------------------------------------------
  // One hole is closed per cycle: every entry above the lowest hole moves
  // down by one.
  logic [SLOTS-1:0] hole_at_or_below;
  logic [SLOTS-1:0] shift_down;
  logic             compact_done;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      hole_at_or_below[i] = |(~valid_q & ((SLOTS'(2) << i) - SLOTS'(1)));
    end
  end

  assign compact_done = ~|(~valid_q[SLOTS-2:0] & valid_q[SLOTS-1:1]);
  assign shift_down   = {SLOTS{(state_q == ST_COMPACT) & ~compact_done}} & hole_at_or_below;

  // ----------------------------------------------------------------------------
  // Candidate next state
  // ----------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      cand_next[i]   = cand_q[i];
      valid_next[i]  = valid_q[i];
      placed_next[i] = placed_q[i];

      if (insert_here[i]) begin
        cand_next[i]   = incoming_cand;
        valid_next[i]  = 1'b1;
        placed_next[i] = 1'b0;
      end else if (insert_shift[i]) begin
        cand_next[i]   = cand_q[(i+SLOTS-1)%SLOTS];
        valid_next[i]  = valid_q[(i+SLOTS-1)%SLOTS];
        placed_next[i] = placed_q[(i+SLOTS-1)%SLOTS];
      end else if (shift_down[i]) begin
        cand_next[i]   = cand_q[(i+1)%SLOTS];
        valid_next[i]  = (i < SLOTS-1) & valid_q[(i+1)%SLOTS];
        placed_next[i] = placed_q[(i+1)%SLOTS];
      end else if (carry_set[i]) begin
        cand_next[i].carry = 1'b1;
      end

      if ((state_q == ST_PLAN) & select[i]) begin
        placed_next[i] = 1'b1;
      end
      if (dropped[i] | (copy_write & copy_pick[i])) begin
        valid_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    cand_q <= cand_next;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= '0;
      placed_q <= '0;
    end else begin
      valid_q  <= valid_next;
      placed_q <= placed_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  logic plan_end;

  assign plan_end = (state_q == ST_PLAN) & (~select_any | (placements_q == 4'd15));

  always_comb begin
    state_next = state_q;
    case (state_q)
      ST_IDLE:    if (prep)               state_next = ST_LOAD;
      ST_LOAD:    if (load_done)          state_next = ST_PLAN;
      ST_PLAN:    if (plan_end)           state_next = ST_SETTLE;
      ST_SETTLE:                          state_next = ST_WAIT;
      ST_WAIT:    if (!plan_valid_q)      state_next = ST_COPY;
      ST_COPY:    if (copy_finish)        state_next = ST_COMPACT;
      ST_COMPACT: if (compact_done)       state_next = ST_IDLE;
      default:                            state_next = ST_IDLE;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // line parameters
  always_ff @(posedge gclk) begin
    if ((state_q == ST_IDLE) & prep) begin
      hanc_planned_q <= |prep_hanc;
      vanc_planned_q <= |prep_vanc;
      hold_line_q    <= prep_hold;
      line_seq_q     <= prep_seq;
      line_tag_q     <= prep_tag;
    end
  end

  // A transmit-side clear while the line is in hand marks its plan, which
  // the builder then drops. The gate is open in every state but idle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_stale_q <= 1'b0;
    end else if ((state_q == ST_IDLE) & prep) begin
      line_stale_q <= prep_stale;
    end else if (tx_clear) begin
      line_stale_q <= 1'b1;
    end
  end

  // remaining lengths
  always_ff @(posedge gclk) begin
    if ((state_q == ST_IDLE) & prep) begin
      remain_hanc_q <= prep_hanc;
      remain_vanc_q <= prep_vanc;
    end else if (state_q == ST_PLAN) begin
      if (hanc_hit) begin
        remain_hanc_q <= selected_difference;
      end
      if (vanc_hit) begin
        remain_vanc_q <= selected_difference;
      end
    end
  end

  // placement and copy counts
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      placements_q <= '0;
      copy_index_q <= '0;
    end else begin
      if (state_q == ST_LOAD) begin
        placements_q <= '0;
      end else if ((state_q == ST_PLAN) & select_any) begin
        placements_q <= placements_q + 4'd1;
      end
      if (state_q == ST_SETTLE) begin
        copy_index_q <= '0;
      end else if (copy_write) begin
        copy_index_q <= copy_index_q + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Plan register
  // ----------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (copy_write) begin
      plan_entry_q[copy_index_q[3:0]] <= copy_entry;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      plan_seq_q   <= '0;
      plan_tag_q   <= '0;
      plan_count_q <= '0;
      plan_stale_q <= 1'b0;
    end else if (copy_finish) begin
      plan_seq_q   <= line_seq_q;
      plan_tag_q   <= line_tag_q;
      plan_count_q <= copy_index_q;
      plan_stale_q <= line_stale_q;
    end
  end

  // The valid flag runs on the free clock so that a release pulse is never
  // missed while the gate is closed. It is set only in the copy state, in
  // which the gate is always open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid_q <= 1'b0;
    end else if (copy_finish) begin
      plan_valid_q <= 1'b1;
    end else if (plan_release) begin
      plan_valid_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Counter events
  // ----------------------------------------------------------------------------
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_drop_late_q     <= '0;
      cnt_drop_cand_q     <= 1'b0;
      plan_cycles_q       <= '0;
      plan_cycles_valid_q <= 1'b0;
    end else begin
      cnt_drop_late_q     <= dropped_count;
      cnt_drop_cand_q     <= take & valid_q[SLOTS-1];
      plan_cycles_valid_q <= plan_end;
      if (plan_end) begin
        plan_cycles_q <= {1'b0, placements_q} + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  assign idle              = (state_q == ST_IDLE);
  assign plan_valid        = plan_valid_q;
  assign plan_seq          = plan_seq_q;
  assign plan_tag          = plan_tag_q;
  assign plan_count        = plan_count_q;
  assign plan_stale        = plan_stale_q;
  assign plan_entry        = plan_entry_q;
  assign cnt_drop_late     = cnt_drop_late_q;
  assign cnt_drop_cand     = cnt_drop_cand_q;
  assign plan_cycles       = plan_cycles_q;
  assign plan_cycles_valid = plan_cycles_valid_q;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // The reset only disables the checks here, so it is not a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  property gate_open_while_working;
    @(posedge clk) disable iff (!rst_n) work |-> cg_en_q;
  endproperty

  property prep_only_when_idle;
    @(posedge clk) disable iff (!rst_n) prep |-> (state_q == ST_IDLE) && cg_en_q;
  endproperty

  property descriptors_only_while_loading;
    @(posedge clk) disable iff (!rst_n) desc_valid |-> (state_q == ST_LOAD) && cg_en_q;
  endproperty

  assert property (gate_open_while_working);
  assert property (prep_only_when_idle);
  assert property (descriptors_only_while_loading);
  /* verilator lint_on SYNCASYNCNET */

endmodule
