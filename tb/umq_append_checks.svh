  // Appends on 4 source and 8 tag chains picked at random, beside a receive for every header and probes
  // of recent headers. Most links and tombstones then fall on rows among their bank's last eight pointer
  // writes, which the engine merges without a read, and the append rate depends on it.
  task automatic dense_chain_rate();
    localparam int COUNT = 400;
    bit [15:0] rate_context;
    bit [23:0] sources[4];
    bit [31:0] tags[8];
    longint first;
    longint last;
    real mean;

    rate_context = 16'h0D5D;
    for (int i = 0; i < 4; i++)
      sources[i] = source_on_chain(rate_context, random32(), 40 + i);
    for (int i = 0; i < 8; i++)
      tags[i] = tag_on_chain(rate_context, random32(), 50 + i);

    wait_quiet();
    pad_to_bank(0, 1);
    first = push_sequence;
    for (int k = 0; k < COUNT; k++)
      void'(send_header(new_header(rate_context, sources[random_below(4)], tags[random_below(8)])));
    last = push_sequence - 1;

    for (longint k = first; k <= last; k++) begin
      longint serial;
      wait_accepted(k);
      while (request_queue.size() > 24)
        @(negedge core_clk);
      serial = send_request(header_data_of[k % RING], search_kind_random(), OP_RECEIVE,
                            header_cycle[k % RING] + 4 + random_below(36));
      if (random_below(100) < 30)
        serial = send_request(header_data_of[(k + RING - random_below(6)) % RING], search_kind_random(), OP_PROBE);
    end
    wait_quiet();

    mean = mean_interval(first + 20, last);
    $display("append interval, dense chains beside searches: %0.3f cycles", mean);
    check(mean <= 4.0, "R2-dense-chains",
          $sformatf("appends on 4 source and 8 tag chains in random order, a receive for each and a probe for 30%% of them: %0.3f cycles (at most 4)",
                    mean));
  endtask
