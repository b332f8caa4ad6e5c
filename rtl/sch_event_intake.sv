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

  // Register an event accepted while running.
  // The leaf and flag load only with a valid event, because the source may drive any value in between and the
  // decoders of every status group follow these registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      leaf  <= '0;
      set   <= 1'b0;
    end else begin
      taken <= event_valid & running;
      if (event_valid) begin
        leaf <= event_data[10:0];
        set  <= event_data[11];
      end
    end
  end

endmodule
