module umq_append (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         head_valid,
  input  wire [127:0] head_header,
  input  wire [19:0]  head_seq,
  input  wire [6:0]   head_source_index,
  input  wire [6:0]   head_tag_index,
  input  wire         head_claimed,
  output wire         pop,
  input  wire         log_full,
  input  wire         freeze,
  input  wire [19:0]  oldest_seq,

  output wire         new_valid,
  output wire [9:0]   new_slot,
  output wire [127:0] new_log,
  output wire [31:0]  new_pointer,
  input  wire         new_done,

  output wire [3:0]   link_request,
  output wire [39:0]  link_slot,
  output wire [3:0]   link_set_source,
  output wire [3:0]   link_set_tag,
  output wire [39:0]  link_value,
  input  wire [3:0]   link_done,

  output wire         source_valid,
  output wire         source_write,
  output wire [7:0]   source_row,
  output wire [31:0]  source_data,
  input  wire         source_accept,
  input  wire [20:0]  source_read_data,
  output wire         tag_valid,
  output wire         tag_write,
  output wire [7:0]   tag_row,
  output wire [31:0]  tag_data,
  input  wire         tag_accept,
  input  wire [20:0]  tag_read_data,

  input  wire         compact_locked,
  input  wire [6:0]   compact_source_index,
  input  wire [6:0]   compact_tag_index,
  input  wire         scrub_locked,
  input  wire         scrub_tag,
  input  wire [6:0]   scrub_index,

  output wire         stage_source_hold,
  output wire         stage_tag_hold,
  output wire         stage_source_block,
  output wire         stage_tag_block,
  output wire [6:0]   stage_source_index,
  output wire [6:0]   stage_tag_index,
  output wire         write_source_hold,
  output wire         write_tag_hold,
  output wire [6:0]   write_source_index,
  output wire [6:0]   write_tag_index,
  output wire [1:0]   link_source_block,
  output wire [1:0]   link_tag_block,
  output wire [13:0]  link_source_index,
  output wire [13:0]  link_tag_index,

  output wire         snoop_source_valid,
  output wire         snoop_tag_valid,
  output wire [6:0]   snoop_source_index,
  output wire [6:0]   snoop_tag_index,
  output wire [19:0]  snoop_seq,

  output reg  [19:0]  frontier,
  output wire         idle
);

  localparam TAIL_NEED = 2'd0;
  localparam TAIL_WAIT = 2'd1;
  localparam TAIL_HAVE = 2'd2;

  // prepare stage: the new slot's log and pointer words
  reg         prepare_valid;
  reg         prepare_written;
  reg  [19:0] prepare_seq;
  reg  [6:0]  prepare_source_index;
  reg  [6:0]  prepare_tag_index;
  reg         prepare_claimed;
  wire [127:0] prepare_header;

  // tail stage: tail reads and the link decision
  reg         stage_valid;
  reg  [19:0] stage_seq;
  reg  [6:0]  stage_source;
  reg  [6:0]  stage_tag;
  reg         stage_claimed;
  reg  [1:0]  source_state;
  reg  [1:0]  tag_state;
  reg  [20:0] source_tail;
  reg  [20:0] tag_tail;

  // write stage: bucket writes, with its pointer links under way
  reg         link_valid;
  reg  [19:0] link_seq;
  reg  [6:0]  link_source;
  reg  [6:0]  link_tag;
  reg         link_claimed;
  reg         source_tail_pending;
  reg         source_head_pending;
  reg         tag_tail_pending;
  reg         tag_head_pending;
  reg         link_pair;

  // wait stage: an append whose bucket writes are done and whose links are still landing
  reg         wait_valid;
  reg  [19:0] wait_seq;
  reg  [6:0]  wait_source;
  reg  [6:0]  wait_tag;
  reg         wait_pair;

  // two sets of link requests, each kept by one append from the write stage to its end
  reg  [1:0]  pair_source_pending;
  reg  [19:0] pair_source_slot;
  reg  [1:0]  pair_merged;
  reg  [1:0]  pair_tag_pending;
  reg  [19:0] pair_tag_slot;
  reg  [19:0] pair_value;

  wire        source_link_pending = pair_source_pending[link_pair];
  wire [9:0]  source_link_slot = pair_source_slot[link_pair*10 +: 10];
  wire        source_link_merged = pair_merged[link_pair];
  wire        tag_link_pending = pair_tag_pending[link_pair];
  wire [9:0]  tag_link_slot = pair_tag_slot[link_pair*10 +: 10];
  wire        wait_source_pending = pair_source_pending[wait_pair];
  wire [9:0]  wait_source_slot = pair_source_slot[wait_pair*10 +: 10];
  wire        wait_source_merged = pair_merged[wait_pair];
  wire        wait_tag_pending = pair_tag_pending[wait_pair];
  wire [9:0]  wait_tag_slot = pair_tag_slot[wait_pair*10 +: 10];

  wire prepare_to_stage;
  wire stage_to_link;
  wire link_complete;

  assign pop = head_valid && !log_full && !freeze && (!prepare_valid || prepare_to_stage);

  umq_gated_register #(.WIDTH(128)) u_prepare_header (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (pop),
    .d       (head_header),
    .q       (prepare_header)
  );

  assign new_valid = prepare_valid && !prepare_written;
  assign new_slot = prepare_seq[9:0];
  assign new_log = prepare_header;
  assign new_pointer = {7'd0, prepare_claimed, prepare_claimed, prepare_claimed, 22'd0};

  assign prepare_to_stage = prepare_valid && prepare_written && (!stage_valid || stage_to_link);

  // a tail still being written by the link stage is forwarded instead of read
  wire        forward_valid = stage_to_link ? (stage_valid && !stage_claimed) : (link_valid && !link_claimed);
  wire [19:0] forward_seq = stage_to_link ? stage_seq : link_seq;
  wire [6:0]  forward_source = stage_to_link ? stage_source : link_source;
  wire [6:0]  forward_tag = stage_to_link ? stage_tag : link_tag;
  wire        forward_source_hit = forward_valid && (forward_source == prepare_source_index);
  wire        forward_tag_hit = forward_valid && (forward_tag == prepare_tag_index);

  // tail window check and the compactor retry rule
  wire [19:0] window = stage_seq - oldest_seq;
  wire [19:0] source_distance = source_tail[19:0] - oldest_seq;
  wire [19:0] tag_distance = tag_tail[19:0] - oldest_seq;
  wire        source_live = source_tail[20] && (source_distance < window);
  wire        tag_live = tag_tail[20] && (tag_distance < window);
  wire        source_on_oldest = source_live && (source_tail[19:0] == oldest_seq);
  wire        tag_on_oldest = tag_live && (tag_tail[19:0] == oldest_seq);
  wire        source_retry = compact_locked && (compact_source_index == stage_source) && source_on_oldest;
  wire        tag_retry = compact_locked && (compact_tag_index == stage_tag) && tag_on_oldest;
  wire        source_ready = (source_state == TAIL_HAVE) && !source_retry;
  wire        tag_ready = (tag_state == TAIL_HAVE) && !tag_retry;

  assign stage_to_link = stage_valid && (stage_claimed || (source_ready && tag_ready)) && (!link_valid || link_leaving);

  // bucket ports: the tail stage's reads first, since a tail of the same chain is forwarded
  wire source_scrubbed = scrub_locked && !scrub_tag && (scrub_index == stage_source);
  wire tag_scrubbed = scrub_locked && scrub_tag && (scrub_index == stage_tag);
  wire source_read = stage_valid && !stage_claimed && (source_state == TAIL_NEED) && !source_scrubbed;
  wire tag_read = stage_valid && !stage_claimed && (tag_state == TAIL_NEED) && !tag_scrubbed;
  wire source_link_write = link_valid && (source_tail_pending || source_head_pending) && !source_read;
  wire tag_link_write = link_valid && (tag_tail_pending || tag_head_pending) && !tag_read;
  wire [31:0] bucket_word = {11'd0, 1'b1, link_seq};

  assign source_valid = source_link_write || source_read;
  assign source_write = source_link_write;
  assign source_row = source_link_write ? {source_tail_pending, link_source} : {1'b1, stage_source};
  assign source_data = bucket_word;
  assign tag_valid = tag_link_write || tag_read;
  assign tag_write = tag_link_write;
  assign tag_row = tag_link_write ? {tag_tail_pending, link_tag} : {1'b1, stage_tag};
  assign tag_data = bucket_word;

  wire source_tail_done = source_accept && source_link_write && source_tail_pending;
  wire source_head_done = source_accept && source_link_write && !source_tail_pending;
  wire tag_tail_done = tag_accept && tag_link_write && tag_tail_pending;
  wire tag_head_done = tag_accept && tag_link_write && !tag_tail_pending;
  wire source_read_issued = source_accept && !source_link_write;
  wire tag_read_issued = tag_accept && !tag_link_write;

  // walkers on an empty chain watch the head writes
  assign snoop_source_valid = source_head_done;
  assign snoop_tag_valid = tag_head_done;
  assign snoop_source_index = link_source;
  assign snoop_tag_index = link_tag;
  assign snoop_seq = link_seq;

  // link requests by set: source and tag of set 0, then of set 1
  wire [1:0] pair_live = {(link_valid && link_pair) || (wait_valid && wait_pair),
                          (link_valid && !link_pair) || (wait_valid && !wait_pair)};

  assign link_request = {pair_live[1] && pair_tag_pending[1], pair_live[1] && pair_source_pending[1],
                         pair_live[0] && pair_tag_pending[0], pair_live[0] && pair_source_pending[0]};
  assign link_slot = {pair_tag_slot[19:10], pair_source_slot[19:10], pair_tag_slot[9:0], pair_source_slot[9:0]};
  assign link_set_source = 4'b0101;
  assign link_set_tag = {1'b1, pair_merged[1], 1'b1, pair_merged[0]};
  assign link_value = {pair_value[19:10], pair_value[19:10], pair_value[9:0], pair_value[9:0]};

  wire [1:0] source_done = {link_done[2], link_done[0]};
  wire [1:0] tag_done = {link_done[3], link_done[1]};

  wire source_tail_left = source_tail_pending && !source_tail_done;
  wire source_head_left = source_head_pending && !source_head_done;
  wire tag_tail_left = tag_tail_pending && !tag_tail_done;
  wire tag_head_left = tag_head_pending && !tag_head_done;
  wire source_link_left = source_link_pending && !source_done[link_pair];
  wire tag_link_left = tag_link_pending && !tag_done[link_pair];
  wire wait_source_left = wait_source_pending && !source_done[wait_pair];
  wire wait_tag_left = wait_tag_pending && !tag_done[wait_pair];
  wire wait_complete = wait_valid && !wait_source_left && !wait_tag_left;
  wire wait_free = !wait_valid || wait_complete;
  wire writes_done = !(source_tail_left || source_head_left || tag_tail_left || tag_head_left);
  wire links_done = !(source_link_left || tag_link_left);

  // the write stage completes on its own only behind a finished wait stage
  assign link_complete = link_valid && writes_done && links_done && wait_free;
  wire link_to_wait = link_valid && writes_done && !links_done && wait_free;
  wire link_leaving = link_complete || link_to_wait;

  wire merged = source_live && tag_live && (source_tail[9:0] == tag_tail[9:0]);

  always @(posedge clk) begin
    if (reset) begin
      prepare_valid <= 1'b0;
      prepare_written <= 1'b0;
      prepare_seq <= 20'd0;
      prepare_source_index <= 7'd0;
      prepare_tag_index <= 7'd0;
      prepare_claimed <= 1'b0;
    end else begin
      if (pop) begin
        prepare_valid <= 1'b1;
        prepare_written <= 1'b0;
        prepare_seq <= head_seq;
        prepare_source_index <= head_source_index;
        prepare_tag_index <= head_tag_index;
        prepare_claimed <= head_claimed;
      end else if (prepare_to_stage) begin
        prepare_valid <= 1'b0;
      end else if (new_done) begin
        prepare_written <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_seq <= 20'd0;
      stage_source <= 7'd0;
      stage_tag <= 7'd0;
      stage_claimed <= 1'b0;
      source_state <= TAIL_NEED;
      tag_state <= TAIL_NEED;
      source_tail <= 21'd0;
      tag_tail <= 21'd0;
    end else begin
      if (prepare_to_stage) begin
        stage_valid <= 1'b1;
        stage_seq <= prepare_seq;
        stage_source <= prepare_source_index;
        stage_tag <= prepare_tag_index;
        stage_claimed <= prepare_claimed;
        source_state <= forward_source_hit ? TAIL_HAVE : TAIL_NEED;
        tag_state <= forward_tag_hit ? TAIL_HAVE : TAIL_NEED;
        source_tail <= {1'b1, forward_seq};
        tag_tail <= {1'b1, forward_seq};
      end else if (stage_to_link) begin
        stage_valid <= 1'b0;
      end else begin
        if (source_read_issued) begin
          source_state <= TAIL_WAIT;
        end else if (source_state == TAIL_WAIT) begin
          source_state <= TAIL_HAVE;
          source_tail <= source_read_data;
        end else if (source_retry) begin
          source_state <= TAIL_NEED;
        end
        if (tag_read_issued) begin
          tag_state <= TAIL_WAIT;
        end else if (tag_state == TAIL_WAIT) begin
          tag_state <= TAIL_HAVE;
          tag_tail <= tag_read_data;
        end else if (tag_retry) begin
          tag_state <= TAIL_NEED;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_seq <= 20'd0;
      link_source <= 7'd0;
      link_tag <= 7'd0;
      link_claimed <= 1'b0;
      source_tail_pending <= 1'b0;
      source_head_pending <= 1'b0;
      tag_tail_pending <= 1'b0;
      tag_head_pending <= 1'b0;
      link_pair <= 1'b0;
      frontier <= 20'd0;
    end else begin
      if (link_complete) begin
        frontier <= link_seq + 20'd1;
      end else if (wait_complete) begin
        frontier <= wait_seq + 20'd1;
      end
      if (stage_to_link) begin
        link_valid <= 1'b1;
        link_seq <= stage_seq;
        link_source <= stage_source;
        link_tag <= stage_tag;
        link_claimed <= stage_claimed;
        source_tail_pending <= !stage_claimed;
        source_head_pending <= !stage_claimed && !source_live;
        tag_tail_pending <= !stage_claimed;
        tag_head_pending <= !stage_claimed && !tag_live;
        link_pair <= new_pair;
      end else begin
        if (link_leaving) begin
          link_valid <= 1'b0;
        end
        if (source_tail_done) begin
          source_tail_pending <= 1'b0;
        end
        if (source_head_done) begin
          source_head_pending <= 1'b0;
        end
        if (tag_tail_done) begin
          tag_tail_pending <= 1'b0;
        end
        if (tag_head_done) begin
          tag_head_pending <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
      wait_seq <= 20'd0;
      wait_source <= 7'd0;
      wait_tag <= 7'd0;
      wait_pair <= 1'b0;
    end else if (link_to_wait) begin
      wait_valid <= 1'b1;
      wait_seq <= link_seq;
      wait_source <= link_source;
      wait_tag <= link_tag;
      wait_pair <= link_pair;
    end else if (wait_complete) begin
      wait_valid <= 1'b0;
    end
  end

  // a new append takes the set that the wait stage does not hold
  wire wait_pair_next = link_to_wait ? link_pair : wait_pair;
  wire wait_valid_next = link_to_wait || (wait_valid && !wait_complete);
  wire new_pair = wait_valid_next ? !wait_pair_next : 1'b0;

  integer q;

  always @(posedge clk) begin
    if (reset) begin
      pair_source_pending <= 2'b00;
      pair_source_slot <= 20'd0;
      pair_merged <= 2'b00;
      pair_tag_pending <= 2'b00;
      pair_tag_slot <= 20'd0;
      pair_value <= 20'd0;
    end else begin
      for (q = 0; q < 2; q = q + 1) begin
        if (source_done[q]) begin
          pair_source_pending[q] <= 1'b0;
        end
        if (tag_done[q]) begin
          pair_tag_pending[q] <= 1'b0;
        end
      end
      if (stage_to_link) begin
        pair_source_pending[new_pair] <= !stage_claimed && source_live;
        pair_source_slot[new_pair*10 +: 10] <= source_tail[9:0];
        pair_merged[new_pair] <= merged;
        pair_tag_pending[new_pair] <= !stage_claimed && tag_live && !merged;
        pair_tag_slot[new_pair*10 +: 10] <= tag_tail[9:0];
        pair_value[new_pair*10 +: 10] <= stage_seq[9:0];
      end
    end
  end

  // lock state seen by the compactor and the scrub
  assign stage_source_hold = stage_valid && !stage_claimed;
  assign stage_tag_hold = stage_valid && !stage_claimed;
  assign stage_source_block = stage_source_hold && ((source_state != TAIL_HAVE) || source_on_oldest);
  assign stage_tag_block = stage_tag_hold && ((tag_state != TAIL_HAVE) || tag_on_oldest);
  assign stage_source_index = stage_source;
  assign stage_tag_index = stage_tag;
  assign write_source_hold = link_valid && (source_tail_pending || source_head_pending);
  assign write_tag_hold = link_valid && (tag_tail_pending || tag_head_pending);
  assign write_source_index = link_source;
  assign write_tag_index = link_tag;

  wire [9:0] oldest_slot = oldest_seq[9:0];

  assign link_source_block = {link_valid && source_link_pending && (source_link_slot == oldest_slot),
                              wait_valid && wait_source_pending && (wait_source_slot == oldest_slot)};
  assign link_tag_block = {link_valid && ((tag_link_pending && (tag_link_slot == oldest_slot))
                                          || (source_link_pending && source_link_merged && (source_link_slot == oldest_slot))),
                           wait_valid && ((wait_tag_pending && (wait_tag_slot == oldest_slot))
                                          || (wait_source_pending && wait_source_merged && (wait_source_slot == oldest_slot)))};
  assign link_source_index = {link_source, wait_source};
  assign link_tag_index = {link_tag, wait_tag};

  assign idle = !prepare_valid && !stage_valid && !link_valid && !wait_valid;

endmodule
