  // FIFO-claimed headers and the empty-chain watch

  // Header P is claimed in the FIFO at a full log, so it is appended with its tombstone set and is
  // linked into no chain. Q, on P's source chain, is appended right behind it and writes the chain's
  // head. A source receive for Q on walker 8 is accepted 0 to 23 cycles after the receive that claims
  // the live anchor at the oldest end, which frees the eight slots that P, Q and six others take. It
  // must return Q whether it meets Q in the FIFO, at the head write or at the head. A walker that took
  // P's passage through the append unit for a head write would wait at P, which no link reaches.
  task automatic claimed_append_sweep();
    localparam int OFFSETS = 24;
    localparam int ROUNDS = OFFSETS;
    localparam int GAP = FIFO_ENTRIES;
    localparam int HELD = 7;
    bit [127:0] anchor[ROUNDS + 1];
    bit [127:0] claimed[ROUNDS];
    bit [127:0] target[ROUNDS];
    bit [127:0] blocker;
    int errors_before;
    int placed;

    feeder_context = 16'h0C01;
    feeder_source_base = 0;
    feeder_tag_base = 0;
    feeder_spread = 32;

    // P and Q share a context, a source and both chains, which no other header uses
    for (int r = 0; r <= ROUNDS; r++)
      anchor[r] = header_on_chains(16'h0C00, 64 + r, 64 + r);
    for (int r = 0; r < ROUNDS; r++) begin
      claimed[r] = header_on_chains(16'h0C20 + r, 32 + r, 32 + r);
      target[r] = new_header(16'h0C20 + r, header_source(claimed[r]), random_tag_on_chain(16'h0C20 + r, 32 + r));
    end
    blocker = header_on_chains(16'h0C02, 20, 20);

    // each anchor has GAP - 1 claimed entries behind it, so its reclaim frees GAP slots
    wait_quiet();
    for (int r = 0; r <= ROUNDS; r++) begin
      void'(send_header(anchor[r]));
      for (int i = 1; i < GAP; i++)
        void'(send_filler(1));
    end
    for (int s = GAP * (ROUNDS + 1); s < LOG_ENTRIES; s++)
      void'(send_filler(1));
    void'(send_header(claimed[0]));
    void'(send_header(target[0]));
    for (int i = 2; i < GAP; i++)
      void'(send_header(header_on_random_chains(16'h0C03, 96, 96, 32)));
    wait_full("claimed-append", FIFO_ENTRIES);

    placed = 0;
    errors_before = report.errors;
    for (int r = 0; r < ROUNDS; r++) begin
      longint serial_p;
      longint serial_a;
      longint serial_q;
      longint start;
      longint last;
      int offset;
      offset = r % OFFSETS;

      // P is the FIFO head, so its receive claims it there
      serial_p = send_request(claimed[r], BY_KEY, OP_RECEIVE);
      wait_done(serial_p);
      if (!result_found(serial_p) || done_header[serial_p] != claimed[r])
        fail($sformatf("claimed-append %0d: receive of the FIFO head found %0d", r, result_found(serial_p)));

      // the anchor's receive on walker HELD, the receive for Q on the next one
      hold_walkers(HELD, blocker);
      start = cycle + 2;
      serial_a = send_request(anchor[r], BY_KEY, OP_RECEIVE, start);
      serial_q = send_request(target[r], BY_SOURCE, OP_RECEIVE, start + offset);
      wait_cycles(offset + 40);
      res_ready_hold_low = 0;
      wait_done(serial_a);
      wait_done(serial_q);
      if (accept_cycle_of[serial_q] - accept_cycle_of[serial_a] == offset)
        placed++;
      if (!result_found(serial_q) || done_header[serial_q] != target[r])
        fail($sformatf("claimed-append %0d: source receive %0d cycles after the anchor's claim found %0d instead of the header behind the FIFO-claimed one",
                       r, accept_cycle_of[serial_q] - accept_cycle_of[serial_a], result_found(serial_q)));

      // the next P and Q fill the FIFO again
      wait_quiet();
      if (r + 1 < ROUNDS) begin
        void'(send_header(claimed[r + 1]));
        void'(send_header(target[r + 1]));
      end else begin
        void'(send_header(header_on_random_chains(16'h0C03, 96, 96, 32)));
        void'(send_header(header_on_random_chains(16'h0C03, 96, 96, 32)));
      end
      for (int i = 2; i < GAP; i++)
        last = send_header(header_on_random_chains(16'h0C03, 96, 96, 32));
      wait_accepted(last);
      wait_cycles(40);
    end
    check(report.errors == errors_before && 2 * placed >= ROUNDS, "claimed-append",
          $sformatf("source receive on walker %0d, 0 to %0d cycles after a claim that lets a FIFO-claimed header and the next header of its chain into the log (%0d of %0d placed): the next header is returned",
                    HELD + 1, OFFSETS - 1, placed, ROUNDS));

    claim_live_now();
    settle("claimed-append");
    check_counters_exact("claimed-append", model.headers);
  endtask

  // probes of revived chains, each accepted just after its header

  longint revival_probe[int];
  longint revival_arrival[int];

  // the request goes ahead of every queued one, so claims already queued cannot delay it
  function automatic longint send_request_first(bit [127:0] header, int kind, bit [1:0] op);
    longint serial;
    request_item_t item;
    serial = send_request(header, kind, op);
    item = request_queue.pop_back();
    request_queue.push_front(item);
    return serial;
  endfunction

  bit oldest_held;

  // A live header from this sequence number on keeps the oldest end from passing it, so the
  // sequence numbers just after the wrap stay inside the log while the chains are revived.
  // The run polls it every cycle, because in the bench built by Verilator a forked wait on it
  // dereferenced a null pointer.
  function automatic void hold_oldest_from(longint first);
    if (!oldest_held && push_sequence >= first) begin
      oldest_held = 1;
      void'(send_header(header_on_chains(16'h0708, 12, 12)));
    end
  endfunction

  // The walkers are left idle first, so the probe's head read comes before the header's head write.
  task automatic revive_with_probe(int index, bit [127:0] header, int kind);
    longint start;
    start = cycle;
    while ((request_queue.size() > 0 || req_valid || model.in_flight() > 0) && cycle - start < 2000)
      @(negedge core_clk);
    revival_arrival[index] = send_header(header);
    wait_accepted(revival_arrival[index]);
    revival_probe[index] = send_request_first(header, kind, OP_PROBE);
  endtask

  // A chain's head word still names its dormant entry if the scrub missed it, and after the wrap
  // that sequence number lies in the log again. A probe whose head read comes before the revived
  // header's head write then walks the chain of the header in that slot and misses.
  task automatic check_revival_probes(int count);
    int errors_before;
    int worst;
    errors_before = report.errors;
    worst = 0;
    for (int i = 0; i < count; i++) begin
      longint gap;
      wait_done(revival_probe[i]);
      gap = accept_cycle_of[revival_probe[i]] - header_cycle[revival_arrival[i] % RING];
      if (gap > worst)
        worst = gap;
      if (!result_found(revival_probe[i]))
        fail($sformatf("probe %0d cycles after the header that revives chain %0d after the wrap missed it", gap, i));
    end
    check(report.errors == errors_before && worst <= 4, "R8-wrap-revival",
          $sformatf("probes of %0d chains revived after the wrap, accepted at most %0d cycles after the reviving header, find it",
                    count, worst));
  endtask
