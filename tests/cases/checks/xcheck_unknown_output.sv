// Four-state run with an unknown grant

module xcheck_unknown_output;

  corwen_sch_tb bench ();

  // Drive the grant's valid flag unknown for ten cycles after the first grant
  initial begin
    wait (bench.grants_seen > 0);
    @(posedge bench.clk);
    force bench.grant_valid = 1'bx;
    repeat (10) @(posedge bench.clk);
    release bench.grant_valid;
  end

endmodule
