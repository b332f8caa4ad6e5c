// Reset synchronizer

module sch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;

  // Assert at once, release after two rising edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1    <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      stage1    <= 1'b1;
      rst_n_out <= stage1;
    end
  end

endmodule
