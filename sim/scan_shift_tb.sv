`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;

  reg core_clk = 0;
  reg csr_clk = 0;
  reg core_rst_n = 0;
  reg csr_rst_n = 0;
  reg scan_en = 1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  wire hdr_ready;
  wire req_ready;
  wire res_valid;
  wire [136:0] res_data;
  wire csr_ack;
  wire [31:0] csr_rdata;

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
    .res_ready(1'b0),
    .res_data(res_data),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(1'b0),
    .csr_ack(csr_ack),
    .csr_write(1'b0),
    .csr_addr(8'b0),
    .csr_wdata(32'b0),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift rate, 10 ns
  always #5 core_clk = ~core_clk;
  always #5 csr_clk = ~csr_clk;

  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];
  int failures = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4096;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // a pseudo-random pattern per chain, driven and sampled on the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = $urandom_range(1, 0);
        scan_in[chain] = sent[chain][t];
      end
    end

    // the pattern must come out after exactly one cycle per flop, inverted
    // once per SDFH stage, with no unknown bit once the chain is flushed
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      bit ok;
      bit flip;
      length = -1;
      for (int delay = 1; delay <= cycles / 2 && length < 0; delay++) begin
        if ($isunknown(seen[chain][delay]))
          continue;
        ok = 1;
        flip = seen[chain][delay] ^ sent[chain][0];
        for (int t = delay; t < cycles && ok; t++)
          if (seen[chain][t] !== (sent[chain][t - delay] ^ flip))
            ok = 0;
        if (ok) begin
          length = delay;
          inverted = flip;
        end
      end
      if (length < 0) begin
        $display("FAIL chain %0d: the pattern never reaches scan_out[%0d] in %0d cycles", chain, chain, cycles);
        failures++;
      end else if (inverted != length[0]) begin
        $display("FAIL chain %0d: %0d flops but the pattern comes out %s", chain, length,
                 inverted ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %0d: %0d flops, pattern %s at scan_out[%0d]", chain, length,
                 inverted ? "inverted" : "true", chain);
      end
    end
    if (failures == 0)
      $display("PASS scan shift: %0d chains shift %0d cycles", CHAINS, cycles);
    else
      $error("FAIL scan shift: %0d chains", failures);
    $finish;
  end
endmodule
