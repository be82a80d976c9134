module umq_ingress #(
  parameter WALKERS = 16,
  parameter INDEX_WIDTH = 4
) (
  input  wire                     clk,
  input  wire                     reset,
  input  wire                     scan_en,

  input  wire                     hdr_valid,
  input  wire [127:0]             hdr_data,
  output reg                      hdr_ready_q,
  input  wire                     accept_enable,
  output wire [19:0]              header_seq,
  output wire                     count_header,

  output wire                     head_valid,
  output wire [127:0]             head_header,
  output reg  [19:0]              head_seq,
  output wire [6:0]               head_source_index,
  output wire [6:0]               head_tag_index,
  output wire                     head_claimed,
  input  wire                     pop,
  output wire [3:0]               fifo_level,

  input  wire [WALKERS-1:0]       query_request,
  output wire [WALKERS-1:0]       query_grant,
  input  wire [WALKERS*74-1:0]    query_key,
  input  wire [WALKERS*20-1:0]    query_snap,
  output reg                      query_done,
  output reg  [INDEX_WIDTH-1:0]   query_index,
  output reg                      query_found,
  output reg  [19:0]              query_seq,
  output wire [127:0]             query_header,

  input  wire                     claim_valid,
  input  wire [19:0]              claim_seq
);

  localparam DEPTH = 8;

  // pin register
  reg  [127:0] hdr_q;
  reg          hdr_valid_q;
  reg  [19:0]  registered_count;
  wire         accept = hdr_valid & hdr_ready_q;

  always @(posedge clk) begin
    hdr_q <= hdr_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      hdr_valid_q <= 1'b0;
      registered_count <= 20'd0;
    end else begin
      hdr_valid_q <= accept;
      if (hdr_valid_q) begin
        registered_count <= registered_count + 20'd1;
      end
    end
  end

  // headers accepted before the current edge, counted from registers so that hdr_valid stays local
  assign header_seq = registered_count + {19'd0, hdr_valid_q};

  assign count_header = hdr_valid_q;

  wire [6:0] arriving_source_index;
  wire [6:0] arriving_tag_index;

  umq_hash u_hash (
    .context_id   (hdr_q[127:112]),
    .source       (hdr_q[111:88]),
    .tag          (hdr_q[87:56]),
    .source_index (arriving_source_index),
    .tag_index    (arriving_tag_index)
  );

  // header fifo
  reg  [2:0] read_pointer;
  reg  [2:0] write_pointer;
  reg  [3:0] count;
  reg  [DEPTH-1:0] claimed;
  wire [141:0] entry [0:DEPTH-1];

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : fifo_entry
      umq_gated_register #(.WIDTH(142)) u_entry (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (hdr_valid_q && (write_pointer == k)),
        .d       ({arriving_tag_index, arriving_source_index, hdr_q}),
        .q       (entry[k])
      );
    end
  endgenerate

  wire pop_now = pop & (count != 4'd0);
  wire [3:0] count_next = count + {3'b000, hdr_valid_q} - {3'b000, pop_now};
  wire [4:0] occupancy_next = {1'b0, count_next} + {4'b0000, accept};

  // claims from the ordering check address entries by sequence number
  wire [19:0] claim_offset = claim_seq - head_seq;
  wire        claim_hit = claim_valid && (claim_offset < {16'd0, count});
  wire [2:0]  claim_entry = read_pointer + claim_offset[2:0];

  integer i;

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      claimed <= {DEPTH{1'b0}};
      head_seq <= 20'd0;
      hdr_ready_q <= 1'b0;
    end else begin
      count <= count_next;
      hdr_ready_q <= accept_enable && (occupancy_next < 5'd8);
      if (hdr_valid_q) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_now) begin
        read_pointer <= read_pointer + 3'd1;
        head_seq <= head_seq + 20'd1;
      end
      for (i = 0; i < DEPTH; i = i + 1) begin
        if (hdr_valid_q && (write_pointer == i[2:0])) begin
          claimed[i] <= 1'b0;
        end else if (claim_hit && (claim_entry == i[2:0])) begin
          claimed[i] <= 1'b1;
        end
      end
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_header = entry[read_pointer][127:0];
  assign head_source_index = entry[read_pointer][134:128];
  assign head_tag_index = entry[read_pointer][141:135];
  assign head_claimed = claimed[read_pointer];
  assign fifo_level = count;

  // pending-header match, one query at a time
  reg                    query_busy;
  reg                    query_stage;
  reg  [INDEX_WIDTH-1:0] query_stage_index;
  reg  [73:0]            query_stage_key;
  reg  [11:0]            query_stage_snap;
  reg  [2:0]             query_entry;
  wire [WALKERS-1:0]     query_pick;
  wire [INDEX_WIDTH-1:0] query_pick_index;

  umq_round_robin #(.WIDTH(WALKERS)) u_query_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (query_request & {WALKERS{~query_busy}}),
    .advance (~query_busy),
    .grant   (query_pick)
  );

  umq_encode #(.WIDTH(WALKERS), .INDEX_WIDTH(INDEX_WIDTH)) u_query_encode (
    .one_hot (query_pick),
    .index   (query_pick_index)
  );

  assign query_grant = query_busy ? {WALKERS{1'b0}} : query_pick;

  wire [15:0] key_context = query_stage_key[73:58];
  wire [23:0] key_source = query_stage_key[57:34];
  wire [31:0] key_tag = query_stage_key[33:2];
  wire        key_any_source = query_stage_key[1];
  wire        key_any_tag = query_stage_key[0];

  reg  [DEPTH-1:0] candidate;
  reg  [2:0]       candidate_entry [0:DEPTH-1];
  reg              found_any;
  reg  [2:0]       found_offset;
  reg  [2:0]       slot_index;
  reg  [19:0]      slot_seq;
  integer o;

  // oldest first: offsets count from the fifo head
  always @(*) begin
    found_any = 1'b0;
    found_offset = 3'd0;
    for (o = 0; o < DEPTH; o = o + 1) begin
      slot_index = read_pointer + o[2:0];
      slot_seq = head_seq + o[19:0];
      candidate_entry[o] = slot_index;
      candidate[o] = (o[3:0] < count)
                   && ($signed(slot_seq[11:0] - query_stage_snap[11:0]) < 0)
                   && !claimed[slot_index]
                   && !(claim_valid && (claim_seq == slot_seq))
                   && (entry[slot_index][127:112] == key_context)
                   && (key_any_source || (entry[slot_index][111:88] == key_source))
                   && (key_any_tag || (entry[slot_index][87:56] == key_tag));
    end
    for (o = DEPTH - 1; o >= 0; o = o - 1) begin
      if (candidate[o]) begin
        found_any = 1'b1;
        found_offset = o[2:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      query_busy <= 1'b0;
      query_stage <= 1'b0;
      query_done <= 1'b0;
      query_found <= 1'b0;
      query_index <= {INDEX_WIDTH{1'b0}};
      query_seq <= 20'd0;
      query_entry <= 3'd0;
      query_stage_index <= {INDEX_WIDTH{1'b0}};
      query_stage_key <= 74'd0;
      query_stage_snap <= 12'd0;
    end else begin
      query_done <= query_stage;
      query_stage <= 1'b0;
      if (!query_busy && (|query_request)) begin
        query_busy <= 1'b1;
        query_stage <= 1'b1;
        query_stage_index <= query_pick_index;
        query_stage_key <= query_key[query_pick_index*74 +: 74];
        query_stage_snap <= query_snap[query_pick_index*20 +: 12];
      end
      if (query_stage) begin
        query_index <= query_stage_index;
        query_found <= found_any;
        query_seq <= head_seq + {17'd0, found_offset};
        query_entry <= candidate_entry[found_offset];
      end
      if (query_done) begin
        query_busy <= 1'b0;
      end
    end
  end

  // the fifo is frozen while a query or pending claim is open, so the entry still holds
  assign query_header = entry[query_entry][127:0];

endmodule
