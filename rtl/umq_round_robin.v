module umq_round_robin #(
  parameter WIDTH = 16
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output wire [WIDTH-1:0] grant
);

  reg [WIDTH-1:0] mask;

  wire [WIDTH-1:0] masked = request & mask;
  wire [WIDTH-1:0] first_masked = masked & (~masked + {{(WIDTH-1){1'b0}}, 1'b1});
  wire [WIDTH-1:0] first_any = request & (~request + {{(WIDTH-1){1'b0}}, 1'b1});

  assign grant = (|masked) ? first_masked : first_any;

  // the next search starts just above the last winner
  always @(posedge clk) begin
    if (reset) begin
      mask <= {WIDTH{1'b0}};
    end else if (advance && (|request)) begin
      mask <= ~((grant - {{(WIDTH-1){1'b0}}, 1'b1}) | grant);
    end
  end

endmodule
