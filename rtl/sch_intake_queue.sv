// Intake queue for displaced reports

module sch_intake_queue (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // Report from the input register
  input  logic        report_valid,
  input  logic [10:0] report_leaf,
  input  logic [13:0] report_length,
  input  logic [23:0] report_time,

  // Candidate for E0, oldest first
  output logic        candidate_valid,
  output logic [10:0] candidate_leaf,
  output logic [13:0] candidate_length,
  output logic [23:0] candidate_time,
  input  logic        issue,

  // Oldest queued report, for the sweep's check of departures in flight
  output logic        head_valid,
  output logic [10:0] head_leaf,

  output logic [2:0]  level,
  output logic        has_free_entry
);

  logic [3:0][48:0] entry;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic             empty;
  logic             push;
  logic             pop;
  logic             entry_clk;

  assign empty          = level == 3'd0;
  assign has_free_entry = level != 3'd4;

  // The queue head goes first, so reports stay in order
  assign candidate_valid = !empty | report_valid;

  always_comb begin
    if (empty) begin
      {candidate_leaf, candidate_length, candidate_time} = {report_leaf, report_length, report_time};
    end else begin
      {candidate_leaf, candidate_length, candidate_time} = entry[head];
    end
  end

  assign head_valid = !empty;
  assign head_leaf  = entry[head][48:38];

  // Queue the new report unless it issues at once
  assign pop  = !empty & issue;
  assign push = report_valid & (!empty | !issue);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head  <= '0;
      tail  <= '0;
      level <= '0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      level <= level + {2'd0, push} - {2'd0, pop};
    end
  end

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry[tail] <= {report_leaf, report_length, report_time};
  end

endmodule
