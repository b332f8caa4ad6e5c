// Memory initialization pass

module sch_init (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic       init_active,
  output logic [7:0] init_address,
  output logic       init_done
);

  logic [8:0] count;

  // Write one address of every bank per cycle, 256 cycles in all
  always_ff @(posedge clk) begin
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
