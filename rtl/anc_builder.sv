// ============================================================================
// anc_builder.sv: bank reads, deletion marks and checksums into tx FIFOs
// ============================================================================

module anc_builder
  import anc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // packers
  input  logic             plan_valid_y,
  input  logic [7:0]       plan_seq_y,
  input  logic [3:0]       plan_tag_y,
  input  logic [4:0]       plan_count_y,
  input  logic             plan_stale_y,
  input  plan_t [15:0]     plan_entry_y,
  input  logic             plan_valid_c,
  input  logic [7:0]       plan_seq_c,
  input  logic [3:0]       plan_tag_c,
  input  logic [4:0]       plan_count_c,
  input  logic             plan_stale_c,
  input  plan_t [15:0]     plan_entry_c,
  output logic             plan_release,

  // banks
  output logic [7:0]       bank_rd_en,
  output logic [8:0]       bank_rd_addr,
  input  logic [7:0][31:0] bank_rd_data,

  // tx FIFOs
  output logic             wr_busy,
  output logic             wr_en_y,
  output txe_t             wr_data_y,
  input  logic [4:0]       free_y,
  input  logic             flush_y,
  output logic             wr_en_c,
  output txe_t             wr_data_c,
  input  logic [4:0]       free_c,
  input  logic             flush_c,

  // queue writer
  output logic [7:0]       done_seq,
  output logic             done_any
);

  // ----------------------------------------------------------------------------
  // Types and codes
  // ----------------------------------------------------------------------------
  localparam int Y = 0;
  localparam int C = 1;

  typedef enum logic [2:0] {
    PH_ADF  = 3'd0,
    PH_BODY = 3'd1,
    PH_CS   = 3'd2,
    PH_EOL  = 3'd3,
    PH_DONE = 3'd4
  } phase_t;

  typedef enum logic [1:0] {
    OP_ADF  = 2'd0,
    OP_BODY = 2'd1,
    OP_CS   = 2'd2,
    OP_EOL  = 2'd3
  } kind_t;

  typedef struct packed {
    logic       valid;
    logic       stream;
    kind_t      kind;
    logic [2:0] bank;
    logic       first;
    logic       del;
    logic       space;
    logic [1:0] count;
    logic       append;
  } op_t;

  localparam logic [9:0] DID_DELETED = 10'h180;
  localparam logic [9:0] ADF_ZERO    = 10'h000;
  localparam logic [9:0] ADF_ONES    = 10'h3FF;

  function automatic logic [9:0] with_parity(input logic [7:0] value);
    logic parity;
    parity = ^value;
    return {~parity, parity, value};
  endfunction

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------
  logic cg_en_q;
  logic gclk;
  logic plans_ready;
  logic plans_stale;
  logic flush_any;
  logic line_q;
  logic release_q;
  logic pipe_busy;

  assign plans_ready = plan_valid_y & plan_valid_c;
  assign plans_stale = plan_stale_y | plan_stale_c;
  assign flush_any   = flush_y | flush_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q <= 1'b1;
    end else begin
      cg_en_q <= plans_ready | line_q | release_q | pipe_busy | flush_any;
    end
  end

  anc_clock_gate u_cg (
    .clk       (clk),
    .en        (cg_en_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ----------------------------------------------------------------------------
  // Line control
  // ----------------------------------------------------------------------------
  logic       line_start;
  logic       line_drop;
  logic       line_end;
  logic [1:0] eol_done_q;
  logic [7:0] done_seq_q;
  logic       done_any_q;

  // A pair of plans taken before a transmit-side clear is dropped whenever
  // it becomes ready, also long after the clear has ended.
  assign line_start = ~line_q & ~release_q & plans_ready & ~flush_any & ~plans_stale;
  assign line_drop  = ~release_q & plans_ready & (flush_any | plans_stale);
  assign line_end   = line_q & (&eol_done_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_q    <= 1'b0;
      release_q <= 1'b0;
    end else begin
      line_q    <= (line_q | line_start) & ~line_end & ~flush_any;
      release_q <= line_end | line_drop;
    end
  end

  always_ff @(posedge gclk) begin
    if (line_end | line_drop) begin
      done_seq_q <= plan_seq_y;
    end
  end

  // The writer reads the last finished line as a level, so the flag that any
  // line has finished stays set until reset.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done_any_q <= 1'b0;
    end else if (line_end | line_drop) begin
      done_any_q <= 1'b1;
    end
  end

  assign plan_release = release_q;
  assign done_any     = done_any_q;
  assign done_seq     = done_seq_q;

  // ----------------------------------------------------------------------------
  // Plan walkers
  // ----------------------------------------------------------------------------
  phase_t [1:0]      phase_q;
  logic   [1:0][4:0] packet_q;
  logic   [1:0][8:0] addr_q;
  logic   [1:0][2:0] bank_q;
  logic   [1:0][8:0] left_q;
  logic   [1:0]      first_q;
  logic   [1:0]      del_q;
  logic   [1:0]      space_q;

  plan_t  [1:0]      entry;
  logic   [1:0][4:0] count;
  logic   [1:0][4:0] inflight_q;
  logic   [1:0][4:0] free;
  logic   [1:0]      pending;
  logic   [1:0]      room;
  logic   [1:0]      can;
  logic   [1:0]      pick;
  logic              last_c_q;

  assign entry[Y] = plan_entry_y[packet_q[Y][3:0]];
  assign entry[C] = plan_entry_c[packet_q[C][3:0]];
  assign count[Y] = plan_count_y;
  assign count[C] = plan_count_c;
  assign free[Y]  = free_y;
  assign free[C]  = free_c;

  // Y and C take turns whenever both can issue.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pending[s] = line_q & (phase_q[s] != PH_DONE);
      room[s]    = free[s] > inflight_q[s];
      can[s]     = pending[s] & room[s] & ~flush_any;
    end
    pick[C] = can[C] & (~can[Y] | ~last_c_q);
    pick[Y] = can[Y] & ~pick[C];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_c_q <= 1'b0;
    end else if (|pick) begin
      last_c_q <= pick[C];
    end
  end

  // next walker state of each stream
  phase_t [1:0] phase_next;
  phase_t [1:0] after_packet;
  logic   [1:0] body_last;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      after_packet[s] = ((packet_q[s] + 5'd1) == count[s]) ? PH_EOL : PH_ADF;
      body_last[s]    = (left_q[s] <= 9'd3);
      phase_next[s]   = phase_q[s];
      if (line_start) begin
        phase_next[s] = (count[s] == 5'd0) ? PH_EOL : PH_ADF;
      end else if (pick[s]) begin
        case (phase_q[s])
          PH_ADF:  phase_next[s] = PH_BODY;
          PH_BODY: begin
            if (body_last[s]) begin
              phase_next[s] = (left_q[s] == 9'd3) ? PH_CS : after_packet[s];
            end
          end
          PH_CS:   phase_next[s] = after_packet[s];
          default: phase_next[s] = PH_DONE;
        endcase
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q  <= {PH_DONE, PH_DONE};
      packet_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        phase_q[s] <= phase_next[s];
        if (line_start) begin
          packet_q[s] <= 5'd0;
        end else if (pick[s] & ((phase_q[s] == PH_CS) | ((phase_q[s] == PH_BODY) & body_last[s] & (left_q[s] != 9'd3)))) begin
          packet_q[s] <= packet_q[s] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 2; s++) begin
      if (pick[s] & (phase_q[s] == PH_ADF)) begin
        addr_q[s]  <= entry[s].addr;
        bank_q[s]  <= entry[s].bank;
        left_q[s]  <= {1'b0, entry[s].dc} + 9'd3;
        first_q[s] <= 1'b1;
        del_q[s]   <= entry[s].del;
        space_q[s] <= entry[s].space;
      end else if (pick[s] & (phase_q[s] == PH_BODY)) begin
        addr_q[s]  <= addr_q[s] + 9'd1;
        left_q[s]  <= left_q[s] - 9'd3;
        first_q[s] <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------------------
  op_t        issue;
  logic       issue_stream;
  logic [8:0] issue_addr;

  assign issue_stream = pick[C];

  always_comb begin
    issue        = '0;
    issue.valid  = |pick;
    issue.stream = issue_stream;
    issue_addr   = addr_q[issue_stream];
    case (phase_q[issue_stream])
      PH_ADF: begin
        issue.kind  = OP_ADF;
        issue.space = entry[issue_stream].space;
        issue.count = 2'd3;
      end
      PH_BODY: begin
        issue.kind   = OP_BODY;
        issue.bank   = bank_q[issue_stream];
        issue.first  = first_q[issue_stream];
        issue.del    = del_q[issue_stream];
        issue.space  = space_q[issue_stream];
        issue.count  = body_last[issue_stream] ? left_q[issue_stream][1:0] : 2'd3;
        issue.append = left_q[issue_stream] < 9'd3;
      end
      PH_CS: begin
        issue.kind  = OP_CS;
        issue.space = space_q[issue_stream];
        issue.count = 2'd1;
      end
      default: begin
        issue.kind  = OP_EOL;
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Pipeline
  // ----------------------------------------------------------------------------
  // Stage 0 drives the bank read bus, so the wrapper registers the request at
  // the end of that cycle. Stages 1 and 2 follow the macro, stage 3 meets
  // the capture registers' data, stage 4 marks and sums, stage 5 writes.
  op_t         [3:0] op_q;
  op_t               mark_op_q;
  logic        [7:0] rd_en_q;
  logic        [8:0] rd_addr_q;
  logic       [29:0] bank_word_q;
  logic              write_q;
  logic              write_stream_q;
  txe_t              write_entry_q;
  logic              issue_read;

  assign issue_read = issue.valid & (issue.kind == OP_BODY);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_q      <= '0;
      mark_op_q <= '0;
      rd_en_q   <= '0;
    end else if (flush_any) begin
      op_q      <= '0;
      mark_op_q <= '0;
      rd_en_q   <= '0;
    end else begin
      op_q[0]   <= issue;
      op_q[1]   <= op_q[0];
      op_q[2]   <= op_q[1];
      op_q[3]   <= op_q[2];
      mark_op_q <= op_q[3];
      rd_en_q   <= {7'd0, issue_read} << issue.bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_read) begin
      rd_addr_q <= issue_addr;
    end
  end

  assign bank_rd_en   = rd_en_q;
  assign bank_rd_addr = rd_addr_q;

  // bank mux
  always_ff @(posedge gclk) begin
    if (op_q[3].valid & (op_q[3].kind == OP_BODY)) begin
      bank_word_q <= bank_rd_data[op_q[3].bank][29:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Mark, parity and checksum
  // ----------------------------------------------------------------------------
  logic [1:0][8:0] sum_q;
  logic [2:0][9:0] word_in;
  logic [2:0][9:0] word_out;
  logic      [8:0] sum_base;
  logic      [8:0] sum_new;
  logic      [9:0] checksum;
  txe_t            entry_out;

  always_comb begin
    word_in[0] = bank_word_q[9:0];
    word_in[1] = bank_word_q[19:10];
    word_in[2] = bank_word_q[29:20];

    word_out = word_in;
    if (mark_op_q.first) begin
      word_out[0] = mark_op_q.del ? DID_DELETED : with_parity(word_in[0][7:0]);
      word_out[1] = with_parity(word_in[1][7:0]);
      word_out[2] = with_parity(word_in[2][7:0]);
    end

    sum_base = mark_op_q.first ? 9'd0 : sum_q[mark_op_q.stream];
    sum_new  = sum_base + word_out[0][8:0];
    if (mark_op_q.count != 2'd1) begin
      sum_new = sum_new + word_out[1][8:0];
    end
    if (mark_op_q.count == 2'd3) begin
      sum_new = sum_new + word_out[2][8:0];
    end

    if (mark_op_q.kind == OP_CS) begin
      checksum = {~sum_base[8], sum_base};
    end else begin
      checksum = {~sum_new[8], sum_new};
    end
  end

  always_comb begin
    entry_out       = '0;
    entry_out.tag   = mark_op_q.stream ? plan_tag_c : plan_tag_y;
    entry_out.space = mark_op_q.space;
    entry_out.count = mark_op_q.count;
    case (mark_op_q.kind)
      OP_ADF: begin
        entry_out.words = {ADF_ONES, ADF_ONES, ADF_ZERO};
        entry_out.sop   = 1'b1;
      end
      OP_BODY: begin
        entry_out.words = word_out;
        if (mark_op_q.append) begin
          entry_out.count = mark_op_q.count + 2'd1;
          if (mark_op_q.count == 2'd1) begin
            entry_out.words[19:10] = checksum;
          end else begin
            entry_out.words[29:20] = checksum;
          end
        end
      end
      OP_CS: begin
        entry_out.words[9:0] = checksum;
      end
      default: begin
        entry_out.eol = 1'b1;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (mark_op_q.valid & (mark_op_q.kind == OP_BODY)) begin
      sum_q[mark_op_q.stream] <= sum_new;
    end
  end

  // ----------------------------------------------------------------------------
  // FIFO write
  // ----------------------------------------------------------------------------
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_q        <= 1'b0;
      write_stream_q <= 1'b0;
    end else begin
      write_q        <= mark_op_q.valid & ~flush_any;
      write_stream_q <= mark_op_q.stream;
    end
  end

  always_ff @(posedge gclk) begin
    if (mark_op_q.valid) begin
      write_entry_q <= entry_out;
    end
  end

  assign wr_en_y   = write_q & ~write_stream_q;
  assign wr_en_c   = write_q &  write_stream_q;
  assign wr_data_y = write_entry_q;
  assign wr_data_c = write_entry_q;

  // end-of-line markers handed over
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      eol_done_q <= '0;
    end else if (line_start | flush_any) begin
      eol_done_q <= '0;
    end else if (write_q & write_entry_q.eol) begin
      eol_done_q[write_stream_q] <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Reads in flight
  // ----------------------------------------------------------------------------
  // Every issued entry is counted from its issue until its FIFO write, so a
  // stream issues only while its FIFO has room for all of them.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_q <= '0;
    end else if (flush_any) begin
      inflight_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        inflight_q[s] <= inflight_q[s] + 5'(pick[s]) - 5'(write_q & (write_stream_q == s[0]));
      end
    end
  end

  assign pipe_busy = op_q[0].valid | op_q[1].valid | op_q[2].valid | op_q[3].valid | mark_op_q.valid | write_q;

  // tx FIFO gate enables
  logic wr_busy_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_busy_q <= 1'b0;
    end else begin
      wr_busy_q <= line_q | pipe_busy;
    end
  end

  assign wr_busy = wr_busy_q;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // The reset only disables the checks here, so it is not a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  logic read_stream;

  assign read_stream = op_q[0].stream;

  logic read_issued;
  logic body_written;

  assign read_issued  = |bank_rd_en;
  assign body_written = !write_entry_q.sop && !write_entry_q.eol && (write_entry_q.count != 2'd0);

  // Every word read from a bank enters its FIFO exactly 5 cycles after the
  // read is issued, against the specification's limit of 6. A clear in
  // between drops the word instead.
  property read_to_fifo_latency;
    @(posedge clk) disable iff (!rst_n)
      ($past(read_issued, 5) && !flush_any && !$past(flush_any, 1) && !$past(flush_any, 2) &&
       !$past(flush_any, 3) && !$past(flush_any, 4) && !$past(flush_any, 5)) |->
        ($past(read_stream, 5) ? wr_en_c : wr_en_y) && body_written;
  endproperty

  property gate_open_while_working;
    @(posedge clk) disable iff (!rst_n) (line_q || release_q || pipe_busy) |-> cg_en_q;
  endproperty

  property gate_opens_for_plans;
    @(posedge clk) disable iff (!rst_n) (plans_ready || flush_any) |=> cg_en_q;
  endproperty

  property plans_of_one_line;
    @(posedge clk) disable iff (!rst_n) line_start |-> (plan_seq_y == plan_seq_c) && (plan_tag_y == plan_tag_c);
  endproperty

  property one_read_at_a_time;
    @(posedge clk) disable iff (!rst_n) $onehot0(bank_rd_en);
  endproperty

  assert property (read_to_fifo_latency);
  assert property (gate_open_while_working);
  assert property (gate_opens_for_plans);
  assert property (plans_of_one_line);
  assert property (one_read_at_a_time);
  /* verilator lint_on SYNCASYNCNET */

endmodule
