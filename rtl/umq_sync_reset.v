module umq_sync_reset (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n_out = second_stage;

endmodule
