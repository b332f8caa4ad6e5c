// Memory initialization pass

module sch_init (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       scan_en,
  output logic       init_active,
  output logic [7:0] init_address,
  output logic       init_done
);

  logic [8:0] count;
  logic       init_clk;

  // Stop the counter's clock once the pass is done
  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~init_done | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  // Write one address of every bank per cycle, 256 cycles in all
  always_ff @(posedge init_clk) begin
    if (!rst_sync_n) begin
      count     <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      count     <= count + 9'd1;
      init_done <= count == 9'd255;
    end
  end

  assign init_active  = !init_done;
  assign init_address = count[7:0];

endmodule
