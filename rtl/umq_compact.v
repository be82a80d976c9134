module umq_compact (
  input  wire         clk,
  input  wire         reset,

  input  wire [19:0]  frontier,
  output reg  [19:0]  oldest_seq,
  output reg          count_reclaim,

  output wire         read_valid,
  output wire [9:0]   read_slot,
  input  wire         read_done,
  input  wire [71:0]  read_key,
  input  wire [24:0]  read_pointer,

  output wire         lock_request,
  output reg          locked,
  output reg  [6:0]   source_index,
  output reg  [6:0]   tag_index,
  input  wire         lock_grant,

  output wire         head_source_valid,
  output wire [31:0]  head_source_data,
  input  wire         head_source_accept,
  output wire         head_tag_valid,
  output wire [31:0]  head_tag_data,
  input  wire         head_tag_accept,

  input  wire         guard_busy,
  input  wire         dispatch_active,

  input  wire         claim_valid,
  input  wire [9:0]   claim_slot
);

  localparam STATE_IDLE = 4'd0;
  localparam STATE_READ_LOG = 4'd1;
  localparam STATE_CAPTURE_LOG = 4'd2;
  localparam STATE_WAIT_CLAIM = 4'd3;
  localparam STATE_LOCK = 4'd4;
  localparam STATE_READ_POINTER = 4'd5;
  localparam STATE_CAPTURE_POINTER = 4'd6;
  localparam STATE_HEADS = 4'd7;
  localparam STATE_ADVANCE = 4'd8;
  localparam STATE_RETRY = 4'd9;

  reg [3:0]  state;
  reg        oldest_claimed;
  reg        source_pending;
  reg        tag_pending;
  reg [19:0] source_next_seq;
  reg [19:0] tag_next_seq;
  reg [3:0]  retry_count;

  wire [9:0] oldest_slot = oldest_seq[9:0];
  wire       claim_on_oldest = claim_valid && (claim_slot == oldest_slot);

  wire [6:0] log_source_index;
  wire [6:0] log_tag_index;

  umq_hash u_hash (
    .context_id   (read_key[71:56]),
    .source       (read_key[55:32]),
    .tag          (read_key[31:0]),
    .source_index (log_source_index),
    .tag_index    (log_tag_index)
  );

  assign read_valid = (state == STATE_READ_LOG) || (state == STATE_READ_POINTER);
  assign read_slot = oldest_slot;
  assign lock_request = (state == STATE_LOCK);

  assign head_source_valid = (state == STATE_HEADS) && source_pending;
  assign head_source_data = {11'd0, 1'b1, source_next_seq};
  assign head_tag_valid = (state == STATE_HEADS) && tag_pending;
  assign head_tag_data = {11'd0, 1'b1, tag_next_seq};

  wire [9:0]  source_step = read_pointer[9:0] - oldest_slot;
  wire [9:0]  tag_step = read_pointer[20:11] - oldest_slot;
  wire        source_left = source_pending && !head_source_accept;
  wire        tag_left = tag_pending && !head_tag_accept;

  // the slot is freed only when no search can stand on it
  wire        free_to_advance = !guard_busy && !dispatch_active;

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      oldest_seq <= 20'd0;
      count_reclaim <= 1'b0;
      locked <= 1'b0;
      source_index <= 7'd0;
      tag_index <= 7'd0;
      oldest_claimed <= 1'b0;
      source_pending <= 1'b0;
      tag_pending <= 1'b0;
      source_next_seq <= 20'd0;
      tag_next_seq <= 20'd0;
      retry_count <= 4'd0;
    end else begin
      count_reclaim <= 1'b0;
      if (claim_on_oldest) begin
        oldest_claimed <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (oldest_seq != frontier) begin
            state <= STATE_READ_LOG;
          end
        end

        STATE_READ_LOG: begin
          if (read_done) begin
            state <= STATE_CAPTURE_LOG;
          end
        end

        STATE_CAPTURE_LOG: begin
          source_index <= log_source_index;
          tag_index <= log_tag_index;
          if (read_pointer[22] || oldest_claimed || claim_on_oldest) begin
            state <= STATE_LOCK;
          end else begin
            state <= STATE_WAIT_CLAIM;
          end
        end

        STATE_WAIT_CLAIM: begin
          if (oldest_claimed) begin
            state <= STATE_LOCK;
          end
        end

        STATE_LOCK: begin
          if (lock_grant) begin
            locked <= 1'b1;
            state <= STATE_READ_POINTER;
          end
        end

        STATE_READ_POINTER: begin
          if (read_done) begin
            state <= STATE_CAPTURE_POINTER;
          end
        end

        STATE_CAPTURE_POINTER: begin
          source_pending <= !read_pointer[23] && read_pointer[10];
          tag_pending <= !read_pointer[24] && read_pointer[21];
          source_next_seq <= oldest_seq + {10'd0, source_step};
          tag_next_seq <= oldest_seq + {10'd0, tag_step};
          state <= STATE_HEADS;
        end

        STATE_HEADS: begin
          source_pending <= source_left;
          tag_pending <= tag_left;
          if (!source_left && !tag_left) begin
            state <= STATE_ADVANCE;
          end
        end

        STATE_ADVANCE: begin
          locked <= 1'b0;
          if (free_to_advance) begin
            oldest_seq <= oldest_seq + 20'd1;
            count_reclaim <= 1'b1;
            oldest_claimed <= 1'b0;
            state <= STATE_IDLE;
          end else begin
            retry_count <= 4'd0;
            state <= STATE_RETRY;
          end
        end

        default: begin
          retry_count <= retry_count + 4'd1;
          if (!guard_busy && (retry_count == 4'd15)) begin
            state <= STATE_LOCK;
          end
        end
      endcase
    end
  end

endmodule
