// Port estimator pipeline

module sch_estimator_port (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       weight,

  // Stage registers of all levels
  input  logic [8:1]       stage_valid,
  input  logic [7:1][23:0] stage_time,
  input  logic [13:0]      e3_length,

  // Port field of the tenant configuration at E2, unless the tenant's word is reused from E3
  input  logic [1:0]       memory_port,
  input  logic             e2_config_hit,

  // Port words held in registers
  input  logic [3:0][14:0] port_avgidle,
  input  logic [3:0][23:0] port_last,
  input  logic [3:0]       port_aged,
  input  logic [3:0][23:0] port_undertime,
  input  logic [3:0][23:0] port_invrate,
  input  logic [3:0][14:0] port_minidle,
  input  logic [3:0][14:0] port_maxidle,

  // Port of each stage from E3 to E8
  output logic [8:3][1:0]  stage_port,

  // Write-back word and status at E7 and E8
  output logic [14:0]      e7_avgidle,
  output logic [23:0]      e7_undertime,
  output logic             e8_under
);

  logic        gated_clk;
  logic [7:4]  e3_match;
  logic [1:0]  e2_port;
  logic        e7_under;
  logic [23:0] e3_invrate;
  logic [14:0] e3_minidle;
  logic [14:0] e3_maxidle;
  logic [1:0]  e3_port;
  logic [14:0] e3_avgidle;
  logic [14:0] e6_avgidle;
  logic [23:0] e3_last;
  logic        e3_aged;
  logic [23:0] e3_undertime;

  // Port of the departure, or of the same tenant one stage ahead
  assign e2_port = e2_config_hit ? stage_port[3] : memory_port;

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|stage_valid[7:2]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Select the port configuration a stage ahead of the multiplier
  always_ff @(posedge gated_clk) begin
    stage_port[3]   <= e2_port;
    stage_port[8:4] <= stage_port[7:3];
    e3_invrate      <= port_invrate[e2_port];
    e3_minidle      <= port_minidle[e2_port];
    e3_maxidle      <= port_maxidle[e2_port];
  end

  assign e3_port = stage_port[3];

  // Match against departures of the same port that have not written their words yet
  always_comb begin
    for (int k = 4; k <= 7; k++) begin
      e3_match[k] = stage_valid[k] && stage_port[k] == e3_port;
    end
  end

  // Take the newest last time in flight, else the stored word
  always_comb begin
    e3_last = port_last[e3_port];
    e3_aged = port_aged[e3_port];
    for (int k = 7; k >= 4; k--) begin
      if (e3_match[k]) begin
        e3_last = stage_time[k];
        e3_aged = 1'b0;
      end
    end
  end

  // Take the undertime of a departure at E7, else the stored word. A nearer departure in flight replaces it in the
  // arithmetic as it reaches E7.
  assign e3_undertime = e3_match[7] ? e7_undertime : port_undertime[e3_port];

  // Take the newest average idle already computed, else the stored word
  always_comb begin
    if (e3_match[6]) begin
      e3_avgidle = e6_avgidle;
    end else if (e3_match[7]) begin
      e3_avgidle = e7_avgidle;
    end else begin
      e3_avgidle = port_avgidle[e3_port];
    end
  end

  // Arithmetic from E3 on
  sch_estimator_math #(.ID_BITS(2)) u_math (
    .clk          (clk),
    .scan_en      (scan_en),
    .weight       (weight),
    .e3_valid     (stage_valid[3]),
    .e4_valid     (stage_valid[4]),
    .e5_valid     (stage_valid[5]),
    .e6_valid     (stage_valid[6]),
    .e7_valid     (stage_valid[7]),
    .e3_id        (stage_port[3]),
    .e4_id        (stage_port[4]),
    .e5_id        (stage_port[5]),
    .e6_id        (stage_port[6]),
    .e7_id        (stage_port[7]),
    .e3_time      (stage_time[3]),
    .e5_time      (stage_time[5]),
    .e6_time      (stage_time[6]),
    .e3_length    (e3_length),
    .e3_avgidle   (e3_avgidle),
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
