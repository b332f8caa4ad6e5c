// Departure report input register

module sch_depart_intake #(
  parameter int LEAVES = 2048
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        running,
  input  logic [23:0] now,
  input  logic        depart_valid,
  input  logic [25:0] depart_data,

  // Departures in flight, to match each new report against
  input  logic [6:1]       stage_valid,
  input  logic [6:1][10:0] stage_leaf,
  input  logic             issue,
  input  logic [10:0]      candidate_leaf,

  // Backlogged bit, straight from the input register
  output logic        backlog_valid,
  output logic [10:0] backlog_leaf,
  output logic        backlog_set,

  // Report for the estimators
  output logic        report_valid,
  output logic [10:0] report_leaf,
  output logic [13:0] report_length,
  output logic [23:0] report_time,

  // Stages E1 to E7 that hold the report's leaf or tenant
  output logic [7:1]  report_leaf_match,
  output logic [7:1]  report_tenant_match
);

  localparam int TENANT_SHIFT = $clog2(LEAVES / 256);

  logic        taken;
  logic [25:0] report;
  logic        leaf_in_range;
  logic [10:0] pin_leaf;
  logic [7:1]  next_leaf_match;
  logic [7:1]  next_tenant_match;

  // Take reports only while running
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      taken <= 1'b0;
    end else begin
      taken <= depart_valid & running;
    end
  end

  // Match the arriving report against the stages that it will find one edge later. This keeps the match out of
  // the issue cycle, which drives the read addresses across the die.
  assign pin_leaf = depart_data[10:0];

  always_comb begin
    next_leaf_match[1]   = issue && candidate_leaf == pin_leaf;
    next_tenant_match[1] = issue && candidate_leaf[TENANT_SHIFT +: 8] == pin_leaf[TENANT_SHIFT +: 8];
    for (int k = 1; k <= 6; k++) begin
      next_leaf_match[k + 1]   = stage_valid[k] && stage_leaf[k] == pin_leaf;
      next_tenant_match[k + 1] = stage_valid[k] && stage_leaf[k][TENANT_SHIFT +: 8] == pin_leaf[TENANT_SHIFT +: 8];
    end
  end

  // Timestamp with the time base at the same edge. These flops stay on the free clock: a clock-gate enable formed
  // from depart_valid missed the pin's input budget by 45 ps at sign-off, since the gate's clock pin sits early in
  // the tree. The word and its time load only with depart_valid, so that the values driven between reports do not
  // run through the queue, the read addresses and the status decoders. Every reader qualifies the words with taken.
  always_ff @(posedge clk) begin
    if (depart_valid) begin
      report      <= depart_data;
      report_time <= now;
    end
    report_leaf_match   <= next_leaf_match;
    report_tenant_match <= next_tenant_match;
  end

  // Drop leaf indices at or above LEAVES
  assign leaf_in_range = 32'(report[10:0]) < LEAVES;

  assign backlog_valid = taken & leaf_in_range;
  assign backlog_leaf  = report[10:0];
  assign backlog_set   = report[25];

  // Only reports of nonzero length reach the estimators
  assign report_valid  = backlog_valid && report[24:11] != 14'd0;
  assign report_leaf   = report[10:0];
  assign report_length = report[24:11];

endmodule
