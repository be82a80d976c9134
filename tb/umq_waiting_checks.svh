  // waiting claims at a chain's tail

  // A, B and D share tag chain T behind a live anchor Z, and B is T's tail, with C behind it on its
  // source chain. A tag probe of A leaves T's head word, which names A, on the tag memory's output,
  // and a source receive claims B at its source head in the next cycle. That job reads no tag head,
  // so it must record no waiting tag pointer, since B's tag next pointer is unset. The receive of A
  // by tag then moves T's head to B, and D, appended behind B, must be found by tag. The anchor keeps
  // B in the log, so D links behind it, and Z and T lie in one block of 1,024 sequence numbers, so
  // that a head taken from B's unset pointer would name an entry ahead of the frontier.
  localparam int WAITING_ROUNDS = 6;

  task automatic waiting_tail_round(int round, inout int misses);
    bit [15:0] context_id;
    bit [6:0] tag_chain;
    bit [127:0] anchor;
    bit [127:0] front;
    bit [127:0] tail;
    bit [127:0] behind;
    bit [127:0] appended;
    longint serial_front;
    longint serial_tail;
    longint serial_probe;
    longint serial_found;
    longint last;

    context_id = 16'h0D10 + round;
    tag_chain = 7'd40 + 7'(round);
    anchor = header_on_chains(context_id, 7'd100, 7'd100);
    front = header_on_chains(context_id, 7'd101, tag_chain);
    tail = header_on_chains(context_id, 7'd102, tag_chain);
    behind = new_header(context_id, header_source(tail), random_tag_on_chain(context_id, 7'd103));
    appended = header_on_chains(context_id, 7'd104, tag_chain);

    // the anchor takes a slot from 1 to 1,000 of its block
    settle("waiting-tail");
    if (push_sequence % 1024 == 0 || push_sequence % 1024 > 1000) begin
      while (push_sequence % 1024 != 8)
        last = send_filler(1);
      settle("waiting-tail");
    end

    void'(send_header(anchor));
    void'(send_header(front));
    void'(send_header(tail));
    last = send_header(behind);
    wait_accepted(last);
    wait_quiet();
    wait_cycles(40);

    serial_probe = send_request(front, BY_TAG, OP_PROBE, cycle + 2);
    serial_tail = send_request(tail, BY_SOURCE, OP_RECEIVE, cycle + 3);
    wait_done(serial_probe);
    wait_done(serial_tail);
    wait_cycles(20);
    serial_front = send_request(front, BY_TAG, OP_RECEIVE);
    wait_done(serial_front);
    wait_cycles(20);
    if (!result_found(serial_tail) || !result_found(serial_front))
      fail($sformatf("waiting-tail %0d: receive of the tail %0d, of the front %0d", round,
                     result_found(serial_tail), result_found(serial_front)));

    wait_accepted(send_header(appended));
    wait_quiet();
    wait_cycles(40);
    serial_found = send_request(appended, BY_TAG, OP_PROBE);
    wait_done(serial_found);
    if (!result_found(serial_found) || done_header[serial_found] != appended) begin
      misses++;
      fail($sformatf("waiting-tail %0d: tag probe of the header behind the claimed tail found %0d", round,
                     result_found(serial_found)));
    end
    claim_live_now();
    wait_quiet();
  endtask

  task automatic waiting_tail_sweep();
    int errors_before;
    int misses;

    errors_before = report.errors;
    misses = 0;
    for (int round = 0; round < WAITING_ROUNDS; round++)
      waiting_tail_round(round, misses);
    check(report.errors == errors_before && misses == 0, "waiting-tail",
          $sformatf("%0d of %0d tag probes find the header appended behind a tag tail that was claimed at its source head while the tag memory showed an older entry of its chain",
                    WAITING_ROUNDS - misses, WAITING_ROUNDS));
  endtask
