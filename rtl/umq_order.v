module umq_order #(
  parameter WALKERS = 16,
  parameter INDEX_WIDTH = 4
) (
  input  wire                       clk,
  input  wire                       reset,

  input  wire [WALKERS-1:0]         allocate,
  input  wire [WALKERS-1:0]         busy,
  input  wire [WALKERS-1:0]         active,
  input  wire [WALKERS*12-1:0]      position,
  input  wire [WALKERS-1:0]         position_none,
  input  wire [WALKERS*12-1:0]      snapshot,
  input  wire [WALKERS*12-1:0]      target,
  input  wire [WALKERS-1:0]         claim_request,
  input  wire [WALKERS-1:0]         claim_pending,
  input  wire [WALKERS-1:0]         claim_probe,
  input  wire [WALKERS*10-1:0]      claim_slot,
  input  wire [WALKERS-1:0]         claim_active,
  output wire [WALKERS-1:0]         doomed,
  input  wire [WALKERS*20-1:0]      claim_seq,
  input  wire [3:0]                 hold_full,
  input  wire                       splice_room,

  output wire [WALKERS*WALKERS-1:0] older,

  output reg                        grant_valid,
  output reg                        grant_claim,
  output reg                        grant_pending,
  output reg  [INDEX_WIDTH-1:0]     grant_index,
  output reg  [9:0]                 grant_slot,
  output reg  [19:0]                grant_seq
);

  // older[j*WALKERS + i]: the search in walker j was accepted before the one in walker i
  reg [WALKERS*WALKERS-1:0] age;
  integer j;
  integer i;

  always @(posedge clk) begin
    if (reset) begin
      age <= {(WALKERS*WALKERS){1'b0}};
    end else begin
      for (i = 0; i < WALKERS; i = i + 1) begin
        if (allocate[i]) begin
          for (j = 0; j < WALKERS; j = j + 1) begin
            age[j*WALKERS + i] <= busy[j] && (j != i);
            age[i*WALKERS + j] <= 1'b0;
          end
        end
      end
    end
  end

  assign older = age;

  // An entry that an older search is claiming is claimed in the end, by that search or by an older one,
  // so a younger search on the same slot gives it up and moves on. Equal receives then take successive
  // entries instead of all waiting on the first. The finding is registered to keep the compare off the
  // walkers' evaluation paths, so it names the slot that each walker held in the cycle before.
  reg  [WALKERS-1:0] doomed_q;
  genvar c;
  genvar d;
  generate
    for (c = 0; c < WALKERS; c = c + 1) begin : doom
      wire [WALKERS-1:0] ahead_on_slot;
      for (d = 0; d < WALKERS; d = d + 1) begin : by
        assign ahead_on_slot[d] = age[d*WALKERS + c] && claim_active[d]
                                && (claim_slot[d*10 +: 10] == claim_slot[c*10 +: 10]);
      end
      always @(posedge clk) begin
        if (reset) begin
          doomed_q[c] <= 1'b0;
        end else begin
          doomed_q[c] <= |ahead_on_slot;
        end
      end
    end
  endgenerate

  assign doomed = doomed_q;

  // first stage: which older searches are short of each walker's target
  reg  [WALKERS*WALKERS-1:0] blocked_by;
  wire [WALKERS*WALKERS-1:0] blocked_by_now;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < WALKERS; a = a + 1) begin : claimant
      wire [WALKERS-1:0] holds_back;
      for (b = 0; b < WALKERS; b = b + 1) begin : other
        wire passed = !position_none[b] && ($signed(target[a*12 +: 12] - position[b*12 +: 12]) < 0);
        wire outside = ($signed(target[a*12 +: 12] - snapshot[b*12 +: 12]) >= 0);
        assign holds_back[b] = age[b*WALKERS + a] && active[b] && !passed && !outside;
      end
      assign blocked_by_now[a*WALKERS +: WALKERS] = holds_back;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      blocked_by <= {(WALKERS*WALKERS){1'b1}};
    end else begin
      blocked_by <= blocked_by_now;
    end
  end

  // A granted search ends, so it holds nobody back from its broadcast on.
  // The first stage sees it inactive only two cycles later, so its grants of
  // the last two cycles are masked here.
  reg  [WALKERS-1:0] granted_last;
  wire [WALKERS-1:0] granted_now = grant_valid ? ({{(WALKERS-1){1'b0}}, 1'b1} << grant_index) : {WALKERS{1'b0}};
  wire [WALKERS-1:0] finished = granted_now | granted_last;
  reg  [WALKERS-1:0] blocked;
  integer m;

  always @(*) begin
    for (m = 0; m < WALKERS; m = m + 1) begin
      blocked[m] = |(blocked_by[m*WALKERS +: WALKERS] & ~finished);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      granted_last <= {WALKERS{1'b0}};
    end else begin
      granted_last <= granted_now;
    end
  end

  // second stage: one grant per cycle
  // A log claim also waits for room in the splicer's claim queue, so that no claim is lost in a burst.
  reg [WALKERS-1:0] bank_free;
  integer k;

  always @(*) begin
    for (k = 0; k < WALKERS; k = k + 1) begin
      bank_free[k] = claim_pending[k] || claim_probe[k] || (!hold_full[claim_slot[k*10 +: 2]] && splice_room);
    end
  end

  wire [WALKERS-1:0] eligible = claim_request & ~blocked & bank_free;
  wire [WALKERS-1:0] pick;
  wire [INDEX_WIDTH-1:0] pick_index;

  umq_round_robin #(.WIDTH(WALKERS)) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (eligible),
    .advance (1'b1),
    .grant   (pick)
  );

  umq_encode #(.WIDTH(WALKERS), .INDEX_WIDTH(INDEX_WIDTH)) u_encode (
    .one_hot (pick),
    .index   (pick_index)
  );

  always @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_claim <= 1'b0;
      grant_pending <= 1'b0;
      grant_index <= {INDEX_WIDTH{1'b0}};
      grant_slot <= 10'd0;
      grant_seq <= 20'd0;
    end else begin
      grant_valid <= |eligible;
      grant_claim <= !claim_probe[pick_index];
      grant_pending <= claim_pending[pick_index];
      grant_index <= pick_index;
      grant_slot <= claim_slot[pick_index*10 +: 10];
      grant_seq <= claim_seq[pick_index*20 +: 20];
    end
  end

endmodule
