  // claims by log walks at a chain's front

  // A live header X of a key of its own holds the oldest end. Behind it stand 1 to 3 entries E of key K
  // and then L, also of key K, so that every E leads L on both its chains. Receives with both wildcards
  // on K's context claim the E one at a time, each after the result of the one before, and each walks
  // the log from X. After 500 idle cycles no claimed entry may stand ahead of L, so probes of L by source
  // and by tag are held to 8 edges. With a spacer, a header of another key follows each E, so that the
  // entries of K fall in other banks.
  localparam int LOG_CLAIMS_MOST = 3;
  localparam int LOG_CLAIM_SPACERS = 1;
  localparam int LOG_CLAIM_IDLE = 500;

  task automatic log_claim_round(int round, int claims, int spacers, inout int probes, inout int slow,
                                 inout int worst, inout string edges);
    bit [15:0] key_context;
    bit [127:0] holder;
    bit [127:0] entry[$];
    bit [127:0] last;
    longint serial;

    key_context = 16'h6800 + round;
    holder = header_on_chains(16'h68FF, 100, 100);
    entry.push_back(header_on_chains(key_context, 50 + round, 60 + round));
    for (int i = 1; i < claims; i++)
      entry.push_back(new_header(key_context, header_source(entry[0]), header_tag(entry[0])));
    last = new_header(key_context, header_source(entry[0]), header_tag(entry[0]));

    wait_quiet();
    void'(send_header(holder));
    foreach (entry[i]) begin
      void'(send_header(entry[i]));
      for (int s = 0; s < spacers; s++)
        void'(send_header(header_on_chains(16'h68FE, 110 + i, 120 + i)));
    end
    void'(send_header(last));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    foreach (entry[i]) begin
      serial = send_request(entry[i], BY_CONTEXT, OP_RECEIVE);
      wait_done(serial);
      if (!result_found(serial) || done_header[serial] != entry[i])
        fail($sformatf("log-walk claims, round %0d: receive %0d on the context did not return E%0d", round,
                       i + 1, i + 1));
    end
    wait_cycles(LOG_CLAIM_IDLE);

    edges = {edges, $sformatf(" %0d:", claims)};
    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++) begin
      serial = send_request(last, kind, OP_PROBE);
      wait_done(serial);
      probes++;
      edges = {edges, $sformatf(" %0d", done_latency[serial])};
      if (done_latency[serial] > worst)
        worst = done_latency[serial];
      if (!result_found(serial) || done_header[serial] != last || done_latency[serial] > 8) begin
        slow++;
        $display("log-walk claims, round %0d (%0d claimed, %0d spacers): L by %s found %0d after %0d edges (limit 8)",
                 round, claims, spacers, kind == BY_SOURCE ? "source" : "tag", result_found(serial),
                 done_latency[serial]);
      end
    end
    settle($sformatf("log-walk claims, round %0d", round));
  endtask

  task automatic log_claim_sweep();
    int errors_before;
    int round;
    int probes;
    int slow;
    int worst;
    string edges;

    errors_before = report.errors;
    round = 0;
    probes = 0;
    slow = 0;
    worst = 0;
    for (int spacers = 0; spacers <= LOG_CLAIM_SPACERS; spacers++) begin
      edges = "";
      for (int claims = 1; claims <= LOG_CLAIMS_MOST; claims++) begin
        log_claim_round(round, claims, spacers, probes, slow, worst, edges);
        round++;
      end
      $display("log-walk claims with %0d spacers: edges by source and by tag for each count of claims:%s", spacers,
               edges);
    end
    check(report.errors == errors_before && slow == 0, "splice-log-walk-front",
          $sformatf("%0d of %0d probes of L by source and by tag, behind 1 to %0d entries of its key claimed one at a time by receives with both wildcards while a live header of another key holds the oldest end, %0d idle cycles after the last claim, answer within 8 edges, worst %0d",
                    probes - slow, probes, LOG_CLAIMS_MOST, LOG_CLAIM_IDLE, worst));
  endtask

  // register reads across a core reset

`ifdef UMQ_WATCH
  // read_hold must have settled one core_clk period before the csr_clk edge that loads read_data from
  // it, since its path to read_data is constrained to one core period with hold cut. A change in the
  // edge's own time step counts too, because the simulator may order it after the edge.
  longint read_data_loads;
  longint read_hold_faults;
  realtime read_hold_changed = -1000.0;
  realtime read_data_loaded = -1000.0;

  function automatic void read_hold_fault(longint before_ps);
    read_hold_faults++;
    if (read_hold_faults <= 10)
      fail($sformatf("read hold: read_hold changed %0d ps before the csr_clk edge that loads read_data, within a core_clk period (%0d ps)",
                     before_ps, longint'(core_period * 1000.0)));
  endfunction

  always @(dut.u_csr.read_hold) begin
    read_hold_changed = $realtime;
    if (read_data_loaded == $realtime)
      read_hold_fault(0);
  end

  always @(posedge csr_clk) begin
    if (!dut.u_csr.csr_reset && dut.u_csr.finish && !dut.u_csr.hold_write) begin
      longint before_ps;
      read_data_loads++;
      read_data_loaded = $realtime;
      before_ps = longint'(($realtime - read_hold_changed) * 1000.0);
      if (before_ps < longint'(core_period * 1000.0))
        read_hold_fault(before_ps);
    end
  end

  function automatic void crossing_watch_summary();
    $display("watch: %0d csr_clk edges loading read_data checked, %0d with read_hold changed within a core_clk period before",
             read_data_loads, read_hold_faults);
  endfunction
`endif

  task automatic pulse_core_reset(realtime length);
    assert_core_reset(0);
    #(length);
    core_rst_n = 1'b1;
    core_in_reset = 0;
    last_progress = cycle;
  endtask

  task automatic wait_core_ready(string name);
    longint released;
    released = cycle;
    while (!(hdr_ready === 1'b1 && req_ready === 1'b1) && cycle - released < 4 * READY_AFTER_RESET_LIMIT)
      @(negedge core_clk);
    if (cycle - released > READY_AFTER_RESET_LIMIT)
      fail($sformatf("%s: ready %0d cycles after the last core reset, expected within %0d", name,
                     cycle - released, READY_AFTER_RESET_LIMIT));
  endtask

  // SCRATCH holds 0xA5A5A5A5 and is read at 800 MHz and 100 MHz. The edge after the one that takes the
  // offer is the one at which the port side's first acknowledge flop captures the core's acknowledge
  // (Register port, Protocol), and core_rst_n falls 200 ps after it for 13 to 16 ns. The read either
  // completes within three edges of the fall with the old value or after the reset with 0, the value
  // after the reset, and never with any other word. The watch build also checks that the fall lands
  // as planned, and its read_hold check runs alongside.
  localparam real RELOAD_FALL = 0.2;
  localparam int RELOAD_FIRST_PS = 13000;
  localparam int RELOAD_LAST_PS = 16000;
  localparam int RELOAD_STEP_PS = 50;
  localparam bit [31:0] RELOAD_WORD = 32'hA5A5_A5A5;

  task automatic read_reload_sweep();
    int errors_before;
    int trials;
    int old_value;
    int new_value;
    int wrong;
    int unplaced;
    string lengths_old;
    string lengths_new;
    string lengths_hold;
    int hold_faults;
    longint hold_faults_before;

    errors_before = report.errors;
    hold_faults = 0;
    lengths_hold = "";
    trials = 0;
    old_value = 0;
    new_value = 0;
    wrong = 0;
    unplaced = 0;
    lengths_old = "";
    lengths_new = "";
    for (int length = RELOAD_FIRST_PS; length <= RELOAD_LAST_PS; length += RELOAD_STEP_PS) begin
      bit [31:0] value;
      bit completed;
      longint fall_edge;

      csr_write_register(REG_SCRATCH, RELOAD_WORD);
      repeat (4) @(negedge csr_clk);
`ifdef UMQ_WATCH
      hold_faults_before = read_hold_faults;
`endif
      fall_edge = 0;
      fork
        csr_access(0, REG_SCRATCH, 0, value, completed);
        begin
          wait (csr_req === 1'b1);
          @(csr_sampled);
          @(csr_sampled);
          fall_edge = csr_cycle;
          #(RELOAD_FALL);
`ifdef UMQ_WATCH
          if (!(dut.u_csr.u_acknowledge_sync.first_stage === 1'b1 && dut.u_csr.u_acknowledge_sync.second_stage === 1'b0)) begin
            unplaced++;
            fail($sformatf("read across a core reset of %0d ps: the first acknowledge flop had not just captured the acknowledge at the fall",
                           length));
          end
`endif
          pulse_core_reset(length / 1000.0);
        end
      join
      trials++;
      if (!completed) begin
        wrong++;
        fail($sformatf("read across a core reset of %0d ps abandoned", length));
      end else if (value == RELOAD_WORD && csr_completed_cycle <= fall_edge + 3) begin
        old_value++;
        lengths_old = {lengths_old, $sformatf(" %0d", length)};
      end else if (value == 0) begin
        new_value++;
        lengths_new = {lengths_new, $sformatf(" %0d", length)};
      end else begin
        wrong++;
        fail($sformatf("read of SCRATCH across a core reset of %0d ps returned %h, %0d csr_clk edges after the fall",
                       length, value, csr_completed_cycle - fall_edge));
      end
      wait_core_ready("read across a core reset");
`ifdef UMQ_WATCH
      if (read_hold_faults != hold_faults_before) begin
        hold_faults++;
        lengths_hold = {lengths_hold, $sformatf(" %0d", length)};
      end
`endif
    end
    $display("read across a core reset: old value at lengths (ps)%s", lengths_old);
    $display("read across a core reset: value after the reset at lengths (ps)%s", lengths_new);
`ifdef UMQ_WATCH
    $display("read across a core reset: read_hold changed within a core_clk period before the edge that loads read_data at lengths (ps)%s",
             lengths_hold);
`endif
    check(report.errors == errors_before && wrong == 0 && unplaced == 0 && hold_faults == 0, "reset-core-read-reload",
          $sformatf("%0d of %0d reads of SCRATCH (0x%h), with core_rst_n low for %0d to %0d ps from 200 ps after the port side's first acknowledge flop captures the acknowledge, return the old value within three csr_clk edges of the fall (%0d) or 0 after the reset (%0d)",
                    old_value + new_value, trials, RELOAD_WORD, RELOAD_FIRST_PS, RELOAD_LAST_PS, old_value,
                    new_value));
  endtask

  // At csr_clk 2,630 ps and core_clk 1,250 ps a read of ID is offered with a read of HEADERS right behind
  // it, with csr_req held high. core_rst_n is low for one core period, falling `delay` ps after the edge
  // that takes the ID offer, and that edge lies `phase` ps after a core_clk edge. Each access must return
  // its own register's value after a full handshake: the request through the core's synchronizer and
  // the acknowledge back through the port's own, so csr_ack never rises before the third csr_clk edge
  // after the first edge at which the access is offered, and the access completes four edges after it
  // at the earliest (Register port, Crossing).
  // Neither grid is a multiple of 10 ps, so no csr_clk edge of a trial meets a core_clk edge and no
  // reset edge meets either, and the outcome does not hang on the simulator's order within a time step.
  localparam real STALE_CSR_PERIOD = 2.63;
  localparam int STALE_PHASE_FIRST_PS = 3;
  localparam int STALE_PHASE_STEP_PS = 125;
  localparam int STALE_DELAY_FIRST_PS = 40;
  localparam int STALE_DELAY_STEP_PS = 100;
  localparam int STALE_DELAY_LAST_PS = 13140;
  localparam int FULL_HANDSHAKE_EDGES = 4;

  task automatic stale_ack_trial(int phase, int delay, output bit good, inout bit shown);
    longint core_ps;
    longint lead_ps;
    longint id_offered;
    longint id_done;
    longint headers_offered;
    longint headers_done;
    bit [31:0] id_value;
    bit [31:0] headers_value;
    bit [31:0] headers_expected;

    // the edge after next is moved to `phase` ps after a core_clk edge
    @(csr_sampled);
    core_ps = longint'(core_period * 1000.0);
    lead_ps = longint'(($realtime + csr_period - core_edge_time) * 1000.0) % core_ps;
    csr_stretch = ((phase + core_ps - lead_ps) % core_ps) / 1000.0;
    @(negedge csr_clk);
    csr_write = 1'b0;
    csr_addr = REG_ID;
    csr_wdata = random32();
    csr_req = 1'b1;
    @(csr_sampled);
    id_offered = csr_cycle;
    id_done = 0;
    headers_done = 0;

    fork
      begin
        #(delay / 1000.0);
        pulse_core_reset(core_period);
      end
      begin
        forever begin
          @(csr_sampled);
          if (csr_ack_sampled || csr_cycle - id_offered > CSR_TIMEOUT)
            break;
        end
        id_value = csr_rdata_sampled;
        id_done = csr_cycle;
        csr_addr <= #(DRIVE) REG_HEADERS;
        headers_offered = csr_cycle + 1;
        forever begin
          @(csr_sampled);
          if (csr_ack_sampled || csr_cycle - headers_offered > CSR_TIMEOUT)
            break;
        end
        headers_value = csr_rdata_sampled;
        headers_done = csr_cycle;
        csr_req <= #(DRIVE) 1'b0;
        csr_addr <= #(DRIVE) random32();
      end
    join
    headers_expected = model_counter(REG_HEADERS);

    good = id_value == ID_VALUE && id_done - id_offered >= FULL_HANDSHAKE_EDGES
           && headers_value == headers_expected && headers_done - headers_offered >= FULL_HANDSHAKE_EDGES;
    if (!good && !shown) begin
      shown = 1;
      $display("stale acknowledge, ID offer %0d ps after a core_clk edge, core reset %0d ps after it: ID %h after %0d edges, HEADERS %h after %0d edges (expected %h, at least %0d edges each)",
               phase, delay, id_value, id_done - id_offered, headers_value, headers_done - headers_offered,
               headers_expected, FULL_HANDSHAKE_EDGES);
    end
    repeat (6) @(csr_sampled);
  endtask

  task automatic stale_ack_sweep();
    int errors_before;
    int trials;
    int misses;
    int last_phase;
    real csr_period_before;

    errors_before = report.errors;
    trials = 0;
    misses = 0;
    csr_period_before = csr_period;
    @(negedge csr_clk);
    csr_period = STALE_CSR_PERIOD;
    repeat (4) @(csr_sampled);
    for (int phase = STALE_PHASE_FIRST_PS; phase < longint'(core_period * 1000.0); phase += STALE_PHASE_STEP_PS) begin
      int phase_misses;
      int run_first;
      bit shown;
      string delays;
      phase_misses = 0;
      run_first = -1;
      shown = 0;
      delays = "";
      for (int delay = STALE_DELAY_FIRST_PS; delay <= STALE_DELAY_LAST_PS + STALE_DELAY_STEP_PS;
           delay += STALE_DELAY_STEP_PS) begin
        bit good;
        good = 1;
        if (delay <= STALE_DELAY_LAST_PS) begin
          stale_ack_trial(phase, delay, good, shown);
          trials++;
        end
        if (!good) begin
          misses++;
          phase_misses++;
          if (run_first < 0)
            run_first = delay;
        end else if (run_first >= 0) begin
          delays = {delays, $sformatf(" %0d to %0d", run_first, delay - STALE_DELAY_STEP_PS)};
          run_first = -1;
        end
      end
      last_phase = phase;
      if (phase_misses > 0)
        $display("stale acknowledge, ID offer %0d ps after a core_clk edge: %0d trials missed, core reset (ps after the offer)%s", phase,
                 phase_misses, delays);
    end
    @(negedge csr_clk);
    csr_period = csr_period_before;
    repeat (4) @(csr_sampled);
    wait_core_ready("stale acknowledge");
    check(report.errors == errors_before && misses == 0, "reset-core-stale-acknowledge",
          $sformatf("%0d of %0d pairs of an ID read and a HEADERS read right behind it, at csr_clk %0d ps and core_clk %0d ps, with the edge that takes the ID offer %0d to %0d ps after a core_clk edge and core_rst_n low for one core period from %0d to %0d ps after that edge, return their own register's value at least %0d csr_clk edges after their offer",
                    trials - misses, trials, longint'(STALE_CSR_PERIOD * 1000.0), longint'(core_period * 1000.0),
                    STALE_PHASE_FIRST_PS, last_phase, STALE_DELAY_FIRST_PS, STALE_DELAY_LAST_PS,
                    FULL_HANDSHAKE_EDGES));
  endtask
