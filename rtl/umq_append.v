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

  output wire [15:0]  link_request,
  output wire [159:0] link_slot,
  output wire [15:0]  link_set_source,
  output wire [15:0]  link_set_tag,
  output wire [159:0] link_value,
  input  wire [15:0]  link_done,

  output wire         source_valid,
  output wire [7:0]   source_row,
  output wire [31:0]  source_data,
  input  wire         source_accept,
  input  wire [20:0]  source_read_data,
  output wire         tag_valid,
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
  output wire         prepare_source_block,
  output wire         prepare_tag_block,
  output wire [6:0]   prepare_source_index_out,
  output wire [6:0]   prepare_tag_index_out,
  output wire [6:0]   stage_source_index,
  output wire [6:0]   stage_tag_index,
  output wire         write_source_hold,
  output wire         write_tag_hold,
  output wire [6:0]   write_source_index,
  output wire [6:0]   write_tag_index,
  output wire         drain_source_hold,
  output wire         drain_tag_hold,
  output wire [6:0]   drain_source_index,
  output wire [6:0]   drain_tag_index,
  output wire [7:0]   link_source_block,
  output wire [7:0]   link_tag_block,
  output wire [55:0]  link_source_index,
  output wire [55:0]  link_tag_index,

  output wire         snoop_source_valid,
  output wire         snoop_tag_valid,
  output wire [6:0]   snoop_source_index,
  output wire [6:0]   snoop_tag_index,
  output wire [19:0]  snoop_seq,

  output reg  [19:0]  frontier,
  output wire         idle
);

  // prepare stage: the new slot's log and pointer words
  reg         prepare_valid;
  reg         prepare_written;
  reg  [19:0] prepare_seq;
  reg  [6:0]  prepare_source_index;
  reg  [6:0]  prepare_tag_index;
  reg         prepare_claimed;
  reg  [1:0]  prepare_source_state;
  reg  [1:0]  prepare_tag_state;
  reg  [20:0] prepare_source_tail;
  reg  [20:0] prepare_tag_tail;
  wire [127:0] prepare_header;

  // a second header waits behind the prepare stage, so that the fifo pops on registered state alone
  reg         spare_valid;
  reg  [19:0] spare_seq;
  reg  [6:0]  spare_source_index;
  reg  [6:0]  spare_tag_index;
  reg         spare_claimed;
  wire [127:0] spare_header;

  // tail stage: the link decision
  reg         stage_valid;
  reg  [19:0] stage_seq;
  reg  [6:0]  stage_source;
  reg  [6:0]  stage_tag;
  reg         stage_claimed;
  reg  [1:0]  source_state;
  reg  [1:0]  tag_state;
  reg  [20:0] source_tail;
  reg  [20:0] tag_tail;

  // write stage: the head writes of one append that starts a chain
  reg  [2:0]  write_entry;
  reg  [19:0] link_seq;
  reg  [6:0]  link_source;
  reg  [6:0]  link_tag;
  reg         source_head_pending;
  reg         tag_head_pending;

  // drain stage: head writes left over when the write stage moves on
  reg         drain_source_valid;
  reg         drain_tag_valid;
  reg  [2:0]  drain_entry;
  reg  [19:0] drain_seq;
  reg  [6:0]  drain_source;
  reg  [6:0]  drain_tag;

  // link table: the pointer links of up to eight appends, retired in order
  localparam LINKS = 8;

  reg  [LINKS-1:0]    entry_valid;
  reg  [LINKS*20-1:0] entry_seq;
  reg  [LINKS*7-1:0]  entry_source;
  reg  [LINKS*7-1:0]  entry_tag;
  reg  [LINKS-1:0]    entry_source_pending;
  reg  [LINKS*10-1:0] entry_source_slot;
  reg  [LINKS-1:0]    entry_merged;
  reg  [LINKS-1:0]    entry_tag_pending;
  reg  [LINKS*10-1:0] entry_tag_slot;
  reg  [2:0]          entry_first;
  reg  [2:0]          entry_next;

  wire prepare_to_stage;
  wire stage_to_link;
  wire first_complete;
  wire table_full;
  wire write_free;

  // stage moves depend on registered state only, so that bank and bucket grants stay off the fifo's path
  assign pop = head_valid && !log_full && !freeze && !spare_valid;

  wire prepare_load = prepare_to_stage ? (spare_valid || pop) : (!prepare_valid && pop);
  wire prepare_from_spare = prepare_to_stage && spare_valid;
  wire spare_load = pop && prepare_valid && !(prepare_to_stage && !spare_valid);

  umq_gated_register #(.WIDTH(128)) u_prepare_header (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (prepare_load),
    .d       (prepare_from_spare ? spare_header : head_header),
    .q       (prepare_header)
  );

  umq_gated_register #(.WIDTH(128)) u_spare_header (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (spare_load),
    .d       (head_header),
    .q       (spare_header)
  );

  assign new_valid = prepare_valid && !prepare_written;
  assign new_slot = prepare_seq[9:0];
  assign new_log = prepare_header;
  assign new_pointer = {7'd0, prepare_claimed, prepare_claimed, prepare_claimed, 22'd0};

  // Tail swap: the prepare stage writes its own sequence number into each chain's tail row and gets the
  // row's old word back in the same access (the memories read first). Swaps of successive appends are
  // therefore in append order, and a chain's old tail needs neither a read of its own nor a forward.
  localparam TAIL_NEED = 2'd0;
  localparam TAIL_WAIT = 2'd1;
  localparam TAIL_HAVE = 2'd2;

  // An append whose index the scrub holds waits for it: the scrub writes a word that it read as stale, and
  // a head or tail write between its read and its write would be lost.
  wire prepare_source_scrubbed = scrub_locked && !scrub_tag && (scrub_index == prepare_source_index);
  wire prepare_tag_scrubbed = scrub_locked && scrub_tag && (scrub_index == prepare_tag_index);
  wire source_swap = prepare_valid && !prepare_claimed && (prepare_source_state == TAIL_NEED) && !prepare_source_scrubbed;
  wire tag_swap = prepare_valid && !prepare_claimed && (prepare_tag_state == TAIL_NEED) && !prepare_tag_scrubbed;
  wire source_swapped;
  wire tag_swapped;
  wire prepare_source_sent = prepare_claimed || (prepare_source_state != TAIL_NEED) || source_swapped;
  wire prepare_tag_sent = prepare_claimed || (prepare_tag_state != TAIL_NEED) || tag_swapped;

  // the new slot's words are written at the edge that ends a granted write, before any later link or bucket write
  assign prepare_to_stage = prepare_valid && (prepare_written || new_done) && prepare_source_sent && prepare_tag_sent
                          && (!stage_valid || stage_to_link);

  // tail state and word as they enter the stage
  wire [1:0]  enter_source_state = (prepare_source_state == TAIL_WAIT) ? TAIL_HAVE
                                 : ((prepare_source_state == TAIL_NEED) && !prepare_claimed) ? TAIL_WAIT
                                 : TAIL_HAVE;
  wire [1:0]  enter_tag_state = (prepare_tag_state == TAIL_WAIT) ? TAIL_HAVE
                              : ((prepare_tag_state == TAIL_NEED) && !prepare_claimed) ? TAIL_WAIT
                              : TAIL_HAVE;
  wire [20:0] enter_source_tail = (prepare_source_state == TAIL_WAIT) ? source_read_data : prepare_source_tail;
  wire [20:0] enter_tag_tail = (prepare_tag_state == TAIL_WAIT) ? tag_read_data : prepare_tag_tail;

  // tail window check and the compactor retry rule
  wire [19:0] window = stage_seq - oldest_seq;
  wire [19:0] source_distance = source_tail[19:0] - oldest_seq;
  wire [19:0] tag_distance = tag_tail[19:0] - oldest_seq;
  wire        source_live = source_tail[20] && (source_distance < window);
  wire        tag_live = tag_tail[20] && (tag_distance < window);
  wire        source_on_oldest = source_live && (source_distance == 20'd0);
  wire        tag_on_oldest = tag_live && (tag_distance == 20'd0);
  wire        source_retry = compact_locked && (compact_source_index == stage_source) && source_on_oldest;
  wire        tag_retry = compact_locked && (compact_tag_index == stage_tag) && tag_on_oldest;
  wire        source_scrubbed = scrub_locked && !scrub_tag && (scrub_index == stage_source);
  wire        tag_scrubbed = scrub_locked && scrub_tag && (scrub_index == stage_tag);
  wire        source_ready = (source_state == TAIL_HAVE) && !source_retry && !source_scrubbed;
  wire        tag_ready = (tag_state == TAIL_HAVE) && !tag_retry && !tag_scrubbed;

  // The write stage hands any head write still open to the drain stage. Its last head write may be
  // granted in the same cycle, so the move waits for no grant.
  wire write_heads = source_head_pending || tag_head_pending;
  wire drain_empty = !drain_source_valid && !drain_tag_valid;

  assign write_free = !write_heads || drain_empty;

  assign stage_to_link = stage_valid && (stage_claimed || (source_ready && tag_ready)) && write_free && !table_full;

  wire drain_load = stage_to_link && write_heads;

  // bucket ports: drain head writes, then the write stage, then tail swaps
  // Head writes of older appends go first, because searches wait on a chain that an append starts. The
  // write stage writes a head only while the drain stage is empty, so head writes stay in order and share
  // one snoop sequence.
  wire source_drain_write = drain_source_valid;
  wire tag_drain_write = drain_tag_valid;
  wire source_link_write = source_head_pending && drain_empty;
  wire tag_link_write = tag_head_pending && drain_empty;
  wire source_swap_port = source_swap && !source_drain_write && !source_link_write;
  wire tag_swap_port = tag_swap && !tag_drain_write && !tag_link_write;

  assign source_swapped = source_accept && source_swap_port;
  assign tag_swapped = tag_accept && tag_swap_port;

  assign source_valid = source_swap || source_drain_write || source_link_write;
  assign source_row = source_swap_port ? {1'b1, prepare_source_index} : {1'b0, source_drain_write ? drain_source : link_source};
  assign source_data = {11'd0, 1'b1, source_swap_port ? prepare_seq : (drain_source_valid ? drain_seq : link_seq)};
  assign tag_valid = tag_swap || tag_drain_write || tag_link_write;
  assign tag_row = tag_swap_port ? {1'b1, prepare_tag_index} : {1'b0, tag_drain_write ? drain_tag : link_tag};
  assign tag_data = {11'd0, 1'b1, tag_swap_port ? prepare_seq : (drain_tag_valid ? drain_seq : link_seq)};

  wire source_head_done = source_accept && source_link_write;
  wire source_drain_done = source_accept && source_drain_write;
  wire tag_head_done = tag_accept && tag_link_write;
  wire tag_drain_done = tag_accept && tag_drain_write;

  // walkers on an empty chain watch the head writes
  assign snoop_source_valid = source_head_done || source_drain_done;
  assign snoop_tag_valid = tag_head_done || tag_drain_done;
  assign snoop_source_index = drain_empty ? link_source : drain_source;
  assign snoop_tag_index = drain_empty ? link_tag : drain_tag;
  assign snoop_seq = drain_empty ? link_seq : drain_seq;

  // link requests: source and tag of each table entry
  genvar e;
  generate
    for (e = 0; e < LINKS; e = e + 1) begin : link_entry
      assign link_request[2*e] = entry_valid[e] && entry_source_pending[e];
      assign link_request[2*e + 1] = entry_valid[e] && entry_tag_pending[e];
      assign link_slot[20*e +: 10] = entry_source_slot[10*e +: 10];
      assign link_slot[20*e + 10 +: 10] = entry_tag_slot[10*e +: 10];
      assign link_set_source[2*e] = 1'b1;
      assign link_set_source[2*e + 1] = 1'b0;
      assign link_set_tag[2*e] = entry_merged[e];
      assign link_set_tag[2*e + 1] = 1'b1;
      assign link_value[20*e +: 10] = entry_seq[20*e +: 10];
      assign link_value[20*e + 10 +: 10] = entry_seq[20*e +: 10];
    end
  endgenerate

  // the oldest entry retires once its bucket writes and links are done
  wire first_writing = (write_heads && (write_entry == entry_first))
                     || (!drain_empty && (drain_entry == entry_first));

  assign first_complete = entry_valid[entry_first]
                      && !first_writing
                      && !(entry_source_pending[entry_first] && !link_done[2*entry_first])
                      && !(entry_tag_pending[entry_first] && !link_done[2*entry_first + 1]);
  assign table_full = &entry_valid;

  wire merged = source_live && tag_live && (source_tail[9:0] == tag_tail[9:0]);

  always @(posedge clk) begin
    if (reset) begin
      prepare_valid <= 1'b0;
      prepare_written <= 1'b0;
      prepare_seq <= 20'd0;
      prepare_source_index <= 7'd0;
      prepare_tag_index <= 7'd0;
      prepare_claimed <= 1'b0;
      prepare_source_state <= TAIL_NEED;
      prepare_tag_state <= TAIL_NEED;
      prepare_source_tail <= 21'd0;
      prepare_tag_tail <= 21'd0;
      spare_valid <= 1'b0;
      spare_seq <= 20'd0;
      spare_source_index <= 7'd0;
      spare_tag_index <= 7'd0;
      spare_claimed <= 1'b0;
    end else begin
      if (prepare_load) begin
        prepare_valid <= 1'b1;
        prepare_written <= 1'b0;
        prepare_seq <= prepare_from_spare ? spare_seq : head_seq;
        prepare_source_index <= prepare_from_spare ? spare_source_index : head_source_index;
        prepare_tag_index <= prepare_from_spare ? spare_tag_index : head_tag_index;
        prepare_claimed <= prepare_from_spare ? spare_claimed : head_claimed;
        prepare_source_state <= TAIL_NEED;
        prepare_tag_state <= TAIL_NEED;
      end else if (prepare_to_stage) begin
        prepare_valid <= 1'b0;
      end else begin
        if (new_done) begin
          prepare_written <= 1'b1;
        end
        if (source_swapped) begin
          prepare_source_state <= TAIL_WAIT;
        end else if (prepare_source_state == TAIL_WAIT) begin
          prepare_source_state <= TAIL_HAVE;
          prepare_source_tail <= source_read_data;
        end
        if (tag_swapped) begin
          prepare_tag_state <= TAIL_WAIT;
        end else if (prepare_tag_state == TAIL_WAIT) begin
          prepare_tag_state <= TAIL_HAVE;
          prepare_tag_tail <= tag_read_data;
        end
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
        spare_seq <= head_seq;
        spare_source_index <= head_source_index;
        spare_tag_index <= head_tag_index;
        spare_claimed <= head_claimed;
      end else if (prepare_from_spare) begin
        spare_valid <= 1'b0;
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
      source_state <= TAIL_HAVE;
      tag_state <= TAIL_HAVE;
      source_tail <= 21'd0;
      tag_tail <= 21'd0;
    end else begin
      if (prepare_to_stage) begin
        stage_valid <= 1'b1;
        stage_seq <= prepare_seq;
        stage_source <= prepare_source_index;
        stage_tag <= prepare_tag_index;
        stage_claimed <= prepare_claimed;
        source_state <= enter_source_state;
        tag_state <= enter_tag_state;
        source_tail <= enter_source_tail;
        tag_tail <= enter_tag_tail;
      end else begin
        if (stage_to_link) begin
          stage_valid <= 1'b0;
        end
        if (source_state == TAIL_WAIT) begin
          source_state <= TAIL_HAVE;
          source_tail <= source_read_data;
        end
        if (tag_state == TAIL_WAIT) begin
          tag_state <= TAIL_HAVE;
          tag_tail <= tag_read_data;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_entry <= 3'd0;
      link_seq <= 20'd0;
      link_source <= 7'd0;
      link_tag <= 7'd0;
      source_head_pending <= 1'b0;
      tag_head_pending <= 1'b0;
    end else if (stage_to_link) begin
      write_entry <= entry_next;
      link_seq <= stage_seq;
      link_source <= stage_source;
      link_tag <= stage_tag;
      source_head_pending <= !stage_claimed && !source_live;
      tag_head_pending <= !stage_claimed && !tag_live;
    end else begin
      if (source_head_done) begin
        source_head_pending <= 1'b0;
      end
      if (tag_head_done) begin
        tag_head_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      drain_source_valid <= 1'b0;
      drain_tag_valid <= 1'b0;
      drain_entry <= 3'd0;
      drain_seq <= 20'd0;
      drain_source <= 7'd0;
      drain_tag <= 7'd0;
    end else if (drain_load) begin
      drain_source_valid <= source_head_pending && !source_head_done;
      drain_tag_valid <= tag_head_pending && !tag_head_done;
      drain_entry <= write_entry;
      drain_seq <= link_seq;
      drain_source <= link_source;
      drain_tag <= link_tag;
    end else begin
      if (source_drain_done) begin
        drain_source_valid <= 1'b0;
      end
      if (tag_drain_done) begin
        drain_tag_valid <= 1'b0;
      end
    end
  end

  integer q;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= {LINKS{1'b0}};
      entry_seq <= {(LINKS*20){1'b0}};
      entry_source <= {(LINKS*7){1'b0}};
      entry_tag <= {(LINKS*7){1'b0}};
      entry_source_pending <= {LINKS{1'b0}};
      entry_source_slot <= {(LINKS*10){1'b0}};
      entry_merged <= {LINKS{1'b0}};
      entry_tag_pending <= {LINKS{1'b0}};
      entry_tag_slot <= {(LINKS*10){1'b0}};
      entry_first <= 3'd0;
      entry_next <= 3'd0;
      frontier <= 20'd0;
    end else begin
      for (q = 0; q < LINKS; q = q + 1) begin
        if (link_done[2*q]) begin
          entry_source_pending[q] <= 1'b0;
        end
        if (link_done[2*q + 1]) begin
          entry_tag_pending[q] <= 1'b0;
        end
      end
      if (first_complete) begin
        entry_valid[entry_first] <= 1'b0;
        entry_first <= entry_first + 3'd1;
        frontier <= entry_seq[entry_first*20 +: 20] + 20'd1;
      end
      // new entry, written at constant offsets
      for (q = 0; q < LINKS; q = q + 1) begin
        if (stage_to_link && (entry_next == q[2:0])) begin
          entry_valid[q] <= 1'b1;
          entry_seq[q*20 +: 20] <= stage_seq;
          entry_source[q*7 +: 7] <= stage_source;
          entry_tag[q*7 +: 7] <= stage_tag;
          entry_source_pending[q] <= !stage_claimed && source_live;
          entry_source_slot[q*10 +: 10] <= source_tail[9:0];
          entry_merged[q] <= merged;
          entry_tag_pending[q] <= !stage_claimed && tag_live && !merged;
          entry_tag_slot[q*10 +: 10] <= tag_tail[9:0];
        end
      end
      if (stage_to_link) begin
        entry_next <= entry_next + 3'd1;
      end
    end
  end

  // lock state seen by the compactor and the scrub
  assign stage_source_hold = stage_valid && !stage_claimed;
  assign stage_tag_hold = stage_valid && !stage_claimed;
  // A tail still on its way from the memory, in the tail stage or in the prepare stage, may be the
  // oldest entry too. Its append then links ahead of the compactor's decision, which otherwise holds
  // the append until the reclaim and can keep appends in step with the claims on a short log.
  assign stage_source_block = stage_source_hold && ((source_state == TAIL_WAIT) || source_on_oldest);
  assign stage_tag_block = stage_tag_hold && ((tag_state == TAIL_WAIT) || tag_on_oldest);

  wire prepare_swapped = prepare_valid && !prepare_claimed;

  assign prepare_source_block = prepare_swapped
                              && ((prepare_source_state == TAIL_WAIT)
                                  || ((prepare_source_state == TAIL_HAVE) && prepare_source_tail[20]
                                      && (prepare_source_tail[19:0] == oldest_seq)));
  assign prepare_tag_block = prepare_swapped
                           && ((prepare_tag_state == TAIL_WAIT)
                               || ((prepare_tag_state == TAIL_HAVE) && prepare_tag_tail[20]
                                   && (prepare_tag_tail[19:0] == oldest_seq)));
  assign prepare_source_index_out = prepare_source_index;
  assign prepare_tag_index_out = prepare_tag_index;
  assign stage_source_index = stage_source;
  assign stage_tag_index = stage_tag;
  assign write_source_hold = source_head_pending;
  assign write_tag_hold = tag_head_pending;
  assign write_source_index = link_source;
  assign write_tag_index = link_tag;
  assign drain_source_hold = drain_source_valid;
  assign drain_tag_hold = drain_tag_valid;
  assign drain_source_index = drain_source;
  assign drain_tag_index = drain_tag;

  wire [9:0] oldest_slot = oldest_seq[9:0];

  generate
    for (e = 0; e < LINKS; e = e + 1) begin : link_lock
      wire source_on_oldest_slot = entry_source_pending[e] && (entry_source_slot[10*e +: 10] == oldest_slot);
      wire tag_on_oldest_slot = entry_tag_pending[e] && (entry_tag_slot[10*e +: 10] == oldest_slot);
      assign link_source_block[e] = entry_valid[e] && source_on_oldest_slot;
      assign link_tag_block[e] = entry_valid[e] && (tag_on_oldest_slot || (source_on_oldest_slot && entry_merged[e]));
    end
  endgenerate

  assign link_source_index = entry_source;
  assign link_tag_index = entry_tag;

  assign idle = !prepare_valid && !spare_valid && !stage_valid && !write_heads && drain_empty
              && !(|entry_valid);

endmodule
