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

  // Live window: every pair that a walker compares as 12-bit numbers lies between the oldest end and
  // the next sequence number, so the 12-bit answer equals the 20-bit one. A 12-bit operand is taken to
  // the 20-bit number nearest the oldest end, so one outside the window by less than 2,048 shows.
  localparam int LOG_WAIT_STATE = 3;
  localparam int END_WAIT_STATE = 4;
  longint window_compares;
  longint window_faults;

  function automatic bit [19:0] widen(bit [11:0] value);
    bit [11:0] offset;
    offset = value - dut.oldest_seq[11:0];
    return dut.oldest_seq + {{8{offset[11]}}, offset};
  endfunction

  function automatic bit precedes(bit [19:0] a, bit [19:0] b);
    bit [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  function automatic void window_pair(int w, string what, bit [19:0] a, bit [19:0] b, bit answer, bit expected);
    bit [19:0] span;
    span = dut.header_seq - dut.oldest_seq;
    window_compares++;
    if ((a - dut.oldest_seq) > span || (b - dut.oldest_seq) > span || answer != expected) begin
      window_faults++;
      if (window_faults <= 10)
        fail($sformatf("live window: walker %0d compares %s %0d with %0d (answer %0d), window %0d to %0d",
                       w, what, a, b, answer, dut.oldest_seq, dut.header_seq));
    end
  endfunction

  for (genvar w = 0; w < WALKERS; w++) begin : window_watch
    always @(posedge core_clk) begin
      if (core_rst_n && reset_seen && dut.walker[w].u_walker.busy) begin
        int state;
        bit [19:0] snap;
        bit [19:0] current;
        bit [19:0] frontier_read;
        bit [19:0] position;
        bit in_walk;
        bit log_chain;
        state = dut.walker[w].u_walker.state;
        snap = dut.walker[w].u_walker.snap;
        current = widen(dut.walker[w].u_walker.current_seq);
        frontier_read = widen(dut.walker[w].u_walker.frontier_read);
        position = widen(dut.walker[w].u_walker.position);
        in_walk = state == WALK_STATE && dut.walker[w].u_walker.evaluate;
        log_chain = dut.walker[w].u_walker.chain_type == LOG_CHAIN;

        // log hop readiness
        if (dut.walker[w].u_walker.flight && log_chain) begin
          window_pair(w, "next log entry", current + 20'd1, snap, dut.walker[w].u_walker.log_next_ready,
                      precedes(current + 20'd1, snap) && precedes(current + 20'd1, dut.frontier));
          window_pair(w, "next log entry", current + 20'd1, dut.frontier, dut.walker[w].u_walker.log_next_ready,
                      precedes(current + 20'd1, snap) && precedes(current + 20'd1, dut.frontier));
        end

        // evaluation
        if (in_walk && !dut.walker[w].u_walker.empty_chain && !dut.walker[w].u_walker.live
            && (log_chain || dut.walker[w].u_walker.next_valid)) begin
          bit [19:0] next;
          next = widen(dut.walker[w].u_walker.next_seq);
          window_pair(w, "next entry", next, snap, dut.walker[w].u_walker.next_in_snap, precedes(next, snap));
        end
        if (in_walk && (dut.walker[w].u_walker.empty_chain ? !dut.walker[w].u_walker.snoop_any
                        : (!dut.walker[w].u_walker.live && !log_chain && !dut.walker[w].u_walker.next_valid)))
          window_pair(w, "frontier read", frontier_read, snap, dut.walker[w].u_walker.snapshot_linked,
                      !precedes(frontier_read, snap));
        if (in_walk && !dut.walker[w].u_walker.empty_chain && !dut.walker[w].u_walker.live && !log_chain
            && !dut.walker[w].u_walker.eval_continue && !dut.walker[w].u_walker.walk_done)
        begin
          bit [19:0] end_expected;
          end_expected = precedes(current + 20'd1, frontier_read) ? frontier_read : current + 20'd1;
          window_pair(w, "chain end", current + 20'd1, frontier_read,
                      dut.walker[w].u_walker.end_position == end_expected[11:0], 1'b1);
        end

        // waits
        if (state == LOG_WAIT_STATE) begin
          window_pair(w, "log wait position", position, snap, dut.walker[w].u_walker.log_wait_hop,
                      precedes(position, snap) && precedes(position, dut.frontier));
          window_pair(w, "log wait position", position, dut.frontier, dut.walker[w].u_walker.log_wait_hop,
                      precedes(position, snap) && precedes(position, dut.frontier));
        end
        if (state == END_WAIT_STATE || state == EMPTY_WAIT_STATE)
          window_pair(w, "frontier", dut.frontier, snap, 1'b0, 1'b0);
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

  // Tail rows: each append's link decision against the last linked entry of its chains, kept here
  // with full sequence numbers. After the sweep a tail row takes only an append's swap or the scrub.
  longint tail_decisions;
  longint shadow_source_seq[128];
  longint shadow_tag_seq[128];
  bit shadow_source_valid[128];
  bit shadow_tag_valid[128];
  longint link_full;
  bit [19:0] link_last;

  // the 20-bit sequence numbers of the block extended past their wrap
  function automatic bit shadow_live(bit valid, longint tail, longint oldest, longint seq);
    return valid && tail >= oldest && tail < seq;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || !dut.u_bucket.sweep_done) begin
      for (int c = 0; c < 128; c++) begin
        shadow_source_valid[c] = 0;
        shadow_tag_valid[c] = 0;
      end
      link_full = 0;
      link_last = 0;
    end else if (reset_seen) begin
      longint stage_full;
      longint oldest_full;
      stage_full = link_full + longint'(20'(dut.u_append.stage_seq - link_last));
      oldest_full = stage_full - longint'(20'(dut.u_append.stage_seq - dut.u_append.oldest_seq));
      if (dut.u_append.stage_to_link) begin
        link_full = stage_full;
        link_last = dut.u_append.stage_seq;
      end
      if (dut.u_bucket.source_enable && dut.u_bucket.source_address[7] && !dut.u_bucket.source_scrub
          && !(dut.u_bucket.source_append && dut.u_append.source_swap
               && dut.u_bucket.source_write_data == {12'd1, dut.u_append.prepare_seq}))
        fail($sformatf("tail rows: source bucket row %0d accessed other than by a swap or the scrub",
                       dut.u_bucket.source_address));
      if (dut.u_bucket.tag_enable && dut.u_bucket.tag_address[7] && !dut.u_bucket.tag_scrub
          && !(dut.u_bucket.tag_append && dut.u_append.tag_swap
               && dut.u_bucket.tag_write_data == {12'd1, dut.u_append.prepare_seq}))
        fail($sformatf("tail rows: tag bucket row %0d accessed other than by a swap or the scrub",
                       dut.u_bucket.tag_address));
      if (dut.u_append.stage_to_link && !dut.u_append.stage_claimed) begin
        int source_chain;
        int tag_chain;
        bit source_expected;
        bit tag_expected;
        source_chain = dut.u_append.stage_source;
        tag_chain = dut.u_append.stage_tag;
        source_expected = shadow_live(shadow_source_valid[source_chain], shadow_source_seq[source_chain],
                                      oldest_full, stage_full);
        tag_expected = shadow_live(shadow_tag_valid[tag_chain], shadow_tag_seq[tag_chain], oldest_full, stage_full);
        tail_decisions++;
        if (dut.u_append.source_live != source_expected
            || (source_expected && dut.u_append.source_tail[9:0] != 10'(shadow_source_seq[source_chain])))
          fail($sformatf("tail rows: append %0d takes source tail %0d as live %0d, last linked entry %0d live %0d",
                         dut.u_append.stage_seq, dut.u_append.source_tail[11:0], dut.u_append.source_live,
                         shadow_source_seq[source_chain], source_expected));
        if (dut.u_append.tag_live != tag_expected
            || (tag_expected && dut.u_append.tag_tail[9:0] != 10'(shadow_tag_seq[tag_chain])))
          fail($sformatf("tail rows: append %0d takes tag tail %0d as live %0d, last linked entry %0d live %0d",
                         dut.u_append.stage_seq, dut.u_append.tag_tail[11:0], dut.u_append.tag_live,
                         shadow_tag_seq[tag_chain], tag_expected));
        shadow_source_seq[source_chain] = stage_full;
        shadow_source_valid[source_chain] = 1;
        shadow_tag_seq[tag_chain] = stage_full;
        shadow_tag_valid[tag_chain] = 1;
      end
    end
  end

  // tail decision of each append by sequence number, for the tail table and scrub checks
  bit tail_looked[RING];
  bit tail_forward_source[RING];
  bit tail_forward_tag[RING];
  bit tail_valid_source[RING];
  bit tail_valid_tag[RING];
  bit tail_live_source[RING];
  bit tail_live_tag[RING];
  int scrub_hold_cycles[RING];
  int swap_hold_cycles[RING];
  bit [19:0] swap_seq;
  longint tail_lookup_cycle[RING];
  localparam int TAIL_NEED = 0;
  localparam int TAIL_HAVE = 2;

  function automatic bit scrub_holds(bit on_tag, bit [6:0] index);
    return dut.u_bucket.scrub_locked && dut.u_bucket.scrub_tag == on_tag && dut.u_bucket.scrub_index == index;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      if (dut.u_append.prepare_to_stage && !dut.u_append.prepare_claimed) begin
        int slot;
        slot = dut.u_append.prepare_seq % RING;
        tail_looked[slot] = 1;
        tail_lookup_cycle[slot] = cycle;
        tail_forward_source[slot] = 0;
        tail_forward_tag[slot] = 0;
        scrub_hold_cycles[slot] = 0;
      end

      // swaps not offered while the scrub holds their index
      if (dut.u_append.prepare_valid && !dut.u_append.prepare_claimed) begin
        int slot;
        slot = dut.u_append.prepare_seq % RING;
        if (dut.u_append.prepare_seq != swap_seq) begin
          swap_seq = dut.u_append.prepare_seq;
          swap_hold_cycles[slot] = 0;
        end
        if ((dut.u_append.prepare_source_state == TAIL_NEED && !dut.u_append.source_swap
             && scrub_holds(0, dut.u_append.prepare_source_index))
            || (dut.u_append.prepare_tag_state == TAIL_NEED && !dut.u_append.tag_swap
                && scrub_holds(1, dut.u_append.prepare_tag_index)))
          swap_hold_cycles[slot]++;
      end

      // tail stage waits with both tails in hand while the scrub holds an index
      if (dut.u_append.stage_valid && !dut.u_append.stage_claimed) begin
        int slot;
        slot = dut.u_append.stage_seq % RING;
        if (dut.u_append.source_state == TAIL_HAVE && dut.u_append.tag_state == TAIL_HAVE
            && !dut.u_append.stage_to_link && (scrub_holds(0, dut.u_append.stage_source) || scrub_holds(1, dut.u_append.stage_tag)))
          scrub_hold_cycles[slot]++;
        if (dut.u_append.stage_to_link) begin
          tail_valid_source[slot] = dut.u_append.source_tail[20];
          tail_valid_tag[slot] = dut.u_append.tag_tail[20];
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
  bit [8:0] scrub_zero_word;
  longint scrub_races;

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen && dut.u_bucket.scrub_locked) begin
      int state;
      bit doomed;
      bit [7:0] row;
      state = dut.u_bucket.scrub_state;
      row = dut.u_bucket.scrub_row;
      doomed = state == SCRUB_WRITE_STATE || (state == SCRUB_CHECK_STATE && dut.u_bucket.scrub_stale);
      if (state == SCRUB_WRITE_STATE && dut.u_bucket.scrub_served) begin
        scrub_zero_writes++;
        scrub_zero_word = dut.u_bucket.scrub_word;
      end
      if (doomed && !dut.u_bucket.scrub_on_tag && dut.u_bucket.source_enable && dut.u_bucket.source_write
          && !dut.u_bucket.source_scrub && dut.u_bucket.source_address == row) begin
        scrub_races++;
        fail($sformatf("scrub race: source row %0d written with %h between the scrub's read and its zero write",
                       row, dut.u_bucket.source_write_data));
      end
      if (doomed && dut.u_bucket.scrub_on_tag && dut.u_bucket.tag_enable && dut.u_bucket.tag_write
          && !dut.u_bucket.tag_scrub && dut.u_bucket.tag_address == row) begin
        scrub_races++;
        fail($sformatf("scrub race: tag row %0d written with %h between the scrub's read and its zero write",
                       row, dut.u_bucket.tag_write_data));
      end
    end
  end

  // cycles that the scrub spends in its lock state while an append holds its index in the tail, write or
  // drain stage, and scrub reads that rank above appends after 8 cycles of waiting
  localparam int SCRUB_LOCK_STATE = 1;
  localparam int SCRUB_READ_STATE = 2;
  longint scrub_lock_waits;
  longint scrub_first_reads;

  function automatic bit append_holds_scrub_index();
    bit [6:0] index;
    index = dut.u_bucket.scrub_row[6:0];
    if (dut.u_bucket.scrub_on_tag)
      return (dut.u_bucket.stage_tag_hold && dut.u_bucket.stage_tag_index == index)
             || (dut.u_bucket.write_tag_hold && dut.u_bucket.write_tag_index == index)
             || (dut.u_bucket.drain_tag_hold && dut.u_bucket.drain_tag_index == index);
    return (dut.u_bucket.stage_source_hold && dut.u_bucket.stage_source_index == index)
           || (dut.u_bucket.write_source_hold && dut.u_bucket.write_source_index == index)
           || (dut.u_bucket.drain_source_hold && dut.u_bucket.drain_source_index == index);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      if (dut.u_bucket.scrub_state == SCRUB_LOCK_STATE && append_holds_scrub_index())
        scrub_lock_waits++;
      if (dut.u_bucket.scrub_state == SCRUB_READ_STATE && dut.u_bucket.scrub_served && dut.u_bucket.scrub_first)
        scrub_first_reads++;
    end
  end

  // chain limit: at most 6 walkers outside the free and done states search one source or tag chain
  localparam int CHAIN_LIMIT = 6;
  longint chain_limit_cycles;
  int chain_limit_worst;

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      int worst;
      worst = 0;
      for (int a = 0; a < WALKERS; a++) begin
        int same;
        same = 0;
        if (dut.walker_active[a] && dut.walker_chain[9*a + 7 +: 2] < 2) begin
          for (int b = 0; b < WALKERS; b++)
            if (dut.walker_active[b] && dut.walker_chain[9*b +: 9] == dut.walker_chain[9*a +: 9])
              same++;
        end
        if (same > worst)
          worst = same;
      end
      if (worst > chain_limit_worst)
        chain_limit_worst = worst;
      if (worst > CHAIN_LIMIT) begin
        chain_limit_cycles++;
        if (chain_limit_cycles == 1)
          fail($sformatf("chain limit: %0d walkers search one chain at cycle %0d", worst, cycle));
      end
    end
  end

  function automatic void watch_summary();
    $display("watch: %0d walker cycles with a position behind the oldest end, %0d claims held back by such a walker, %0d tombstones stepped over on %0d chain searches",
             positions_behind, behind_hold_backs, tombstone_steps, chain_searches);
    $display("watch: %0d tail decisions checked, %0d scrub zero writes", tail_decisions,
             scrub_zero_writes);
    $display("watch: %0d walker compares checked against the live window, %0d outside it or answered wrong",
             window_compares, window_faults);
    $display("watch: at most %0d walkers searched one chain, %0d cycles over the limit of %0d",
             chain_limit_worst, chain_limit_cycles, CHAIN_LIMIT);
    crossing_watch_summary();
  endfunction

  // +force=position_behind moves walker 0's position two entries behind the oldest end in its
  // first walk, so that the M5 check is seen to fire
  initial begin
    if (!$value$plusargs("force=%s", force_case))
      force_case = "";
    if (force_case == "tail_table") begin
      // one live source tail is taken as not live, so that the tail table check is seen to fire
      wait (reset_seen && core_rst_n);
      forever begin
        @(negedge core_clk);
        if (dut.u_append.stage_to_link && !dut.u_append.stage_claimed && dut.u_append.source_live) begin
          force dut.u_append.source_live = 1'b0;
          @(negedge core_clk);
          release dut.u_append.source_live;
          break;
        end
      end
    end
    if (force_case == "tail_table_tag") begin
      // the same for a live tag tail
      wait (reset_seen && core_rst_n);
      forever begin
        @(negedge core_clk);
        if (dut.u_append.stage_to_link && !dut.u_append.stage_claimed && dut.u_append.tag_live) begin
          force dut.u_append.tag_live = 1'b0;
          @(negedge core_clk);
          release dut.u_append.tag_live;
          break;
        end
      end
    end
    if (force_case == "chain_limit") begin
      // the dispatch sees no walker on any chain, so that the chain limit check is seen to fire
      wait (reset_seen && core_rst_n);
      force dut.u_dispatch.chain_count = 6'd0;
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
