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
    real one_key;
    real keys_by_key;
    real keys_by_tag;
    real keys_random;
    real first_context;
    real second_context;
    real new_keys;
    real keys_128;
    real new_keys_after;
    real two_keys_tag;
    real two_keys_source;
    one_chain_rate(one_chain);
    append_interval_part("one chain, receives of its oldest entry every 4 cycles", one_chain);
    random_keys_rate(random_keys);
    append_interval_part("random keys, each claimed 8 headers later", random_keys);
    second_context_rate(first_context, second_context);
    one_key_rate(one_key);
    keys_in_turn_rate(16'h0E60, 33, BY_KEY, 900, 1000, 1, "append-33-keys",
                      "33 keys in turn, receives by key 900 headers behind", keys_by_key);
    keys_in_turn_rate(16'h0E62, 33, BY_TAG, 900, 1000, 1, "append-33-keys-tag",
                      "33 keys in turn, receives by tag 900 headers behind", keys_by_tag);
    keys_in_turn_rate(16'h0E64, 0, BY_KEY, 900, 1000, 1, "append-random-keys-900",
                      "random keys, receives by key 900 headers behind", keys_random);

    // The 128 keys start on the tombstones that the new keys leave, and the new keys run again on
    // those of the 128 keys. From an idle block the 128 keys keep the log almost empty, so their chains
    // hold one entry each. Once the log fills, every chain holds about eight entries, and the searches
    // that step over them hold the oldest end back.
    keys_in_turn_rate(16'h0E82, 0, BY_TAG, 8, 3000, 0, "append-new-keys-tag",
                      "a new key for every header, receives by tag 8 headers behind", new_keys);
    keys_in_turn_rate(16'h0E80, 128, BY_KEY, 60, 3000, 0, "append-128-keys",
                      "128 keys in turn, receives by key 60 headers behind", keys_128);
    keys_in_turn_rate(16'h0E83, 0, BY_TAG, 8, 3000, 1, "append-new-keys-tag-after-128-keys",
                      "a new key for every header after the 128 keys, receives by tag 8 headers behind",
                      new_keys_after);
    keys_in_turn_rate(16'h0E84, 2, BY_TAG, 20, 3000, 1, "append-2-keys-tag",
                      "2 keys in turn, receives by tag 20 headers behind", two_keys_tag);
    keys_in_turn_rate(16'h0E85, 2, BY_SOURCE, 8, 3000, 1, "append-2-keys-source",
                      "2 keys in turn, receives by source 8 headers behind", two_keys_source);
    check_counters_exact("sustained receive workload", model.headers);
    $display("FIGURE append_interval_one_chain_cycles %0.3f", one_chain);
    $display("FIGURE append_interval_random_keys_cycles %0.3f", random_keys);
    $display("FIGURE append_interval_one_key_queued_cycles %0.3f", one_key);
    $display("FIGURE append_interval_33_keys_cycles %0.3f", keys_by_key);
    $display("FIGURE append_interval_33_keys_tag_cycles %0.3f", keys_by_tag);
    $display("FIGURE append_interval_random_keys_900_cycles %0.3f", keys_random);
    $display("FIGURE append_interval_16_keys_cycles %0.3f", first_context);
    $display("FIGURE append_interval_16_keys_second_context_cycles %0.3f", second_context);
    $display("FIGURE append_interval_new_keys_tag_cycles %0.3f", new_keys);
    $display("FIGURE append_interval_128_keys_cycles %0.3f", keys_128);
    $display("FIGURE append_interval_new_keys_tag_after_128_keys_cycles %0.3f", new_keys_after);
    $display("FIGURE append_interval_2_keys_tag_cycles %0.3f", two_keys_tag);
    $display("FIGURE append_interval_2_keys_source_cycles %0.3f", two_keys_source);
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

  // Headers back to back from a quiet block. Each accepted header from lag on owes a receive of the
  // header lag places before it, and owed receives are offered as fast as req_ready takes them. The
  // request ids limit only those queued at the port, so the receives still owed are counted when the
  // last measured header is accepted. The receives keep pace when their results come at least one every
  // 4 cycles while the measured headers are accepted, the rate the appends need.
  task automatic lagged_receives(bit [127:0] headers[$], int kind, int lag, int first, output real mean,
                                 output int owed_at_end, output int right, output real result_interval);
    longint base;
    longint serials[$];
    int named[$];
    int owed[$];
    bit producer_done;

    wait_quiet();
    base = push_sequence;
    foreach (headers[k])
      void'(send_header(headers[k]));

    producer_done = 0;
    owed_at_end = -1;
    fork
      begin
        for (int k = lag; k < headers.size(); k++) begin
          wait_accepted(base + k);
          owed.push_back(k - lag);
        end
        owed_at_end = owed.size() + request_queue.size();
        producer_done = 1;
      end
      begin
        while (!producer_done || owed.size() > 0) begin
          while (owed.size() > 0 && request_queue.size() < 2 && ids_in_use < 240) begin
            int n;
            n = owed.pop_front();
            named.push_back(n);
            serials.push_back(send_request(headers[n], kind, OP_RECEIVE));
          end
          @(negedge core_clk);
        end
      end
    join

    foreach (serials[n])
      wait_done(serials[n]);
    mean = mean_interval(base + first, base + headers.size() - 1);

    // each receive claims its chain's oldest live entry, which is the header it names
    right = 0;
    foreach (serials[n])
      if (done_found[serials[n]] && done_header[serials[n]] == headers[named[n]])
        right++;

    begin
      longint window_start;
      longint window_end;
      int results;
      window_start = header_cycle[(base + first) % RING];
      window_end = header_cycle[(base + headers.size() - 1) % RING];
      results = 0;
      foreach (serials[n]) begin
        longint done_cycle;
        done_cycle = accept_cycle_of[serials[n]] + done_latency[serials[n]];
        if (done_cycle >= window_start && done_cycle <= window_end)
          results++;
      end
      result_interval = results > 0 ? real'(window_end - window_start) / real'(results) : 1.0e9;
    end
  endtask

  // One key from an idle block, a receive of it owed by every header from the 21st on.
  task automatic one_key_rate(output real mean);
    localparam int APPENDS = 4200;
    localparam int LAG = 20;
    localparam int FIRST = 3000;
    bit [15:0] key_context;
    bit [23:0] key_source;
    bit [31:0] key_tag;
    bit [127:0] headers[$];
    int owed_at_end;
    int right;
    real result_interval;

    key_context = 16'h0E50;
    key_source = random32();
    key_tag = random32();
    for (int k = 0; k < APPENDS; k++)
      headers.push_back(new_header(key_context, key_source, key_tag));
    lagged_receives(headers, BY_KEY, LAG, FIRST, mean, owed_at_end, right, result_interval);

    append_interval_part("one key, receives of it from the 21st header on", mean);
    check(mean <= 4.0, "append-one-key",
          $sformatf("%0.3f cycles an append over appends %0d to %0d of one key from an idle block, a receive by key owed by every header from the %0dst on (at most 4)",
                    mean, FIRST + 1, APPENDS, LAG + 1));
    check(result_interval <= 4.0 && right == APPENDS - LAG, "append-one-key-receives",
          $sformatf("%0.3f cycles a result while appends %0d to %0d are accepted (at most 4), %0d receives still to be offered when append %0d is accepted, %0d of %0d return the oldest unclaimed header",
                    result_interval, FIRST + 1, APPENDS, owed_at_end, APPENDS, right, APPENDS - LAG));
    settle("one key");
  endtask

  // Headers of one context on keys in turn, each with a source and a tag of its own, or with no keys on a
  // new key for every header, whose tag no other header of the context has. As many keys as chains take
  // source chain i and tag chain i, so that each chain recurs only after 128 headers. Every receive names the header
  // accepted lag before it, the oldest live entry of its chain. The part ends with every header claimed,
  // and with idle clear it leaves the tombstones in the log for the next part.
  task automatic keys_in_turn_rate(bit [15:0] keys_context, int keys, int kind, int lag, int first, bit idle,
                                   string name, string label, output real mean);
    localparam int MEASURED = 1200;
    localparam int CHAINS = 128;
    bit [23:0] sources[$];
    bit [31:0] tags[$];
    bit tag_used[bit [31:0]];
    bit [127:0] headers[$];
    int appends;
    int owed_at_end;
    int right;
    real result_interval;
    string input_text;

    appends = first + MEASURED;
    for (int i = 0; i < keys; i++) begin
      if (keys == CHAINS) begin
        sources.push_back(random_source_on_chain(keys_context, i));
        tags.push_back(random_tag_on_chain(keys_context, i));
      end else begin
        sources.push_back(random32());
        tags.push_back(random32());
      end
    end
    for (int k = 0; k < appends; k++)
      if (keys > 0) begin
        headers.push_back(new_header(keys_context, sources[k % keys], tags[k % keys]));
      end else begin
        bit [23:0] source;
        bit [31:0] tag;
        do begin
          source = random32();
          tag = random32();
        end while (tag_used.exists(tag));
        tag_used[tag] = 1;
        headers.push_back(new_header(keys_context, source, tag));
      end
    lagged_receives(headers, kind, lag, first, mean, owed_at_end, right, result_interval);

    input_text = keys > 0 ? $sformatf("%0d keys in turn", keys) : "a new key each";
    append_interval_part(label, mean);
    check(mean <= 4.0, name,
          $sformatf("%0.3f cycles an append over appends %0d to %0d, %s, headers %0d on each owing a receive by %s of the header %0d before it (at most 4)",
                    mean, first + 1, appends, input_text, lag + 1, kind_name(kind), lag));
    check(result_interval <= 4.0 && right == appends - lag, {name, "-receives"},
          $sformatf("%0.3f cycles a result while appends %0d to %0d are accepted (at most 4), %0d receives still to be offered when append %0d is accepted, %0d of %0d return the header they name",
                    result_interval, first + 1, appends, owed_at_end, appends, right, appends - lag));
    if (idle)
      settle(label);
    else
      claim_all();
  endtask

  // The input of one_chain_rate with 16 keys in turn, key i on source chain source_base + i and tag
  // chain source_base + 64 + i, each receive by the source of the oldest header not yet named.
  task automatic keys_chain_rate(bit [15:0] keys_context, int source_base, int appends, output real mean,
                                 output int right, output int held);
    localparam int KEYS = 16;
    localparam int FIRST = 499;
    localparam int AGE = 12;
    localparam int WAITING = 4;
    bit [23:0] sources[KEYS];
    bit [31:0] tags[KEYS];
    bit [127:0] headers[$];
    longint base;
    longint serials[$];
    int named;

    for (int i = 0; i < KEYS; i++) begin
      sources[i] = random_source_on_chain(keys_context, (source_base + i) % 128);
      tags[i] = random_tag_on_chain(keys_context, (source_base + 64 + i) % 128);
    end
    for (int k = 0; k < appends; k++)
      headers.push_back(new_header(keys_context, sources[k % KEYS], tags[k % KEYS]));
    base = push_sequence;
    foreach (headers[k])
      void'(send_header(headers[k]));

    named = 0;
    held = 0;
    while (named < appends) begin
      longint next;
      next = base + named;
      if (request_queue.size() >= WAITING) begin
        held++;
      end else if (model.next_sequence > next && cycle - header_cycle[next % RING] > AGE) begin
        serials.push_back(send_request(headers[named], BY_SOURCE, OP_RECEIVE));
        named++;
      end
      wait_cycles(4);
    end

    foreach (serials[n])
      wait_done(serials[n]);
    mean = mean_interval(base + FIRST, base + appends - 1);
    right = 0;
    foreach (serials[n])
      if (done_found[serials[n]] && done_header[serials[n]] == headers[n])
        right++;
  endtask

  // The 16 keys on a first context from an idle block, then on a second one on the same chain indices
  // once every header of the first is claimed. The scrub visits one bucket word about every 516 cycles
  // from the end of the sweep, source heads first. The keys take the source chains whose head words it
  // should reach in the second half of the first run, so the second run follows scrub visits of its
  // chains' heads under traffic. A first run that starts with the scrub past the source heads gets
  // chains that it does not reach.
  task automatic second_context_rate(output real first_mean, output real second_mean);
    localparam int SCRUB_INTERVAL = 516;
    localparam int APPENDS[2] = '{4000, 2500};
    int right[2];
    int held[2];
    real mean[2];
    int scrub_word;
    int source_base;

    wait_quiet();
    scrub_word = ((cycle - core_ready_cycle) / SCRUB_INTERVAL) % 512;
    source_base = (scrub_word + 15) % 128;
    $display("16 keys: scrub near bucket word %0d, keys on source chains %0d to %0d", scrub_word, source_base,
             (source_base + 15) % 128);
    keys_chain_rate(16'h0E70, source_base, APPENDS[0], mean[0], right[0], held[0]);
    keys_chain_rate(16'h0E71, source_base, APPENDS[1], mean[1], right[1], held[1]);
    first_mean = mean[0];
    second_mean = mean[1];

    append_interval_part("16 keys in turn, receives of the oldest by source every 4 cycles", first_mean);
    append_interval_part("16 keys in turn on a second context, receives of the oldest by source every 4 cycles",
                         second_mean);
    for (int run = 0; run < 2; run++) begin
      string name;
      name = run == 0 ? "append-16-keys" : "append-16-keys-second-context";
      check(mean[run] <= 4.0, name,
            $sformatf("%0.3f cycles an append over appends 500 to %0d of 16 keys in turn %s, a receive by source of the oldest unnamed header every 4 cycles (at most 4)",
                      mean[run], APPENDS[run], run == 0 ? "from an idle block" : "on a second context once the first is claimed"));
      check(right[run] == APPENDS[run] && held[run] == 0, {name, "-receives"},
            $sformatf("%0d of %0d receives return the header they name, %0d held back with 4 waiting", right[run],
                      APPENDS[run], held[run]));
    end
    settle("16 keys");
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
