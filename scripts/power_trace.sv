// Activity trace of a bench run

module power_trace;

  corwen_sch_tb bench ();

  string trace_file;
  longint from_ns;
  longint to_ns;

  // Dump the block's own nets over the bench's measured window, or over the given times
  initial begin
    if (!$value$plusargs("trace_vcd=%s", trace_file)) begin
      $display("power trace: no +trace_vcd file given");
      $fatal(1, "power trace: no file");
    end
    if ($value$plusargs("trace_from_ns=%d", from_ns) && $value$plusargs("trace_to_ns=%d", to_ns)) begin
      #(from_ns * 1ns);
    end else begin
      @(posedge bench.window_open);
    end
    $display("power trace: window opens at %0t", $realtime);
    $dumpfile(trace_file);
    $dumpvars(2, bench.dut);
    if (to_ns > 0) begin
      #((to_ns - from_ns) * 1ns);
    end else begin
      @(negedge bench.window_open);
    end
    $dumpflush;
    $display("power trace: window closes at %0t", $realtime);
    $display("POWER TRACE DONE");
    $finish;
  end

endmodule
