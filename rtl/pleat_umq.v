// the walker count, 8 to 24, may be given at build time
`ifndef UMQ_WALKERS
`define UMQ_WALKERS 10
`endif

module pleat_umq #(
  parameter WALKERS = `UMQ_WALKERS
) (
  input  wire         core_clk,
  input  wire         core_rst_n,

  input  wire         hdr_valid,
  output wire         hdr_ready,
  input  wire [127:0] hdr_data,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [83:0]  req_data,

  output wire         res_valid,
  input  wire         res_ready,
  output wire [136:0] res_data,

  input  wire         csr_clk,
  input  wire         csr_rst_n,
  input  wire         csr_req,
  output wire         csr_ack,
  input  wire         csr_write,
  input  wire [7:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire [31:0]  csr_rdata,

  input  wire         scan_en,
  // chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out
);

  localparam INDEX_WIDTH = (WALKERS > 16) ? 5 : 4;

  assign scan_out = 8'd0;

  // resets
  wire core_reset_n_sync;
  wire csr_reset_n_sync;
  wire core_reset = ~core_reset_n_sync;
  wire csr_reset = ~csr_reset_n_sync;

  umq_sync_reset u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n_sync)
  );

  umq_sync_reset u_csr_reset_sync (
    .clk         (csr_clk),
    .reset_n_in  (csr_rst_n),
    .reset_n_out (csr_reset_n_sync)
  );

  // shared state
  wire [19:0] oldest_seq;
  wire [19:0] oldest_walk;
  wire [19:0] oldest_append;
  wire [19:0] frontier;
  wire [19:0] header_seq;
  wire [19:0] head_seq;
  wire        sweep_done;
  wire        bucket_starving;
  wire        compact_starving;
  wire [3:0]  bank_starving;
  wire [10:0] log_occupancy = head_seq[10:0] - oldest_seq[10:0];
  wire        log_full = log_occupancy[10];
  wire        log_urgent = (log_occupancy > 11'd768);

  // ingress
  wire         hdr_ready_q;
  wire         count_header;
  wire         head_valid;
  wire [127:0] head_header;
  wire [6:0]   head_source_index;
  wire [6:0]   head_tag_index;
  wire         head_claimed;
  wire         pop;
  wire [3:0]   fifo_level;

  wire [WALKERS-1:0]    query_request;
  wire [WALKERS-1:0]    query_grant;
  wire [WALKERS*74-1:0] query_key;
  wire [WALKERS*20-1:0] query_snap;
  wire                  query_done;
  wire [INDEX_WIDTH-1:0] query_index;
  wire                  query_found;
  wire [19:0]           query_seq;
  wire [127:0]          query_header;

  wire                   grant_valid;
  wire                   grant_claim;
  wire                   grant_pending;
  wire [INDEX_WIDTH-1:0] grant_index;
  wire [9:0]             grant_slot;
  wire [19:0]            grant_seq;

  umq_ingress #(.WALKERS(WALKERS), .INDEX_WIDTH(INDEX_WIDTH)) u_ingress (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .hdr_valid         (hdr_valid),
    .hdr_data          (hdr_data),
    .hdr_ready_q       (hdr_ready_q),
    .accept_enable     (sweep_done),
    .header_seq        (header_seq),
    .count_header      (count_header),
    .head_valid        (head_valid),
    .head_header       (head_header),
    .head_seq          (head_seq),
    .head_source_index (head_source_index),
    .head_tag_index    (head_tag_index),
    .head_claimed      (head_claimed),
    .pop               (pop),
    .fifo_level        (fifo_level),
    .query_request     (query_request),
    .query_grant       (query_grant),
    .query_key         (query_key),
    .query_snap        (query_snap),
    .query_done        (query_done),
    .query_index       (query_index),
    .query_found       (query_found),
    .query_seq         (query_seq),
    .query_header      (query_header),
    .claim_valid       (grant_valid && grant_claim && grant_pending),
    .claim_seq         (grant_seq)
  );

  assign hdr_ready = hdr_ready_q & core_reset_n_sync;

  // append
  wire         append_idle;
  wire         freeze;
  wire         new_valid;
  wire [9:0]   new_slot;
  wire [127:0] new_log;
  wire [31:0]  new_pointer;
  wire [3:0]   new_done;
  wire [15:0]  link_valid;
  wire [159:0] link_slot;
  wire [15:0]  link_set_source;
  wire [15:0]  link_set_tag;
  wire [159:0] link_value;
  wire [63:0]  link_done;
  // the splicer's rewrite of a predecessor's next pointer, done by the bank that holds the predecessor
  wire [3:0]   splice_link_valid;
  wire [31:0]  splice_link_row;
  wire [3:0]   splice_link_tag;
  wire [39:0]  splice_link_value;
  wire [3:0]   splice_link_done;
  wire [127:0] link_row;
  wire [63:0]  link_bank;

  // each bank takes the links whose tail lives in it
  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : link_route
      assign link_row[n*8 +: 8] = link_slot[n*10 + 2 +: 8];
      assign link_bank[n] = link_valid[n] && (link_slot[n*10 +: 2] == 2'd0);
      assign link_bank[16 + n] = link_valid[n] && (link_slot[n*10 +: 2] == 2'd1);
      assign link_bank[32 + n] = link_valid[n] && (link_slot[n*10 +: 2] == 2'd2);
      assign link_bank[48 + n] = link_valid[n] && (link_slot[n*10 +: 2] == 2'd3);
    end
  endgenerate

  wire         append_source_valid;
  wire [7:0]   append_source_row;
  wire [31:0]  append_source_data;
  wire         append_source_accept;
  wire         append_tag_valid;
  wire [7:0]   append_tag_row;
  wire [31:0]  append_tag_data;
  wire         append_tag_accept;
  wire [20:0]  source_read_data;
  wire [20:0]  tag_read_data;

  wire         compact_locked;
  wire [6:0]   compact_source_index;
  wire [6:0]   compact_tag_index;
  wire         scrub_locked;
  wire         scrub_tag;
  wire [6:0]   scrub_index;

  wire         stage_source_hold;
  wire         stage_tag_hold;
  wire         stage_source_block;
  wire         stage_tag_block;
  wire         prepare_source_block;
  wire         prepare_tag_block;
  wire [6:0]   prepare_source_index;
  wire [6:0]   prepare_tag_index;
  wire [6:0]   stage_source_index;
  wire [6:0]   stage_tag_index;
  wire         write_source_hold;
  wire         write_tag_hold;
  wire [6:0]   write_source_index;
  wire [6:0]   write_tag_index;
  wire         drain_source_hold;
  wire         drain_tag_hold;
  wire [6:0]   drain_source_index;
  wire [6:0]   drain_tag_index;
  wire [7:0]   link_source_block;
  wire [7:0]   link_tag_block;
  wire [55:0]  link_source_index;
  wire [55:0]  link_tag_index;

  wire         snoop_source_valid;
  wire         snoop_tag_valid;
  wire [6:0]   snoop_source_index;
  wire [6:0]   snoop_tag_index;
  wire [19:0]  snoop_seq;

  umq_append u_append (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_header          (head_header),
    .head_seq             (head_seq),
    .head_source_index    (head_source_index),
    .head_tag_index       (head_tag_index),
    .head_claimed         (head_claimed),
    .pop                  (pop),
    .log_full             (log_full),
    .freeze               (freeze),
    .oldest_seq           (oldest_append),
    .new_valid            (new_valid),
    .new_slot             (new_slot),
    .new_log              (new_log),
    .new_pointer          (new_pointer),
    .new_done             (|new_done),
    .link_request         (link_valid),
    .link_slot            (link_slot),
    .link_set_source      (link_set_source),
    .link_set_tag         (link_set_tag),
    .link_value           (link_value),
    .link_done            (link_done[15:0] | link_done[31:16] | link_done[47:32] | link_done[63:48]),
    .source_valid         (append_source_valid),
    .source_row           (append_source_row),
    .source_data          (append_source_data),
    .source_accept        (append_source_accept),
    .source_read_data     (source_read_data),
    .tag_valid            (append_tag_valid),
    .tag_row              (append_tag_row),
    .tag_data             (append_tag_data),
    .tag_accept           (append_tag_accept),
    .tag_read_data        (tag_read_data),
    .compact_locked       (compact_locked),
    .compact_source_index (compact_source_index),
    .compact_tag_index    (compact_tag_index),
    .scrub_locked         (scrub_locked),
    .scrub_tag            (scrub_tag),
    .scrub_index          (scrub_index),
    .stage_source_hold    (stage_source_hold),
    .stage_tag_hold       (stage_tag_hold),
    .stage_source_block   (stage_source_block),
    .stage_tag_block      (stage_tag_block),
    .prepare_source_block (prepare_source_block),
    .prepare_tag_block    (prepare_tag_block),
    .prepare_source_index_out (prepare_source_index),
    .prepare_tag_index_out (prepare_tag_index),
    .stage_source_index   (stage_source_index),
    .stage_tag_index      (stage_tag_index),
    .write_source_hold    (write_source_hold),
    .write_tag_hold       (write_tag_hold),
    .write_source_index   (write_source_index),
    .write_tag_index      (write_tag_index),
    .drain_source_hold    (drain_source_hold),
    .drain_tag_hold       (drain_tag_hold),
    .drain_source_index   (drain_source_index),
    .drain_tag_index      (drain_tag_index),
    .link_source_block    (link_source_block),
    .link_tag_block       (link_tag_block),
    .link_source_index    (link_source_index),
    .link_tag_index       (link_tag_index),
    .snoop_source_valid   (snoop_source_valid),
    .snoop_tag_valid      (snoop_tag_valid),
    .snoop_source_index   (snoop_source_index),
    .snoop_tag_index      (snoop_tag_index),
    .snoop_seq            (snoop_seq),
    .frontier             (frontier),
    .idle                 (append_idle)
  );

  // dispatch
  wire                   req_ready_q;
  wire                   dispatch_log_start;
  wire                   count_request;
  wire [WALKERS-1:0]     walker_busy;
  wire [WALKERS-1:0]     walker_active;
  wire [WALKERS*9-1:0]   walker_chain;
  wire [WALKERS-1:0]     load;
  wire [15:0]            load_context;
  wire [23:0]            load_source;
  wire [31:0]            load_tag;
  wire                   load_any_source;
  wire                   load_any_tag;
  wire [1:0]             load_op;
  wire [7:0]             load_id;
  wire [19:0]            load_snap;
  wire [1:0]             load_type;
  wire [6:0]             load_index;
  wire [WALKERS-1:0]     claim_active;
  wire [WALKERS-1:0]     doomed;
  wire                   search_valid;
  wire                   search_tag;
  wire [6:0]             search_index;
  wire [WALKERS-1:0]     head_load;
  wire                   head_from_tag;

  umq_dispatch #(.WALKERS(WALKERS)) u_dispatch (
    .clk             (core_clk),
    .reset           (core_reset),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_ready_q     (req_ready_q),
    .accept_enable   (sweep_done && !bucket_starving && !(|bank_starving) && !compact_starving),
    .header_seq      (header_seq),
    .walker_busy     (walker_busy),
    .walker_active   (walker_active),
    .walker_chain    (walker_chain),
    .load            (load),
    .load_context    (load_context),
    .load_source     (load_source),
    .load_tag        (load_tag),
    .load_any_source (load_any_source),
    .load_any_tag    (load_any_tag),
    .load_op         (load_op),
    .load_id         (load_id),
    .load_snap       (load_snap),
    .load_type       (load_type),
    .load_index      (load_index),
    .search_valid    (search_valid),
    .search_tag      (search_tag),
    .search_index    (search_index),
    .head_load       (head_load),
    .head_from_tag   (head_from_tag),
    .log_start       (dispatch_log_start),
    .count_request   (count_request)
  );

  assign req_ready = req_ready_q & core_reset_n_sync;

  // walkers
  wire [WALKERS-1:0]          hop_request;
  wire [WALKERS-1:0]          hop_urgent;
  wire [WALKERS*10-1:0]       hop_slot;
  wire [WALKERS*8-1:0]        hop_row;
  wire [WALKERS-1:0]          hop_grant;
  wire [WALKERS*2-1:0]        return_bank;
  wire [WALKERS*128-1:0]      return_log;
  wire [WALKERS*23-1:0]       return_pointer;
  wire [WALKERS*12-1:0]       position;
  wire [WALKERS-1:0]          position_none;
  wire [WALKERS*12-1:0]       snapshot;
  wire [WALKERS*12-1:0]       target;
  wire [WALKERS-1:0]          claim_request;
  wire [WALKERS-1:0]          claim_pending;
  wire [WALKERS-1:0]          claim_probe;
  wire [WALKERS*10-1:0]       claim_slot;
  wire [WALKERS*20-1:0]       claim_seq;
  wire [WALKERS*37-1:0]       claim_pointer;
  wire [WALKERS-1:0]          walker_done;
  wire [WALKERS-1:0]          walker_found;
  wire [WALKERS*8-1:0]        walker_id;
  wire [WALKERS*128-1:0]      walker_header;
  wire [WALKERS-1:0]          taken;
  wire [WALKERS-1:0]          holds_oldest;
  wire [WALKERS-1:0]          reads_oldest;
  wire [WALKERS-1:0]          walker_pending;
  wire [WALKERS*WALKERS-1:0]  older;
  wire                        forward_valid;
  wire [19:0]                 forward_seq;
  wire [20:0]                 head_read = head_from_tag ? tag_read_data : source_read_data;
  // a head with a splice still pending is taken as spliced
  wire [20:0]                 head_word = forward_valid ? {1'b1, forward_seq} : head_read;

  assign freeze = |walker_pending;

  // searches at the end of their snapshot ask the fifo only when no append can move
  wire stalled = append_idle && head_valid && (log_full || freeze);

  genvar i;
  generate
    for (i = 0; i < WALKERS; i = i + 1) begin : walker
      umq_walker u_walker (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .load               (load[i]),
        .load_context       (load_context),
        .load_source        (load_source),
        .load_tag           (load_tag),
        .load_any_source    (load_any_source),
        .load_any_tag       (load_any_tag),
        .load_op            (load_op),
        .load_id            (load_id),
        .load_snap          (load_snap),
        .load_type          (load_type),
        .load_index         (load_index),
        .head_load          (head_load[i]),
        .head_word          (head_word),
        .oldest_seq         (oldest_walk),
        .frontier           (frontier),
        .stalled            (stalled),
        .hop_request        (hop_request[i]),
        .hop_urgent         (hop_urgent[i]),
        .hop_slot_out       (hop_slot[i*10 +: 10]),
        .hop_grant          (hop_grant[i]),
        .return_bank        (return_bank[i*2 +: 2]),
        .return_log         (return_log[i*128 +: 128]),
        .return_pointer     (return_pointer[i*23 +: 23]),
        .snoop_source_valid (snoop_source_valid),
        .snoop_tag_valid    (snoop_tag_valid),
        .snoop_source_index (snoop_source_index),
        .snoop_tag_index    (snoop_tag_index),
        .snoop_seq          (snoop_seq),
        .active             (walker_active[i]),
        .chain_out          (walker_chain[i*9 +: 9]),
        .position_out       (position[i*12 +: 12]),
        .position_none_out  (position_none[i]),
        .snapshot_out       (snapshot[i*12 +: 12]),
        .target_out         (target[i*12 +: 12]),
        .claim_request      (claim_request[i]),
        .claim_active       (claim_active[i]),
        .doomed             (doomed[i]),
        .claim_pending      (claim_pending[i]),
        .claim_probe        (claim_probe[i]),
        .claim_slot         (claim_slot[i*10 +: 10]),
        .claim_seq          (claim_seq[i*20 +: 20]),
        .claim_pointer      (claim_pointer[i*37 +: 37]),
        .broadcast_valid    (grant_valid),
        .broadcast_claim    (grant_claim),
        .broadcast_pending  (grant_pending),
        .broadcast_self     (grant_valid && (grant_index == i)),
        .broadcast_slot     (grant_slot),
        .broadcast_seq      (grant_seq),
        .query_request      (query_request[i]),
        .query_key          (query_key[i*74 +: 74]),
        .query_snap         (query_snap[i*20 +: 20]),
        .query_grant        (query_grant[i]),
        .query_done         (query_done && (query_index == i)),
        .query_found        (query_found),
        .query_seq          (query_seq),
        .query_header       (query_header),
        .done               (walker_done[i]),
        .found              (walker_found[i]),
        .result_id          (walker_id[i*8 +: 8]),
        .result_header      (walker_header[i*128 +: 128]),
        .taken              (taken[i]),
        .busy               (walker_busy[i]),
        .holds_oldest       (holds_oldest[i]),
        .reads_oldest       (reads_oldest[i]),
        .pending            (walker_pending[i])
      );

      assign hop_row[i*8 +: 8] = hop_slot[i*10 + 2 +: 8];
    end
  endgenerate

  // banks
  wire [4*128-1:0] bank_log;
  wire [4*32-1:0]  bank_pointer;
  wire [4*WALKERS-1:0] bank_hop_grant;
  wire [3:0]       hold_full;
  wire             splice_room;
  wire [3:0]       compact_done;
  wire [3:0]       guard_hit;
  wire [3:0]       bank_update;
  wire [31:0]      bank_update_row;
  wire             compact_read_valid;
  wire [9:0]       compact_read_slot;
  wire             compact_fetch_valid;
  wire [9:0]       compact_fetch_slot;
  wire [9:0]       compact_entry_slot;
  wire [9:0]       compact_ahead_slot;
  wire [3:0]       compact_read_bank = compact_read_valid ? (4'd1 << compact_read_slot[1:0]) : 4'd0;
  wire [3:0]       compact_fetch_bank = compact_fetch_valid ? (4'd1 << compact_fetch_slot[1:0]) : 4'd0;
  wire             claim_log = grant_valid && grant_claim && !grant_pending;
  wire [4*WALKERS-1:0] bank_request;

  genvar r;
  generate
    for (r = 0; r < WALKERS; r = r + 1) begin : hop_bank
      assign bank_request[r] = hop_request[r] && (hop_slot[r*10 +: 2] == 2'd0);
      assign bank_request[WALKERS + r] = hop_request[r] && (hop_slot[r*10 +: 2] == 2'd1);
      assign bank_request[2*WALKERS + r] = hop_request[r] && (hop_slot[r*10 +: 2] == 2'd2);
      assign bank_request[3*WALKERS + r] = hop_request[r] && (hop_slot[r*10 +: 2] == 2'd3);
    end
  endgenerate

  umq_bank #(.WALKERS(WALKERS)) u_bank0 (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .hop_request         (bank_request[0*WALKERS +: WALKERS]),
      .hop_urgent          (hop_urgent),
      .hop_row             (hop_row),
      .older               (older),
      .hop_grant           (bank_hop_grant[0*WALKERS +: WALKERS]),
      .new_valid           (new_valid && (new_slot[1:0] == 2'd0)),
      .new_row             (new_slot[9:2]),
      .new_log             (new_log),
      .new_pointer         (new_pointer),
      .new_done            (new_done[0]),
      .link_valid          (link_bank[0 +: 16]),
      .link_row            (link_row),
      .link_set_source     (link_set_source),
      .link_set_tag        (link_set_tag),
      .link_value          (link_value),
      .link_done           (link_done[0 +: 16]),
      .splice_valid        (splice_link_valid[0]),
      .splice_row          (splice_link_row[0 +: 8]),
      .splice_tag          (splice_link_tag[0]),
      .splice_value        (splice_link_value[0 +: 10]),
      .splice_done         (splice_link_done[0]),
      .claim_valid         (claim_log && (grant_slot[1:0] == 2'd0)),
      .claim_row           (grant_slot[9:2]),
      .hold_full           (hold_full[0]),
      .compact_valid       (compact_read_bank[0] || compact_fetch_bank[0]),
      .compact_row         (compact_read_bank[0] ? compact_read_slot[9:2] : compact_fetch_slot[9:2]),
      .compact_done        (compact_done[0]),
      .guard_valid         (oldest_seq[1:0] == 2'd0),
      .guard_row           (oldest_seq[9:2]),
      .guard_hit           (guard_hit[0]),
      .update_valid        (bank_update[0]),
      .update_row          (bank_update_row[0*8 +: 8]),
      .read_log            (bank_log[0*128 +: 128]),
      .read_pointer        (bank_pointer[0*32 +: 32]),
      .starving            (bank_starving[0])
  );

  umq_bank #(.WALKERS(WALKERS)) u_bank1 (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .hop_request         (bank_request[1*WALKERS +: WALKERS]),
      .hop_urgent          (hop_urgent),
      .hop_row             (hop_row),
      .older               (older),
      .hop_grant           (bank_hop_grant[1*WALKERS +: WALKERS]),
      .new_valid           (new_valid && (new_slot[1:0] == 2'd1)),
      .new_row             (new_slot[9:2]),
      .new_log             (new_log),
      .new_pointer         (new_pointer),
      .new_done            (new_done[1]),
      .link_valid          (link_bank[16 +: 16]),
      .link_row            (link_row),
      .link_set_source     (link_set_source),
      .link_set_tag        (link_set_tag),
      .link_value          (link_value),
      .link_done           (link_done[16 +: 16]),
      .splice_valid        (splice_link_valid[1]),
      .splice_row          (splice_link_row[8 +: 8]),
      .splice_tag          (splice_link_tag[1]),
      .splice_value        (splice_link_value[10 +: 10]),
      .splice_done         (splice_link_done[1]),
      .claim_valid         (claim_log && (grant_slot[1:0] == 2'd1)),
      .claim_row           (grant_slot[9:2]),
      .hold_full           (hold_full[1]),
      .compact_valid       (compact_read_bank[1] || compact_fetch_bank[1]),
      .compact_row         (compact_read_bank[1] ? compact_read_slot[9:2] : compact_fetch_slot[9:2]),
      .compact_done        (compact_done[1]),
      .guard_valid         (oldest_seq[1:0] == 2'd1),
      .guard_row           (oldest_seq[9:2]),
      .guard_hit           (guard_hit[1]),
      .update_valid        (bank_update[1]),
      .update_row          (bank_update_row[1*8 +: 8]),
      .read_log            (bank_log[1*128 +: 128]),
      .read_pointer        (bank_pointer[1*32 +: 32]),
      .starving            (bank_starving[1])
  );

  umq_bank #(.WALKERS(WALKERS)) u_bank2 (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .hop_request         (bank_request[2*WALKERS +: WALKERS]),
      .hop_urgent          (hop_urgent),
      .hop_row             (hop_row),
      .older               (older),
      .hop_grant           (bank_hop_grant[2*WALKERS +: WALKERS]),
      .new_valid           (new_valid && (new_slot[1:0] == 2'd2)),
      .new_row             (new_slot[9:2]),
      .new_log             (new_log),
      .new_pointer         (new_pointer),
      .new_done            (new_done[2]),
      .link_valid          (link_bank[32 +: 16]),
      .link_row            (link_row),
      .link_set_source     (link_set_source),
      .link_set_tag        (link_set_tag),
      .link_value          (link_value),
      .link_done           (link_done[32 +: 16]),
      .splice_valid        (splice_link_valid[2]),
      .splice_row          (splice_link_row[16 +: 8]),
      .splice_tag          (splice_link_tag[2]),
      .splice_value        (splice_link_value[20 +: 10]),
      .splice_done         (splice_link_done[2]),
      .claim_valid         (claim_log && (grant_slot[1:0] == 2'd2)),
      .claim_row           (grant_slot[9:2]),
      .hold_full           (hold_full[2]),
      .compact_valid       (compact_read_bank[2] || compact_fetch_bank[2]),
      .compact_row         (compact_read_bank[2] ? compact_read_slot[9:2] : compact_fetch_slot[9:2]),
      .compact_done        (compact_done[2]),
      .guard_valid         (oldest_seq[1:0] == 2'd2),
      .guard_row           (oldest_seq[9:2]),
      .guard_hit           (guard_hit[2]),
      .update_valid        (bank_update[2]),
      .update_row          (bank_update_row[2*8 +: 8]),
      .read_log            (bank_log[2*128 +: 128]),
      .read_pointer        (bank_pointer[2*32 +: 32]),
      .starving            (bank_starving[2])
  );

  umq_bank #(.WALKERS(WALKERS)) u_bank3 (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .hop_request         (bank_request[3*WALKERS +: WALKERS]),
      .hop_urgent          (hop_urgent),
      .hop_row             (hop_row),
      .older               (older),
      .hop_grant           (bank_hop_grant[3*WALKERS +: WALKERS]),
      .new_valid           (new_valid && (new_slot[1:0] == 2'd3)),
      .new_row             (new_slot[9:2]),
      .new_log             (new_log),
      .new_pointer         (new_pointer),
      .new_done            (new_done[3]),
      .link_valid          (link_bank[48 +: 16]),
      .link_row            (link_row),
      .link_set_source     (link_set_source),
      .link_set_tag        (link_set_tag),
      .link_value          (link_value),
      .link_done           (link_done[48 +: 16]),
      .splice_valid        (splice_link_valid[3]),
      .splice_row          (splice_link_row[24 +: 8]),
      .splice_tag          (splice_link_tag[3]),
      .splice_value        (splice_link_value[30 +: 10]),
      .splice_done         (splice_link_done[3]),
      .claim_valid         (claim_log && (grant_slot[1:0] == 2'd3)),
      .claim_row           (grant_slot[9:2]),
      .hold_full           (hold_full[3]),
      .compact_valid       (compact_read_bank[3] || compact_fetch_bank[3]),
      .compact_row         (compact_read_bank[3] ? compact_read_slot[9:2] : compact_fetch_slot[9:2]),
      .compact_done        (compact_done[3]),
      .guard_valid         (oldest_seq[1:0] == 2'd3),
      .guard_row           (oldest_seq[9:2]),
      .guard_hit           (guard_hit[3]),
      .update_valid        (bank_update[3]),
      .update_row          (bank_update_row[3*8 +: 8]),
      .read_log            (bank_log[3*128 +: 128]),
      .read_pointer        (bank_pointer[3*32 +: 32]),
      .starving            (bank_starving[3])
  );

  genvar g;
  generate
    for (g = 0; g < WALKERS; g = g + 1) begin : hop_return
      assign hop_grant[g] = bank_hop_grant[g] | bank_hop_grant[WALKERS + g]
                          | bank_hop_grant[2*WALKERS + g] | bank_hop_grant[3*WALKERS + g];
    end
  endgenerate

  wire [4*23-1:0] bank_pointer_state = {bank_pointer[96 +: 23], bank_pointer[64 +: 23], bank_pointer[32 +: 23], bank_pointer[0 +: 23]};

  umq_crossbar #(.WALKERS(WALKERS)) u_crossbar (
    .bank_log       (bank_log),
    .bank_pointer   (bank_pointer_state),
    .select         (return_bank),
    .walker_log     (return_log),
    .walker_pointer (return_pointer)
  );

  // bucket memories
  wire        compact_lock_request;
  wire        compact_lock_grant;
  wire        compact_head_source_valid;
  wire        compact_head_source_read;
  wire [6:0]  compact_head_source_row;
  wire [31:0] compact_head_source_data;
  wire        compact_head_source_accept;
  wire        compact_head_tag_valid;
  wire        compact_head_tag_read;
  wire [6:0]  compact_head_tag_row;
  wire [31:0] compact_head_tag_data;
  wire        compact_head_tag_accept;
  wire        compact_head_source_spare;
  wire        compact_head_tag_spare;

  umq_bucket u_bucket (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .search_valid          (search_valid),
    .search_tag            (search_tag),
    .search_index          (search_index),
    .source_read_data      (source_read_data),
    .tag_read_data         (tag_read_data),
    .append_source_valid   (append_source_valid),
    .append_source_row     (append_source_row),
    .append_source_data    (append_source_data),
    .append_source_accept  (append_source_accept),
    .append_tag_valid      (append_tag_valid),
    .append_tag_row        (append_tag_row),
    .append_tag_data       (append_tag_data),
    .append_tag_accept     (append_tag_accept),
    .compact_source_valid  (compact_head_source_valid),
    .compact_source_read   (compact_head_source_read),
    .compact_source_row    (compact_head_source_row),
    .compact_source_data   (compact_head_source_data),
    .compact_source_accept (compact_head_source_accept),
    .compact_tag_valid     (compact_head_tag_valid),
    .compact_tag_read      (compact_head_tag_read),
    .compact_tag_row       (compact_head_tag_row),
    .compact_tag_data      (compact_head_tag_data),
    .compact_tag_accept    (compact_head_tag_accept),
    .compact_source_spare  (compact_head_source_spare),
    .compact_tag_spare     (compact_head_tag_spare),
    .compact_lock_request  (compact_lock_request),
    .compact_locked        (compact_locked),
    .compact_source_index  (compact_source_index),
    .compact_tag_index     (compact_tag_index),
    .compact_lock_grant    (compact_lock_grant),
    .stage_source_hold     (stage_source_hold),
    .stage_tag_hold        (stage_tag_hold),
    .stage_source_block    (stage_source_block),
    .stage_tag_block       (stage_tag_block),
    .prepare_source_block  (prepare_source_block),
    .prepare_tag_block     (prepare_tag_block),
    .prepare_source_index  (prepare_source_index),
    .prepare_tag_index     (prepare_tag_index),
    .stage_source_index    (stage_source_index),
    .stage_tag_index       (stage_tag_index),
    .write_source_hold     (write_source_hold),
    .write_tag_hold        (write_tag_hold),
    .write_source_index    (write_source_index),
    .write_tag_index       (write_tag_index),
    .drain_source_hold     (drain_source_hold),
    .drain_tag_hold        (drain_tag_hold),
    .drain_source_index    (drain_source_index),
    .drain_tag_index       (drain_tag_index),
    .link_source_block     (link_source_block),
    .link_tag_block        (link_tag_block),
    .link_source_index     (link_source_index),
    .link_tag_index        (link_tag_index),
    .scrub_locked          (scrub_locked),
    .scrub_tag             (scrub_tag),
    .scrub_index           (scrub_index),
    .oldest_seq            (oldest_seq),
    .append_seq            (head_seq),
    .log_urgent            (log_urgent),
    .sweep_done            (sweep_done),
    .starving              (bucket_starving)
  );

  // compactor
  wire [71:0] grant_key;
  reg  [36:0] grant_pointer;
  integer p;

  // next pointers that the granted walker read, for the splicer
  always @(*) begin
    grant_pointer = 37'd0;
    for (p = 0; p < WALKERS; p = p + 1) begin
      if ({{(32-INDEX_WIDTH){1'b0}}, grant_index} == p) begin
        grant_pointer = grant_pointer | claim_pointer[p*37 +: 37];
      end
    end
  end

  // a chain search holds the oldest slot only if its head word names it
  wire        dispatch_holds = dispatch_log_start || ((|head_load) && head_word[20] && (head_word[19:0] == oldest_seq))
                             || ((|head_load) && head_read[20] && (head_read[19:0] == oldest_seq));
  reg         guard_busy;
  reg         guard_reading;
  wire        count_reclaim;
  wire [1:0]  compact_bank = oldest_seq[1:0];
  wire [1:0]  fetch_bank;
  reg  [1:0]  fetch_bank_q;

  // the prefetched word returns in the cycle after its read
  always @(posedge core_clk) begin
    fetch_bank_q <= compact_fetch_slot[1:0];
  end

  assign fetch_bank = fetch_bank_q;

  always @(posedge core_clk) begin
    if (core_reset) begin
      guard_busy <= 1'b1;
      guard_reading <= 1'b1;
    end else begin
      guard_busy <= (|holds_oldest) || dispatch_holds;
      guard_reading <= |reads_oldest;
    end
  end

  // pointer writes to the compactor's read-ahead entry and to the oldest entry
  reg         fetch_updated;
  reg         ahead_updated;
  reg         oldest_updated;
  integer     u;

  always @(*) begin
    fetch_updated = 1'b0;
    ahead_updated = 1'b0;
    oldest_updated = 1'b0;
    for (u = 0; u < 4; u = u + 1) begin
      fetch_updated = fetch_updated || (bank_update[u] && (compact_entry_slot[1:0] == u[1:0])
                                        && (bank_update_row[u*8 +: 8] == compact_entry_slot[9:2]));
      ahead_updated = ahead_updated || (bank_update[u] && (compact_ahead_slot[1:0] == u[1:0])
                                        && (bank_update_row[u*8 +: 8] == compact_ahead_slot[9:2]));
      oldest_updated = oldest_updated || (bank_update[u] && (oldest_seq[1:0] == u[1:0])
                                          && (bank_update_row[u*8 +: 8] == oldest_seq[9:2]));
    end
  end

  umq_compact u_compact (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .frontier           (frontier),
    .oldest_seq         (oldest_seq),
    .oldest_append      (oldest_append),
    .oldest_walk        (oldest_walk),
    .count_reclaim      (count_reclaim),
    .read_valid         (compact_read_valid),
    .read_slot          (compact_read_slot),
    .read_done          (|(compact_done & compact_read_bank)),
    .read_pointer       (bank_pointer[compact_bank*32 +: 22]),
    .prefetch_valid     (compact_fetch_valid),
    .prefetch_slot      (compact_fetch_slot),
    .fetch_slot         (compact_entry_slot),
    .ahead_slot         (compact_ahead_slot),
    .prefetch_done      (|(compact_done & compact_fetch_bank)),
    .prefetch_key       (bank_log[fetch_bank*128 + 56 +: 72]),
    .prefetch_pointer   (bank_pointer[fetch_bank*32 +: 25]),
    .lock_request       (compact_lock_request),
    .locked             (compact_locked),
    .source_index       (compact_source_index),
    .tag_index          (compact_tag_index),
    .lock_grant         (compact_lock_grant),
    .head_source_valid  (compact_head_source_valid),
    .head_source_read   (compact_head_source_read),
    .head_source_row    (compact_head_source_row),
    .head_source_data   (compact_head_source_data),
    .head_source_accept (compact_head_source_accept),
    .head_tag_valid     (compact_head_tag_valid),
    .head_tag_read      (compact_head_tag_read),
    .head_tag_row       (compact_head_tag_row),
    .head_tag_data      (compact_head_tag_data),
    .head_tag_accept    (compact_head_tag_accept),
    .head_source_spare  (compact_head_source_spare),
    .head_tag_spare     (compact_head_tag_spare),
    .source_read_data   (source_read_data),
    .tag_read_data      (tag_read_data),
    .search_valid       (search_valid),
    .search_tag         (search_tag),
    .search_index       (search_index),
    .forward_valid      (forward_valid),
    .forward_seq        (forward_seq),
    .guard_busy         (guard_busy),
    .guard_tomb         (|guard_hit),
    .guard_reading      (guard_reading),
    .fetch_updated      (fetch_updated),
    .ahead_updated      (ahead_updated),
    .oldest_updated     (oldest_updated),
    .dispatch_active    (dispatch_holds),
    .starving           (compact_starving),
    .claim_room         (splice_room),
    .claim_valid        (claim_log),
    .claim_slot         (grant_slot),
    .claim_seq          (grant_seq[10:0]),
    .claim_key          (grant_key),
    .claim_pointer      (grant_pointer),
    .splice_link_valid  (splice_link_valid),
    .splice_link_row    (splice_link_row),
    .splice_link_tag    (splice_link_tag),
    .splice_link_value  (splice_link_value),
    .splice_link_done   (splice_link_done)
  );

  // ordering check
  umq_order #(.WALKERS(WALKERS), .INDEX_WIDTH(INDEX_WIDTH)) u_order (
    .clk           (core_clk),
    .reset         (core_reset),
    .allocate      (load),
    .busy          (walker_busy),
    .active        (walker_active),
    .position      (position),
    .position_none (position_none),
    .snapshot      (snapshot),
    .target        (target),
    .claim_request (claim_request),
    .claim_pending (claim_pending),
    .claim_probe   (claim_probe),
    .claim_slot    (claim_slot),
    .claim_active  (claim_active),
    .doomed        (doomed),
    .claim_seq     (claim_seq),
    .hold_full     (hold_full),
    .splice_room   (splice_room),
    .older         (older),
    .grant_valid   (grant_valid),
    .grant_claim   (grant_claim),
    .grant_pending (grant_pending),
    .grant_index   (grant_index),
    .grant_slot    (grant_slot),
    .grant_seq     (grant_seq)
  );

  // result
  wire res_valid_q;
  wire count_match;
  wire count_miss;

  umq_result #(.WALKERS(WALKERS), .INDEX_WIDTH(INDEX_WIDTH)) u_result (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .walker_done   (walker_done),
    .walker_found  (walker_found),
    .walker_id     (walker_id),
    .walker_header (walker_header),
    .grant_valid   (grant_valid),
    .grant_index   (grant_index),
    .taken         (taken),
    .grant_key     (grant_key),
    .res_ready     (res_ready),
    .res_valid_q   (res_valid_q),
    .res_data_q    (res_data),
    .count_match   (count_match),
    .count_miss    (count_miss)
  );

  assign res_valid = res_valid_q & core_reset_n_sync;

  // register port
  reg [4:0] walkers_busy;
  integer c;

  always @(*) begin
    walkers_busy = 5'd0;
    for (c = 0; c < WALKERS; c = c + 1) begin
      walkers_busy = walkers_busy + {4'd0, walker_busy[c]};
    end
  end

  umq_csr #(.WALKERS(WALKERS)) u_csr (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .csr_clk           (csr_clk),
    .csr_reset         (csr_reset),
    .csr_reset_n_sync  (csr_reset_n_sync),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .count_header      (count_header),
    .count_request     (count_request),
    .count_match       (count_match),
    .count_miss        (count_miss),
    .count_reclaim     (count_reclaim),
    .log_occupancy     (log_occupancy),
    .fifo_level        (fifo_level),
    .walkers_busy      (walkers_busy),
    .ready             (sweep_done)
  );

endmodule
