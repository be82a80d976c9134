module umq_bank #(
  parameter WALKERS = 16
) (
  input  wire                       clk,
  input  wire                       reset,
  input  wire                       scan_en,

  input  wire [WALKERS-1:0]         hop_request,
  input  wire [WALKERS-1:0]         hop_urgent,
  input  wire [WALKERS*8-1:0]       hop_row,
  input  wire [WALKERS*WALKERS-1:0] older,
  output wire [WALKERS-1:0]         hop_grant,

  input  wire                       new_valid,
  input  wire [7:0]                 new_row,
  input  wire [127:0]               new_log,
  input  wire [31:0]                new_pointer,
  output wire                       new_done,

  input  wire [15:0]                link_valid,
  input  wire [127:0]               link_row,
  input  wire [15:0]                link_set_source,
  input  wire [15:0]                link_set_tag,
  input  wire [159:0]               link_value,
  output wire [15:0]                link_done,

  input  wire                       splice_valid,
  input  wire [7:0]                 splice_row,
  input  wire                       splice_tag,
  input  wire [9:0]                 splice_value,
  output wire                       splice_done,

  input  wire                       claim_valid,
  input  wire [7:0]                 claim_row,
  output wire                       hold_full,

  input  wire                       compact_valid,
  input  wire [7:0]                 compact_row,
  output wire                       compact_done,

  input  wire                       guard_valid,
  input  wire [7:0]                 guard_row,
  output wire                       guard_hit,

  output wire [127:0]               read_log,
  output wire [31:0]                read_pointer,
  output wire                       update_valid,
  output wire [7:0]                 update_row,
  output wire                       starving
);

  localparam HOLD_DEPTH = 4;
  localparam RECENT_WORDS = 8;

  // a compactor read that has waited this long ranks above hops; a lone walker never lets it wait so long
  localparam [4:0] COMPACT_AGE = 5'd4;

  // A compactor read that has waited this long ranks above tombstone accesses, and then above append
  // accesses. Behind them and the hops the oldest end falls behind the appends, the log fills with
  // claimed entries, and every search steps over more of them.
  localparam [4:0] COMPACT_BEFORE_TOMB = 5'd1;
  localparam [4:0] COMPACT_BEFORE_APPEND = 5'd2;

  // A splice rewrite that has waited this long ranks above append accesses. Back-to-back appends
  // otherwise leave it no cycle, and searches keep stepping over the entries it would take out.
  localparam [4:0] SPLICE_AGE = 5'd8;

  localparam ENGINE_IDLE = 2'd0;
  localparam ENGINE_READ = 2'd1;
  localparam ENGINE_CAPTURE = 2'd2;
  localparam ENGINE_WRITE = 2'd3;

  localparam KIND_TOMB = 2'd0;
  localparam KIND_LINK = 2'd1;
  localparam KIND_SPLICE = 2'd2;

  // claimed rows whose tombstone is not yet in the pointer word
  reg  [HOLD_DEPTH-1:0] hold_valid;
  reg  [7:0]            hold_row [0:HOLD_DEPTH-1];

  // read-modify-write engine
  reg  [1:0]  engine_phase;
  reg  [1:0]  engine_kind;
  reg  [7:0]  engine_row;
  reg  [1:0]  engine_hold;
  reg  [3:0]  engine_link;
  reg         engine_set_source;
  reg         engine_set_tag;
  reg  [9:0]  engine_value;
  reg  [31:0] engine_data;

  // the last pointer words written, newest first; every pointer write passes the port below
  reg  [RECENT_WORDS-1:0]    recent_valid;
  wire [RECENT_WORDS*8-1:0]  recent_row;
  wire [RECENT_WORDS*25-1:0] recent_word;

  reg  [4:0]  tomb_wait;
  reg  [4:0]  append_wait;
  reg  [4:0]  compact_wait;
  reg  [4:0]  splice_wait;
  reg         hold_hit_q;

  wire [127:0] log_read_data;
  wire [31:0]  pointer_read_data;

  // The engine picks its next update in the cycle in which its write is granted, so that updates follow
  // each other without an idle cycle. The update waiting to be written is left out of the pick in every
  // write cycle, so that the pick does not wait for the port grant.
  wire       finishing;
  wire       writing_now = (engine_phase == ENGINE_WRITE);
  wire [HOLD_DEPTH-1:0] hold_open = hold_valid
                                  & ~((writing_now && (engine_kind == KIND_TOMB)) ? (4'd1 << engine_hold) : 4'd0);
  wire [15:0] link_open = link_valid & ~((writing_now && (engine_kind == KIND_LINK)) ? (16'd1 << engine_link) : 16'd0);
  wire       splice_open = splice_valid && !(writing_now && (engine_kind == KIND_SPLICE));

  // next update for the engine: tombstones first
  reg        pick_hold_valid;
  reg  [1:0] pick_hold;
  integer h;

  always @(*) begin
    pick_hold_valid = 1'b0;
    pick_hold = 2'd0;
    for (h = HOLD_DEPTH - 1; h >= 0; h = h - 1) begin
      if (hold_open[h]) begin
        pick_hold_valid = 1'b1;
        pick_hold = h[1:0];
      end
    end
  end

  reg        pick_link_valid;
  reg  [3:0] pick_link;
  integer l;

  always @(*) begin
    pick_link_valid = 1'b0;
    pick_link = 4'd0;
    for (l = 15; l >= 0; l = l - 1) begin
      if (link_open[l]) begin
        pick_link_valid = 1'b1;
        pick_link = l[3:0];
      end
    end
  end

  // A splice rewrite starts only when no tombstone or link waits, and gives the engine up to either,
  // unless it has aged, when only a tombstone takes the engine first.
  wire       splice_aged = (splice_wait >= SPLICE_AGE);
  wire       pick_splice = !pick_hold_valid && (!pick_link_valid || splice_aged) && splice_open;
  wire       engine_preempt = (engine_phase != ENGINE_IDLE) && (engine_kind == KIND_SPLICE)
                            && (pick_hold_valid || (pick_link_valid && !splice_aged));
  wire       engine_start = ((engine_phase == ENGINE_IDLE) && (pick_hold_valid || pick_link_valid || splice_valid))
                          || engine_preempt;
  wire       engine_chain = finishing && (pick_hold_valid || pick_link_valid || splice_open);
  wire [1:0] start_kind = pick_hold_valid ? KIND_TOMB : (pick_splice ? KIND_SPLICE : KIND_LINK);
  wire [7:0] start_row = pick_hold_valid ? hold_row[pick_hold]
                       : (pick_splice ? splice_row : link_row[pick_link*8 +: 8]);
  wire       start_set_source = pick_splice ? !splice_tag : (!pick_hold_valid && link_set_source[pick_link]);
  wire       start_set_tag = pick_splice ? splice_tag : (!pick_hold_valid && link_set_tag[pick_link]);
  wire [9:0] start_value = pick_splice ? splice_value : link_value[pick_link*10 +: 10];

  // a row written lately is merged from its recent word, and the engine skips the read
  reg        start_hit;
  reg [24:0] start_word;
  integer k;

  // the word being written is not yet among the recent words, so it is taken from the engine
  always @(*) begin
    start_hit = 1'b0;
    start_word = 25'd0;
    for (k = RECENT_WORDS - 1; k >= 0; k = k - 1) begin
      if (recent_valid[k] && (recent_row[k*8 +: 8] == start_row)) begin
        start_hit = 1'b1;
        start_word = recent_word[k*25 +: 25];
      end
    end
    if (writing_now && (engine_row == start_row)) begin
      start_hit = 1'b1;
      start_word = engine_data[24:0];
    end
  end

  reg [31:0] start_merged;

  always @(*) begin
    start_merged = {7'd0, start_word};
    if (start_set_source) begin
      start_merged[10:0] = {1'b1, start_value};
    end
    if (start_set_tag) begin
      start_merged[21:11] = {1'b1, start_value};
    end
    if (start_kind == KIND_TOMB) begin
      start_merged[22] = 1'b1;
    end
  end

  // the engine picks its update in one cycle and asks for the port from the next
  wire       engine_reading = (engine_phase == ENGINE_READ);
  wire       engine_writing = (engine_phase == ENGINE_WRITE);
  wire       engine_busy = engine_reading || engine_writing;
  wire       tomb_wants = engine_busy && (engine_kind == KIND_TOMB);
  wire       link_wants = engine_busy && (engine_kind == KIND_LINK);
  wire       splice_wants = engine_busy && (engine_kind == KIND_SPLICE);
  // a splice rewrite ends when the splicer withdraws it; a tombstone or link takes the engine over at once
  wire       splice_dropped = (engine_phase != ENGINE_IDLE) && (engine_kind == KIND_SPLICE) && !splice_valid;

  // oldest walker first, among hops onto the oldest slot if there are any
  wire [WALKERS-1:0] urgent_requests = hop_request & hop_urgent;
  wire [WALKERS-1:0] hop_candidates = (|urgent_requests) ? urgent_requests : hop_request;
  wire [WALKERS-1:0] hop_win;
  genvar w;
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : hop_age
      wire [WALKERS-1:0] older_requests;
      genvar v;
      for (v = 0; v < WALKERS; v = v + 1) begin : column
        assign older_requests[v] = hop_candidates[v] & older[v*WALKERS + w];
      end
      assign hop_win[w] = hop_candidates[w] & ~(|older_requests);
    end
  endgenerate

  reg [7:0] hop_address;
  integer r;

  always @(*) begin
    hop_address = 8'd0;
    for (r = 0; r < WALKERS; r = r + 1) begin
      hop_address = hop_address | ({8{hop_win[r]}} & hop_row[r*8 +: 8]);
    end
  end

  // port arbitration
  // Tombstone accesses rank below hops like append accesses, and they age only
  // in cycles that they lose to a hop. A compactor read ages in every cycle
  // that it waits. A lone walker hops at most every other cycle, so nothing it
  // leaves behind can age above it.
  wire append_wants = new_valid || link_wants;
  wire tomb_aged = (tomb_wait >= 5'd2);
  wire append_aged = (append_wait >= 5'd2);
  wire hop_wants = |hop_request;
  wire compact_aged = (compact_wait >= COMPACT_AGE);
  wire compact_before_tomb = compact_valid && (compact_wait >= COMPACT_BEFORE_TOMB);
  wire compact_before_append = compact_valid && (compact_wait >= COMPACT_BEFORE_APPEND);
  wire splice_first = splice_aged && splice_wants && splice_valid && !(|hold_valid) && !compact_valid && !hop_wants;
  wire select_tomb = tomb_wants && (tomb_aged || (!hop_wants && !compact_before_tomb));
  wire select_append = !select_tomb && !splice_first && append_wants
                     && (append_aged || (!hop_wants && !compact_before_append));
  wire select_compact = !select_tomb && !select_append && compact_valid && (compact_aged || !hop_wants);
  wire select_hop = !select_tomb && !select_append && !select_compact && hop_wants;
  // a splice rewrite takes cycles that nothing else asks for, or once aged those of appends
  wire select_splice = splice_first
                     || (splice_wants && splice_valid && !(|hold_valid) && !(|link_valid) && !new_valid
                         && !compact_valid && !hop_wants);
  wire splice_written = select_splice && engine_writing;
  wire append_new = select_append && new_valid;
  wire append_link = select_append && !new_valid;
  wire engine_granted = select_tomb || append_link || select_splice;

  assign finishing = (engine_phase == ENGINE_WRITE) && engine_granted;

  // Every walker that asks for the row being read shares the read, because the crossbar returns the
  // bank's words to each walker. Equal receives that step together over claimed entries then cost one
  // hop where they meet, not one each.
  wire [WALKERS-1:0] hop_same;

  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : hop_share
      assign hop_same[w] = hop_request[w] && (hop_row[w*8 +: 8] == hop_address);
    end
  endgenerate

  assign hop_grant = select_hop ? (hop_win | hop_same) : {WALKERS{1'b0}};
  assign new_done = append_new;
  assign compact_done = select_compact;
  assign link_done = ((select_tomb || append_link) && engine_writing && (engine_kind == KIND_LINK)) ? (16'd1 << engine_link) : 16'd0;
  assign splice_done = splice_written;
  // every write of the engine, which the compactor watches for its read-ahead entry
  assign update_valid = engine_granted && engine_writing;
  assign update_row = engine_row;

  reg [7:0] address;

  always @(*) begin
    if (select_tomb || append_link) begin
      address = engine_row;
    end else if (append_new) begin
      address = new_row;
    end else if (select_hop) begin
      address = hop_address;
    end else if (select_splice) begin
      address = engine_row;
    end else begin
      address = compact_row;
    end
  end

  wire log_enable = select_hop || select_compact || append_new;
  wire pointer_enable = select_tomb || select_append || select_hop || select_compact || select_splice;
  wire pointer_write = append_new || (engine_granted && engine_writing);
  wire [31:0] pointer_write_data = append_new ? new_pointer : engine_data;

  umq_sram_log u_log_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (log_enable),
    .write      (append_new),
    .address    (address),
    .write_data (new_log),
    .read_data  (log_read_data)
  );

  umq_sram_pointer u_pointer_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (pointer_enable),
    .write      (pointer_write),
    .address    (address),
    .write_data (pointer_write_data),
    .read_data  (pointer_read_data)
  );

  // a held row reads as a tombstone; hop and compactor addresses are looked up apart from the arbitration
  reg hold_hit_hop;
  reg hold_hit_compact;
  reg [HOLD_DEPTH-1:0] guard_match;
  integer g;

  always @(*) begin
    hold_hit_hop = 1'b0;
    hold_hit_compact = 1'b0;
    for (g = 0; g < HOLD_DEPTH; g = g + 1) begin
      hold_hit_hop = hold_hit_hop | (hold_valid[g] && (hold_row[g] == hop_address));
      hold_hit_compact = hold_hit_compact | (hold_valid[g] && (hold_row[g] == compact_row));
      guard_match[g] = hold_valid[g] && (hold_row[g] == guard_row);
    end
  end

  assign guard_hit = guard_valid && (|guard_match);
  assign read_log = log_read_data;
  assign read_pointer = pointer_read_data | {9'd0, hold_hit_q, 22'd0};

  reg [2:0] hold_count;
  reg       free_valid;
  reg [1:0] free_entry;
  integer c;

  always @(*) begin
    hold_count = 3'd0;
    free_valid = 1'b0;
    free_entry = 2'd0;
    for (c = HOLD_DEPTH - 1; c >= 0; c = c - 1) begin
      hold_count = hold_count + {2'b00, hold_valid[c]};
      if (!hold_valid[c]) begin
        free_valid = 1'b1;
        free_entry = c[1:0];
      end
    end
  end

  // one grant can still be on its way from the ordering check
  assign hold_full = (hold_count >= 3'd3);

  // Recent rows and words have no reset, because recent_valid covers them. A splice rewrite updates a
  // recent word in place and evicts none, so the tails stay.
  wire recent_shift = pointer_write && !splice_written;
  wire [RECENT_WORDS*25-1:0] recent_word_next = {recent_word[(RECENT_WORDS-1)*25-1:0], pointer_write_data[24:0]};

  umq_gated_register #(.WIDTH(RECENT_WORDS*8)) u_recent_row (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (recent_shift),
    .d       ({recent_row[(RECENT_WORDS-1)*8-1:0], address}),
    .q       (recent_row)
  );

  genvar u;
  generate
    for (u = 0; u < RECENT_WORDS; u = u + 1) begin : recent_entry
      wire rewrite = splice_written && recent_valid[u] && (recent_row[u*8 +: 8] == engine_row);

      umq_gated_register #(.WIDTH(25)) u_word (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (recent_shift || rewrite),
        .d       (recent_shift ? recent_word_next[u*25 +: 25] : engine_data[24:0]),
        .q       (recent_word[u*25 +: 25])
      );
    end
  endgenerate

  wire tomb_written = select_tomb && engine_writing && (engine_kind == KIND_TOMB);
  integer e;

  always @(posedge clk) begin
    if (reset) begin
      hold_valid <= {HOLD_DEPTH{1'b0}};
      hold_hit_q <= 1'b0;
      engine_phase <= ENGINE_IDLE;
      engine_kind <= KIND_TOMB;
      engine_row <= 8'd0;
      engine_hold <= 2'd0;
      engine_link <= 4'd0;
      engine_set_source <= 1'b0;
      engine_set_tag <= 1'b0;
      engine_value <= 10'd0;
      engine_data <= 32'd0;
      tomb_wait <= 5'd0;
      append_wait <= 5'd0;
      compact_wait <= 5'd0;
      splice_wait <= 5'd0;
      recent_valid <= {RECENT_WORDS{1'b0}};
      for (e = 0; e < HOLD_DEPTH; e = e + 1) begin
        hold_row[e] <= 8'd0;
      end
    end else begin
      hold_hit_q <= (hold_hit_hop && select_hop) || (hold_hit_compact && select_compact);

      if (recent_shift) begin
        recent_valid <= {recent_valid[RECENT_WORDS-2:0], 1'b1};
      end

      if (tomb_written) begin
        hold_valid[engine_hold] <= 1'b0;
      end
      if (claim_valid && free_valid) begin
        hold_valid[free_entry] <= 1'b1;
        hold_row[free_entry] <= claim_row;
      end

      if (engine_preempt) begin
        engine_kind <= start_kind;
        engine_row <= start_row;
        engine_hold <= pick_hold;
        engine_link <= pick_link;
        engine_set_source <= start_set_source;
        engine_set_tag <= start_set_tag;
        engine_value <= start_value;
        engine_data <= start_merged;
        engine_phase <= start_hit ? ENGINE_WRITE : ENGINE_READ;
      end else if (splice_dropped) begin
        engine_phase <= ENGINE_IDLE;
      end else case (engine_phase)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine_kind <= start_kind;
            engine_row <= start_row;
            engine_hold <= pick_hold;
            engine_link <= pick_link;
            engine_set_source <= start_set_source;
            engine_set_tag <= start_set_tag;
            engine_value <= start_value;
            engine_data <= start_merged;
            engine_phase <= start_hit ? ENGINE_WRITE : ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (engine_granted) begin
            engine_phase <= ENGINE_CAPTURE;
          end
        end
        ENGINE_CAPTURE: begin
          engine_data <= pointer_read_data;
          if (engine_set_source) begin
            engine_data[10:0] <= {1'b1, engine_value};
          end
          if (engine_set_tag) begin
            engine_data[21:11] <= {1'b1, engine_value};
          end
          if (engine_kind == KIND_TOMB) begin
            engine_data[22] <= 1'b1;
          end
          engine_phase <= ENGINE_WRITE;
        end
        default: begin
          if (engine_chain) begin
            engine_kind <= start_kind;
            engine_row <= start_row;
            engine_hold <= pick_hold;
            engine_link <= pick_link;
            engine_set_source <= start_set_source;
            engine_set_tag <= start_set_tag;
            engine_value <= start_value;
            engine_data <= start_merged;
            engine_phase <= start_hit ? ENGINE_WRITE : ENGINE_READ;
          end else if (engine_granted) begin
            engine_phase <= ENGINE_IDLE;
          end
        end
      endcase

      if (select_tomb || !tomb_wants) begin
        tomb_wait <= 5'd0;
      end else if (select_hop && (tomb_wait != 5'd31)) begin
        tomb_wait <= tomb_wait + 5'd1;
      end
      if (select_append || !append_wants) begin
        append_wait <= 5'd0;
      end else if (select_hop && (append_wait != 5'd31)) begin
        append_wait <= append_wait + 5'd1;
      end
      if (select_compact || !compact_valid) begin
        compact_wait <= 5'd0;
      end else if (compact_wait != 5'd31) begin
        compact_wait <= compact_wait + 5'd1;
      end
      if (splice_written || !splice_valid) begin
        splice_wait <= 5'd0;
      end else if (splice_wait != 5'd31) begin
        splice_wait <= splice_wait + 5'd1;
      end
    end
  end

  assign starving = (append_wait >= 5'd16) || (compact_wait >= 5'd16);

endmodule
