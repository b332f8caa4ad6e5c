// Backlog event intake

module sch_event_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,

  input  logic        event_valid,
  input  logic [15:0] event_data,

  output logic        taken,
  output logic [10:0] leaf,
  output logic        set
);

  // Register an event accepted while running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      leaf  <= '0;
      set   <= 1'b0;
    end else begin
      taken <= event_valid & running;
      leaf  <= event_data[10:0];
      set   <= event_data[11];
    end
  end

endmodule
