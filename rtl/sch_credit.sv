// Grant credit and withhold counters

module sch_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       running,
  input  logic       start,
  input  logic [7:0] credit_init,

  input  logic       grant_credit,
  input  logic       grant_fire,
  input  logic       withhold,

  output logic       credit_ok,
  output logic       withhold_due,
  output logic [7:0] credit
);

  // Sample returned credits while running
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= grant_credit & running;
    end
  end

  // Count credits, saturating at 255.
  // Both outcomes are formed ahead of the grant decision, which arrives late and only selects.
  logic [7:0] credit_granted;
  logic [7:0] credit_kept;

  always_comb begin
    if (credit_returned) begin
      credit_granted = credit;
    end else begin
      credit_granted = credit - 8'd1;
    end
    if (credit_returned && credit != 8'hFF) begin
      credit_kept = credit + 8'd1;
    end else begin
      credit_kept = credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (start) begin
      credit <= credit_init;
    end else if (grant_fire) begin
      credit <= credit_granted;
    end else begin
      credit <= credit_kept;
    end
  end

  assign credit_ok = credit != 8'd0;

  // Hold back the grant of the cycle after each displaced report.
  // Reports are displaced at most once a cycle and each costs one grant cycle, so a
  // single register counts them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withhold_due <= 1'b0;
    end else begin
      withhold_due <= withhold;
    end
  end

endmodule
