module umq_result #(
  parameter WALKERS = 16,
  parameter INDEX_WIDTH = 4
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,

  input  wire [WALKERS-1:0]     walker_done,
  input  wire [WALKERS-1:0]     walker_found,
  input  wire [WALKERS*8-1:0]   walker_id,
  input  wire [WALKERS*128-1:0] walker_header,
  input  wire                   grant_valid,
  input  wire [INDEX_WIDTH-1:0] grant_index,
  output wire [WALKERS-1:0]     taken,
  output wire [71:0]            grant_key,

  input  wire                   res_ready,
  output wire                   res_valid_q,
  output wire [136:0]           res_data_q,
  output reg                    count_match,
  output reg                    count_miss
);

  // a walker granted this cycle goes first, otherwise finished walkers take turns
  wire [WALKERS-1:0] done_pick;
  wire [WALKERS-1:0] grant_one_hot = grant_valid ? ({{(WALKERS-1){1'b0}}, 1'b1} << grant_index) : {WALKERS{1'b0}};

  reg  output_valid;
  reg  spare_valid;
  wire can_push = !spare_valid;

  umq_round_robin #(.WIDTH(WALKERS)) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (walker_done),
    .advance (can_push && !grant_valid),
    .grant   (done_pick)
  );

  wire [WALKERS-1:0] select = grant_valid ? grant_one_hot : done_pick;
  wire               push = can_push && (grant_valid || (|walker_done));

  assign taken = push ? select : {WALKERS{1'b0}};

  reg [136:0] push_data;
  integer w;

  always @(*) begin
    push_data = 137'd0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      if (select[w]) begin
        push_data = push_data | {walker_id[w*8 +: 8], grant_valid || walker_found[w],
                                 (grant_valid || walker_found[w]) ? walker_header[w*128 +: 128] : 128'd0};
      end
    end
  end

  assign grant_key = push_data[127:56];

  // output register and one spare entry
  wire         pop = output_valid && res_ready;
  wire         load_output = push && (!output_valid || pop) && !spare_valid;
  wire         move_spare = spare_valid && (!output_valid || pop);
  wire         load_spare = push && output_valid && !pop;
  wire [136:0] spare_data;

  umq_gated_register #(.WIDTH(137), .RESETTABLE(1)) u_output (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load_output || move_spare),
    .d       (move_spare ? spare_data : push_data),
    .q       (res_data_q)
  );

  umq_gated_register #(.WIDTH(137)) u_spare (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load_spare),
    .d       (push_data),
    .q       (spare_data)
  );

  always @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
      count_match <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      output_valid <= (output_valid && !pop) || load_output || move_spare;
      spare_valid <= load_spare || (spare_valid && !move_spare);
      count_match <= pop && res_data_q[128];
      count_miss <= pop && !res_data_q[128];
    end
  end

  assign res_valid_q = output_valid;

endmodule
