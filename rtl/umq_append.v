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

  output wire         link_source_valid,
  output wire [9:0]   link_source_slot,
  output wire         link_source_set_tag,
  output wire         link_tag_valid,
  output wire [9:0]   link_tag_slot,
  output wire [9:0]   link_value,
  input  wire         link_source_done,
  input  wire         link_tag_done,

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
  output wire         link_source_hold,
  output wire         link_tag_hold,
  output wire         link_source_block,
  output wire         link_tag_block,
  output wire [6:0]   link_source_index,
  output wire [6:0]   link_tag_index,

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

  // link stage: bucket writes and pointer links still to land
  reg         link_valid;
  reg  [19:0] link_seq;
  reg  [6:0]  link_source;
  reg  [6:0]  link_tag;
  reg         link_claimed;
  reg         source_tail_pending;
  reg         source_head_pending;
  reg         tag_tail_pending;
  reg         tag_head_pending;
  reg         source_link_pending;
  reg  [9:0]  source_link_slot;
  reg         source_link_merged;
  reg         tag_link_pending;
  reg  [9:0]  tag_link_slot;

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

  assign stage_to_link = stage_valid && (stage_claimed || (source_ready && tag_ready)) && (!link_valid || link_complete);

  // bucket ports: link-stage writes first, then the tail stage's reads
  wire source_scrubbed = scrub_locked && !scrub_tag && (scrub_index == stage_source);
  wire tag_scrubbed = scrub_locked && scrub_tag && (scrub_index == stage_tag);
  wire source_read = stage_valid && !stage_claimed && (source_state == TAIL_NEED) && !source_scrubbed;
  wire tag_read = stage_valid && !stage_claimed && (tag_state == TAIL_NEED) && !tag_scrubbed;
  wire source_link_write = link_valid && (source_tail_pending || source_head_pending);
  wire tag_link_write = link_valid && (tag_tail_pending || tag_head_pending);
  wire [31:0] bucket_word = {11'd0, 1'b1, link_seq};

  assign source_valid = source_link_write || source_read;
  assign source_write = source_link_write;
  assign source_row = source_link_write ? {~source_head_pending || source_tail_pending, link_source}
                                        : {1'b1, stage_source};
  assign source_data = bucket_word;
  assign tag_valid = tag_link_write || tag_read;
  assign tag_write = tag_link_write;
  assign tag_row = tag_link_write ? {~tag_head_pending || tag_tail_pending, link_tag}
                                  : {1'b1, stage_tag};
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

  assign link_source_valid = link_valid && source_link_pending;
  assign link_source_slot = source_link_slot;
  assign link_source_set_tag = source_link_merged;
  assign link_tag_valid = link_valid && tag_link_pending;
  assign link_tag_slot = tag_link_slot;
  assign link_value = link_seq[9:0];

  wire source_tail_left = source_tail_pending && !source_tail_done;
  wire source_head_left = source_head_pending && !source_head_done;
  wire tag_tail_left = tag_tail_pending && !tag_tail_done;
  wire tag_head_left = tag_head_pending && !tag_head_done;
  wire source_link_left = source_link_pending && !link_source_done;
  wire tag_link_left = tag_link_pending && !link_tag_done;

  assign link_complete = link_valid && !(source_tail_left || source_head_left || tag_tail_left
                                         || tag_head_left || source_link_left || tag_link_left);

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
      source_link_pending <= 1'b0;
      source_link_slot <= 10'd0;
      source_link_merged <= 1'b0;
      tag_link_pending <= 1'b0;
      tag_link_slot <= 10'd0;
      frontier <= 20'd0;
    end else begin
      if (link_complete) begin
        frontier <= link_seq + 20'd1;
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
        source_link_pending <= !stage_claimed && source_live;
        source_link_slot <= source_tail[9:0];
        source_link_merged <= merged;
        tag_link_pending <= !stage_claimed && tag_live && !merged;
        tag_link_slot <= tag_tail[9:0];
      end else begin
        if (link_complete) begin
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
        if (link_source_done) begin
          source_link_pending <= 1'b0;
        end
        if (link_tag_done) begin
          tag_link_pending <= 1'b0;
        end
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
  assign link_source_hold = link_valid && (source_tail_pending || source_head_pending);
  assign link_tag_hold = link_valid && (tag_tail_pending || tag_head_pending);
  assign link_source_block = link_valid && source_link_pending && (source_link_slot == oldest_seq[9:0]);
  assign link_tag_block = link_valid && ((tag_link_pending && (tag_link_slot == oldest_seq[9:0]))
                                         || (source_link_pending && source_link_merged
                                             && (source_link_slot == oldest_seq[9:0])));
  assign link_source_index = link_source;
  assign link_tag_index = link_tag;

  assign idle = !prepare_valid && !stage_valid && !link_valid;

endmodule
