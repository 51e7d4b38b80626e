// ============================================================================
// anc_port_checks.svh: SRAM port clock and chip select checks
// ============================================================================

  // --------------------------------------------------------------------------
  // sram_ports: macro port sequence, with core resets at every access phase
  // --------------------------------------------------------------------------
  // Port p is port p % 2 of macro p / 2, and macro 8 is the descriptor
  // memory. Port 0 writes and port 1 reads.
`ifdef RTL_PROBES
  localparam int PORTS        = 18;
  localparam int PORT_KINDS   = 4;
  localparam int ACCESS_CASES = PORT_KINDS * 4;

  bit   ports_watch;

  // pins and wrapper signals of every port
  wire [PORTS-1:0] port_request;
  wire [PORTS-1:0] port_macro_csb;
  wire [PORTS-1:0] port_reset_n;

  for (genvar b = 0; b < 8; b++) begin : g_port_bank
    assign port_request[2 * b]       = dut.u_bank[b].wr_en;
    assign port_request[2 * b + 1]   = dut.u_bank[b].rd_en;
    assign port_macro_csb[2 * b]     = dut.u_bank[b].u_ram.csb0_reg;
    assign port_macro_csb[2 * b + 1] = dut.u_bank[b].u_ram.csb1_reg;
    assign port_reset_n[2 * b]       = dut.u_bank[b].rst_n;
    assign port_reset_n[2 * b + 1]   = dut.u_bank[b].rst_n;

    always @(posedge dut.u_bank[b].u_ram.clk0)
      port_sample(2 * b, dut.u_bank[b].u_ram.csb0);

    always @(posedge dut.u_bank[b].u_ram.clk1)
      port_sample(2 * b + 1, dut.u_bank[b].u_ram.csb1);
  end

  assign port_request[16]   = dut.u_desc.wr_en;
  assign port_request[17]   = dut.u_desc.rd_en;
  assign port_macro_csb[16] = dut.u_desc.u_ram.csb0_reg;
  assign port_macro_csb[17] = dut.u_desc.u_ram.csb1_reg;
  assign port_reset_n[16]   = dut.u_desc.rst_n;
  assign port_reset_n[17]   = dut.u_desc.rst_n;

  always @(posedge dut.u_desc.u_ram.clk0)
    port_sample(16, dut.u_desc.u_ram.csb0);

  always @(posedge dut.u_desc.u_ram.clk1)
    port_sample(17, dut.u_desc.u_ram.csb1);

  // ---- state of each port ----
  bit   port_known[PORTS];
  logic port_last_csb[PORTS];
  bit   port_edge[PORTS];
  real  port_edge_time[PORTS];
  logic port_edge_csb[PORTS];
  real  core_rise_time;
  int   core_cycle;

  // Reference of each port register, stepped at every core edge from the
  // wrapper's request and reset as they stand before the edge.
  bit   ref_valid[PORTS];
  bit   ref_check[PORTS];
  bit   ref_csb[PORTS];
  bit   ref_sampled[PORTS];
  bit   ref_edge[PORTS];
  bit   ref_edge_csb[PORTS];
  bit   ref_released[PORTS];
  bit   ref_optional[PORTS];
  int   release_edges;

  // ---- findings by check ----
  localparam int CHECKS         = 5;
  localparam int CHECK_STOPPED  = 0;
  localparam int CHECK_SEQUENCE = 1;
  localparam int CHECK_PHASE    = 2;
  localparam int CHECK_RESET    = 3;
  localparam int CHECK_END      = 4;

  int    faults[PORTS][CHECKS];
  int    shown[PORTS][CHECKS];
  int    power_up_faults[CHECKS];
  bit    power_up_done;
  string first_fault[PORTS];
  string first_check[CHECKS];
  bit    stop_reported[PORTS];

  // ---- reset windows ----
  bit   reset_window;
  int   reset_edges[PORTS];
  int   reset_high[PORTS];
  int   resets_watched;
  int   fewest_high = 1000;

  // ---- request spacing by kind: bank write, descriptor write, bank read, descriptor read ----
  int   last_request[PORTS];
  int   spacing[PORT_KINDS][4];
  int   isolated[PORT_KINDS];
  int   requests[PORT_KINDS];
  bit   lone_pending[PORTS];

  // ---- directed access resets ----
  int   trace_port = -1;
  real  trace_times[$];
  logic trace_csb[$];
  int   cases_done;

  function automatic string port_name(int p);
    string macro;
    macro = p / 2 < 8 ? $sformatf("u_bank[%0d].u_ram", p / 2) : "u_desc.u_ram";
    return $sformatf("%s port %0d", macro, p % 2);
  endfunction

  function automatic int port_kind(int p);
    if (p / 2 == 8)
      return p % 2 == 0 ? 1 : 3;
    return p % 2 == 0 ? 0 : 2;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "bank write";
      1: return "descriptor write";
      2: return "bank read";
      default: return "descriptor read";
    endcase
  endfunction

  // Faults of the power-up reset are reported once for all ports, so that
  // later ones still reach the log.
  function automatic void port_fault(int check, int p, string text);
    faults[p][check]++;
    if (!power_up_done) begin
      power_up_faults[check]++;
      return;
    end
    if (first_fault[p] == "")
      first_fault[p] = $sformatf("%0.1f ns, %s", $realtime, text);
    if (first_check[check] == "")
      first_check[check] = $sformatf("%0.1f ns, %s: %s", $realtime, port_name(p), text);
    shown[p][check]++;
    if (shown[p][check] <= 2)
      bench_error($sformatf("%s: %s", port_name(p), text));
  endfunction

  function automatic string check_name(int check);
    case (check)
      CHECK_STOPPED:  return "stopped while selected";
      CHECK_SEQUENCE: return "edge or csb out of sequence";
      CHECK_PHASE:    return "edge away from clk_core";
      CHECK_RESET:    return "no edge with csb 1 in reset";
      default:        return "csb 0 at the end of reset";
    endcase
  endfunction

  function automatic void port_sample(int p, logic csb);
    if (!ports_watch)
      return;
    port_edge[p]      = 1;
    port_edge_time[p] = $realtime;
    port_edge_csb[p]  = csb;
    port_last_csb[p]  = csb;
    port_known[p]     = 1;
    if (reset_window) begin
      reset_edges[p]++;
      if (csb === 1'b1)
        reset_high[p]++;
    end
    if (p == trace_port) begin
      trace_times.push_back($realtime);
      trace_csb.push_back(csb);
    end
  endfunction

  // The gated clock rises in the same time step as clk_core, so the
  // reference is stepped on clk_core and the ports are judged at its
  // falling edge, when every port edge of the cycle has been seen.
  always @(posedge clk_core) begin
    core_rise_time = $realtime;
    core_cycle++;
    if (ports_watch)
      for (int p = 0; p < PORTS; p++)
        port_step(p);
  end

  function automatic void port_step(int p);
    bit reset;
    bit request;
    int gap;
    int kind;
    reset   = port_reset_n[p] !== 1'b1;
    request = port_request[p] === 1'b1 && !reset;
    kind    = port_kind(p);

    // A register still holds its power-up value at the first edge of the
    // power-up reset, so the reference starts after that edge.
    ref_check[p] = ref_valid[p];
    if (reset) begin
      ref_edge[p]     = 1;
      ref_edge_csb[p] = 1;
      ref_csb[p]      = 1;
      ref_sampled[p]  = 0;
      ref_valid[p]    = 1;
      ref_released[p] = 1;
      ref_optional[p] = 0;
      last_request[p] = -100;
      lone_pending[p] = 0;
      return;
    end
    ref_edge[p]     = request || !ref_csb[p] || ref_sampled[p];
    ref_edge_csb[p] = ref_csb[p];

    // The gate may also pass the first edge after the wrapper's reset
    // release, with csb at 1, which changes no register.
    ref_optional[p] = ref_released[p] && !ref_edge[p];
    ref_released[p] = 0;
    if (ref_edge[p]) begin
      ref_sampled[p] = !ref_csb[p];
      ref_csb[p]     = !request;
    end

    // spacing of requests in cycles, and requests with no other within 3
    if (lone_pending[p] && core_cycle - 1 - last_request[p] > 3) begin
      isolated[kind]++;
      lone_pending[p] = 0;
    end
    if (request) begin
      requests[kind]++;
      gap = core_cycle - 1 - last_request[p];
      if (gap <= 3)
        spacing[kind][gap]++;
      lone_pending[p] = gap > 3;
      last_request[p] = core_cycle - 1;
    end
  endfunction

  always @(negedge clk_core)
    if (ports_watch)
      for (int p = 0; p < PORTS; p++)
        port_judge(p);

  function automatic void port_judge(int p);
    string missing;

    // a port left selected with its clock stopped, once for each stop
    if (port_edge[p])
      stop_reported[p] = 0;
    else if (port_known[p] && port_last_csb[p] === 1'b0 && !stop_reported[p]) begin
      stop_reported[p] = 1;
      port_fault(CHECK_STOPPED, p, $sformatf("no clock edge at %0.1f ns while the csb that it last sampled was 0",
                                             core_rise_time));
    end

    // port edges coincide with clk_core edges, and the macro's own register agrees
    if (port_edge[p] && port_edge_time[p] != core_rise_time)
      port_fault(CHECK_PHASE, p, $sformatf("clock edge at %0.3f ns, away from the core edge at %0.3f ns",
                                           port_edge_time[p], core_rise_time));
    if (port_edge[p] && port_macro_csb[p] !== port_edge_csb[p])
      port_fault(CHECK_PHASE, p, $sformatf("csb sampled as %b, the macro holds %b", port_edge_csb[p], port_macro_csb[p]));

    // edges and chip select as the specification gives them
    if (ref_check[p]) begin
      missing = "no";
      if (!ref_edge[p])
        missing = "an unexpected";
      if (ref_optional[p] && port_edge[p])
        release_edges++;
      if (port_edge[p] != ref_edge[p] && !(ref_optional[p] && port_edge[p]))
        port_fault(CHECK_SEQUENCE, p, $sformatf("%s clock edge at %0.1f ns", missing, core_rise_time));
      else if (port_edge[p] && port_edge_csb[p] !== logic'(ref_edge_csb[p]))
        port_fault(CHECK_SEQUENCE, p, $sformatf("csb %b at the edge at %0.1f ns, expected %b", port_edge_csb[p],
                                                core_rise_time, ref_edge_csb[p]));
    end
    port_edge[p] = 0;
  endfunction

  // ---- core reset windows ----
  function automatic void reset_open();
    reset_window = 1;
    foreach (reset_edges[p]) begin
      reset_edges[p] = 0;
      reset_high[p]  = 0;
    end
  endfunction

  function automatic void reset_close();
    reset_window = 0;
    resets_watched++;
    for (int p = 0; p < PORTS; p++) begin
      if (reset_high[p] == 0)
        port_fault(CHECK_RESET, p, $sformatf("no clock edge with csb 1 during the core reset ending at %0.1f ns (%0d edges)",
                                             $realtime, reset_edges[p]));
      if (reset_high[p] < fewest_high)
        fewest_high = reset_high[p];
    end
    last_csb_high("the release of rst_core_n");
  endfunction

  function automatic void last_csb_high(string at);
    string value;
    for (int p = 0; p < PORTS; p++) begin
      value = "0";
      if (!port_known[p])
        value = "unknown";
      if (!port_known[p] || port_last_csb[p] !== 1'b1)
        port_fault(CHECK_END, p, $sformatf("last sampled csb %s at %s (%0.1f ns)", value, at, $realtime));
    end
  endfunction

  always @(negedge rst_core_n)
    if (ports_watch)
      reset_open();

  always @(posedge rst_core_n)
    if (ports_watch && reset_window)
      reset_close();

  // the wrappers leave reset two core edges later
  // The power-up reset ends as the wrappers leave it.
  always @(posedge dut.u_desc.rst_n)
    if (ports_watch) begin
      last_csb_high("the wrappers' reset release");
      if (!power_up_done) begin
        for (int check = 0; check < CHECKS; check++)
          if (power_up_faults[check] > 0)
            bench_error($sformatf("power-up reset: %0d faults %s", power_up_faults[check], check_name(check)));
        power_up_done = 1;
      end
    end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // a request of one kind in this cycle, with that port idle for 3 cycles
  function automatic int lone_request(int kind);
    for (int p = 0; p < PORTS; p++)
      if (port_kind(p) == kind && port_request[p] === 1'b1 && last_request[p] < core_cycle - 3)
        return p;
    return -1;
  endfunction

  // A lone DC = 0 packet makes one access of each kind: its bank entry, its
  // descriptor, the descriptor's load and the entry's read. The core reset
  // is asserted 1 ns into the high or low phase of cycle k + offset, where
  // the access is requested in cycle k.
  task automatic access_reset(input int kind, input int offset, input bit late);
    anc_packet packet;
    int        port;
    int        waited;
    real       start;
    bit        expected[3];
    string     phase;
    quiet_receive();
    packet = make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, 0);
    void'(send(packet));
    port   = -1;
    waited = 0;
    while (port < 0 && waited < 20000) begin
      @(posedge clk_core);
      #0.5;
      waited++;
      port = lone_request(kind);
    end
    if (port < 0) begin
      bench_error($sformatf("no lone %s to reset", kind_name(kind)));
      return;
    end
    start      = $realtime - 0.5;
    trace_port = port;
    trace_times.delete();
    trace_csb.delete();
    #(offset * period_ns + (late ? period_ns / 2.0 : 0.0) + 0.5);

    // the macro has seen edges k + 1 to k + offset, with csb 1, 0, 1
    expected = '{1'b1, 1'b0, 1'b1};
    if (trace_times.size() != offset)
      bench_error($sformatf("%s reset in cycle k + %0d: %0d port edges since the request, expected %0d",
                            port_name(port), offset, trace_times.size(), offset));
    else
      foreach (trace_times[i])
        if (trace_csb[i] !== expected[i] || trace_times[i] - start - (i + 1) * period_ns > 0.01 ||
            start + (i + 1) * period_ns - trace_times[i] > 0.01)
          bench_error($sformatf("%s reset in cycle k + %0d: edge %0d at %0.1f ns with csb %b, expected k + %0d with %b",
                                port_name(port), offset, i + 1, trace_times[i], trace_csb[i], i + 1, expected[i]));
    trace_port = -1;
    phase = "high";
    if (late)
      phase = "low";
    $display("NOTE: %s of %s in the cycle from %0.1f ns, core reset in the %s phase of cycle k + %0d",
             kind_name(kind), port_name(port), start, phase, offset);
    cases_done++;
    disturb(1, RESET_MIN_NS);
    recover(1);
  endtask

  // Y and C packets for one line whose ends are 0 to 3 words apart, so that
  // their bank entries and descriptors are written close together
  task automatic close_pairs();
    real start;
    int  length;
    rx_request request;
    length = 27;
    for (int apart = 0; apart < 4; apart++) begin
      quiet_receive();
      start = -1.0;
      for (int k = 8; k + length + apart <= rx_total - rx_active - 4 && start < 0.0; k++) begin
        real at;
        at = rx_cur.start_time + rx_cur.total * rx_period_ns + k * rx_period_ns;
        if (time_safe(at + 3 * rx_period_ns) && time_safe(at + (length + apart - 1) * rx_period_ns))
          start = at;
      end
      if (start < 0.0) begin
        bench_error("no room for a close pair in the next receive line");
        continue;
      end
      request = send(make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, length - 7));
      request.exact_time = start;
      request = send(make_packet(STREAM_C, SPACE_HANC, 8'h42, 8'h01, length - 7));
      request.exact_time = start + apart * rx_period_ns;
      wait_sent(4);
      wait_lines(3);
    end
  endtask

  task automatic ports_report();
    int total[CHECKS];
    int failing;
    for (int kind = 0; kind < PORT_KINDS; kind++)
      $display("NOTE: %-16s %5d requests, spacing 1: %0d, 2: %0d, 3: %0d, lone: %0d", kind_name(kind), requests[kind],
               spacing[kind][1], spacing[kind][2], spacing[kind][3], isolated[kind]);
    failing = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int check = 0; check < CHECKS; check++)
        total[check] += faults[p][check];
      if (first_fault[p] != "") begin
        failing++;
        $display("NOTE: %s first fault after power-up at %s", port_name(p), first_fault[p]);
      end
    end
    $display("NOTE: %0d core resets watched, fewest edges with csb 1 at a port during one: %0d; %0d of %0d access resets",
             resets_watched, fewest_high, cases_done, ACCESS_CASES);
    $display("NOTE: %0d port edges in the first cycle after a wrapper's reset release", release_edges);
    for (int check = 0; check < CHECKS; check++)
      $display("NOTE: port faults %-28s %0d%s", check_name(check), total[check],
               first_check[check] == "" ? "" : {", first after power-up at ", first_check[check]});
    if (failing > 0)
      bench_error($sformatf("%0d of %0d macro ports failed after power-up", failing, PORTS));

    // what the stimulus must have reached
    for (int gap = 1; gap <= 3; gap++) begin
      if (spacing[0][gap] == 0)
        bench_error($sformatf("no bank writes %0d cycles apart", gap));
      if (spacing[1][gap] == 0)
        bench_error($sformatf("no descriptor writes %0d cycles apart", gap));
      if (spacing[2][gap] == 0)
        bench_error($sformatf("no bank reads %0d cycles apart", gap));
    end
    if (spacing[3][1] == 0)
      bench_error("no descriptor reads in consecutive cycles");
    for (int kind = 0; kind < PORT_KINDS; kind++)
      if (isolated[kind] == 0)
        bench_error($sformatf("no lone %s", kind_name(kind)));
    if (cases_done != ACCESS_CASES)
      bench_error($sformatf("%0d of %0d access resets made", cases_done, ACCESS_CASES));
    if (resets_watched != ACCESS_CASES + 1)
      bench_error($sformatf("%0d core resets watched, expected %0d", resets_watched, ACCESS_CASES + 1));
  endtask
`endif

  task automatic test_sram_ports();
`ifndef RTL_PROBES
    bench_error("sram_ports watches the macro pins inside the design: build with RTL_PROBES defined");
    finish_test();
`else
    // the power-up reset is the first one watched
    ports_watch = 1;
    if (!rst_core_n)
      reset_open();
    rx_total = 400;
    bring_up(300, 60);
    configure(4'b0011, 4'b0000, 20);
    wait_lines(2);

    // dense traffic, then pairs of close packets
    traffic = TRAFFIC_PASS;
    wait_lines(6);
    close_pairs();
    void'(send(make_packet(STREAM_Y, SPACE_HANC, 8'h42, 8'h00, 0)));
    wait_sent(4);
    wait_lines(4);

    // a core reset in each cycle of a lone access of every kind, in the high
    // phase of the cycle for one kind and in the low phase for the next
    for (int kind = 0; kind < PORT_KINDS; kind++)
      for (int offset = 0; offset < 4; offset++)
        access_reset(kind, offset, (kind + offset) % 2);
    print_counters();
    ports_report();
    finish_test();
`endif
  endtask
