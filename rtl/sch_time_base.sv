// Time base

module sch_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] value,
  output logic [23:0] now
);

  // Count every cycle, or load from the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else if (load) begin
      now <= value;
    end else begin
      now <= now + 24'd1;
    end
  end

endmodule
