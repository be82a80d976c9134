module umq_compact (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [19:0]  frontier,
  output reg  [19:0]  oldest_seq,
  output reg  [19:0]  oldest_append,
  output reg  [19:0]  oldest_walk,
  output reg          count_reclaim,

  output wire         read_valid,
  output wire [9:0]   read_slot,
  input  wire         read_done,
  input  wire [21:0]  read_pointer,
  output wire         prefetch_valid,
  output wire [9:0]   prefetch_slot,
  output wire [9:0]   fetch_slot,
  output wire [9:0]   ahead_slot,
  input  wire         prefetch_done,
  input  wire [71:0]  prefetch_key,
  input  wire [24:0]  prefetch_pointer,

  output wire         lock_request,
  output reg          locked,
  output reg  [6:0]   source_index,
  output reg  [6:0]   tag_index,
  input  wire         lock_grant,

  output wire         head_source_valid,
  output wire         head_source_read,
  output wire [6:0]   head_source_row,
  output wire [31:0]  head_source_data,
  input  wire         head_source_accept,
  output wire         head_tag_valid,
  output wire         head_tag_read,
  output wire [6:0]   head_tag_row,
  output wire [31:0]  head_tag_data,
  input  wire         head_tag_accept,
  output wire         head_source_spare,
  output wire         head_tag_spare,
  input  wire [20:0]  source_read_data,
  input  wire [20:0]  tag_read_data,
  input  wire         search_valid,
  input  wire         search_tag,
  input  wire [6:0]   search_index,
  output wire         forward_valid,
  output wire [19:0]  forward_seq,

  input  wire         guard_busy,
  input  wire         guard_tomb,
  input  wire         guard_reading,
  input  wire         fetch_updated,
  input  wire         ahead_updated,
  input  wire         oldest_updated,
  input  wire         dispatch_active,
  output wire         starving,
  output wire         claim_room,

  input  wire         claim_valid,
  input  wire [9:0]   claim_slot,
  input  wire [10:0]  claim_seq,
  input  wire [71:0]  claim_key,
  input  wire [36:0]  claim_pointer,

  output wire [3:0]   splice_link_valid,
  output wire [31:0]  splice_link_row,
  output wire [3:0]   splice_link_tag,
  output wire [39:0]  splice_link_value,
  input  wire [3:0]   splice_link_done
);

  localparam STATE_IDLE = 3'd0;
  localparam STATE_WAIT_CLAIM = 3'd1;
  localparam STATE_LOCK = 3'd2;
  localparam STATE_READ_POINTER = 3'd3;
  localparam STATE_CAPTURE_POINTER = 3'd4;
  localparam STATE_HEADS = 3'd5;
  localparam STATE_RETRY = 3'd6;

  // the oldest end is kept four times, so that the increment, the append unit and the walkers each see a light load
  reg [19:0] oldest_own;
  reg [19:0] oldest_next;

  reg [2:0]  state;
  reg        oldest_claimed;
  reg [21:0] pointer;
  reg [1:0]  unlinked;
  reg        heads_written;
  reg        source_pending;
  reg        tag_pending;
  reg [19:0] source_next_seq;
  reg [19:0] tag_next_seq;
  reg [4:0]  guard_wait;

  // the words of the next entry to reclaim are read ahead
  reg        fetch_returning;
  reg        fetched;
  reg [19:0] fetch_seq;
  reg [6:0]  fetch_source_index;
  reg [6:0]  fetch_tag_index;
  reg [24:0] fetch_pointer;
  reg        fetch_claimed;
  // a pointer write to the entry since its read ahead, after which an unset next pointer is read again
  reg        fetch_stale;
  reg        entry_stale;
  // the entry after the read-ahead one, read while the read-ahead entry waits
  reg        ahead_fetched;
  reg [6:0]  ahead_source_index;
  reg [6:0]  ahead_tag_index;
  reg [24:0] ahead_pointer;
  reg        ahead_claimed;
  reg        ahead_stale;

  wire [9:0] oldest_slot = oldest_own[9:0];
  wire       claim_on_oldest = claim_valid && (claim_slot == oldest_slot);
  wire       claim_on_fetch = claim_valid && (claim_slot == fetch_seq[9:0]);

  wire [6:0] key_source_index;
  wire [6:0] key_tag_index;

  umq_hash u_hash (
    .context_id   (prefetch_key[71:56]),
    .source       (prefetch_key[55:32]),
    .tag          (prefetch_key[31:0]),
    .source_index (key_source_index),
    .tag_index    (key_tag_index)
  );

  // An entry taken from the idle state, on registered state alone, has the next one read in the same
  // cycle, so that the next read ahead is back when the entry advances.
  wire [19:0] fetch_seq_next = fetch_seq + 20'd1;
  wire        take_idle = fetched && (state == STATE_IDLE);
  wire        prefetch_early = take_idle && !ahead_fetched && !fetch_returning && (fetch_seq_next != frontier);
  // A held read-ahead entry has the one after it read too, so that an advance finds its successor.
  wire        prefetch_ahead = fetched && !take_idle && !ahead_fetched && !fetch_returning
                             && (fetch_seq_next != frontier);
  // the entry after the read-ahead one is read in the cycle in which the read-ahead words return
  wire        prefetch_behind = !fetched && fetch_returning && (fetch_seq_next != frontier);
  assign prefetch_valid = prefetch_early || prefetch_ahead || prefetch_behind
                        || (!fetched && !fetch_returning && (fetch_seq != frontier));
  assign prefetch_slot = (take_idle || prefetch_ahead || prefetch_behind) ? fetch_seq_next[9:0] : fetch_seq[9:0];
  assign fetch_slot = fetch_seq[9:0];
  assign ahead_slot = fetch_seq_next[9:0];
  // the row hold of a claim broadcast in this cycle is not yet seen by a read ahead issued in it
  wire       claim_on_next = claim_valid && (claim_slot == fetch_seq_next[9:0]);

  // A set next pointer changes only when a splice moves it past claimed entries, so a read-ahead value
  // still names an entry in the log with only tombstones before it. Only an unset one needs the locked read.
  wire pointer_settled = (unlinked[0] || pointer[10]) && (unlinked[1] || pointer[21]);

  wire [9:0] source_step = pointer[9:0] - oldest_slot;
  wire [9:0] tag_step = pointer[20:11] - oldest_slot;
  // Heads are written unread. Where a splice has moved a head past the entry, this moves it back to an
  // entry that is still in the log, which costs hops but never loses an entry.
  wire       oldest_source_valid = (state == STATE_HEADS) && source_pending;
  wire       oldest_tag_valid = (state == STATE_HEADS) && tag_pending;
  wire       oldest_source_accept = oldest_source_valid && head_source_accept;
  wire       oldest_tag_accept = oldest_tag_valid && head_tag_accept;
  wire       source_left = source_pending && !oldest_source_accept;
  wire       tag_left = tag_pending && !oldest_tag_accept;

  // the slot is freed only when no search can stand on it and its tombstone is written
  wire free_to_advance = !guard_busy && !guard_tomb && !dispatch_active && (pointer_settled || !guard_reading);
  wire heads_done = (state == STATE_HEADS) && !source_left && !tag_left;
  wire relock_done = (state == STATE_LOCK) && lock_grant && heads_written;
  wire advance = (heads_done || relock_done) && free_to_advance;
  wire take_next = fetched && ((state == STATE_IDLE) || advance);

  wire next_claimed = fetch_claimed || claim_on_fetch || fetch_pointer[22] || ((state == STATE_IDLE) && oldest_claimed);

  assign lock_request = (state == STATE_LOCK);
  // the locked read is issued from a register so that the lock check stays off the bank arbiter's path
  assign read_valid = (state == STATE_READ_POINTER);
  assign read_slot = oldest_slot;

  wire        splice_source_valid;
  wire        splice_source_read;
  wire [6:0]  splice_source_row;
  wire [19:0] splice_source_seq;
  wire        splice_tag_valid;
  wire        splice_tag_read;
  wire [6:0]  splice_tag_row;
  wire [19:0] splice_tag_seq;

  // A head that the last write on that chain type already moved past the entry is left as it is.
  wire        source_head_past;
  wire        tag_head_past;
  wire        splice_source_port = splice_source_valid && !oldest_source_valid;
  wire        splice_tag_port = splice_tag_valid && !oldest_tag_valid;

  // A splice write that waits on the row of the oldest end's head write goes with it. Its target is a
  // later entry of the same chain with only claimed entries before it, so it serves both.
  wire        source_merge = oldest_source_valid && splice_source_valid && !splice_source_read
                           && (splice_source_row == source_index);
  wire        tag_merge = oldest_tag_valid && splice_tag_valid && !splice_tag_read && (splice_tag_row == tag_index);

  assign head_source_valid = oldest_source_valid || splice_source_port;
  assign head_source_read = !oldest_source_valid && splice_source_read;
  assign head_source_row = oldest_source_valid ? source_index : splice_source_row;
  assign head_source_data = {11'd0, 1'b1, (oldest_source_valid && !source_merge) ? source_next_seq : splice_source_seq};
  assign head_source_spare = !oldest_source_valid;
  assign head_tag_valid = oldest_tag_valid || splice_tag_port;
  assign head_tag_read = !oldest_tag_valid && splice_tag_read;
  assign head_tag_row = oldest_tag_valid ? tag_index : splice_tag_row;
  assign head_tag_data = {11'd0, 1'b1, (oldest_tag_valid && !tag_merge) ? tag_next_seq : splice_tag_seq};
  assign head_tag_spare = !oldest_tag_valid;


  umq_splice u_splice (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .oldest_seq         (oldest_own),
    .claim_valid        (claim_valid),
    .claim_seq          (claim_seq),
    .claim_key          (claim_key),
    .claim_pointer      (claim_pointer),
    .head_source_valid  (splice_source_valid),
    .head_source_read   (splice_source_read),
    .head_source_row    (splice_source_row),
    .head_source_seq    (splice_source_seq),
    .head_source_accept ((splice_source_port || source_merge) && head_source_accept),
    .head_tag_valid     (splice_tag_valid),
    .head_tag_read      (splice_tag_read),
    .head_tag_row       (splice_tag_row),
    .head_tag_seq       (splice_tag_seq),
    .head_tag_accept    ((splice_tag_port || tag_merge) && head_tag_accept),
    .source_read_data   (source_read_data),
    .tag_read_data      (tag_read_data),
    .search_valid       (search_valid),
    .search_tag         (search_tag),
    .search_index       (search_index),
    .forward_valid      (forward_valid),
    .forward_seq        (forward_seq),
    .oldest_source_index (source_index),
    .oldest_tag_index   (tag_index),
    .oldest_source_written (oldest_source_accept),
    .oldest_tag_written (oldest_tag_accept),
    .oldest_source_next (source_next_seq[10:0]),
    .oldest_tag_next    (tag_next_seq[10:0]),
    .source_head_past   (source_head_past),
    .tag_head_past      (tag_head_past),
    .link_valid         (splice_link_valid),
    .link_row           (splice_link_row),
    .link_tag           (splice_link_tag),
    .link_value         (splice_link_value),
    .link_done          (splice_link_done),
    .claim_room         (claim_room)
  );

  assign starving = (guard_wait >= 5'd16);

  always @(posedge clk) begin
    if (reset) begin
      fetch_returning <= 1'b0;
      fetched <= 1'b0;
      fetch_seq <= 20'd0;
      fetch_source_index <= 7'd0;
      fetch_tag_index <= 7'd0;
      fetch_pointer <= 25'd0;
      fetch_claimed <= 1'b0;
      fetch_stale <= 1'b0;
      ahead_fetched <= 1'b0;
      ahead_claimed <= 1'b0;
      ahead_stale <= 1'b0;
    end else begin
      fetch_returning <= prefetch_valid && prefetch_done;

      // A returning word fills the read-ahead entry, or the one after it while the read-ahead entry is
      // held. Updates are watched from the return, because a read and an update never share a bank cycle.
      if (take_next) begin
        fetched <= ahead_fetched || fetch_returning;
        fetch_claimed <= ahead_claimed || claim_on_next;
        fetch_stale <= ahead_fetched ? (ahead_stale || ahead_updated) : (fetch_returning && ahead_updated);
        fetch_seq <= fetch_seq_next;
        ahead_fetched <= 1'b0;
        ahead_claimed <= 1'b0;
        if (ahead_fetched) begin
          fetch_source_index <= ahead_source_index;
          fetch_tag_index <= ahead_tag_index;
          fetch_pointer <= ahead_pointer;
        end else if (fetch_returning) begin
          fetch_source_index <= key_source_index;
          fetch_tag_index <= key_tag_index;
          fetch_pointer <= prefetch_pointer;
        end
      end else begin
        if (fetch_returning && !fetched) begin
          fetched <= 1'b1;
          fetch_stale <= fetch_updated;
          fetch_source_index <= key_source_index;
          fetch_tag_index <= key_tag_index;
          fetch_pointer <= prefetch_pointer;
        end else if (fetched && fetch_updated) begin
          fetch_stale <= 1'b1;
        end
        if (claim_on_fetch) begin
          fetch_claimed <= 1'b1;
        end

        if (fetch_returning && fetched) begin
          ahead_fetched <= 1'b1;
          ahead_stale <= ahead_updated;
          ahead_source_index <= key_source_index;
          ahead_tag_index <= key_tag_index;
          ahead_pointer <= prefetch_pointer;
        end else if (ahead_fetched && ahead_updated) begin
          ahead_stale <= 1'b1;
        end
        if (claim_on_next) begin
          ahead_claimed <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      oldest_seq <= 20'd0;
      oldest_append <= 20'd0;
      oldest_walk <= 20'd0;
      oldest_own <= 20'd0;
      oldest_next <= 20'd1;
      count_reclaim <= 1'b0;
      locked <= 1'b0;
      source_index <= 7'd0;
      tag_index <= 7'd0;
      oldest_claimed <= 1'b0;
      pointer <= 22'd0;
      unlinked <= 2'b00;
      source_pending <= 1'b0;
      tag_pending <= 1'b0;
      source_next_seq <= 20'd0;
      tag_next_seq <= 20'd0;
      guard_wait <= 5'd0;
      heads_written <= 1'b0;
      entry_stale <= 1'b0;
    end else begin
      count_reclaim <= 1'b0;
      if (take_next) begin
        entry_stale <= fetch_stale || fetch_updated;
      end else if ((state == STATE_READ_POINTER) && read_done) begin
        entry_stale <= 1'b0;
      end else if (oldest_updated) begin
        entry_stale <= 1'b1;
      end

      if (claim_on_oldest) begin
        oldest_claimed <= 1'b1;
      end

      if (take_next) begin
        source_index <= fetch_source_index;
        tag_index <= fetch_tag_index;
        pointer <= fetch_pointer[21:0];
        unlinked <= fetch_pointer[24:23];
        oldest_claimed <= next_claimed;
        heads_written <= 1'b0;
        state <= next_claimed ? STATE_LOCK : STATE_WAIT_CLAIM;
      end else begin
        case (state)
          STATE_WAIT_CLAIM: begin
            if (oldest_claimed) begin
              state <= STATE_LOCK;
            end
          end

          STATE_LOCK: begin
            if (relock_done) begin
              // heads already point past this entry and its next pointers are final
              state <= free_to_advance ? STATE_IDLE : STATE_RETRY;
            end else if (lock_grant) begin
              locked <= 1'b1;
              // an unset next pointer that no write has reached since its read is still current
              if (pointer_settled || !(entry_stale || oldest_updated)) begin
                source_pending <= !unlinked[0] && pointer[10] && !source_head_past;
                tag_pending <= !unlinked[1] && pointer[21] && !tag_head_past;
                source_next_seq <= oldest_own + {10'd0, source_step};
                tag_next_seq <= oldest_own + {10'd0, tag_step};
                state <= STATE_HEADS;
              end else begin
                state <= STATE_READ_POINTER;
              end
            end
          end

          STATE_READ_POINTER: begin
            if (read_done) begin
              state <= STATE_CAPTURE_POINTER;
            end
          end

          STATE_CAPTURE_POINTER: begin
            pointer <= read_pointer[21:0];
            source_pending <= !unlinked[0] && read_pointer[10] && !source_head_past;
            tag_pending <= !unlinked[1] && read_pointer[21] && !tag_head_past;
            source_next_seq <= oldest_own + {10'd0, read_pointer[9:0] - oldest_slot};
            tag_next_seq <= oldest_own + {10'd0, read_pointer[20:11] - oldest_slot};
            state <= STATE_HEADS;
          end

          STATE_HEADS: begin
            source_pending <= source_left;
            tag_pending <= tag_left;
            if (heads_done) begin
              heads_written <= pointer_settled;
              if (free_to_advance) begin
                locked <= 1'b0;
                state <= STATE_IDLE;
              end else if (guard_busy || dispatch_active) begin
                locked <= 1'b0;
                state <= STATE_RETRY;
              end
            end
          end

          STATE_RETRY: begin
            if (!guard_busy && !guard_tomb) begin
              state <= STATE_LOCK;
            end
          end

          default: begin
          end
        endcase
      end

      if (advance) begin
        oldest_seq <= oldest_next;
        oldest_append <= oldest_next;
        oldest_walk <= oldest_next;
        oldest_own <= oldest_next;
        oldest_next <= oldest_next + 20'd1;
        count_reclaim <= 1'b1;
        locked <= 1'b0;
        if (!take_next) begin
          oldest_claimed <= claim_valid && (claim_slot == oldest_next[9:0]);
        end
      end

      // a search standing on the oldest slot for 16 cycles stops new searches
      if ((state == STATE_RETRY) || ((state == STATE_HEADS) && !free_to_advance)) begin
        if (guard_wait != 5'd31) begin
          guard_wait <= guard_wait + 5'd1;
        end
      end else begin
        guard_wait <= 5'd0;
      end
    end
  end

endmodule
