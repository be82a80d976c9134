// Counts the claims that reach the splicer in a testbench run, and those it
// drops: at a full claim queue, or because the oldest end passed them first.
module splice_monitor;
  longint claims = 0;
  longint dropped_full = 0;
  longint dropped_passed = 0;

  always @(posedge pleat_umq_tb.dut.u_compact.u_splice.clk) begin
    if (pleat_umq_tb.dut.u_compact.u_splice.reset !== 1'b1) begin
      if (pleat_umq_tb.dut.u_compact.u_splice.claim_valid === 1'b1) begin
        claims++;
        if (pleat_umq_tb.dut.u_compact.u_splice.claim_push !== 1'b1)
          dropped_full++;
      end
      if (pleat_umq_tb.dut.u_compact.u_splice.drop_claim === 1'b1)
        dropped_passed++;
    end
  end

  final begin
    $display("SPLICE claims %0d, dropped at a full queue %0d (%0.2f%%), passed by the oldest end %0d",
             claims, dropped_full, claims > 0 ? 100.0 * dropped_full / claims : 0.0, dropped_passed);
  end
endmodule
