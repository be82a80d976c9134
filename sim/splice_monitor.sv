// Counts the claims that reach the splicer in a testbench run, and those it
// drops: at a full claim queue, or because the oldest end passed them first.
// Also counts the inner-splice rewrites: placed with a bank, cycles a job
// waited for a free rewrite register, given up after 255 cycles, and
// withdrawn because the predecessor left the log.
module splice_monitor;
  `define SPLICER pleat_umq_tb.dut.u_compact.u_splice
  longint claims = 0;
  longint dropped_full = 0;
  longint dropped_passed = 0;
  longint rewrites = 0;
  longint rewrite_waits = 0;
  longint given_up = 0;
  longint withdrawn = 0;

  function automatic int leaving(bit valid, bit kept, bit [7:0] waited, bit done);
    if (!valid || done)
      return 0;
    if (waited == 8'd255)
      return 1;
    if (waited != 8'd0 && !kept)
      return 2;
    return 0;
  endfunction

  always @(posedge `SPLICER.clk) begin
    if (`SPLICER.reset !== 1'b1) begin
      if (`SPLICER.claim_valid === 1'b1) begin
        claims++;
        if (`SPLICER.claim_push !== 1'b1)
          dropped_full++;
      end
      if (`SPLICER.drop_claim === 1'b1)
        dropped_passed++;
      if (`SPLICER.inner_offered === 1'b1) begin
        if (|`SPLICER.inner_taken)
          rewrites++;
        else
          rewrite_waits++;
      end
      foreach (`SPLICER.link_done[b]) begin
        int kind;
        case (b)
          0: kind = leaving(`SPLICER.rewrite_port[0].head_valid, `SPLICER.rewrite_port[0].head_kept,
                            `SPLICER.rewrite_port[0].head_wait, `SPLICER.link_done[0]);
          1: kind = leaving(`SPLICER.rewrite_port[1].head_valid, `SPLICER.rewrite_port[1].head_kept,
                            `SPLICER.rewrite_port[1].head_wait, `SPLICER.link_done[1]);
          2: kind = leaving(`SPLICER.rewrite_port[2].head_valid, `SPLICER.rewrite_port[2].head_kept,
                            `SPLICER.rewrite_port[2].head_wait, `SPLICER.link_done[2]);
          default: kind = leaving(`SPLICER.rewrite_port[3].head_valid, `SPLICER.rewrite_port[3].head_kept,
                                  `SPLICER.rewrite_port[3].head_wait, `SPLICER.link_done[3]);
        endcase
        if (kind == 1)
          given_up++;
        if (kind == 2)
          withdrawn++;
      end
    end
  end

  final begin
    $display("SPLICE claims %0d, dropped at a full queue %0d (%0.2f%%), passed by the oldest end %0d",
             claims, dropped_full, claims > 0 ? 100.0 * dropped_full / claims : 0.0, dropped_passed);
    $display("SPLICE rewrites %0d, waits for a register %0d cycles, given up %0d, withdrawn %0d",
             rewrites, rewrite_waits, given_up, withdrawn);
  end
endmodule
