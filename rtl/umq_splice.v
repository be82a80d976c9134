module umq_splice (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [19:0]  oldest_seq,

  input  wire         claim_valid,
  input  wire [10:0]  claim_seq,
  input  wire [71:0]  claim_key,
  input  wire [36:0]  claim_pointer,

  output wire         head_source_valid,
  output wire         head_source_read,
  output reg  [6:0]   head_source_row,
  output wire [19:0]  head_source_seq,
  input  wire         head_source_accept,
  output wire         head_tag_valid,
  output wire         head_tag_read,
  output reg  [6:0]   head_tag_row,
  output wire [19:0]  head_tag_seq,
  input  wire         head_tag_accept,
  input  wire [20:0]  source_read_data,
  input  wire [20:0]  tag_read_data,

  input  wire         search_valid,
  input  wire         search_tag,
  input  wire [6:0]   search_index,
  output wire         forward_valid,
  output wire [19:0]  forward_seq,

  // the oldest end's head writes, and whether its entry's heads already name later entries
  input  wire [6:0]   oldest_source_index,
  input  wire [6:0]   oldest_tag_index,
  input  wire         oldest_source_written,
  input  wire         oldest_tag_written,
  input  wire [10:0]  oldest_source_next,
  input  wire [10:0]  oldest_tag_next,
  output wire         source_head_past,
  output wire         tag_head_past,

  // next pointers of claimed entries' predecessors, rewritten through each bank's update engine
  output wire [3:0]   link_valid,
  output wire [31:0]  link_row,
  output wire [3:0]   link_tag,
  output wire [39:0]  link_value,
  input  wire [3:0]   link_done,

  output wire         claim_room
);

  localparam CLAIMS = 8;
  localparam RECENT = 16;
  localparam WAITING = 8;

  // claims, with the chain indices and next pointers that the granted walker read
  wire [6:0]  claim_source_index;
  wire [6:0]  claim_tag_index;

  umq_hash u_claim_hash (
    .context_id   (claim_key[71:56]),
    .source       (claim_key[55:32]),
    .tag          (claim_key[31:0]),
    .source_index (claim_source_index),
    .tag_index    (claim_tag_index)
  );

  wire [61:0] claim_entry [0:CLAIMS-1];
  reg  [2:0]  claim_front;
  reg  [2:0]  claim_back;
  reg  [3:0]  claim_count;

  wire [61:0] claim_head = claim_entry[claim_front];
  wire [10:0] claim_head_pred = claim_head[61:51];
  wire [10:0] claim_head_low = claim_head[50:40];
  wire [6:0]  claim_head_source_index = claim_head[39:33];
  wire [6:0]  claim_head_tag_index = claim_head[32:26];
  wire [25:0] claim_head_pointer = claim_head[25:0];
  wire [10:0] claim_distance = claim_head_low - oldest_seq[10:0];
  wire        claim_waiting = (claim_count != 4'd0);

  // the last sixteen claims and their next pointers, so that a run of claimed entries is passed unread
  reg  [RECENT-1:0]    recent_valid;
  wire [RECENT*11-1:0] recent_seq;
  wire [RECENT*11-1:0] recent_source_next;
  wire [RECENT*11-1:0] recent_tag_next;
  // each claim's predecessor on the chain its walker walked, and whether that was a tag chain
  wire [RECENT*11-1:0] recent_pred;
  wire [RECENT-1:0]    recent_pred_tag;
  // whether the claim's walker walked a chain, which with no predecessor puts the claim at that chain's head
  wire [RECENT-1:0]    recent_walked;

  // The head each chain type last had written, by the splicer or the oldest end, whose row holds that
  // value while the entry is in the log. It still names the oldest entry, which is the usual head where
  // claims keep pace with reclaim, and it is dropped in the cycle after the oldest end passes the entry.
  reg         last_source_valid;
  reg  [6:0]  last_source_row;
  reg  [10:0] last_source_seq;
  reg         last_tag_valid;
  reg  [6:0]  last_tag_row;
  reg  [10:0] last_tag_seq;
  wire [10:0] last_source_distance = last_source_seq - oldest_seq[10:0];
  wire [10:0] last_tag_distance = last_tag_seq - oldest_seq[10:0];
  wire        last_source_live = last_source_valid && !last_source_distance[10];
  wire        last_tag_live = last_tag_valid && !last_tag_distance[10];

  // The head of the oldest entry's chain already names a later entry when the last write on that chain
  // type was to that chain and names another entry, because only splices and the oldest end move it.
  assign source_head_past = last_source_live && (last_source_row == oldest_source_index)
                          && (last_source_distance != 11'd0);
  assign tag_head_past = last_tag_live && (last_tag_row == oldest_tag_index) && (last_tag_distance != 11'd0);

  reg         busy;
  reg  [19:0] job_seq;
  // the walked chain's predecessor, whose next pointer an inner splice rewrites
  reg  [9:0]  job_pred;
  reg         source_inner;
  reg         tag_inner;
  reg  [19:0] source_target;
  reg  [19:0] tag_target;
  reg         source_lookup;
  reg         source_returning;
  reg         source_check;
  reg         source_pending;
  reg         tag_lookup;
  reg         tag_returning;
  reg         tag_check;
  reg         tag_pending;

  // A job's last busy cycle, with every chain idle, takes the next claim, and a claim that moves no head
  // leaves the queue without a busy cycle. Bursts of claims beside traffic filled the queue otherwise.
  wire        source_busy = source_lookup || source_returning || source_check || source_pending;
  wire        tag_busy = tag_lookup || tag_returning || tag_check || tag_pending;
  wire        splice_idle = !busy || (!source_busy && !tag_busy);

  // a claim whose entry the oldest end has passed is dropped
  wire        take_claim = splice_idle && claim_waiting && !claim_distance[10];
  wire        drop_claim = splice_idle && claim_waiting && claim_distance[10];
  wire        claim_push = claim_valid && (claim_count != 4'd8);
  wire        claim_pop = take_claim || drop_claim;
  // The ordering check grants no log claim while the queue, with the claim granted last cycle, is full.
  assign claim_room = ({3'd0, claim_valid} + claim_count) < 4'd8;

  // A predecessor that is itself a recent claim at the head of the same chain puts the claim there too,
  // because every entry before the predecessor and between the two is claimed.
  reg         pred_at_head;
  integer h;

  always @(*) begin
    pred_at_head = 1'b0;
    for (h = 0; h < RECENT; h = h + 1) begin
      if (recent_valid[h] && (recent_seq[h*11 +: 10] == claim_head_pred[9:0]) && recent_walked[h]
          && !recent_pred[h*11 + 10] && (recent_pred_tag[h] == claim_head_pointer[25])) begin
        pred_at_head = 1'b1;
      end
    end
  end

  // A claim is at its chain's head if its walker loaded it from the head word or reached it from there
  // through claimed entries only (no predecessor), or if the splicer's own last write on that chain named
  // it. The chain the walker did not walk is read and compared instead.
  wire        source_at_head = claim_head_pointer[22] || (claim_head_pointer[24] && (!claim_head_pred[10] || pred_at_head))
                             || (last_source_live && (last_source_row == claim_head_source_index)
                                 && (last_source_seq == claim_head_low));
  wire        tag_at_head = claim_head_pointer[23] || (claim_head_pointer[25] && (!claim_head_pred[10] || pred_at_head))
                          || (last_tag_live && (last_tag_row == claim_head_tag_index)
                              && (last_tag_seq == claim_head_low));
  // Sequence numbers of the claim and its two targets are selected from the oldest end's upper bits and
  // their increments by 11-bit and 10-bit compares, to keep three chained adds off the take path.
  wire [8:0]  oldest_high = oldest_seq[19:11];
  wire [8:0]  oldest_high_next = oldest_seq[19:11] + 9'd1;
  wire [8:0]  oldest_high_after = oldest_seq[19:11] + 9'd2;
  wire        claim_wrap = (claim_head_low < oldest_seq[10:0]);
  wire [8:0]  claim_high = claim_wrap ? oldest_high_next : oldest_high;
  wire [8:0]  claim_high_next = claim_wrap ? oldest_high_after : oldest_high_next;
  wire [19:0] claim_full_seq = {claim_high, claim_head_low};
  wire [9:0]  claim_upper = {claim_high, claim_head_low[10]};
  wire [9:0]  claim_upper_next = claim_head_low[10] ? {claim_high_next, 1'b0} : {claim_high, 1'b1};
  wire        claim_source_carry = (claim_head_pointer[9:0] < claim_head_low[9:0]);
  wire        claim_tag_carry = (claim_head_pointer[20:11] < claim_head_low[9:0]);
  wire [19:0] claim_source_target = {claim_source_carry ? claim_upper_next : claim_upper, claim_head_pointer[9:0]};
  wire [19:0] claim_tag_target = {claim_tag_carry ? claim_upper_next : claim_upper, claim_head_pointer[20:11]};

  // A chain whose head the last write on that chain type already moved past the claim needs no work.
  // In a run of claims at one chain's front each job would step again over the ones behind it.
  wire        source_passed = last_source_live && (last_source_row == claim_head_source_index)
                            && (last_source_distance > claim_distance);
  wire        tag_passed = last_tag_live && (last_tag_row == claim_head_tag_index) && (last_tag_distance > claim_distance);

  // A log walk walked neither chain, so both are read, as the chain a chain walker did not walk is. The
  // oldest entry is left to the oldest end, whose lock would only hold such reads until it reclaims it.
  wire        claim_log = !claim_head_pointer[24] && !claim_head_pointer[25];
  wire        claim_read = !claim_log || (claim_distance != 11'd0);
  wire        claim_source_lookup = claim_head_pointer[10] && !source_at_head && !claim_head_pointer[24] && claim_read
                                  && !source_passed;
  wire        claim_tag_lookup = claim_head_pointer[21] && !tag_at_head && !claim_head_pointer[25] && claim_read
                               && !tag_passed;
  // A claim that the walker reached from another entry of the walked chain, not through the head, is
  // spliced out behind that predecessor by rewriting the predecessor's next pointer.
  // A predecessor at or behind the oldest end would only be withdrawn from its bank's rewrite register,
  // where it could push out a rewrite that will land, so such a claim starts no inner job.
  wire [9:0]  claim_pred_distance = claim_head_pred[9:0] - oldest_seq[9:0];
  wire [9:0]  claim_slot_distance = claim_head_low[9:0] - oldest_seq[9:0];
  wire        claim_pred_live = claim_head_pred[10] && (claim_pred_distance != 10'd0)
                              && (claim_pred_distance < claim_slot_distance);
  wire        claim_source_inner = claim_head_pointer[10] && !source_at_head && claim_head_pointer[24]
                                 && claim_pred_live;
  wire        claim_tag_inner = claim_head_pointer[21] && !tag_at_head && claim_head_pointer[25]
                              && claim_pred_live;
  wire        claim_source_check = claim_head_pointer[10] && (source_at_head || claim_source_inner) && !source_passed;
  wire        claim_tag_check = claim_head_pointer[21] && (tag_at_head || claim_tag_inner) && !tag_passed;

  // Claims whose head read found an older entry at the front of the chain, with the next pointer on
  // that chain. Claims can reach the splicer out of chain order, and once the front entry's own claim is
  // spliced its target is stepped over these even after traffic claims have pushed them out of the
  // recent claims.
  reg  [WAITING-1:0]    waiting_source;
  reg  [WAITING-1:0]    waiting_tag;
  wire [WAITING*11-1:0] waiting_seq;
  wire [WAITING*10-1:0] waiting_source_next;
  wire [WAITING*10-1:0] waiting_tag_next;
  reg  [2:0]  waiting_back;
  reg         job_waiting;

  // targets that are claimed entries themselves are stepped over through their recorded next pointers
  reg         source_hit;
  reg  [9:0]  source_hit_slot;
  reg         tag_hit;
  reg  [9:0]  tag_hit_slot;
  integer r;

  always @(*) begin
    source_hit = 1'b0;
    source_hit_slot = 10'd0;
    tag_hit = 1'b0;
    tag_hit_slot = 10'd0;
    for (r = 0; r < RECENT; r = r + 1) begin
      if (recent_valid[r] && (recent_seq[r*11 +: 11] == source_target[10:0]) && recent_source_next[r*11 + 10]) begin
        source_hit = 1'b1;
        source_hit_slot = recent_source_next[r*11 +: 10];
      end
      if (recent_valid[r] && (recent_seq[r*11 +: 11] == tag_target[10:0]) && recent_tag_next[r*11 + 10]) begin
        tag_hit = 1'b1;
        tag_hit_slot = recent_tag_next[r*11 +: 10];
      end
    end
    for (r = 0; r < WAITING; r = r + 1) begin
      if (waiting_source[r] && (waiting_seq[r*11 +: 11] == source_target[10:0])) begin
        source_hit = 1'b1;
        source_hit_slot = waiting_source_next[r*10 +: 10];
      end
      if (waiting_tag[r] && (waiting_seq[r*11 +: 11] == tag_target[10:0])) begin
        tag_hit = 1'b1;
        tag_hit_slot = waiting_tag_next[r*10 +: 10];
      end
    end
  end

  // An inner job whose predecessor was itself claimed steps back to that claim's predecessor, so that
  // claims on one chain a cycle or two apart still leave no tombstone behind a live entry.
  reg         pred_hit;
  reg  [9:0]  pred_hit_slot;
  integer t;

  always @(*) begin
    pred_hit = 1'b0;
    pred_hit_slot = 10'd0;
    for (t = 0; t < RECENT; t = t + 1) begin
      if (recent_valid[t] && (recent_seq[t*11 +: 10] == job_pred) && recent_pred[t*11 + 10]
          && (recent_pred_tag[t] == tag_inner)) begin
        pred_hit = 1'b1;
        pred_hit_slot = recent_pred[t*11 +: 10];
      end
    end
  end

  wire [10:0] job_distance = job_seq[10:0] - oldest_seq[10:0];
  // reads and inner splices end once the oldest end has passed the claimed entry
  wire        job_kept = (job_distance < 11'd1024);
  // A head is written only with a target above the oldest entry, so that the oldest end, which decides
  // on an entry's heads from the cycle in which it reaches it, always sees the write.
  wire [10:0] source_target_distance = source_target[10:0] - oldest_seq[10:0];
  wire [10:0] tag_target_distance = tag_target[10:0] - oldest_seq[10:0];
  wire        source_target_kept = (source_target_distance < 11'd1024) && (source_target_distance != 11'd0);
  wire        tag_target_kept = (tag_target_distance < 11'd1024) && (tag_target_distance != 11'd0);
  wire        source_kept = (source_inner || source_lookup || source_returning) ? job_kept : source_target_kept;
  wire        tag_kept = (tag_inner || tag_lookup || tag_returning) ? job_kept : tag_target_kept;
  wire        source_match = (source_read_data == {1'b1, job_seq});
  wire        tag_match = (tag_read_data == {1'b1, job_seq});
  wire        source_written = source_pending && !source_inner && head_source_accept;
  wire        tag_written = tag_pending && !tag_inner && head_tag_accept;

  assign head_source_valid = busy && (source_lookup || (source_pending && !source_inner && source_target_kept));
  assign head_source_read = source_lookup;
  assign head_source_seq = source_target;
  assign head_tag_valid = busy && (tag_lookup || (tag_pending && !tag_inner && tag_target_kept));
  assign head_tag_read = tag_lookup;
  assign head_tag_seq = tag_target;

  // A finished inner job leaves its rewrite with the predecessor's bank and ends. Each bank keeps two
  // rewrites, and a newer rewrite of the same word and chain replaces the one waiting. A rewrite that
  // finds both taken holds the job until one leaves, and the claim queue's room holds back the claims.
  // an inner job offers its rewrite from the check cycle in which nothing is left to step over
  wire        source_settled = source_check && source_inner && !source_hit && !pred_hit;
  wire        tag_settled = tag_check && tag_inner && !tag_hit && !pred_hit;
  wire [1:0]  inner_bank = job_pred[1:0];
  wire        inner_offered = busy && (source_settled || tag_settled);
  wire [9:0]  inner_value = tag_inner ? tag_target[9:0] : source_target[9:0];
  wire [3:0]  inner_taken;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : rewrite_port
      reg         head_valid;
      reg         head_kept;
      reg  [7:0]  head_row;
      reg  [10:0] head_seq;
      reg         head_tag;
      reg  [9:0]  head_value;
      reg  [7:0]  head_wait;
      reg         second_valid;
      reg  [7:0]  second_row;
      reg  [10:0] second_seq;
      reg         second_tag;
      reg  [9:0]  second_value;

      // The predecessor is rewritten only while it is still in the log, which holds while the claimed
      // entry is and the predecessor lies between the oldest end and it. The flag is registered a cycle
      // ahead and asks for one entry of margin, since the oldest end advances at most one entry a cycle.
      wire [9:0]  head_slot = {head_row, b[1:0]};
      wire [9:0]  pred_distance = head_slot - oldest_seq[9:0];
      wire [9:0]  claim_slot_distance = head_seq[9:0] - oldest_seq[9:0];
      wire        head_in_log = ((head_seq - oldest_seq[10:0]) < 11'd1024) && (pred_distance != 10'd0)
                              && (pred_distance < claim_slot_distance);

      wire        head_leave = head_valid && (link_done[b] || ((head_wait != 8'd0) && !head_kept)
                                              || (head_wait == 8'd255));
      wire        after_head_valid = head_leave ? second_valid : head_valid;
      wire        after_second_valid = second_valid && !head_leave;
      wire        offered = inner_offered && (inner_bank == b[1:0]);
      wire        after_head_same = head_leave ? (second_row == job_pred[9:2]) && (second_tag == tag_inner)
                                               : (head_row == job_pred[9:2]) && (head_tag == tag_inner);
      wire        into_head = offered && (!after_head_valid || after_head_same);
      wire        into_second = offered && !into_head
                              && (!after_second_valid || ((second_row == job_pred[9:2]) && (second_tag == tag_inner)));

      assign inner_taken[b] = into_head || into_second;

      assign link_valid[b] = head_valid && head_kept;
      assign link_row[b*8 +: 8] = head_row;
      assign link_tag[b] = head_tag;
      assign link_value[b*10 +: 10] = head_value;

      always @(posedge clk) begin
        if (reset) begin
          head_valid <= 1'b0;
          head_kept <= 1'b0;
          head_row <= 8'd0;
          head_seq <= 11'd0;
          head_tag <= 1'b0;
          head_value <= 10'd0;
          head_wait <= 8'd0;
          second_valid <= 1'b0;
          second_row <= 8'd0;
          second_seq <= 11'd0;
          second_tag <= 1'b0;
          second_value <= 10'd0;
        end else begin
          head_kept <= head_valid && head_in_log;
          head_wait <= head_wait + {7'd0, head_valid && (head_wait != 8'd255)};

          // the second rewrite moves up when the first leaves
          if (head_leave) begin
            head_valid <= second_valid;
            head_row <= second_row;
            head_seq <= second_seq;
            head_tag <= second_tag;
            head_value <= second_value;
            head_kept <= 1'b0;
            head_wait <= 8'd0;
            second_valid <= 1'b0;
          end

          if (into_head) begin
            head_valid <= 1'b1;
            head_row <= job_pred[9:2];
            head_seq <= job_seq[10:0];
            head_tag <= tag_inner;
            head_value <= inner_value;
            head_kept <= 1'b0;
            head_wait <= 8'd0;
          end else if (into_second) begin
            second_valid <= 1'b1;
            second_row <= job_pred[9:2];
            second_seq <= job_seq[10:0];
            second_tag <= tag_inner;
            second_value <= inner_value;
          end
        end
      end
    end
  endgenerate

  // pending splices forwarded to search starts
  // A queued claim is forwarded when its walker came to it from that chain's head through claimed entries
  // only, as the splicer decides when it takes the claim. The newest such claim, the last in queue order,
  // names the furthest head: entries below the front slot were pushed after those at or above it.
  reg  [CLAIMS-1:0] queue_match;
  reg  [CLAIMS-1:0] queue_wrapped;
  reg  [2:0]  queue_offset;
  // verilator lint_off UNUSEDSIGNAL
  reg  [61:0] queue_word;
  // verilator lint_on UNUSEDSIGNAL
  integer f;

  always @(*) begin
    queue_offset = 3'd0;
    queue_word = 62'd0;
    for (f = 0; f < CLAIMS; f = f + 1) begin
      queue_offset = f[2:0] - claim_front;
      queue_word = claim_entry[f];
      queue_match[f] = ({1'b0, queue_offset} < claim_count) && ((queue_word[50:40] - oldest_seq[10:0]) < 11'd1024)
                     && (search_tag ? (queue_word[21] && (queue_word[32:26] == search_index)
                                       && (queue_word[23] || (queue_word[25] && !queue_word[61])))
                                    : (queue_word[10] && (queue_word[39:33] == search_index)
                                       && (queue_word[22] || (queue_word[24] && !queue_word[61]))));
      queue_wrapped[f] = (f[2:0] < claim_front);
    end
  end

  wire [CLAIMS-1:0] queue_newer = queue_match & queue_wrapped;
  wire [CLAIMS-1:0] queue_pick = (|queue_newer) ? queue_newer : queue_match;
  wire        queue_hit = |queue_match;
  reg  [10:0] queue_hit_low;
  reg  [9:0]  queue_hit_slot;
  integer g;

  always @(*) begin
    queue_hit_low = 11'd0;
    queue_hit_slot = 10'd0;
    for (g = 0; g < CLAIMS; g = g + 1) begin
      if (queue_pick[g]) begin
        queue_hit_low = claim_entry[g][50:40];
        queue_hit_slot = search_tag ? claim_entry[g][20:11] : claim_entry[g][9:0];
      end
    end
  end

  // The full sequence number is formed against the oldest end of the search cycle, the one that the
  // distance check used. A cycle later the oldest end may have passed the claim, and the 11-bit distance
  // would then wrap and name an entry 2,048 ahead, which the walker takes as an empty chain.
  wire        queue_next_carry = (queue_hit_slot < queue_hit_low[9:0]);
  wire [10:0] queue_next_low = {queue_hit_low[10] ^ queue_next_carry, queue_hit_slot};
  wire [19:0] queue_hit_seq = (queue_next_low < oldest_seq[10:0]) ? {oldest_high_next, queue_next_low}
                                                                  : {oldest_high, queue_next_low};

  // A job whose head read returns in the search cycle is forwarded when that word names its entry. The
  // compare only gates the forward flag, and the head is chosen from the job's state alone, so a job that
  // finds another head drops the forward rather than pass a queued one.
  wire job_select = busy
                  && (search_tag ? ((tag_returning || tag_check || tag_pending) && !tag_inner && tag_kept
                                    && (head_tag_row == search_index))
                                 : ((source_returning || source_check || source_pending) && !source_inner && source_kept
                                    && (head_source_row == search_index)));
  wire job_hit = job_select && (search_tag ? (!tag_returning || tag_match) : (!source_returning || source_match));

  reg         forward_hit;
  reg  [19:0] forward_head;

  always @(posedge clk) begin
    if (reset) begin
      forward_hit <= 1'b0;
      forward_head <= 20'd0;
    end else begin
      forward_hit <= search_valid && (queue_hit || job_hit);
      if (queue_hit) begin
        forward_head <= queue_hit_seq;
      end else begin
        forward_head <= search_tag ? tag_target : source_target;
      end
    end
  end

  assign forward_valid = forward_hit;
  assign forward_seq = forward_head;

  // A head read that names a live entry ahead of the claim records the claim as waiting. The claimed
  // entry must lie above the oldest end, so that the oldest end still reaches it and clears the record,
  // which an 11-bit sequence number would otherwise alias 2,048 entries later.
  wire [10:0] source_read_distance = source_read_data[10:0] - oldest_seq[10:0];
  wire [10:0] tag_read_distance = tag_read_data[10:0] - oldest_seq[10:0];
  wire        job_above = (job_distance != 11'd0) && !job_distance[10];
  wire        source_behind = busy && source_returning && !source_match && source_read_data[20] && job_above
                            && (source_read_distance < job_distance);
  wire        tag_behind = busy && tag_returning && !tag_match && tag_read_data[20] && job_above
                         && (tag_read_distance < job_distance);
  wire [2:0]  waiting_slot = job_waiting ? waiting_back - 3'd1 : waiting_back;
  integer w;

  always @(posedge clk) begin
    if (reset) begin
      waiting_source <= {WAITING{1'b0}};
      waiting_tag <= {WAITING{1'b0}};
      waiting_back <= 3'd0;
      job_waiting <= 1'b0;
    end else begin
      for (w = 0; w < WAITING; w = w + 1) begin
        if (waiting_seq[w*11 +: 11] == oldest_seq[10:0]) begin
          waiting_source[w] <= 1'b0;
          waiting_tag[w] <= 1'b0;
        end
      end
      if (take_claim) begin
        job_waiting <= 1'b0;
      end else if (source_behind || tag_behind) begin
        job_waiting <= 1'b1;
        if (!job_waiting) begin
          waiting_back <= waiting_back + 3'd1;
          waiting_source[waiting_slot] <= source_behind;
          waiting_tag[waiting_slot] <= tag_behind;
        end else begin
          if (source_behind)
            waiting_source[waiting_slot] <= 1'b1;
          if (tag_behind)
            waiting_tag[waiting_slot] <= 1'b1;
        end
      end
    end
  end

  // Waiting claims' data has no reset, because the chain flags cover it. Both next pointers are written
  // each time, since a chain whose head read found no match keeps its target unchanged.
  genvar m;

  generate
    for (m = 0; m < WAITING; m = m + 1) begin : waiting_slot_data
      umq_gated_register #(.WIDTH(31)) u_data (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  ((source_behind || tag_behind) && (waiting_slot == m)),
        .d       ({job_seq[10:0], source_target[9:0], tag_target[9:0]}),
        .q       ({waiting_seq[m*11 +: 11], waiting_source_next[m*10 +: 10], waiting_tag_next[m*10 +: 10]})
      );
    end
  endgenerate

  // an entry leaves the table when the oldest end reaches it
  reg [RECENT-1:0] recent_kept;
  integer q;

  always @(*) begin
    for (q = 0; q < RECENT; q = q + 1) begin
      recent_kept[q] = recent_valid[q] && (recent_seq[q*11 +: 11] != oldest_seq[10:0]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      claim_front <= 3'd0;
      claim_back <= 3'd0;
      claim_count <= 4'd0;
      recent_valid <= {RECENT{1'b0}};
    end else begin
      if (claim_push) begin
        claim_back <= claim_back + 3'd1;
      end
      if (claim_pop) begin
        claim_front <= claim_front + 3'd1;
      end
      claim_count <= claim_count + {3'd0, claim_push} - {3'd0, claim_pop};

      if (claim_valid) begin
        recent_valid <= {recent_kept[RECENT-2:0], 1'b1};
      end else begin
        recent_valid <= recent_kept;
      end
    end
  end

  // Claim entries and the recent table have no reset, because claim_count and recent_valid cover them.
  wire [61:0] claim_word = {claim_pointer[36:26], claim_seq, claim_source_index, claim_tag_index, claim_pointer[25:0]};
  genvar n;

  generate
    for (n = 0; n < CLAIMS; n = n + 1) begin : claim_slot
      umq_gated_register #(.WIDTH(62)) u_entry (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (claim_push && (claim_back == n)),
        .d       (claim_word),
        .q       (claim_entry[n])
      );
    end
  endgenerate

  umq_gated_register #(.WIDTH(RECENT*46)) u_recent (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (claim_valid),
    .d       ({recent_seq[(RECENT-1)*11-1:0], claim_seq,
               recent_source_next[(RECENT-1)*11-1:0], claim_pointer[10:0],
               recent_tag_next[(RECENT-1)*11-1:0], claim_pointer[21:11],
               recent_pred[(RECENT-1)*11-1:0], claim_pointer[36:26],
               recent_pred_tag[RECENT-2:0], claim_pointer[25],
               recent_walked[RECENT-2:0], claim_pointer[24] || claim_pointer[25]}),
    .q       ({recent_seq, recent_source_next, recent_tag_next, recent_pred, recent_pred_tag, recent_walked})
  );

  always @(posedge clk) begin
    if (reset) begin
      last_source_valid <= 1'b0;
      last_source_row <= 7'd0;
      last_source_seq <= 11'd0;
      last_tag_valid <= 1'b0;
      last_tag_row <= 7'd0;
      last_tag_seq <= 11'd0;
    end else begin
      if (last_source_distance[10]) begin
        last_source_valid <= 1'b0;
      end
      if (last_tag_distance[10]) begin
        last_tag_valid <= 1'b0;
      end
      if (source_written) begin
        last_source_valid <= 1'b1;
        last_source_row <= head_source_row;
        last_source_seq <= source_target[10:0];
      end else if (oldest_source_written) begin
        last_source_valid <= 1'b1;
        last_source_row <= oldest_source_index;
        last_source_seq <= oldest_source_next;
      end
      if (tag_written) begin
        last_tag_valid <= 1'b1;
        last_tag_row <= head_tag_row;
        last_tag_seq <= tag_target[10:0];
      end else if (oldest_tag_written) begin
        last_tag_valid <= 1'b1;
        last_tag_row <= oldest_tag_index;
        last_tag_seq <= oldest_tag_next;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      job_seq <= 20'd0;
      job_pred <= 10'd0;
      source_inner <= 1'b0;
      tag_inner <= 1'b0;
      source_target <= 20'd0;
      tag_target <= 20'd0;
      head_source_row <= 7'd0;
      head_tag_row <= 7'd0;
      source_lookup <= 1'b0;
      source_returning <= 1'b0;
      source_check <= 1'b0;
      source_pending <= 1'b0;
      tag_lookup <= 1'b0;
      tag_returning <= 1'b0;
      tag_check <= 1'b0;
      tag_pending <= 1'b0;
    end else if (take_claim) begin
      busy <= claim_source_lookup || claim_tag_lookup || claim_source_check || claim_tag_check;
      job_seq <= claim_full_seq;
      job_pred <= claim_head_pred[9:0];
      source_inner <= claim_source_inner;
      tag_inner <= claim_tag_inner;
      head_source_row <= claim_head_source_index;
      head_tag_row <= claim_head_tag_index;
      source_target <= claim_source_target;
      tag_target <= claim_tag_target;
      source_lookup <= claim_source_lookup;
      tag_lookup <= claim_tag_lookup;
      source_check <= claim_source_check;
      tag_check <= claim_tag_check;
    end else if (busy) begin
      // source chain: read and compare, step over claimed targets, then write
      if (source_lookup && head_source_accept) begin
        source_lookup <= 1'b0;
      end
      source_returning <= source_lookup && head_source_accept;
      if (source_returning) begin
        source_check <= source_match;
      end
      if (source_check) begin
        if (source_inner && pred_hit) begin
          job_pred <= pred_hit_slot;
        end
        if (source_hit) begin
          source_target <= source_target + {10'd0, source_hit_slot - source_target[9:0]};
        end else if (!source_inner) begin
          source_check <= 1'b0;
          source_pending <= 1'b1;
        end else if (!pred_hit && (|inner_taken)) begin
          source_check <= 1'b0;
        end
      end
      // a head write that waits for its slot goes on stepping over claims that arrive meanwhile
      if (source_written) begin
        source_pending <= 1'b0;
      end else if (source_pending && !source_inner && source_hit) begin
        source_target <= source_target + {10'd0, source_hit_slot - source_target[9:0]};
      end

      // tag chain
      if (tag_lookup && head_tag_accept) begin
        tag_lookup <= 1'b0;
      end
      tag_returning <= tag_lookup && head_tag_accept;
      if (tag_returning) begin
        tag_check <= tag_match;
      end
      if (tag_check) begin
        if (tag_inner && pred_hit) begin
          job_pred <= pred_hit_slot;
        end
        if (tag_hit) begin
          tag_target <= tag_target + {10'd0, tag_hit_slot - tag_target[9:0]};
        end else if (!tag_inner) begin
          tag_check <= 1'b0;
          tag_pending <= 1'b1;
        end else if (!pred_hit && (|inner_taken)) begin
          tag_check <= 1'b0;
        end
      end
      if (tag_written) begin
        tag_pending <= 1'b0;
      end else if (tag_pending && !tag_inner && tag_hit) begin
        tag_target <= tag_target + {10'd0, tag_hit_slot - tag_target[9:0]};
      end

      if (!source_kept) begin
        source_lookup <= 1'b0;
        source_returning <= 1'b0;
        source_check <= 1'b0;
        source_pending <= 1'b0;
      end
      if (!tag_kept) begin
        tag_lookup <= 1'b0;
        tag_returning <= 1'b0;
        tag_check <= 1'b0;
        tag_pending <= 1'b0;
      end
      if (!source_busy && !tag_busy) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
