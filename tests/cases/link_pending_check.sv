module link_pending_check (
  input wire clk
);

  (* anyseq *) wire         reset;
  (* anyseq *) wire         head_valid;
  (* anyseq *) wire [127:0] head_header;
  (* anyseq *) wire [19:0]  head_seq;
  (* anyseq *) wire [6:0]   head_source_index;
  (* anyseq *) wire [6:0]   head_tag_index;
  (* anyseq *) wire         head_claimed;
  (* anyseq *) wire         log_full;
  (* anyseq *) wire         freeze;
  (* anyseq *) wire [19:0]  oldest_seq;
  (* anyseq *) wire         new_done;
  (* anyseq *) wire [15:0]  link_done;
  (* anyseq *) wire         source_accept;
  (* anyseq *) wire         tag_accept;
  (* anyseq *) wire         compact_locked;
  (* anyseq *) wire [6:0]   compact_source_index;
  (* anyseq *) wire [6:0]   compact_tag_index;
  (* anyseq *) wire         scrub_locked;
  (* anyseq *) wire         scrub_tag;
  (* anyseq *) wire [6:0]   scrub_index;

  wire [15:0] link_request;
  wire [7:0]  link_tag_block;

  umq_append dut (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .head_valid (head_valid), .head_header (head_header), .head_seq (head_seq),
    .head_source_index (head_source_index), .head_tag_index (head_tag_index), .head_claimed (head_claimed),
    .pop (), .log_full (log_full), .freeze (freeze), .oldest_seq (oldest_seq),
    .new_valid (), .new_slot (), .new_log (), .new_pointer (), .new_done (new_done),
    .link_request (link_request), .link_slot (), .link_set_source (), .link_set_tag (), .link_value (),
    .link_done (link_done),
    .source_valid (), .source_row (), .source_data (), .source_accept (source_accept),
    .tag_valid (), .tag_row (), .tag_data (), .tag_accept (tag_accept),
    .compact_locked (compact_locked), .compact_source_index (compact_source_index),
    .compact_tag_index (compact_tag_index),
    .scrub_locked (scrub_locked), .scrub_tag (scrub_tag), .scrub_index (scrub_index),
    .stage_source_hold (), .stage_tag_hold (), .stage_source_block (), .stage_tag_block (),
    .stage_source_index (), .stage_tag_index (),
    .write_source_hold (), .write_tag_hold (), .write_source_index (), .write_tag_index (),
    .drain_source_hold (), .drain_tag_hold (), .drain_source_index (), .drain_tag_index (),
    .link_source_block (), .link_tag_block (link_tag_block), .link_source_index (), .link_tag_index (),
    .snoop_source_valid (), .snoop_tag_valid (), .snoop_source_index (), .snoop_tag_index (), .snoop_seq (),
    .frontier (), .idle ()
  );

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (reset);

  // a pending link implies a valid entry, so the valid term of each lock block is redundant
  always @(*)
    if (started)
      assert (((dut.entry_source_pending | dut.entry_tag_pending) & ~dut.entry_valid) == 8'd0);

endmodule
