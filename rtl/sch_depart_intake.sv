// Departure report input register

module sch_depart_intake #(
  parameter int LEAVES = 2048
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        running,
  input  logic [23:0] now,
  input  logic        depart_valid,
  input  logic [25:0] depart_data,

  // Backlogged bit, straight from the input register
  output logic        backlog_valid,
  output logic [10:0] backlog_leaf,
  output logic        backlog_set,

  // Report for the estimators
  output logic        report_valid,
  output logic [10:0] report_leaf,
  output logic [13:0] report_length,
  output logic [23:0] report_time
);

  logic        taken;
  logic [25:0] report;
  logic        report_clk;
  logic        leaf_in_range;

  // Take reports only while running
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      taken <= 1'b0;
    end else begin
      taken <= depart_valid & running;
    end
  end

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (depart_valid & running),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  // Timestamp with the time base at the same edge
  always_ff @(posedge report_clk) begin
    report      <= depart_data;
    report_time <= now;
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
