// ============================================================================
// anc_model_pkg.sv: transaction-level reference model of Alioth-ANC
// ============================================================================

package anc_model_pkg;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam int SPACE_HANC = 0;
  localparam int SPACE_VANC = 1;
  localparam int STREAM_Y   = 0;
  localparam int STREAM_C   = 1;

  localparam int CNT_ERR_Y      = 0;
  localparam int CNT_ERR_C      = 1;
  localparam int CNT_DROP_QUEUE = 2;
  localparam int CNT_DROP_LATE  = 3;
  localparam int CNT_DROP_CAND  = 4;
  localparam int CNT_DROP_CUT   = 5;
  localparam int CNT_HOST_ERR   = 6;
  localparam int CNT_QUEUED     = 7;
  localparam int CNT_PLAN_MAX   = 8;
  localparam int NUM_COUNTERS   = 9;

  localparam int FATE_NONE    = 0;
  localparam int FATE_DELETED = 1;
  localparam int FATE_ERROR   = 2;
  localparam int FATE_PENDING = 3;
  localparam int FATE_QUEUED  = 4;
  localparam int FATE_DROPPED = 5;
  localparam int FATE_LOST    = 6;

  localparam int RING_ENTRIES = 512;
  localparam int RING_RECORDS = 4;
  localparam int SLOT_DEPTH   = 16;
  localparam int CANDIDATES   = 16;

  // An event that the bench logs at a port reaches its counter within this
  // time, so a counter read is checked against the range that it spans.
  localparam real COUNT_LATENCY_NS = 2500.0;

  // A line is alive until the builder has finished line d + 2, which happens
  // between the event of d + 1 and shortly after the event of d + 3.
  localparam real DEATH_MARGIN_NS = 3000.0;

  // a candidate's drop for missing its line may be counted up to the next
  // line event, which follows within the longest line
  localparam real LATE_SPAN_NS = 40000.0;

  typedef logic [9:0] word_q_t[$];

  // --------------------------------------------------------------------------
  // Word helpers
  // --------------------------------------------------------------------------
  function automatic logic [9:0] with_parity(input logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  function automatic bit parity_ok(input logic [9:0] word);
    return (word[8] == ^word[7:0]) && (word[9] == ~word[8]);
  endfunction

  function automatic logic [9:0] checksum_word(input logic [8:0] sum);
    return {~sum[8], sum};
  endfunction

  function automatic logic [17:0] crc_step(input logic [17:0] crc, input logic [9:0] word);
    logic [17:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 10; i++) begin
      feedback = value[0] ^ word[i];
      value    = value >> 1;
      if (feedback)
        value = value ^ 18'h23000;
    end
    return value;
  endfunction

  function automatic logic [9:0] crc_word(input logic [8:0] bits);
    return {~bits[8], bits};
  endfunction

  function automatic logic [9:0] xyz_word(input bit f, input bit v, input bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic logic [9:0] ln0_word(input int line);
    logic [10:0] number;
    number = 11'(line);
    return {~number[6], number[6:0], 2'b00};
  endfunction

  function automatic logic [9:0] ln1_word(input int line);
    logic [10:0] number;
    number = 11'(line);
    return {1'b1, 3'b000, number[10:7], 2'b00};
  endfunction

  // V = 1 lines and switching lines of the specification's format table
  function automatic bit vanc_line(input int frame, input int line);
    if (frame == 1125)
      return (line >= 1 && line <= 20) || (line >= 561 && line <= 583) || (line >= 1124 && line <= 1125);
    if (frame == 750)
      return (line >= 1 && line <= 25) || (line >= 746 && line <= 750);
    return 0;
  endfunction

  function automatic bit after_switching_line(input int frame, input int line);
    if (frame == 1125)
      return line == 8 || line == 570;
    if (frame == 750)
      return line == 8;
    return 0;
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================
  class anc_packet;
    int         id;
    int         stream;
    int         space;
    logic [9:0] did_word;
    logic [9:0] sdid_word;
    logic [9:0] dc_word;
    logic [9:0] udw[$];
    logic [9:0] cs_word;
    int         cut_after;

    int         fate;
    int         line;
    int         pclass;
    bit         del;
    bit         floating;
    int         first_line;
    int         last_line;
    int         sent_line;
    int         sent_count;

    function new(int id_value, int stream_value, int space_value, logic [7:0] did, logic [7:0] sdid, int count);
      id         = id_value;
      stream     = stream_value;
      space      = space_value;
      did_word   = with_parity(did);
      sdid_word  = with_parity(sdid);
      dc_word    = with_parity(8'(count));
      for (int i = 0; i < count; i++)
        udw.push_back(10'h004 + 10'($urandom_range(0, 10'h3f7)));
      cs_word    = checksum_word(body_sum(did_word));
      cut_after  = -1;
      fate       = FATE_NONE;
      line       = 0;
      sent_line  = -1;
      sent_count = 0;
    endfunction

    function int dc();
      return int'(dc_word[7:0]);
    endfunction

    function void set_sdid(logic [7:0] sdid);
      sdid_word = with_parity(sdid);
      cs_word   = checksum_word(body_sum(did_word));
    endfunction

    function int length();
      return dc() + 7;
    endfunction

    // DID, SDID, DC and the UDW, three words to an entry
    function int entries();
      return (dc() + 5) / 3;
    endfunction

    function logic [8:0] body_sum(logic [9:0] did_value);
      logic [8:0] sum;
      sum = did_value[8:0] + sdid_word[8:0] + dc_word[8:0];
      foreach (udw[i])
        sum = sum + udw[i][8:0];
      return sum;
    endfunction

    function bit header_ok();
      return parity_ok(did_word) && parity_ok(sdid_word) && parity_ok(dc_word);
    endfunction

    function bit checksum_ok();
      return cs_word == checksum_word(body_sum(did_word));
    endfunction

    function bit truncated();
      return cut_after >= 0 && cut_after < length();
    endfunction

    // The first two TRS words reach the parser as packet words. A packet
    // cut after one ADF word never makes an ADF. Cut after two, the TRS
    // completes the ADF and its 000h is a DID with a bad bit 9. Cut later
    // but before the DC, 3FFh fails the parity check. Either way the header
    // shows an error.
    function bit cut_before_adf();
      return cut_after >= 0 && cut_after < 2;
    endfunction

    function bit cut_in_header();
      return cut_after >= 2 && cut_after < 6;
    endfunction

    // words on the receive port, ADF first
    function word_q_t rx_words();
      word_q_t words;
      words.push_back(10'h000);
      words.push_back(10'h3ff);
      words.push_back(10'h3ff);
      words.push_back(did_word);
      words.push_back(sdid_word);
      words.push_back(dc_word);
      foreach (udw[i])
        words.push_back(udw[i]);
      words.push_back(cs_word);
      if (cut_after >= 0)
        while (words.size() > cut_after)
          void'(words.pop_back());
      return words;
    endfunction

    // words as the block sends them
    function word_q_t out_words();
      word_q_t    words;
      logic [9:0] did_out;
      logic [8:0] sum;
      did_out = del ? with_parity(8'h80) : with_parity(did_word[7:0]);
      words.push_back(10'h000);
      words.push_back(10'h3ff);
      words.push_back(10'h3ff);
      words.push_back(did_out);
      words.push_back(with_parity(sdid_word[7:0]));
      words.push_back(with_parity(dc_word[7:0]));
      foreach (udw[i])
        words.push_back(udw[i]);
      sum = did_out[8:0] + with_parity(sdid_word[7:0]) + with_parity(dc_word[7:0]);
      foreach (udw[i])
        sum = sum + udw[i][8:0];
      words.push_back(checksum_word(sum));
      return words;
    endfunction

    function string describe();
      return $sformatf("pkt%0d %s %s did %02h sdid %02h dc %0d class %0d line %0d%s",
                       id, stream ? "C" : "Y", space ? "VANC" : "HANC", did_word[7:0], sdid_word[7:0],
                       dc(), pclass, line, del ? " del" : "");
    endfunction
  endclass

  // ==========================================================================
  // Candidate (descriptor in a slot or a packer register)
  // ==========================================================================
  class anc_cand;
    anc_packet pkt;
    int        pclass;
    int        space;
    int        stream;
    bit        carry;
    bit        placed;
    bit        held;
    bit        optional;
    bit        counted;

    function new(anc_packet packet);
      pkt    = packet;
      pclass = packet.pclass;
      space  = packet.space;
      stream = packet.stream;
    endfunction
  endclass

  class cand_list;
    anc_cand items[$];
  endclass

  // ==========================================================================
  // Plan of one output line
  // ==========================================================================
  class line_plan;
    int       seq;
    int       line;
    int       hanc_len;
    int       vanc_len;
    int       cycles[2];
    bit       lost;
    cand_list lists[4];

    function new(int seq_value);
      seq = seq_value;
      for (int i = 0; i < 4; i++)
        lists[i] = new();
    endfunction

    function cand_list list(int stream, int space);
      return lists[stream * 2 + space];
    endfunction

    function int count(int stream, int space);
      return lists[stream * 2 + space].items.size();
    endfunction
  endclass

  // ==========================================================================
  // Counter with the times of its events
  // ==========================================================================
  class counter_log;
    real times[$];
    real spans[$];
    int  amounts[$];
    real clear_time;
    bit  is_max;

    function new(bit max_kind);
      is_max     = max_kind;
      clear_time = -1.0e9;
    endfunction

    function void add(real time_ns, int amount, real span_ns = COUNT_LATENCY_NS);
      times.push_back(time_ns);
      spans.push_back(span_ns);
      amounts.push_back(amount);
    endfunction

    function void clear(real time_ns);
      while (times.size() > 0 && times[0] + spans[0] < time_ns && times[0] + 100000.0 < time_ns) begin
        void'(times.pop_front());
        void'(spans.pop_front());
        void'(amounts.pop_front());
      end
      clear_time = time_ns;
    endfunction

    // entries whose span ran to the next line event end there
    function void close_spans(real time_ns);
      foreach (times[i])
        if (spans[i] == LATE_SPAN_NS)
          spans[i] = time_ns - times[i] + COUNT_LATENCY_NS;
    endfunction

    function void hard_reset(real time_ns);
      times.delete();
      spans.delete();
      amounts.delete();
      clear_time = time_ns;
    endfunction

    function void range(real time_ns, output int low, output int high);
      low  = 0;
      high = 0;
      foreach (times[i]) begin
        bit surely  = times[i] > clear_time && times[i] + spans[i] < time_ns;
        bit maybe   = times[i] + spans[i] > clear_time && times[i] < time_ns;
        if (is_max) begin
          if (surely && amounts[i] > low)
            low = amounts[i];
          if (maybe && amounts[i] > high)
            high = amounts[i];
        end else begin
          if (surely)
            low += amounts[i];
          if (maybe)
            high += amounts[i];
        end
      end
      if (low > 16'hffff)
        low = 16'hffff;
      if (high > 16'hffff)
        high = 16'hffff;
    endfunction
  endclass

  // ==========================================================================
  // Bank ring
  // ==========================================================================
  class ring_bank;
    longint head;
    int     rec_line[$];
    longint rec_addr[$];
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================
  class anc_model;

    // ---- configuration ----
    int          filter_entries;
    logic [31:0] filter[64];
    bit          run;
    logic [3:0]  carry_en;
    logic [3:0]  hold_en;
    counter_log  counters[NUM_COUNTERS];

    // ---- line state ----
    int          seq;
    bit          have_event;
    real         event_time[int];
    int          event_line;
    int          last_line;
    int          frame_max;
    int          frame_len;
    bit          last_stable;
    int          len_hist[$];
    int          hanc_hist[$];
    int          active_hist[$];

    // ---- queue, packers, plans ----
    cand_list    slots[int];
    ring_bank    rings[8];
    cand_list    packers[2];
    line_plan    plans[int];
    anc_packet   floating[$];

    // ---- bookkeeping ----
    int          problems;
    int          held_total;
    bit          verbose;

    function new(int entries);
      filter_entries = entries;
      for (int i = 0; i < NUM_COUNTERS; i++)
        counters[i] = new(i == CNT_PLAN_MAX);
      for (int b = 0; b < 8; b++)
        rings[b] = new();
      for (int s = 0; s < 2; s++)
        packers[s] = new();
      reset_core(0.0);
      len_hist.delete();
      hanc_hist.delete();
      active_hist.delete();
    endfunction

    function void problem(string text);
      problems++;
      $display("MODEL: %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void reset_core(real time_ns);
      foreach (filter[i])
        filter[i] = 0;
      run      = 0;
      carry_en = 0;
      hold_en  = 0;
      for (int i = 0; i < NUM_COUNTERS; i++)
        counters[i].hard_reset(time_ns);
      have_event  = 0;
      event_line  = 0;
      last_line   = 0;
      frame_max   = 0;
      frame_len   = 0;
      last_stable = 0;
      clear_queue();
    endfunction

    // everything between the parsers and the merge, as after a drain
    function void clear_queue();
      slots.delete();
      plans.delete();
      floating.delete();
      for (int s = 0; s < 2; s++)
        packers[s].items.delete();
      for (int b = 0; b < 8; b++) begin
        rings[b].rec_line.delete();
        rings[b].rec_addr.delete();
      end
    endfunction

    // The merge loses its measurements. Every plan made so far is discarded
    // whenever it becomes ready, so the line on air and the next are lost.
    // Their placed packets leave on no line and are not counted.
    function void reset_tx();
      len_hist.delete();
      hanc_hist.delete();
      active_hist.delete();
      foreach (plans[line])
        if (line >= seq)
          plans[line].lost = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    function bit counter_address(logic [7:0] address, output int index);
      index = -1;
      case (address)
        8'h10: index = CNT_ERR_Y;
        8'h11: index = CNT_ERR_C;
        8'h12: index = CNT_DROP_QUEUE;
        8'h13: index = CNT_DROP_LATE;
        8'h14: index = CNT_DROP_CAND;
        8'h15: index = CNT_DROP_CUT;
        8'h16: index = CNT_HOST_ERR;
        8'h17: index = CNT_QUEUED;
        8'h18: index = CNT_PLAN_MAX;
        default: index = -1;
      endcase
      return index >= 0;
    endfunction

    function void write(logic [7:0] address, logic [31:0] data, real time_ns);
      int index;
      if (counter_address(address, index))
        counters[index].clear(time_ns);
      else if (address == 8'h01)
        run = data[0];
      else if (address == 8'h02) begin
        carry_en = data[3:0];
        hold_en  = data[7:4];
      end else if (address >= 8'h40 && int'(address) < 8'h40 + filter_entries)
        filter[address - 8'h40] = {4'h0, data[27:0]};
    endfunction

    // expected read data: value, or a range for counters
    function void expect_read(logic [7:0] address, real time_ns, output logic [31:0] low, output logic [31:0] high);
      int index;
      int low_count;
      int high_count;
      low  = 0;
      high = 0;
      if (counter_address(address, index)) begin
        counters[index].range(time_ns, low_count, high_count);
        low  = low_count;
        high = high_count;
        return;
      end
      case (address)
        8'h00:   low = {24'h414e43, 8'(filter_entries)};
        8'h01:   low = {31'd0, run};
        8'h02:   low = {24'd0, hold_en, carry_en};
        8'h03:   low = {18'd0, last_stable, 2'(format_code()), 11'(event_line)};
        default: begin
          if (address >= 8'h40 && int'(address) < 8'h40 + filter_entries)
            low = filter[address - 8'h40];
        end
      endcase
      high = low;
    endfunction

    function int format_code();
      if (frame_len == 1125)
        return 1;
      if (frame_len == 750)
        return 2;
      return 0;
    endfunction

    function void count(int index, real time_ns, int amount = 1, real span_ns = COUNT_LATENCY_NS);
      if (amount > 0)
        counters[index].add(time_ns, amount, span_ns);
    endfunction

    // ------------------------------------------------------------------------
    // Filter lookup
    // ------------------------------------------------------------------------
    function int lookup(int stream, logic [7:0] did, logic [7:0] sdid);
      for (int i = 0; i < filter_entries; i++) begin
        logic [31:0] entry;
        entry = filter[i];
        if (!(stream == STREAM_Y ? entry[17] : entry[18]))
          continue;
        if (entry[7:0] != did)
          continue;
        if (!entry[16] && entry[15:8] != sdid)
          continue;
        return i;
      end
      return -1;
    endfunction

    function int open_line();
      return seq + 2;
    endfunction

    // ------------------------------------------------------------------------
    // Rings
    // ------------------------------------------------------------------------
    // The builder finishes line d + 2 while that line's HANC is sent, unless
    // it carries VANC packets, which are sent up to the next EAV.
    function bit surely_dead(int line, real time_ns);
      line_plan plan;
      if (event_time.exists(line + 2) && plans.exists(line + 2)) begin
        plan = plans[line + 2];
        if (plan != null && !plan.lost && plan.hanc_len > 0 && plan.count(0, 1) == 0 && plan.count(1, 1) == 0)
          if (time_ns > event_time[line + 2] + (plan.hanc_len + 100) * 13.468 + DEATH_MARGIN_NS)
            return 1;
      end
      if (event_time.exists(line + 3))
        return time_ns > event_time[line + 3] + DEATH_MARGIN_NS;
      return 0;
    endfunction

    function bit maybe_dead(int line, real time_ns);
      if (event_time.exists(line + 1))
        return time_ns > event_time[line + 1];
      return 0;
    endfunction



    function bit ring_fits(ring_bank ring, int dead, int line, int entries, output bit at_edge);
      longint tail;
      int     records;
      bit     known;
      known = 0;
      for (int i = dead; i < ring.rec_line.size(); i++)
        if (ring.rec_line[i] == line)
          known = 1;
      tail    = dead < ring.rec_addr.size() ? ring.rec_addr[dead] : ring.head;
      records = ring.rec_line.size() - dead;
      at_edge = (ring.head - tail + entries == RING_ENTRIES);
      if (ring.head - tail + entries >= RING_ENTRIES)
        return 0;
      if (!known && records >= RING_RECORDS)
        return 0;
      return 1;
    endfunction

    function bit reserve(int line, int entries, real time_ns);
      ring_bank ring;
      int       sure;
      int       maybe;
      bit       fits_sure;
      bit       fits_maybe;
      bit       edge_sure;
      bit       edge_maybe;
      bit       known;
      ring  = rings[line % 8];
      sure  = 0;
      while (sure < ring.rec_line.size() && surely_dead(ring.rec_line[sure], time_ns))
        sure++;
      maybe = sure;
      while (maybe < ring.rec_line.size() && maybe_dead(ring.rec_line[maybe], time_ns))
        maybe++;
      fits_sure  = ring_fits(ring, sure, line, entries, edge_sure);
      fits_maybe = ring_fits(ring, maybe, line, entries, edge_maybe);
      if (fits_sure != fits_maybe) begin
        string text;
        text = $sformatf("ring of bank %0d is undetermined at %0.1f ns (line %0d, %0d entries, head %0d, dead %0d..%0d):",
                         line % 8, time_ns, line, entries, ring.head, sure, maybe);
        foreach (ring.rec_line[i])
          text = {text, $sformatf(" %0d@%0d", ring.rec_line[i], ring.rec_addr[i])};
        problem(text);
      end
      for (int i = 0; i < sure; i++) begin
        void'(ring.rec_line.pop_front());
        void'(ring.rec_addr.pop_front());
      end
      if (!fits_maybe)
        return 0;
      known = 0;
      foreach (ring.rec_line[i])
        if (ring.rec_line[i] == line)
          known = 1;
      if (!known) begin
        ring.rec_line.push_back(line);
        ring.rec_addr.push_back(ring.head);
      end
      ring.head += entries;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Received packets
    // ------------------------------------------------------------------------
    function void rx_header(anc_packet packet, real time_ns);
      int          index;
      logic [31:0] entry;
      int          action;
      packet.fate = FATE_DELETED;
      if (!run || packet.cut_before_adf())
        return;
      if (!packet.header_ok() || packet.cut_in_header()) begin
        packet.fate = FATE_ERROR;
        count(packet.stream == STREAM_Y ? CNT_ERR_Y : CNT_ERR_C, time_ns);
        return;
      end
      index = lookup(packet.stream, packet.did_word[7:0], packet.sdid_word[7:0]);
      if (index < 0)
        return;
      entry  = filter[index];
      action = int'(entry[20:19]);
      if (action == 1 || action == 3) begin
        if (!entry[21])
          return;
        packet.del = 1;
      end else
        packet.del = 0;
      packet.pclass = int'(entry[23:22]);
      packet.line   = open_line() + (action == 2 ? int'(entry[27:24]) : 0);
      if (packet.floating) begin
        packet.fate       = FATE_PENDING;
        packet.first_line = packet.line - 1;
        packet.last_line  = packet.line + 2;
        floating.push_back(packet);
        return;
      end
      if (!reserve(packet.line, packet.entries(), time_ns)) begin
        packet.fate = FATE_DROPPED;
        count(CNT_DROP_QUEUE, time_ns);
        if (verbose)
          $display("MODEL: %0.1f ring full %s", time_ns, packet.describe());
        return;
      end
      packet.fate = FATE_PENDING;
    endfunction

    function void rx_end(anc_packet packet, real time_ns);
      anc_cand cand;
      int      line;
      bit      carried;
      if (packet.fate != FATE_PENDING)
        return;
      if (packet.truncated() || !packet.checksum_ok()) begin
        packet.fate = FATE_ERROR;
        count(packet.stream == STREAM_Y ? CNT_ERR_Y : CNT_ERR_C, time_ns);
        return;
      end
      if (packet.floating) begin
        packet.fate = FATE_QUEUED;
        return;
      end
      line    = packet.line;
      carried = 0;
      if (line < open_line()) begin
        if (carry_en[packet.pclass] && line + 1 == open_line()) begin
          line    = line + 1;
          carried = 1;
        end else begin
          packet.fate = FATE_DROPPED;
          count(CNT_DROP_LATE, time_ns);
          if (verbose)
            $display("MODEL: %0.1f late %s", time_ns, packet.describe());
          return;
        end
      end
      if (!slots.exists(line))
        slots[line] = new();
      if (slots[line].items.size() >= SLOT_DEPTH) begin
        packet.fate = FATE_DROPPED;
        count(CNT_DROP_QUEUE, time_ns);
        if (verbose)
          $display("MODEL: %0.1f slot full %s", time_ns, packet.describe());
        return;
      end
      cand       = new(packet);
      cand.carry = carried;
      packet.line = line;
      slots[line].items.push_back(cand);
      packet.fate = FATE_QUEUED;
      count(CNT_QUEUED, time_ns);
      if (verbose)
        $display("MODEL: %0.1f queued %s%s", time_ns, packet.describe(), carried ? " carried" : "");
    endfunction

    function void rx_lost(anc_packet packet);
      if (packet.fate == FATE_PENDING)
        packet.fate = FATE_LOST;
    endfunction

    // ------------------------------------------------------------------------
    // Line events
    // ------------------------------------------------------------------------
    // The merge measured the line that this EAV ends (valid only when it saw
    // that line's own EAV).
    function void line_measured(int length, int hanc, int active);
      len_hist.push_back(length);
      hanc_hist.push_back(hanc);
      active_hist.push_back(active);
      while (len_hist.size() > 2) begin
        void'(len_hist.pop_front());
        void'(hanc_hist.pop_front());
        void'(active_hist.pop_front());
      end
    endfunction

    function bit stable();
      return len_hist.size() == 2 && len_hist[0] == len_hist[1] && hanc_hist[0] == hanc_hist[1];
    endfunction

    // Returns the plan of the line that this event puts on air.
    function line_plan line_event(int line, real time_ns);
      line_plan on_air;
      line_plan next;
      int       next_line;
      int       hanc_len;
      int       vanc_len;
      bit       switching;

      seq = seq + 1;
      event_time[seq] = time_ns;
      have_event = 1;
      counters[CNT_DROP_LATE].close_spans(time_ns);

      // frame length
      if (line < last_line) begin
        frame_len = frame_max;
        frame_max = line;
      end else if (line > frame_max)
        frame_max = line;
      last_line  = line;
      event_line = line;
      last_stable = stable();

      if (plans.exists(seq))
        on_air = plans[seq];
      else
        on_air = new(seq);
      on_air.line = line;

      // next line
      next_line = (frame_len > 0 && line == frame_len) ? 1 : line + 1;
      hanc_len  = (run && last_stable) ? hanc_hist[1] : 0;
      vanc_len  = (hanc_len > 0 && vanc_line(frame_len, next_line)) ? active_hist[1] : 0;
      switching = after_switching_line(frame_len, next_line);

      next = new(seq + 1);
      next.line     = next_line;
      next.hanc_len = hanc_len;
      next.vanc_len = vanc_len;

      settle(time_ns);
      load(seq + 1, time_ns);
      place(next, switching, time_ns);
      add_floating(next);
      plans[seq + 1] = next;

      // old state
      if (plans.exists(seq - 4))
        plans.delete(seq - 4);
      if (slots.exists(seq + 1))
        slots.delete(seq + 1);
      if (verbose)
        $display("MODEL: %0.1f event line %0d seq %0d plans %0d: hanc %0d vanc %0d, Y %0d+%0d C %0d+%0d", time_ns, line, seq, next_line, hanc_len, vanc_len,
                 next.count(0, 0), next.count(0, 1), next.count(1, 0), next.count(1, 1));
      return on_air;
    endfunction

    // candidates left from the previous line
    function void settle(real time_ns);
      for (int s = 0; s < 2; s++) begin
        anc_cand kept[$];
        foreach (packers[s].items[i]) begin
          anc_cand cand;
          cand = packers[s].items[i];
          if (cand.placed)
            continue;
          if (cand.held) begin
            cand.held = 0;
            kept.push_back(cand);
          end else if (carry_en[cand.pclass] && !cand.carry) begin
            cand.carry = 1;
            kept.push_back(cand);
          end else begin
            cand.pkt.fate = FATE_DROPPED;
            if (!cand.counted)
              count(CNT_DROP_LATE, time_ns);
            if (verbose)
              $display("MODEL: %0.1f missed %s", time_ns, cand.pkt.describe());
          end
        end
        packers[s].items = kept;
      end
    endfunction

    function void load(int line, real time_ns);
      cand_list slot;
      if (!slots.exists(line))
        return;
      slot = slots[line];
      foreach (slot.items[i]) begin
        anc_cand cand;
        anc_cand list[$];
        int      position;
        cand = slot.items[i];
        list = packers[cand.stream].items;
        position = 0;
        while (position < list.size() && list[position].pclass <= cand.pclass)
          position++;
        list.insert(position, cand);
        if (list.size() > CANDIDATES) begin
          anc_cand pushed;
          pushed = list.pop_back();
          pushed.pkt.fate = FATE_DROPPED;
          count(CNT_DROP_CAND, time_ns);
        end
        packers[cand.stream].items = list;
      end
    endfunction

    function void place(line_plan plan, bit switching, real time_ns);
      for (int s = 0; s < 2; s++) begin
        int remaining[2];
        int placed;
        remaining[SPACE_HANC] = plan.hanc_len;
        remaining[SPACE_VANC] = plan.vanc_len;
        placed = 0;
        foreach (packers[s].items[i]) begin
          anc_cand cand;
          cand = packers[s].items[i];
          if (switching && hold_en[cand.pclass]) begin
            cand.held = 1;
            held_total++;
            continue;
          end
          if (remaining[cand.space] == 0)
            continue;
          if (remaining[cand.space] >= cand.pkt.length()) begin
            remaining[cand.space] -= cand.pkt.length();
            cand.placed = 1;
            placed++;
          end
        end
        foreach (packers[s].items[i])
          if (packers[s].items[i].placed)
            plan.lists[s * 2 + packers[s].items[i].space].items.push_back(packers[s].items[i]);

        // A candidate that missed this line and cannot carry may be counted
        // as soon as the line is planned or at the next line's settle.
        foreach (packers[s].items[i]) begin
          anc_cand cand;
          cand = packers[s].items[i];
          if (!cand.placed && !cand.held && !(carry_en[cand.pclass] && !cand.carry)) begin
            cand.counted = 1;
            count(CNT_DROP_LATE, time_ns, 1, LATE_SPAN_NS);
          end
        end
        if (verbose)
          foreach (packers[s].items[i])
            $display("MODEL:   plan %0d %s [%0d] %s%s%s%s", plan.seq, s ? "C" : "Y", i, packers[s].items[i].pkt.describe(),
                     packers[s].items[i].placed ? " placed" : "", packers[s].items[i].carry ? " carry" : "",
                     packers[s].items[i].held ? " held" : "");
        plan.cycles[s] = placed == CANDIDATES ? CANDIDATES : placed + 1;
        count(CNT_PLAN_MAX, time_ns, plan.cycles[s]);
      end
    endfunction

    // packets whose line the bench left undetermined
    function void add_floating(line_plan plan);
      foreach (floating[i]) begin
        anc_packet packet;
        anc_cand   cand;
        packet = floating[i];
        if (plan.seq < packet.first_line || plan.seq > packet.last_line)
          continue;
        if (packet.space == SPACE_VANC && plan.vanc_len == 0)
          continue;
        if (packet.space == SPACE_HANC && plan.hanc_len == 0)
          continue;
        cand = new(packet);
        cand.optional = 1;
        plan.lists[packet.stream * 2 + packet.space].items.push_back(cand);
      end
    endfunction

  endclass

endpackage
