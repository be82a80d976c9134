module umq_walker (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         load,
  input  wire [15:0]  load_context,
  input  wire [23:0]  load_source,
  input  wire [31:0]  load_tag,
  input  wire         load_any_source,
  input  wire         load_any_tag,
  input  wire [1:0]   load_op,
  input  wire [7:0]   load_id,
  input  wire [19:0]  load_snap,
  input  wire [1:0]   load_type,
  input  wire [6:0]   load_index,
  input  wire         head_load,
  input  wire [20:0]  head_word,

  input  wire [19:0]  oldest_seq,
  input  wire [19:0]  frontier,
  input  wire         stalled,

  output wire         hop_request,
  output reg          hop_urgent,
  output wire [9:0]   hop_slot_out,
  input  wire         hop_grant,
  output wire [1:0]   return_bank,
  input  wire [127:0] return_log,
  input  wire [22:0]  return_pointer,

  input  wire         snoop_source_valid,
  input  wire         snoop_tag_valid,
  input  wire [6:0]   snoop_source_index,
  input  wire [6:0]   snoop_tag_index,
  input  wire [19:0]  snoop_seq,

  output wire         active,
  output wire [8:0]   chain_out,
  output wire [11:0]  position_out,
  output wire         position_none_out,
  output wire [11:0]  snapshot_out,
  output wire [11:0]  target_out,
  output wire         claim_request,
  output wire         claim_active,
  input  wire         doomed,
  output wire         claim_pending,
  output wire         claim_probe,
  output wire [9:0]   claim_slot,
  output wire [19:0]  claim_seq,
  output wire [36:0]  claim_pointer,

  input  wire         broadcast_valid,
  input  wire         broadcast_claim,
  input  wire         broadcast_pending,
  input  wire         broadcast_self,
  input  wire [9:0]   broadcast_slot,
  input  wire [19:0]  broadcast_seq,

  output wire         query_request,
  output wire [73:0]  query_key,
  output wire [19:0]  query_snap,
  input  wire         query_grant,
  input  wire         query_done,
  input  wire         query_found,
  input  wire [19:0]  query_seq,
  input  wire [127:0] query_header,

  output wire         done,
  output reg          found,
  output wire [7:0]   result_id,
  output wire [127:0] result_header,
  input  wire         taken,

  output wire         busy,
  output wire         holds_oldest,
  output wire         reads_oldest,
  output wire         pending
);

  localparam STATE_FREE = 4'd0;
  localparam STATE_HEAD = 4'd1;
  localparam STATE_WALK = 4'd2;
  localparam STATE_LOG_WAIT = 4'd3;
  localparam STATE_END_WAIT = 4'd4;
  localparam STATE_EMPTY_WAIT = 4'd5;
  localparam STATE_QUERY = 4'd6;
  localparam STATE_CLAIM = 4'd7;
  localparam STATE_PENDING_CLAIM = 4'd8;
  localparam STATE_DONE = 4'd9;

  localparam TYPE_SOURCE = 2'd0;
  localparam TYPE_TAG = 2'd1;
  localparam TYPE_LOG = 2'd2;

  // search key, loaded once per request
  wire [55:0] key;

  umq_gated_register #(.WIDTH(56)) u_key (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load),
    .d       ({load_context, load_any_source, load_any_tag, load_op == 2'd1,
               load_id, load_snap, load_type, load_index}),
    .q       (key)
  );

  wire [15:0] key_context = key[55:40];
  wire        key_any_source = key[39];
  wire        key_any_tag = key[38];
  wire        key_probe = key[37];
  wire [7:0]  key_id = key[36:29];
  wire [19:0] snap = key[28:9];
  wire [1:0]  chain_type = key[8:7];
  wire [6:0]  chain_index = key[6:0];

  reg  [3:0]  state;

  // hop register: the next slot to read
  reg         hop_valid;
  wire [9:0]  hop_slot;
  wire [11:0] hop_seq;
  wire        hop_reread;
  wire        hop_head_check;
  // the last entry before the hop target that was not a tombstone when it was read, whose next pointer
  // leads to the target through tombstones only (its predecessor for a splice)
  wire [10:0] hop_pred;

  // entry being returned or evaluated
  reg         flight;
  reg         evaluate;
  reg         ahead;
  wire [9:0]  current_slot;
  wire [11:0] current_seq;
  wire        current_reread;
  wire        current_head_check;
  wire [10:0] current_pred;
  reg         dead;
  wire        match_q;
  wire [22:0] pointer_q;
  wire [11:0] frontier_read;
  wire [20:0] head_word_q;
  reg         head_ok;

  reg  [11:0] position;
  reg         position_none;
  reg         snoop_valid;
  wire [11:0] snoop_seq_q;
  reg         query_issued;
  reg         claim_settled;

  // A read of the next entry that was granted as the walker entered the claim state returns in the
  // next cycle. It is taken at once when an older claim of the entry kills the claim in that cycle,
  // and is otherwise held for a later kill, so that a search pushed on along a chain by older searches
  // steps one entry a cycle.
  wire         ahead_kill;
  wire         held_kill;
  reg          held_valid;
  reg          held_dead;
  wire         held_match;
  wire [22:0]  held_pointer;
  wire [55:0]  held_data;
  wire [31:0]  held_field;

  // A wildcard field takes the source or tag of every header that is captured, so that the key
  // also serves as the upper part of the result header.
  wire         capture_return = flight || ahead_kill || held_kill;
  wire         capture_query = (state == STATE_QUERY) && query_done && query_found;
  wire         capture = capture_return || capture_query;
  wire [127:0] header_in = capture_query ? query_header
                         : held_kill ? {16'd0, held_field[23:0], held_field, held_data}
                         : return_log;
  wire [23:0]  key_source;
  wire [31:0]  key_tag;

  umq_gated_register #(.WIDTH(24)) u_key_source (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load || (capture && key_any_source)),
    .d       (load ? load_source : header_in[111:88]),
    .q       (key_source)
  );

  umq_gated_register #(.WIDTH(32)) u_key_tag (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load || (capture && key_any_tag)),
    .d       (load ? load_tag : header_in[87:56]),
    .q       (key_tag)
  );

  // sequence comparisons inside the live window fit in 12 bits
  function automatic earlier;
    input [11:0] a;
    input [11:0] b;
    begin
      earlier = ($signed(a - b) < 0);
    end
  endfunction

  // broadcast snoops
  wire log_claim = broadcast_valid && broadcast_claim && !broadcast_pending;
  wire hit_hop = log_claim && (broadcast_slot == hop_slot);
  wire hit_current = log_claim && (broadcast_slot == current_slot);
  // The ordering check's finding on an older claim of this slot is a cycle old, so it is ignored in the
  // cycle after the current entry changes.
  reg  current_fresh;
  wire taken_ahead = doomed && !current_fresh;
  wire kill_log = (hit_current && !broadcast_self) || (taken_ahead && (state == STATE_CLAIM));
  wire kill_pending = broadcast_valid && broadcast_claim && broadcast_pending && !broadcast_self
                    && (broadcast_seq[11:0] == current_seq);
  wire granted = broadcast_valid && broadcast_self;
  assign ahead_kill = ahead && kill_log;
  assign held_kill = held_valid && kill_log;

  // key compare on the crossbar output
  wire return_match = (return_log[127:112] == key_context)
                    && (key_any_source || (return_log[111:88] == key_source))
                    && (key_any_tag || (return_log[87:56] == key_tag));

  wire [22:0] pointer_in = held_kill ? held_pointer : return_pointer;
  wire        return_next_valid = (chain_type == TYPE_TAG) ? pointer_in[21] : pointer_in[10];
  wire [9:0]  return_next_slot = (chain_type == TYPE_TAG) ? pointer_in[20:11] : pointer_in[9:0];
  wire [11:0] log_next_seq = current_seq + 12'd1;
  wire        log_next_ready = earlier(log_next_seq, snap[11:0]) && earlier(log_next_seq, frontier[11:0]);

  // evaluation of the returned entry
  wire        pointer_tomb = pointer_q[22];
  wire        next_valid = (chain_type == TYPE_TAG) ? pointer_q[21] : pointer_q[10];
  wire [9:0]  next_slot = (chain_type == TYPE_LOG) ? current_slot + 10'd1
                        : ((chain_type == TYPE_TAG) ? pointer_q[20:11] : pointer_q[9:0]);
  wire [9:0]  next_step = next_slot - current_slot;
  wire [11:0] next_seq = (chain_type == TYPE_LOG) ? log_next_seq : current_seq + {2'd0, next_step};
  wire        next_in_snap = earlier(next_seq, snap[11:0]);
  wire        entry_ok = !current_head_check || head_ok;
  wire        live = entry_ok && !current_reread && !pointer_tomb && !dead && !hit_current && !taken_ahead && match_q;
  wire        empty_chain = current_head_check && !head_ok;
  // a claimed entry passes its own predecessor on; any other entry becomes the predecessor
  wire        step_tomb = pointer_tomb || dead || hit_current || taken_ahead;
  wire [10:0] eval_pred = (chain_type == TYPE_LOG) ? 11'd0 : (step_tomb ? current_pred : {1'b1, current_slot});
  wire        return_tomb = return_pointer[22] || dead || hit_current;
  wire        snapshot_linked = !earlier(frontier_read, snap[11:0]);
  wire        snoop_hit = earlier(snoop_seq[11:0], snap[11:0])
                        && (((chain_type == TYPE_SOURCE) && snoop_source_valid && (snoop_source_index == chain_index))
                            || ((chain_type == TYPE_TAG) && snoop_tag_valid && (snoop_tag_index == chain_index)));
  wire        snoop_any = snoop_valid || snoop_hit;
  wire [11:0] snoop_head = snoop_valid ? snoop_seq_q : snoop_seq[11:0];

  // everything linked before the read that found the chain's end has been seen
  wire [11:0] after_current = current_seq + 12'd1;
  wire [11:0] end_position = earlier(after_current, frontier_read) ? frontier_read : after_current;

  wire eval_log = evaluate && !empty_chain && !live && (chain_type == TYPE_LOG);
  wire eval_chain = evaluate && !empty_chain && !live && (chain_type != TYPE_LOG);
  wire eval_continue = (eval_log && next_in_snap && (hop_valid || hop_grant))
                     || (eval_chain && next_valid && next_in_snap);

  // a hop granted in the evaluation cycle is kept if the walk goes on, or as the read ahead of a claim
  wire keep_grant = hop_grant && (!evaluate || eval_continue);
  wire ahead_issue = hop_grant && evaluate && live && next_in_snap;
  wire from_eval = evaluate || ahead || held_valid;

  assign hop_request = hop_valid && (state == STATE_WALK);
  assign hop_slot_out = hop_slot;

  wire in_claim = (state == STATE_CLAIM);
  wire in_pending_claim = (state == STATE_PENDING_CLAIM);

  // Registers below have no reset, because the valid bits and states that guard every read of them
  // are reset. The head check is read only for an entry reached through a loaded head word.
  umq_gated_register #(.WIDTH(24)) u_entry (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (capture_return),
    .d       (held_kill ? {held_match, held_pointer} : {return_match, return_pointer}),
    .q       ({match_q, pointer_q})
  );

  // held read ahead of a claim, for a kill after its first cycle
  wire held_load = ahead && in_claim && !kill_log && !granted && (chain_type != TYPE_LOG);

  umq_gated_register #(.WIDTH(112)) u_held (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (held_load),
    .d       ({return_match, return_pointer, return_log[55:0], key_any_source ? {8'd0, return_log[111:88]} : return_log[87:56]}),
    .q       ({held_match, held_pointer, held_data, held_field})
  );

  always @(posedge clk) begin
    if (reset || load || !in_claim || kill_log || granted) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (held_load) begin
      held_dead <= dead || hit_hop;
    end else begin
      held_dead <= held_dead || hit_hop;
    end
  end

  umq_gated_register #(.WIDTH(21)) u_head_word (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  ((state == STATE_HEAD) && head_load),
    .d       (head_word),
    .q       (head_word_q)
  );

  // The head must lie in [oldest_seq, snap) modulo 2^20. Three compares side by side replace two
  // subtracts and a compare in series, which left this register short of the clock.
  wire head_above_oldest = (head_word_q[19:0] >= oldest_seq);
  wire head_below_snap = (head_word_q[19:0] < snap);
  wire window_unwrapped = (snap >= oldest_seq);

  always @(posedge clk) begin
    head_ok <= head_word_q[20] && (window_unwrapped ? (head_above_oldest && head_below_snap)
                                                    : (head_above_oldest || head_below_snap));
  end

  umq_gated_register #(.WIDTH(12)) u_snoop_seq (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (!snoop_valid && snoop_hit),
    .d       (snoop_seq[11:0]),
    .q       (snoop_seq_q)
  );

  umq_gated_register #(.WIDTH(12)) u_frontier_read (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load || keep_grant || ahead_issue),
    .d       (frontier[11:0]),
    .q       (frontier_read)
  );

  // The bank of the read in flight is the low bits of the hop slot, which loads again only at the end of
  // the cycle in which the read returns. That also holds for a read ahead.
  assign return_bank = hop_slot[1:0];

  // hop loads
  wire in_head = (state == STATE_HEAD);
  wire in_walk = (state == STATE_WALK);
  wire in_log_wait = (state == STATE_LOG_WAIT);
  wire in_end_wait = (state == STATE_END_WAIT);
  wire in_empty_wait = (state == STATE_EMPTY_WAIT);
  wire head_hop = in_head && head_load;
  wire snoop_hop = snoop_any && ((in_walk && evaluate && empty_chain) || in_empty_wait);
  wire eval_hop = in_walk && eval_continue && !hop_grant;
  wire log_wait_hop = in_log_wait && earlier(position, snap[11:0]) && earlier(position, frontier[11:0]);
  wire reread = !earlier(frontier[11:0], snap[11:0]) || (stalled && (frontier[11:0] != frontier_read));
  wire end_wait_hop = in_end_wait && reread;
  wire hop_load = head_hop || snoop_hop || eval_hop || log_wait_hop || end_wait_hop;

  // The hop, current and position registers have no reset, because hop_valid, flight, evaluate,
  // position_none and the walker state guard their reads. A return loads only the hop slot, because
  // the evaluation in the next cycle either takes the rest from the entry or reloads the whole hop.
  wire from_entry = in_walk && !empty_chain;
  wire [9:0] hop_slot_next = (flight || ahead || held_kill) ? ((chain_type == TYPE_LOG) ? next_slot : return_next_slot)
                           : in_head ? head_word[9:0]
                           : in_log_wait ? position[9:0]
                           : in_end_wait ? current_slot
                           : from_entry ? next_slot
                           : snoop_head[9:0];

  umq_gated_register #(.WIDTH(10)) u_hop_slot (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (flight || hop_load || ahead_kill || held_kill),
    .d       (hop_slot_next),
    .q       (hop_slot)
  );

  wire [11:0] hop_seq_next = in_head ? head_word[11:0]
                           : in_log_wait ? position
                           : in_end_wait ? current_seq
                           : from_entry ? next_seq
                           : snoop_head;
  wire [10:0] hop_pred_next = from_entry ? eval_pred : (in_end_wait ? current_pred : 11'd0);

  umq_gated_register #(.WIDTH(25)) u_hop (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (hop_load),
    .d       ({hop_seq_next, in_end_wait, in_head, hop_pred_next}),
    .q       ({hop_seq, hop_reread, hop_head_check, hop_pred})
  );

  // entry in flight
  // A read ahead is taken from the claimed entry's words, whose broadcast makes eval_pred pass its
  // predecessor on.
  umq_gated_register #(.WIDTH(23)) u_current (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (keep_grant || ahead_kill || held_kill),
    .d       ({hop_slot, !from_eval && hop_reread, !from_eval && hop_head_check, from_eval ? eval_pred : hop_pred}),
    .q       ({current_slot, current_reread, current_head_check, current_pred})
  );

  wire query_seized = broadcast_valid && broadcast_claim && broadcast_pending && (broadcast_seq[11:0] == query_seq[11:0]);
  wire query_match = (state == STATE_QUERY) && query_done && query_found && !query_seized;

  always @(posedge clk) begin
    current_fresh <= keep_grant || ahead_kill || held_kill || query_match;
  end

  umq_gated_register #(.WIDTH(12)) u_current_seq (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (keep_grant || query_match || ahead_kill || held_kill),
    .d       (query_match ? query_seq[11:0] : (from_eval ? next_seq : hop_seq)),
    .q       (current_seq)
  );

  // position loads
  wire walk_done = empty_chain ? (!snoop_any && snapshot_linked)
                 : (!live && !eval_continue && (chain_type != TYPE_LOG) && (next_valid || snapshot_linked));
  wire position_load = load || (in_walk && evaluate && !walk_done) || query_match
                     || (in_empty_wait && snoop_any);
  wire [11:0] walk_position = empty_chain ? (snoop_any ? snoop_head : frontier_read)
                            : live ? current_seq
                            : (eval_continue || (chain_type == TYPE_LOG)) ? next_seq
                            : end_position;
  wire [11:0] position_next = load ? oldest_seq[11:0]
                            : in_walk ? walk_position
                            : (state == STATE_QUERY) ? query_seq[11:0]
                            : snoop_head;
  wire position_clk;

  // position stays a variable of this module behind its own gate, because the testbench forces it
  umq_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    position <= position_next;
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_FREE;
      hop_valid <= 1'b0;
      flight <= 1'b0;
      evaluate <= 1'b0;
      ahead <= 1'b0;
      dead <= 1'b0;
      position_none <= 1'b0;
      snoop_valid <= 1'b0;
      query_issued <= 1'b0;
      claim_settled <= 1'b0;
      found <= 1'b0;
    end else if (load) begin
      hop_valid <= 1'b0;
      flight <= 1'b0;
      evaluate <= 1'b0;
      ahead <= 1'b0;
      dead <= 1'b0;
      snoop_valid <= 1'b0;
      query_issued <= 1'b0;
      claim_settled <= 1'b0;
      found <= 1'b0;
      position_none <= (load_type != TYPE_LOG);
      if (load_op[1]) begin
        state <= STATE_DONE;
      end else if (load_type == TYPE_LOG) begin
        state <= STATE_LOG_WAIT;
      end else begin
        state <= STATE_HEAD;
      end
    end else begin
      if (!snoop_valid && snoop_hit) begin
        snoop_valid <= 1'b1;
      end

      // issue
      ahead <= ahead_issue;
      if (keep_grant || ahead_issue) begin
        flight <= keep_grant;
        hop_valid <= 1'b0;
        dead <= hit_hop;
      end else if (flight || evaluate || in_claim) begin
        flight <= 1'b0;
        dead <= dead || hit_current;
      end

      // return
      if (flight) begin
        evaluate <= 1'b1;
        if (chain_type == TYPE_LOG) begin
          hop_valid <= log_next_ready;
        end else begin
          hop_valid <= return_next_valid && (!current_head_check || head_ok);
        end
      end else begin
        evaluate <= 1'b0;
      end

      case (state)
        STATE_HEAD: begin
          if (head_load) begin
            hop_valid <= 1'b1;
            state <= STATE_WALK;
          end
        end

        STATE_WALK: begin
          if (evaluate) begin
            if (empty_chain) begin
              if (snoop_any) begin
                hop_valid <= 1'b1;
                position_none <= 1'b0;
              end else if (snapshot_linked) begin
                hop_valid <= 1'b0;
                state <= STATE_DONE;
              end else begin
                hop_valid <= 1'b0;
                position_none <= 1'b0;
                state <= STATE_EMPTY_WAIT;
              end
            end else if (live) begin
              hop_valid <= 1'b0;
              position_none <= 1'b0;
              claim_settled <= 1'b1;
              state <= STATE_CLAIM;
            end else if (eval_continue) begin
              position_none <= 1'b0;
              if (!hop_grant) begin
                hop_valid <= 1'b1;
              end
            end else if (chain_type == TYPE_LOG) begin
              hop_valid <= 1'b0;
              position_none <= 1'b0;
              state <= next_in_snap ? STATE_LOG_WAIT : STATE_DONE;
            end else if (next_valid || snapshot_linked) begin
              hop_valid <= 1'b0;
              state <= STATE_DONE;
            end else begin
              hop_valid <= 1'b0;
              position_none <= 1'b0;
              state <= STATE_END_WAIT;
            end
          end
        end

        STATE_LOG_WAIT: begin
          if (!earlier(position, snap[11:0])) begin
            state <= STATE_DONE;
          end else if (log_wait_hop) begin
            hop_valid <= 1'b1;
            state <= STATE_WALK;
          end else if (stalled) begin
            query_issued <= 1'b0;
            state <= STATE_QUERY;
          end
        end

        STATE_END_WAIT: begin
          if (reread) begin
            hop_valid <= 1'b1;
            state <= STATE_WALK;
          end else if (stalled) begin
            query_issued <= 1'b0;
            state <= STATE_QUERY;
          end
        end

        STATE_EMPTY_WAIT: begin
          if (snoop_any) begin
            hop_valid <= 1'b1;
            position_none <= 1'b0;
            state <= STATE_WALK;
          end else if (!earlier(frontier[11:0], snap[11:0])) begin
            state <= STATE_DONE;
          end else if (stalled) begin
            query_issued <= 1'b0;
            state <= STATE_QUERY;
          end
        end

        STATE_QUERY: begin
          if (query_grant) begin
            query_issued <= 1'b1;
          end
          if (query_done) begin
            if (!query_found) begin
              state <= STATE_DONE;
            end else if (query_seized) begin
              query_issued <= 1'b0;
            end else begin
              position_none <= 1'b0;
              claim_settled <= 1'b0;
              state <= STATE_PENDING_CLAIM;
            end
          end
        end

        STATE_CLAIM: begin
          if (granted) begin
            found <= 1'b1;
            state <= taken ? STATE_FREE : STATE_DONE;
          end else if (kill_log) begin
            // With a read ahead the next entry is evaluated, else the claimed entry again as dead. A
            // kill by an older claim can come in the cycle that broadcasts a claim of the next entry,
            // which its words do not show yet.
            evaluate <= 1'b1;
            dead <= held_valid ? (held_dead || hit_hop) : (!ahead || dead || hit_hop);
            if (ahead || held_valid) begin
              hop_valid <= (chain_type != TYPE_LOG) && return_next_valid;
            end
            state <= STATE_WALK;
          end
        end

        STATE_PENDING_CLAIM: begin
          claim_settled <= 1'b1;
          if (granted) begin
            found <= 1'b1;
            state <= taken ? STATE_FREE : STATE_DONE;
          end else if (kill_pending) begin
            query_issued <= 1'b0;
            state <= STATE_QUERY;
          end
        end

        STATE_DONE: begin
          if (taken) begin
            state <= STATE_FREE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // header of the entry under evaluation, or of a pending match, below the key fields that it matched
  wire [55:0] data;

  umq_gated_register #(.WIDTH(56)) u_data (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (capture),
    .d       (header_in[55:0]),
    .q       (data)
  );

  // The upper sequence bits matter only to the FIFO, which takes a pending claim by its full sequence
  // number. Log claims leave them stale.
  wire [7:0] pending_seq_high;

  umq_gated_register #(.WIDTH(8), .RESETTABLE(1)) u_pending_seq (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (capture_query),
    .d       (query_seq[19:12]),
    .q       (pending_seq_high)
  );

  assign active = (state != STATE_FREE) && (state != STATE_DONE);
  assign chain_out = {chain_type, chain_index};
  assign position_out = position;
  assign position_none_out = position_none;
  assign snapshot_out = snap[11:0];
  assign target_out = current_seq;
  assign claim_request = !granted
                       && ((in_claim && claim_settled && !kill_log)
                           || (in_pending_claim && claim_settled && !kill_pending));
  assign claim_pending = in_pending_claim;
  assign claim_active = in_claim && !key_probe;
  assign claim_probe = key_probe;
  assign claim_slot = current_slot;
  assign claim_seq = {pending_seq_high, current_seq};
  // A match loaded straight from the head word is still its chain's head when it is granted. Any other
  // chain match names the entry whose next pointer leads to it through tombstones only.
  assign claim_pointer = {current_pred,
                          chain_type == TYPE_TAG, chain_type == TYPE_SOURCE,
                          current_head_check && (chain_type == TYPE_TAG), current_head_check && (chain_type == TYPE_SOURCE),
                          pointer_q[21:0]};

  assign query_request = (state == STATE_QUERY) && !query_issued;
  assign query_key = {key_context, key_source, key_tag, key_any_source, key_any_tag};
  assign query_snap = snap;

  assign done = (state == STATE_DONE);
  assign result_id = key_id;
  assign result_header = {key_context, key_source, key_tag, data};

  assign busy = (state != STATE_FREE);
  assign pending = (state == STATE_QUERY) || in_pending_claim;

  wire [9:0] oldest_slot = oldest_seq[9:0];
  wire       current_held = (state == STATE_END_WAIT) || in_claim;

  // a slot whose read has been issued is needed again only at the end of a chain
  assign reads_oldest = (flight || evaluate) && (current_slot == oldest_slot);

  // a hop onto the oldest slot goes first, so that the compactor is not held by a starved walker
  always @(posedge clk) begin
    if (reset) begin
      hop_urgent <= 1'b0;
    end else begin
      hop_urgent <= hop_valid && (hop_slot == oldest_slot);
    end
  end

  assign holds_oldest = (hop_valid && (hop_slot == oldest_slot))
                      || (current_held && (current_slot == oldest_slot))
                      || ((state == STATE_LOG_WAIT) && (position[9:0] == oldest_slot));

endmodule
