// Leaf or tenant estimator pipeline

module sch_estimator #(
  parameter int ID_BITS = 11,
  parameter int ID_LSB  = 0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       weight,

  // Candidate at E0
  input  logic             candidate_valid,
  input  logic [7:1]       issue_match,
  input  logic             config_written,
  output logic             state_hit,
  output logic             config_hit,
  output logic             e2_config_reuse,

  // Stage registers of all levels
  input  logic [7:1]       stage_valid,
  input  logic [7:1][10:0] stage_leaf,
  input  logic [7:1][23:0] stage_time,
  input  logic [13:0]      e3_length,

  // Stored words at E2, after the bank multiplexer
  input  logic [14:0]      memory_avgidle,
  input  logic [23:0]      memory_last,
  input  logic             memory_aged,
  input  logic [23:0]      memory_undertime,
  input  logic [23:0]      memory_invrate,
  input  logic [14:0]      memory_minidle,
  input  logic [14:0]      memory_maxidle,

  // Write-back word and status at E7 and E8
  output logic [14:0]      e7_avgidle,
  output logic [23:0]      e7_undertime,
  output logic             e8_under
);

  logic gated_clk;

  logic [7:1][ID_BITS-1:0] stage_id;
  logic [23:0]             issue_last;
  logic                    issue_capture;
  logic [14:0]             issue_avgidle;
  logic [14:0]             e6_avgidle;

  logic                    e1_state_hit;
  logic [23:0]             e1_last;
  logic                    e1_capture;
  logic [14:0]             e1_avgidle;
  logic                    e1_config_hit;
  logic                    e1_from_e6;

  logic                    e2_state_hit;
  logic [23:0]             e2_last;
  logic                    e2_capture;
  logic [14:0]             e2_avgidle;
  logic                    e2_from_e6;
  logic                    e2_config_hit;
  logic                    e7_under;

  logic [23:0]             e1_undertime;
  logic [23:0]             e2_undertime;
  logic                    e1_from_e7;
  logic                    e2_from_e7;
  logic [23:0]             e3_undertime;
  logic [14:0]             e3_avgidle;
  logic [14:0]             e3_avgidle_fwd;
  logic [23:0]             e3_last;
  logic                    e3_aged;
  logic [23:0]             e3_invrate;
  logic [14:0]             e3_minidle;
  logic [14:0]             e3_maxidle;

  // Class of each stage
  always_comb begin
    for (int k = 1; k <= 7; k++) begin
      stage_id[k] = stage_leaf[k][ID_LSB +: ID_BITS];
    end
  end

  // Take the last time of the newest departure in flight
  always_comb begin
    issue_last = stage_time[7];
    for (int k = 6; k >= 1; k--) begin
      if (issue_match[k]) begin
        issue_last = stage_time[k];
      end
    end
  end

  // A departure at E1 to E7 leaves its state word in flight, and one at E1 also its configuration word. The cycle
  // after a configuration write reads the stored word again, so that a class that departs in every cycle takes it.
  assign state_hit       = |issue_match;
  assign config_hit      = issue_match[1] & ~config_written;
  assign e2_config_reuse = e2_config_hit;

  // Capture an average idle that is already computed
  assign issue_capture = issue_match[6] | issue_match[7];
  assign issue_avgidle = issue_match[6] ? e6_avgidle : e7_avgidle;

  // Carry forwarded values through E1 and E2
  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (candidate_valid | stage_valid[1] | stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign e1_from_e6 = stage_valid[6] && stage_id[6] == stage_id[1];
  assign e2_from_e6 = stage_valid[6] && stage_id[6] == stage_id[2];

  // Carry the undertime of the newest departure of the class that has reached E7. One at E7 when the candidate issues
  // is taken at once, and each nearer one replaces it as it reaches E7.
  assign e1_from_e7 = stage_valid[7] && stage_id[7] == stage_id[1];
  assign e2_from_e7 = stage_valid[7] && stage_id[7] == stage_id[2];

  always_ff @(posedge gated_clk) begin
    e1_state_hit  <= state_hit;
    e1_last       <= issue_last;
    e1_capture    <= issue_capture;
    e1_avgidle    <= issue_avgidle;
    e1_config_hit <= config_hit;
    e1_undertime  <= e7_undertime;

    e2_state_hit  <= e1_state_hit;
    e2_last       <= e1_last;
    e2_capture    <= e1_capture | e1_from_e6;
    e2_avgidle    <= e1_from_e6 ? e6_avgidle : e1_avgidle;
    e2_config_hit <= e1_config_hit;
    e2_undertime  <= e1_from_e7 ? e7_undertime : e1_undertime;
  end

  // Merge the stored words with the forwarded values into E3
  always_ff @(posedge gated_clk) begin
    if (e2_from_e6) begin
      e3_avgidle <= e6_avgidle;
    end else if (e2_capture) begin
      e3_avgidle <= e2_avgidle;
    end else begin
      e3_avgidle <= memory_avgidle;
    end
    e3_last <= e2_state_hit ? e2_last : memory_last;
    e3_aged <= e2_state_hit ? 1'b0 : memory_aged;
    if (e2_from_e7) begin
      e3_undertime <= e7_undertime;
    end else if (e2_state_hit) begin
      e3_undertime <= e2_undertime;
    end else begin
      e3_undertime <= memory_undertime;
    end

    // Reuse the configuration of the same class one stage ahead
    if (!e2_config_hit) begin
      e3_invrate <= memory_invrate;
      e3_minidle <= memory_minidle;
      e3_maxidle <= memory_maxidle;
    end
  end

  // Take the average idle computed by the same class three stages ahead
  assign e3_avgidle_fwd = (stage_valid[6] && stage_id[6] == stage_id[3]) ? e6_avgidle : e3_avgidle;

  // Arithmetic from E3 on
  sch_estimator_math #(.ID_BITS(ID_BITS)) u_math (
    .clk          (clk),
    .scan_en      (scan_en),
    .weight       (weight),
    .e3_valid     (stage_valid[3]),
    .e4_valid     (stage_valid[4]),
    .e5_valid     (stage_valid[5]),
    .e6_valid     (stage_valid[6]),
    .e7_valid     (stage_valid[7]),
    .e3_id        (stage_id[3]),
    .e4_id        (stage_id[4]),
    .e5_id        (stage_id[5]),
    .e6_id        (stage_id[6]),
    .e7_id        (stage_id[7]),
    .e3_time      (stage_time[3]),
    .e5_time      (stage_time[5]),
    .e6_time      (stage_time[6]),
    .e3_length    (e3_length),
    .e3_avgidle   (e3_avgidle_fwd),
    .e3_last      (e3_last),
    .e3_aged      (e3_aged),
    .e3_undertime (e3_undertime),
    .e3_invrate   (e3_invrate),
    .e3_minidle   (e3_minidle),
    .e3_maxidle   (e3_maxidle),
    .e6_avgidle   (e6_avgidle),
    .e7_avgidle   (e7_avgidle),
    .e7_undertime (e7_undertime),
    .e7_under     (e7_under)
  );

  // Status for the E8 bus
  always_ff @(posedge clk) begin
    e8_under <= e7_under;
  end

endmodule
