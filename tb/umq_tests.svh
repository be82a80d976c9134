  // background headers and requests
  bit feeder_on;
  bit feeder_claims;
  bit [15:0] feeder_context;
  int feeder_source_base;
  int feeder_tag_base;
  int feeder_spread;
  int feeder_depth;
  int feeder_gap;
  longint feeder_last;

  bit prober_on;
  int prober_percent;

  initial begin
    feeder_on = 0;
    feeder_claims = 0;
    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 128;
    feeder_depth = 3;
    feeder_gap = 0;
    feeder_last = 0;
    prober_on = 0;
    prober_percent = 30;
    forever begin
      @(negedge core_clk);
      while (deferred_claims.size() > 0 && ids_in_use < 200) begin
        header_item_t claim;
        claim = deferred_claims.pop_front();
        void'(queue_request(request_for(claim.data, autoclaim_kind, OP_RECEIVE), claim.not_before));
      end
      // hold headers back while claims queue up behind stalled results
      if (feeder_on && header_queue.size() < feeder_depth && request_queue.size() < 32
          && cycle - feeder_last >= feeder_gap) begin
        void'(send_filler(feeder_claims));
        feeder_last = cycle;
      end
      if (prober_on && request_queue.size() < 2 && random_below(100) < prober_percent)
        random_request();
    end
  end

  function automatic longint send_filler(bit claim);
    bit [127:0] header;
    longint arrival;
    header = header_on_random_chains(feeder_context, feeder_source_base, feeder_tag_base, feeder_spread);
    arrival = send_header(header);
    if (claim)
      autoclaim[arrival] = 1;
    return arrival;
  endfunction

  // a request on a recent header, or a key that is absent, or a reserved op
  function automatic void random_request();
    longint serial;
    bit [127:0] header;
    int pick;
    pick = random_below(100);
    if (model.next_sequence > 0)
      header = header_data_of[(model.next_sequence - 1 - random_below(8)) % RING];
    else
      header = random_header(16'h0E0E);
    if (pick < 15)
      header = random_header(header_context(header));
    if (pick < 80)
      serial = send_request(header, search_kind_random(), OP_PROBE);
    else if (pick < 92)
      serial = send_request(header, search_kind_random(), OP_RECEIVE);
    else
      serial = send_request(header, search_kind_random(), 2'd2 + random_below(2));
  endfunction

  function automatic real mean_interval(longint first, longint last);
    return real'(header_cycle[last % RING] - header_cycle[first % RING]) / real'(last - first);
  endfunction

  task automatic pad_to_bank(int bank, bit claim);
    while (push_sequence % 4 != bank)
      void'(send_filler(claim));
  endtask

  task automatic settle(string name);
    claim_all();
    wait_compacted(name, 20000);
  endtask

  // workload

  task automatic test_workload();
    int total;
    bit [15:0] dense_context;
    bit [23:0] sources[4];
    bit [31:0] tags[8];
    bit producer_done;
    real steady;
    real pattern_mean[5];
    string pattern_name[5];
    longint reclaimed;
    longint tombstones_before;
    longint searches_before;

    total = 2600;
`ifdef UMQ_WATCH
    tombstones_before = tombstone_steps;
    searches_before = chain_searches;
`endif
    dense_context = 16'h0D0D;
    for (int i = 0; i < 4; i++)
      sources[i] = source_on_chain(dense_context, random32(), 10 + i);
    for (int i = 0; i < 8; i++)
      tags[i] = tag_on_chain(dense_context, random32(), 20 + i);
    pattern_name[0] = "sparse chains";
    pattern_name[1] = "dense chains";
    pattern_name[2] = "source and tag tails in the new slot's bank";
    pattern_name[3] = "equal source and tag tails";
    pattern_name[4] = "colliding keys";

    for (int k = 0; k < total; k++) begin
      bit [127:0] header;
      case ((k / 400) % 5)
        0: header = header_on_chains(16'h0100 + random_below(4), k % 128, (k * 37) % 128);
        1: begin
          int source_pick;
          source_pick = random_below(4);
          header = new_header(dense_context, sources[source_pick], tags[random_below(8)]);
        end
        2: header = new_header(dense_context, sources[k % 4], tags[k % 8]);
        3: header = new_header(dense_context, sources[k % 4], tags[k % 4]);
        default: header = header_on_chains(16'h0200 + random_below(64), 50 + k % 2, 60 + k % 2);
      endcase
      void'(send_header(header));
    end

    producer_done = 0;
    fork
      begin
        for (int k = 0; k < total; k++) begin
          longint serial;
          wait_accepted(k);
          while (request_queue.size() > 24)
            @(negedge core_clk);
          serial = send_request(header_data_of[k % RING], search_kind_random(), OP_RECEIVE,
                                header_cycle[k % RING] + 4 + random_below(36));
          if (random_below(100) < 10)
            serial = send_request(header_data_of[(k + RING - random_below(6)) % RING], search_kind_random(),
                                  OP_PROBE);
          if (random_below(100) < 4)
            serial = send_request(header_data_of[k % RING], search_kind_random(), 2'd2 + random_below(2));
        end
        producer_done = 1;
      end
      begin
        while (!producer_done) begin
          wait_cycles(300);
          check_counter_bounds(REG_HEADERS);
          check_counter_bounds(REG_REQUESTS);
          check_counter_bounds(REG_MATCHES);
          check_counter_bounds(REG_MISSES);
        end
      end
    join

    wait_quiet();
    wait_compacted("workload steady state", 20000);
    check_counters_exact("workload steady state", total);

    steady = mean_interval(100, total - 1);
    append_interval_part("steady state", steady);
    for (int p = 0; p < 5; p++) begin
      pattern_mean[p] = mean_interval(p * 400 + 40, p * 400 + 399);
      $display("append interval, %s: %0.3f cycles", pattern_name[p], pattern_mean[p]);
      append_interval_part(pattern_name[p], pattern_mean[p]);
    end
    check(pattern_mean[2] <= 4.02, "R2",
          $sformatf("append interval %0.3f cycles with both tails in the new slot's bank (at most 4)", pattern_mean[2]));
    check(pattern_mean[3] <= 4.02, "R2-equal-tails",
          $sformatf("append interval %0.3f cycles with equal source and tag tails (at most 4)", pattern_mean[3]));
    check(steady <= 4.02, "R8",
          $sformatf("%0d headers (over twice the log) matched and reclaimed at %0.3f cycles per append",
                    total, steady));

    append_pattern("append_interval_sparse_chains_cycles", "append-sparse-chains", "sparse chains", 40, 399);
    append_pattern("append_interval_dense_chains_cycles", "append-dense-chains", "dense chains", 440, 799);
    append_pattern("append_interval_same_bank_tails_cycles", "append-same-bank-tails", "source and tag tails in the new slot's bank", 840, 1199);
    append_pattern("append_interval_equal_tails_cycles", "append-equal-tails", "equal source and tag tails", 1240, 1599);
    append_pattern("append_interval_colliding_keys_cycles", "append-colliding-keys", "colliding keys", 1640, 1999);
    tombstone_figures(tombstones_before, searches_before);

    one_entry_phase();
    hop_rate_phase();

    reclaimed = model.headers;
    settle("workload hop phase");
    check_counters_exact("workload end", reclaimed);
    sustained_append_rate();
    $display("FIGURE append_interval_steady_cycles %0.3f", steady);
    append_interval_figure();
  endtask

  // Rounds of 128 headers into an empty log, each on a source chain and a tag chain of its own, so
  // that every append starts a new chain in both memories, with the workload's searches. Longer runs
  // reuse an index while its last entry still waits for the compactor behind the searches.
  task automatic one_entry_phase();
    localparam int ROUNDS = 3;
    localparam int COUNT = 128;
    longint firsts[$];
    longint lasts[$];

    for (int round = 0; round < ROUNDS; round++) begin
      longint first;
      first = push_sequence;
      for (int k = 0; k < COUNT; k++)
        void'(send_header(header_on_chains(16'h0300 + random_below(4), k, (k * 37 + 64) % 128)));
      for (int k = 0; k < COUNT; k++) begin
        longint serial;
        wait_accepted(first + k);
        while (request_queue.size() > 24)
          @(negedge core_clk);
        serial = send_request(header_data_of[(first + k) % RING], search_kind_random(), OP_RECEIVE,
                              header_cycle[(first + k) % RING] + 4 + random_below(36));
        if (random_below(100) < 10)
          serial = send_request(header_data_of[(first + k + RING - random_below(6)) % RING], search_kind_random(),
                                OP_PROBE);
        if (random_below(100) < 4)
          serial = send_request(header_data_of[(first + k) % RING], search_kind_random(), 2'd2 + random_below(2));
      end
      wait_quiet();
      wait_compacted("one-entry chains", 20000);
      $display("append interval, one-entry chains, round %0d: %0.3f cycles", round,
               mean_interval(first + 16, first + COUNT - 1));
      append_interval_part($sformatf("one-entry chains, round %0d", round), mean_interval(first + 16, first + COUNT - 1));
      firsts.push_back(first + 16);
      lasts.push_back(first + COUNT - 1);
    end
    append_pattern_parts("append_interval_one_entry_chains_cycles", "append-one-entry-chains", "one-entry chains",
                         firsts, lasts, 1);
  endtask

  // append interval of one pattern, counted only over intervals in which the log had room
  task automatic append_pattern(string name, string check_name, string label, longint first, longint last);
    longint firsts[$];
    longint lasts[$];
    firsts.push_back(first);
    lasts.push_back(last);
    append_pattern_parts(name, check_name, label, firsts, lasts, 0);
  endtask

  task automatic append_pattern_parts(string name, string check_name, string label, longint firsts[$], longint lasts[$],
                                      bit all_start_both);
`ifdef UMQ_WATCH
    longint total;
    int counted;
    int intervals;
    int starts;
    int appends;
    real mean;
    bit good;
    total = 0;
    counted = 0;
    intervals = 0;
    starts = 0;
    appends = 0;
    foreach (firsts[i]) begin
      interval_with_room(firsts[i], lasts[i], total, counted);
      intervals += lasts[i] - firsts[i];
      starts += new_chain_count(firsts[i], lasts[i]);
      appends += lasts[i] - firsts[i] + 1;
    end
    mean = counted > 0 ? real'(total) / real'(counted) : 0.0;
    $display("append interval with room, %s: %0.3f cycles over %0d of %0d intervals, %0d of %0d appends start both chains",
             label, mean, counted, intervals, starts, appends);
    $display("FIGURE %s %0.3f", name, mean);
    good = counted >= intervals / 2 && mean <= 4.0 && (!all_start_both || starts == appends);
    check(good, check_name,
          $sformatf("%0.3f cycles an append with %s over %0d intervals with room, %0d of %0d appends start both chains (at most 4)",
                    mean, label, counted, starts, appends));
`endif
  endtask

  task automatic tombstone_figures(longint steps_before, longint searches_before);
`ifdef UMQ_WATCH
    longint steps;
    longint searches;
    steps = tombstone_steps - steps_before;
    searches = chain_searches - searches_before;
    $display("tombstones stepped over: %0d on %0d chain searches, at most %0d in one search", steps, searches,
             steps_worst);
    $display("FIGURE tombstones_stepped_per_search %0.3f", searches > 0 ? real'(steps) / real'(searches) : 0.0);
    $display("FIGURE tombstones_stepped_worst %0d", steps_worst);
`endif
  endtask

  // sixteen probes, four per bank, on chains whose entries all sit in one bank
  task automatic hop_rate_phase();
    localparam int CHAINS = 16;
    localparam int SHORT = 16;
    localparam int LONG = 40;
    bit [15:0] hop_context;
    bit [23:0] chain_source[CHAINS];
    bit [31:0] entry_tag[CHAINS][LONG];
    longint span[2];
    real rate;

    hop_context = 16'h0B0B;
    for (int c = 0; c < CHAINS; c++) begin
      chain_source[c] = source_on_chain(hop_context, random32(), 70 + c);
      for (int k = 0; k < LONG; k++)
        entry_tag[c][k] = random_tag_on_chain(hop_context, random_below(128));
    end

    pad_to_bank(0, 1);
    for (int k = 0; k < LONG; k++)
      for (int i = 0; i < 4; i++)
        for (int b = 0; b < 4; b++)
          void'(send_header(new_header(hop_context, chain_source[b + 4 * i], entry_tag[b + 4 * i][k])));
    wait_accepted(push_sequence - 1);
    wait_quiet();
    wait_cycles(100);

    for (int pass = 0; pass < 2; pass++) begin
      int length;
      longint serial[CHAINS];
      longint first;
      longint last;
      length = pass == 0 ? SHORT : LONG;
      for (int c = 0; c < CHAINS; c++)
        serial[c] = send_request(new_header(hop_context, chain_source[c], entry_tag[c][length - 1]), BY_KEY,
                                 OP_PROBE);
      for (int c = 0; c < CHAINS; c++)
        wait_done(serial[c]);
      first = accept_cycle_of[serial[0]];
      last = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (!done_found[serial[c]])
          fail($sformatf("hop phase: probe of chain %0d missed", c));
        if (accept_cycle_of[serial[c]] + done_latency[serial[c]] > last)
          last = accept_cycle_of[serial[c]] + done_latency[serial[c]];
      end
      span[pass] = last - first;
      $display("hop phase: %0d probes of %0d hops took %0d cycles", CHAINS, length, span[pass]);
      wait_cycles(20);
    end

    rate = real'(CHAINS * (LONG - SHORT)) / 4.0 / real'(span[1] - span[0]);
    check(rate >= 0.95, "hop-rate", $sformatf("%0.3f marginal hops per bank per cycle", rate));
    $display("FIGURE hop_rate_per_bank %0.3f", rate);
  endtask

  // latency

  int first_hit_worst;
  real extra_hop_worst;

  // waits for a result and holds it to the latency rule; returns the latency
  // A sample given extra edges is kept out of first_hit_worst, which reports the plain limit.
  task automatic latency_sample(longint serial, int further, string what, output longint latency,
                                input int extra_edges = 0);
    int limit;
    wait_done(serial);
    latency = done_latency[serial];
    limit = 8 + 2 * further + extra_edges;
    if (!done_found[serial])
      fail($sformatf("latency sample %s missed", what));
    if (latency > limit)
      fail($sformatf("latency %s: %0d cycles with %0d further entries, limit %0d", what, latency, further,
                     limit));
    if (further == 0 && extra_edges == 0 && latency > first_hit_worst)
      first_hit_worst = latency;
  endtask

  task automatic test_latency();
    bit [15:0] first_context;
    bit [15:0] chain_context;
    bit [127:0] oldest;
    bit [127:0] entry[6][8];
    int chain_kind[6];
    longint serials[$];
    longint latency;
    int errors_before;

    first_hit_worst = 0;
    extra_hop_worst = 0;
    first_context = 16'h0A1A;
    chain_context = 16'h0C1C;

    // Fillers keep appends at the sustained rate of one every 4 cycles on chains 112 to 127 only. They
    // are never claimed, so offered back to back they would fill the log before the samples end.
    feeder_context = 16'h0F0F;
    feeder_source_base = 112;
    feeder_tag_base = 112;
    feeder_spread = 16;
    feeder_claims = 0;
    feeder_gap = 4;

    oldest = header_on_random_chains(first_context, 112, 112, 16);
    void'(send_header(oldest));

    // chains for the further-hop samples: sources 0 to 3, tags 0 and 1
    for (int j = 0; j < 6; j++) begin
      bit [23:0] source;
      bit [31:0] tag;
      chain_kind[j] = j < 2 ? BY_SOURCE : (j < 4 ? BY_KEY : BY_TAG);
      source = source_on_chain(chain_context, random32(), j);
      tag = tag_on_chain(chain_context, random32(), j - 4);
      for (int k = 0; k < 8; k++) begin
        case (chain_kind[j])
          BY_SOURCE: entry[j][k] = header_on_random_chains(chain_context, j, 112, 16, 1);
          BY_KEY: entry[j][k] = new_header(chain_context, source, random_tag_on_chain(chain_context, 112 + random_below(16)));
          default: entry[j][k] = header_on_random_chains(chain_context, 112, j - 4, 16, 0, 1);
        endcase
      end
    end
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 6; j++)
        void'(send_header(entry[j][k]));
    feeder_on = 1;
    wait_cycles(300);

    // first-entry matches on fresh chains, one search at a time
    errors_before = report.errors;
    for (int i = 0; i < 48; i++) begin
      bit [127:0] target;
      longint arrival;
      int kind;
      if (i % 3 == 2) begin
        target = header_on_random_chains(chain_context, 112, 8 + i, 16, 0, 1);
        kind = BY_TAG;
      end else begin
        target = header_on_random_chains(chain_context, 8 + i, 112, 16, 1);
        kind = i % 3 == 0 ? BY_KEY : BY_SOURCE;
      end
      arrival = send_header(target);
      wait_accepted(arrival);
      serials.push_back(send_request(target, kind, i % 2 ? OP_PROBE : OP_RECEIVE, header_cycle[arrival % RING] + 100));
      if (i % 8 == 4)
        serials.push_back(send_request(oldest, BY_CONTEXT, OP_PROBE, header_cycle[arrival % RING] + 104));
      wait_cycles(8);
    end
    foreach (serials[i])
      latency_sample(serials[i], 0, $sformatf("first entry %0d", i), latency);
    check(report.errors == errors_before, "R4-first-hit",
          $sformatf("%0d first-entry searches with appends at full rate, worst %0d cycles", serials.size(),
                    first_hit_worst));

    // one search at a time down chains of eight
    errors_before = report.errors;
    for (int j = 0; j < 6; j++) begin
      longint entry_latency[8];
      for (int k = 0; k < 8; k++) begin
        longint serial;
        serial = send_request(entry[j][k], chain_kind[j], OP_PROBE);
        latency_sample(serial, k, $sformatf("chain %0d entry %0d", j, k), entry_latency[k]);
        wait_cycles(3);
      end
      for (int k = 1; k < 8; k++) begin
        real per_hop;
        per_hop = real'(entry_latency[k] - entry_latency[0]) / real'(k);
        if (per_hop > extra_hop_worst)
          extra_hop_worst = per_hop;
      end
    end
    check(report.errors == errors_before, "R4-further-hops",
          $sformatf("48 probes at depths 0 to 7 on source and tag chains, worst %0.2f cycles a hop",
                    extra_hop_worst));

    lone_walker_bank0();
    claimed_bank_sweep();
    claim_behind_older_sweep();
    snapshot_behind_older_sweep();

    feeder_on = 0;
    wait_quiet();
    $display("FIGURE first_hit_latency_cycles %0d", first_hit_worst);
    $display("FIGURE extra_hop_cycles %0.2f", extra_hop_worst);
  endtask

  // a lone walker in bank 0 while appends read two bank-0 tails each
  task automatic lone_walker_bank0();
    localparam int WALK = 8;
    localparam int SEEDS = 41;
    bit [15:0] walk_context;
    bit [23:0] walk_source;
    bit [127:0] walk_entry[WALK];
    bit [127:0] seed_entry[SEEDS];
    int walk_used;
    int seed_used;
    int errors_before;
    int probes;
    longint last_hazard;

    walk_context = 16'h0C2C;
    walk_source = source_on_chain(walk_context, random32(), 60);
    for (int k = 0; k < WALK; k++)
      walk_entry[k] = new_header(walk_context, walk_source, random_tag_on_chain(walk_context, 112 + random_below(16)));
    for (int j = 0; j < SEEDS; j++)
      seed_entry[j] = header_on_chains(walk_context, 64 + j, 64 + j);

    feeder_on = 0;
    feeder_gap = 0;
    wait_quiet();
    pad_to_bank(0, 0);
    walk_used = 0;
    seed_used = 0;
    while (walk_used < WALK || seed_used < SEEDS) begin
      if (walk_used < WALK && (seed_used >= SEEDS || (walk_used + seed_used) % 2 == 0))
        void'(send_header(walk_entry[walk_used++]));
      else
        void'(send_header(seed_entry[seed_used++]));
      for (int f = 0; f < 3; f++)
        void'(send_filler(0));
    end
    wait_accepted(push_sequence - 1);
    wait_quiet();
    wait_cycles(60);

    // hazard j extends source chain 64+j and tag chain 65+j, both tails in bank 0
    errors_before = report.errors;
    for (int j = 0; j + 1 < SEEDS; j++)
      last_hazard = send_header(new_header(walk_context, header_source(seed_entry[j]),
                                           header_tag(seed_entry[j + 1])));
    probes = 0;
    while (model.next_sequence <= last_hazard) begin
      longint serial;
      longint latency;
      serial = send_request(walk_entry[WALK - 1], BY_KEY, OP_PROBE);
      latency_sample(serial, WALK - 1, "bank-0 walk beside bank-0 appends", latency);
      probes++;
    end
    check(report.errors == errors_before && probes >= 2, "S5",
          $sformatf("%0d lone probes of %0d bank-0 entries beside appends with both tails in bank 0, worst %0.2f cycles a hop",
                    probes, WALK, extra_hop_worst));
  endtask

  // a first-entry search in the bank of an entry that a receive has just claimed
  // The claimed entry's tombstone is read, or written at once from a recent word, in cycle 9 of the
  // receive, and a write after a read comes in cycle 11. Offsets 6 and 8 put the search's first hop,
  // in its cycle 3, into those cycles.
  task automatic claimed_bank_sweep();
    localparam int BANK = 2;
    localparam int PAIRS = 48;
    bit [15:0] sweep_context;
    bit [127:0] claimed[PAIRS];
    bit [127:0] neighbour[PAIRS];
    int errors_before;
    int sweep_worst;
    int third_worst;

    sweep_context = 16'h0C3C;
    feeder_on = 0;
    settle("latency");

    // a live anchor in bank 0 keeps the compactor away from the pairs
    pad_to_bank(0, 0);
    void'(send_header(header_on_chains(sweep_context ^ 16'h8000, 100, 100)));

    // per pair: neighbour and claimed heads both in the bank, their next entries in bank 3
    for (int p = 0; p < PAIRS; p++) begin
      pad_to_bank(BANK, 0);
      neighbour[p] = header_on_chains(sweep_context, 2 * p + 1, 2 * p + 1);
      void'(send_header(neighbour[p]));
      void'(send_header(header_on_chains(sweep_context, 2 * p + 1, 2 * p + 1)));
      pad_to_bank(BANK, 0);
      claimed[p] = header_on_chains(sweep_context, 2 * p, 2 * p);
      void'(send_header(claimed[p]));
      void'(send_header(header_on_chains(sweep_context, 2 * p, 2 * p)));
    end
    wait_accepted(push_sequence - 1);
    wait_quiet();
    wait_cycles(60);

    // alone, beside appends at full rate, then behind a probe of the claimed entry
    errors_before = report.errors;
    sweep_worst = 0;
    third_worst = 0;
    for (int p = 0; p < PAIRS; p++) begin
      int variant;
      int offset;
      int extra_edges;
      bit [1:0] op;
      longint start;
      longint probe;
      longint first;
      longint second;
      longint latency;
      string name;
      variant = p / 16;
      offset = p % 8 + 1;
      op = p % 16 < 8 ? OP_RECEIVE : OP_PROBE;
      name = $sformatf("%0d cycles behind a claim in bank %0d", offset, BANK);
      name = {op == OP_PROBE ? "probe " : "receive ", name};
      if (variant == 1)
        name = {name, " beside appends"};
      if (variant == 2)
        name = {name, ", probe ahead"};
      feeder_on = variant == 1;
      if (variant == 1)
        wait_cycles(20);
      else
        wait_quiet();
      wait_cycles(10);

      start = cycle + 4;
      if (variant == 2)
        probe = send_request(claimed[p], BY_KEY, OP_PROBE, start - 1);
      first = send_request(claimed[p], BY_KEY, OP_RECEIVE, start);
      second = send_request(neighbour[p], BY_SOURCE, op, start + offset);

      // spacing
      wait_done(second);
      wait_done(first);
      if (accept_cycle_of[second] - accept_cycle_of[first] != offset)
        fail($sformatf("claimed bank: searches accepted %0d cycles apart, wanted %0d",
                       accept_cycle_of[second] - accept_cycle_of[first], offset));
      extra_edges = 0;
      if (variant == 2) begin
        wait_done(probe);
        if (accept_cycle_of[first] - accept_cycle_of[probe] != 1)
          fail($sformatf("claimed bank: probe accepted %0d cycles ahead of the claim, wanted 1",
                         accept_cycle_of[first] - accept_cycle_of[probe]));

        // The probe, the claim and the second search make their first hops into the bank in three
        // consecutive cycles, so an append access delayed by the first two may take the third one's
        // slot, and the interface allows that search one more edge.
        if (accept_cycle_of[second] - accept_cycle_of[probe] == 2)
          extra_edges = 1;
      end

      // limits
      if (variant == 2) begin
        latency_sample(probe, 0, {"probe ahead of a claim, ", name}, latency);
        if (latency > sweep_worst)
          sweep_worst = latency;
      end
      latency_sample(first, 0, {"claim, ", name}, latency);
      if (latency > sweep_worst)
        sweep_worst = latency;
      latency_sample(second, 0, name, latency, extra_edges);
      if (extra_edges > 0 && latency > third_worst)
        third_worst = latency;
      if (extra_edges == 0 && latency > sweep_worst)
        sweep_worst = latency;
    end
    feeder_on = 0;
    check(report.errors == errors_before, "R4-claimed-bank",
          $sformatf("%0d claims of a head in bank %0d with a first-entry search of another head 1 to 8 cycles behind, worst %0d cycles, %0d for a third first hop in consecutive cycles",
                    PAIRS, BANK, sweep_worst, third_worst));
  endtask

  // ordering

  task automatic test_order();
    int errors_before;
    int kinds_a[3];
    int kinds_c[3];
    kinds_a[0] = BY_KEY;
    kinds_c[0] = BY_KEY;
    kinds_a[1] = BY_SOURCE;
    kinds_c[1] = BY_TAG;
    kinds_a[2] = BY_TAG;
    kinds_c[2] = BY_CONTEXT;

    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 128;

    errors_before = report.errors;
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 1; offset <= 6; offset++)
        two_receives(16'h0100 + variant * 16 + offset, kinds_a[variant], kinds_c[variant], offset, 0);
    check(report.errors == errors_before, "R1",
          "two equal-key receives 1 to 6 cycles apart on a busy bank, then a probe: each entry claimed once");

    errors_before = report.errors;
    for (int offset = 1; offset <= 4; offset++)
      two_receives(16'h0140 + offset, BY_SOURCE, BY_KEY, offset, 1);
    check(report.errors == errors_before, "probe-then-receive",
          "a probe ahead of a receive on one entry sees it live, the receive claims it");

    errors_before = report.errors;
    for (int offset = 0; offset < 6; offset++)
      cross_chain_order(16'h0150 + offset, offset);
    check(report.errors == errors_before, "cross-chain-order",
          "a younger tag search waits for an older source search on the same entry");

    ages_wrap_sweep();
    give_up_sweep();
  endtask

  // entries: noise chain in bank 0, two colliding keys, then three equal keys
  task automatic two_receives(bit [15:0] context_id, int kind_a, int kind_c, int offset, bit probe_first);
    bit [127:0] noise[3];
    bit [127:0] equal[3];
    bit [127:0] collide[2];
    bit [15:0] other_context;
    bit [23:0] noise_source;
    bit [23:0] equal_source;
    bit [31:0] equal_tag;
    bit [6:0] source_chain;
    longint start;
    longint serial_a;
    longint serial_c;
    longint serial_p;

    other_context = context_id ^ 16'h8000;
    source_chain = random_below(128);
    noise_source = source_on_chain(other_context, random32(), source_chain ^ 7'h40);
    equal_source = source_on_chain(context_id, random32(), source_chain);
    equal_tag = random32();
    for (int i = 0; i < 3; i++) begin
      noise[i] = new_header(other_context, noise_source, random32());
      equal[i] = new_header(context_id, equal_source, equal_tag);
    end
    for (int i = 0; i < 2; i++)
      collide[i] = new_header(other_context ^ 16'h0001, source_on_chain(other_context ^ 16'h0001, random32(),
                                                                        source_chain), equal_tag);

    wait_quiet();
    pad_to_bank(0, 1);
    void'(send_header(noise[0]));
    void'(send_header(collide[0]));
    void'(send_header(collide[1]));
    void'(send_filler(1));
    void'(send_header(noise[1]));
    void'(send_filler(1));
    void'(send_filler(1));
    void'(send_filler(1));
    void'(send_header(noise[2]));
    void'(send_filler(1));
    void'(send_filler(1));
    void'(send_filler(1));
    void'(send_header(equal[0]));
    void'(send_header(equal[1]));
    void'(send_header(equal[2]));
    wait_accepted(push_sequence - 1);
    wait_quiet();
    wait_cycles(20);

    // keep bank 0 busy with walks while the receives race
    start = cycle + 8;
    for (int i = 0; i < 6; i++)
      void'(send_request(noise[2], BY_KEY, OP_PROBE, start - 6 + i));
    if (probe_first) begin
      serial_p = send_request(equal[0], BY_KEY, OP_PROBE, start);
      serial_a = send_request(equal[0], kind_a, OP_RECEIVE, start + offset);
      serial_c = send_request(equal[0], kind_c, OP_RECEIVE, start + offset + 1);
    end else begin
      serial_a = send_request(equal[0], kind_a, OP_RECEIVE, start);
      serial_c = send_request(equal[0], kind_c, OP_RECEIVE, start + offset);
      serial_p = send_request(equal[0], BY_KEY, OP_PROBE, start + offset + 1);
    end
    wait_done(serial_a);
    wait_done(serial_c);
    wait_done(serial_p);
    if (accept_cycle_of[serial_c] - accept_cycle_of[serial_a] != (probe_first ? 1 : offset))
      fail($sformatf("order: receives accepted %0d cycles apart, wanted %0d",
                     accept_cycle_of[serial_c] - accept_cycle_of[serial_a], probe_first ? 1 : offset));
    claim_all();
  endtask

  // a source receive and a tag receive on one entry, then a probe
  task automatic cross_chain_order(bit [15:0] context_id, int offset);
    bit [127:0] first;
    bit [127:0] second;
    bit [127:0] ahead[4];
    longint start;
    longint serial_a;
    longint serial_b;

    first = header_on_chains(context_id, 90, 91);
    second = new_header(context_id, header_source(first), header_tag(first));
    for (int i = 0; i < 4; i++) begin
      bit [23:0] source;
      bit [31:0] tag;
      source = random_source_on_chain(context_id ^ 16'h4000, 90);
      tag = random32();
      ahead[i] = new_header(context_id ^ 16'h4000, source, tag);
    end
    wait_quiet();
    for (int i = 0; i < 4; i++)
      void'(send_header(ahead[i]));
    void'(send_header(first));
    void'(send_header(second));
    wait_accepted(push_sequence - 1);
    wait_cycles(40);
    start = cycle + 4;
    serial_a = send_request(first, BY_SOURCE, OP_RECEIVE, start);
    serial_b = send_request(first, BY_TAG, OP_RECEIVE, start + offset);
    void'(send_request(first, BY_KEY, OP_PROBE, start + offset + 1));
    wait_done(serial_a);
    wait_done(serial_b);
    claim_all();
  endtask

  // a claim given up beside a claim of the next entry

  function automatic string result_name(longint serial, bit [127:0] headers[3]);
    if (!result_found(serial))
      return "a miss";
    for (int i = 0; i < 3; i++)
      if (done_header[serial] == headers[i])
        return $sformatf("h%0d", i);
    return $sformatf("header %h", done_header[serial]);
  endfunction

  // Headers h0, h1 and h2 of source S with tags T0, T1 and T2 follow `ahead` entries of another
  // context on S's source chain, and h1 is the only entry of T1's tag chain. A key probe D of h1 walks
  // the source chain, a receive C of T1 with any source walks the tag chain, and receives A and B of S
  // with any tag walk the source chain, B also as a probe. They are offered in that order, each
  // gaps[i] + 1 edges after the one before. C claims h1 while A claims h0, so B gives up its claim
  // of h0 to A around the cycle that C's claim of h1 is broadcast, and must step over h1 to h2.
  task automatic give_up_round(bit [15:0] context_id, int ahead, int gaps[3], bit [1:0] op_b);
    bit [15:0] other_context;
    bit [23:0] source;
    bit [127:0] headers[3];
    longint offer[4];
    longint serial[4];
    longint serial_after;
    string got;
    string wanted;

    other_context = context_id ^ 16'h8000;
    source = random_source_on_chain(context_id, 20);
    for (int i = 0; i < 3; i++)
      headers[i] = new_header(context_id, source, random_tag_on_chain(context_id, 30 + i));

    // empty log, first entry in bank 0
    pad_to_bank(0, 1);
    settle("give-up");
    for (int i = 0; i < ahead; i++) begin
      bit [23:0] ahead_source;
      bit [31:0] ahead_tag;
      ahead_source = random_source_on_chain(other_context, 20);
      ahead_tag = random_tag_on_chain(other_context, 40 + i);
      void'(send_header(new_header(other_context, ahead_source, ahead_tag)));
    end
    for (int i = 0; i < 3; i++)
      void'(send_header(headers[i]));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    offer[0] = cycle + 4;
    for (int i = 1; i < 4; i++)
      offer[i] = offer[i - 1] + gaps[i - 1] + 1;
    serial[0] = send_request(headers[1], BY_KEY, OP_PROBE, offer[0]);
    serial[1] = send_request(headers[1], BY_TAG, OP_RECEIVE, offer[1]);
    serial[2] = send_request(headers[0], BY_SOURCE, OP_RECEIVE, offer[2]);
    serial[3] = send_request(headers[0], BY_SOURCE, op_b, offer[3]);
    for (int i = 0; i < 4; i++)
      wait_done(serial[i]);
    for (int i = 1; i < 4; i++)
      if (accept_cycle_of[serial[i]] - accept_cycle_of[serial[0]] != offer[i] - offer[0])
        fail($sformatf("give-up: request %0d accepted %0d edges after D, wanted %0d", i,
                       accept_cycle_of[serial[i]] - accept_cycle_of[serial[0]], offer[i] - offer[0]));

    // what the source chain holds afterwards
    serial_after = send_request(headers[0], BY_SOURCE, OP_PROBE);
    wait_done(serial_after);

    got = $sformatf("D %s, C %s, A %s, B %s, then %s", result_name(serial[0], headers),
                    result_name(serial[1], headers), result_name(serial[2], headers),
                    result_name(serial[3], headers), result_name(serial_after, headers));
    wanted = op_b == OP_RECEIVE ? "D h1, C h1, A h0, B h2, then a miss" : "D h1, C h1, A h0, B h2, then h2";
    if (got != wanted)
      fail($sformatf("give-up: %0d entries ahead, offers at 0, %0d, %0d, %0d, B a %s: %s, wanted %s", ahead,
                     offer[1] - offer[0], offer[2] - offer[0], offer[3] - offer[0],
                     op_b == OP_RECEIVE ? "receive" : "probe", got, wanted));
  endtask

  // Gaps of 0 to 3 edges between offers, which include the offsets 0, 1, 3 and 4. The sweep ends at
  // the first round that fails, because the block then holds a live header that the model has claimed
  // and the log never empties.
  task automatic give_up_sweep();
    int errors_before;
    int rounds;
    int gaps[3];

    errors_before = report.errors;
    rounds = 0;
    while (rounds < 512 && report.errors == errors_before) begin
      for (int i = 0; i < 3; i++)
        gaps[i] = (rounds >> (2 * i)) % 4;
      give_up_round(16'h6000 + rounds, rounds / 128, gaps, (rounds / 64) % 2 == 1 ? OP_PROBE : OP_RECEIVE);
      rounds++;
    end
    if (report.errors == errors_before)
      settle("give-up");
    check(report.errors == errors_before, "give-up-next-claimed",
          $sformatf("%0d rounds: a probe of h1 and receives of h1 by tag and of h0 and h2 by source, 0 to 3 edges apart behind 0 to 3 entries, each return the oldest live match once",
                    rounds));
  endtask

  // pending headers

  task automatic test_pending();
    int achieved[4];
    int errors_before;
    int kinds[3];
    kinds[0] = BY_KEY;
    kinds[1] = BY_TAG;
    kinds[2] = BY_CONTEXT;
    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 128;

    errors_before = report.errors;
    for (int i = 0; i < 4; i++)
      achieved[i] = 0;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++)
      for (int k = 0; k < 3; k++)
        for (int relation = -1; relation <= 2; relation++) begin
          bit [127:0] header;
          longint arrival;
          longint serial;
          longint start;
          longint actual;
          header = random_header(16'h0300 + k);
          wait_quiet();
          wait_cycles(8);
          start = cycle + 4;
          arrival = send_header(header, start);
          serial = send_request(header, kinds[k], OP_RECEIVE, start + relation);
          wait_done(serial);
          actual = accept_cycle_of[serial] - header_cycle[arrival % RING];
          if (actual == relation)
            achieved[relation + 1]++;
          if ((actual <= 0) == result_found(serial))
            fail($sformatf("pending: receive %0d cycles after its header: found %0d", actual,
                           result_found(serial)));
          claim_all();
        end
    check(report.errors == errors_before && achieved[0] > 0 && achieved[1] > 0 && achieved[2] > 0 && achieved[3] > 0,
          "R6-same-cycle",
          $sformatf("header and receive a cycle before (%0d), same cycle (%0d), a cycle after (%0d), two after (%0d)",
                    achieved[0], achieved[1], achieved[2], achieved[3]));

    // a header still in the FIFO behind a backlog
    errors_before = report.errors;
    for (int k = 0; k < 3; k++) begin
      bit [127:0] header;
      longint arrival;
      longint serial;
      longint probe_serial;
      header = random_header(16'h0310 + k);
      wait_quiet();
      for (int i = 0; i < 10; i++)
        void'(send_filler(1));
      arrival = send_header(header);
      for (int i = 0; i < 10; i++)
        void'(send_filler(1));
      wait_accepted(arrival);
      serial = send_request(header, kinds[k], OP_RECEIVE, header_cycle[arrival % RING] + 1);
      wait_done(serial);
      if (!result_found(serial))
        fail("pending: a receive missed a header waiting in the FIFO");
      probe_serial = send_request(header, BY_KEY, OP_PROBE, cycle + 30);
      wait_done(probe_serial);
      claim_all();
    end
    check(report.errors == errors_before, "R6-fifo",
          "receives claim headers waiting in the FIFO, and a later probe finds them gone");
    settle("pending");
    check_counters_exact("pending", model.headers);

    claimed_append_sweep();
  endtask

  // full log

  task automatic test_full();
    bit [127:0] oldest;
    bit [127:0] second;
    bit [127:0] pending_header;
    bit [127:0] late_twin;
    bit [127:0] waiting[6];
    bit [127:0] collide[40];
    bit [127:0] absent;
    bit [15:0] collide_context;
    bit [23:0] source_a;
    bit [23:0] absent_source;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    int errors_before;
    longint serial_a;
    longint serial_b;
    longint serial_r;
    longint serial_h;
    longint start;
    longint total;

    feeder_context = 16'h0A03;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 32;

    collide_context = 16'h0A02;
    oldest = random_header(16'h0A00);
    second = new_header(16'h0A00, header_source(oldest), header_tag(oldest));
    late_twin = new_header(16'h0A00, header_source(oldest), header_tag(oldest));
    source_a = source_on_chain(collide_context, random32(), 33);
    pending_header = new_header(collide_context, source_a, tag_on_chain(collide_context, random32(), 99));
    absent_source = random_source_on_chain(collide_context, 33);
    absent = new_header(collide_context, absent_source, random32());
    for (int i = 0; i < 40; i++)
      collide[i] = header_on_chains(collide_context, 33, 40 + i);
    for (int i = 0; i < 6; i++)
      waiting[i] = random_header(16'h0A04);
    // waiting[2] shares the tag chain of waiting[0], which is claimed in the FIFO and never linked
    waiting[2] = new_header(16'h0A04, header_source(waiting[2]), header_tag(waiting[0]));

    // sequence 0 stays live, so the log fills behind it
    void'(send_header(oldest));
    for (int s = 1; s < 1024; s++) begin
      if (s == 5)
        void'(send_header(second));
      else if (s >= 10 && s < 50)
        void'(send_header(collide[s - 10]));
      else
        void'(send_filler(1));
    end
    void'(send_header(pending_header));
    void'(send_header(late_twin));
    for (int i = 0; i < 6; i++)
      void'(send_header(waiting[i]));
    for (int s = 1032; s < 1100; s++)
      void'(send_filler(1));
    total = push_sequence;

    wait_accepted(1031);
    wait_cycles(800);
    read_status(occupancy, fifo_level, busy, ready);
    check(model.next_sequence == 1032 && occupancy == 1024 && fifo_level == 8, "full-log",
          $sformatf("accepted %0d headers behind a live oldest one (1032 expected), STATUS occupancy %0d fifo %0d",
                    model.next_sequence, occupancy, fifo_level));

    // requests served from the FIFO while the log is full
    errors_before = report.errors;
    serial_r = send_request(waiting[0], BY_KEY, OP_RECEIVE);
    serial_h = send_request(waiting[1], BY_TAG, OP_PROBE);
    wait_done(serial_r);
    wait_done(serial_h);
    check(report.errors == errors_before && result_found(serial_r) && result_found(serial_h), "R6-full",
          "a receive and a probe at full log find headers waiting in the FIFO");

    // older source search walks 40 colliding entries, younger tag search has an empty chain
    errors_before = report.errors;
    start = cycle + 4;
    serial_a = send_request(pending_header, BY_SOURCE, OP_RECEIVE, start);
    serial_b = send_request(pending_header, BY_TAG, OP_RECEIVE, start + 1);
    wait_done(serial_a);
    wait_done(serial_b);
    serial_h = send_request(oldest, BY_KEY, OP_PROBE);
    wait_done(serial_h);
    check(report.errors == errors_before && result_found(serial_a) && !result_found(serial_b) && result_found(serial_h)
          && done_header[serial_h] == oldest, "S2",
          "the older search claims the pending header, the younger misses, and entry 0 stays live");

    // claim the oldest while every walker is busy, then search its chain
    errors_before = report.errors;
    start = cycle + 4;
    // Six searches at most walk one chain, so the flood beyond five walks the log of a context with no
    // entry.
    serial_h = send_request(oldest, BY_KEY, OP_RECEIVE, start);
    for (int i = 0; i < FLOOD; i++)
      void'(send_request(i < 5 ? absent : new_header(16'h0AFF, absent_source, random32()),
                         i < 5 ? BY_SOURCE : BY_CONTEXT, OP_PROBE, start + 1 + i));
    serial_r = send_request(oldest, BY_KEY, OP_RECEIVE, start + FLOOD + 2);
    wait_cycles(40);
    read_status(occupancy, fifo_level, busy, ready);
    // more long searches than walkers are in flight, so every walker is busy
    if (busy != WALKERS)
      fail($sformatf("STATUS shows %0d busy walkers with %0d long searches in flight and %0d walkers",
                     busy, FLOOD + 1, WALKERS));
    $display("full: %0d walkers busy during the flood", busy);
    wait_done(serial_r);
    check(report.errors == errors_before && done_header[serial_h] == oldest && done_header[serial_r] == second, "R5",
          $sformatf("with every walker busy (%0d), a search on the reclaimed oldest head claims the next live entry", busy));
    wait_accepted(1041);
    wait_cycles(600);
    check(model.next_sequence == 1042, "full-refill",
          $sformatf("%0d headers accepted once the oldest live entry is sequence 10 (1042 expected)",
                    model.next_sequence));

    // continuous missing probes must not starve the compactor
    errors_before = report.errors;
    start = cycle;
    serial_r = send_request(collide[0], BY_KEY, OP_RECEIVE);
    fork
      begin
        while (cycle - start < 3000) begin
          if (request_queue.size() < 4)
            void'(send_request(absent, BY_SOURCE, OP_PROBE));
          @(negedge core_clk);
        end
      end
      begin
        wait_done(serial_r);
        while (model.next_sequence <= 1042 && cycle - start < 3000)
          @(negedge core_clk);
      end
    join
    check(report.errors == errors_before && model.next_sequence > 1042
          && header_cycle[1042 % RING] - accept_cycle_of[serial_r] < 1000, "S3",
          $sformatf("with probes flooding the walkers, a header was accepted %0d cycles after the oldest was claimed",
                    header_cycle[1042 % RING] - accept_cycle_of[serial_r]));

    // the oldest end passes the unlinked waiting[0] while its tag chain holds waiting[2]
    errors_before = report.errors;
    begin
      longint arrival;
      if (model.live.first(arrival)) begin
        do begin
          if (arrival < 1026)
            void'(send_request(model.live[arrival], BY_KEY, OP_RECEIVE));
        end while (model.live.next(arrival) && arrival < 1026);
      end
    end
    wait_accepted(total - 1);
    wait_quiet();
    start = cycle;
    forever begin
      read_status(occupancy, fifo_level, busy, ready);
      if (fifo_level == 0 && occupancy <= total - 1027)
        break;
      if (cycle - start > 20000) begin
        fail($sformatf("unlinked-reclaim: oldest end short of sequence 1027 after %0d cycles, occupancy %0d fifo %0d",
                       cycle - start, occupancy, fifo_level));
        break;
      end
    end
    serial_r = send_request(waiting[2], BY_TAG, OP_RECEIVE);
    wait_done(serial_r);
    check(report.errors == errors_before && result_found(serial_r) && done_header[serial_r] == waiting[2]
          && occupancy == total - 1027, "unlinked-reclaim",
          $sformatf("tag receive after the oldest end passed a header claimed in the FIFO finds its chain sibling (occupancy %0d)",
                    occupancy));

    claim_live_now();
    settle("full");
    check_counters_exact("full", total);

    walker_ladder();
    frontier_ladder();
    full_log_ladder();
    full_race_sweep();
    hold_reclaim_sweep();
    guard_log_sweep();
    query_reread_sweep();
    frozen_query_sweep();
    empty_log_query_sweep();
    log_walk_fifo_ladder();
  endtask

  // A log probe on each walker walks a full log and finds its match in the FIFO. The log ends at a
  // frontier with bits 0 to 9 set, so a walker that loses a bit of its position at the log's end
  // hops back and never asks the FIFO. Each probe is held to a bound, because such a walker never ends.
  task automatic log_walk_fifo_ladder();
    localparam int WALK_BOUND = 6000;
    bit [127:0] anchor;
    bit [127:0] blocker;
    bit [127:0] queued[FIFO_ENTRIES];
    longint first;
    int answered;
    int errors_before;

    anchor = random_header(16'h0BC0);
    blocker = random_header(16'h0BC1);
    for (int i = 0; i < FIFO_ENTRIES; i++)
      queued[i] = random_header(16'h0BD0 + i);

    wait_quiet();
    while (push_sequence % LOG_ENTRIES != LOG_ENTRIES - 1)
      void'(send_filler(1));
    first = push_sequence;
    void'(send_header(anchor));
    for (int s = 1; s < LOG_ENTRIES; s++)
      void'(send_filler(1));
    for (int i = 0; i < FIFO_ENTRIES; i++)
      void'(send_header(queued[i]));
    wait_full("log-walk-fifo", FIFO_ENTRIES);

    errors_before = report.errors;
    answered = 0;
    for (int p = 0; p < WALKERS; p++) begin
      longint serial;
      longint start;
      int occupancy;
      int fifo_level;
      int busy;
      bit ready;
      hold_walkers(p, blocker);
      serial = send_request(queued[p % FIFO_ENTRIES], BY_CONTEXT, OP_PROBE);
      wait_cycles(12);
      read_status(occupancy, fifo_level, busy, ready);
      res_ready_hold_low = 0;
      start = cycle;
      while (!done_found.exists(serial) && cycle - start < WALK_BOUND)
        @(negedge core_clk);
      if (busy != p + 1)
        fail($sformatf("log-walk-fifo: STATUS shows %0d busy walkers with %0d held and one searching", busy, p));
      if (!done_found.exists(serial)) begin
        fail($sformatf("log-walk-fifo: log probe on walker %0d unanswered %0d cycles after res_ready returned, log full from sequence %0d",
                       p, WALK_BOUND, first));
        break;
      end
      if (!done_found[serial] || done_header[serial] != queued[p % FIFO_ENTRIES])
        fail($sformatf("log-walk-fifo: log probe on walker %0d returned found %0d, not FIFO header %0d", p,
                       done_found[serial], p % FIFO_ENTRIES));
      else
        answered++;
    end
    check(report.errors == errors_before && answered == WALKERS, "log-walk-fifo",
          $sformatf("%0d of %0d log probes, one on each walker with the walkers below held, walk a full log ending at sequence %0d and find their header in the FIFO",
                    answered, WALKERS, first + LOG_ENTRIES));
    if (answered < WALKERS)
      finish_run();

    claim_live_now();
    settle("log-walk-fifo");
    check_counters_exact("log-walk-fifo", model.headers);
  endtask

  // every walker in turn

  // Two results fill the output register and its spare, which frees their walkers, so the
  // blockers that follow stay on walkers 0 and up until res_ready returns.
  task automatic hold_walkers(int count, bit [127:0] blocker);
    wait_quiet();
    res_ready_hold_low = 1;
    void'(send_request(blocker, BY_SOURCE, OP_PROBE));
    void'(send_request(blocker, BY_SOURCE, OP_PROBE));
    wait_cycles(60);
    for (int i = 0; i < count; i++)
      void'(send_request(blocker, BY_SOURCE, OP_PROBE));
    wait_cycles(40 + 2 * count);
  endtask

  // a walk of walk_limit entries after the first is held to the latency limits, with two cycles allowed
  // for each result held ahead of it
  task automatic search_on_walker(int position, bit [127:0] blocker, bit [127:0] header, int kind,
                                  bit [1:0] op, bit found, string name, int walk_limit = -1);
    longint serial;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    int errors_before;
    longint transfers;
    longint reopen;
    longint limit;
    errors_before = report.errors;
    hold_walkers(position, blocker);
    serial = send_request(header, kind, op);
    wait_cycles(12);
    read_status(occupancy, fifo_level, busy, ready);
    res_ready_hold_low = 0;
    transfers = result_count;
    while (result_count == transfers)
      @(negedge core_clk);
    reopen = cycle - accept_cycle_of[serial];
    wait_done(serial);
    if (busy != position + 1)
      fail($sformatf("%s: STATUS shows %0d busy walkers with %0d held and one searching", name, busy, position));
    if (done_found[serial] != found)
      fail($sformatf("%s: search on walker %0d returned found %0d, expected %0d", name, position,
                     done_found[serial], found));
    // The STATUS read ends 51 to 58 edges after acceptance, so res_ready can return after the walk's own
    // limit. Latency is counted with res_ready high, so the limit then runs from the first transfer.
    limit = (8 + 2 * walk_limit > reopen ? 8 + 2 * walk_limit : reopen) + 2 * (position + 2);
    if (walk_limit >= 0 && done_latency[serial] > limit)
      fail($sformatf("%s: walk of %0d entries on walker %0d took %0d cycles, limit %0d with %0d results ahead from edge %0d",
                     name, walk_limit, position, done_latency[serial], limit, position + 2, reopen));
    if (report.errors != errors_before)
      $display("%s: walker %0d kind %0d op %0d failed", name, position, kind, op);
  endtask

  task automatic walker_ladder();
    bit [127:0] blocker;
    bit [127:0] decoy[24];
    bit [127:0] log_target[WALKERS];
    bit [127:0] chain_target[WALKERS];
    int errors_before;

    blocker = random_header(16'h0B3E);
    for (int i = 0; i < 24; i++)
      decoy[i] = random_header(16'h0B11);
    for (int p = 0; p < WALKERS; p++) begin
      log_target[p] = random_header(16'h0B20 + p);
      chain_target[p] = random_header(16'h0B11);
    end
    for (int i = 0; i < 24; i++)
      void'(send_header(decoy[i]));
    for (int p = 0; p < WALKERS; p++) begin
      void'(send_header(log_target[p]));
      void'(send_header(chain_target[p]));
    end
    wait_quiet();

    errors_before = report.errors;
    for (int p = 0; p < WALKERS; p++) begin
      search_on_walker(p, blocker, log_target[p], BY_CONTEXT, OP_RECEIVE, 1, "ladder", 24 + 2 * p);
      search_on_walker(p, blocker, random_header(16'h0B3F), BY_CONTEXT, OP_PROBE, 0, "ladder");
      search_on_walker(p, blocker, decoy[p], BY_KEY, OP_PROBE, 1, "ladder");
      search_on_walker(p, blocker, chain_target[p], BY_TAG, OP_RECEIVE, 1, "ladder");
      search_on_walker(p, blocker, decoy[WALKERS + p], BY_SOURCE, OP_RECEIVE, 1, "ladder");
    end
    check(report.errors == errors_before, "walker-ladder",
          $sformatf("log walks, misses, probes and receives on each of the %0d walkers, the walkers below held by unread results",
                    WALKERS));
    settle("ladder");
    check_counters_exact("ladder", model.headers);
  endtask

  // log walks that overtake a burst of appends, on every walker
  task automatic frontier_ladder();
    localparam int BURST = 8;
    bit [127:0] blocker;
    int errors_before;

    blocker = random_header(16'h0B3E);
    errors_before = report.errors;
    for (int p = 0; p < WALKERS; p++) begin
      bit [127:0] burst[BURST];
      longint arrival;
      longint serial;
      int occupancy;
      int fifo_level;
      int busy;
      bit ready;
      for (int i = 0; i < BURST - 1; i++)
        burst[i] = random_header(16'h0B60);
      burst[BURST - 1] = random_header(16'h0B70 + p);

      hold_walkers(p, blocker);
      for (int i = 0; i < BURST; i++)
        arrival = send_header(burst[i]);
      wait_accepted(arrival);
      serial = send_request(burst[BURST - 1], BY_CONTEXT, OP_RECEIVE);
      wait_cycles(12);
      read_status(occupancy, fifo_level, busy, ready);
      res_ready_hold_low = 0;
      wait_done(serial);
      if (busy != p + 1)
        fail($sformatf("frontier-ladder: STATUS shows %0d busy walkers with %0d held and one searching", busy, p));
      if (!result_found(serial) || done_header[serial] != burst[BURST - 1])
        fail($sformatf("frontier-ladder: log walk on walker %0d behind a burst of %0d headers found %0d", p, BURST,
                       result_found(serial)));
      settle("frontier-ladder");
    end
    check(report.errors == errors_before, "frontier-ladder",
          $sformatf("log walks that catch up with appends, on each of the %0d walkers", WALKERS));
    check_counters_exact("frontier-ladder", model.headers);
  endtask

  // the log full again, with bit 9 set in the sequence numbers of the FIFO headers
  task automatic full_log_ladder();
    bit [127:0] anchor;
    bit [127:0] blocker;
    bit [127:0] queued[8];
    longint first;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    int errors_before;

    anchor = random_header(16'h0B40);
    blocker = random_header(16'h0B41);
    for (int i = 0; i < 8; i++)
      queued[i] = random_header(16'h0B50 + i);

    while (push_sequence % 1024 != 600)
      void'(send_filler(1));
    first = push_sequence;
    void'(send_header(anchor));
    for (int s = 1; s < 1024; s++)
      void'(send_filler(1));
    for (int i = 0; i < 8; i++)
      void'(send_header(queued[i]));
    wait_accepted(first + 1031);
    wait_quiet();
    wait_cycles(800);
    read_status(occupancy, fifo_level, busy, ready);
    check(model.next_sequence == first + 1032 && occupancy == 1024 && fifo_level == 8, "full-log-again",
          $sformatf("log full from sequence %0d, STATUS occupancy %0d fifo %0d", first, occupancy, fifo_level));

    // FIFO searches on every walker
    errors_before = report.errors;
    for (int p = 0; p < WALKERS; p++) begin
      search_on_walker(p, blocker, queued[p % 8], BY_TAG, OP_PROBE, 1, "full-ladder");
      search_on_walker(p, blocker, queued[(p + 3) % 8], BY_KEY, OP_PROBE, 1, "full-ladder");
    end
    check(report.errors == errors_before, "full-ladder",
          "probes of FIFO headers from each walker at a full log");

    // two receives meet on one FIFO header, the younger on walker 5 or 6
    errors_before = report.errors;
    for (int race = 0; race < 7; race++) begin
      longint serial_a;
      longint serial_b;
      longint start;
      int position;
      int offset;
      position = race < 4 ? 4 : 5;
      offset = race < 4 ? race : race - 4;
      hold_walkers(position, blocker);
      start = cycle + 2;
      serial_a = send_request(queued[race + 1], BY_SOURCE, OP_RECEIVE, start);
      serial_b = send_request(queued[race + 1], BY_TAG, OP_RECEIVE, start + offset);
      wait_cycles(offset + 12);
      res_ready_hold_low = 0;
      wait_done(serial_a);
      wait_done(serial_b);
      if (!result_found(serial_a) || result_found(serial_b))
        fail($sformatf("full-race %0d: older found %0d, younger found %0d", race, result_found(serial_a),
                       result_found(serial_b)));
    end
    check(report.errors == errors_before, "full-race",
          "of two receives on one FIFO header, 0 to 3 cycles apart on walkers 4 to 6, the older claims it");

    claim_live_now();
    settle("full-ladder");
    check_counters_exact("full-ladder", model.headers);
  endtask

  // Two receives race for one FIFO header at a full log, the younger 0 to 31 cycles behind the older.
  // Each race ends by claiming the live anchor at the oldest end. That frees exactly one slot, so the
  // claimed header leaves the FIFO and the next target enters it.
  task automatic full_race_sweep();
    localparam int OFFSETS = 32;
    localparam int RACES = 2 * OFFSETS;
    bit [127:0] anchor[RACES];
    bit [127:0] target[RACES];
    bit [127:0] blocker;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    int errors_before;

    blocker = random_header(16'h0B41);
    for (int r = 0; r < RACES; r++) begin
      anchor[r] = header_on_chains(16'h0B80, 64 + r % 32, 64 + r % 32);
      target[r] = header_on_chains(16'h0B90 + r, 40, 80);
    end

    wait_quiet();
    for (int r = 0; r < RACES; r++)
      void'(send_header(anchor[r]));
    for (int s = RACES; s < LOG_ENTRIES; s++)
      void'(send_filler(1));
    for (int r = 0; r < FIFO_ENTRIES; r++)
      void'(send_header(target[r]));
    wait_accepted(push_sequence - 1);
    wait_quiet();
    wait_cycles(800);
    read_status(occupancy, fifo_level, busy, ready);
    errors_before = report.errors;
    if (occupancy != LOG_ENTRIES || fifo_level != FIFO_ENTRIES)
      fail($sformatf("race-sweep: STATUS occupancy %0d fifo %0d behind %0d live anchors", occupancy, fifo_level,
                     RACES));

    for (int r = 0; r < RACES; r++) begin
      longint serial_a;
      longint serial_b;
      longint serial;
      longint start;
      int offset;
      offset = r % OFFSETS;
      hold_walkers(r < OFFSETS ? 4 : 5, blocker);
      start = cycle + 2;
      serial_a = send_request(target[r], BY_SOURCE, OP_RECEIVE, start);
      serial_b = send_request(target[r], BY_TAG, OP_RECEIVE, start + offset);
      wait_cycles(offset + 12);
      res_ready_hold_low = 0;
      wait_done(serial_a);
      wait_done(serial_b);
      if (!result_found(serial_a) || result_found(serial_b))
        fail($sformatf("race-sweep %0d: younger %0d cycles behind, older found %0d, younger found %0d", r, offset,
                       result_found(serial_a), result_found(serial_b)));

      serial = send_request(anchor[r], BY_KEY, OP_RECEIVE);
      wait_done(serial);
      if (r + FIFO_ENTRIES < RACES)
        wait_accepted(send_header(target[r + FIFO_ENTRIES]));
    end
    check(report.errors == errors_before, "race-sweep",
          $sformatf("of two receives on one FIFO header at a full log, 0 to %0d cycles apart on walkers 4 to 6, the older claims it",
                    OFFSETS - 1));

    settle("race-sweep");
    check_counters_exact("race-sweep", model.headers);
  endtask

  // waits for a fill behind live entries and checks that the log is full
  task automatic wait_full(string name, int fifo_expected);
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    wait_accepted(push_sequence - 1 - (fifo_expected > FIFO_ENTRIES ? fifo_expected - FIFO_ENTRIES : 0));
    wait_cycles(800);
    read_status(occupancy, fifo_level, busy, ready);
    if (occupancy != LOG_ENTRIES || fifo_level != (fifo_expected > FIFO_ENTRIES ? FIFO_ENTRIES : fifo_expected))
      fail($sformatf("%s: STATUS occupancy %0d fifo %0d after the fill", name, occupancy, fifo_level));
  endtask

  // Anchor r sits in bank 0 with three claimed entries behind it, and 2, 4 or 8 probes keep bank 0
  // busy with hops while it is claimed, so its tombstone write waits. Each anchor has a later entry
  // on both of its chains, so its pointer word is settled and the compactor can advance without a
  // bank access. Reclaiming the anchor frees four slots, and FIFO header 4r is appended into the
  // anchor's slot.
  task automatic hold_reclaim_sweep();
    localparam int OFFSETS = 16;
    localparam int ROUNDS = 3 * OFFSETS;
    localparam int HOPS = 48;
    localparam int TARGETS = 4 * ROUNDS + FIFO_ENTRIES;
    bit [127:0] anchor[ROUNDS];
    bit [127:0] target[TARGETS];
    bit [127:0] hop[HOPS];
    bit [127:0] absent;
    bit [15:0] hop_context;
    int errors_before;
    int placed;

    hop_context = 16'h0B60;
    for (int r = 0; r < ROUNDS; r++)
      anchor[r] = header_on_chains(16'h0BA0, r, 64 + r % 32);
    for (int t = 0; t < TARGETS; t++)
      target[t] = header_on_chains(16'h0BB0 + t, 96 + t % 32, 96 + t % 32);
    for (int i = 0; i < HOPS; i++)
      hop[i] = new_header(hop_context, random_source_on_chain(hop_context, 50), random32());
    absent = new_header(hop_context, random_source_on_chain(hop_context, 50), random32());

    wait_quiet();
    pad_to_bank(0, 1);
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      if (i % 4 == 0 && i / 4 < ROUNDS)
        void'(send_header(anchor[i / 4]));
      else if (i % 4 == 0 && i / 4 < ROUNDS + HOPS)
        void'(send_header(hop[i / 4 - ROUNDS]));
      else if (i % 4 == 1 && i / 4 >= ROUNDS + HOPS && i / 4 < 2 * ROUNDS + HOPS)
        void'(send_header(header_on_chains(16'h0BA1, i / 4 - ROUNDS - HOPS, 64 + (i / 4 - ROUNDS - HOPS) % 32)));
      else
        void'(send_filler(1));
    end
    for (int t = 0; t < FIFO_ENTRIES; t++)
      void'(send_header(target[t]));
    wait_full("hold-reclaim", FIFO_ENTRIES);

    // a first burst alone, so that the compactor's read-ahead is not delayed into the sweep
    for (int i = 0; i < 8; i++)
      void'(send_request(absent, BY_SOURCE, OP_PROBE));
    wait_quiet();
    wait_cycles(40);

    placed = 0;
    errors_before = report.errors;
    for (int r = 0; r < ROUNDS; r++) begin
      longint start;
      longint serial_a;
      longint serial_p;
      longint serial_t;
      int probes;
      int offset;
      probes = 2 << (r / OFFSETS);
      offset = r % OFFSETS;
      start = cycle + 4;
      serial_p = send_request(absent, BY_SOURCE, OP_PROBE, start);
      for (int i = 1; i < probes; i++)
        void'(send_request(absent, BY_SOURCE, OP_PROBE, start + i));
      serial_a = send_request(anchor[r], BY_KEY, OP_RECEIVE, start + probes + offset);
      wait_done(serial_a);
      wait_quiet();
      if (accept_cycle_of[serial_a] - accept_cycle_of[serial_p] == probes + offset)
        placed++;
      for (int t = 4 * r + FIFO_ENTRIES; t < 4 * r + FIFO_ENTRIES + 4 && t < TARGETS; t++)
        void'(send_header(target[t]));
      wait_cycles(40);
      serial_t = send_request(target[4 * r], BY_SOURCE, OP_RECEIVE);
      wait_done(serial_t);
      if (!result_found(serial_t))
        fail($sformatf("hold-reclaim: anchor claimed %0d cycles into a burst of %0d probes, header appended into its slot lost",
                       offset, probes));
    end
    check(report.errors == errors_before && 2 * placed >= ROUNDS, "hold-reclaim",
          $sformatf("oldest entry claimed 0 to %0d cycles into a burst of 2, 4 or 8 probes hopping its bank at a full log (%0d of %0d placed): the header appended into its slot is found",
                    OFFSETS - 1, placed, ROUNDS));

    claim_live_now();
    settle("hold-reclaim");
    check_counters_exact("hold-reclaim", model.headers);
  endtask

  // Pairs of live entries at the oldest end, anchor r then L of context r, with T of context r
  // at the head of the FIFO. Claiming the anchor frees its slot for T. A log receive for context r
  // started around the advance must return L, the older of the two. Four or eight probes walk a
  // chain that covers every bank, so that a hop to the freed slot waits while T's slot words are
  // written.
  task automatic guard_log_sweep();
    localparam int OFFSETS = 24;
    localparam int ROUNDS = 2 * OFFSETS;
    localparam int HOPS = 64;
    bit [127:0] anchor[ROUNDS];
    bit [127:0] older[ROUNDS];
    bit [127:0] queued[2 * ROUNDS + FIFO_ENTRIES];
    bit [127:0] absent;
    bit [15:0] hop_context;
    int errors_before;
    int placed;

    hop_context = 16'h0B61;
    for (int r = 0; r < ROUNDS; r++) begin
      older[r] = header_on_chains(16'h0BC0 + r, 64 + r % 32, 64 + r % 32);
      // the anchor heads the same source chain, so its reclaim writes a head
      anchor[r] = header_on_chains(16'h0BBF, 64 + r % 32, 100);
    end
    for (int q = 0; q < 2 * ROUNDS + FIFO_ENTRIES; q++)
      if (q % 2 == 0 && q / 2 < ROUNDS)
        queued[q] = header_on_chains(16'h0BC0 + q / 2, 96, 96);
      else
        queued[q] = random_header(16'h0BBE);
    absent = new_header(hop_context, random_source_on_chain(hop_context, 51), random32());

    wait_quiet();
    for (int r = 0; r < ROUNDS; r++) begin
      void'(send_header(anchor[r]));
      void'(send_header(older[r]));
    end
    for (int i = 0; i < HOPS; i++)
      void'(send_header(new_header(hop_context, random_source_on_chain(hop_context, 51), random32())));
    for (int s = 2 * ROUNDS + HOPS; s < LOG_ENTRIES; s++)
      void'(send_filler(1));
    for (int q = 0; q < FIFO_ENTRIES; q++)
      void'(send_header(queued[q]));
    wait_full("guard-log-start", FIFO_ENTRIES);

    placed = 0;
    errors_before = report.errors;
    for (int r = 0; r < ROUNDS; r++) begin
      longint start;
      longint serial_a;
      longint serial_l;
      int probes;
      int offset;
      probes = 4 << (r / OFFSETS);
      offset = r % OFFSETS;
      start = cycle + 4;
      for (int i = 0; i < probes; i++)
        void'(send_request(absent, BY_SOURCE, OP_PROBE, start + i));
      serial_a = send_request(anchor[r], BY_KEY, OP_RECEIVE, start + probes);
      serial_l = send_request(older[r], BY_CONTEXT, OP_RECEIVE, start + probes + 1 + offset);
      wait_done(serial_a);
      wait_done(serial_l);
      if (accept_cycle_of[serial_l] - accept_cycle_of[serial_a] == 1 + offset)
        placed++;
      if (!result_found(serial_l) || done_header[serial_l] != older[r])
        fail($sformatf("guard-log-start: log receive %0d cycles after the claim of the oldest, beside %0d probes, did not return the older match",
                       1 + offset, probes));
      wait_quiet();
      for (int q = 2 * r + FIFO_ENTRIES; q < 2 * r + FIFO_ENTRIES + 2 && q < 2 * ROUNDS + FIFO_ENTRIES; q++)
        wait_accepted(send_header(queued[q]));
      wait_cycles(20);
    end
    check(report.errors == errors_before && 2 * placed >= ROUNDS, "guard-log-start",
          $sformatf("log receive 1 to %0d cycles after the claim of the oldest entry, beside 4 or 8 probes on every bank (%0d of %0d placed), whose slot a younger match of the same context takes: the older match is returned",
                    OFFSETS, placed, ROUNDS));

    claim_live_now();
    settle("guard-log-start");
    check_counters_exact("guard-log-start", model.headers);
  endtask

  // Entry E of chain 96 + r ends its chain. Eight headers queue behind the last round's W for the
  // claim of anchor r, which frees eight slots, with N (matching the receive) after k of them and
  // the new W last. The receive is accepted just after W, reads E before N is linked and waits at
  // E. Once N is linked the log is full again and W cannot be appended, so the receive turns to
  // the FIFO.
  task automatic query_reread_sweep();
    localparam int BACKLOG = 7;
    localparam int LAGS = 4;
    localparam int ROUNDS = BACKLOG * LAGS;
    localparam int GAP = 8;
    bit [127:0] anchor[ROUNDS];
    bit [127:0] chain_end[ROUNDS];
    bit [127:0] target[ROUNDS];
    bit [127:0] carry;
    int errors_before;
    int placed;

    for (int r = 0; r < ROUNDS; r++) begin
      anchor[r] = header_on_chains(16'h0BD0, 64 + r, 64 + r);
      chain_end[r] = header_on_chains(16'h0BD1, 96 + r, 96 + r);
      target[r] = new_header(16'h0BD2 + r, random_source_on_chain(16'h0BD2 + r, 96 + r), random32());
    end

    wait_quiet();
    for (int r = 0; r < ROUNDS; r++) begin
      void'(send_header(anchor[r]));
      for (int i = 1; i < GAP; i++)
        void'(send_filler(1));
    end
    for (int r = 0; r < ROUNDS; r++)
      void'(send_header(chain_end[r]));
    for (int s = GAP * ROUNDS + ROUNDS; s < LOG_ENTRIES; s++)
      void'(send_filler(1));
    carry = random_header(16'h0BD3);
    void'(send_header(carry));
    wait_full("query-reread", 1);

    placed = 0;
    errors_before = report.errors;
    for (int r = 0; r < ROUNDS; r++) begin
      longint last;
      longint serial_a;
      longint serial_s;
      int backlog;
      int lag;
      backlog = r % BACKLOG;
      lag = r / BACKLOG;
      for (int i = 0; i < backlog; i++)
        void'(send_header(random_header(16'h0BD3)));
      void'(send_header(target[r]));
      for (int i = backlog + 1; i < GAP - 1; i++)
        void'(send_header(random_header(16'h0BD3)));
      last = send_header(random_header(16'h0BD3));
      wait_cycles(20);
      serial_a = send_request(anchor[r], BY_KEY, OP_RECEIVE);
      wait_accepted(last);
      serial_s = send_request(target[r], BY_SOURCE, OP_RECEIVE, header_cycle[last % RING] + 2 + lag);
      wait_done(serial_a);
      wait_done(serial_s);
      if (accept_cycle_of[serial_s] - header_cycle[last % RING] == 2 + lag)
        placed++;
      if (!result_found(serial_s))
        fail($sformatf("query-reread: receive at chain end, %0d headers queued ahead of its match, lag %0d: missed it",
                       backlog, lag));
      wait_cycles(40);
    end
    check(report.errors == errors_before && 2 * placed >= ROUNDS, "query-reread",
          $sformatf("receive 2 to %0d cycles behind the last header (%0d of %0d placed), waiting at its chain end while its match is linked behind it with 0 to %0d headers ahead and the log fills: the match is returned",
                    1 + LAGS, placed, ROUNDS, BACKLOG - 1));

    claim_live_now();
    settle("query-reread");
    check_counters_exact("query-reread", model.headers);
  endtask

  // Two receives for FIFO header T, an older source receive that walks six other entries of its
  // chain and a younger tag receive on an empty chain, so the younger reaches the FIFO first.
  // They are accepted 1 to 16 cycles after a claim that frees one slot of the full log.
  task automatic frozen_query_sweep();
    localparam int OFFSETS = 16;
    localparam int ROUNDS = 2 * OFFSETS;
    localparam int DECOYS = 6;
    bit [127:0] anchor[ROUNDS + 2];
    bit [127:0] target[ROUNDS];
    bit [127:0] spare;
    int errors_before;

    for (int r = 0; r < ROUNDS + 2; r++)
      anchor[r] = header_on_chains(16'h0BE0, 64 + r, 64 + r);
    for (int r = 0; r < ROUNDS; r++)
      target[r] = header_on_chains(16'h0BF0 + r, 96 + r % 32, 96 + r % 32);
    spare = random_header(16'h0BE1);

    // the first anchor only moves the spare into the log, and the last one stays live, so no
    // round runs next to a long reclaim
    wait_quiet();
    for (int r = 0; r < ROUNDS + 2; r++)
      void'(send_header(anchor[r]));
    for (int r = 0; r < ROUNDS; r++)
      for (int i = 0; i < DECOYS; i++)
        void'(send_header(header_on_chains(16'h0BE2, 96 + r % 32, i)));
    for (int s = ROUNDS + 2 + ROUNDS * DECOYS; s < LOG_ENTRIES; s++)
      void'(send_filler(1));
    void'(send_header(spare));
    for (int r = 0; r < FIFO_ENTRIES - 1; r++)
      void'(send_header(target[r]));
    wait_full("query-frozen", FIFO_ENTRIES);
    wait_done(send_request(anchor[0], BY_KEY, OP_RECEIVE));
    wait_accepted(send_header(target[FIFO_ENTRIES - 1]));
    wait_cycles(40);

    errors_before = report.errors;
    for (int r = 0; r < ROUNDS; r++) begin
      longint start;
      longint serial_a;
      longint serial_b;
      longint serial_c;
      int offset;
      int apart;
      offset = r % OFFSETS;
      apart = 1 + r / OFFSETS;
      start = cycle + 4;
      serial_c = send_request(anchor[r + 1], BY_KEY, OP_RECEIVE, start);
      serial_a = send_request(target[r], BY_SOURCE, OP_RECEIVE, start + 1 + offset);
      serial_b = send_request(target[r], BY_TAG, OP_RECEIVE, start + 1 + offset + apart);
      wait_done(serial_a);
      wait_done(serial_b);
      if (accept_cycle_of[serial_b] - accept_cycle_of[serial_a] != apart
          || accept_cycle_of[serial_a] - accept_cycle_of[serial_c] != offset + 1)
        fail($sformatf("query-frozen %0d: receives accepted %0d and %0d cycles after the claim, wanted %0d and %0d", r,
                       accept_cycle_of[serial_a] - accept_cycle_of[serial_c],
                       accept_cycle_of[serial_b] - accept_cycle_of[serial_c], offset + 1, offset + 1 + apart));
      if (!result_found(serial_a) || result_found(serial_b))
        fail($sformatf("query-frozen %0d: older found %0d, younger found %0d", r, result_found(serial_a),
                       result_found(serial_b)));
      wait_quiet();
      if (r + FIFO_ENTRIES < ROUNDS)
        wait_accepted(send_header(target[r + FIFO_ENTRIES]));
    end
    check(report.errors == errors_before, "query-frozen",
          $sformatf("an older source receive walking %0d entries and a younger tag receive on an empty chain, 1 or 2 cycles apart, for a FIFO header, 1 to %0d cycles after a claim that frees one slot of a full log: the older claims it and both finish",
                    DECOYS, OFFSETS));

    claim_live_now();
    settle("query-frozen");
    check_counters_exact("query-frozen", model.headers);
  endtask

  // The log fills behind anchor A with M in its middle, and eight headers with contexts of their own
  // wait in the FIFO. A stream of tag misses keeps a search waiting on the FIFO at every edge, so the
  // FIFO stays frozen while A and everything behind it are reclaimed. The misses walk M's tag chain
  // until A has gone and then A's, whose slot is the FIFO head's, so that no hop holds up the oldest
  // end. Once the log is empty the stream turns to log searches, every third a probe of a FIFO header
  // by context. Each asks the FIFO in the cycle after it loads, with every walker busy.
  task automatic empty_log_query_sweep();
    localparam int STREAM_CYCLES = 2000;
    bit [127:0] anchor;
    bit [127:0] middle;
    bit [127:0] queued[FIFO_ENTRIES];
    bit [127:0] miss[3];
    longint probe_serial[$];
    int probe_entry[$];
    int phase;
    bit streaming;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    int drained_fifo;
    int wrong;
    int errors_before;

    anchor = header_on_chains(16'h0D40, 20, 100);
    middle = header_on_chains(16'h0D41, 21, 101);
    for (int i = 0; i < FIFO_ENTRIES; i++)
      queued[i] = header_on_chains(16'h0D50 + i, 40 + i, 40 + i);
    miss[0] = new_header(16'h0D42, random32(), random_tag_on_chain(16'h0D42, 101));
    miss[1] = new_header(16'h0D42, random32(), random_tag_on_chain(16'h0D42, 100));
    miss[2] = random_header(16'h0D43);

    wait_quiet();
    void'(send_header(anchor));
    for (int s = 1; s < LOG_ENTRIES; s++)
      if (s == LOG_ENTRIES / 2)
        void'(send_header(middle));
      else
        void'(send_filler(1));
    for (int i = 0; i < FIFO_ENTRIES; i++)
      void'(send_header(queued[i]));
    wait_full("query-empty-log", FIFO_ENTRIES);
    wait_quiet();
    wait_done(send_request(middle, BY_KEY, OP_RECEIVE));

    errors_before = report.errors;
    phase = 0;
    streaming = 1;
    drained_fifo = -1;
    fork
      begin
        int sent;
        sent = 0;
        while (streaming) begin
          if (request_queue.size() == 0) begin
            if (phase < 2) begin
              void'(send_request(miss[phase], BY_TAG, OP_PROBE));
            end else if (sent % 3 == 0) begin
              probe_entry.push_back((sent / 3) % FIFO_ENTRIES);
              probe_serial.push_back(send_request(queued[(sent / 3) % FIFO_ENTRIES], BY_CONTEXT, OP_PROBE));
            end else begin
              void'(send_request(miss[2], BY_CONTEXT, OP_PROBE));
            end
            if (phase == 2)
              sent++;
          end
          @(negedge core_clk);
        end
      end
      begin
        longint start;
        wait_cycles(20);
        void'(send_request(anchor, BY_KEY, OP_RECEIVE));
        start = cycle;
        forever begin
          read_status(occupancy, fifo_level, busy, ready);
          if (phase == 0 && occupancy <= LOG_ENTRIES - 32)
            phase = 1;
          if (occupancy == 0 || cycle - start > 20000)
            break;
        end
        drained_fifo = occupancy == 0 ? fifo_level : -1;
        phase = 2;
        wait_cycles(STREAM_CYCLES);
        read_status(occupancy, fifo_level, busy, ready);
        streaming = 0;
      end
    join
    wait_quiet();

    wrong = 0;
    foreach (probe_serial[i])
      if (!result_found(probe_serial[i]) || done_header[probe_serial[i]] != queued[probe_entry[i]])
        wrong++;
    check(report.errors == errors_before && drained_fifo == FIFO_ENTRIES && occupancy == 0
          && fifo_level == FIFO_ENTRIES && wrong == 0, "query-empty-log",
          $sformatf("log searches every cycle with the log empty and %0d headers frozen in the FIFO (STATUS fifo %0d when the log emptied, occupancy %0d fifo %0d after %0d cycles): %0d of %0d probes return their FIFO header",
                    FIFO_ENTRIES, drained_fifo, occupancy, fifo_level, STREAM_CYCLES, probe_serial.size() - wrong,
                    probe_serial.size()));

    claim_live_now();
    settle("query-empty-log");
    check_counters_exact("query-empty-log", model.headers);
  endtask

  // appends

  task automatic test_append();
    string only;
    bit [15:0] append_context;
    bit [23:0] sources[4];
    bit [31:0] tags[8];
    longint first;
    longint last;
    real mean;
    bit flood;
    int errors_before;

    // +check=NAME runs the tail table or the scrub hold check alone
    if ($value$plusargs("check=%s", only)) begin
      autoclaim_lag = 20;
      if (only == "append-tail-table-blocks")
        tail_table_blocks();
`ifdef UMQ_WATCH
      if (only == "scrub-holds-append")
        scrub_holds_append();
`endif
      settle("append");
      return;
    end

    append_context = 16'h0D1D;
    for (int i = 0; i < 4; i++)
      sources[i] = source_on_chain(append_context, random32(), 10 + i);
    for (int i = 0; i < 8; i++)
      tags[i] = tag_on_chain(append_context, random32(), 20 + i);
    autoclaim_lag = 20;
    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 128;

    for (int pattern = 0; pattern < 2; pattern++) begin
      wait_quiet();
      pad_to_bank(0, 1);
      first = push_sequence + 20;
      for (int k = 0; k < 300; k++) begin
        longint arrival;
        arrival = send_header(new_header(append_context, sources[k % 4], tags[pattern == 0 ? k % 8 : k % 4]));
        autoclaim[arrival] = 1;
      end
      last = push_sequence - 1;
      wait_accepted(last);
      mean = mean_interval(first, last);
      if (pattern == 0)
        append_pattern("append_run_interval_same_bank_tails_cycles", "append-run-same-bank-tails",
                       "source and tag tails in the new slot's bank", first, last);
      else
        append_pattern("append_run_interval_equal_tails_cycles", "append-run-equal-tails",
                       "equal source and tag tails", first, last);
      if (pattern == 0)
        check(mean <= 4.02, "R2", $sformatf("appends with source and tag tails in one bank, different slots: %0.3f cycles",
                                             mean));
      else
        check(mean <= 4.02, "R2-equal-tails", $sformatf("appends with equal source and tag tails: %0.3f cycles", mean));
    end

    // a source probe every cycle on short chains beside back-to-back headers
    wait_quiet();
    first = push_sequence + 20;
    for (int k = 0; k < 300; k++)
      void'(send_filler(1));
    last = push_sequence - 1;
    flood = 1;
    fork
      begin
        while (flood) begin
          if (request_queue.size() < 3)
            void'(send_request(random_header(16'h0D2D), BY_SOURCE, OP_PROBE));
          @(negedge core_clk);
        end
      end
      begin
        wait_accepted(last);
        flood = 0;
      end
    join
    mean = mean_interval(first, last);
    append_pattern("append_run_interval_beside_source_probes_cycles", "append-run-beside-source-probes",
                   "a source probe offered every cycle", first, last);
    // a waiting append holds req_ready low after 16 cycles, so it is served within about 20
    check(mean <= 20.0, "S3-buckets",
          $sformatf("appends beside a source probe every cycle: %0.3f cycles (no starvation, at most 20)", mean));

    errors_before = report.errors;
    for (int offset = 1; offset <= 10; offset++)
      link_before_write(16'h0D40 + offset, offset);
    check(report.errors == errors_before, "S4",
          "a search hopping to a new slot in bank 1 through a bank-0 tail, with bank 2 busy, finds it");

    errors_before = report.errors;
    for (int offset = 0; offset < 8; offset++)
      empty_chain_head_write(16'h0D60 + offset, offset);
    check(report.errors == errors_before, "empty-chain-head-write",
          "a source receive on the highest held walker finds a header whose head write it waits for, on a chain whose last append was reclaimed");

    tail_table_blocks();
`ifdef UMQ_WATCH
    scrub_holds_append();
`endif
    dense_chain_rate();

    settle("append");
    check_counters_exact("append", model.headers);
  endtask

  // tail T in bank 0, tail U in bank 2, new slot N in bank 1
  task automatic link_before_write(bit [15:0] context_id, int offset);
    bit [127:0] tail_source;
    bit [127:0] tail_tag;
    bit [127:0] busy_entry[6];
    bit [127:0] fresh;
    bit [23:0] busy_source;
    longint arrival;
    longint serial;

    tail_source = header_on_random_chains(context_id, 0, 0, 128);
    tail_tag = header_on_random_chains(context_id, 0, 0, 128);
    busy_source = random32();
    for (int i = 0; i < 6; i++)
      busy_entry[i] = new_header(context_id ^ 16'h2000, busy_source, random32());
    fresh = new_header(context_id, header_source(tail_source), header_tag(tail_tag));

    wait_quiet();
    pad_to_bank(0, 1);
    void'(send_header(tail_source));
    void'(send_filler(1));
    void'(send_header(tail_tag));
    void'(send_filler(1));
    for (int i = 0; i < 6; i++) begin
      void'(send_filler(1));
      void'(send_filler(1));
      void'(send_header(busy_entry[i]));
      void'(send_filler(1));
    end
    wait_accepted(push_sequence - 1);
    wait_quiet();
    wait_cycles(30);

    pad_to_bank(1, 1);
    wait_quiet();
    wait_cycles(20);
    for (int i = 0; i < 6; i++)
      void'(send_request(busy_entry[i], BY_KEY, OP_RECEIVE, cycle + 3 + i));
    arrival = send_header(fresh, cycle + 6);
    wait_accepted(arrival);
    serial = send_request(fresh, BY_KEY, OP_RECEIVE, header_cycle[arrival % RING] + offset);
    wait_done(serial);
    if (!result_found(serial))
      fail($sformatf("a receive %0d cycles after a new header missed it", offset));
    claim_all();
  endtask

  // The chain's last append was claimed and reclaimed, so the append unit's link registers still name
  // the chain while the next header on it is on its way to the head write. The receive must wait for
  // that head write and not follow the reclaimed entry.
  task automatic empty_chain_head_write(bit [15:0] context_id, int offset);
    bit [127:0] blocker;
    bit [127:0] gone;
    bit [127:0] fresh;
    longint arrival;
    longint serial;
    int position;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;

    position = WALKERS > 8 ? 8 : WALKERS - 1;
    blocker = header_on_random_chains(context_id, 50, 0, 128, 1);
    gone = header_on_random_chains(context_id, 51, 0, 128, 1);
    fresh = new_header(context_id, header_source(gone), random32());

    wait_quiet();
    arrival = send_header(gone);
    wait_accepted(arrival);
    serial = send_request(gone, BY_KEY, OP_RECEIVE);
    wait_done(serial);
    if (!result_found(serial))
      fail($sformatf("empty-chain-head-write %0d: receive of the chain's first header missed it", offset));
    wait_compacted($sformatf("empty-chain-head-write %0d", offset), 2000);

    hold_walkers(position, blocker);
    arrival = send_header(fresh, cycle + 2);
    wait_accepted(arrival);
    serial = send_request(fresh, BY_SOURCE, OP_RECEIVE, header_cycle[arrival % RING] + offset);
    wait_cycles(offset + 12);
    read_status(occupancy, fifo_level, busy, ready);
    res_ready_hold_low = 0;
    wait_done(serial);
    if (busy != position + 1)
      fail($sformatf("empty-chain-head-write %0d: STATUS shows %0d busy walkers with %0d held and one searching",
                     offset, busy, position));
    if (!result_found(serial) || done_header[serial] != fresh)
      fail($sformatf("empty-chain-head-write %0d: source receive on walker %0d, %0d cycles after the header, found %0d",
                     offset, position, accept_cycle_of[serial] - header_cycle[arrival % RING], result_found(serial)));
    claim_all();
  endtask

  // tail table and scrub hold

  task automatic fill_to(longint position);
    while (push_sequence < position)
      void'(send_filler(1));
  endtask

  // waits until the oldest end stands at a sequence number, read from STATUS
  task automatic wait_oldest(longint position, output bit placed);
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    longint start;
    placed = 0;
    start = cycle;
    wait_accepted(push_sequence - 1);
    while (cycle - start < 20000) begin
      read_status(occupancy, fifo_level, busy, ready);
      if (fifo_level == 0 && occupancy == model.next_sequence - position) begin
        placed = 1;
        break;
      end
    end
  endtask

  // each entry alone, by source and then by tag; keys are unique, so a hit must be the entry itself
  task automatic probe_both(bit [127:0] header, inout int misses, inout int probes);
    longint serial;
    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++) begin
      serial = send_request(header, kind, OP_PROBE);
      wait_done(serial);
      probes++;
      if (!result_found(serial) || done_header[serial] != header)
        misses++;
    end
  endtask

  typedef struct {
    string label;
    bit [127:0] fresh;
    longint fresh_seq;
    longint source_tail;
    longint tag_tail;
    bit source_live;
    bit tag_live;
  } tail_case_t;

  // the liveness that each new entry takes from the tail table against the planned one; returns the
  // count that differ
  function automatic int table_decisions(tail_case_t cases[$], longint oldest);
    int wrong;
    wrong = 0;
`ifdef UMQ_WATCH
    foreach (cases[i]) begin
      int slot;
      slot = cases[i].fresh_seq % RING;
      $display("tail table, %s: source tail %0d from the oldest entry, row valid %0d, live %0d; tag tail %0d, row valid %0d, live %0d",
               cases[i].label, cases[i].source_tail - oldest, tail_valid_source[slot], tail_live_source[slot],
               cases[i].tag_tail - oldest, tail_valid_tag[slot], tail_live_tag[slot]);
      if (!tail_looked[slot] || tail_forward_source[slot] || tail_forward_tag[slot]
          || tail_live_source[slot] != cases[i].source_live || tail_live_tag[slot] != cases[i].tag_live) begin
        fail($sformatf("tail table, %s: append %0d took live %0d on source and %0d on tag (looked up %0d, forwarded %0d and %0d), planned %0d and %0d from the table",
                       cases[i].label, cases[i].fresh_seq, tail_live_source[slot], tail_live_tag[slot],
                       tail_looked[slot], tail_forward_source[slot], tail_forward_tag[slot],
                       cases[i].source_live, cases[i].tag_live));
        wrong++;
      end
    end
`endif
    return wrong;
  endfunction

  function automatic longint send_fresh(ref tail_case_t cases[$], input string label, bit [127:0] header,
                                        longint source_tail, bit source_live, longint tag_tail, bit tag_live);
    tail_case_t item;
    item.label = label;
    item.fresh = header;
    item.fresh_seq = send_header(header);
    item.source_tail = source_tail;
    item.tag_tail = tag_tail;
    item.source_live = source_live;
    item.tag_live = tag_live;
    cases.push_back(item);
    return item.fresh_seq;
  endfunction

  // Chains 64 to 80 take the placed tails. Blocks are counted from base, a multiple of 64. In the first
  // part a live anchor A1 holds the oldest end at base + 63, in the second a live anchor A2 holds it at
  // base + 64 x 34. Fillers stay on chains 0 to 63. A part that loses an entry ends the check, because
  // the lost entry is never reclaimed.
  task automatic tail_table_blocks();
    bit [15:0] context_id;
    longint base;
    longint second;
    longint seq_same;
    longint seq_anchor;
    longint seq_next;
    longint seq_far;
    longint seq_middle;
    longint seq_dormant_far;
    longint seq_dormant_near;
    longint seq_16;
    longint seq_15;
    longint seq_behind;
    longint seq_mix_source;
    longint seq_mix_tag;
    longint seq_second;
    bit [127:0] same_tail;
    bit [127:0] anchor;
    bit [127:0] next_tail;
    bit [127:0] far_tail;
    bit [127:0] middle_tail;
    bit [127:0] dormant_far;
    bit [127:0] dormant_near;
    bit [127:0] tail_16;
    bit [127:0] tail_15;
    bit [127:0] behind_tail;
    bit [127:0] mix_source_tail;
    bit [127:0] mix_tag_tail;
    bit [127:0] anchor_second;
    bit [127:0] header;
    bit [127:0] live[$];
    tail_case_t cases[$];
    bit placed;
    int misses;
    int probes;
    int wrong;
    int lookups;
    int errors_before;
    bit good;
    bit second_part;
    string summary;

    errors_before = report.errors;
    context_id = 16'h0DF0;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 64;
    misses = 0;
    probes = 0;
    wrong = 0;
    lookups = 0;
    second_part = 0;
    settle("tail table");
    base = (push_sequence / 64 + 2) * 64;
    second = base + 64 * 34;

    // first part: tails at and ahead of the oldest end, and one just behind it in its block
    fill_to(base + 61);
    same_tail = header_on_chains(context_id, 65, 65);
    seq_same = send_header(same_tail);
    autoclaim[seq_same] = 1;
    fill_to(base + 63);
    anchor = header_on_chains(context_id, 64, 64);
    seq_anchor = send_header(anchor);
    next_tail = header_on_chains(context_id, 66, 66);
    seq_next = send_header(next_tail);
    fill_to(base + 66);
    dormant_far = header_on_chains(context_id, 68, 68);
    seq_dormant_far = send_header(dormant_far);
    autoclaim[seq_dormant_far] = 1;
    fill_to(base + 130);
    dormant_near = header_on_chains(context_id, 69, 69);
    seq_dormant_near = send_header(dormant_near);
    autoclaim[seq_dormant_near] = 1;
    fill_to(base + 663);
    middle_tail = header_on_chains(context_id, 80, 80);
    seq_middle = send_header(middle_tail);
    fill_to(base + 1063);
    far_tail = header_on_chains(context_id, 67, 67);
    seq_far = send_header(far_tail);
    fill_to(base + 1073);
    wait_oldest(base + 63, placed);
    if (!placed)
      fail("tail table: the oldest end did not stop at A1");

    header = header_on_chains(context_id, 64, 64);
    void'(send_fresh(cases, "tail on the oldest entry", header, seq_anchor, 1, seq_anchor, 1));
    live.push_back(anchor);
    live.push_back(header);
    header = header_on_chains(context_id, 65, 65);
    void'(send_fresh(cases, "tail one entry behind in the oldest's block", header, seq_same, 0, seq_same, 0));
    live.push_back(header);
    header = header_on_chains(context_id, 66, 66);
    void'(send_fresh(cases, "tail one entry ahead across a block boundary", header, seq_next, 1, seq_next, 1));
    live.push_back(next_tail);
    live.push_back(header);
    header = header_on_chains(context_id, 80, 80);
    void'(send_fresh(cases, "tail 600 entries ahead", header, seq_middle, 1, seq_middle, 1));
    live.push_back(middle_tail);
    live.push_back(header);
    header = header_on_chains(context_id, 67, 67);
    void'(send_fresh(cases, "tail 1,000 entries ahead", header, seq_far, 1, seq_far, 1));
    live.push_back(far_tail);
    live.push_back(header);
    wait_accepted(push_sequence - 1);
    wait_cycles(40);
    wrong += table_decisions(cases, base + 63);
    lookups += cases.size();
    foreach (live[i])
      probe_both(live[i], misses, probes);
    if (misses == 0 && wrong == 0) begin
      claim_all();
      second_part = 1;
    end

    // Second part: tails behind the oldest end, dormant tails and mixed chains. The dormant tails are
    // 2,110 and 2,046 entries behind, so the first one's 12-bit distance falls in the live range unless
    // its row has been dropped.
    if (second_part) begin
      cases.delete();
      live.delete();
      fill_to(base + 64 * 18 + 4);
      tail_16 = header_on_chains(context_id, 70, 70);
      seq_16 = send_header(tail_16);
      autoclaim[seq_16] = 1;
      fill_to(base + 64 * 19 + 4);
      tail_15 = header_on_chains(context_id, 71, 71);
      seq_15 = send_header(tail_15);
      autoclaim[seq_15] = 1;
      fill_to(second - 3);
      mix_source_tail = header_on_chains(context_id, 73, 76);
      seq_mix_source = send_header(mix_source_tail);
      autoclaim[seq_mix_source] = 1;
      mix_tag_tail = header_on_chains(context_id, 77, 74);
      seq_mix_tag = send_header(mix_tag_tail);
      autoclaim[seq_mix_tag] = 1;
      behind_tail = header_on_chains(context_id, 72, 72);
      seq_behind = send_header(behind_tail);
      autoclaim[seq_behind] = 1;
      anchor_second = header_on_chains(context_id, 78, 79);
      seq_second = send_header(anchor_second);
      fill_to(second + 9);
      wait_oldest(second, placed);
      if (!placed)
        fail("tail table: the oldest end did not stop at A2");

      live.push_back(anchor_second);
      header = header_on_chains(context_id, 72, 72);
      void'(send_fresh(cases, "tail one entry behind across a block boundary", header, seq_behind, 0, seq_behind, 0));
      live.push_back(header);
      header = header_on_chains(context_id, 71, 71);
      void'(send_fresh(cases, "tail 15 blocks behind", header, seq_15, 0, seq_15, 0));
      live.push_back(header);
      header = header_on_chains(context_id, 70, 70);
      void'(send_fresh(cases, "tail 16 blocks behind", header, seq_16, 0, seq_16, 0));
      live.push_back(header);
      header = header_on_chains(context_id, 68, 68);
      void'(send_fresh(cases, "tail dormant 33 blocks", header, seq_dormant_far, 0, seq_dormant_far, 0));
      live.push_back(header);
      header = header_on_chains(context_id, 69, 69);
      void'(send_fresh(cases, "tail dormant 32 blocks", header, seq_dormant_near, 0, seq_dormant_near, 0));
      live.push_back(header);
      header = header_on_chains(context_id, 73, 79);
      void'(send_fresh(cases, "source tail behind, tag tail on the oldest", header, seq_mix_source, 0, seq_second, 1));
      live.push_back(header);
      header = header_on_chains(context_id, 78, 74);
      void'(send_fresh(cases, "source tail on the oldest, tag tail behind", header, seq_second, 1, seq_mix_tag, 0));
      live.push_back(header);
      wait_accepted(push_sequence - 1);
      wait_cycles(40);
      wrong += table_decisions(cases, second);
      lookups += cases.size();
      foreach (live[i])
        probe_both(live[i], misses, probes);
    end

    feeder_spread = 128;
    good = report.errors == errors_before && misses == 0 && wrong == 0 && second_part;
`ifdef UMQ_WATCH
    summary = $sformatf("%0d of %0d probes by source and by tag find their entry on chains whose last tail lies at, 1 behind, 1, 10 and 16 blocks ahead of, and 1, 15 and 16 blocks behind the oldest entry, or dormant 32 and 33 blocks; %0d of %0d appends take the planned liveness from the tail table in both memories",
                        probes - misses, probes, lookups - wrong, lookups);
`else
    summary = $sformatf("%0d of %0d probes by source and by tag find their entry on chains whose last tail lies at, 1 behind, 1, 10 and 16 blocks ahead of, and 1, 15 and 16 blocks behind the oldest entry, or dormant 32 and 33 blocks",
                        probes - misses, probes);
`endif
    // printed here as well, since a failing copy of the RTL can pass the report's limit of printed errors
    if (!good)
      $display("CHECK append-tail-table-blocks failed: %s", summary);
    check(good, "append-tail-table-blocks", summary);
    if (good)
      claim_all();
  endtask

`ifdef UMQ_WATCH
  localparam int SCRUB_OFFSET_FIRST = -7;
  localparam int SCRUB_OFFSET_LAST = 2;
  localparam int SCRUB_ROUNDS = SCRUB_OFFSET_LAST - SCRUB_OFFSET_FIRST + 1;
  localparam int SCRUB_LEAD = 205;

  // Waits until the scrub has at least `least` cycles left before its next lock, and gives the edge after
  // which it holds the lock and the word it will visit. The timer counts to 511 and the lock follows
  // two edges later when nothing holds the index.
  task automatic wait_scrub_timer(int least, output longint lock_cycle, output bit [8:0] word);
    forever begin
      @(negedge core_clk);
      if (dut.u_bucket.sweep_done && dut.u_bucket.scrub_state == 0 && 511 - int'(dut.u_bucket.scrub_timer) >= least) begin
        lock_cycle = cycle + 513 - dut.u_bucket.scrub_timer;
        word = dut.u_bucket.scrub_word;
        return;
      end
    end
  endtask

  // Moves the scrub, while it waits, to another word with `lead` cycles left on its timer. The bucket
  // controller changes scrub_word and scrub_timer only at its own edges, so a value deposited between
  // two edges stands until the scrub's next visit.
  task automatic move_scrub(bit [8:0] word, int lead);
    forever begin
      @(negedge core_clk);
      if (dut.u_bucket.sweep_done && dut.u_bucket.scrub_state == 0 && !dut.u_bucket.scrub_locked)
        break;
    end
    dut.u_bucket.scrub_word = word;
    dut.u_bucket.scrub_timer = 9'(511 - lead);
  endtask

  // One round on the word that the scrub visits next, or on `target` when the scrub is moved there. The
  // head word and the tail row of the word's chain index name a stale entry T in both memories, so the
  // entry N, accepted `offset` cycles from the scrub's lock, starts a chain. On a head word, N waits in
  // the tail stage when it swapped its tail before the lock and would write the head word during it. On
  // a tail row, N's swap of that row waits in the prepare stage. With `first` set, the scrub's wait count
  // is raised to 8 as it starts its read, as after 8 cycles on a busy memory, so that the read ranks
  // above N's write and only the lock keeps them apart. Once the scrub has moved on, an entry M is
  // appended on the same chains and links behind N, so a head word or tail that the scrub erased loses
  // N. Each must be found by source and by tag. They are then claimed by log walks on the round's own
  // context, which reach them even when a chain lost them, so that a lost round does not hold the
  // oldest end in the rounds after it.
  task automatic scrub_round(bit move, bit [8:0] target, bit first, int offset, bit [15:0] context_id,
                             inout int misses, inout int probes, output bit placed, output bit held,
                             output bit waited, output bit lost, output int races, output bit [8:0] word);
    longint lock_cycle;
    longint races_before;
    longint zeros_before;
    longint waits_before;
    longint firsts_before;
    bit [6:0] index;
    bit on_tag;
    bit on_tail;
    bit [127:0] fresh;
    bit [127:0] after;
    longint arrival;
    int slot;
    bit zeroed;
    int misses_before;

    wait_quiet();
    races_before = scrub_races;
    zeros_before = scrub_zero_writes;
    waits_before = scrub_lock_waits;
    firsts_before = scrub_first_reads;
    if (move)
      move_scrub(target, SCRUB_LEAD);
    wait_scrub_timer(200, lock_cycle, word);
    index = word[6:0];
    on_tail = word[7];
    on_tag = word[8];
    fresh = header_on_chains(context_id, index, index);
    arrival = send_header(fresh, lock_cycle + offset);
    if (first) begin
      while (dut.u_bucket.scrub_state != SCRUB_READ_STATE)
        @(negedge core_clk);
      dut.u_bucket.scrub_wait = 5'd8;
    end
    wait_accepted(arrival);
    placed = header_cycle[arrival % RING] == lock_cycle + offset;
    while (dut.u_bucket.scrub_locked || dut.u_bucket.scrub_state != 0)
      @(negedge core_clk);
    wait_cycles(10);

    // N held while the scrub erased the word, after which N took a tail that was not live (head word)
    // or not valid (tail row) on the scrubbed memory
    slot = arrival % RING;
    zeroed = scrub_zero_writes > zeros_before && scrub_zero_word == word;
    if (on_tail)
      held = swap_hold_cycles[slot] > 0 && !(on_tag ? tail_valid_tag[slot] : tail_valid_source[slot]);
    else
      held = scrub_hold_cycles[slot] > 0 && !(on_tag ? tail_live_tag[slot] : tail_live_source[slot]);
    held &= zeroed && (!first || scrub_first_reads > firsts_before);
    waited = scrub_lock_waits > waits_before;

    after = header_on_chains(context_id, index, index);
    wait_accepted(send_header(after));
    // the appends lag their acceptance, and a probe ahead of M's append would still find N
    wait_cycles(2);
    while (!dut.u_append.idle)
      @(negedge core_clk);
    wait_cycles(10);
    misses_before = misses;
    probe_both(fresh, misses, probes);
    probe_both(after, misses, probes);
    for (int k = 0; k < 2; k++)
      wait_done(send_request(fresh, BY_CONTEXT, OP_RECEIVE));
    claim_all();
    races = int'(scrub_races - races_before);
    lost = misses != misses_before || races != 0;
    if (lost)
      $display("scrub hold, %s %s word %0d%s: N accepted %0d cycles from the lock, swap held %0d cycles, tail stage held %0d cycles, word erased %0d: %0d probes missed, %0d scrub races",
               on_tag ? "tag" : "source", on_tail ? "tail" : "head", word, first ? ", scrub first" : "", offset,
               swap_hold_cycles[slot], scrub_hold_cycles[slot], zeroed, misses - misses_before, races);
  endtask

  // Four sets of rounds by scrub word, one for each row kind of each memory: the source head words that
  // the scrub reaches on its own, then the source tail rows of indices 96 on, the tag head words of
  // indices 30 on and the tag tail rows of indices 90 on. The scrub takes 513 cycles a word and reaches
  // the tail rows on its own only after about 66,000 cycles, so the last three sets move it to their
  // words with SCRUB_LEAD cycles left on its timer. Each memory is met in both halves of its index range.
  // Each set runs its rounds with the scrub's read in its usual rank, then again with the read first.
  task automatic scrub_holds_append();
    bit [15:0] context_id;
    int misses;
    int probes;
    int races;
    int placed_total;
    int waited_total;
    int held_count[2][2][2];
    int set_rounds[4];
    bit [8:0] first_word[4];
    bit [8:0] last_word[4];
    bit [8:0] set_start[4];
    string set_name[4];
    string variant_name[2];
    string held_map;
    int errors_before;
    bit placed;
    bit held;
    bit waited;
    bit lost;
    int round_races;
    bit [8:0] word;
    bit [8:0] target;
    bit each_held;
    bit good;
    string rows;
    string holds;
    string summary;

    set_name = '{"source heads", "source tails", "tag heads", "tag tails"};
    variant_name = '{"scrub read in rank", "scrub read first"};
    set_start = '{9'd0, 9'd224, 9'd286, 9'd474};
    errors_before = report.errors;
    context_id = 16'h0D60;
    misses = 0;
    probes = 0;
    races = 0;
    placed_total = 0;
    waited_total = 0;
    held_count = '{'{'{0, 0}, '{0, 0}}, '{'{0, 0}, '{0, 0}}};
    set_rounds = '{0, 0, 0, 0};
    settle("scrub hold");
    for (int set = 0; set < 4; set++) begin
      for (int variant = 0; variant < 2; variant++) begin
        bit [8:0] base;
        bit [8:0] start_word;
        longint last_tail;
        bit [127:0] header;

        // stale tails on the set's chains: appended, claimed, then the oldest end moved into a later block
        wait_quiet();
        base = set == 0 ? dut.u_bucket.scrub_word : set_start[set];
        for (int k = 0; k < (set == 0 ? 2 * SCRUB_ROUNDS : SCRUB_ROUNDS); k++) begin
          bit [6:0] index;
          index = base[6:0] + 7'(k);
          header = header_on_chains(16'h0D5E, index, index);
          last_tail = send_header(header);
          autoclaim[last_tail] = 1;
        end
        while (push_sequence / 64 == last_tail / 64 || push_sequence % 64 < 8) begin
          int spacer;
          spacer = random_below(32);
          header = header_on_chains(16'h0D5F, base[6:0] + 7'd64 + spacer[6:0], base[6:0] + 7'd64 + spacer[6:0]);
          autoclaim[send_header(header)] = 1;
        end
        claim_all();
        wait_compacted("scrub hold", 4000);

        held_map = "";
        start_word = base;
        for (int round = 0; round < SCRUB_ROUNDS; round++) begin
          int offset;
          offset = SCRUB_OFFSET_FIRST + round;
          target = base + 9'(round);
          scrub_round(set != 0, target, variant == 1, offset, context_id + 16'(round), misses, probes, placed, held,
                      waited, lost, round_races, word);
          races += round_races;
          placed_total += placed;
          waited_total += waited;
          if (set_rounds[set] == 0)
            first_word[set] = word;
          if (round == 0)
            start_word = word;
          last_word[set] = word;
          set_rounds[set]++;
          held_count[word[8]][word[7]][variant] += held;
          held_map = {held_map, $sformatf(" %0d", lost ? 2 : held)};
        end
        $display("scrub hold, %s, words %0d on, %s: by offset %0d to %0d from the lock, 1 held, 2 lost:%s",
                 set_name[set], start_word, variant_name[variant], SCRUB_OFFSET_FIRST, SCRUB_OFFSET_LAST, held_map);
      end
      context_id += 16'h10;
    end

    // each row kind of each memory needs a held round with the scrub's read in rank and first
    each_held = 1;
    rows = "";
    holds = "";
    for (int set = 0; set < 4; set++) begin
      if (set > 0) begin
        rows = {rows, ", "};
        holds = {holds, ", "};
      end
      rows = {rows, $sformatf("%0d rounds on words %0d to %0d", set_rounds[set], first_word[set], last_word[set])};
      each_held &= held_count[set / 2][set % 2][0] > 0 && held_count[set / 2][set % 2][1] > 0;
      holds = {holds, $sformatf("%0d/%0d on %s", held_count[set / 2][set % 2][0], held_count[set / 2][set % 2][1],
                                set_name[set])};
    end
    good = report.errors == errors_before && misses == 0 && races == 0 && each_held
           && placed_total == 8 * SCRUB_ROUNDS;
    summary = $sformatf("%0d of %0d probes by source and by tag find the entries appended %0d to %0d cycles from the scrub's lock of their chain's index, and the entry after them, in %s (words 0 to 127 source heads, 128 to 255 source tails, 256 to 383 tag heads, 384 to 511 tag tails); %0d of %0d entries accepted as planned; rounds in which the entry waited while the scrub erased the word, in the tail stage on a head word or with its swap in the prepare stage on a tail row (scrub read in rank/first): %s; %0d rounds in which the scrub's lock waited on the entry; %0d scrub races",
                        probes - misses, probes, SCRUB_OFFSET_FIRST, SCRUB_OFFSET_LAST, rows, placed_total,
                        8 * SCRUB_ROUNDS, holds, waited_total, races);
    if (!good)
      $display("CHECK scrub-holds-append failed: %s", summary);
    check(good, "scrub-holds-append", summary);
  endtask
`endif

  // compactor

  task automatic test_compact();
    int errors_before;
    string only;

    // +check=NAME runs one splice rule check alone, so that it can be tried on a relaxed copy of the RTL
    if ($value$plusargs("check=%s", only)) begin
      splice_rule_checks(only);
      return;
    end

    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 128;

    // a one-entry chain emptied by a receive while a header extends it
    errors_before = report.errors;
    for (int offset = -3; offset <= 12; offset++) begin
      bit [127:0] only;
      bit [127:0] next;
      bit [127:0] after;
      longint arrival;
      longint start;
      longint serial[4];
      bit [15:0] context_id;
      context_id = 16'h0C00 + offset + 3;
      only = header_on_random_chains(context_id, 0, 0, 128);
      next = new_header(context_id, header_source(only), header_tag(only));
      after = new_header(context_id, header_source(only), header_tag(only));
      wait_quiet();
      wait_compacted("one-entry chain", 4000);
      arrival = send_header(only);
      wait_accepted(arrival);
      wait_cycles(40);
      start = cycle + 4;
      serial[0] = send_request(only, BY_KEY, OP_RECEIVE, start);
      arrival = send_header(next, start + offset);
      void'(send_header(after, start + offset + 16));
      wait_accepted(arrival + 1);
      serial[1] = send_request(next, BY_SOURCE, OP_PROBE, cycle + 4);
      serial[2] = send_request(next, BY_TAG, OP_RECEIVE, cycle + 10);
      serial[3] = send_request(after, BY_SOURCE, OP_RECEIVE, cycle + 30);
      for (int i = 0; i < 4; i++)
        wait_done(serial[i]);
      if (!(result_found(serial[1]) && result_found(serial[2]) && result_found(serial[3])))
        fail($sformatf("one-entry chain: header %0d cycles after the receive was lost", offset));
    end
    check(report.errors == errors_before, "R3",
          "receive and header on a one-entry chain at offsets -3 to 12: the new entry and the next are found");
    check(report.errors == errors_before, "S1",
          "a chain whose only entry is the oldest tombstone is extended while the compactor retires it");

    // the same with a search standing on the entry, so the compactor must retry
    errors_before = report.errors;
    for (int offset = 0; offset <= 15; offset++)
      for (int lag = 1; lag <= 2; lag++)
        retry_reread(16'h0C20 + 2 * offset + lag - 1, offset, lag);
    check(report.errors == errors_before, "retry-reread",
          "a one-entry chain extended while a search stands on its claimed entry, header 0 to 15 cycles after the claim: the new entry stays reachable on both chains");

    // interior tombstones spliced out
    errors_before = report.errors;
    begin
      bit [127:0] chain[10];
      bit [23:0] source;
      bit [15:0] context_id;
      context_id = 16'h0C40;
      source = random32();
      for (int i = 0; i < 10; i++)
        chain[i] = new_header(context_id, source, tag_on_chain(context_id, random32(), 5));
      wait_quiet();
      for (int i = 0; i < 10; i++)
        void'(send_header(chain[i]));
      wait_accepted(push_sequence - 1);
      wait_cycles(40);
      foreach (chain[i])
        if (i == 2 || i == 3 || i == 5 || i == 7)
          void'(send_request(chain[i], BY_KEY, OP_RECEIVE));
      wait_quiet();
      wait_cycles(100);
      for (int i = 9; i >= 0; i--) begin
        void'(send_request(chain[i], BY_KEY, OP_PROBE));
        void'(send_request(chain[i], BY_TAG, OP_PROBE));
      end
      wait_quiet();
      void'(send_request(chain[0], BY_SOURCE, OP_RECEIVE));
      void'(send_request(chain[9], BY_KEY, OP_RECEIVE));
      void'(send_request(chain[4], BY_TAG, OP_RECEIVE));
      claim_all();
    end
    check(report.errors == errors_before, "interior-splice",
          "probes on source and tag chains after interior claims see exactly the live entries");

    // a chain left dormant while the log wraps its slots
    errors_before = report.errors;
    begin
      bit [127:0] dormant[3];
      bit [15:0] context_id;
      longint serial[3];
      context_id = 16'h0C77;
      dormant[0] = header_on_chains(context_id, 5, 6);
      for (int i = 1; i < 3; i++)
        dormant[i] = new_header(context_id, header_source(dormant[0]), header_tag(dormant[0]));
      feeder_source_base = 8;
      feeder_tag_base = 8;
      feeder_spread = 120;
      wait_accepted(send_header(dormant[0]));
      serial[0] = send_request(dormant[0], BY_KEY, OP_RECEIVE, cycle + 2);
      for (int i = 0; i < 1100; i++)
        void'(send_filler(1));
      wait_accepted(push_sequence - 1);
      void'(send_header(dormant[1]));
      void'(send_header(dormant[2]));
      wait_accepted(push_sequence - 1);
      serial[1] = send_request(dormant[1], BY_SOURCE, OP_RECEIVE, cycle + 20);
      serial[2] = send_request(dormant[2], BY_TAG, OP_RECEIVE, cycle + 22);
      for (int i = 0; i < 3; i++)
        wait_done(serial[i]);
      if (!(result_found(serial[0]) && result_found(serial[1]) && result_found(serial[2])))
        fail("dormant chain: a header was missed after the log wrapped");
    end
    check(report.errors == errors_before, "R8-dormant-slots",
          "a chain idle for 1,100 appends is found empty and extended correctly");

    settle("compact dormant chain");
    splice_sweep(0);
    front_claim_sweep();
    splice_rule_checks("");
    waiting_tail_sweep();

    settle("compact");
    check_counters_exact("compact", model.headers);
  endtask

  // Entry E is the oldest and the only entry of its chains. A receive claims it, header N extends
  // both chains, and a probe for N accepted just behind N reads E as its chain end and waits there,
  // which holds the compactor off E while N is linked behind it.
  task automatic retry_reread(bit [15:0] context_id, int offset, int lag);
    bit [127:0] only;
    bit [127:0] next;
    longint arrival;
    longint start;
    longint serial[4];

    only = header_on_random_chains(context_id, 0, 0, 128);
    next = new_header(context_id, header_source(only), header_tag(only));
    wait_quiet();
    wait_compacted("retry-reread", 4000);
    wait_accepted(send_header(only));
    wait_cycles(40);

    start = cycle + 4;
    serial[0] = send_request(only, BY_KEY, OP_RECEIVE, start);
    arrival = send_header(next, start + offset);
    serial[1] = send_request(next, BY_SOURCE, OP_PROBE, start + offset + lag);
    wait_done(serial[0]);
    wait_done(serial[1]);
    if (header_cycle[arrival % RING] != start + offset || accept_cycle_of[serial[1]] - header_cycle[arrival % RING] != lag)
      fail($sformatf("retry-reread: header at %0d and probe %0d cycles behind it, wanted %0d and %0d",
                     header_cycle[arrival % RING] - start, accept_cycle_of[serial[1]] - header_cycle[arrival % RING],
                     offset, lag));

    // once the compactor has passed E, N must be reached from both heads
    wait_cycles(60);
    serial[2] = send_request(next, BY_TAG, OP_PROBE);
    serial[3] = send_request(next, BY_SOURCE, OP_RECEIVE, cycle + 4);
    wait_done(serial[2]);
    wait_done(serial[3]);
    if (!(result_found(serial[1]) && result_found(serial[2]) && result_found(serial[3])))
      fail($sformatf("retry-reread: header %0d cycles after the claim, probe %0d behind it: found %0d %0d %0d",
                     offset, lag, result_found(serial[1]), result_found(serial[2]), result_found(serial[3])));
    claim_all();
  endtask

  // resets

  // places a core reset at one phase of a transfer
  task automatic core_reset_at(int phase, int hold, bit keep_offers, output bit placed);
    longint start;
    placed = 0;
    start = cycle;
    case (phase)
      0, 3, 6: begin
        // valid and ready high: assert just before the edge that would transfer
        do @(negedge core_clk);
        while (!(phase == 0 ? hdr_valid && hdr_ready : phase == 3 ? req_valid && req_ready : res_valid && res_ready)
               && cycle - start < 4000);
        #(core_period / 2.0 - 0.002);
      end
      1, 4, 7: begin
        // just after a transfer edge
        forever begin
          @(core_sampled);
          if (phase == 1 ? header_fire : phase == 4 ? request_fire : result_fire)
            break;
          if (cycle - start > 4000)
            break;
        end
        #0.002;
      end
      default: begin
        // offered and waiting, mid-cycle
        do @(negedge core_clk);
        while (!(phase == 2 ? hdr_valid && !hdr_ready : phase == 5 ? req_valid && !req_ready : res_valid && !res_ready)
               && cycle - start < 4000);
        #(core_period / 4.0);
      end
    endcase
    placed = cycle - start < 4000;
    assert_core_reset(keep_offers);
    repeat (hold) @(negedge core_clk);
  endtask

  task automatic test_reset_core();
    string phase_name[9];
    bit placed;
    bit [31:0] value;
    bit completed;
    int errors_before;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;

    phase_name[0] = "header offered and ready";
    phase_name[1] = "header just transferred";
    phase_name[2] = "header offered, not ready";
    phase_name[3] = "request offered and ready";
    phase_name[4] = "request just transferred";
    phase_name[5] = "request offered, not ready";
    phase_name[6] = "result valid and ready";
    phase_name[7] = "result just transferred";
    phase_name[8] = "result valid, not ready";
    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 16;
    autoclaim_lag = 30;

    // alone, with nothing in flight
    errors_before = report.errors;
    csr_write_register(REG_SCRATCH, 32'hC0DE_0001);
    wait_cycles(5);
    assert_core_reset(0);
    wait_cycles(3);
    fork
      release_core_reset("idle reset");
      begin
        bit [31:0] sweeping;
        longint done_cycle;
        longint release_cycle;
        longint ready_seen;
        wait (core_rst_n === 1'b1);
        release_cycle = cycle;
        csr_read(REG_STATUS, sweeping);
        done_cycle = cycle;
        wait (hdr_ready === 1'b1);
        ready_seen = cycle;
        if (done_cycle < ready_seen - 1 && sweeping[20])
          fail($sformatf("STATUS ready bit set %0d cycles before hdr_ready rose", ready_seen - done_cycle));
        if (sweeping != 0 && !sweeping[20])
          fail($sformatf("STATUS %h during the sweep", sweeping));
        $display("STATUS read offered at release: %h, acknowledged %0d cycles after release, ready after %0d",
                 sweeping, done_cycle - release_cycle, ready_seen - release_cycle);
      end
    join
    read_status(occupancy, fifo_level, busy, ready);
    csr_read(REG_SCRATCH, value);
    check(report.errors == errors_before && ready && value == 0 && occupancy == 0, "reset-core-idle",
          $sformatf("ready after release, STATUS ready %0d, SCRATCH cleared (%h)", ready, value));

    for (int phase = 0; phase < 9; phase++) begin
      bit [127:0] header;
      longint serial;
      longint arrival;
      errors_before = report.errors;
      csr_write_register(REG_SCRATCH, 32'h5A5A_0000 + phase);
      res_ready_percent = phase == 8 ? 20 : 60;
      // Appends outrun the feeder, so a header waits at a low hdr_ready only once the log is full of
      // unclaimed fillers.
      feeder_claims = phase != 2;
      feeder_depth = phase == 2 ? 12 : 3;
      feeder_on = 1;
      prober_on = 1;
      prober_percent = phase == 5 ? 100 : 40;
      wait_cycles(200);
      res_ready_hold_low = phase == 5;
      core_reset_at(phase, 1 + phase % 3 * 7, phase % 2, placed);
      res_ready_hold_low = 0;
      feeder_on = 0;
      prober_on = 0;
      res_ready_percent = 100;

      // a header and its receive offered from the first cycle after release
      header = random_header(16'h0E00 + phase);
      arrival = send_header(header);
      serial = send_request(header, BY_KEY, OP_RECEIVE);
      release_core_reset(phase_name[phase]);
      wait_done(serial);
      if (!done_found[serial] && model.is_live(arrival))
        serial = send_request(header, BY_SOURCE, OP_RECEIVE);
      wait_quiet();
      settle(phase_name[phase]);
      csr_read(REG_SCRATCH, value);
      if (value != 0)
        fail($sformatf("SCRATCH reads %h after a core reset", value));
      check_counters_exact(phase_name[phase], model.headers);
      check(report.errors == errors_before && placed, "R7-core",
            $sformatf("core reset with %s: no transfer while asserted, nothing from before survives", phase_name[phase]));
    end

    // a register write outstanding across a core reset completes after it
    errors_before = report.errors;
    fork
      begin
        bit [31:0] unused;
        csr_access(1, REG_SCRATCH, 32'h1234_5678, unused, completed);
      end
      begin
        wait (csr_req === 1'b1);
        @(negedge core_clk);
        if (csr_ack === 1'b1)
          fail("register write acknowledged before the core reset could be placed");
        assert_core_reset(0);
        wait_cycles(60);
        release_core_reset("register write across a core reset");
      end
    join
    csr_read(REG_SCRATCH, value);
    check(report.errors == errors_before && completed && value == 32'h1234_5678, "reset-core-register-write",
          $sformatf("write offered before a core reset completes after it and holds (%h)", value));

    // a counter read across a core reset returns the value after it
    errors_before = report.errors;
    feeder_claims = 1;
    for (int i = 0; i < 10; i++)
      void'(send_filler(1));
    wait_quiet();
    fork
      begin
        csr_access(0, REG_HEADERS, 0, value, completed);
      end
      begin
        wait (csr_req === 1'b1);
        @(negedge core_clk);
        assert_core_reset(0);
        wait_cycles(60);
        release_core_reset("register read across a core reset");
      end
    join
    check(report.errors == errors_before && completed && value == 0, "reset-core-register-read",
          $sformatf("HEADERS read across a core reset returns %0d", value));

    // the reset placed at each csr_clk cycle of an access
    errors_before = report.errors;
    for (int delay = 0; delay < 6; delay++)
      for (int write = 0; write < 2; write++) begin
        longint headers_before;
        int acknowledged_early;
        longint fall_edge;
        bit [31:0] unused;
        feeder_claims = 1;
        for (int i = 0; i < 5; i++)
          void'(send_filler(1));
        wait_quiet();
        csr_write_register(REG_SCRATCH, 32'hAB00_0000);
        headers_before = model.headers;
        acknowledged_early = 0;
        completed = 0;
        fall_edge = 0;
        fork
          begin
            csr_access(write, write ? REG_SCRATCH : REG_HEADERS, 32'hCD00_0000 + delay, value, completed);
          end
          begin
            wait (csr_req === 1'b1);
            repeat (delay) @(posedge csr_clk);
            @(negedge core_clk);
            #(core_period / 4.0);
            if (!completed) begin
              fall_edge = csr_cycle;
              assert_core_reset(0);
              wait_cycles(40);
              if (completed) begin
                acknowledged_early = 1;
                if (csr_completed_cycle > fall_edge + 3)
                  fail($sformatf("register access acknowledged %0d csr_clk edges into a core reset",
                                 csr_completed_cycle - fall_edge));
              end
              release_core_reset("core reset during a register access");
            end
          end
        join
        if (!completed)
          fail("register access lost across a core reset");
        if (write) begin
          csr_read(REG_SCRATCH, value);
          if (value != 32'hCD00_0000 + delay && !(acknowledged_early && value == 0))
            fail($sformatf("SCRATCH %h after a write %s a core reset", value,
                           acknowledged_early ? "acknowledged during" : "completed after"));
        end else if (acknowledged_early ? value != headers_before : value != 0) begin
          fail($sformatf("HEADERS read %s a core reset returns %0d (before the reset %0d)",
                         acknowledged_early ? "acknowledged during" : "completed after", value, headers_before));
        end
        $display("register %s with the core reset %0d cycles into it: %s", write ? "write" : "read", delay,
                 !acknowledged_early ? "completed after the reset"
                 : csr_completed_cycle <= fall_edge ? "acknowledged before the reset"
                 : "acknowledged during the reset");
      end
    check(report.errors == errors_before, "reset-core-register-sweep",
          "core reset placed at each cycle of a register read and write: old value inside the window, new value after");
    read_reload_sweep();
    stale_ack_sweep();
    settle("reset_core end");
  endtask

  task automatic test_reset_csr();
    bit [31:0] value;
    bit [31:0] previous;
    bit completed;
    int errors_before;
    string csr_phase_name[3];

    csr_phase_name[0] = "while waiting";
    csr_phase_name[1] = "in the acknowledge cycle";
    csr_phase_name[2] = "after completion";

    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 32;
    feeder_claims = 1;
    autoclaim_lag = 20;
    res_ready_percent = 80;
    feeder_on = 1;
    prober_on = 1;
    prober_percent = 40;

    // alone, and an access in the first cycle after release
    errors_before = report.errors;
    csr_write_register(REG_SCRATCH, 32'h0BAD_F00D);
    @(negedge csr_clk);
    assert_csr_reset();
    repeat (3) @(negedge csr_clk);
    csr_rst_n = 1'b1;
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = REG_ID;
    begin
      int waited;
      waited = 0;
      forever begin
        @(csr_sampled);
        if (csr_ack_sampled) begin
          value = csr_rdata_sampled;
          break;
        end
        if (++waited > CSR_TIMEOUT) begin
          fail("no acknowledge for an access offered right after a register reset");
          break;
        end
      end
      csr_req <= #(DRIVE) 1'b0;
      @(negedge csr_clk);
    end
    csr_read(REG_SCRATCH, previous);
    if (previous != 32'h0BAD_F00D)
      fail($sformatf("SCRATCH %h after a register reset, expected it kept", previous));
    check(report.errors == errors_before && value == ID_VALUE, "reset-csr-first-cycle",
          $sformatf("ID read offered in the first cycle after release returns %h, SCRATCH kept", value));

    // an access offered while the reset is asserted completes after release
    errors_before = report.errors;
    @(negedge csr_clk);
    assert_csr_reset();
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = REG_SCRATCH;
    repeat (3) @(negedge csr_clk);
    csr_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      value = 0;
      forever begin
        @(csr_sampled);
        if (csr_ack_sampled) begin
          value = csr_rdata_sampled;
          break;
        end
        if (++waited > CSR_TIMEOUT) begin
          fail("no acknowledge for an access offered during a register reset");
          break;
        end
      end
      csr_req <= #(DRIVE) 1'b0;
      @(negedge csr_clk);
    end
    check(report.errors == errors_before && value == 32'h0BAD_F00D, "reset-csr-offered-during",
          $sformatf("SCRATCH read offered during a register reset completes after release with %h", value));

    for (int phase = 0; phase < 3; phase++) begin
      bit [31:0] written;
      errors_before = report.errors;
      csr_read(REG_SCRATCH, previous);
      written = 32'h7700_0000 + phase;
      fork
        begin
          bit [31:0] unused;
          csr_access(1, REG_SCRATCH, written, unused, completed);
        end
        begin
          wait (csr_req === 1'b1);
          case (phase)
            // waiting for the acknowledge
            0: begin
              @(posedge csr_clk);
              #0.002;
            end
            // acknowledge high, just before the edge that would complete
            1: begin
              wait (csr_ack === 1'b1);
              @(negedge csr_clk);
              #(csr_period / 2.0 - 0.002);
            end
            // just after completion
            default: begin
              wait (csr_ack === 1'b1);
              @(posedge csr_clk);
              #0.002;
            end
          endcase
          assert_csr_reset();
          repeat (2) @(negedge csr_clk);
          release_csr_reset();
        end
      join
      csr_read(REG_SCRATCH, value);
      if (phase < 2 && completed)
        fail("a register access completed after csr_rst_n was asserted");
      if (phase == 2 && value != written)
        fail($sformatf("SCRATCH %h after a completed write of %h", value, written));
      if (value != written && value != previous)
        fail($sformatf("SCRATCH %h after an abandoned write of %h over %h", value, written, previous));
      check(report.errors == errors_before, "R7-csr",
            $sformatf("register reset %s: no completion after assertion, SCRATCH %h", csr_phase_name[phase], value));
    end

    // the core side carried on
    errors_before = report.errors;
    wait_cycles(500);
    feeder_on = 0;
    prober_on = 0;
    res_ready_percent = 100;
    wait_quiet();
    settle("reset_csr");
    check_counters_exact("across register resets", model.headers);
    check(report.errors == errors_before, "reset-csr-core-untouched", "core traffic and counters unaffected");
  endtask

  // backpressure

  task automatic test_backpressure();
    bit [127:0] header;
    longint serial;
    longint start;
    int errors_before;
    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 64;
    feeder_claims = 1;
    autoclaim_lag = 10;

    // valid must not wait for ready
    errors_before = report.errors;
    res_ready_hold_low = 1;
    header = random_header(16'h0B00);
    void'(send_header(header));
    wait_cycles(40);
    serial = send_request(header, BY_KEY, OP_PROBE);
    start = cycle;
    while (res_valid !== 1'b1 && cycle - start < 100)
      @(negedge core_clk);
    if (res_valid !== 1'b1)
      fail("res_valid did not rise while res_ready was low");
    wait_cycles(50);
    res_ready_hold_low = 0;
    wait_done(serial);
    claim_all();
    check(report.errors == errors_before, "res-valid-independent", "res_valid rises and holds with res_ready low");

    // with results held back, requests stop once every walker waits
    errors_before = report.errors;
    begin
      longint accepted_before;
      longint accepted_stalled;
      res_ready_hold_low = 1;
      wait_cycles(4);
      accepted_before = model.requests;
      for (int i = 0; i < 40; i++)
        void'(send_request(header, BY_TAG, OP_PROBE));
      wait_cycles(300);
      accepted_stalled = model.requests - accepted_before;
      if (req_ready === 1'b1)
        fail("req_ready still high after 300 cycles with res_ready low");
      // each walker, then the result register and its spare entry, takes one
      if (accepted_stalled > WALKERS + 2)
        fail($sformatf("%0d requests accepted with res_ready held low, at most %0d allowed",
                       accepted_stalled, WALKERS + 2));
      res_ready_hold_low = 0;
      wait_quiet();
      check(report.errors == errors_before, "res-stall",
            $sformatf("%0d requests accepted with res_ready held low, then req_ready stayed low", accepted_stalled));
    end
    claim_all();

    // random and long stalls under traffic
    errors_before = report.errors;
    feeder_on = 1;
    prober_on = 1;
    prober_percent = 60;
    for (int step = 0; step < 6; step++) begin
      res_ready_percent = step % 2 ? 30 : 90;
      wait_cycles(500);
      res_ready_hold_low = 1;
      wait_cycles(step * 80);
      res_ready_hold_low = 0;
    end
    feeder_on = 0;
    prober_on = 0;
    res_ready_percent = 100;
    wait_quiet();
    settle("backpressure");
    check_counters_exact("backpressure", model.headers);
    check(report.errors == errors_before, "backpressure",
          "results stable while stalled, every accepted request answered once under random and long stalls");
  endtask

  // registers

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] patterns[6];
    bit [7:0] unmapped[24];
    int errors_before;
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;

    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    patterns[4] = 32'h8000_0001;
    patterns[5] = 32'h0123_4567;

    errors_before = report.errors;
    csr_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
    read_status(occupancy, fifo_level, busy, ready);
    if (occupancy != 0 || fifo_level != 0 || busy != 0 || !ready)
      fail($sformatf("STATUS at rest: occupancy %0d fifo %0d busy %0d ready %0d", occupancy, fifo_level, busy,
                     ready));
    csr_read(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads %h", value));
    csr_read(REG_SCRATCH, value);
    if (value != 0)
      fail($sformatf("SCRATCH reads %h after reset", value));
    for (int i = 0; i < 6; i++) begin
      csr_write_register(REG_SCRATCH, patterns[i]);
      csr_read(REG_SCRATCH, value);
      if (value != patterns[i])
        fail($sformatf("SCRATCH wrote %h read %h", patterns[i], value));
    end
    for (int i = 0; i < 12; i++)
      unmapped[i] = 9 + i;
    for (int i = 12; i < 23; i++)
      unmapped[i] = 21 + random_below(234);
    unmapped[23] = 8'hFF;
    foreach (unmapped[i])
      csr_write_register(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      csr_read(unmapped[i], value);
      if (value != 0)
        fail($sformatf("unmapped address 0x%02h reads %h", unmapped[i], value));
    end
    csr_read(REG_SCRATCH, value);
    if (value != patterns[5])
      fail($sformatf("SCRATCH changed to %h by writes elsewhere", value));
    csr_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h after writes elsewhere", value));
    for (int address = REG_ID; address <= REG_RECLAIMED; address++)
      csr_write_register(address, 32'h1357_9BDF);
    csr_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h after a write to it", value));
    check_counters_exact("after writes to read-only registers", 0);
    read_status(occupancy, fifo_level, busy, ready);
    if (occupancy != 0 || fifo_level != 0 || busy != 0 || !ready)
      fail("STATUS changed by a write to it");
    check(report.errors == errors_before, "register-map",
          "ID, STATUS, CONTROL, SCRATCH, unmapped addresses and writes to read-only registers");

    // accesses back to back with csr_req held high
    errors_before = report.errors;
    begin
      bit [7:0] burst_address[5];
      bit burst_write[5];
      bit [31:0] burst_data[5];
      bit [31:0] burst_expect[5];
      longint offer_edge;
      longint first_done;
      burst_address = '{REG_SCRATCH, REG_SCRATCH, REG_SCRATCH, REG_SCRATCH, REG_ID};
      burst_write = '{1, 0, 1, 0, 0};
      burst_data = '{32'h1111_2222, 0, 32'h3333_4444, 0, 0};
      burst_expect = '{0, 32'h1111_2222, 0, 32'h3333_4444, ID_VALUE};
      @(negedge csr_clk);
      offer_edge = csr_cycle + 1;
      first_done = 0;
      for (int i = 0; i < 5; i++) begin
        int waited;
        csr_write <= #(DRIVE) burst_write[i];
        csr_addr <= #(DRIVE) burst_address[i];
        csr_wdata <= #(DRIVE) burst_data[i];
        csr_req <= #(DRIVE) 1'b1;
        waited = 0;
        forever begin
          @(csr_sampled);
          if (csr_ack_sampled)
            break;
          if (++waited > CSR_TIMEOUT) begin
            fail("back-to-back access without an acknowledge");
            break;
          end
        end
        if (i == 0)
          first_done = csr_cycle;
        if (csr_rdata_sampled != burst_expect[i])
          fail($sformatf("back-to-back access %0d to 0x%02h returned %h, expected %h", i, burst_address[i],
                         csr_rdata_sampled, burst_expect[i]));
      end
      csr_req <= #(DRIVE) 1'b0;
      @(negedge csr_clk);
      $display("register access: first completed %0d csr_clk edges after its offer, five back to back in %0d",
               first_done - offer_edge, csr_cycle - offer_edge);
      if (first_done - offer_edge > 6)
        fail($sformatf("register access took %0d csr_clk edges", first_done - offer_edge));
    end
    check(report.errors == errors_before, "register-back-to-back",
          "five accesses with csr_req held high complete in order with the right data");

    // counters during traffic, then exact at rest
    errors_before = report.errors;
    feeder_context = 16'h0F0F;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 128;
    feeder_claims = 1;
    autoclaim_lag = 15;
    feeder_on = 1;
    prober_on = 1;
    prober_percent = 50;
    res_ready_percent = 70;
    for (int i = 0; i < 12; i++) begin
      check_counter_bounds(REG_HEADERS);
      check_counter_bounds(REG_REQUESTS);
      check_counter_bounds(REG_MATCHES);
      check_counter_bounds(REG_MISSES);
      csr_read(REG_RECLAIMED, value);
      if (value > model.headers)
        fail($sformatf("RECLAIMED %0d exceeds the %0d headers accepted", value, model.headers));
      read_status(occupancy, fifo_level, busy, ready);
      if (occupancy > LOG_ENTRIES || fifo_level > FIFO_ENTRIES || busy > 16 || !ready)
        fail($sformatf("STATUS during traffic: occupancy %0d fifo %0d busy %0d ready %0d", occupancy,
                       fifo_level, busy, ready));
      if (occupancy > model.next_sequence)
        fail($sformatf("STATUS occupancy %0d with %0d headers accepted", occupancy, model.next_sequence));
    end
    feeder_on = 0;
    prober_on = 0;
    res_ready_percent = 100;
    wait_quiet();
    settle("registers");
    check_counters_exact("registers", model.headers);
    check(report.errors == errors_before && model.headers > 0 && model.missed > 0 && model.matched > 0, "counters",
          "counters within bounds during traffic and exact at rest");

    // clearing
    errors_before = report.errors;
    csr_write_register(REG_CONTROL, 32'hFFFF_FFFE);
    check_counters_exact("after a write without bit 0", model.headers);
    csr_write_register(REG_CONTROL, 32'h0000_0001);
    model.clear_counters();
    check_counters_exact("after clear", 0);
    csr_read(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads %h after a clear", value));
    for (int i = 0; i < 20; i++)
      void'(send_filler(1));
    wait_quiet();
    settle("after clear");
    check_counters_exact("counting after clear", 20);
    check(report.errors == errors_before, "counter-clear", "CONTROL bit 0 clears the five counters and nothing else does");
  endtask

  // random

  task automatic test_random();
    bit [15:0] contexts[3];
    bit [23:0] sources[6];
    bit [31:0] tags[6];
    longint reset_at;
    longint end_at;
    bit [31:0] value;

    for (int i = 0; i < 3; i++)
      contexts[i] = random32();
    for (int i = 0; i < 6; i++) begin
      sources[i] = random32();
      tags[i] = random32();
    end
    reset_at = cycle + 3000 + random_below(4000);
    end_at = cycle + 14000;
    while (cycle < end_at) begin
      int pick;
      pick = random_below(100);
      // results may stall for long stretches, which keeps every walker busy
      if (pick < 2)
        res_ready_percent = random_below(5) == 0 ? 0 : 20 + random_below(81);
      if (header_queue.size() < 2 && random_below(100) < 30) begin
        int c;
        int s;
        int t;
        int lag;
        c = random_below(3);
        s = random_below(6);
        t = random_below(6);
        lag = random_below(4);
        void'(send_header(new_header(contexts[c], sources[s], tags[t]), cycle + lag));
      end
      if (request_queue.size() < 4 && random_below(100) < 40) begin
        bit [127:0] key;
        longint oldest;
        int kind;
        bit [1:0] op;
        int lag;
        oldest = model.oldest_live();
        if (oldest >= 0 && random_below(100) < 30) begin
          key = model.live[oldest];
        end else begin
          int c;
          int s;
          int t;
          c = random_below(3);
          s = random_below(6);
          t = random_below(6);
          key = new_header(contexts[c], sources[s], tags[t]);
        end
        kind = search_kind_random();
        if (random_below(100) < 70)
          op = OP_RECEIVE;
        else if (random_below(100) < 80)
          op = OP_PROBE;
        else
          op = 2'd2 + random_below(2);
        lag = random_below(3);
        void'(send_request(key, kind, op, cycle + lag));
      end
      if (pick == 50)
        check_counter_bounds(REG_REQUESTS);
      if (cycle >= reset_at && reset_at > 0) begin
        bit placed;
        int phase;
        int hold;
        bit keep_offers;
        phase = random_below(9);
        $display("random: core reset at phase %0d", phase);
        hold = 1 + random_below(20);
        keep_offers = random_below(2);
        core_reset_at(phase, hold, keep_offers, placed);
        release_core_reset("random reset");
        reset_at = 0;
      end
      @(negedge core_clk);
    end
    res_ready_percent = 100;
    settle("random");
    check_counters_exact("random", model.headers);
    csr_read(REG_ID, value);
    check(value == ID_VALUE && report.errors == 0, "random", $sformatf("seed %0d", seed));
  endtask

  // sequence wrap

  task automatic test_wrap();
    localparam longint WRAP = 64'd1 << 20;
    localparam int DORMANT = 8;
    bit [127:0] dormant[DORMANT];
    bit [127:0] revived[DORMANT];
    longint revive_at[DORMANT];
    longint serial[DORMANT];
    int errors_before;

    cycle_limit = 12000000;
    feeder_context = 16'h0F0F;
    feeder_source_base = 16;
    feeder_tag_base = 16;
    feeder_spread = 112;
    feeder_claims = 1;
    autoclaim_lag = 12;

    // dormant chains on indices 0 to 7, used once near sequence 0
    for (int i = 0; i < DORMANT; i++) begin
      dormant[i] = header_on_chains(16'h0707, i, i);
      revived[i] = new_header(16'h0707, header_source(dormant[i]), header_tag(dormant[i]));
      revive_at[i] = WRAP + i + 1 + i / 2;
    end
    for (int i = 0; i < DORMANT; i++) begin
      longint arrival;
      arrival = send_header(dormant[i]);
      autoclaim[arrival] = 1;
    end

    feeder_depth = 6;
    feeder_on = 1;
    for (int i = 0; i < DORMANT; i++) begin
      while (push_sequence < revive_at[i]) begin
        @(negedge core_clk);
        hold_oldest_from(WRAP - 8);
        if (model.next_sequence % 65536 == 0 && done_found.num() > 1000) begin
          done_found.delete();
          done_latency.delete();
          done_header.delete();
          accept_cycle_of.delete();
        end
      end
      feeder_on = 0;
      revive_with_probe(i, revived[i], i % 2 ? BY_TAG : BY_SOURCE);
      feeder_on = 1;
    end
    wait_accepted(push_sequence - 1);
    feeder_on = 0;
    wait_quiet();
    check_revival_probes(DORMANT);
    errors_before = report.errors;

    // +wrap_wrong_key asks for a source and a tag that were never sent, so that the check is seen to fail
    if ($test$plusargs("wrap_wrong_key"))
      for (int i = 0; i < DORMANT; i++) begin
        revived[i][88] = !revived[i][88];
        revived[i][56] = !revived[i][56];
      end
    for (int i = 0; i < DORMANT; i++)
      serial[i] = send_request(revived[i], i % 2 ? BY_TAG : BY_SOURCE, OP_RECEIVE);
    for (int i = 0; i < DORMANT; i++) begin
      wait_done(serial[i]);
      if (!result_found(serial[i]))
        fail($sformatf("header on a chain dormant since sequence %0d missed after the wrap", i));
    end
    check(report.errors == errors_before, "R8-wrap",
          $sformatf("%0d chains dormant across the 20-bit sequence wrap are found after it", DORMANT));
    settle("wrap");
  endtask

  // splice

  // One chain with claimed entries at its front, behind a live anchor that keeps the oldest end
  // still. Every entry has a key of its own on the chain. After the claims a search for a live
  // entry must see only the live entries ahead of it: 8 edges for the first, 2 more for the next.
  // Shape 0 puts the claimed entries first, shape 1 puts one live entry ahead of them and claims it
  // last.
  localparam int SPLICE_CYCLES = 8;

  int splice_misses;
  int splice_rounds;

  task automatic splice_round(int round, int kind, int claimed, int shape, bit traffic, output bit good);
    bit [15:0] splice_context;
    bit [127:0] anchor;
    bit [127:0] entry[$];
    int dead[$];
    int live[$];
    longint serials[$];
    longint probe_first;
    longint probe_second;
    longint latency_first;
    longint latency_second;

    good = 1;
    splice_context = 16'h5000 + round;
    anchor = header_on_chains(16'h5EFF, 100, 100);
    void'(send_header(anchor));

    if (shape == 1) begin
      live.push_back(entry.size());
      entry.push_back(0);
    end
    for (int k = 0; k < claimed; k++) begin
      dead.push_back(entry.size());
      entry.push_back(0);
    end
    live.push_back(entry.size());
    entry.push_back(0);
    live.push_back(entry.size());
    entry.push_back(0);
    foreach (entry[k]) begin
      if (kind == BY_SOURCE)
        entry[k] = header_on_chains(splice_context, round % 100, random_below(100));
      else
        entry[k] = header_on_chains(splice_context, random_below(100), round % 100);
      void'(send_header(entry[k]));
    end
    wait_accepted(push_sequence - 1);

    // the prober draws from the last eight headers, so it starts once the feeder has passed them
    if (traffic) begin
      feeder_claims = 1;
      feeder_on = 1;
      wait_accepted(push_sequence + 8);
      prober_on = 1;
    end
    wait_cycles(20);

    // claims of the entries at the front, the live one ahead last
    foreach (dead[k])
      serials.push_back(send_request(entry[dead[k]], BY_KEY, OP_RECEIVE));
    if (shape == 1)
      serials.push_back(send_request(entry[live[0]], BY_KEY, OP_RECEIVE));
    foreach (serials[k]) begin
      wait_done(serials[k]);
      if (!done_found[serials[k]])
        fail($sformatf("splice round %0d: claim %0d missed", round, k));
    end

    // the splice has SPLICE_CYCLES for each claimed entry; with traffic the searches drain first
    if (traffic) begin
      prober_on = 0;
      feeder_claims = 0;
      while (request_queue.size() > 0 || req_valid || model.in_flight() > 0 || deferred_claims.size() > 0)
        @(negedge core_clk);
      wait_cycles(64);
    end
    wait_cycles(SPLICE_CYCLES * serials.size());

    probe_first = send_request(entry[live[shape]], kind, OP_PROBE);
    wait_done(probe_first);
    latency_first = done_latency[probe_first];
    probe_second = send_request(entry[live[shape + 1]], kind, OP_PROBE);
    wait_done(probe_second);
    latency_second = done_latency[probe_second];
    if (!done_found[probe_first] || !done_found[probe_second] || latency_first > 8 || latency_second > 10) begin
      string chain_name;
      string beside;
      chain_name = "tag";
      if (kind == BY_SOURCE)
        chain_name = "source";
      beside = "";
      if (traffic)
        beside = ", with traffic";
      good = 0;
      splice_misses++;
      $display("splice round %0d (%s chain, %0d claimed, shape %0d%s): first live entry after %0d edges (limit 8), second after %0d (limit 10)",
               round, chain_name, serials.size(), shape, beside, latency_first, latency_second);
    end
    splice_rounds++;

    feeder_on = 0;
    wait_quiet();
    for (int k = shape; k < live.size(); k++)
      void'(send_request(entry[live[k]], BY_KEY, OP_RECEIVE));
    void'(send_request(anchor, BY_KEY, OP_RECEIVE));
    settle($sformatf("splice round %0d", round));
  endtask

  task automatic splice_sweep(bit traffic);
    int round;
    int misses_before;
    bit good;
    string check_name;
    string layout;

    feeder_context = 16'h0F0F;
    feeder_source_base = 112;
    feeder_tag_base = 112;
    feeder_spread = 16;
    feeder_depth = 3;
    autoclaim_lag = 12;
    autoclaim_kind = BY_KEY;
    prober_percent = 30;
    splice_misses = 0;
    splice_rounds = 0;
    round = traffic ? 16 : 0;

    for (int shape = 0; shape < 2; shape++) begin
      misses_before = splice_misses;
      for (int kind = BY_SOURCE; kind <= BY_TAG; kind++)
        for (int claimed = 1; claimed <= 4; claimed++) begin
          splice_round(round, kind, claimed, shape, traffic, good);
          round++;
        end
      check_name = "splice-front";
      layout = "1 to 4 claimed entries";
      if (shape == 1) begin
        check_name = "splice-behind-claimed-live";
        layout = "a live entry claimed after the 1 to 4 claimed entries behind it";
      end
      if (traffic)
        check_name = {check_name, "-traffic"};
      check(splice_misses == misses_before, check_name,
            $sformatf("%0d of 8 rounds on source and tag chains, with %s ahead of two live entries, reach the first in 8 edges and the second in 10",
                      8 - (splice_misses - misses_before), layout));
    end
  endtask

  // search just after a front claim

  // A receive claims A, the first entry of a chain whose next entry B is live, and a receive for B is
  // accepted 0 to 9 edges after the claim's result transfer, with no other search in flight. B is
  // then the first live entry of its chain, so it is held to 8 edges whether or not the splice is done.
  // A first round on each chain has no second receive and measures the claim's latency, so that the
  // second receive can be placed at a set edge after the transfer.
  localparam int FRONT_OFFSETS = 10;

  task automatic front_claim_sweep();
    int errors_before;
    int claim_latency;
    int worst;
    int misses;
    int other_chain;
    string chain_name;
    string by_offset;

    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++) begin
      errors_before = report.errors;
      chain_name = kind == BY_SOURCE ? "source" : "tag";
      claim_latency = 0;
      worst = 0;
      misses = 0;
      by_offset = "";
      for (int offset = -1; offset < FRONT_OFFSETS; offset++) begin
        bit [15:0] round_context;
        bit [127:0] anchor;
        bit [127:0] first;
        bit [127:0] second;
        longint claim;
        longint search;
        longint transfer;
        longint latency;
        int chain;

        round_context = 16'h5800 + kind * 16 + offset + 1;
        chain = 40 + offset + 1;
        anchor = header_on_chains(16'h58FF, 101, 101);
        other_chain = random_below(100);
        first = kind == BY_SOURCE ? header_on_chains(round_context, chain, other_chain)
                                  : header_on_chains(round_context, other_chain, chain);
        other_chain = random_below(100);
        second = kind == BY_SOURCE ? header_on_chains(round_context, chain, other_chain)
                                   : header_on_chains(round_context, other_chain, chain);
        wait_quiet();
        void'(send_header(anchor));
        void'(send_header(first));
        void'(send_header(second));
        wait_accepted(push_sequence - 1);
        wait_cycles(20);

        claim = send_request(first, kind, OP_RECEIVE, cycle + 4);
        if (offset >= 0)
          search = send_request(second, kind, OP_RECEIVE, cycle + 4 + claim_latency + offset);
        wait_done(claim);
        transfer = accept_cycle_of[claim] + done_latency[claim];
        if (!result_found(claim) || done_latency[claim] > 8)
          fail($sformatf("front claim on the %s chain: claim of the first entry found %0d after %0d edges, limit 8",
                         chain_name, result_found(claim), done_latency[claim]));
        if (offset < 0)
          claim_latency = done_latency[claim];

        if (offset >= 0) begin
          wait_done(search);
          latency = done_latency[search];
          if (accept_cycle_of[search] - transfer != offset)
            fail($sformatf("front claim on the %s chain: receive accepted %0d edges after the claim's transfer, wanted %0d",
                           chain_name, accept_cycle_of[search] - transfer, offset));
          if (!result_found(search))
            fail($sformatf("front claim on the %s chain: receive %0d edges after the claim's transfer missed",
                           chain_name, offset));
          by_offset = {by_offset, $sformatf(" %0d", latency)};
          if (latency > worst)
            worst = latency;
          if (latency > 8) begin
            misses++;
            $display("front claim on the %s chain: receive accepted %0d edges after the claim's transfer answered after %0d edges (limit 8)",
                     chain_name, offset, latency);
          end
        end
        settle($sformatf("front claim round %0d", offset));
      end
      $display("front claim on the %s chain: edges by offset 0 to %0d:%s", chain_name, FRONT_OFFSETS - 1, by_offset);
      $display("FIGURE front_claim_%s_latency_cycles %0d", chain_name, worst);
      check(report.errors == errors_before && misses == 0, kind == BY_SOURCE ? "P4-front-claim" : "P4-front-claim-tag",
            $sformatf("%0d of %0d receives for the next live entry of a %s chain, accepted 0 to %0d edges after the transfer of a claim of its first entry, answer within 8 edges, worst %0d",
                      FRONT_OFFSETS - misses, FRONT_OFFSETS, chain_name, FRONT_OFFSETS - 1, worst));
    end
  endtask

  // splice rules of the protocol models (M19 to M23)

  localparam int SPLICE_RULE_OFFSETS = 21;
  localparam int PASSED_BACKLOG = 7;
  localparam int FORWARD_OFFSETS = 24;
  localparam int FORWARD_COMPARE_FIRST = -2;
  localparam int FORWARD_COMPARE_LAST = 6;

  // A receive claims headers[claim_index]. A measuring round records the claim's latency, and any other
  // round sends a second receive for headers[search_index] `offset` edges after the claim's transfer.
  // A negative offset places it before the transfer, but never ahead of the claim's own acceptance.
  task automatic splice_rule_round(string check_name, bit measure, int offset, bit [127:0] headers[3],
                                   int claim_kind, int claim_index, int search_kind, int search_index,
                                   inout int claim_latency, inout int misses);
    longint claim;
    longint search;
    longint transfer;

    if (!measure && claim_latency + offset < 1)
      fail($sformatf("%s: receive at %0d edges from the claim's transfer would come before the claim", check_name,
                     offset));

    wait_quiet();
    foreach (headers[i])
      void'(send_header(headers[i]));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    claim = send_request(headers[claim_index], claim_kind, OP_RECEIVE, cycle + 4);
    if (!measure)
      search = send_request(headers[search_index], search_kind, OP_RECEIVE, cycle + 4 + claim_latency + offset);
    wait_done(claim);
    transfer = accept_cycle_of[claim] + done_latency[claim];
    if (!result_found(claim) || done_header[claim] != headers[claim_index])
      fail($sformatf("%s: the claim of header %0d did not return it", check_name, claim_index));
    if (measure)
      claim_latency = done_latency[claim];

    if (!measure) begin
      wait_done(search);
      if (accept_cycle_of[search] - transfer != offset)
        fail($sformatf("%s: receive accepted %0d edges after the claim's transfer, wanted %0d",
                       check_name, accept_cycle_of[search] - transfer, offset));
      // a live header lost by the block is never reclaimed, so the sweep ends here
      if (!result_found(search) || done_header[search] != headers[search_index]) begin
        misses++;
        $display("%s: receive %0d edges after the claim's transfer found %0d, not header %0d",
                 check_name, offset, result_found(search), search_index);
        return;
      end
    end
    settle($sformatf("%s round %0d", check_name, offset));
  endtask

  function automatic string rounds_summary(int rounds, int misses, int last);
    if (misses == 0)
      return $sformatf("%0d of %0d", rounds, rounds);
    return $sformatf("round %0d missed, %0d passed before it, of the", last, rounds - misses);
  endfunction

  // Header 0 has tag T1 and headers 1 and 2 tag T0, on one tag chain. A receive for T0 loads header 0
  // from the head and hops to header 1, so the splicer must leave the tag head, and a receive for T1
  // must still return header 0.
  task automatic splice_walked_flag_sweep();
    int errors_before;
    int claim_latency;
    int misses;
    int rounds;

    errors_before = report.errors;
    claim_latency = 0;
    misses = 0;
    rounds = 0;
    for (int offset = -1; offset < SPLICE_RULE_OFFSETS; offset++) begin
      bit [15:0] round_context;
      bit [31:0] tag_taken;
      bit [31:0] tag_passed;
      bit [127:0] headers[3];

      round_context = 16'h5900 + offset + 1;
      tag_passed = random_tag_on_chain(round_context, 60);
      do
        tag_taken = random_tag_on_chain(round_context, 60);
      while (tag_taken == tag_passed);
      for (int i = 0; i < 3; i++) begin
        bit [23:0] source;
        source = random_source_on_chain(round_context, 61 + i);
        headers[i] = new_header(round_context, source, i == 0 ? tag_passed : tag_taken);
      end
      splice_rule_round("splice-walked-flag", offset < 0, offset, headers, BY_TAG, 1, BY_TAG, 0, claim_latency, misses);
      if (offset >= 0)
        rounds++;
      if (misses > 0)
        break;
    end
    check(report.errors == errors_before && misses == 0, "splice-walked-flag",
          $sformatf("%s receives for tag T1, 0 to %0d edges after a receive for T0 claimed the entry behind T1's on their shared tag chain, return the T1 header",
                    rounds_summary(rounds, misses, rounds - 1), SPLICE_RULE_OFFSETS - 1));
  endtask

  // Headers 0 and 2 have source A and header 1 source B, all three tag T. A receive for B claims header
  // 1 from B's head, so the splicer reads the tag head, finds header 0 and must leave it.
  task automatic splice_other_compare_sweep();
    int errors_before;
    int claim_latency;
    int misses;
    int rounds;

    errors_before = report.errors;
    claim_latency = 0;
    misses = 0;
    rounds = 0;
    for (int offset = -1; offset < SPLICE_RULE_OFFSETS; offset++) begin
      bit [15:0] round_context;
      bit [23:0] source_a;
      bit [23:0] source_b;
      bit [31:0] tag;
      bit [127:0] headers[3];

      round_context = 16'h5940 + offset + 1;
      source_a = random_source_on_chain(round_context, 64);
      tag = random_tag_on_chain(round_context, 65);
      source_b = random_source_on_chain(round_context, 66);
      headers[0] = new_header(round_context, source_a, tag);
      headers[1] = new_header(round_context, source_b, tag);
      headers[2] = new_header(round_context, source_a, tag);
      splice_rule_round("splice-other-compare", offset < 0, offset, headers, BY_SOURCE, 1, BY_TAG, 0, claim_latency, misses);
      if (offset >= 0)
        rounds++;
      if (misses > 0)
        break;
    end
    check(report.errors == errors_before && misses == 0, "splice-other-compare",
          $sformatf("%s tag receives, 0 to %0d edges after a source receive claimed the second entry of their tag chain, return the first",
                    rounds_summary(rounds, misses, rounds - 1), SPLICE_RULE_OFFSETS - 1));
  endtask

  // Header 0 has source A and headers 1 and 2 source B, all three tag T. A receive for B claims header
  // 1 from B's head, so the splicer reads T's head, which names header 0. A tag receive whose search
  // starts in the cycle that read returns must not be forwarded the job's target, header 2.
  task automatic splice_forward_compare_sweep();
    int errors_before;
    int claim_latency;
    int misses;
    int rounds;
    string summary;

    errors_before = report.errors;
    claim_latency = 0;
    misses = 0;
    rounds = 0;
    for (int round = 0; round <= FORWARD_COMPARE_LAST - FORWARD_COMPARE_FIRST + 1; round++) begin
      bit measure;
      int offset;
      bit [15:0] round_context;
      bit [23:0] source_a;
      bit [23:0] source_b;
      bit [31:0] tag;
      bit [127:0] headers[3];

      measure = (round == 0);
      offset = FORWARD_COMPARE_FIRST + round - 1;
      round_context = 16'h59C0 + round;
      source_a = random_source_on_chain(round_context, 67);
      tag = random_tag_on_chain(round_context, 68);
      source_b = random_source_on_chain(round_context, 69);
      headers[0] = new_header(round_context, source_a, tag);
      headers[1] = new_header(round_context, source_b, tag);
      headers[2] = new_header(round_context, source_b, tag);
      splice_rule_round("splice-forward-compare", measure, offset, headers, BY_SOURCE, 1, BY_TAG, 0, claim_latency,
                        misses);
      if (!measure)
        rounds++;
      if (misses > 0)
        break;
    end
    if (misses == 0)
      summary = $sformatf("%0d of %0d", rounds, rounds);
    else
      summary = $sformatf("offset %0d missed, %0d passed before it, of the", FORWARD_COMPARE_FIRST + rounds - 1,
                          rounds - 1);
    check(report.errors == errors_before && misses == 0, "splice-forward-compare",
          $sformatf("%s tag receives, %0d to %0d edges from the transfer of a source receive's claim of the second entry of their tag chain, return the first",
                    summary, FORWARD_COMPARE_FIRST, FORWARD_COMPARE_LAST));
  endtask

  // Headers 0, 1 and 2 are the only entries of tag chain T, each on a source chain of its own, with the
  // log empty ahead of them. Receives claim the first entries of `backlog` source chains whose next
  // entry is set, then header 0 through T's head and header 1 through its source head. The claim of
  // header 0 so waits in the claim queue while the oldest end reclaims headers 0 and 1 and writes T's
  // head with header 2. A receive for T, `receive_at` edges after the receive of header 1 or once the
  // block is quiet (-1), must return header 2.
  task automatic splice_passed_round(string check_name, int round, int backlog, int receive_at,
                                     output bit missed);
    bit [15:0] round_context;
    bit [31:0] tag;
    bit [127:0] passed[3];
    bit [127:0] front[$];
    bit [127:0] behind[$];
    longint start;
    longint search;

    missed = 0;
    round_context = 16'h5980 + round;
    tag = random_tag_on_chain(round_context, 70);
    for (int i = 0; i < 3; i++) begin
      bit [23:0] source;
      source = random_source_on_chain(round_context, 71 + i);
      passed[i] = new_header(round_context, source, tag);
    end
    for (int i = 0; i < backlog; i++) begin
      front.push_back(header_on_chains(round_context, 80 + i, 90 + i));
      behind.push_back(header_on_chains(round_context, 80 + i, 100 + i));
    end

    wait_quiet();
    void'(send_header(passed[0]));
    void'(send_header(passed[1]));
    foreach (front[i])
      void'(send_header(front[i]));
    foreach (behind[i])
      void'(send_header(behind[i]));
    void'(send_header(passed[2]));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    start = cycle + 4;
    foreach (front[i])
      void'(send_request(front[i], BY_SOURCE, OP_RECEIVE, start + i));
    void'(send_request(passed[0], BY_TAG, OP_RECEIVE, start + backlog));
    void'(send_request(passed[1], BY_SOURCE, OP_RECEIVE, start + backlog + 1));
    if (receive_at < 0) begin
      wait_quiet();
      wait_cycles(40);
      search = send_request(passed[2], BY_TAG, OP_RECEIVE);
    end else begin
      search = send_request(passed[2], BY_TAG, OP_RECEIVE, start + backlog + 1 + receive_at);
    end
    wait_done(search);
    if (receive_at >= 0 && accept_cycle_of[search] != start + backlog + 1 + receive_at)
      fail($sformatf("%s: receive for T accepted %0d edges after the receive of header 1, wanted %0d", check_name,
                     accept_cycle_of[search] - start - backlog - 1, receive_at));
    if (!result_found(search) || done_header[search] != passed[2]) begin
      missed = 1;
      $display("%s: %0d claims ahead, receive for T at %0d: found %0d, not header 2", check_name, backlog,
               receive_at, result_found(search));
      return;
    end
    settle($sformatf("%s round %0d", check_name, round));
  endtask

  task automatic splice_passed_sweep();
    int errors_before;
    int rounds;
    bit missed;

    errors_before = report.errors;
    rounds = 0;
    missed = 0;
    for (int backlog = 0; backlog <= PASSED_BACKLOG && !missed; backlog++) begin
      splice_passed_round("splice-passed", backlog, backlog, -1, missed);
      rounds++;
    end
    check(report.errors == errors_before && !missed, "splice-passed",
          $sformatf("%s rounds with 0 to %0d claims queued ahead of a claim that the oldest end passes: a later receive for its tag returns the header appended behind it",
                    rounds_summary(rounds, missed, rounds - 1), PASSED_BACKLOG));
  endtask

  task automatic splice_forward_passed_sweep();
    int errors_before;
    int rounds;
    bit missed;

    errors_before = report.errors;
    rounds = 0;
    missed = 0;
    for (int receive_at = 1; receive_at <= FORWARD_OFFSETS && !missed; receive_at++) begin
      splice_passed_round("splice-forward-passed", PASSED_BACKLOG + receive_at, PASSED_BACKLOG, receive_at, missed);
      rounds++;
    end
    check(report.errors == errors_before && !missed, "splice-forward-passed",
          $sformatf("%s receives for the tag of a claim queued behind %0d others, 1 to %0d edges after the next claim, return the header appended behind both",
                    rounds_summary(rounds, missed, rounds), PASSED_BACKLOG, FORWARD_OFFSETS));
  endtask

  // front claim beside a reclaim on another row

  // A receive claims E, the first entry of a source chain whose next entry F is live, `lead` edges after
  // a receive that claims O, the oldest entry and the only one of its chains, so the oldest end works
  // O's rows while the splicer moves E's head. A receive for F follows `offset` edges after the transfer
  // of E's claim and, F being the first live entry of its chain, is held to 8 edges.
  localparam int RECLAIM_LEAD_FIRST = -3;
  localparam int RECLAIM_LEAD_LAST = 4;
  localparam int RECLAIM_OFFSETS = 5;

  task automatic reclaim_claim_round(int round, int lead, int offset, int claim_latency,
                                     output longint latency, output longint claim_edges);
    bit [15:0] round_context;
    bit [127:0] oldest;
    bit [127:0] anchor;
    bit [127:0] first;
    bit [127:0] second;
    longint start;
    longint reclaim;
    longint claim;
    longint search;

    round_context = 16'h5A00 + round;
    oldest = header_on_chains(round_context, 74, 75);
    anchor = header_on_chains(round_context, 76, 76);
    first = header_on_chains(round_context, 77, 78);
    second = header_on_chains(round_context, 77, 79);
    wait_quiet();
    void'(send_header(oldest));
    void'(send_header(anchor));
    void'(send_header(first));
    void'(send_header(second));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    // requests leave the queue in order, so the earlier of the two claims goes first
    start = cycle + 8;
    if (lead > 0) begin
      reclaim = send_request(oldest, BY_KEY, OP_RECEIVE, start);
      claim = send_request(first, BY_SOURCE, OP_RECEIVE, start + lead);
    end else begin
      claim = send_request(first, BY_SOURCE, OP_RECEIVE, start + lead);
      reclaim = send_request(oldest, BY_KEY, OP_RECEIVE, start);
    end
    if (offset >= 0)
      search = send_request(second, BY_SOURCE, OP_RECEIVE, start + lead + claim_latency + offset);
    wait_done(reclaim);
    wait_done(claim);
    claim_edges = done_latency[claim];
    if (!result_found(reclaim) || !result_found(claim))
      fail($sformatf("front claim beside a reclaim: a claim missed (lead %0d)", lead));
    if (accept_cycle_of[claim] - accept_cycle_of[reclaim] != lead)
      fail($sformatf("front claim beside a reclaim: claims %0d edges apart, wanted %0d",
                     accept_cycle_of[claim] - accept_cycle_of[reclaim], lead));
    latency = 0;
    if (offset >= 0) begin
      wait_done(search);
      latency = done_latency[search];
      if (accept_cycle_of[search] - accept_cycle_of[claim] - done_latency[claim] != offset)
        fail($sformatf("front claim beside a reclaim: receive accepted %0d edges after the claim's transfer, wanted %0d",
                       accept_cycle_of[search] - accept_cycle_of[claim] - done_latency[claim], offset));
      if (!result_found(search))
        fail($sformatf("front claim beside a reclaim: receive %0d edges after the claim's transfer missed", offset));
    end
    settle($sformatf("front claim beside a reclaim round %0d", round));
  endtask

  task automatic front_claim_reclaim_sweep();
    int errors_before;
    int claim_latency;
    int round;
    int rounds;
    int misses;
    int worst;
    longint latency;
    longint claim_edges;
    string by_offset;

    errors_before = report.errors;
    round = 0;
    rounds = 0;
    misses = 0;
    worst = 0;
    reclaim_claim_round(round++, RECLAIM_LEAD_LAST, -1, 0, latency, claim_edges);
    claim_latency = claim_edges;
    for (int lead = RECLAIM_LEAD_FIRST; lead <= RECLAIM_LEAD_LAST; lead++) begin
      if (lead == 0)
        continue;
      by_offset = "";
      for (int offset = 0; offset < RECLAIM_OFFSETS; offset++) begin
        reclaim_claim_round(round++, lead, offset, claim_latency, latency, claim_edges);
        rounds++;
        by_offset = {by_offset, $sformatf(" %0d", latency)};
        if (latency > worst)
          worst = latency;
        if (latency > 8)
          misses++;
      end
      $display("front claim beside a reclaim, claim %0d edges after the oldest's: edges by offset 0 to %0d:%s",
               lead, RECLAIM_OFFSETS - 1, by_offset);
    end
    check(report.errors == errors_before && misses == 0, "P4-front-claim-reclaim",
          $sformatf("%0d of %0d receives for the next live entry of a source chain, 0 to %0d edges after the transfer of a claim of its first entry made %0d to %0d edges from a claim of the oldest entry on other rows, answer within 8 edges, worst %0d",
                    rounds - misses, rounds, RECLAIM_OFFSETS - 1, RECLAIM_LEAD_FIRST, RECLAIM_LEAD_LAST, worst));
  endtask

  task automatic splice_rule_checks(string only);
    if (only == "" || only == "splice-walked-flag")
      splice_walked_flag_sweep();
    if (only == "" || only == "splice-other-compare")
      splice_other_compare_sweep();
    if (only == "" || only == "splice-forward-compare")
      splice_forward_compare_sweep();
    if (only == "" || only == "splice-passed")
      splice_passed_sweep();
    if (only == "" || only == "splice-forward-passed")
      splice_forward_passed_sweep();
    if (only == "" || only == "P4-front-claim-reclaim")
      front_claim_reclaim_sweep();
    if (only == "" || only == "claim-queue-burst")
      claim_burst_sweep(0);
    if (only == "" || only == "splice-front-claimed-path")
      front_path_sweep();
    if (only == "" || only == "splice-log-walk-front")
      log_claim_sweep();
    if (only == "" || only == "inner-splice-bank-rewrites")
      bank_rewrite_sweep();
    // in the sign-off runs too, so that the mutation check sees the inner splice
    if (only == "" || only == "inner-splice-walked")
      inner_splice_sweep(0);
    if (only == "" || only == "inner-splice-in-log")
      in_log_sweep();
    if (only == "" || only == "inner-splice-link-merge")
      link_merge_sweep();
    if (only == "" || only == "inner-splice-restart")
      restart_sweep();
    if (only == "" || only == "inner-splice-below-hops")
      below_hops_sweep();
  endtask

  // claim bursts

  // Each of `claims` entries E heads a source chain and a tag chain, with a live entry F behind it on the
  // source chain and G on the tag chain. Receives for every E are offered back to back, walking one
  // chain, so each claim also reads its other chain's head and holds the splicer for four cycles or more,
  // while claims arrive about one a cycle. Once the results are in and SPLICE_CYCLES have passed for each
  // claim, F and G are the first live entries of their chains and are held to 8 edges. A claim dropped
  // at a full claim queue leaves E ahead of both. A lone receive of a fresh header H, accepted `lag`
  // edges after the burst's last result, meets no other search, so the claims that still wait in the
  // splicer must not hold it past 8 edges either. The bench sees a result at the falling edge after its
  // transfer, so the lag is 2 at the least. With traffic, the traffic of the splice rounds runs until the
  // burst's results are in, and the lone receive is left out.
  localparam int BURST_SIZES = 4;
  localparam int BURST_LAGS = 4;

  task automatic claim_burst_round(int round, int kind, int claims, int lag, bit traffic, inout int searches,
                                   inout int slow, inout int lone_slow, inout int lone_worst);
    bit [15:0] round_context;
    bit [127:0] anchor;
    bit [127:0] first[$];
    bit [127:0] on_walked[$];
    bit [127:0] on_other[$];
    bit [127:0] lone;
    longint serials[$];
    longint last_transfer;
    longint serial;
    longint lone_serial;

    round_context = 16'h6200 + round;
    anchor = header_on_chains(16'h62FF, 100, 100);
    for (int j = 0; j < claims; j++) begin
      first.push_back(header_on_chains(round_context, j, 48 + j));
      on_walked.push_back(kind == BY_SOURCE ? header_on_chains(round_context, j, 72 + j)
                                            : header_on_chains(round_context, 24 + j, 48 + j));
      on_other.push_back(kind == BY_SOURCE ? header_on_chains(round_context, 24 + j, 48 + j)
                                           : header_on_chains(round_context, j, 72 + j));
    end
    lone = header_on_chains(round_context, 98, 98);

    wait_quiet();
    void'(send_header(anchor));
    foreach (first[j])
      void'(send_header(first[j]));
    foreach (first[j]) begin
      void'(send_header(on_walked[j]));
      void'(send_header(on_other[j]));
    end
    void'(send_header(lone));
    wait_accepted(push_sequence - 1);
    if (traffic) begin
      feeder_claims = 1;
      feeder_on = 1;
      wait_accepted(push_sequence + 8);
      prober_on = 1;
    end
    wait_cycles(40);

    foreach (first[j])
      serials.push_back(send_request(first[j], kind, OP_RECEIVE));
    last_transfer = 0;
    foreach (serials[j]) begin
      wait_done(serials[j]);
      if (!result_found(serials[j]) || done_header[serials[j]] != first[j])
        fail($sformatf("claim burst, round %0d: claim %0d did not return its entry", round, j));
      if (accept_cycle_of[serials[j]] + done_latency[serials[j]] > last_transfer)
        last_transfer = accept_cycle_of[serials[j]] + done_latency[serials[j]];
    end

    if (traffic) begin
      prober_on = 0;
      feeder_claims = 0;
      while (request_queue.size() > 0 || req_valid || model.in_flight() > 0 || deferred_claims.size() > 0)
        @(negedge core_clk);
      wait_cycles(64);
    end else begin
      lone_serial = send_request(lone, kind, OP_RECEIVE, last_transfer + lag);
      wait_done(lone_serial);
      if (!result_found(lone_serial) || accept_cycle_of[lone_serial] != last_transfer + lag)
        fail($sformatf("claim burst, round %0d: the lone receive found %0d, accepted %0d edges after the last result, wanted %0d",
                       round, result_found(lone_serial), accept_cycle_of[lone_serial] - last_transfer, lag));
      if (done_latency[lone_serial] > lone_worst)
        lone_worst = done_latency[lone_serial];
      if (done_latency[lone_serial] > 8) begin
        lone_slow++;
        $display("claim burst, round %0d (%0d claims): lone receive %0d edges after the last result answered after %0d edges (limit 8)",
                 round, claims, lag, done_latency[lone_serial]);
      end
    end
    wait_cycles(SPLICE_CYCLES * claims);

    // each next entry alone, on the walked chain and on the other
    foreach (first[j])
      for (int chain = 0; chain < 2; chain++) begin
        bit [127:0] header;
        int search_kind;
        header = chain == 0 ? on_walked[j] : on_other[j];
        search_kind = (chain == 0) == (kind == BY_SOURCE) ? BY_SOURCE : BY_TAG;
        serial = send_request(header, search_kind, OP_PROBE);
        wait_done(serial);
        searches++;
        if (!result_found(serial) || done_header[serial] != header || done_latency[serial] > 8) begin
          slow++;
          $display("claim burst, round %0d (%0d claims): %s probe of the entry behind claim %0d found %0d after %0d edges (limit 8)",
                   round, claims, search_kind == BY_SOURCE ? "source" : "tag", j, result_found(serial),
                   done_latency[serial]);
        end
      end
    feeder_on = 0;
    settle($sformatf("claim burst, round %0d", round));
  endtask

  task automatic claim_burst_sweep(bit traffic);
    int errors_before;
    int round;
    int searches;
    int slow;
    int lone_slow;
    int lone_worst;

    feeder_context = 16'h0F0F;
    feeder_source_base = 112;
    feeder_tag_base = 112;
    feeder_spread = 16;
    feeder_depth = 3;
    autoclaim_lag = 12;
    autoclaim_kind = BY_KEY;
    prober_percent = 30;
    errors_before = report.errors;
    round = 0;
    searches = 0;
    slow = 0;
    lone_slow = 0;
    lone_worst = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++)
      for (int size = 0; size < BURST_SIZES; size++) begin
        claim_burst_round(traffic ? 16 + round : round, kind, 12 + 4 * size, 2 + round % BURST_LAGS, traffic,
                          searches, slow, lone_slow, lone_worst);
        round++;
      end
    check(report.errors == errors_before && slow == 0, traffic ? "claim-queue-burst-traffic" : "claim-queue-burst",
          $sformatf("%0d of %0d probes of the entry behind each of 12 to 24 heads claimed by receives offered back to back%s, each claim reading its other chain's head, answer within 8 edges on both chains",
                    searches - slow, searches, traffic ? " beside traffic, once it has drained" : ""));
    if (traffic)
      return;
    check(report.errors == errors_before && lone_slow == 0, "claim-queue-lone-receive",
          $sformatf("%0d of %0d lone receives of a fresh header, 2 to %0d edges after the last result of such a burst, answer within 8 edges, worst %0d",
                    round - lone_slow, round, BURST_LAGS + 1, lone_worst));
  endtask

  // front reached through claimed entries

  // Walked chain W holds E1, E2 and the live entry F, and chain V of the same type holds X and the live
  // entry Y, each entry on a chain of the other type of its own. Receives walking W and V claim E1, then
  // X `other_lag` edges later, then E2 `lag` edges after E1. At short lags E2's walker loads E1 from the
  // head word before E1's head move and finds it claimed by the time its read returns, so E2 has no
  // predecessor and was not loaded from the head, and X's head move has replaced the splicer's last head
  // write on that chain type. E2 is still W's first entry, and once it is spliced there F is reached in
  // 8 edges. Y is held to the same.
  localparam int FRONT_PATH_LAGS = 6;
  localparam int FRONT_PATH_OTHER_LAGS = 3;

  task automatic front_path_round(int round, int kind, int lag, int other_lag, inout int slow, inout int worst);
    bit [15:0] round_context;
    bit [127:0] anchor;
    bit [127:0] entry[3];
    bit [127:0] other[2];
    longint claims[3];
    longint start;
    longint serial;

    round_context = 16'h6300 + round;
    anchor = header_on_chains(16'h63FF, 100, 100);
    for (int i = 0; i < 3; i++)
      entry[i] = header_walking(round_context, kind, 30, 40 + i);
    for (int i = 0; i < 2; i++)
      other[i] = header_walking(round_context, kind, 31, 43 + i);

    wait_quiet();
    void'(send_header(anchor));
    foreach (entry[i])
      void'(send_header(entry[i]));
    foreach (other[i])
      void'(send_header(other[i]));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    start = cycle + 4;
    claims[0] = send_request(entry[0], kind, OP_RECEIVE, start);
    claims[1] = send_request(other[0], kind, OP_RECEIVE, start + other_lag);
    claims[2] = send_request(entry[1], kind, OP_RECEIVE, start + lag);
    foreach (claims[i]) begin
      wait_done(claims[i]);
      if (!result_found(claims[i]) || done_header[claims[i]] != (i == 1 ? other[0] : entry[i == 2]))
        fail($sformatf("front reached through claimed entries, round %0d: claim %0d did not return its entry",
                       round, i));
    end
    wait_quiet();
    wait_cycles(SPLICE_CYCLES * 3);

    for (int i = 0; i < 2; i++) begin
      bit [127:0] header;
      header = i == 0 ? entry[2] : other[1];
      serial = send_request(header, kind, OP_PROBE);
      wait_done(serial);
      if (done_latency[serial] > worst)
        worst = done_latency[serial];
      if (!result_found(serial) || done_header[serial] != header || done_latency[serial] > 8) begin
        slow++;
        $display("front reached through claimed entries, round %0d (%s chains, E2 %0d edges and X %0d after E1): %s found %0d after %0d edges (limit 8)",
                 round, kind == BY_SOURCE ? "source" : "tag", lag, other_lag, i == 0 ? "F" : "Y",
                 result_found(serial), done_latency[serial]);
      end
    end
    settle($sformatf("front reached through claimed entries, round %0d", round));
  endtask

  task automatic front_path_sweep();
    int errors_before;
    int round;
    int slow;
    int worst;

    errors_before = report.errors;
    round = 0;
    slow = 0;
    worst = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++)
      for (int lag = 1; lag <= FRONT_PATH_LAGS; lag++)
        for (int other_lag = 0; other_lag < FRONT_PATH_OTHER_LAGS; other_lag++) begin
          front_path_round(round, kind, lag, other_lag, slow, worst);
          round++;
        end
    check(report.errors == errors_before && slow == 0, "splice-front-claimed-path",
          $sformatf("%0d of %0d probes of F and Y, the first live entries of source or tag chains W and V after receives claimed E1 on W, X on V 0 to %0d edges later and E2 on W 1 to %0d edges after E1, answer within 8 edges, worst %0d",
                    2 * round - slow, 2 * round, FRONT_PATH_OTHER_LAGS - 1, FRONT_PATH_LAGS, worst));
  endtask

  // three rewrites on one bank

  // Three chains each hold a live entry L, with every L in one bank, then a claimed entry C and a live
  // entry A. Receives walking the chains past each L claim the three C on consecutive edges, so three
  // rewrites go to one bank, which keeps two. Key probes of the L, one an edge, hop that bank and hold
  // the rewrites' writes back for `hold` edges. The third job must wait for a register, so once the
  // probes have drained and 40 cycles have passed, each A is reached past L alone, within 10 edges.
  localparam int BANK_REWRITE_HOLDS = 4;

  task automatic bank_rewrite_round(int round, int kind, int bank, int hold, inout int slow, inout int worst);
    bit [15:0] round_context;
    bit [127:0] anchor;
    bit [127:0] front[3];
    bit [127:0] claimed[3];
    bit [127:0] next[3];
    longint claims[3];
    longint start;
    longint serial;

    round_context = 16'h6400 + round;
    anchor = header_on_chains(16'h64FF, 100, 100);
    for (int i = 0; i < 3; i++) begin
      front[i] = header_walking(round_context, kind, 50 + i, 60 + i);
      claimed[i] = header_walking(round_context, kind, 50 + i, 63 + i);
      next[i] = header_walking(round_context, kind, 50 + i, 66 + i);
    end

    wait_quiet();
    void'(send_header(anchor));
    for (int i = 0; i < 3; i++) begin
      pad_to_bank(bank, 0);
      void'(send_header(front[i]));
    end
    foreach (claimed[i])
      void'(send_header(claimed[i]));
    foreach (next[i])
      void'(send_header(next[i]));
    wait_accepted(push_sequence - 1);
    wait_cycles(40);

    start = cycle + 4;
    foreach (claimed[i])
      claims[i] = send_request(claimed[i], kind, OP_RECEIVE, start + i);
    for (int k = 0; k < hold; k++)
      void'(send_request(front[k % 3], BY_KEY, OP_PROBE, start + 3 + k));
    foreach (claims[i]) begin
      wait_done(claims[i]);
      if (!result_found(claims[i]) || done_header[claims[i]] != claimed[i])
        fail($sformatf("three rewrites on one bank, round %0d: claim %0d did not return its entry", round, i));
    end
    wait_quiet();
    wait_cycles(INNER_WAIT);

    foreach (next[i]) begin
      serial = send_request(next[i], kind, OP_PROBE);
      wait_done(serial);
      if (done_latency[serial] > worst)
        worst = done_latency[serial];
      if (!result_found(serial) || done_header[serial] != next[i] || done_latency[serial] > 10) begin
        slow++;
        $display("three rewrites on one bank, round %0d (%s chains, bank %0d, %0d probes): A of chain %0d found %0d after %0d edges (limit 10)",
                 round, kind == BY_SOURCE ? "source" : "tag", bank, hold, i, result_found(serial),
                 done_latency[serial]);
      end
    end
    settle($sformatf("three rewrites on one bank, round %0d", round));
  endtask

  task automatic bank_rewrite_sweep();
    int errors_before;
    int round;
    int slow;
    int worst;

    // fillers that place each L stay off the round's chains
    feeder_source_base = 112;
    feeder_tag_base = 112;
    feeder_spread = 16;
    errors_before = report.errors;
    round = 0;
    slow = 0;
    worst = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++)
      for (int bank = 0; bank < 4; bank++)
        for (int hold = 0; hold < BANK_REWRITE_HOLDS; hold++) begin
          bank_rewrite_round(round, kind, bank, 8 * hold, slow, worst);
          round++;
        end
    check(report.errors == errors_before && slow == 0, "inner-splice-bank-rewrites",
          $sformatf("%0d of %0d probes of A, behind a live L on source or tag chains after three receives on consecutive edges claimed the entry behind each L, every L in one bank, with 0 to %0d key probes of the L holding that bank, answer within 10 edges, worst %0d",
                    3 * round - slow, 3 * round, 8 * (BANK_REWRITE_HOLDS - 1), worst));
  endtask

  // inner splice

  // A chain holds a live entry L at its front, `claimed` entries that receives walking the chain past L
  // claim one at a time, and two live entries A and B, each with a key of its own. A live anchor on
  // chains of its own comes first, because the predecessor's next pointer is not rewritten once it is
  // the oldest entry. `spacers` headers on other chains stand between L and the claimed entries, so
  // that the predecessor and the claimed entries fall in different banks. Once the claims are spliced
  // out of the chain, a search for A has L and A in its way (10 edges) and one for B has three (12).
  localparam int INNER_WAIT = 40;
  localparam int INNER_SPACERS = 4;

  int inner_misses;

  function automatic bit [127:0] header_on_walked_chain(bit [15:0] context_id, int kind, int chain);
    int other;
    other = random_below(100);
    if (kind == BY_SOURCE)
      return header_on_chains(context_id, chain, other);
    return header_on_chains(context_id, other, chain);
  endfunction

  function automatic bit key_taken(bit [127:0] header, bit [127:0] others[$], int kind);
    foreach (others[k])
      if ((kind == BY_SOURCE && header_source(others[k]) == header_source(header))
          || (kind == BY_TAG && header_tag(others[k]) == header_tag(header)))
        return 1;
    return 0;
  endfunction

  task automatic inner_splice_round(int round, int kind, int claimed, int spacers, bit traffic, output bit good,
                                    output bit lost);
    bit [15:0] round_context;
    bit [127:0] anchor;
    bit [127:0] entry[$];
    bit [127:0] spacer[$];
    bit [127:0] header;
    longint claim;
    longint probe_first;
    longint probe_second;
    longint latency_first;
    longint latency_second;
    int chain;

    good = 1;
    lost = 0;
    round_context = 16'h5C00 + round;
    chain = 20 + round % 80;
    anchor = header_on_chains(16'h5CFF, 100, 100);
    for (int k = 0; k < claimed + 3; k++) begin
      do
        header = header_on_walked_chain(round_context, kind, chain);
      while (key_taken(header, entry, kind));
      entry.push_back(header);
    end
    for (int k = 0; k < spacers; k++)
      spacer.push_back(header_on_chains(16'h5CFE, 104 + k, 104 + k));

    // anchor, L, spacers, claimed entries, A, B
    wait_quiet();
    void'(send_header(anchor));
    void'(send_header(entry[0]));
    foreach (spacer[k])
      void'(send_header(spacer[k]));
    for (int k = 1; k < entry.size(); k++)
      void'(send_header(entry[k]));
    wait_accepted(push_sequence - 1);

    if (traffic) begin
      feeder_claims = 1;
      feeder_on = 1;
      wait_accepted(push_sequence + 8);
      prober_on = 1;
    end
    wait_cycles(20);

    // each claim waits for the last, so that its walker has stepped over the earlier ones and names L
    for (int k = 1; k <= claimed; k++) begin
      claim = send_request(entry[k], kind, OP_RECEIVE);
      wait_done(claim);
      if (!result_found(claim) || done_header[claim] != entry[k]) begin
        fail($sformatf("inner splice round %0d: claim %0d did not return its entry", round, k));
        lost = 1;
      end
    end

    // with traffic the splice runs beside it, then the searches drain and appends go on alone
    if (traffic) begin
      wait_cycles(INNER_WAIT);
      prober_on = 0;
      feeder_claims = 0;
      while (request_queue.size() > 0 || req_valid || model.in_flight() > 0 || deferred_claims.size() > 0)
        @(negedge core_clk);
    end
    wait_cycles(INNER_WAIT);

    probe_first = send_request(entry[claimed + 1], kind, OP_PROBE);
    wait_done(probe_first);
    latency_first = done_latency[probe_first];
    probe_second = send_request(entry[claimed + 2], kind, OP_PROBE);
    wait_done(probe_second);
    latency_second = done_latency[probe_second];
    if (!result_found(probe_first) || done_header[probe_first] != entry[claimed + 1]
        || !result_found(probe_second) || done_header[probe_second] != entry[claimed + 2]
        || latency_first > 10 || latency_second > 12) begin
      good = 0;
      inner_misses++;
      $display("inner splice round %0d (%s chain, %0d claimed behind L, %0d spacers%s): A found %0d after %0d edges (limit 10), B found %0d after %0d (limit 12)",
               round, kind == BY_SOURCE ? "source" : "tag", claimed, spacers, traffic ? ", with traffic" : "",
               result_found(probe_first), latency_first, result_found(probe_second), latency_second);
    end

    // a live header lost by the block is never reclaimed, so the sweep ends here
    feeder_on = 0;
    if (!result_found(probe_first) || done_header[probe_first] != entry[claimed + 1]
        || !result_found(probe_second) || done_header[probe_second] != entry[claimed + 2])
      lost = 1;
    if (lost)
      return;
    settle($sformatf("inner splice round %0d", round));
  endtask

  task automatic inner_splice_sweep(bit traffic);
    int errors_before;
    int round;
    int rounds;
    bit good;
    bit lost;
    string check_name;
    string summary;

    feeder_context = 16'h0F0F;
    feeder_source_base = 112;
    feeder_tag_base = 112;
    feeder_spread = 16;
    feeder_depth = 3;
    autoclaim_lag = 12;
    autoclaim_kind = BY_KEY;
    prober_percent = 30;
    round = traffic ? 64 : 0;

    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++) begin
      errors_before = report.errors;
      inner_misses = 0;
      rounds = 0;
      lost = 0;
      for (int claimed = 1; claimed <= 4 && !lost; claimed++)
        for (int spacers = 0; spacers < INNER_SPACERS && !lost; spacers++) begin
          inner_splice_round(round, kind, claimed, spacers, traffic, good, lost);
          round++;
          rounds++;
        end
      check_name = kind == BY_SOURCE ? "inner-splice-walked" : "inner-splice-walked-tag";
      if (traffic)
        check_name = {check_name, "-traffic"};
      summary = $sformatf("%0d of %0d rounds", rounds - inner_misses, rounds);
      if (lost)
        summary = $sformatf("round %0d lost a header, %0d of %0d rounds passed up to it", rounds - 1,
                            rounds - inner_misses, rounds);
      summary = $sformatf("%s on %s chains, 1 to 4 entries claimed by receives that walked past a live front entry L, 0 to %0d spacers, %0d cycles after the last claim%s: the next live entry within 10 edges and the one after within 12",
                          summary, kind == BY_SOURCE ? "source" : "tag", INNER_SPACERS - 1, INNER_WAIT,
                          traffic ? " and the traffic drained" : "");
      // the summary is printed also when earlier errors have used up the printed ones
      if (report.errors >= 40)
        $display("CHECK %s failed: %s", check_name, summary);
      check(report.errors == errors_before && inner_misses == 0, check_name, summary);
      if (lost)
        return;
    end
  endtask

  // Source chain S and tag chain T each start with a live entry, Ls on S and Lt on T, ahead of entries
  // on both. Source receives claim some of those past Ls and tag receives claim others past Lt, so each
  // claim is spliced out of the chain it walked and stays linked on the other, behind a live entry.
  // Headers on S, on T and on both are appended between the claims, some with a claimed entry's source
  // or tag, and link behind tails that may be claimed. Searches by source, by tag, by key and by context
  // then run one at a time until the round's headers are gone, and each must return the oldest live
  // match in the bench's own list of the round's headers.
  localparam int UNWALKED_ROUNDS = 16;

  function automatic int oldest_live_match(bit [127:0] held[$], bit alive[$], bit [83:0] request);
    foreach (held[k])
      if (alive[k] && header_matches(held[k], request))
        return k;
    return -1;
  endfunction

  task automatic unwalked_search(input bit [127:0] held[$], inout bit alive[$], input bit [127:0] key, input int kind,
                                 input bit [1:0] op, inout int searches, inout int misses);
    bit [83:0] request;
    int expected;
    longint serial;

    request = request_for(key, kind, op);
    expected = oldest_live_match(held, alive, request);
    serial = send_request(key, kind, op);
    wait_done(serial);
    searches++;
    if (expected < 0 ? result_found(serial) : (!result_found(serial) || done_header[serial] != held[expected])) begin
      misses++;
      $display("inner splice, unwalked chain: %s %s search %0d returned found %0d, expected entry %0d",
               op == OP_RECEIVE ? "receive" : "probe", kind == BY_SOURCE ? "source" : kind == BY_TAG ? "tag"
               : kind == BY_KEY ? "key" : "context", searches, result_found(serial), expected);
    end
    if (expected >= 0 && op == OP_RECEIVE)
      alive[expected] = 0;
  endtask

  task automatic unwalked_round(int round, inout int searches, inout int misses, output bit lost);
    bit [15:0] round_context;
    bit [127:0] anchor;
    bit [127:0] held[$];
    bit alive[$];
    bit [127:0] header;
    bit [23:0] source;
    bit [31:0] tag;
    int source_chain;
    int tag_chain;
    int other;
    int count;
    int order[$];
    int kind[$];
    longint claims[$];
    longint start;
    int pick;
    int misses_before;

    lost = 0;
    misses_before = misses;
    round_context = 16'h5D00 + round;
    source_chain = 20 + (round * 3) % 80;
    tag_chain = 20 + (round * 7 + 5) % 80;
    anchor = header_on_chains(16'h5DFF, 102, 102);

    // Ls, Lt, then the entries on both chains, each with a source and a tag of its own
    other = (tag_chain + 1 + random_below(10)) % 100;
    held.push_back(header_on_chains(round_context, source_chain, other));
    other = (source_chain + 1 + random_below(10)) % 100;
    do
      header = header_on_chains(round_context, other, tag_chain);
    while (key_taken(header, held, BY_SOURCE) || key_taken(header, held, BY_TAG));
    held.push_back(header);
    count = 3 + round % 4;
    for (int k = 0; k < count; k++) begin
      do
        header = header_on_chains(round_context, source_chain, tag_chain);
      while (key_taken(header, held, BY_SOURCE) || key_taken(header, held, BY_TAG));
      held.push_back(header);
    end
    foreach (held[k])
      alive.push_back(1);

    wait_quiet();
    void'(send_header(anchor));
    foreach (held[k])
      void'(send_header(held[k]));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    // claims in a shuffled order, each by a source or a tag receive, with appends on S and T between
    for (int k = 0; k < count; k++)
      order.insert(random_below(k + 1), 2 + k);
    start = cycle + 4;
    foreach (order[k]) begin
      pick = random_below(2);
      kind.push_back(pick == 0 ? BY_SOURCE : BY_TAG);
      start += random_below(8);
      claims.push_back(send_request(held[order[k]], kind[k], OP_RECEIVE, start));
      pick = random_below(4);
      source = random_source_on_chain(round_context, source_chain);
      tag = random_tag_on_chain(round_context, tag_chain);
      if (pick == 0)
        source = header_source(held[order[k]]);
      if (pick == 1)
        tag = header_tag(held[order[k]]);
      if (pick == 2)
        tag = random_tag_on_chain(round_context, (tag_chain + 11) % 100);
      if (pick == 3)
        source = random_source_on_chain(round_context, (source_chain + 11) % 100);
      header = new_header(round_context, source, tag);
      held.push_back(header);
      alive.push_back(1);
      void'(send_header(header, start + random_below(4)));
    end
    foreach (claims[k]) begin
      wait_done(claims[k]);
      if (!result_found(claims[k]) || done_header[claims[k]] != held[order[k]]) begin
        misses++;
        $display("inner splice, unwalked chain: round %0d claim %0d did not return its entry", round, k);
      end
      foreach (held[j])
        if (result_found(claims[k]) && held[j] == done_header[claims[k]])
          alive[j] = 0;
    end
    wait_quiet();
    wait_cycles(INNER_WAIT);

    // probes of every live entry by source and by tag, by context, and misses on both chains
    foreach (held[k])
      if (alive[k]) begin
        unwalked_search(held, alive, held[k], BY_SOURCE, OP_PROBE, searches, misses);
        unwalked_search(held, alive, held[k], BY_TAG, OP_PROBE, searches, misses);
      end
    unwalked_search(held, alive, held[0], BY_CONTEXT, OP_PROBE, searches, misses);
    unwalked_search(held, alive, header_on_chains(round_context, source_chain, tag_chain), BY_SOURCE, OP_PROBE,
                    searches, misses);
    unwalked_search(held, alive, header_on_chains(round_context, source_chain, tag_chain), BY_TAG, OP_PROBE,
                    searches, misses);

    // receives of random kinds until the round's headers are gone
    while (oldest_live_match(held, alive, request_for(held[0], BY_CONTEXT, OP_PROBE)) >= 0) begin
      int live_index[$];
      foreach (alive[k])
        if (alive[k])
          live_index.push_back(k);
      other = random_below(live_index.size());
      pick = random_below(4);
      unwalked_search(held, alive, held[live_index[other]], pick == 0 ? BY_KEY : pick == 1 ? BY_SOURCE
                      : pick == 2 ? BY_TAG : BY_CONTEXT, OP_RECEIVE, searches, misses);
    end
    lost = misses != misses_before;
    if (!lost)
      settle($sformatf("inner splice, unwalked chain, round %0d", round));
  endtask

  task automatic unwalked_sweep();
    int errors_before;
    int searches;
    int misses;
    int rounds;
    bit lost;
    string summary;

    errors_before = report.errors;
    searches = 0;
    misses = 0;
    rounds = 0;
    lost = 0;
    while (rounds < UNWALKED_ROUNDS && !lost) begin
      unwalked_round(rounds, searches, misses, lost);
      rounds++;
    end
    summary = $sformatf("%0d of %0d searches by source, tag, key and context in %0d of %0d rounds, on a source and a tag chain whose entries were claimed behind a live front entry through either chain while headers were appended behind both, return the oldest live match",
                        searches - misses, searches, rounds, UNWALKED_ROUNDS);
    if (report.errors >= 40)
      $display("CHECK inner-splice-unwalked failed: %s", summary);
    check(report.errors == errors_before && misses == 0, "inner-splice-unwalked", summary);
  endtask

  // tombstones stepped over per chain search, over the traffic rounds of one sweep
  task automatic traffic_tombstone_figure(string name, longint steps_before, longint searches_before);
`ifdef UMQ_WATCH
    longint steps;
    longint searches;
    steps = tombstone_steps - steps_before;
    searches = chain_searches - searches_before;
    $display("%s: %0d tombstones stepped over on %0d chain searches", name, steps, searches);
    $display("FIGURE %s %0.3f", name, searches > 0 ? real'(steps) / real'(searches) : 0.0);
`endif
  endtask

  // claims a few cycles apart

  // The round of the walked-chain checks, with the claims accepted a fixed number of idle cycles apart
  // instead of each after the result of the last. A receive then reads the entry ahead of it before
  // that entry's claim is broadcast and names it as its predecessor, so the splicer must step back
  // through the recent claims to L. A gap of -1 sends each claim after the result of the one before.
  localparam int BACK_GAPS = 13;

  task automatic back_to_back_round(int round, int kind, int claimed, int gap, output bit good, output bit placed,
                                    output bit lost, output longint latency_first, output longint latency_second,
                                    output int first_late);
    bit [15:0] round_context;
    bit [127:0] anchor;
    bit [127:0] entry[$];
    bit [127:0] spacer[$];
    bit [127:0] header;
    longint claims[$];
    longint start;
    longint probe_first;
    longint probe_second;
    int chain;

    good = 1;
    placed = 1;
    lost = 0;
    round_context = 16'h6000 + round;
    chain = 20 + round % 80;
    anchor = header_on_chains(16'h60FF, 100, 100);
    for (int k = 0; k < claimed + 3; k++) begin
      do
        header = header_on_walked_chain(round_context, kind, chain);
      while (key_taken(header, entry, kind));
      entry.push_back(header);
    end
    for (int k = 0; k < round % INNER_SPACERS; k++)
      spacer.push_back(header_on_chains(16'h60FE, 104 + k, 104 + k));

    // anchor, L, spacers, claimed entries, A, B
    wait_quiet();
    void'(send_header(anchor));
    void'(send_header(entry[0]));
    foreach (spacer[k])
      void'(send_header(spacer[k]));
    for (int k = 1; k < entry.size(); k++)
      void'(send_header(entry[k]));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    // The later claims are planned from the first claim's acceptance, because req_ready may be low at the
    // planned first edge (a scrub access that has waited 16 cycles behind the round's appends, say).
    // Without idle cycles they are queued at once and follow the first directly.
    start = cycle + 4;
    for (int k = 1; k <= claimed; k++) begin
      if (gap < 0) begin
        claims.push_back(send_request(entry[k], kind, OP_RECEIVE));
        wait_done(claims[k - 1]);
      end else if (k == 1 || gap == 0) begin
        claims.push_back(send_request(entry[k], kind, OP_RECEIVE, start + (k - 1) * (gap + 1)));
      end else begin
        while (!accept_cycle_of.exists(claims[0]))
          @(negedge core_clk);
        claims.push_back(send_request(entry[k], kind, OP_RECEIVE, accept_cycle_of[claims[0]] + (k - 1) * (gap + 1)));
      end
    end
    foreach (claims[k]) begin
      wait_done(claims[k]);
      if (k == 0) begin
        first_late = gap < 0 ? 0 : int'(accept_cycle_of[claims[0]] - start);
        if (first_late != 0)
          $display("claims back to back, round %0d: first claim accepted %0d cycles late, the later ones planned from it",
                   round, first_late);
      end
      if (gap >= 0 && accept_cycle_of[claims[k]] - accept_cycle_of[claims[0]] != k * (gap + 1)) begin
        placed = 0;
        $display("claims back to back, round %0d: claim %0d accepted %0d cycles after the first, wanted %0d", round,
                 k + 1, accept_cycle_of[claims[k]] - accept_cycle_of[claims[0]], k * (gap + 1));
      end
      if (!result_found(claims[k]) || done_header[claims[k]] != entry[k + 1]) begin
        fail($sformatf("claims back to back, round %0d: claim %0d did not return its entry", round, k + 1));
        lost = 1;
      end
    end
    wait_quiet();
    wait_cycles(INNER_WAIT);

    probe_first = send_request(entry[claimed + 1], kind, OP_PROBE);
    wait_done(probe_first);
    latency_first = done_latency[probe_first];
    probe_second = send_request(entry[claimed + 2], kind, OP_PROBE);
    wait_done(probe_second);
    latency_second = done_latency[probe_second];
    if (!result_found(probe_first) || done_header[probe_first] != entry[claimed + 1]
        || !result_found(probe_second) || done_header[probe_second] != entry[claimed + 2])
      lost = 1;
    if (lost || !placed || latency_first > 10 || latency_second > 12) begin
      good = 0;
      $display("claims back to back, round %0d (%s chain, %0d claimed behind L, %s%s): A found %0d after %0d edges (limit 10), B found %0d after %0d (limit 12)",
               round, kind == BY_SOURCE ? "source" : "tag", claimed,
               gap < 0 ? "each after the last result" : $sformatf("%0d idle cycles apart", gap),
               placed ? "" : ", not accepted as planned", result_found(probe_first), latency_first,
               result_found(probe_second), latency_second);
    end
    if (!lost)
      settle($sformatf("claims back to back, round %0d", round));
  endtask

  task automatic back_to_back_sweep();
    int errors_before;
    int round;
    int rounds;
    int passed;
    bit good;
    bit placed;
    bit lost;
    longint latency_first;
    longint latency_second;
    int first_late;
    int late_rounds;
    string line;

    errors_before = report.errors;
    late_rounds = 0;
    round = 0;
    rounds = 0;
    passed = 0;
    lost = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG && !lost; kind++)
      for (int claimed = 1; claimed <= 4 && !lost; claimed++) begin
        line = "";
        for (int gap = -1; gap < BACK_GAPS && !lost; gap++) begin
          back_to_back_round(round, kind, claimed, gap, good, placed, lost, latency_first, latency_second, first_late);
          late_rounds += first_late != 0;
          round++;
          rounds++;
          passed += good;
          line = {line, $sformatf(" %0d/%0d", latency_first, latency_second)};
        end
        $display("claims back to back, %s chain, %0d claimed: A/B edges after the last result, then 0 to %0d idle cycles apart:%s",
                 kind == BY_SOURCE ? "source" : "tag", claimed, BACK_GAPS - 1, line);
      end
    check(report.errors == errors_before && passed == rounds, "inner-splice-back-to-back",
          $sformatf("%0d of %0d rounds on source and tag chains%s, 1 to 4 entries behind a live front entry L claimed by receives walking the chain 0 to %0d idle cycles apart or each after the last result, %0d cycles after the requests drain: the next live entry within 10 edges and the one after within 12; rounds with the first claim accepted late: %0d",
                    passed, rounds, lost ? " (a header was lost, the sweep stopped)" : "", BACK_GAPS - 1, INNER_WAIT,
                    late_rounds));
  endtask

  // head splice queued behind inner claims

  // Eight source chains each hold a live entry L, an entry C that is the only entry of its tag chain, and
  // a live entry after C. Source receives for the eight C are accepted on consecutive edges, so each
  // claim is an inner splice behind L. A source receive then claims E, the first entry of source chain
  // Z, whose next entry F is live. E also leads tag chain Y, whose next entry G is live. The interface
  // chapter gives 8 cycles for the one claimed entry ahead of F or G, plus 2 for each inner claim still
  // waiting in the splicer, so a search accepted that long after E's result transfer reaches F or G in
  // 8 edges. The bench cannot see how many inner claims still wait, so it takes all eight.
  localparam int QUEUED_INNER = 8;
  localparam int QUEUED_BOUND = SPLICE_CYCLES + 2 * QUEUED_INNER;
  localparam int QUEUED_FIRST = 0;
  localparam int QUEUED_LAST = QUEUED_BOUND + 4;
  localparam int QUEUED_LAG = 3;
  // the links of 28 headers trail their acceptance, and a claim whose walker read an unset next pointer
  // is not spliced on that chain
  localparam int QUEUED_SETTLE = 160;

  // offset < 0 measures the transfer of E's result from the first claim's acceptance
  task automatic queued_round(int round, int kind, int offset, int transfer_after, output longint transfer,
                              output longint latency, output bit placed);
    bit [15:0] round_context;
    bit [127:0] anchor;
    bit [127:0] front[QUEUED_INNER];
    bit [127:0] claimed[QUEUED_INNER];
    bit [127:0] behind[QUEUED_INNER];
    bit [127:0] first;
    bit [127:0] next_on_walked;
    bit [127:0] next_on_other;
    bit [127:0] first_only[$];
    longint claims[$];
    longint last;
    longint search;
    longint start;

    placed = 1;
    latency = 0;
    round_context = 16'h6100 + round;
    anchor = header_on_chains(16'h61FF, 100, 100);
    // every header of a chain with a source or tag of its own, so that each receive names one entry
    for (int i = 0; i < QUEUED_INNER; i++) begin
      bit [127:0] taken[$];
      front[i] = header_on_chains(round_context, 20 + i, 60 + i);
      taken = '{front[i]};
      do
        claimed[i] = header_on_chains(round_context, 20 + i, 40 + i);
      while (key_taken(claimed[i], taken, BY_SOURCE));
      taken.push_back(claimed[i]);
      do
        behind[i] = header_on_chains(round_context, 20 + i, 60 + i);
      while (key_taken(behind[i], taken, BY_SOURCE) || key_taken(behind[i], taken, BY_TAG));
    end
    first = header_on_chains(round_context, 30, 50);
    first_only = '{first};
    do
      next_on_walked = header_on_chains(round_context, 30, 51);
    while (key_taken(next_on_walked, first_only, BY_SOURCE));
    do
      next_on_other = header_on_chains(round_context, 31, 50);
    while (key_taken(next_on_other, first_only, BY_TAG));

    // the anchor first, so that no L is the oldest entry
    wait_quiet();
    void'(send_header(anchor));
    foreach (front[i])
      void'(send_header(front[i]));
    foreach (claimed[i])
      void'(send_header(claimed[i]));
    foreach (behind[i])
      void'(send_header(behind[i]));
    void'(send_header(first));
    void'(send_header(next_on_walked));
    void'(send_header(next_on_other));
    wait_accepted(push_sequence - 1);
    wait_cycles(QUEUED_SETTLE);

    start = cycle + 4;
    foreach (claimed[i])
      claims.push_back(send_request(claimed[i], BY_SOURCE, OP_RECEIVE, start + i));
    last = send_request(first, BY_SOURCE, OP_RECEIVE, start + QUEUED_INNER + QUEUED_LAG);
    if (offset >= 0)
      search = send_request(kind == BY_SOURCE ? next_on_walked : next_on_other, kind, OP_PROBE,
                            start + transfer_after + offset);
    wait_done(last);
    transfer = accept_cycle_of[last] + done_latency[last];
    foreach (claims[i]) begin
      wait_done(claims[i]);
      if (accept_cycle_of[claims[i]] != start + i
          || accept_cycle_of[claims[i]] + done_latency[claims[i]] >= transfer)
        placed = 0;
      if (!result_found(claims[i]) || done_header[claims[i]] != claimed[i])
        fail($sformatf("head splice behind inner claims, round %0d: claim %0d did not return its entry", round, i));
    end
    if (accept_cycle_of[last] != start + QUEUED_INNER + QUEUED_LAG)
      placed = 0;
    if (!result_found(last) || done_header[last] != first)
      fail($sformatf("head splice behind inner claims, round %0d: the claim of E did not return it", round));
    transfer = transfer - start;

    if (offset >= 0) begin
      wait_done(search);
      latency = done_latency[search];
      if (accept_cycle_of[search] - accept_cycle_of[last] - done_latency[last] != offset)
        placed = 0;
      if (!result_found(search) || done_header[search] != (kind == BY_SOURCE ? next_on_walked : next_on_other))
        fail($sformatf("head splice behind inner claims, round %0d: the search %0d cycles after E's transfer did not find the next live entry",
                       round, offset));
    end
    settle($sformatf("head splice behind inner claims, round %0d", round));
  endtask

  task automatic queued_sweep();
    int errors_before;
    int round;
    int transfer_after;
    int first_held;
    int late;
    int unplaced;
    longint transfer;
    longint latency;
    bit placed;
    string chain_name;
    string line;

    round = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++) begin
      errors_before = report.errors;
      chain_name = kind == BY_SOURCE ? "walked source" : "other, tag";
      queued_round(round++, kind, -1, 0, transfer, latency, placed);
      transfer_after = transfer;
      first_held = -1;
      late = 0;
      unplaced = 0;
      line = "";
      for (int offset = QUEUED_FIRST; offset <= QUEUED_LAST; offset++) begin
        queued_round(round++, kind, offset, transfer_after, transfer, latency, placed);
        line = {line, placed ? $sformatf(" %0d", latency) : " -"};
        if (!placed)
          unplaced++;
        else if (latency > 8) begin
          first_held = -1;
          if (offset >= QUEUED_BOUND) begin
            late++;
            $display("head splice behind inner claims: %s chain searched %0d cycles after E's transfer took %0d edges (limit 8)",
                     chain_name, offset, latency);
          end
        end else if (first_held < 0)
          first_held = offset;
      end
      $display("head splice behind inner claims, %s chain: edges by offset %0d to %0d after E's transfer:%s",
               chain_name, QUEUED_FIRST, QUEUED_LAST, line);
      $display("FIGURE queued_splice_%s_held_from_cycles %0d", kind == BY_SOURCE ? "walked" : "other", first_held);
      check(report.errors == errors_before && late == 0 && unplaced == 0,
            kind == BY_SOURCE ? "inner-splice-queued" : "inner-splice-queued-other",
            $sformatf("a search on the %s chain of E, claimed behind %0d inner claims accepted on consecutive edges, answers within 8 edges from %0d cycles after E's result transfer on (bound %0d, 8 for E and 2 for each inner claim), held from %0d on, %0d of %0d searches placed",
                      chain_name, QUEUED_INNER, QUEUED_BOUND, QUEUED_BOUND, first_held,
                      QUEUED_LAST - QUEUED_FIRST + 1 - unplaced, QUEUED_LAST - QUEUED_FIRST + 1));
    end
  endtask

  // claim queued while the oldest end passes its predecessor

  // A full log holds a live anchor O, the walked chain's entries L, C and D, and two claimed entries P
  // between L and C, with eight FIFO headers waiting. Shape 1 puts a live entry X between the P and C,
  // which stops the oldest end ahead of C. Eight receives claim the heads of chains whose other chain
  // has a next entry, so each claim reads a head and the claim queue fills. A receive then walks past L
  // to claim C, and L is claimed `lag` edges later. The oldest end reclaims L and the P, and the FIFO
  // headers take their slots, the one in L's slot with the next FIFO header linked behind it on both
  // chains. Without X the oldest end passes C as well. Every header of the round is then searched by
  // source, by tag and some by context, and each must return exactly that header.
  localparam int PASSED_CLAIMS = 8;
  localparam int PASSED_TIMEOUT = 4000;
  localparam int IN_LOG_ROUND = 12;
  localparam int IN_LOG_LAST_KIND = BY_SOURCE;

  function automatic bit [127:0] header_walking(bit [15:0] context_id, int kind, int walked, int other);
    if (kind == BY_SOURCE)
      return header_on_chains(context_id, walked, other);
    return header_on_chains(context_id, other, walked);
  endfunction

  task automatic passed_search(string name, bit [127:0] header, int kind, inout int searches, inout int misses,
                               inout bit stuck, input string round_name = "claim queued past its predecessor");
    longint serial;
    longint sent;
    if (stuck)
      return;
    serial = send_request(header, kind, OP_PROBE);
    sent = cycle;
    while (!done_found.exists(serial) && cycle - sent < PASSED_TIMEOUT)
      @(negedge core_clk);
    searches++;
    if (!done_found.exists(serial)) begin
      misses++;
      stuck = 1;
      $display("%s: %s %s probe not answered after %0d cycles", round_name, name,
               kind == BY_SOURCE ? "source" : kind == BY_TAG ? "tag" : "context", PASSED_TIMEOUT);
    end else if (!result_found(serial) || done_header[serial] != header) begin
      misses++;
      $display("%s: %s %s probe found %0d, not the header", round_name, name,
               kind == BY_SOURCE ? "source" : kind == BY_TAG ? "tag" : "context", result_found(serial));
    end
  endtask

  task automatic passed_round(int round, int kind, int shape, int lag, bit brief, inout int searches,
                              inout int misses, output bit placed, output bit stuck);
    bit [15:0] base;
    bit [127:0] oldest;
    bit [127:0] front;
    bit [127:0] dead[2];
    bit [127:0] between;
    bit [127:0] claimed;
    bit [127:0] after;
    bit [127:0] lead[PASSED_CLAIMS];
    bit [127:0] follow[PASSED_CLAIMS];
    bit [127:0] waiting[FIFO_ENTRIES];
    bit [127:0] live[$];
    string names[$];
    longint claims[$];
    longint walk;
    longint predecessor;
    longint start;
    int logged;

    placed = 1;
    stuck = 0;
    base = 16'h6200 + round * 16;
    oldest = header_on_chains(base, 100, 100);
    front = header_walking(base + 1, kind, 20, 21);
    dead[0] = header_on_chains(base + 2, 22, 22);
    dead[1] = header_on_chains(base + 3, 23, 23);
    between = header_on_chains(base + 4, 24, 24);
    claimed = header_walking(base + 5, kind, 20, 25);
    after = header_walking(base + 6, kind, 20, 26);
    for (int i = 0; i < PASSED_CLAIMS; i++) begin
      lead[i] = header_walking(base + 7, kind, 30 + i, 40 + i);
      follow[i] = header_walking(base + 8, kind, 50 + i, 40 + i);
    end
    // FIFO header 1 takes L's slot and header 2 links behind it on both chains
    for (int j = 0; j < FIFO_ENTRIES; j++)
      waiting[j] = (j == 1 || j == 2) ? header_on_chains(base + 9 + j, 60, 61)
                                      : header_on_chains(base + 9 + j, 62 + j, 62 + j);

    // O, L, the P, X, C, D, the claimed heads and their followers, fillers, then the FIFO
    wait_quiet();
    logged = 0;
    void'(send_header(oldest));
    void'(send_header(front));
    void'(send_header(dead[0]));
    void'(send_header(dead[1]));
    logged += 4;
    if (shape == 1) begin
      void'(send_header(between));
      logged++;
    end
    void'(send_header(claimed));
    void'(send_header(after));
    logged += 2;
    foreach (lead[i])
      void'(send_header(lead[i]));
    foreach (follow[i])
      void'(send_header(follow[i]));
    logged += 2 * PASSED_CLAIMS;
    for (int s = logged; s < LOG_ENTRIES; s++) begin
      int source_chain;
      int tag_chain;
      source_chain = 64 + random_below(32);
      tag_chain = 64 + random_below(32);
      void'(send_header(header_on_chains(16'h63F0, source_chain, tag_chain)));
    end
    foreach (waiting[j])
      void'(send_header(waiting[j]));
    wait_full("inner-splice-passed", FIFO_ENTRIES);

    // the P are tombstones, and reclaiming O lets FIFO header 0 into its slot
    wait_done(send_request(dead[0], BY_KEY, OP_RECEIVE));
    wait_done(send_request(dead[1], BY_KEY, OP_RECEIVE));
    wait_done(send_request(oldest, BY_KEY, OP_RECEIVE));
    wait_cycles(40);

    start = cycle + 4;
    foreach (lead[i])
      claims.push_back(send_request(lead[i], kind, OP_RECEIVE, start + i));
    walk = send_request(claimed, kind, OP_RECEIVE, start + PASSED_CLAIMS);
    predecessor = send_request(front, BY_KEY, OP_RECEIVE, start + PASSED_CLAIMS + lag);
    foreach (claims[i]) begin
      wait_done(claims[i]);
      if (accept_cycle_of[claims[i]] != start + i)
        placed = 0;
    end
    wait_done(walk);
    wait_done(predecessor);
    if (accept_cycle_of[walk] != start + PASSED_CLAIMS || accept_cycle_of[predecessor] != start + PASSED_CLAIMS + lag)
      placed = 0;
    if (!result_found(walk) || done_header[walk] != claimed || !result_found(predecessor)
        || done_header[predecessor] != front)
      fail($sformatf("claim queued past its predecessor, round %0d: the claims of C and L did not return them", round));
    wait_quiet();
    wait_cycles(INNER_WAIT);

    // every live header of the round, by source and by tag, and the reused slot's chain by context
    // brief: only the headers in and behind L's slot, D and X, and D alone by context
    foreach (waiting[j])
      if (!brief || j == 1 || j == 2) begin
        live.push_back(waiting[j]);
        names.push_back($sformatf("FIFO header %0d", j));
      end
    live.push_back(after);
    names.push_back("D");
    if (shape == 1) begin
      live.push_back(between);
      names.push_back("X");
    end
    if (!brief)
      foreach (follow[i]) begin
        live.push_back(follow[i]);
        names.push_back($sformatf("follower %0d", i));
      end
    foreach (live[k]) begin
      passed_search(names[k], live[k], BY_SOURCE, searches, misses, stuck);
      passed_search(names[k], live[k], BY_TAG, searches, misses, stuck);
    end
    // a log walk to the reused slot takes about 2,000 cycles on the full log
    if (!brief) begin
      passed_search("FIFO header 1", waiting[1], BY_CONTEXT, searches, misses, stuck);
      passed_search("FIFO header 2", waiting[2], BY_CONTEXT, searches, misses, stuck);
    end
    passed_search("D", after, BY_CONTEXT, searches, misses, stuck);
    if (!stuck)
      settle($sformatf("claim queued past its predecessor, round %0d", round));
  endtask

  task automatic passed_sweep();
    int errors_before;
    int searches;
    int misses;
    int rounds;
    int unplaced;
    bit placed;
    bit stuck;

    errors_before = report.errors;
    searches = 0;
    misses = 0;
    rounds = 0;
    unplaced = 0;
    stuck = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG && !stuck; kind++)
      for (int shape = 0; shape < 2 && !stuck; shape++)
        for (int lag = 2; lag <= 4 && !stuck; lag++) begin
          passed_round(rounds, kind, shape, lag, 0, searches, misses, placed, stuck);
          rounds++;
          if (!placed)
            unplaced++;
        end
    check(report.errors == errors_before && misses == 0,
          "inner-splice-passed",
          $sformatf("%0d of %0d probes by source, tag and context in %0d rounds (%0d placed as planned)%s, on a full log where a claim behind a live predecessor waits behind %0d head-reading claims while the oldest end passes the predecessor, with or without the claimed entry, and a FIFO header takes the predecessor's slot: each returns its header",
                    searches - misses, searches, rounds, rounds - unplaced, stuck ? ", stopped at a probe that never answered" : "",
                    PASSED_CLAIMS));
  endtask

  // the rounds of inner-splice-passed with X, for the sign-off runs
  task automatic in_log_sweep();
    int errors_before;
    int searches;
    int misses;
    int rounds;
    int unplaced;
    bit placed;
    bit stuck;

    errors_before = report.errors;
    searches = 0;
    misses = 0;
    rounds = 0;
    unplaced = 0;
    stuck = 0;
    for (int kind = BY_SOURCE; kind <= IN_LOG_LAST_KIND && !stuck; kind++) begin
      passed_round(IN_LOG_ROUND + rounds, kind, 1, 2, 1, searches, misses, placed, stuck);
      rounds++;
      if (!placed)
        unplaced++;
    end
    check(report.errors == errors_before && misses == 0, "inner-splice-in-log",
          $sformatf("%0d of %0d probes by source, tag and context in %0d rounds (%0d placed as planned)%s, on a full log where a claim behind a live predecessor L waits behind %0d head-reading claims, L is claimed 2 edges after it and the oldest end passes L and the live entry X behind it, and a FIFO header takes L's slot: each returns its header",
                    searches - misses, searches, rounds, rounds - unplaced, stuck ? ", stopped at a probe that never answered" : "",
                    PASSED_CLAIMS));
  endtask

  // link into the predecessor's other chain

  // The walked chain holds L, C and E behind a live anchor, and a receive that walks past L claims C,
  // so the splicer rewrites L's walked next pointer to E. N, on L's other chain and a walked chain of
  // its own, is offered `offset` edges from that receive, so that its link into L's word falls before,
  // during or after the rewrite. `probes` key probes of L, which hop L's bank, hold the rewrite's
  // write back behind the link. With `evicted` set, 32 spacers push L's word out of the bank's recent
  // words, so that the rewrite reads it from the memory. Every live header must then be found by
  // source and by tag, and E through the spliced pointer within 10 edges.
  localparam int MERGE_FIRST = 2;
  localparam int MERGE_LAST = 8;
  localparam int MERGE_PROBES = 4;
  localparam int MERGE_PROBE_AT = 6;

  task automatic link_merge_round(int round, int kind, int offset, int probes, bit evicted, inout int searches,
                                  inout int misses, inout int slow, output bit stuck);
    bit [15:0] base;
    bit [127:0] anchor;
    bit [127:0] front;
    bit [127:0] claimed;
    bit [127:0] after;
    bit [127:0] linked;
    bit [127:0] live[$];
    string names[$];
    longint start;
    longint walk;
    longint arrival;
    longint probe;
    int misses_before;

    stuck = 0;
    misses_before = misses;
    base = 16'h6400 + round;
    anchor = header_on_chains(16'h64FF, 100, 100);
    front = header_walking(base, kind, 30, 31);
    claimed = header_walking(base, kind, 30, 32);
    after = header_walking(base, kind, 30, 33);
    linked = header_walking(base, kind, 34, 31);

    // anchor, L, spacers, C, E
    wait_quiet();
    void'(send_header(anchor));
    void'(send_header(front));
    if (evicted)
      for (int k = 0; k < 32; k++)
        void'(send_header(header_on_chains(16'h64FE, 104 + k % 8, 104 + k % 8)));
    void'(send_header(claimed));
    void'(send_header(after));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    start = cycle + 4;
    walk = send_request(claimed, kind, OP_RECEIVE, start);
    for (int i = 0; i < probes; i++)
      void'(send_request(front, BY_KEY, OP_PROBE, start + MERGE_PROBE_AT + i));
    arrival = send_header(linked, start + offset);
    wait_done(walk);
    if (!result_found(walk) || done_header[walk] != claimed)
      fail($sformatf("inner-splice-link-merge round %0d: the claim of C did not return it", round));
    wait_accepted(arrival);
    wait_quiet();
    wait_cycles(INNER_WAIT);

    // E through L's rewritten pointer first, then every live header by source and by tag
    probe = send_request(after, kind, OP_PROBE);
    wait_done(probe);
    if (!result_found(probe) || done_header[probe] != after || done_latency[probe] > 10) begin
      slow++;
      $display("inner-splice-link-merge round %0d: E %s probe found %0d after %0d edges (limit 10)", round,
               kind == BY_SOURCE ? "source" : "tag", result_found(probe), done_latency[probe]);
    end
    live = '{anchor, front, after, linked};
    names = '{"anchor", "L", "E", "N"};
    foreach (live[k]) begin
      passed_search(names[k], live[k], BY_SOURCE, searches, misses, stuck, "inner-splice-link-merge");
      passed_search(names[k], live[k], BY_TAG, searches, misses, stuck, "inner-splice-link-merge");
    end
    if (misses != misses_before) begin
      $display("inner-splice-link-merge round %0d (%s chain walked, N %0d edges from the claim, %0d probes%s) lost a header",
               round, kind == BY_SOURCE ? "source" : "tag", offset, probes, evicted ? ", L's word evicted" : "");
      stuck = 1;
      return;
    end
    settle($sformatf("inner-splice-link-merge round %0d", round));
  endtask

  task automatic link_merge_sweep();
    int errors_before;
    int searches;
    int misses;
    int slow;
    int rounds;
    bit stuck;

    errors_before = report.errors;
    searches = 0;
    misses = 0;
    slow = 0;
    rounds = 0;
    stuck = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG && !stuck; kind++)
      for (int offset = MERGE_FIRST; offset <= MERGE_LAST && !stuck; offset++) begin
        link_merge_round(rounds, kind, offset, MERGE_PROBES, offset % 2 != 0, searches, misses, slow, stuck);
        rounds++;
      end
    check(report.errors == errors_before && misses == 0 && slow == 0, "inner-splice-link-merge",
          $sformatf("%0d of %0d probes by source and tag in %0d rounds%s, where a header N on the other chain of a live predecessor L is offered %0d to %0d edges from a receive that walks past L to claim C, beside %0d probes of L and with L's word evicted from the bank's recent words at odd offsets: each returns its header, and the entry behind C is found through L within 10 edges in %0d of %0d rounds",
                    searches - misses, searches, rounds, stuck ? ", stopped at the first round that lost a header" : "",
                    MERGE_FIRST, MERGE_LAST, MERGE_PROBES, rounds - slow, rounds));
  endtask

  // tombstone on the predecessor during its rewrite

  // As in the link-merge rounds, a receive walks past L to claim C, so the splicer rewrites L's walked
  // next pointer to E, and key probes of L hold the rewrite's write back. A receive for L's key is
  // accepted `offset` edges after the first, so that L's tombstone asks for the engine before, during
  // or after the rewrite's read and write. With `evicted` set, 32 spacers push L's word out of the
  // bank's recent words. L must stay claimed. A context probe walks the log past it, because the head
  // splice may already have taken L off both chains.
  localparam int RESTART_FIRST = 2;
  localparam int RESTART_LAST = 10;

  task automatic restart_round(int round, int kind, int offset, bit evicted, inout int searches,
                               inout int misses, inout int returned, output bit stuck);
    bit [15:0] base;
    bit [127:0] anchor;
    bit [127:0] front;
    bit [127:0] claimed;
    bit [127:0] after;
    bit [127:0] live[$];
    string names[$];
    longint start;
    longint walk;
    longint take;
    longint again[3];
    int kinds[3];
    int misses_before;
    int returned_before;

    stuck = 0;
    misses_before = misses;
    returned_before = returned;
    base = 16'h6500 + round;
    anchor = header_on_chains(16'h65FF, 100, 100);
    front = header_walking(base, kind, 40, 41);
    claimed = header_walking(base, kind, 40, 42);
    after = header_walking(base, kind, 40, 43);

    // anchor, L, spacers, C, E
    wait_quiet();
    void'(send_header(anchor));
    void'(send_header(front));
    if (evicted)
      for (int k = 0; k < 32; k++)
        void'(send_header(header_on_chains(16'h65FE, 104 + k % 8, 104 + k % 8)));
    void'(send_header(claimed));
    void'(send_header(after));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    // requests in the order of their edges
    start = cycle + 4;
    walk = send_request(claimed, kind, OP_RECEIVE, start);
    for (int at = 0; at <= RESTART_LAST + MERGE_PROBE_AT + MERGE_PROBES; at++) begin
      if (at == offset)
        take = send_request(front, BY_KEY, OP_RECEIVE, start + at);
      if (at >= MERGE_PROBE_AT && at < MERGE_PROBE_AT + MERGE_PROBES)
        void'(send_request(front, BY_KEY, OP_PROBE, start + at));
    end
    wait_done(walk);
    wait_done(take);
    if (!result_found(walk) || done_header[walk] != claimed)
      fail($sformatf("inner-splice-restart round %0d: the claim of C did not return it", round));
    if (!result_found(take) || done_header[take] != front)
      fail($sformatf("inner-splice-restart round %0d: the claim of L did not return it", round));
    wait_quiet();
    wait_cycles(INNER_WAIT);

    // L by key, by its context through the log, and by its other chain
    kinds = '{BY_KEY, BY_CONTEXT, kind == BY_SOURCE ? BY_TAG : BY_SOURCE};
    foreach (kinds[k])
      again[k] = send_request(front, kinds[k], OP_PROBE);
    foreach (again[k]) begin
      wait_done(again[k]);
      searches++;
      if (result_found(again[k]) && done_header[again[k]] == front) begin
        returned++;
        $display("inner-splice-restart round %0d: claimed L returned again by the %s probe", round,
                 kinds[k] == BY_KEY ? "key" : kinds[k] == BY_CONTEXT ? "context" : "other chain's");
      end
    end
    live = '{anchor, after};
    names = '{"anchor", "E"};
    foreach (live[k]) begin
      passed_search(names[k], live[k], BY_SOURCE, searches, misses, stuck, "inner-splice-restart");
      passed_search(names[k], live[k], BY_TAG, searches, misses, stuck, "inner-splice-restart");
    end
    if (misses != misses_before || returned != returned_before) begin
      $display("inner-splice-restart round %0d (%s chain walked, L claimed %0d edges after the receive of C%s) failed",
               round, kind == BY_SOURCE ? "source" : "tag", offset, evicted ? ", L's word evicted" : "");
      stuck = 1;
      return;
    end
    settle($sformatf("inner-splice-restart round %0d", round));
  endtask

  task automatic restart_sweep();
    int errors_before;
    int searches;
    int misses;
    int returned;
    int rounds;
    bit stuck;

    errors_before = report.errors;
    searches = 0;
    misses = 0;
    returned = 0;
    rounds = 0;
    stuck = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG && !stuck; kind++)
      for (int offset = RESTART_FIRST; offset <= RESTART_LAST && !stuck; offset++)
        for (int evicted = 0; evicted <= 1 && !stuck; evicted++) begin
          restart_round(rounds, kind, offset, evicted, searches, misses, returned, stuck);
          rounds++;
        end
    check(report.errors == errors_before && misses == 0 && returned == 0, "inner-splice-restart",
          $sformatf("%0d of %0d probes in %0d rounds%s, where a live predecessor L is claimed by key %0d to %0d edges after a receive that walks past it to claim C, beside %0d probes of L, with L's word in the bank's recent words and evicted: L is not returned again by key, context or its other chain, and the anchor and E are found by source and by tag",
                    searches - misses - returned, searches, rounds, stuck ? ", stopped at the first round that failed" : "",
                    RESTART_FIRST, RESTART_LAST, MERGE_PROBES));
  endtask

  // lone search while a rewrite is due

  // A receive walks past L to claim C, so a rewrite of L's word is due in L's bank. One probe of L on
  // its other chain, whose first hop is L's row, is accepted `offset` edges after that receive. From
  // the edge of the receive's result on it is alone, and it must answer within 8 edges. The receive
  // takes 10 edges, so the sweep starts at its result.
  localparam int BELOW_HOPS_FIRST = 10;
  localparam int BELOW_HOPS_LAST = 18;

  task automatic below_hops_round(int round, int kind, int offset, bit evicted, inout int slow,
                                  inout int early);
    bit [15:0] base;
    bit [127:0] anchor;
    bit [127:0] front;
    bit [127:0] claimed;
    bit [127:0] after;
    longint start;
    longint walk;
    longint probe;
    longint latency;
    longint after_result;

    base = 16'h6600 + round;
    anchor = header_on_chains(16'h66FF, 100, 100);
    front = header_walking(base, kind, 44, 45);
    claimed = header_walking(base, kind, 44, 46);
    after = header_walking(base, kind, 44, 47);

    wait_quiet();
    void'(send_header(anchor));
    void'(send_header(front));
    if (evicted)
      for (int k = 0; k < 32; k++)
        void'(send_header(header_on_chains(16'h66FE, 104 + k % 8, 104 + k % 8)));
    void'(send_header(claimed));
    void'(send_header(after));
    wait_accepted(push_sequence - 1);
    wait_cycles(20);

    start = cycle + 4;
    walk = send_request(claimed, kind, OP_RECEIVE, start);
    probe = send_request(front, kind == BY_SOURCE ? BY_TAG : BY_SOURCE, OP_PROBE, start + offset);
    wait_done(walk);
    wait_done(probe);
    if (!result_found(walk) || done_header[walk] != claimed)
      fail($sformatf("inner-splice-below-hops round %0d: the claim of C did not return it", round));
    latency = done_latency[probe];
    after_result = accept_cycle_of[probe] - (accept_cycle_of[walk] + done_latency[walk]);
    if (!result_found(probe) || done_header[probe] != front) begin
      fail($sformatf("inner-splice-below-hops round %0d: the probe of L did not return it", round));
    end else if (after_result < 0) begin
      early++;
      $display("inner-splice-below-hops round %0d: probe accepted %0d edges before the receive's result",
               round, -after_result);
    end else if (latency > 8) begin
      slow++;
      $display("inner-splice-below-hops round %0d (%s chain walked, probe %0d edges after the receive, %0d after its result%s): L found after %0d edges (limit 8)",
               round, kind == BY_SOURCE ? "source" : "tag", offset, after_result, evicted ? ", L's word evicted" : "",
               latency);
    end
    settle($sformatf("inner-splice-below-hops round %0d", round));
  endtask

  task automatic below_hops_sweep();
    int errors_before;
    int slow;
    int early;
    int rounds;

    errors_before = report.errors;
    slow = 0;
    early = 0;
    rounds = 0;
    for (int kind = BY_SOURCE; kind <= BY_TAG; kind++)
      for (int offset = BELOW_HOPS_FIRST; offset <= BELOW_HOPS_LAST; offset++)
        for (int evicted = 0; evicted <= 1; evicted++) begin
          below_hops_round(rounds, kind, offset, evicted, slow, early);
          rounds++;
        end
    check(report.errors == errors_before && slow == 0 && early == 0, "inner-splice-below-hops",
          $sformatf("%0d of %0d rounds, where a lone probe of a live predecessor L on its other chain is accepted %0d to %0d edges after a receive that walks past L to claim C, no earlier than that receive's result, with L's word in the bank's recent words and evicted: the probe returns L within 8 edges (%0d accepted early)",
                    rounds - slow - early, rounds, BELOW_HOPS_FIRST, BELOW_HOPS_LAST, early));
  endtask

  task automatic test_splice();
    longint steps_before;
    longint searches_before;
    string only;

    // +check=NAME runs one inner splice sweep alone, for a broken copy of the RTL
    if ($value$plusargs("check=%s", only)) begin
      if (only == "inner-splice-walked")
        inner_splice_sweep(0);
      else if (only == "inner-splice-walked-traffic")
        inner_splice_sweep(1);
      else if (only == "inner-splice-unwalked")
        unwalked_sweep();
      else if (only == "inner-splice-back-to-back")
        back_to_back_sweep();
      else if (only == "inner-splice-queued")
        queued_sweep();
      else if (only == "inner-splice-passed")
        passed_sweep();
      else if (only == "claim-queue-burst-traffic")
        claim_burst_sweep(1);
      else
        fail($sformatf("unknown check %s", only));
      return;
    end

`ifdef UMQ_WATCH
    steps_before = tombstone_steps;
    searches_before = chain_searches;
`endif
    splice_sweep(1);
    traffic_tombstone_figure("splice_traffic_tombstones_per_search", steps_before, searches_before);
    inner_splice_sweep(0);
`ifdef UMQ_WATCH
    steps_before = tombstone_steps;
    searches_before = chain_searches;
`endif
    inner_splice_sweep(1);
    traffic_tombstone_figure("inner_splice_traffic_tombstones_per_search", steps_before, searches_before);
    unwalked_sweep();
    back_to_back_sweep();
    queued_sweep();
    passed_sweep();
    claim_burst_sweep(1);
  endtask

  // ages across the oldest end

  // An older source receive finds its chain empty while its match H waits to be linked, and waits
  // with the frontier it sampled. The headers ahead of H are claimed, so the oldest end passes that
  // frontier. Source probes behind a younger tag receive hold H's source head write back, so the tag
  // receive reaches H first and must wait for the older one. Compared as ages from the oldest end,
  // the older receive's position would read as passed.
  task automatic ages_wrap_sweep();
    int errors_before;
    int rounds;
    int reached;
    string detail;

    errors_before = report.errors;
    rounds = 0;
    reached = 0;
    for (int ahead = 1; ahead <= 4; ahead++)
      for (int flood = 8; flood <= 16; flood += 8)
        for (int lag = 0; lag <= 7; lag++) begin
          bit [15:0] ages_context;
          bit [127:0] ahead_header[4];
          bit [127:0] match;
          longint start;
          longint older;
          longint younger;
          longint hold_backs;

          ages_context = 16'h4A00 + ahead * 64 + flood * 2 + lag;
          wait_quiet();
          wait_cycles(8);
`ifdef UMQ_WATCH
          hold_backs = behind_hold_backs;
`endif
          start = cycle + 4;
          for (int i = 0; i < ahead; i++) begin
            ahead_header[i] = header_on_chains(ages_context, 40 + i, 50 + i);
            void'(send_header(ahead_header[i], start));
          end
          match = header_on_chains(ages_context, 20, 30);
          void'(send_header(match, start));

          for (int i = 0; i < ahead; i++)
            void'(send_request(ahead_header[i], BY_KEY, OP_RECEIVE, start + 1 + i));
          older = send_request(match, BY_SOURCE, OP_RECEIVE, start + ahead + 1);
          younger = send_request(match, BY_TAG, OP_RECEIVE, start + ahead + 2 + lag);
          for (int i = 0; i < flood; i++)
            void'(send_request(header_on_chains(ages_context, 60 + i % 8, 70 + i % 8), BY_SOURCE, OP_PROBE));
          wait_done(older);
          wait_done(younger);
          if (!result_found(older) || result_found(younger))
            fail($sformatf("ages-wrap: %0d claimed ahead, %0d probes, tag receive %0d cycles behind: older found %0d, younger found %0d",
                           ahead, flood, lag + 1, result_found(older), result_found(younger)));
          rounds++;
`ifdef UMQ_WATCH
          if (behind_hold_backs != hold_backs)
            reached++;
`endif
          claim_all();
        end

    detail = $sformatf("%0d rounds: an older source receive waiting on an empty chain claims its match ahead of a younger tag receive",
                       rounds);
`ifdef UMQ_WATCH
    detail = $sformatf("%s; in %0d the older one's position was behind the oldest end when the younger one asked to claim",
                       detail, reached);
    if (reached == 0)
      fail("ages-wrap: no round held a claim back on a position behind the oldest end");
`endif
    check(report.errors == errors_before, "ages-wrap", detail);
  endtask
