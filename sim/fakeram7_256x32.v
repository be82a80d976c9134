module fakeram7_256x32 (
  output reg  [31:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [31:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [31:0] memory [0:255];

  // read-first: a write cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
