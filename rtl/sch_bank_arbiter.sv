// Bank port arbiter

module sch_bank_arbiter #(
  parameter int BANKS       = 27,
  parameter int SWEEP_BANKS = 18,

  // Bank of each sweep requester
  parameter logic [SWEEP_BANKS-1:0][4:0] SWEEP_BANK = '0
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // Estimator candidate and the banks that it reads
  input  logic                         candidate_valid,
  input  logic [BANKS-1:0]             candidate_need,
  output logic                         issue,
  output logic                         withhold,
  output logic [BANKS-1:0]             estimator_grant,

  // Core access
  input  logic                         access_request,
  input  logic [4:0]                   access_bank,
  output logic                         access_grant,

  // Sweep visits
  input  logic [SWEEP_BANKS-1:0]       sweep_request,
  output logic [SWEEP_BANKS-1:0]       sweep_grant,

  // Aging marks that have waited for a write port, each asking for a cycle with no issue
  input  logic [SWEEP_BANKS-1:0]       gap_request,

  input  logic                         queue_free
);

  logic [4:0]                  access_wait;
  logic [SWEEP_BANKS-1:0][4:0] sweep_wait;
  logic                        access_forced;
  logic [SWEEP_BANKS-1:0]      sweep_forced;
  logic [BANKS-1:0]            forced_bank;
  logic [BANKS-1:0]            access_bank_onehot;
  logic                        gap_forced;
  logic                        displaced;
  logic                        take_due;
  logic                        blocked;

  assign access_bank_onehot = BANKS'(1) << access_bank;

  // An access or visit that has waited 16 cycles takes the bank, while the queue can take the report
  assign access_forced = access_request & access_wait[4] & queue_free;

  always_comb begin
    forced_bank = access_forced ? access_bank_onehot : '0;
    for (int s = 0; s < SWEEP_BANKS; s++) begin
      sweep_forced[s] = sweep_request[s] & sweep_wait[s][4] & queue_free;
      if (sweep_forced[s]) begin
        forced_bank = forced_bank | (BANKS'(1) << SWEEP_BANK[s]);
      end
    end
  end

  // A gap request displaces the candidate, so that no estimator write-back falls in the cycle seven later and the
  // waiting marks can be written then. It is taken while the queue can take the report.
  assign gap_forced = (gap_request != '0) & queue_free;

  // Estimator first on every bank that is not forced. A displaced candidate still claims its other banks, so that
  // the address multiplexers need not wait for the issue decision.
  assign displaced       = candidate_valid && ((candidate_need & forced_bank) != '0 || gap_forced);
  assign issue           = candidate_valid & ~displaced;
  assign estimator_grant = candidate_valid ? candidate_need & ~forced_bank : '0;

  // Core access ahead of the sweep
  assign access_grant = access_request && (estimator_grant & access_bank_onehot) == '0;

  always_comb begin
    for (int s = 0; s < SWEEP_BANKS; s++) begin
      sweep_grant[s] = sweep_request[s] && !estimator_grant[SWEEP_BANK[s]] &&
                       !(access_grant && access_bank == SWEEP_BANK[s]);
    end
  end

  // Stop the grants while a take is due and the queue is full. Every grant is reported within 64 cycles, so the
  // reports then stop and the queue drains. The source may delay the gap that a single withheld grant leaves.
  always_comb begin
    take_due = (access_request & access_wait[4]) | (gap_request != '0);
    for (int s = 0; s < SWEEP_BANKS; s++) begin
      take_due = take_due | (sweep_request[s] & sweep_wait[s][4]);
    end
  end

  assign blocked = take_due & ~queue_free;

  // Withhold one grant for each displaced report, and every grant while blocked
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      withhold <= 1'b0;
    end else begin
      withhold <= displaced | blocked;
    end
  end

  // Count waiting cycles up to 16, with the counters gated while nothing waits
  logic wait_clk;

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access_request | (|sweep_request) | (access_wait != '0) | (sweep_wait != '0) | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (!rst_sync_n) begin
      access_wait <= '0;
      sweep_wait  <= '0;
    end else begin
      if (!access_request || access_grant) begin
        access_wait <= '0;
      end else if (!access_wait[4]) begin
        access_wait <= access_wait + 5'd1;
      end
      for (int s = 0; s < SWEEP_BANKS; s++) begin
        if (!sweep_request[s] || sweep_grant[s]) begin
          sweep_wait[s] <= '0;
        end else if (!sweep_wait[s][4]) begin
          sweep_wait[s] <= sweep_wait[s] + 5'd1;
        end
      end
    end
  end

endmodule
