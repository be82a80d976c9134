module umq_crossbar #(
  parameter WALKERS = 16
) (
  input  wire [4*128-1:0]       bank_log,
  input  wire [4*23-1:0]        bank_pointer,
  input  wire [WALKERS*2-1:0]   select,
  output wire [WALKERS*128-1:0] walker_log,
  output wire [WALKERS*23-1:0]  walker_pointer
);

  genvar w;
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : port
      wire [1:0] bank = select[w*2 +: 2];
      assign walker_log[w*128 +: 128] = bank_log[bank*128 +: 128];
      assign walker_pointer[w*23 +: 23] = bank_pointer[bank*23 +: 23];
    end
  endgenerate

endmodule
