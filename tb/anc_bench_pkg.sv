// ============================================================================
// anc_bench_pkg.sv: video lines, receive traffic and expected output
// ============================================================================

package anc_bench_pkg;

  import anc_model_pkg::*;

  class word_list;
    int w[$];
  endclass

  class packet_map;
    anc_packet at[int];
  endclass

  // ==========================================================================
  // Program line
  // ==========================================================================
  class video_line;
    int         line;
    int         total;
    int         active;
    bit         v;
    bit         f;
    real        start_time;
    bit         counted;
    logic [9:0] y[$];
    logic [9:0] c[$];

    function new(int line_value, int total_value, int active_value, bit v_value, bit f_value);
      line   = line_value;
      total  = total_value;
      active = active_value;
      v      = v_value;
      f      = f_value;
    endfunction

    function int hanc();
      return total - active - 12;
    endfunction

    function int sav();
      return 8 + hanc();
    endfunction

    function int first_active();
      return sav() + 4;
    endfunction
  endclass

  // ==========================================================================
  // Expected output line
  // ==========================================================================
  class exp_line;
    video_line src;
    line_plan  plan;
    bit        check;
    bit        changed[2];
    word_list  words[2];
    bit        match_hanc[2];

    function new(video_line line_value);
      src = line_value;
      for (int s = 0; s < 2; s++)
        words[s] = new();
    endfunction
  endclass

  // ==========================================================================
  // Receive traffic
  // ==========================================================================
  class rx_request;
    anc_packet pkt;
    real       not_before;
    real       exact_time;
    bit        unsafe_ok;
    int        gap_after;
    int        cut_len;
    int        target_line;
    int        target_base;
    bit        any_order;

    function new(anc_packet packet);
      pkt         = packet;
      target_line = -1;
      target_base = 0;
      not_before = 0.0;
      exact_time = -1.0;
    endfunction
  endclass

  class rx_line;
    int         total;
    int         active;
    bit         v;
    real        start_time;
    logic [9:0] words[2][$];
    packet_map  headers[2];
    packet_map  ends[2];
    packet_map  starts[2];
    anc_packet  tail_end[2];

    function new(int total_value, int active_value, bit v_value);
      total  = total_value;
      active = active_value;
      v      = v_value;
      for (int s = 0; s < 2; s++) begin
        headers[s] = new();
        ends[s]    = new();
        starts[s]  = new();
      end
    endfunction

    function int hanc();
      return total - active - 12;
    endfunction
  endclass

endpackage
