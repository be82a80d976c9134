  // A search one edge behind an older receive of the same entry, behind tombstones on its chain, with a header of
  // the same key accepted after the younger search. The younger one must not take that header, which lies outside
  // its snapshot, from a read it kept while the older claim was broadcast.
  task automatic snapshot_behind_older_case(int tombstones, int header_delay, bit younger_receive,
                                            bit [15:0] context_id);
    bit [23:0] source;
    bit [127:0] first_header;
    bit [127:0] stones[4];
    bit [127:0] target;
    bit [127:0] later;
    bit [31:0] tag_match;
    longint start;
    longint serial;

    source = random32();
    tag_match = random32();
    wait_quiet();
    first_header = new_header(context_id, source, random32());
    void'(send_header(first_header));
    for (int i = 0; i < tombstones; i++) begin
      stones[i] = new_header(context_id, source, random32());
      void'(send_header(stones[i]));
    end
    target = new_header(context_id, source, tag_match);
    void'(send_header(target));
    wait_quiet();
    wait_cycles(40);

    for (int i = 0; i < tombstones; i++)
      serial = send_request(stones[i], BY_TAG, OP_RECEIVE);
    wait_quiet();
    wait_cycles(40);

    start = cycle + 4;
    later = new_header(context_id, source, tag_match);
    serial = send_request(target, BY_KEY, OP_RECEIVE, start);
    serial = send_request(target, BY_KEY, younger_receive ? OP_RECEIVE : OP_PROBE, start + 1);
    void'(send_header(later, start + 1 + header_delay));
    wait_quiet();
    claim_all();
    wait_quiet();
  endtask

  task automatic snapshot_behind_older_sweep();
    int errors_before;
    int count;
    errors_before = report.errors;
    count = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int tombstones = 2; tombstones <= 3; tombstones++)
        for (int delay = 0; delay <= 2; delay++) begin
          snapshot_behind_older_case(tombstones, delay, kind == 1, 16'hD1A0 + count[15:0]);
          count++;
        end
    check(report.errors == errors_before, "snapshot-behind-older",
          $sformatf("%0d probes and receives one edge behind an older receive, behind 2 or 3 tombstones, answer from their own snapshot with a same-key header accepted 0 to 2 cycles after them",
                    count));
  endtask
