module umq_gated_register #(
  parameter WIDTH = 8,
  parameter RESETTABLE = 0
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             enable,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  wire gated_clk;

  // a resettable group keeps its clock running during reset so that it clears
  wire clock_enable = (RESETTABLE != 0) ? (enable | reset) : enable;

  umq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if ((RESETTABLE != 0) && reset) begin
      q <= {WIDTH{1'b0}};
    end else begin
      q <= d;
    end
  end

endmodule
