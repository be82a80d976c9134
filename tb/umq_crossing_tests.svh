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
