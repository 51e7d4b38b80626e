// ============================================================================
// anc_writer.sv: queue writer, bank rings and descriptor writes
// ============================================================================

module anc_writer
  import anc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Y parser
  input  logic        hdr_y,
  input  logic [7:0]  hdr_did_y,
  input  logic [7:0]  hdr_sdid_y,
  input  logic [7:0]  hdr_dc_y,
  input  logic        hdr_store_y,
  input  logic [3:0]  hdr_offset_y,
  input  logic [1:0]  hdr_class_y,
  input  logic        hdr_space_y,
  input  logic        hdr_del_y,
  input  logic        word_y,
  input  logic [9:0]  word_data_y,
  input  logic        done_y,
  input  logic        done_ok_y,
  input  logic        busy_y,

  // C parser
  input  logic        hdr_c,
  input  logic [7:0]  hdr_did_c,
  input  logic [7:0]  hdr_sdid_c,
  input  logic [7:0]  hdr_dc_c,
  input  logic        hdr_store_c,
  input  logic [3:0]  hdr_offset_c,
  input  logic [1:0]  hdr_class_c,
  input  logic        hdr_space_c,
  input  logic        hdr_del_c,
  input  logic        word_c,
  input  logic [9:0]  word_data_c,
  input  logic        done_c,
  input  logic        done_ok_c,
  input  logic        busy_c,

  // configuration
  input  logic [3:0]  carry_en,

  // line control
  input  logic        line_busy,
  input  logic [7:0]  open_seq,
  input  logic        load_start,
  input  logic [7:0]  load_seq,
  input  logic        load_end,
  output logic [4:0]  slot_count,

  // builder
  input  logic [7:0]  done_seq,
  input  logic        done_any,

  // banks
  output logic [7:0]  bank_wr_en,
  output logic [8:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data,

  // descriptors
  output logic        desc_wr_en,
  output logic [7:0]  desc_wr_addr,
  output logic [31:0] desc_wr_data,

  // counters
  output logic        cnt_queued,
  output logic        cnt_drop_queue,
  output logic [4:0]  cnt_drop_late
);

  // ----------------------------------------------------------------------------
  // Sizes and types
  // ----------------------------------------------------------------------------
  localparam int STREAMS = 2;
  localparam int BANKS   = 8;
  localparam int RECORDS = 4;
  localparam int SLOTS   = 16;
  localparam int QUEUE   = 4;
  localparam int BUFFER  = 2;

  typedef struct packed {
    logic [7:0] line;
    logic [6:0] entries;
    logic [7:0] dc;
    logic [1:0] pclass;
    logic       space;
    logic       del;
  } packet_t;

  typedef struct packed {
    logic [2:0]  bank;
    logic [8:0]  addr;
    logic [29:0] words;
  } entry_t;

  typedef struct packed {
    logic [7:0] line;
    logic [8:0] addr;
    logic [7:0] dc;
    logic [1:0] pclass;
    logic       stream;
    logic       space;
    logic       del;
  } finished_t;

  function automatic logic [9:0] with_parity(input logic [7:0] value);
    logic parity;
    parity = ^value;
    return {~parity, parity, value};
  endfunction

  // Entries of a packet, (DC + 5) / 3, as a multiply by 171/512. It is exact
  // for every DC from 0 to 255.
  function automatic logic [6:0] entry_count(input logic [7:0] dc);
    logic [17:0] product;
    product = 18'({1'b0, dc} + 9'd5) * 18'd171;
    return product[15:9];
  endfunction

  // A line is dead once the builder has finished the line two after it.
  function automatic logic line_dead(input logic       finished_any,
                                     input logic [7:0] finished_seq,
                                     input logic [7:0] line);
    logic [7:0] behind;
    behind = finished_seq - line;
    return finished_any & ~behind[7] & (|behind[6:1]);
  endfunction

  // ----------------------------------------------------------------------------
  // Stream inputs
  // ----------------------------------------------------------------------------
  logic    [STREAMS-1:0]       hdr;
  packet_t [STREAMS-1:0]       hdr_packet;
  logic    [STREAMS-1:0][29:0] hdr_words;
  logic    [STREAMS-1:0]       word;
  logic    [STREAMS-1:0][9:0]  word_data;
  logic    [STREAMS-1:0]       done;
  logic    [STREAMS-1:0]       done_ok;

  assign hdr       = {hdr_c, hdr_y};
  assign word      = {word_c, word_y};
  assign word_data = {word_data_c, word_data_y};
  assign done      = {done_c, done_y};
  assign done_ok   = {done_ok_c, done_ok_y};

  always_comb begin
    hdr_packet[0].line    = open_seq + (hdr_store_y ? {4'd0, hdr_offset_y} : 8'd0);
    hdr_packet[0].entries = entry_count(hdr_dc_y);
    hdr_packet[0].dc      = hdr_dc_y;
    hdr_packet[0].pclass  = hdr_class_y;
    hdr_packet[0].space   = hdr_space_y;
    hdr_packet[0].del     = hdr_del_y;
    hdr_words[0]          = {with_parity(hdr_dc_y), with_parity(hdr_sdid_y), with_parity(hdr_did_y)};

    hdr_packet[1].line    = open_seq + (hdr_store_c ? {4'd0, hdr_offset_c} : 8'd0);
    hdr_packet[1].entries = entry_count(hdr_dc_c);
    hdr_packet[1].dc      = hdr_dc_c;
    hdr_packet[1].pclass  = hdr_class_c;
    hdr_packet[1].space   = hdr_space_c;
    hdr_packet[1].del     = hdr_del_c;
    hdr_words[1]          = {with_parity(hdr_dc_c), with_parity(hdr_sdid_c), with_parity(hdr_did_c)};
  end

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------
  logic cg_en_q;
  logic gclk;
  logic work;
  logic any_dead;
  logic loading_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q <= 1'b1;
    end else begin
      cg_en_q <= busy_y | busy_c | line_busy | any_dead | work;
    end
  end

  anc_clock_gate u_cg (
    .clk       (clk),
    .en        (cg_en_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ----------------------------------------------------------------------------
  // Slot load
  // ----------------------------------------------------------------------------
  logic [7:0]            loading_seq_q;
  logic [4:0]            slot_count_q;
  logic [SLOTS-1:0][4:0] fill_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      loading_q     <= 1'b0;
      loading_seq_q <= '0;
      slot_count_q  <= '0;
    end else begin
      if (load_start) begin
        loading_q     <= 1'b1;
        loading_seq_q <= load_seq;
        slot_count_q  <= fill_q[load_seq[3:0]];
      end else if (load_end) begin
        loading_q     <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stream state
  // ----------------------------------------------------------------------------
  packet_t [STREAMS-1:0]             packet_q;
  logic    [STREAMS-1:0][29:0]       header_words_q;
  logic    [STREAMS-1:0]             request_q;
  logic    [STREAMS-1:0]             live_q;
  logic    [STREAMS-1:0][8:0]        base_q;
  logic    [STREAMS-1:0][8:0]        next_q;
  logic    [STREAMS-1:0][1:0]        position_q;
  logic    [STREAMS-1:0][1:0][9:0]   pack_q;
  logic    [STREAMS-1:0]             staged_q;
  logic    [STREAMS-1:0][29:0]       staged_words_q;
  logic    [STREAMS-1:0]             end_q;
  logic    [STREAMS-1:0]             end_ok_q;
  logic    [STREAMS-1:0]             pending_q;
  finished_t [STREAMS-1:0]           pending_data_q;

  // ----------------------------------------------------------------------------
  // Ring reservation
  // ----------------------------------------------------------------------------
  // One header is served per cycle, Y first. The used count of each bank is
  // registered, so it lags the bank by one cycle. A bank that has just taken
  // a packet is therefore not served in the next cycle.
  logic [BANKS-1:0][8:0]              head_q;
  logic [BANKS-1:0][8:0]              used_q;
  logic                               reserved_q;
  logic [2:0]                         reserved_bank_q;
  logic [BANKS-1:0][RECORDS-1:0]      record_valid_q;
  logic [BANKS-1:0][RECORDS-1:0][4:0] record_line_q;
  logic [BANKS-1:0][RECORDS-1:0][8:0] record_addr_q;

  logic               serve;
  logic               serve_c;
  packet_t            served;
  logic [2:0]         serve_bank;
  logic [8:0]         serve_head;
  logic               cooling;
  logic [RECORDS-1:0] serve_match;
  logic               need_record;
  logic               room;
  logic               record_free;
  logic               accept;
  logic               refuse;
  logic [STREAMS-1:0] grant;

  assign serve_c    = ~request_q[0];
  assign served     = serve_c ? packet_q[1] : packet_q[0];
  assign serve_bank = served.line[2:0];
  assign serve_head = head_q[serve_bank];
  assign cooling    = reserved_q & (reserved_bank_q == serve_bank);
  assign serve      = (|request_q) & ~cooling;

  always_comb begin
    for (int p = 0; p < RECORDS; p++) begin
      serve_match[p] = record_valid_q[serve_bank][p] & (record_line_q[serve_bank][p] == served.line[7:3]);
    end
  end

  // The ring never fills completely, so that an equal head and tail means empty.
  assign need_record = ~|serve_match;
  assign room        = ({2'b00, served.entries} <= ~used_q[serve_bank]);
  assign record_free = ~need_record | ~record_valid_q[serve_bank][RECORDS-1];
  assign accept      = serve & room & record_free;
  assign refuse      = serve & ~accept;
  assign grant       = {serve & serve_c, serve & ~serve_c};

  // ----------------------------------------------------------------------------
  // Ring records
  // ----------------------------------------------------------------------------
  // Dead records leave from the front, all in one cycle. done_seq and done_any
  // are held by the builder, so a dead front record opens the gate for this.
  // A header served just after the builder finishes a line may still see the
  // older records and space, which can only make it drop, never overlap.
  logic [BANKS-1:0][RECORDS-1:0]      dead;
  logic [BANKS-1:0][2:0]              leading;
  logic [BANKS-1:0][RECORDS-1:0]      kept_valid;
  logic [BANKS-1:0][RECORDS-1:0][4:0] kept_line;
  logic [BANKS-1:0][RECORDS-1:0][8:0] kept_addr;
  logic [BANKS-1:0][RECORDS-1:0]      record_valid_next;
  logic [BANKS-1:0][RECORDS-1:0][4:0] record_line_next;
  logic [BANKS-1:0][RECORDS-1:0][8:0] record_addr_next;
  logic [BANKS-1:0][8:0]              head_next;

  always_comb begin
    any_dead = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      logic run;
      logic open_record;

      // leading dead records
      run        = 1'b1;
      leading[b] = '0;
      for (int p = 0; p < RECORDS; p++) begin
        dead[b][p] = record_valid_q[b][p]
                   & line_dead(done_any, done_seq, {record_line_q[b][p], 3'(b)});
        run        = run & dead[b][p];
        leading[b] = leading[b] + 3'(run);
      end
      any_dead = any_dead | dead[b][0];

      // shift past them
      for (int p = 0; p < RECORDS; p++) begin
        kept_valid[b][p] = 1'b0;
        kept_line[b][p]  = record_line_q[b][p];
        kept_addr[b][p]  = record_addr_q[b][p];
        for (int k = 1; k <= RECORDS; k++) begin
          if (leading[b] == 3'(k)) begin
            kept_valid[b][p] = (p + k < RECORDS) & record_valid_q[b][(p+k)%RECORDS];
            kept_line[b][p]  = record_line_q[b][(p+k)%RECORDS];
            kept_addr[b][p]  = record_addr_q[b][(p+k)%RECORDS];
          end
        end
        if (leading[b] == 3'd0) begin
          kept_valid[b][p] = record_valid_q[b][p];
        end
      end

      // append a new line's record
      open_record = accept & need_record & (serve_bank == 3'(b));
      record_valid_next[b] = kept_valid[b];
      record_line_next[b]  = kept_line[b];
      record_addr_next[b]  = kept_addr[b];
      for (int p = 0; p < RECORDS; p++) begin
        if (open_record & ~kept_valid[b][p] & ((p == 0) | kept_valid[b][(p+RECORDS-1)%RECORDS])) begin
          record_valid_next[b][p] = 1'b1;
          record_line_next[b][p]  = served.line[7:3];
          record_addr_next[b][p]  = serve_head;
        end
      end

      // head
      head_next[b] = head_q[b];
      if (accept & (serve_bank == 3'(b))) begin
        head_next[b] = serve_head + {2'b00, served.entries};
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_q         <= '0;
      record_valid_q <= '0;
    end else begin
      head_q         <= head_next;
      record_valid_q <= record_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    record_line_q <= record_line_next;
    record_addr_q <= record_addr_next;
  end

  // used count and cooldown
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      used_q          <= '0;
      reserved_q      <= 1'b0;
      reserved_bank_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        used_q[b] <= head_q[b] - (record_valid_q[b][0] ? record_addr_q[b][0] : head_q[b]);
      end
      reserved_q      <= accept;
      reserved_bank_q <= serve_bank;
    end
  end

  // ----------------------------------------------------------------------------
  // Word packing
  // ----------------------------------------------------------------------------
  logic   [STREAMS-1:0] take_word;
  logic   [STREAMS-1:0] word_full;
  logic   [STREAMS-1:0] staged_push;
  logic   [STREAMS-1:0] finish;
  logic   [STREAMS-1:0] complete;
  logic   [STREAMS-1:0] flush;
  logic   [STREAMS-1:0] push;
  entry_t [STREAMS-1:0] push_entry;
  logic   [STREAMS-1:0] queue_push;
  logic   [STREAMS-1:0] lost;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      take_word[s]   = word[s] & live_q[s];
      word_full[s]   = take_word[s] & (position_q[s] == 2'd2);
      staged_push[s] = staged_q[s] & live_q[s] & ~request_q[s];
      finish[s]      = end_q[s] & ~request_q[s];
      complete[s]    = finish[s] & end_ok_q[s] & live_q[s];
      flush[s]       = complete[s] & (position_q[s] != 2'd0);
      lost[s]        = complete[s] & pending_q[s] & ~queue_push[s];

      push[s]             = (grant[s] & accept) | staged_push[s] | flush[s];
      push_entry[s].bank  = packet_q[s].line[2:0];
      push_entry[s].addr  = next_q[s];
      push_entry[s].words = staged_words_q[s];
      if (grant[s]) begin
        push_entry[s].addr  = serve_head;
        push_entry[s].words = header_words_q[s];
      end else if (flush[s]) begin
        push_entry[s].words = {10'd0, (position_q[s] == 2'd2) ? pack_q[s][1] : 10'd0, pack_q[s][0]};
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_q  <= '0;
      live_q     <= '0;
      staged_q   <= '0;
      position_q <= '0;
      end_q      <= '0;
      end_ok_q   <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (hdr[s]) begin
          request_q[s]  <= 1'b1;
          live_q[s]     <= 1'b1;
          position_q[s] <= 2'd0;
        end else begin
          if (grant[s]) begin
            request_q[s] <= 1'b0;
            live_q[s]    <= accept;
          end
          if (finish[s]) begin
            live_q[s]     <= 1'b0;
            position_q[s] <= 2'd0;
          end else if (take_word[s]) begin
            position_q[s] <= (position_q[s] == 2'd2) ? 2'd0 : position_q[s] + 2'd1;
          end
        end

        // A full entry waits here until its packet has an address.
        if (word_full[s]) begin
          staged_q[s] <= 1'b1;
        end else if (~request_q[s]) begin
          staged_q[s] <= 1'b0;
        end

        if (done[s]) begin
          end_q[s]    <= 1'b1;
          end_ok_q[s] <= done_ok[s];
        end else if (finish[s]) begin
          end_q[s]    <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (hdr[s]) begin
        packet_q[s]       <= hdr_packet[s];
        header_words_q[s] <= hdr_words[s];
      end
      if (grant[s]) begin
        base_q[s] <= serve_head;
        next_q[s] <= serve_head + 9'd1;
      end else if (staged_push[s] | flush[s]) begin
        next_q[s] <= next_q[s] + 9'd1;
      end
      if (take_word[s] & (position_q[s] != 2'd2)) begin
        pack_q[s][position_q[s][0]] <= word_data[s];
      end
      if (word_full[s]) begin
        staged_words_q[s] <= {word_data[s], pack_q[s][1], pack_q[s][0]};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Entry buffers and write port
  // ----------------------------------------------------------------------------
  // Y is written first when both streams hold an entry. Each stream completes
  // at most one entry every two cycles, so two entries per stream are enough.
  entry_t [STREAMS-1:0][BUFFER-1:0] buffer_q;
  logic   [STREAMS-1:0][1:0]        buffer_count_q;
  logic   [STREAMS-1:0]             pop;
  entry_t                           write_entry;

  assign pop[0]      = (buffer_count_q[0] != 2'd0);
  assign pop[1]      = (buffer_count_q[1] != 2'd0) & ~pop[0];
  assign write_entry = pop[0] ? buffer_q[0][0] : buffer_q[1][0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        buffer_count_q[s] <= buffer_count_q[s] + 2'(push[s]) - 2'(pop[s]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (pop[s]) begin
        buffer_q[s][0] <= buffer_q[s][1];
      end
      if (push[s]) begin
        buffer_q[s][(buffer_count_q[s] - 2'(pop[s])) == 2'd1] <= push_entry[s];
      end
    end
  end

  logic [7:0]  bank_wr_en_q;
  logic [8:0]  bank_wr_addr_q;
  logic [31:0] bank_wr_data_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en_q   <= '0;
      bank_wr_addr_q <= '0;
      bank_wr_data_q <= '0;
    end else begin
      bank_wr_en_q <= '0;
      if (|pop) begin
        bank_wr_en_q[write_entry.bank] <= 1'b1;
        bank_wr_addr_q                 <= write_entry.addr;
        bank_wr_data_q                 <= {2'b00, write_entry.words};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // End order
  // ----------------------------------------------------------------------------
  // Each ended packet marks the other stream's packets that ended before it
  // and have not yet gone to the descriptor queue: bit 0 the pending packet,
  // bit 1 the packet in the end stage. A Y packet ends before a C packet that
  // ends in the same cycle. The descriptor waits until its mark is clear,
  // because the reservation and the bank writes can finish a later packet
  // first.
  logic [STREAMS-1:0]      advance;
  logic [STREAMS-1:0][1:0] end_mark_q;
  logic [STREAMS-1:0][1:0] pending_mark_q;
  logic [STREAMS-1:0][1:0] end_mark;
  logic [STREAMS-1:0][1:0] pending_mark;
  logic [STREAMS-1:0][1:0] new_mark;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      advance[s] = complete[s] & (~pending_q[s] | queue_push[s]);
    end

    for (int s = 0; s < STREAMS; s++) begin
      end_mark[s][0]     = (end_mark_q[s][0] & ~queue_push[1-s]) | (end_mark_q[s][1] & advance[1-s]);
      end_mark[s][1]     = end_mark_q[s][1] & ~finish[1-s];
      pending_mark[s][0] = (pending_mark_q[s][0] & ~queue_push[1-s]) | (pending_mark_q[s][1] & advance[1-s]);
      pending_mark[s][1] = pending_mark_q[s][1] & ~finish[1-s];
      new_mark[s][0]     = (pending_q[1-s] & ~queue_push[1-s]) | advance[1-s];
      new_mark[s][1]     = (end_q[1-s] & ~finish[1-s]) | (done[1-s] & (s == 1));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_mark_q     <= '0;
      pending_mark_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        end_mark_q[s]     <= done[s] ? new_mark[s] : end_mark[s];
        pending_mark_q[s] <= advance[s] ? end_mark[s] : pending_mark[s];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Finished packets
  // ----------------------------------------------------------------------------
  // A descriptor leaves its stream once every entry before it has gone to the
  // write port, so it is always written after the packet's last entry.
  logic [STREAMS-1:0] eligible;
  logic               queue_room;
  logic [2:0]         queue_count_q;

  assign queue_room = (queue_count_q != 3'(QUEUE));

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      eligible[s] = pending_q[s] & (buffer_count_q[s] == 2'd0) & ~|pending_mark_q[s];
    end
    queue_push[0] = eligible[0] & queue_room;
    queue_push[1] = eligible[1] & ~eligible[0] & queue_room;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (advance[s]) begin
          pending_q[s] <= 1'b1;
        end else if (queue_push[s]) begin
          pending_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (advance[s]) begin
        pending_data_q[s].line   <= packet_q[s].line;
        pending_data_q[s].addr   <= base_q[s];
        pending_data_q[s].dc     <= packet_q[s].dc;
        pending_data_q[s].pclass <= packet_q[s].pclass;
        pending_data_q[s].stream <= 1'(s);
        pending_data_q[s].space  <= packet_q[s].space;
        pending_data_q[s].del    <= packet_q[s].del;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------------------
  finished_t [QUEUE-1:0] queue_q;
  finished_t             queue_head;
  logic                  queue_valid;
  logic                  queue_pop;
  logic                  queue_in;
  finished_t             queue_in_data;

  assign queue_head    = queue_q[0];
  assign queue_valid   = (queue_count_q != 3'd0);
  assign queue_in      = |queue_push;
  assign queue_in_data = queue_push[0] ? pending_data_q[0] : pending_data_q[1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + 3'(queue_in) - 3'(queue_pop);
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        queue_q[i] <= queue_q[i+1];
      end
    end
    if (queue_in) begin
      queue_q[2'(queue_count_q - 3'(queue_pop))] <= queue_in_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Late rule and slot check
  // ----------------------------------------------------------------------------
  // The own line and the next line are checked side by side. A line is late
  // once it lies behind open_seq or its load has started. A line that shares
  // the slot under load waits for load_end.
  logic [1:0][7:0] target;
  logic [1:0]      target_late;
  logic [1:0]      target_wait;
  logic            late;
  logic            carries;
  logic [7:0]      line_out;
  logic [4:0]      fill;
  logic            hold;
  logic            drop_late;
  logic            drop_full;
  logic            write;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [7:0] ahead;
      logic       closed;
      logic       shared;
      target[i]      = queue_head.line + 8'(i);
      ahead          = target[i] - open_seq;
      closed         = (load_start & (target[i] == load_seq))
                     | (loading_q & (target[i] == loading_seq_q));
      shared         = (load_start & (target[i][3:0] == load_seq[3:0]))
                     | (loading_q & (target[i][3:0] == loading_seq_q[3:0]));
      target_late[i] = ahead[7] | closed;
      target_wait[i] = shared & ~closed;
    end
  end

  assign late      = target_late[0];
  assign carries   = carry_en[queue_head.pclass] & ~target_late[1];
  assign line_out  = late ? target[1] : target[0];
  assign fill      = fill_q[line_out[3:0]];
  assign hold      = queue_valid & (late ? (carries & target_wait[1]) : target_wait[0]);
  assign drop_late = queue_valid & late & ~carries;
  assign drop_full = queue_valid & ~hold & ~drop_late & fill[4];
  assign write     = queue_valid & ~hold & ~drop_late & ~fill[4];
  assign queue_pop = queue_valid & ~hold;

  // ----------------------------------------------------------------------------
  // Slot counts
  // ----------------------------------------------------------------------------
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (load_end & loading_q & (loading_seq_q[3:0] == 4'(i))) begin
          fill_q[i] <= 5'd0;
        end else if (write & (line_out[3:0] == 4'(i))) begin
          fill_q[i] <= fill_q[i] + 5'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor write
  // ----------------------------------------------------------------------------
  desc_t       descriptor;
  logic        desc_wr_en_q;
  logic [7:0]  desc_wr_addr_q;
  logic [31:0] desc_wr_data_q;

  always_comb begin
    descriptor        = '0;
    descriptor.carry  = late;
    descriptor.del    = queue_head.del;
    descriptor.space  = queue_head.space;
    descriptor.stream = queue_head.stream;
    descriptor.pclass = queue_head.pclass;
    descriptor.addr   = queue_head.addr;
    descriptor.bank   = queue_head.line[2:0];
    descriptor.dc     = queue_head.dc;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      desc_wr_en_q   <= 1'b0;
      desc_wr_addr_q <= '0;
      desc_wr_data_q <= '0;
    end else begin
      desc_wr_en_q <= write;
      if (write) begin
        desc_wr_addr_q <= {line_out[3:0], fill[3:0]};
        desc_wr_data_q <= descriptor;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Counter events
  // ----------------------------------------------------------------------------
  // Up to four queue drops can meet in one cycle. They are held in a small
  // count and sent as one pulse a cycle.
  logic [3:0] drop_queue_q;
  logic [3:0] drop_queue_total;
  logic       cnt_queued_q;
  logic       cnt_drop_queue_q;
  logic [4:0] cnt_drop_late_q;

  assign drop_queue_total = drop_queue_q
                          + 4'(refuse)
                          + 4'(drop_full)
                          + 4'(lost[0])
                          + 4'(lost[1]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drop_queue_q     <= '0;
      cnt_queued_q     <= 1'b0;
      cnt_drop_queue_q <= 1'b0;
      cnt_drop_late_q  <= '0;
    end else begin
      drop_queue_q     <= drop_queue_total - 4'(drop_queue_total != 4'd0);
      cnt_queued_q     <= write;
      cnt_drop_queue_q <= (drop_queue_total != 4'd0);
      cnt_drop_late_q  <= 5'(drop_late);
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  assign work = loading_q
              | (|request_q)
              | (|staged_q)
              | (|end_q)
              | (|pending_q)
              | (|buffer_count_q)
              | queue_valid
              | (drop_queue_q != 4'd0)
              | (|bank_wr_en_q)
              | desc_wr_en_q
              | cnt_queued_q
              | cnt_drop_queue_q
              | (cnt_drop_late_q != 5'd0);

  assign slot_count     = slot_count_q;
  assign bank_wr_en     = bank_wr_en_q;
  assign bank_wr_addr   = bank_wr_addr_q;
  assign bank_wr_data   = bank_wr_data_q;
  assign desc_wr_en     = desc_wr_en_q;
  assign desc_wr_addr   = desc_wr_addr_q;
  assign desc_wr_data   = desc_wr_data_q;
  assign cnt_queued     = cnt_queued_q;
  assign cnt_drop_queue = cnt_drop_queue_q;
  assign cnt_drop_late  = cnt_drop_late_q;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // The reset only disables the checks here, so it is not a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  property events_only_while_open;
    @(posedge clk) disable iff (!rst_n) (|hdr | |word | |done | load_start | load_end) |-> cg_en_q;
  endproperty

  property header_after_reservation;
    @(posedge clk) disable iff (!rst_n) ~|(hdr & request_q);
  endproperty

  property done_after_finish;
    @(posedge clk) disable iff (!rst_n) ~|(done & end_q);
  endproperty

  property one_staged_entry;
    @(posedge clk) disable iff (!rst_n) ~|(word_full & staged_q & request_q) && ~|(staged_push & flush);
  endproperty

  property buffer_never_overflows;
    @(posedge clk) disable iff (!rst_n)
      ((buffer_count_q[0] + 2'(push[0]) - 2'(pop[0])) <= 2'(BUFFER))
      && ((buffer_count_q[1] + 2'(push[1]) - 2'(pop[1])) <= 2'(BUFFER));
  endproperty

  property load_end_follows_start;
    @(posedge clk) disable iff (!rst_n) load_end |-> loading_q;
  endproperty

  property no_start_during_load;
    @(posedge clk) disable iff (!rst_n) load_start |-> ~loading_q | load_end;
  endproperty

  assert property (events_only_while_open);
  assert property (header_after_reservation);
  assert property (done_after_finish);
  assert property (one_staged_entry);
  assert property (buffer_never_overflows);
  assert property (load_end_follows_start);
  assert property (no_start_during_load);
  /* verilator lint_on SYNCASYNCNET */

endmodule
