module umq_dispatch #(
  parameter WALKERS = 16,
  parameter CHAIN_WALKERS = 6
) (
  input  wire               clk,
  input  wire               reset,

  input  wire               req_valid,
  input  wire [83:0]        req_data,
  output reg                req_ready_q,
  input  wire               accept_enable,
  input  wire [19:0]        header_seq,
  input  wire [WALKERS-1:0] walker_busy,
  input  wire [WALKERS-1:0] walker_active,
  input  wire [WALKERS*9-1:0] walker_chain,

  output wire [WALKERS-1:0] load,
  output wire [15:0]        load_context,
  output wire [23:0]        load_source,
  output wire [31:0]        load_tag,
  output wire               load_any_source,
  output wire               load_any_tag,
  output wire [1:0]         load_op,
  output wire [7:0]         load_id,
  output wire [19:0]        load_snap,
  output wire [1:0]         load_type,
  output wire [6:0]         load_index,

  output wire               search_valid,
  output wire               search_tag,
  output wire [6:0]         search_index,
  output wire [WALKERS-1:0] head_load,
  output reg                head_from_tag,

  output wire               log_start,
  output wire               count_request
);

  localparam TYPE_SOURCE = 2'd0;
  localparam TYPE_TAG = 2'd1;
  localparam TYPE_LOG = 2'd2;
  localparam TYPE_RESERVED = 2'd3;

  // pin register: data and snapshot are captured every cycle, except while a request waits behind
  // the one in the wait register
  reg  [83:0] req_q;
  reg  [19:0] snap_q;
  reg         req_valid_q;
  wire        accept = req_valid & req_ready_q;

  // wait register: the oldest request, while its chain is at its limit
  reg  [83:0] wait_q;
  reg  [19:0] wait_snap;
  reg         wait_valid;

  wire [83:0] next_q = wait_valid ? wait_q : req_q;
  wire        next_valid = wait_valid || req_valid_q;

  assign load_id = next_q[83:76];
  assign load_context = next_q[75:60];
  assign load_source = next_q[59:36];
  assign load_tag = next_q[35:4];
  assign load_any_source = next_q[3];
  assign load_any_tag = next_q[2];
  assign load_op = next_q[1:0];
  assign load_snap = wait_valid ? wait_snap : snap_q;

  wire [6:0] source_index;
  wire [6:0] tag_index;

  umq_hash u_hash (
    .context_id   (load_context),
    .source       (load_source),
    .tag          (load_tag),
    .source_index (source_index),
    .tag_index    (tag_index)
  );

  assign load_type = load_op[1] ? TYPE_RESERVED
                   : (!load_any_source ? TYPE_SOURCE : (!load_any_tag ? TYPE_TAG : TYPE_LOG));
  assign load_index = (load_type == TYPE_TAG) ? tag_index : source_index;

  // Chain limit: a search waits while CHAIN_WALKERS walkers search its chain. More walkers on one chain
  // only step over the entries that the older ones are claiming, and take the pointer banks from the
  // rest. Requests load in acceptance order, so one that waits holds those behind it.
  wire [8:0] load_chain = {load_type, load_index};
  wire       chained = (load_type == TYPE_SOURCE) || (load_type == TYPE_TAG);
  reg  [5:0] chain_count;
  integer w;

  always @(*) begin
    chain_count = 6'd0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      chain_count = chain_count + {5'd0, walker_active[w] && (walker_chain[9*w +: 9] == load_chain)};
    end
  end

  wire go = next_valid && !(chained && (chain_count >= CHAIN_WALKERS));
  wire pin_waits = wait_valid && !go && req_valid_q;

  always @(posedge clk) begin
    if (!pin_waits) begin
      req_q <= req_data;
      snap_q <= header_seq;
    end
    if (!(wait_valid && !go)) begin
      wait_q <= req_q;
      wait_snap <= snap_q;
    end
  end

  // lowest free walker
  wire [WALKERS-1:0] free = ~walker_busy;
  wire [WALKERS-1:0] first_free = free & (~free + {{(WALKERS-1){1'b0}}, 1'b1});

  assign load = go ? first_free : {WALKERS{1'b0}};

  assign search_valid = go && chained;
  assign search_tag = (load_type == TYPE_TAG);
  assign search_index = load_index;

  reg                head_valid_q;
  reg  [WALKERS-1:0] head_walker;

  assign head_load = head_valid_q ? head_walker : {WALKERS{1'b0}};
  // a log search takes the oldest slot as it loads
  assign log_start = go && (load_type == TYPE_LOG);
  // a request is counted in the cycle after its acceptance, whether it loads then or waits
  reg accepted_q;

  always @(posedge clk) begin
    if (reset) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= accept;
    end
  end

  assign count_request = accepted_q;

  // a request accepted now loads a walker two cycles later, after those in the pin and wait registers
  reg  [5:0] free_count;
  integer i;

  always @(*) begin
    free_count = 6'd0;
    for (i = 0; i < WALKERS; i = i + 1) begin
      free_count = free_count + {5'd0, free[i]};
    end
  end

  wire [5:0] needed = 6'd1 + {5'd0, req_valid_q} + {5'd0, wait_valid} + {5'd0, accept};

  // at most one request is held, so req_ready stays high only while one register will be free
  wire wait_next = wait_valid ? (!go || req_valid_q) : (req_valid_q && !go);
  wire pin_next = accept || pin_waits;

  always @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      wait_valid <= 1'b0;
      req_ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_walker <= {WALKERS{1'b0}};
      head_from_tag <= 1'b0;
    end else begin
      req_valid_q <= pin_next;
      wait_valid <= wait_next;
      req_ready_q <= accept_enable && (free_count >= needed) && !(wait_next && pin_next);
      head_valid_q <= search_valid;
      head_walker <= first_free;
      head_from_tag <= search_tag;
    end
  end

endmodule
