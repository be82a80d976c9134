`timescale 1ns/1ps

module reset_tb;
  reg core_clk = 0;
  reg csr_clk = 0;
  reg core_rst_n = 0;
  reg csr_rst_n = 0;
  wire hdr_ready;
  wire req_ready;
  wire res_valid;
  wire [136:0] res_data;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;

  pleat_umq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_data(128'b0),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(84'b0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(1'b0),
    .csr_ack(csr_ack),
    .csr_write(1'b0),
    .csr_addr(8'b0),
    .csr_wdata(32'b0),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  always #0.625 core_clk = ~core_clk;
  always #5 csr_clk = ~csr_clk;

  wire [11:0] control = {scan_out, csr_ack, res_valid, req_ready, hdr_ready};
  int unknown = 0;
  int rose = 0;

  initial begin
    // both resets held over a few edges of the slower clock, then released
    repeat (4) @(posedge csr_clk);
    core_rst_n = 1;
    csr_rst_n = 1;

    // the synchronizers take two edges, then every control output must be known
    repeat (4) @(posedge core_clk);
    repeat (400) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        if (unknown < 5)
          $display("unknown at %0t ns: hdr_ready %b req_ready %b res_valid %b csr_ack %b scan_out %b",
                   $realtime, hdr_ready, req_ready, res_valid, csr_ack, scan_out);
        unknown++;
      end
      if (hdr_ready === 1'b1 && req_ready === 1'b1)
        rose = 1;
    end
    if (unknown == 0)
      $display("PASS reset: no control output unknown over 400 cycles after reset, ready %s",
               rose ? "risen" : "still low");
    else
      $error("FAIL reset: control outputs unknown in %0d of 400 cycles", unknown);
    $finish;
  end
endmodule
