module umq_encode #(
  parameter WIDTH = 16,
  parameter INDEX_WIDTH = 4
) (
  input  wire [WIDTH-1:0]       one_hot,
  output reg  [INDEX_WIDTH-1:0] index
);

  integer i;

  always @(*) begin
    index = {INDEX_WIDTH{1'b0}};
    for (i = 0; i < WIDTH; i = i + 1) begin
      if (one_hot[i]) begin
        index = index | i[INDEX_WIDTH-1:0];
      end
    end
  end

endmodule
