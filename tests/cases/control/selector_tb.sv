// Selector unit test

module selector_tb #(
  parameter int LEAVES = 1024
);

  localparam int GROUPS            = LEAVES / 64;
  localparam int LEAVES_PER_TENANT = LEAVES / 256;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [LEAVES-1:0]    eligible = '0;
  logic [LEAVES-1:0]    borrowed = '0;
  logic [2*LEAVES-1:0]  band = '0;
  logic [511:0]         tenant_port = '0;
  logic [GROUPS-1:0]    group_backlogged;
  logic                 grant_allowed = 1'b0;
  logic                 grant_fire;
  logic                 grant_valid;
  logic [13:0]          grant_data;

  sch_selector #(.LEAVES(LEAVES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .eligible         (eligible),
    .borrowed         (borrowed),
    .band             (band),
    .tenant_port      (tenant_port),
    .group_backlogged (group_backlogged),
    .grant_allowed    (grant_allowed),
    .grant_fire       (grant_fire),
    .grant_valid      (grant_valid),
    .grant_data       (grant_data)
  );

  always #5 clk = ~clk;

  // Treat every eligible leaf as backlogged
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_backlogged[g] = |eligible[64*g +: 64];
    end
  end

  // Flags as they stood after the last edges, newest first. A value driven at a falling edge
  // stands for the flag registers after the rising edge before it.
  logic [LEAVES-1:0]   eligible_history [6];
  logic [2*LEAVES-1:0] band_history [6];
  logic                allowed_history [6];
  int                  last_leaf [4];
  int                  stable_cycles;
  int                  errors;
  int                  grants;
  int                  skipped;
  int                  grant_count [LEAVES];
  logic                checking;
  logic                strict;

  function automatic int band_of(input logic [2*LEAVES-1:0] bands, input int leaf);
    return int'(bands[2*leaf +: 2]);
  endfunction

  // Expected next leaf of the highest band, or -1
  function automatic int expected_leaf(input logic [LEAVES-1:0] flags,
                                       input logic [2*LEAVES-1:0] bands,
                                       output int served);
    served = -1;
    for (int b = 0; b < 4 && served < 0; b++) begin
      for (int i = 0; i < LEAVES; i++) begin
        if (flags[i] && band_of(bands, i) == b) begin
          served = b;
        end
      end
    end
    if (served < 0) begin
      return -1;
    end
    for (int step = 1; step <= LEAVES; step++) begin
      int leaf;
      leaf = (last_leaf[served] + step) % LEAVES;
      if (flags[leaf] && band_of(bands, leaf) == served) begin
        return leaf;
      end
    end
    return -1;
  endfunction

  // Check the grant after the last edge against the flags of two edges before
  task automatic check_grant();
    begin
      int served;
      int expected;
      int leaf;
      expected = expected_leaf(eligible_history[1], band_history[1], served);
      leaf     = int'(grant_data[10:0]);
      if (!allowed_history[0] || expected < 0) begin
        if (grant_valid || grant_data != 14'd0) begin
          $error("grant %0d presented with nothing to grant", leaf);
          errors++;
        end
      end else if (!grant_valid) begin
        skipped++;
        if (stable_cycles >= 3 || strict) begin
          $error("no grant while leaf %0d was eligible", expected);
          errors++;
        end
      end else begin
        if (!eligible_history[1][leaf] || band_of(band_history[1], leaf) != served) begin
          $error("grant to leaf %0d, not eligible in band %0d", leaf, served);
          errors++;
        end else if (stable_cycles >= 3 && leaf != expected) begin
          $error("grant to leaf %0d, expected %0d after %0d", leaf, expected, last_leaf[served]);
          errors++;
        end
        if (grant_data[12:11] != tenant_port[2*(leaf/LEAVES_PER_TENANT) +: 2]) begin
          $error("grant to leaf %0d carries port %0d", leaf, grant_data[12:11]);
          errors++;
        end
        if (grant_data[13] != borrowed[leaf]) begin
          $error("grant to leaf %0d carries borrowed %0d", leaf, grant_data[13]);
          errors++;
        end
        last_leaf[served] = leaf;
        grant_count[leaf]++;
        grants++;
      end
    end
  endtask

  // Check, keep the history and drive the next flags, all at the falling edge
  task automatic step(input logic [LEAVES-1:0] next_eligible, input logic [2*LEAVES-1:0] next_band,
                      input logic next_allowed);
    @(negedge clk);
    if (rst_n && checking) begin
      check_grant();
    end
    for (int i = 5; i > 0; i--) begin
      eligible_history[i] = eligible_history[i-1];
      band_history[i]     = band_history[i-1];
      allowed_history[i]  = allowed_history[i-1];
    end
    eligible_history[0] = next_eligible;
    band_history[0]     = next_band;
    allowed_history[0]  = next_allowed;
    // Count the stable edges behind the flags that the next check uses
    if (eligible_history[1] != eligible_history[2] || band_history[1] != band_history[2]) begin
      stable_cycles = 0;
    end else begin
      stable_cycles++;
    end
    eligible      = next_eligible;
    band          = next_band;
    grant_allowed = next_allowed;
  endtask

  task automatic hold(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(eligible_history[0], band_history[0], allowed_history[0]);
    end
  endtask

  task automatic clear_counts();
    for (int i = 0; i < LEAVES; i++) begin
      grant_count[i] = 0;
    end
    grants  = 0;
    skipped = 0;
  endtask

  logic [LEAVES-1:0]   pattern;
  logic [2*LEAVES-1:0] bands;

  initial begin
    errors   = 0;
    checking = 1'b0;
    strict   = 1'b0;
    for (int b = 0; b < 4; b++) begin
      last_leaf[b] = LEAVES - 1;
    end
    for (int i = 0; i < 6; i++) begin
      eligible_history[i] = '0;
      band_history[i]     = '0;
      allowed_history[i]  = 1'b0;
    end
    stable_cycles = 0;
    clear_counts();
    for (int t = 0; t < 256; t++) begin
      tenant_port[2*t +: 2] = 2'(t % 4);
    end
    for (int i = 0; i < LEAVES; i++) begin
      borrowed[i] = (i % 3) == 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    // Stable rotation over groups
    $display("selector: stable rotation over several groups");
    pattern = '0;
    bands   = '0;
    for (int i = 0; i < LEAVES; i += 37) begin
      pattern[i] = 1'b1;
    end
    step(pattern, bands, 1'b1);
    hold(4);
    clear_counts();
    hold(3 * ((LEAVES + 36) / 37));
    for (int i = 0; i < LEAVES; i++) begin
      if (pattern[i] && grant_count[i] != 3) begin
        $error("leaf %0d got %0d grants in three rounds", i, grant_count[i]);
        errors++;
      end
    end

    // Uneven groups, one leaf in group 0 and all 64 of group 1
    $display("selector: uneven groups");
    pattern      = '0;
    pattern[5]   = 1'b1;
    pattern[127:64] = '1;
    step(pattern, bands, 1'b1);
    hold(4);
    clear_counts();
    hold(2 * 65);
    for (int i = 0; i < LEAVES; i++) begin
      if (grant_count[i] != (pattern[i] ? 2 : 0)) begin
        $error("leaf %0d got %0d grants in two rounds", i, grant_count[i]);
        errors++;
      end
    end

    // Group 1 fills one leaf a cycle, at several phases, beside leaf 0 alone in group 0
    $display("selector: uneven groups, filled one leaf a cycle");
    for (int phase = 0; phase < 4; phase++) begin
      for (int every = 1; every <= 2; every++) begin
        pattern = '0;
        step(pattern, bands, 1'b1);
        hold(4 + phase);
        pattern[0] = 1'b1;
        step(pattern, bands, 1'b1);
        for (int i = 64; i < 128; i++) begin
          pattern[i] = i != 70;
          step(pattern, bands, 1'b1);
          hold(every - 1);
        end
        hold(4);
        clear_counts();
        hold(3 * 64);
        for (int i = 0; i < 128; i++) begin
          if (grant_count[i] != (pattern[i] ? 3 : 0)) begin
            $error("leaf %0d got %0d grants in three rounds", i, grant_count[i]);
            errors++;
          end
        end
      end
    end

    // One group holds the whole band, with a wrap in every round
    $display("selector: one group, wrapping");
    pattern     = '0;
    pattern[3]  = 1'b1;
    pattern[5]  = 1'b1;
    step(pattern, bands, 1'b1);
    hold(40);

    // Leaves 3 and 5 on port 0 and 12 on port 1, then port 1 pauses
    $display("selector: eligibility change inside one group");
    pattern     = '0;
    pattern[3]  = 1'b1;
    pattern[5]  = 1'b1;
    pattern[12] = 1'b1;
    tenant_port[2*1 +: 2] = 2'd1;
    step(pattern, bands, 1'b1);
    hold(30);
    pattern[12] = 1'b0;
    step(pattern, bands, 1'b1);
    hold(4);
    clear_counts();
    hold(40);
    if (grant_count[3] != 20 || grant_count[5] != 20) begin
      $error("after the pause leaves 3 and 5 got %0d and %0d grants", grant_count[3], grant_count[5]);
      errors++;
    end

    // A single eligible leaf takes every grant
    $display("selector: single leaf");
    pattern       = '0;
    pattern[1000] = 1'b1;
    step(pattern, bands, 1'b1);
    hold(4);
    clear_counts();
    hold(20);
    if (grant_count[1000] != 20) begin
      $error("single leaf got %0d of 20 grants", grant_count[1000]);
      errors++;
    end

    // Strict priority over bands
    $display("selector: bands");
    pattern = '0;
    for (int i = 0; i < LEAVES; i += 101) begin
      pattern[i] = 1'b1;
      bands[2*i +: 2] = 2'(i % 4);
    end
    step(pattern, bands, 1'b1);
    hold(60);
    for (int i = 0; i < LEAVES; i += 101) begin
      if (bands[2*i +: 2] == 2'd0) begin
        pattern[i] = 1'b0;
      end
    end
    step(pattern, bands, 1'b1);
    hold(60);

    // Grants held back
    $display("selector: grants not allowed");
    step(pattern, bands, 1'b0);
    hold(10);
    step(pattern, bands, 1'b1);
    hold(10);

    // Leaves that join between the pointer and the last grant, at every phase
    $display("selector: leaves join behind the last grant");
    bands = '0;
    for (int phase = 0; phase < 6; phase++) begin
      pattern     = '0;
      pattern[10] = 1'b1;
      pattern[40] = 1'b1;
      step(pattern, bands, 1'b1);
      hold(8 + phase);
      pattern[20] = 1'b1;
      pattern[30] = 1'b1;
      step(pattern, bands, 1'b1);
      hold(20);
    end

    // Leaves that only leave never cost a grant
    $display("selector: leaves leave, no grant lost");
    for (int round = 0; round < 20; round++) begin
      int base;
      base    = int'($urandom % GROUPS) * 64;
      pattern = '0;
      for (int i = base; i < base + 128 && i < LEAVES; i++) begin
        pattern[i] = ($urandom % 3) == 0;
      end
      strict = 1'b0;
      step(pattern, bands, 1'b1);
      hold(6);
      strict = 1'b1;
      for (int change = 0; change < 30; change++) begin
        logic [LEAVES-1:0] earlier;
        earlier = pattern;
        for (int i = base; i < base + 128 && i < LEAVES; i++) begin
          if (($urandom % 8) == 0) begin
            pattern[i] = 1'b0;
          end
        end
        // Keep the lowest leaf when all would go, so that no leaf joins
        if (pattern == '0) begin
          pattern = earlier & (~earlier + 1'b1);
        end
        step(pattern, bands, 1'b1);
        hold(int'($urandom % 3));
      end
      hold(6);
    end
    strict = 1'b0;

    // Random eligibility with stable stretches, spread out or packed into few groups
    $display("selector: random changes");
    clear_counts();
    for (int round = 0; round < 400; round++) begin
      int kind;
      int base;
      kind    = int'($urandom % 3);
      base    = int'($urandom % GROUPS) * 64;
      pattern = '0;
      for (int i = 0; i < LEAVES; i++) begin
        bands[2*i +: 2] = 2'($urandom % 2);
        if (kind == 0) begin
          pattern[i] = ($urandom % 64) == 0;
        end else if (kind == 1 && i >= base && i < base + 128) begin
          pattern[i] = ($urandom % 4) == 0;
        end else if (kind == 2 && i >= base && i < base + 64) begin
          pattern[i] = ($urandom % 16) == 0;
        end
      end
      step(pattern, bands, ($urandom % 8) != 0);
      hold(int'($urandom % 10));
    end
    $display("selector: %0d grants in the random changes, %0d cycles without a grant while a leaf was eligible",
             grants, skipped);

    checking = 1'b0;
    if (errors == 0) begin
      $display("selector: PASS");
    end else begin
      $display("selector: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $error("selector: watchdog");
    $finish;
  end

endmodule
