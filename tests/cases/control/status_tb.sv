// Status flags unit test

module status_tb #(
  parameter int LEAVES = 1024
);

  localparam int GROUPS            = LEAVES / 64;
  localparam int LEAVES_PER_TENANT = LEAVES / 256;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 start = 1'b0;
  logic [3:0]           pause = '0;
  logic                 event_valid = 1'b0;
  logic [10:0]          event_leaf = '0;
  logic                 event_set = 1'b0;
  logic                 backlog_valid = 1'b0;
  logic [10:0]          backlog_leaf = '0;
  logic                 backlog_set = 1'b0;
  logic                 upd_valid = 1'b0;
  logic [10:0]          upd_leaf = '0;
  logic                 upd_leaf_under = 1'b0;
  logic [7:0]           upd_tenant = '0;
  logic                 upd_tenant_under = 1'b0;
  logic [1:0]           upd_port = '0;
  logic                 upd_port_under = 1'b0;
  logic                 react_leaf_valid = 1'b0;
  logic [10:0]          react_leaf = '0;
  logic                 react_tenant_valid = 1'b0;
  logic [7:0]           react_tenant = '0;
  logic [3:0]           react_port = '0;
  logic                 cfg_leaf_valid = 1'b0;
  logic [10:0]          cfg_leaf = '0;
  logic [1:0]           cfg_leaf_band = '0;
  logic                 cfg_leaf_borrow = 1'b0;
  logic                 cfg_tenant_valid = 1'b0;
  logic [7:0]           cfg_tenant = '0;
  logic [1:0]           cfg_tenant_port = '0;
  logic                 cfg_tenant_borrow = 1'b0;
  logic [LEAVES-1:0]    leaf_under;
  logic [255:0]         tenant_under;
  logic [LEAVES-1:0]    eligible;
  logic [LEAVES-1:0]    borrowed;
  logic [2*LEAVES-1:0]  band;
  logic [511:0]         tenant_port;
  logic [GROUPS-1:0]    group_backlogged;

  sch_status #(.LEAVES(LEAVES)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .start              (start),
    .pause              (pause),
    .event_valid        (event_valid),
    .event_leaf         (event_leaf),
    .event_set          (event_set),
    .backlog_valid      (backlog_valid),
    .backlog_leaf       (backlog_leaf),
    .backlog_set        (backlog_set),
    .upd_valid          (upd_valid),
    .upd_leaf           (upd_leaf),
    .upd_leaf_under     (upd_leaf_under),
    .upd_tenant         (upd_tenant),
    .upd_tenant_under   (upd_tenant_under),
    .upd_port           (upd_port),
    .upd_port_under     (upd_port_under),
    .react_leaf_valid   (react_leaf_valid),
    .react_leaf         (react_leaf),
    .react_tenant_valid (react_tenant_valid),
    .react_tenant       (react_tenant),
    .react_port         (react_port),
    .cfg_leaf_valid     (cfg_leaf_valid),
    .cfg_leaf           (cfg_leaf),
    .cfg_leaf_band      (cfg_leaf_band),
    .cfg_leaf_borrow    (cfg_leaf_borrow),
    .cfg_tenant_valid   (cfg_tenant_valid),
    .cfg_tenant         (cfg_tenant),
    .cfg_tenant_port    (cfg_tenant_port),
    .cfg_tenant_borrow  (cfg_tenant_borrow),
    .leaf_under         (leaf_under),
    .tenant_under       (tenant_under),
    .eligible           (eligible),
    .borrowed           (borrowed),
    .band               (band),
    .tenant_port        (tenant_port),
    .group_backlogged   (group_backlogged)
  );

  always #5 clk = ~clk;

  // Reference flags, written from the interface description
  logic [LEAVES-1:0]   model_backlogged;
  logic [LEAVES-1:0]   model_under;
  logic [2*LEAVES-1:0] model_band;
  logic [LEAVES-1:0]   model_borrow;
  logic [255:0]        model_tenant_under;
  logic [255:0]        model_tenant_borrow;
  logic [511:0]        model_tenant_port;
  logic [3:0]          model_port_under;
  logic [3:0]          model_paused;
  int                  errors;
  int                  eligible_count;

  task automatic model_reset();
    model_backlogged    = '0;
    model_under         = '1;
    model_band          = '0;
    model_borrow        = '0;
    model_tenant_under  = '1;
    model_tenant_borrow = '0;
    model_tenant_port   = '0;
    model_port_under    = '1;
    model_paused        = '0;
  endtask

  // Apply the inputs sampled at a rising edge
  task automatic model_edge();
    if (start) begin
      model_backlogged = '0;
    end else begin
      logic [LEAVES-1:0] sets;
      logic [LEAVES-1:0] clears;
      sets   = '0;
      clears = '0;
      if (event_valid && event_leaf < LEAVES) begin
        sets[event_leaf]   = event_set;
        clears[event_leaf] = ~event_set;
      end
      if (backlog_valid) begin
        sets[backlog_leaf]   = sets[backlog_leaf] | backlog_set;
        clears[backlog_leaf] = clears[backlog_leaf] | ~backlog_set;
      end
      model_backlogged = sets | (model_backlogged & ~clears);
    end
    if (react_leaf_valid) begin
      model_under[react_leaf] = 1'b1;
    end
    if (react_tenant_valid) begin
      model_tenant_under[react_tenant] = 1'b1;
    end
    model_port_under = model_port_under | react_port;
    if (upd_valid) begin
      model_under[upd_leaf]          = upd_leaf_under;
      model_tenant_under[upd_tenant] = upd_tenant_under;
      model_port_under[upd_port]     = upd_port_under;
    end
    if (cfg_leaf_valid) begin
      model_band[2*cfg_leaf +: 2] = cfg_leaf_band;
      model_borrow[cfg_leaf]      = cfg_leaf_borrow;
    end
    if (cfg_tenant_valid) begin
      model_tenant_port[2*cfg_tenant +: 2] = cfg_tenant_port;
      model_tenant_borrow[cfg_tenant]      = cfg_tenant_borrow;
    end
    model_paused = pause;
  endtask

  // Compare every output with the eligibility rule
  task automatic check();
    for (int i = 0; i < LEAVES; i++) begin
      int   tenant;
      int   port;
      logic expected;
      tenant   = i / LEAVES_PER_TENANT;
      port     = int'(model_tenant_port[2*tenant +: 2]);
      expected = model_backlogged[i] & ~model_paused[port] &
                 (model_under[i] |
                  (model_borrow[i] & model_tenant_under[tenant]) |
                  (model_borrow[i] & model_tenant_borrow[tenant] & model_port_under[port]));
      if (eligible[i] !== expected) begin
        if (errors < 10) begin
          $error("leaf %0d eligible %b, expected %b", i, eligible[i], expected);
        end
        errors++;
      end
      eligible_count += int'(expected);
    end
    if (borrowed !== ~model_under || leaf_under !== model_under || band !== model_band ||
        tenant_under !== model_tenant_under || tenant_port !== model_tenant_port) begin
      if (errors < 10) begin
        $error("flag copies differ from the reference");
      end
      errors++;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_backlogged[g] !== (|model_backlogged[64*g +: 64])) begin
        if (errors < 10) begin
          $error("group %0d backlogged flag differs", g);
        end
        errors++;
      end
    end
  endtask

  // Pick a leaf, often inside the first group so that writers meet
  function automatic logic [10:0] some_leaf();
    if ($urandom % 4 == 0) begin
      return 11'($urandom % 64);
    end
    return 11'($urandom % LEAVES);
  endfunction

  // Drive random writers at the falling edge
  task automatic drive(input int set_percent);
    start              = ($urandom % 4000) == 0;
    if ($urandom % 16 == 0) begin
      pause = 4'($urandom);
    end
    event_valid        = $urandom % 2;
    event_leaf         = ($urandom % 32 == 0) ? 11'($urandom) : some_leaf();
    event_set          = ($urandom % 100) < set_percent;
    backlog_valid      = ($urandom % 3) == 0;
    backlog_leaf       = ($urandom % 2) ? event_leaf % 11'(LEAVES) : some_leaf();
    backlog_set        = ($urandom % 100) < set_percent;
    upd_valid          = $urandom % 2;
    upd_leaf           = some_leaf();
    upd_leaf_under     = ($urandom % 3) != 0;
    upd_tenant         = ($urandom % 2) ? 8'($urandom % 32) : 8'($urandom);
    upd_tenant_under   = $urandom % 2;
    upd_port           = 2'($urandom);
    upd_port_under     = ($urandom % 4) != 0;
    react_leaf_valid   = ($urandom % 3) == 0;
    react_leaf         = ($urandom % 2) ? upd_leaf : some_leaf();
    react_tenant_valid = ($urandom % 3) == 0;
    react_tenant       = ($urandom % 2) ? upd_tenant : 8'($urandom);
    react_port         = ($urandom % 8 == 0) ? 4'($urandom) : 4'd0;
    cfg_leaf_valid     = ($urandom % 3) == 0;
    cfg_leaf           = some_leaf();
    cfg_leaf_band      = 2'($urandom);
    cfg_leaf_borrow    = $urandom % 2;
    cfg_tenant_valid   = ($urandom % 6) == 0;
    cfg_tenant         = ($urandom % 2) ? 8'($urandom % 32) : 8'($urandom);
    cfg_tenant_port    = 2'($urandom);
    cfg_tenant_borrow  = $urandom % 2;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      model_edge();
    end
  end

  initial begin
    errors         = 0;
    eligible_count = 0;
    model_reset();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Random writers, first mostly setting backlog, then balanced
    $display("status: random writers");
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      check();
      drive(cycle < 10000 ? 80 : 50);
    end

    // Reset in mid-traffic
    $display("status: reset in mid-traffic");
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(negedge clk);
      check();
      drive(70);
    end

    $display("status: %0d eligible leaf-cycles checked", eligible_count);
    if (errors == 0) begin
      $display("status: PASS");
    end else begin
      $display("status: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
