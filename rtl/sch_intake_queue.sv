// Intake queue for displaced reports

module sch_intake_queue #(
  parameter int LEAVES = 2048
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // Report from the input register
  input  logic        report_valid,
  input  logic [10:0] report_leaf,
  input  logic [13:0] report_length,
  input  logic [23:0] report_time,
  input  logic [7:1]  report_leaf_match,
  input  logic [7:1]  report_tenant_match,

  // Candidate for E0, oldest first
  output logic        candidate_valid,
  output logic [10:0] candidate_leaf,
  output logic [13:0] candidate_length,
  output logic [23:0] candidate_time,
  input  logic        issue,

  // Stages E1 to E7 that hold the candidate's leaf or tenant
  output logic [7:1]  candidate_leaf_match,
  output logic [7:1]  candidate_tenant_match,

  // Oldest queued report, for the sweep's check of departures in flight
  output logic        head_valid,
  output logic [10:0] head_leaf,

  output logic [2:0]  level,
  output logic        has_free_entry
);

  localparam int TENANT_SHIFT = $clog2(LEAVES / 256);

  logic [3:0][48:0] entry;
  logic [3:0][7:1]  entry_leaf_match;
  logic [3:0][7:1]  entry_tenant_match;
  logic             match_clk;
  logic [3:0]       leaf_issued;
  logic [3:0]       tenant_issued;
  logic             report_leaf_issued;
  logic             report_tenant_issued;
  logic [3:0]       head_word;
  logic [3:0]       head_match;
  logic [48:0]      head_entry;
  logic [7:1]       head_leaf_match;
  logic [7:1]       head_tenant_match;
  logic [1:0]       tail;
  logic             empty;
  logic [2:0]       level_next;
  logic             push;
  logic             pop;
  logic             entry_clk;

  // The queue head goes first, so reports stay in order
  assign candidate_valid = !empty | report_valid;

  // Select the head entry by one-hot pointers, one copy for the words and one for the stage matches, to split the
  // fan-out of the select
  always_comb begin
    head_entry        = '0;
    head_leaf_match   = '0;
    head_tenant_match = '0;
    for (int i = 0; i < 4; i++) begin
      head_entry        |= head_word[i] ? entry[i] : '0;
      head_leaf_match   |= head_match[i] ? entry_leaf_match[i] : '0;
      head_tenant_match |= head_match[i] ? entry_tenant_match[i] : '0;
    end
  end

  always_comb begin
    if (empty) begin
      {candidate_leaf, candidate_length, candidate_time} = {report_leaf, report_length, report_time};
      candidate_leaf_match   = report_leaf_match;
      candidate_tenant_match = report_tenant_match;
    end else begin
      {candidate_leaf, candidate_length, candidate_time} = head_entry;
      candidate_leaf_match   = head_leaf_match;
      candidate_tenant_match = head_tenant_match;
    end
  end

  assign head_valid = !empty;
  assign head_leaf  = head_entry[48:38];

  // Queue the new report unless it issues at once
  assign pop  = !empty & issue;
  assign push = report_valid & (!empty | !issue);

  assign level_next = level + {2'd0, push} - {2'd0, pop};

  // Register the empty and free flags from the next level, so that the candidate select starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_word      <= 4'b0001;
      head_match     <= 4'b0001;
      tail           <= '0;
      level          <= '0;
      empty          <= 1'b1;
      has_free_entry <= 1'b1;
    end else begin
      if (pop) begin
        head_word  <= {head_word[2:0], head_word[3]};
        head_match <= {head_match[2:0], head_match[3]};
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      level          <= level_next;
      empty          <= level_next == 3'd0;
      has_free_entry <= level_next != 3'd4;
    end
  end

  // Write every new report into the tail slot, which is free whenever the report does not stay. The enable then
  // does not wait for the issue decision.
  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (report_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry[tail] <= {report_leaf, report_length, report_time};
  end

  // Follow the stages that hold each waiting report's leaf and tenant as the pipeline moves on
  always_comb begin
    report_leaf_issued   = issue && candidate_leaf == report_leaf;
    report_tenant_issued = issue && candidate_leaf[TENANT_SHIFT +: 8] == report_leaf[TENANT_SHIFT +: 8];
    for (int i = 0; i < 4; i++) begin
      leaf_issued[i]   = issue && candidate_leaf == entry[i][48:38];
      tenant_issued[i] = issue && candidate_leaf[TENANT_SHIFT +: 8] == entry[i][38 + TENANT_SHIFT +: 8];
    end
  end

  sch_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (report_valid | !empty),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && tail == 2'(i)) begin
        entry_leaf_match[i]   <= {report_leaf_match[6:1], report_leaf_issued};
        entry_tenant_match[i] <= {report_tenant_match[6:1], report_tenant_issued};
      end else begin
        entry_leaf_match[i]   <= {entry_leaf_match[i][6:1], leaf_issued[i]};
        entry_tenant_match[i] <= {entry_tenant_match[i][6:1], tenant_issued[i]};
      end
    end
  end

endmodule
