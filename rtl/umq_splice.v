module umq_splice (
  input  wire         clk,
  input  wire         reset,

  input  wire [19:0]  oldest_seq,
  input  wire [10:0]  frontier,

  input  wire         claim_valid,
  input  wire [10:0]  claim_seq,
  input  wire [71:0]  claim_key,
  input  wire [23:0]  claim_pointer,
  input  wire [3:0]   link_valid,
  input  wire [31:0]  link_row,

  output wire         read_valid,
  output wire [9:0]   read_slot,
  input  wire         read_done,
  input  wire [71:0]  read_key,
  input  wire [24:0]  read_pointer,

  input  wire         source_conflict,
  input  wire         tag_conflict,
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
  input  wire [20:0]  tag_read_data
);

  localparam STATE_IDLE = 3'd0;
  localparam STATE_READ = 3'd1;
  localparam STATE_WORD = 3'd2;
  localparam STATE_HEADS = 3'd3;
  localparam STATE_SOURCE_NEXT = 3'd4;
  localparam STATE_TAG_NEXT = 3'd5;

  localparam CLAIMS = 4;
  localparam SLOTS = 4;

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

  reg  [48:0] claim_entry [0:CLAIMS-1];
  reg  [1:0]  claim_front;
  reg  [1:0]  claim_back;
  reg  [2:0]  claim_count;

  // slots whose words must be read first: links behind a claimed tail and entries reached by a splice
  reg  [9:0]  slot_entry [0:SLOTS-1];
  reg  [1:0]  slot_front;
  reg  [1:0]  slot_back;
  reg  [2:0]  slot_count;

  reg  [2:0]  state;
  reg  [19:0] job_seq;
  reg  [9:0]  source_next_slot;
  reg  [9:0]  tag_next_slot;
  reg         source_lookup;
  reg         source_returning;
  reg         source_pending;
  reg         source_moved;
  reg         tag_lookup;
  reg         tag_returning;
  reg         tag_pending;
  reg         tag_moved;

  // the link of the lowest bank is taken, any other in the same cycle is dropped
  reg       link_any;
  reg [9:0] link_slot;
  integer b;

  always @(*) begin
    link_any = 1'b0;
    link_slot = 10'd0;
    for (b = 3; b >= 0; b = b - 1) begin
      if (link_valid[b]) begin
        link_any = 1'b1;
        link_slot = {link_row[b*8 +: 8], b[1:0]};
      end
    end
  end

  // front claim, placed against the oldest end by its low sequence bits
  wire [48:0] claim_head = claim_entry[claim_front];
  wire [10:0] claim_head_low = claim_head[48:38];
  wire [6:0]  claim_head_source_index = claim_head[37:31];
  wire [6:0]  claim_head_tag_index = claim_head[30:24];
  wire [23:0] claim_head_pointer = claim_head[23:0];
  wire [10:0] claim_distance = claim_head_low - oldest_seq[10:0];
  wire        claim_waiting = (claim_count != 3'd0);

  wire [9:0]  slot_head = slot_entry[slot_front];
  wire [9:0]  slot_distance = slot_head - oldest_seq[9:0];
  wire [10:0] complete_span = frontier - oldest_seq[10:0];
  wire [9:0]  slot_ahead = slot_head - frontier[9:0];
  wire        slot_complete = ({1'b0, slot_distance} < complete_span);
  // an entry just past the frontier is still being linked, so it is waited for
  wire        slot_linking = (slot_ahead < 10'd16);
  wire        slot_waiting = (slot_count != 3'd0);

  wire        idle = (state == STATE_IDLE);
  // a claim whose entry the oldest end has passed is dropped
  wire        take_claim = idle && claim_waiting && !claim_distance[10];
  wire        drop_claim = idle && claim_waiting && claim_distance[10];
  wire        take_slot = idle && !claim_waiting && slot_waiting && slot_complete;
  wire        drop_slot = idle && !claim_waiting && slot_waiting && !slot_complete && !slot_linking;
  wire [9:0]  job_slot = take_claim ? claim_distance[9:0] : slot_distance;

  // a claim whose walker saw a chain end is read again, because an entry may have been linked since
  wire        claim_stale = !claim_head_pointer[10] || !claim_head_pointer[21];

  // pushes into the slot queue: the splicer's own, then a link
  wire        source_next_push = (state == STATE_SOURCE_NEXT) && source_moved;
  wire        tag_next_push = (state == STATE_TAG_NEXT) && tag_moved;
  wire        own_push = (take_claim && claim_stale) || source_next_push || tag_next_push;
  wire [9:0]  own_slot = source_next_push ? source_next_slot : (tag_next_push ? tag_next_slot : claim_head_low[9:0]);
  wire        slot_push_own = own_push && (slot_count != 3'd4);
  wire [2:0]  slot_after_own = slot_count + {2'd0, slot_push_own};
  wire        slot_push_link = link_any && (slot_after_own != 3'd4);
  wire [1:0]  link_place = slot_back + {1'b0, slot_push_own};
  // a slot leaves the queue once its words are read, so that a claim can cut in while it waits for its bank
  wire        slot_pop = drop_slot || ((state == STATE_READ) && read_done);

  wire        claim_push = claim_valid && (claim_count != 3'd4);
  wire        claim_pop = take_claim || drop_claim;

  // entry word, in the cycle after the read
  wire [6:0]  key_source_index;
  wire [6:0]  key_tag_index;

  umq_hash u_read_hash (
    .context_id   (read_key[71:56]),
    .source       (read_key[55:32]),
    .tag          (read_key[31:0]),
    .source_index (key_source_index),
    .tag_index    (key_tag_index)
  );

  wire [10:0] job_distance = job_seq[10:0] - oldest_seq[10:0];
  wire        job_complete = (job_distance < complete_span);
  // a head taken from the claiming walker is written unread, and never once the oldest end has passed the entry
  wire        job_kept = !job_distance[10];
  wire        word_tomb = job_complete && read_pointer[22];

  wire        source_match = (source_read_data == {1'b1, job_seq});
  wire        tag_match = (tag_read_data == {1'b1, job_seq});
  wire        source_busy = source_lookup || source_returning || source_pending;
  wire        tag_busy = tag_lookup || tag_returning || tag_pending;
  wire        in_heads = (state == STATE_HEADS);

  assign read_valid = (state == STATE_READ);
  assign read_slot = job_seq[9:0];
  assign head_source_valid = in_heads && (source_lookup || (source_pending && job_kept));
  assign head_source_read = source_lookup;
  assign head_source_seq = job_seq + {10'd0, source_next_slot - job_seq[9:0]};
  assign head_tag_valid = in_heads && (tag_lookup || (tag_pending && job_kept));
  assign head_tag_read = tag_lookup;
  assign head_tag_seq = job_seq + {10'd0, tag_next_slot - job_seq[9:0]};

  integer q;

  always @(posedge clk) begin
    if (reset) begin
      claim_front <= 2'd0;
      claim_back <= 2'd0;
      claim_count <= 3'd0;
      slot_front <= 2'd0;
      slot_back <= 2'd0;
      slot_count <= 3'd0;
      for (q = 0; q < CLAIMS; q = q + 1) begin
        claim_entry[q] <= 49'd0;
      end
      for (q = 0; q < SLOTS; q = q + 1) begin
        slot_entry[q] <= 10'd0;
      end
    end else begin
      if (claim_push) begin
        claim_entry[claim_back] <= {claim_seq[10:0], claim_source_index, claim_tag_index, claim_pointer};
        claim_back <= claim_back + 2'd1;
      end
      if (claim_pop) begin
        claim_front <= claim_front + 2'd1;
      end
      claim_count <= claim_count + {2'd0, claim_push} - {2'd0, claim_pop};

      if (slot_push_own) begin
        slot_entry[slot_back] <= own_slot;
      end
      if (slot_push_link) begin
        slot_entry[link_place] <= link_slot;
      end
      slot_back <= slot_back + {1'b0, slot_push_own} + {1'b0, slot_push_link};
      if (slot_pop) begin
        slot_front <= slot_front + 2'd1;
      end
      slot_count <= slot_count + {2'd0, slot_push_own} + {2'd0, slot_push_link} - {2'd0, slot_pop};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      job_seq <= 20'd0;
      source_next_slot <= 10'd0;
      tag_next_slot <= 10'd0;
      head_source_row <= 7'd0;
      head_tag_row <= 7'd0;
      source_lookup <= 1'b0;
      source_returning <= 1'b0;
      source_pending <= 1'b0;
      source_moved <= 1'b0;
      tag_lookup <= 1'b0;
      tag_returning <= 1'b0;
      tag_pending <= 1'b0;
      tag_moved <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          source_moved <= 1'b0;
          tag_moved <= 1'b0;
          if (take_claim || take_slot) begin
            job_seq <= oldest_seq + {10'd0, job_slot};
          end
          if (take_claim) begin
            head_source_row <= claim_head_source_index;
            head_tag_row <= claim_head_tag_index;
            source_next_slot <= claim_head_pointer[9:0];
            tag_next_slot <= claim_head_pointer[20:11];
            source_lookup <= claim_head_pointer[10] && !claim_head_pointer[22];
            tag_lookup <= claim_head_pointer[21] && !claim_head_pointer[23];
            source_pending <= claim_head_pointer[10] && claim_head_pointer[22];
            tag_pending <= claim_head_pointer[21] && claim_head_pointer[23];
            state <= STATE_HEADS;
          end else if (take_slot) begin
            state <= STATE_READ;
          end
        end

        STATE_READ: begin
          if (read_done) begin
            state <= STATE_WORD;
          end else if (claim_waiting) begin
            state <= STATE_IDLE;
          end
        end

        STATE_WORD: begin
          head_source_row <= key_source_index;
          head_tag_row <= key_tag_index;
          source_next_slot <= read_pointer[9:0];
          tag_next_slot <= read_pointer[20:11];
          source_lookup <= word_tomb && !read_pointer[23] && read_pointer[10];
          tag_lookup <= word_tomb && !read_pointer[24] && read_pointer[21];
          state <= STATE_HEADS;
        end

        // each chain reads its head, and writes it only if it still names the entry
        STATE_HEADS: begin
          if (source_conflict && (source_returning || source_pending)) begin
            source_lookup <= 1'b1;
            source_returning <= 1'b0;
            source_pending <= 1'b0;
          end else begin
            source_returning <= source_lookup && head_source_accept;
            if (source_lookup && head_source_accept) begin
              source_lookup <= 1'b0;
            end
            if (source_returning) begin
              source_pending <= source_match;
            end
            if (source_pending && head_source_accept) begin
              source_pending <= 1'b0;
              source_moved <= 1'b1;
            end
          end
          if (tag_conflict && (tag_returning || tag_pending)) begin
            tag_lookup <= 1'b1;
            tag_returning <= 1'b0;
            tag_pending <= 1'b0;
          end else begin
            tag_returning <= tag_lookup && head_tag_accept;
            if (tag_lookup && head_tag_accept) begin
              tag_lookup <= 1'b0;
            end
            if (tag_returning) begin
              tag_pending <= tag_match;
            end
            if (tag_pending && head_tag_accept) begin
              tag_pending <= 1'b0;
              tag_moved <= 1'b1;
            end
          end
          if (!job_kept) begin
            source_pending <= 1'b0;
            tag_pending <= 1'b0;
          end
          if (!source_busy && !tag_busy) begin
            state <= (source_moved || tag_moved) ? STATE_SOURCE_NEXT : STATE_IDLE;
          end
        end

        // the entries that the heads now name may be tombstones too, so they become candidates
        STATE_SOURCE_NEXT: begin
          state <= STATE_TAG_NEXT;
        end

        STATE_TAG_NEXT: begin
          state <= STATE_IDLE;
        end

        default: begin
        end
      endcase
    end
  end

endmodule
