// Port configuration and state registers

module sch_port_state (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [23:0]      now,

  // Estimator write-back at E7
  input  logic             write_valid,
  input  logic [1:0]       write_port,
  input  logic [14:0]      write_avgidle,
  input  logic [23:0]      write_last,
  input  logic [23:0]      write_undertime,

  // Configuration word from the core access
  input  logic             config_write,
  input  logic [1:0]       config_port,
  input  logic [26:0]      config_low_word,
  input  logic [14:0]      config_minidle_word,
  input  logic [14:0]      config_maxidle_word,

  // Departures in flight, by port
  input  logic [8:3]       stage_valid,
  input  logic [8:3][1:0]  stage_port,

  // Words for the estimator and for reads
  output logic [3:0][63:0] config_data,
  output logic [3:0][63:0] state_data,
  output logic [3:0][14:0] port_avgidle,
  output logic [3:0][23:0] port_last,
  output logic [3:0]       port_aged,
  output logic [3:0][23:0] port_undertime,
  output logic [3:0][23:0] port_invrate,
  output logic [3:0][14:0] port_minidle,
  output logic [3:0][14:0] port_maxidle,

  // Ports whose undertime has passed
  output logic [3:0]       react_port
);

  logic [3:0][26:0] config_low;
  logic [3:0][14:0] config_minidle;
  logic [3:0][14:0] config_maxidle;
  logic [3:0][23:0] undertime;
  logic [3:0]       in_flight;
  logic [3:0]       passed;
  logic [3:0]       old;
  logic [3:0]       mark;
  logic [3:0]       mark_pending;
  logic             config_clk;
  logic             state_clk;

  // Check every port in every cycle
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_flight[p] = 1'b0;
      for (int k = 3; k <= 8; k++) begin
        if (stage_valid[k] && stage_port[k] == 2'(p)) begin
          in_flight[p] = 1'b1;
        end
      end
      passed[p] = 24'(now - undertime[p]) < 24'h80_0000;
      old[p]    = 24'(now - port_last[p]) >= 24'h40_0000;
      mark[p]   = enable && old[p] && !in_flight[p] && !port_aged[p];
    end
  end

  // Mark an old port one cycle after the compare, which keeps the compare off the clock gate's enable
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mark_pending <= '0;
    end else begin
      mark_pending <= mark;
    end
  end

  // Clock the words only when they change, and during reset
  sch_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  sch_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (write_valid | (|mark_pending) | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Store a configuration word whole
  always_ff @(posedge config_clk) begin
    if (!rst_sync_n) begin
      config_low     <= '0;
      config_minidle <= '0;
      config_maxidle <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (config_write && config_port == 2'(p)) begin
          config_low[p]     <= config_low_word;
          config_minidle[p] <= config_minidle_word;
          config_maxidle[p] <= config_maxidle_word;
        end
      end
    end
  end

  // Write back a departure, else mark an old entry
  always_ff @(posedge state_clk) begin
    if (!rst_sync_n) begin
      port_avgidle <= '0;
      port_last    <= '0;
      undertime    <= '0;
      port_aged    <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (write_valid && write_port == 2'(p)) begin
          port_avgidle[p] <= write_avgidle;
          port_last[p]    <= write_last;
          undertime[p]    <= write_undertime;
          port_aged[p]    <= 1'b0;
        end else if (mark_pending[p] && !in_flight[p]) begin
          port_aged[p] <= 1'b1;
        end
      end
    end
  end

  // Drop the result while the port has a departure in flight
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      react_port <= '0;
    end else begin
      react_port <= {4{enable}} & passed & ~in_flight;
    end
  end

  // Words as read
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_invrate[p] = config_low[p][23:0];
      port_minidle[p] = config_minidle[p];
      port_maxidle[p] = config_maxidle[p];
      config_data[p]  = {1'b0, config_maxidle[p], 1'b0, config_minidle[p], 5'd0, config_low[p]};
      state_data[p]   = {port_aged[p], undertime[p], port_last[p], port_avgidle[p]};
      port_undertime[p] = undertime[p];
    end
  end

endmodule
