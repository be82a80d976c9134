  // These blocks read signals inside dut, so tb/bench.f compiles them with UMQ_WATCH. The sign-off
  // runs and the netlist simulations build without it and see the ports alone.

  localparam int WALK_STATE = 2;
  localparam int EMPTY_WAIT_STATE = 5;
  localparam int QUERY_STATE = 6;
  localparam int PENDING_CLAIM_STATE = 8;
  localparam int LOG_CHAIN = 2;

  // log room and chain starts, by sequence number
  longint watch_sequence;
  bit full_since_accept;
  bit room_before[RING];
  bit starts_both[RING];
  bit start_known[RING];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      watch_sequence = 0;
      full_since_accept = 0;
    end else begin
      if (dut.log_full)
        full_since_accept = 1;
      if (hdr_valid && hdr_ready === 1'b1) begin
        room_before[watch_sequence % RING] = !full_since_accept;
        start_known[watch_sequence % RING] = 0;
        full_since_accept = 0;
        watch_sequence++;
      end
      if (dut.u_append.stage_to_link && !dut.u_append.stage_claimed) begin
        starts_both[dut.u_append.stage_seq % RING] = !dut.u_append.source_live && !dut.u_append.tag_live;
        start_known[dut.u_append.stage_seq % RING] = 1;
      end
    end
  end

  // cycles and count of those intervals between acceptances that held no full-log edge
  function automatic void interval_with_room(longint first, longint last, inout longint total, inout int counted);
    for (longint k = first + 1; k <= last; k++) begin
      if (room_before[k % RING]) begin
        total += header_cycle[k % RING] - header_cycle[(k - 1) % RING];
        counted++;
      end
    end
  endfunction

  function automatic int new_chain_count(longint first, longint last);
    int count;
    count = 0;
    for (longint k = first; k <= last; k++)
      if (start_known[k % RING] && starts_both[k % RING])
        count++;
    return count;
  endfunction

  // tombstones stepped over on chain walks, and the searches that walk a chain
  longint tombstone_steps;
  longint chain_searches;
  int steps_this_search[WALKERS];
  int steps_worst;

  // M5: a walker's position may fall behind the oldest end only while it waits on an empty
  // chain or asks the FIFO from there, and never by more than the log.
  longint positions_behind;
  string force_case;

  for (genvar w = 0; w < WALKERS; w++) begin : walker_watch
    always @(posedge core_clk) begin
      if (core_rst_n && reset_seen) begin
        bit [11:0] behind;
        int state;
        state = dut.walker[w].u_walker.state;
        if (dut.walker[w].u_walker.load) begin
          if (steps_this_search[w] > steps_worst)
            steps_worst = steps_this_search[w];
          steps_this_search[w] = 0;
          if (dut.load_type != LOG_CHAIN && !dut.load_op[1])
            chain_searches++;
        end else if (state == WALK_STATE && dut.walker[w].u_walker.evaluate
                     && dut.walker[w].u_walker.chain_type != LOG_CHAIN
                     && dut.walker[w].u_walker.entry_ok && !dut.walker[w].u_walker.current_reread
                     && !dut.walker[w].u_walker.empty_chain && dut.walker[w].u_walker.pointer_tomb) begin
          tombstone_steps++;
          steps_this_search[w]++;
        end

        behind = dut.oldest_seq[11:0] - dut.position[w*12 +: 12];
        if (dut.walker_active[w] && !dut.position_none[w] && behind != 0 && !behind[11]) begin
          positions_behind++;
          if (state != EMPTY_WAIT_STATE && state != QUERY_STATE && state != PENDING_CLAIM_STATE)
            fail($sformatf("M5: walker %0d in state %0d holds position %0d, %0d behind the oldest end",
                           w, state, dut.position[w*12 +: 12], behind));
          else if (behind >= LOG_ENTRIES)
            fail($sformatf("M5: walker %0d waits at position %0d, %0d behind the oldest end",
                           w, dut.position[w*12 +: 12], behind));
        end
      end
    end
  end

  // claims that the ordering check holds back on a walker whose position is behind the oldest end
  longint behind_hold_backs;

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      bit [WALKERS-1:0] behind_mask;
      for (int b = 0; b < WALKERS; b++) begin
        bit [11:0] behind;
        behind = dut.oldest_seq[11:0] - dut.position[b*12 +: 12];
        behind_mask[b] = dut.walker_active[b] && !dut.position_none[b] && behind != 0 && !behind[11];
      end
      for (int a = 0; a < WALKERS; a++)
        if (dut.claim_request[a] && (dut.u_order.blocked_by_now[a*WALKERS +: WALKERS] & behind_mask) != 0)
          behind_hold_backs++;
    end
  end

  // Tail filter: a tail that the append unit takes as not live without reading it must not be live
  // in the bucket memory's tail row, against the oldest entry and the new sequence number.
  longint tail_reads_skipped;

  function automatic bit tail_word_live(bit [31:0] word, bit [19:0] oldest, bit [19:0] seq);
    return word[20] && ((word[19:0] - oldest) < (seq - oldest));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen && dut.u_append.prepare_to_stage && !dut.u_append.prepare_claimed) begin
      bit [31:0] source_word;
      bit [31:0] tag_word;
      source_word = dut.u_bucket.u_source_ram.u_macro.memory[128 + dut.u_append.prepare_source_index];
      tag_word = dut.u_bucket.u_tag_ram.u_macro.memory[128 + dut.u_append.prepare_tag_index];
      if (dut.u_append.source_passed && !dut.u_append.forward_source_hit) begin
        tail_reads_skipped++;
        if (tail_word_live(source_word, dut.u_append.oldest_seq, dut.u_append.prepare_seq))
          fail($sformatf("tail filter: append %0d skips the read of source tail %0d, which is live",
                         dut.u_append.prepare_seq, source_word[19:0]));
      end
      if (dut.u_append.tag_passed && !dut.u_append.forward_tag_hit) begin
        tail_reads_skipped++;
        if (tail_word_live(tag_word, dut.u_append.oldest_seq, dut.u_append.prepare_seq))
          fail($sformatf("tail filter: append %0d skips the read of tag tail %0d, which is live",
                         dut.u_append.prepare_seq, tag_word[19:0]));
      end
    end
  end

  // tail decision of each append by sequence number, for the tail filter and scrub checks
  bit tail_looked[RING];
  bit tail_skip_source[RING];
  bit tail_skip_tag[RING];
  bit tail_forward_source[RING];
  bit tail_forward_tag[RING];
  bit tail_read_source[RING];
  bit tail_read_tag[RING];
  bit tail_live_source[RING];
  bit tail_live_tag[RING];
  int scrub_hold_cycles[RING];
  longint tail_lookup_cycle[RING];

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      if (dut.u_append.prepare_to_stage && !dut.u_append.prepare_claimed) begin
        int slot;
        slot = dut.u_append.prepare_seq % RING;
        tail_looked[slot] = 1;
        tail_lookup_cycle[slot] = cycle;
        tail_forward_source[slot] = dut.u_append.forward_source_hit;
        tail_forward_tag[slot] = dut.u_append.forward_tag_hit;
        tail_skip_source[slot] = dut.u_append.source_passed && !dut.u_append.forward_source_hit;
        tail_skip_tag[slot] = dut.u_append.tag_passed && !dut.u_append.forward_tag_hit;
        tail_read_source[slot] = 0;
        tail_read_tag[slot] = 0;
        scrub_hold_cycles[slot] = 0;
      end
      if (dut.u_append.stage_valid && !dut.u_append.stage_claimed) begin
        int slot;
        slot = dut.u_append.stage_seq % RING;
        if (dut.u_append.source_read_issued)
          tail_read_source[slot] = 1;
        if (dut.u_append.tag_read_issued)
          tail_read_tag[slot] = 1;
        if (dut.u_append.source_scrubbed || dut.u_append.tag_scrubbed)
          scrub_hold_cycles[slot]++;
        if (dut.u_append.stage_to_link) begin
          tail_live_source[slot] = dut.u_append.source_live;
          tail_live_tag[slot] = dut.u_append.tag_live;
        end
      end
    end
  end

  // Scrub race: between the scrub's read of a stale word and its zero write, no other write may reach
  // that row, or the zero write erases it.
  localparam int SCRUB_CHECK_STATE = 3;
  localparam int SCRUB_WRITE_STATE = 4;
  longint scrub_zero_writes;

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen && dut.u_bucket.scrub_locked) begin
      int state;
      bit doomed;
      bit [7:0] row;
      state = dut.u_bucket.scrub_state;
      row = dut.u_bucket.scrub_row;
      doomed = state == SCRUB_WRITE_STATE || (state == SCRUB_CHECK_STATE && dut.u_bucket.scrub_stale);
      if (state == SCRUB_WRITE_STATE && dut.u_bucket.scrub_served)
        scrub_zero_writes++;
      if (doomed && !dut.u_bucket.scrub_on_tag && dut.u_bucket.source_enable && dut.u_bucket.source_write
          && !dut.u_bucket.source_scrub && dut.u_bucket.source_address == row)
        fail($sformatf("scrub race: source row %0d written with %h between the scrub's read and its zero write",
                       row, dut.u_bucket.source_write_data));
      if (doomed && dut.u_bucket.scrub_on_tag && dut.u_bucket.tag_enable && dut.u_bucket.tag_write
          && !dut.u_bucket.tag_scrub && dut.u_bucket.tag_address == row)
        fail($sformatf("scrub race: tag row %0d written with %h between the scrub's read and its zero write",
                       row, dut.u_bucket.tag_write_data));
    end
  end

  function automatic void watch_summary();
    $display("watch: %0d walker cycles with a position behind the oldest end, %0d claims held back by such a walker, %0d tombstones stepped over on %0d chain searches",
             positions_behind, behind_hold_backs, tombstone_steps, chain_searches);
    $display("watch: %0d tail reads skipped by the tail filter, %0d scrub zero writes", tail_reads_skipped,
             scrub_zero_writes);
  endfunction

  // +force=position_behind moves walker 0's position two entries behind the oldest end in its
  // first walk, so that the M5 check is seen to fire
  initial begin
    if (!$value$plusargs("force=%s", force_case))
      force_case = "";
    if (force_case == "tail_filter") begin
      // the filter is forced to pass a live source tail once, so that its check is seen to fire
      wait (reset_seen && core_rst_n);
      forever begin
        @(negedge core_clk);
        if (dut.u_append.prepare_to_stage && !dut.u_append.prepare_claimed && !dut.u_append.forward_source_hit
            && tail_word_live(dut.u_bucket.u_source_ram.u_macro.memory[128 + dut.u_append.prepare_source_index],
                              dut.u_append.oldest_seq, dut.u_append.prepare_seq)) begin
          force dut.u_append.source_passed = 1'b1;
          @(negedge core_clk);
          release dut.u_append.source_passed;
          break;
        end
      end
    end
    if (force_case == "tail_filter_tag") begin
      // the same for a live tag tail
      wait (reset_seen && core_rst_n);
      forever begin
        @(negedge core_clk);
        if (dut.u_append.prepare_to_stage && !dut.u_append.prepare_claimed && !dut.u_append.forward_tag_hit
            && tail_word_live(dut.u_bucket.u_tag_ram.u_macro.memory[128 + dut.u_append.prepare_tag_index],
                              dut.u_append.oldest_seq, dut.u_append.prepare_seq)) begin
          force dut.u_append.tag_passed = 1'b1;
          @(negedge core_clk);
          release dut.u_append.tag_passed;
          break;
        end
      end
    end
    if (force_case == "position_behind") begin
      wait (reset_seen && core_rst_n);
      forever begin
        @(negedge core_clk);
        if (dut.walker[0].u_walker.state == WALK_STATE && !dut.position_none[0]) begin
          force dut.walker[0].u_walker.position = dut.oldest_seq - 20'd2;
          repeat (2) @(negedge core_clk);
          release dut.walker[0].u_walker.position;
          break;
        end
      end
    end
  end
