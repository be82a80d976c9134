  // append interval parts of the workload run, and the worst of them
  real append_interval_worst;
  string append_interval_worst_part;
  int append_interval_parts;

  function automatic void append_interval_part(string label, real mean);
    $display("append interval part, %s: %0.3f cycles", label, mean);
    if (append_interval_parts == 0 || mean > append_interval_worst) begin
      append_interval_worst = mean;
      append_interval_worst_part = label;
    end
    append_interval_parts++;
  endfunction

  function automatic void append_interval_figure();
    $display("append interval: worst of %0d parts is %s", append_interval_parts, append_interval_worst_part);
    $display("FIGURE append_interval_cycles %0.3f", append_interval_worst);
  endfunction

  // sustained receive workload

  task automatic sustained_append_rate();
    real one_chain;
    real random_keys;
    one_chain_rate(one_chain);
    append_interval_part("one chain, receives of its oldest entry every 4 cycles", one_chain);
    random_keys_rate(random_keys);
    append_interval_part("random keys, each claimed 8 headers later", random_keys);
    check_counters_exact("sustained receive workload", model.headers);
    $display("FIGURE append_interval_one_chain_cycles %0.3f", one_chain);
    $display("FIGURE append_interval_random_keys_cycles %0.3f", random_keys);
  endtask

  // Headers of one key back to back from an idle block. Every 4 cycles a receive of the key is
  // queued for the oldest header not yet named, once that header is more than 12 cycles old, unless
  // 4 receives already wait to be offered.
  task automatic one_chain_rate(output real mean);
    localparam int APPENDS = 4000;
    localparam int FIRST = 499;
    localparam int AGE = 12;
    localparam int WAITING = 4;
    bit [15:0] chain_context;
    bit [23:0] chain_source;
    bit [31:0] chain_tag;
    bit [127:0] key;
    longint base;
    longint serials[$];
    longint full_at;
    int named;
    int held;
    int good;
    int late;
    int wrong;
    int worst_excess;
    longint latency_sum;
    longint latency_low;
    longint latency_high;
    int counted;
    real before_full;
    real after_full;
    bit finished;
    string detail;

    chain_context = 16'h0E10;
    chain_source = random32();
    chain_tag = random32();
    key = new_header(chain_context, chain_source, chain_tag);
    wait_quiet();
    base = push_sequence;
    for (int k = 0; k < APPENDS; k++)
      void'(send_header(new_header(chain_context, chain_source, chain_tag)));

    named = 0;
    held = 0;
    full_at = -1;
    finished = 0;
    fork
      begin
        while (named < APPENDS) begin
          longint next;
          next = base + named;
          if (request_queue.size() >= WAITING) begin
            held++;
          end else if (model.next_sequence > next && cycle - header_cycle[next % RING] > AGE) begin
            serials.push_back(send_request(key, BY_KEY, OP_RECEIVE));
            named++;
          end
          wait_cycles(4);
        end
        finished = 1;
      end
      begin
        while (!finished) begin
          if (full_at < 0 && model.live_count() >= 1000)
            full_at = model.next_sequence;
          @(negedge core_clk);
        end
      end
    join

    foreach (serials[n])
      wait_done(serials[n]);
    mean = mean_interval(base + FIRST, base + APPENDS - 1);

    // The receive of header n walks past the entries claimed by older receives still in flight.
    // Those whose result is transferred by the edge after its acceptance are given to it spliced, and
    // each other one costs 2 edges. Two or more such searches hop its bank pairs beside appends at full
    // rate, so the third search's extra edge is allowed too.
    good = 0;
    late = 0;
    wrong = 0;
    worst_excess = 0;
    latency_sum = 0;
    latency_low = -1;
    latency_high = 0;
    counted = 0;
    foreach (serials[n]) begin
      longint accepted;
      longint latency;
      int ahead;
      int limit;
      accepted = accept_cycle_of[serials[n]];
      latency = done_latency[serials[n]];
      ahead = 0;
      for (int m = n - 1; m >= 0 && m >= n - 64; m--)
        if (accept_cycle_of[serials[m]] + done_latency[serials[m]] >= accepted + 2)
          ahead++;
      limit = 8 + 2 * ahead + (ahead >= 2 ? 1 : 0);
      if (!done_found[serials[n]] || done_header[serials[n]] != header_data_of[(base + n) % RING])
        wrong++;
      else if (latency > limit)
        late++;
      else
        good++;
      if (latency - limit > worst_excess)
        worst_excess = latency - limit;
      if (n >= FIRST) begin
        latency_sum += latency;
        if (latency_low < 0 || latency < latency_low)
          latency_low = latency;
        if (latency > latency_high)
          latency_high = latency;
        counted++;
      end
    end

    if (full_at >= 0 && full_at - 1 > base + FIRST && full_at < base + APPENDS - 1) begin
      before_full = mean_interval(base + FIRST, full_at - 1);
      after_full = mean_interval(full_at - 1, base + APPENDS - 1);
      $display("one chain: %0.3f cycles an append from append %0d to %0d, 1,000 headers unclaimed at append %0d, %0.3f cycles an append after it",
               before_full, FIRST + 1, full_at - base, full_at - base, after_full);
    end else begin
      $display("one chain: fewer than 1,000 headers unclaimed from append %0d to %0d", FIRST + 1, APPENDS);
    end
    $display("one chain: receives from append %0d on took %0d to %0d edges, %0.1f on average; %0d receives held back with %0d waiting",
             FIRST + 1, latency_low, latency_high, real'(latency_sum) / real'(counted), held, WAITING);

    check(mean <= 4.0, "append-one-chain",
          $sformatf("%0.3f cycles an append over appends %0d to %0d of one key from an idle block, a receive of the oldest unnamed header every 4 cycles (at most 4)",
                    mean, FIRST + 1, APPENDS));
    detail = $sformatf("%0d of %0d receives of one key's oldest entry, offered every 4 cycles, return their header within 8 edges, 2 more for each older receive not answered by the edge after their acceptance and 1 more with two or more such, worst %0d edges over; %0d held back for want of room",
                       good, APPENDS, worst_excess, held);
    check(good == APPENDS && held == 0, "append-one-chain-receives", detail);
    settle("one chain");
  endtask

  // Headers with random keys back to back, each claimed by an exact-key receive queued when the
  // header 8 places later is accepted.
  task automatic random_keys_rate(output real mean);
    localparam int APPENDS = 2300;
    localparam int FIRST = 299;
    localparam int LAG = 8;
    longint base;
    int unclaimed_worst;
    bit finished;

    wait_quiet();
    base = push_sequence;
    for (int k = 0; k < APPENDS; k++) begin
      bit [15:0] context_id;
      context_id = random32();
      void'(send_header(random_header(context_id)));
    end

    unclaimed_worst = 0;
    finished = 0;
    fork
      begin
        for (int k = LAG; k < APPENDS; k++) begin
          wait_accepted(base + k);
          void'(send_request(header_data_of[(base + k - LAG) % RING], BY_KEY, OP_RECEIVE));
        end
        finished = 1;
      end
      begin
        while (!finished) begin
          if (model.next_sequence > base + FIRST && model.live_count() > unclaimed_worst)
            unclaimed_worst = model.live_count();
          @(negedge core_clk);
        end
      end
    join

    mean = mean_interval(base + FIRST, base + APPENDS - 1);
    $display("random keys: at most %0d headers unclaimed from append %0d on", unclaimed_worst, FIRST + 1);
    check(mean <= 4.0, "append-random-keys",
          $sformatf("%0.3f cycles an append over appends %0d to %0d with random keys, each claimed when the header %0d later is accepted (at most 4)",
                    mean, FIRST + 1, APPENDS, LAG));
    settle("random keys");
  endtask

  // receives behind an older receive of the same first entry

  // Equal receives accepted gap edges apart on a chain of entries of one key in an idle block.
  // Receive k of the pile matches entry k, so it is held to 8 + 2(k - 1) edges.
  task automatic equal_receives(int round, int kind, int count, int gap, int entries, output longint latency[$],
                                output bit placed);
    bit [15:0] key_context;
    bit [23:0] key_source;
    bit [31:0] key_tag;
    bit [127:0] key;
    longint serials[$];
    longint start;

    key_context = 16'h0E40 + round;
    key_source = random32();
    key_tag = random32();
    key = new_header(key_context, key_source, key_tag);
    for (int e = 0; e < entries; e++)
      void'(send_header(new_header(key_context, key_source, key_tag)));
    wait_accepted(push_sequence - 1);
    wait_quiet();
    wait_cycles(60);

    start = cycle + 4;
    for (int k = 0; k < count; k++)
      serials.push_back(send_request(key, kind, OP_RECEIVE, start + k * gap));
    placed = 1;
    latency.delete();
    foreach (serials[k]) begin
      wait_done(serials[k]);
      latency.push_back(done_latency[serials[k]]);
      if (accept_cycle_of[serials[k]] - accept_cycle_of[serials[0]] != k * gap)
        placed = 0;
      if (!done_found[serials[k]])
        placed = 0;
    end
    claim_all();
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      BY_KEY: return "key";
      BY_SOURCE: return "source";
      BY_TAG: return "tag";
      default: return "context";
    endcase
  endfunction

  task automatic claim_behind_older_sweep();
    localparam int PILE = 6;
    int kinds[3];
    int pairs;
    int pairs_good;
    int piles;
    int piles_good;
    int gap_worst[7];
    int first_worst;
    int round;
    string line;

    kinds[0] = BY_KEY;
    kinds[1] = BY_SOURCE;
    kinds[2] = BY_TAG;
    settle("claim behind an older receive");

    // pairs 1 to 6 edges apart, the first entry in each bank
    round = 0;
    pairs = 0;
    pairs_good = 0;
    first_worst = 0;
    for (int gap = 1; gap <= 6; gap++) begin
      gap_worst[gap] = 0;
      for (int repeat_index = 0; repeat_index < 2; repeat_index++)
        for (int k = 0; k < 3; k++) begin
          longint latency[$];
          bit placed;
          equal_receives(round++, kinds[k], 2, gap, 3, latency, placed);
          pairs++;
          if (latency[0] > first_worst)
            first_worst = latency[0];
          if (latency[1] > gap_worst[gap])
            gap_worst[gap] = latency[1];
          if (placed && latency[0] <= 8 && latency[1] <= 10)
            pairs_good++;
          else
            $display("claim behind an older receive, %s, %0d edges apart: %0d and %0d edges (limits 8 and 10)%s",
                     kind_name(kinds[k]), gap, latency[0], latency[1], placed ? "" : ", not placed");
        end
    end
    line = "";
    for (int gap = 1; gap <= 6; gap++)
      line = {line, $sformatf(" %0d", gap_worst[gap])};
    $display("claim behind an older receive: second receive's worst edges by gap 1 to 6:%s", line);
    check(pairs_good == pairs, "claim-behind-older",
          $sformatf("%0d of %0d pairs of equal receives by key, source or tag, 1 to 6 edges apart on the first of three entries of one key, answer within 8 and 10 edges, worst %0d and%s",
                    pairs_good, pairs, first_worst, line));

    // piles one edge apart
    piles = 0;
    piles_good = 0;
    for (int repeat_index = 0; repeat_index < 4; repeat_index++)
      for (int k = 0; k < 3; k++) begin
        longint latency[$];
        bit placed;
        bit good;
        equal_receives(round++, kinds[k], PILE, 1, PILE + 1, latency, placed);
        piles++;
        good = placed;
        line = "";
        foreach (latency[i]) begin
          line = {line, $sformatf(" %0d", latency[i])};
          if (latency[i] > 8 + 2 * i)
            good = 0;
        end
        if (good)
          piles_good++;
        if (!good || repeat_index == 0)
          $display("pile of %0d receives by %s one edge apart: edges%s%s", PILE, kind_name(kinds[k]), line,
                   placed ? "" : ", not placed");
      end
    check(piles_good == piles, "claim-behind-older-pile",
          $sformatf("%0d of %0d piles of %0d equal receives by key, source or tag, one edge apart on one key's chain, answer the k-th within 8 + 2(k - 1) edges",
                    piles_good, piles, PILE));
  endtask
