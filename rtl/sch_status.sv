// Leaf, tenant and port status flags

module sch_status #(
  parameter int LEAVES = 2048
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [3:0]            pause,

  input  logic                  event_valid,
  input  logic [10:0]           event_leaf,
  input  logic                  event_set,
  input  logic                  backlog_valid,
  input  logic [10:0]           backlog_leaf,
  input  logic                  backlog_set,
  input  logic                  grant_valid,
  input  logic [10:0]           grant_leaf,

  input  logic                  upd_valid,
  input  logic [10:0]           upd_leaf,
  input  logic                  upd_leaf_under,
  input  logic [7:0]            upd_tenant,
  input  logic                  upd_tenant_under,
  input  logic [1:0]            upd_port,
  input  logic                  upd_port_under,

  input  logic                  react_leaf_valid,
  input  logic [10:0]           react_leaf,
  input  logic                  react_tenant_valid,
  input  logic [7:0]            react_tenant,
  input  logic [3:0]            react_port,

  input  logic                  cfg_leaf_valid,
  input  logic [10:0]           cfg_leaf,
  input  logic [1:0]            cfg_leaf_band,
  input  logic                  cfg_leaf_borrow,
  input  logic                  cfg_tenant_valid,
  input  logic [7:0]            cfg_tenant,
  input  logic [1:0]            cfg_tenant_port,
  input  logic                  cfg_tenant_borrow,

  output logic [LEAVES-1:0]     leaf_under,
  output logic [255:0]          tenant_under,
  output logic [LEAVES-1:0]     eligible,
  output logic [LEAVES-1:0]     borrowed,
  output logic [2*LEAVES-1:0]   band,
  output logic [511:0]          tenant_port,
  output logic [LEAVES/64-1:0]  group_backlogged
);

  localparam int GROUPS            = LEAVES / 64;
  localparam int GROUP_BITS        = $clog2(GROUPS);
  localparam int TENANTS_PER_GROUP = 256 / GROUPS;
  localparam int LEAVES_PER_TENANT = LEAVES / 256;

  // Port flags, and their next values for the tenant terms below
  logic [3:0] port_under;
  logic [3:0] port_under_next;
  logic       port_under_change;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (upd_valid && upd_port == 2'(p)) begin
        port_under_next[p] = upd_port_under;
      end else if (react_port[p]) begin
        port_under_next[p] = 1'b1;
      end else begin
        port_under_next[p] = port_under[p];
      end
    end
  end

  assign port_under_change = port_under_next != port_under;

  // Decode the granted leaf's place in its group once for all groups
  logic [63:0] grant_line;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      grant_line[i] = grant_leaf[5:0] == 6'(i);
    end
  end

  // Ignore events for leaves beyond the configured count
  logic event_hit;

  assign event_hit = event_valid & (32'(event_leaf) < LEAVES);

  // Gate the port flags while no writer is active
  logic status_clk;

  sch_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (event_hit | backlog_valid | start | upd_valid | react_leaf_valid | react_tenant_valid |
                  cfg_leaf_valid | cfg_tenant_valid | port_under_change | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      port_under <= '1;
    end else begin
      port_under <= port_under_next;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_BITS-1:0] group_index;

    assign group_index = GROUP_BITS'(g);

    // Decode the writers that touch this group
    logic event_here;
    logic backlog_here;
    logic grant_here;
    logic upd_here;
    logic react_here;
    logic cfg_here;
    logic upd_tenant_here;
    logic react_tenant_here;
    logic cfg_tenant_here;

    assign event_here        = event_hit & (event_leaf[GROUP_BITS+5:6] == group_index);
    assign backlog_here      = backlog_valid & (backlog_leaf[GROUP_BITS+5:6] == group_index);
    assign grant_here        = grant_valid & (grant_leaf[GROUP_BITS+5:6] == group_index);
    assign upd_here          = upd_valid & (upd_leaf[GROUP_BITS+5:6] == group_index);
    assign react_here        = react_leaf_valid & (react_leaf[GROUP_BITS+5:6] == group_index);
    assign cfg_here          = cfg_leaf_valid & (cfg_leaf[GROUP_BITS+5:6] == group_index);
    assign upd_tenant_here   = upd_valid &
                               (upd_tenant[7:8-GROUP_BITS] == group_index);
    assign react_tenant_here = react_tenant_valid &
                               (react_tenant[7:8-GROUP_BITS] == group_index);
    assign cfg_tenant_here   = cfg_tenant_valid &
                               (cfg_tenant[7:8-GROUP_BITS] == group_index);

    logic [63:0]                  backlogged_q;
    logic [63:0]                  newer_q;
    logic [63:0]                  under_q;
    logic [127:0]                 band_q;
    logic [63:0]                  borrow_q;
    logic [TENANTS_PER_GROUP-1:0] tenant_under_q;
    logic [2*TENANTS_PER_GROUP-1:0] tenant_port_q;
    logic [TENANTS_PER_GROUP-1:0] tenant_borrow_q;

    assign leaf_under[64*g +: 64]                                  = under_q;
    assign band[128*g +: 128]                                      = band_q;
    assign tenant_under[TENANTS_PER_GROUP*g +: TENANTS_PER_GROUP]  = tenant_under_q;
    assign tenant_port[2*TENANTS_PER_GROUP*g +: 2*TENANTS_PER_GROUP] = tenant_port_q;

    // Gate each flag group while nothing writes it
    logic backlog_clk;
    logic newer_clk;
    logic under_clk;
    logic cfg_clk;
    logic tenant_under_clk;
    logic tenant_cfg_clk;

    sch_clock_gate u_gate_backlog (
      .clk         (clk),
      .enable      (event_here | backlog_here | start | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (backlog_clk)
    );

    sch_clock_gate u_gate_newer (
      .clk         (clk),
      .enable      (event_here | grant_here | start | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (newer_clk)
    );

    sch_clock_gate u_gate_under (
      .clk         (clk),
      .enable      (upd_here | react_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (under_clk)
    );

    sch_clock_gate u_gate_cfg (
      .clk         (clk),
      .enable      (cfg_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    sch_clock_gate u_gate_tenant_under (
      .clk         (clk),
      .enable      (upd_tenant_here | react_tenant_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tenant_under_clk)
    );

    sch_clock_gate u_gate_tenant_cfg (
      .clk         (clk),
      .enable      (cfg_tenant_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tenant_cfg_clk)
    );

    // Next values of the leaf flags, a set of backlog winning over a clear and the estimator
    // over the sweep. A report's clear is ignored while an event has set the flag since the leaf's last grant,
    // because the report can describe the queue before the frame that the event announced.
    logic [63:0]  backlogged_next;
    logic [63:0]  newer_next;
    logic [63:0]  under_next;
    logic [127:0] band_next;
    logic [63:0]  borrow_next;

    always_comb begin
      for (int i = 0; i < 64; i++) begin
        logic sets;
        logic clears;
        logic event_sets;
        logic event_clears;
        logic granted;
        event_sets   = event_here & (event_leaf[5:0] == 6'(i)) & event_set;
        event_clears = event_here & (event_leaf[5:0] == 6'(i)) & ~event_set;
        granted      = grant_here & grant_line[i];
        sets   = event_sets | (backlog_here & (backlog_leaf[5:0] == 6'(i)) & backlog_set);
        clears = event_clears | (backlog_here & (backlog_leaf[5:0] == 6'(i)) & ~backlog_set & ~newer_q[i]);
        if (start) begin
          backlogged_next[i] = 1'b0;
        end else if (sets) begin
          backlogged_next[i] = 1'b1;
        end else if (clears) begin
          backlogged_next[i] = 1'b0;
        end else begin
          backlogged_next[i] = backlogged_q[i];
        end

        // Mark an event newer than the leaf's last grant
        if (start) begin
          newer_next[i] = 1'b0;
        end else if (event_sets) begin
          newer_next[i] = 1'b1;
        end else if (event_clears || granted) begin
          newer_next[i] = 1'b0;
        end else begin
          newer_next[i] = newer_q[i];
        end

        if (upd_here && upd_leaf[5:0] == 6'(i)) begin
          under_next[i] = upd_leaf_under;
        end else if (react_here && react_leaf[5:0] == 6'(i)) begin
          under_next[i] = 1'b1;
        end else begin
          under_next[i] = under_q[i];
        end

        if (cfg_here && cfg_leaf[5:0] == 6'(i)) begin
          band_next[2*i +: 2] = cfg_leaf_band;
          borrow_next[i]      = cfg_leaf_borrow;
        end else begin
          band_next[2*i +: 2] = band_q[2*i +: 2];
          borrow_next[i]      = borrow_q[i];
        end
      end
    end

    // Backlogged flags
    always_ff @(posedge backlog_clk) begin
      if (!rst_n) begin
        backlogged_q <= '0;
      end else begin
        backlogged_q <= backlogged_next;
      end
    end

    // Newer-event marks
    always_ff @(posedge newer_clk) begin
      if (!rst_n) begin
        newer_q <= '0;
      end else begin
        newer_q <= newer_next;
      end
    end

    // Underlimit flags
    always_ff @(posedge under_clk) begin
      if (!rst_n) begin
        under_q <= '1;
      end else begin
        under_q <= under_next;
      end
    end

    // Band and may-borrow copies
    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        band_q   <= '0;
        borrow_q <= '0;
      end else begin
        band_q   <= band_next;
        borrow_q <= borrow_next;
      end
    end

    // Tenant flags of this group
    localparam int LOCAL_BITS = 8 - GROUP_BITS;

    logic [TENANTS_PER_GROUP-1:0]   tenant_under_next;
    logic [TENANTS_PER_GROUP-1:0]   tenant_borrow_next;
    logic [2*TENANTS_PER_GROUP-1:0] tenant_port_next;

    always_comb begin
      for (int j = 0; j < TENANTS_PER_GROUP; j++) begin
        tenant_under_next[j]        = tenant_under_q[j];
        tenant_borrow_next[j]       = tenant_borrow_q[j];
        tenant_port_next[2*j +: 2]  = tenant_port_q[2*j +: 2];
        if (upd_tenant_here && upd_tenant[LOCAL_BITS-1:0] == LOCAL_BITS'(j)) begin
          tenant_under_next[j] = upd_tenant_under;
        end else if (react_tenant_here && react_tenant[LOCAL_BITS-1:0] == LOCAL_BITS'(j)) begin
          tenant_under_next[j] = 1'b1;
        end
        if (cfg_tenant_here && cfg_tenant[LOCAL_BITS-1:0] == LOCAL_BITS'(j)) begin
          tenant_borrow_next[j]      = cfg_tenant_borrow;
          tenant_port_next[2*j +: 2] = cfg_tenant_port;
        end
      end
    end

    always_ff @(posedge tenant_under_clk) begin
      if (!rst_n) begin
        tenant_under_q <= '1;
      end else begin
        tenant_under_q <= tenant_under_next;
      end
    end

    always_ff @(posedge tenant_cfg_clk) begin
      if (!rst_n) begin
        tenant_port_q   <= '0;
        tenant_borrow_q <= '0;
      end else begin
        tenant_port_q   <= tenant_port_next;
        tenant_borrow_q <= tenant_borrow_next;
      end
    end

    // Lending terms of the tenants, from the next flag values
    logic [TENANTS_PER_GROUP-1:0] tenant_lends_next;

    always_comb begin
      for (int j = 0; j < TENANTS_PER_GROUP; j++) begin
        tenant_lends_next[j] = tenant_under_next[j] |
                               (tenant_borrow_next[j] & port_under_next[tenant_port_next[2*j +: 2]]);
      end
    end

    // Register each tenant's pause term straight from the pause pins.
    // It changes at the edge that samples the pins, and the leaves take it with one gate,
    // so that no port broadcast reaches the pick. It and the eligibility below are kept
    // inverted, so that the kit's inverting flop outputs feed that gate directly.
    // The term matters only while a leaf of the group is backlogged, so its clock runs at every
    // edge after which one is. An enable formed from the pause pins missed their budget by 118 ps.
    // It has no reset: its clock runs at every edge of a reset, and after one it is read only through
    // a blocked flag that an event has cleared, at an edge that loaded the term as well. A reset term
    // put a gate between the pins and the mux, and the pause paths of layout r1 missed by 8 to 12 ps.
    logic                         closed_clk;
    logic [TENANTS_PER_GROUP-1:0] tenant_closed;

    sch_clock_gate u_gate_closed (
      .clk         (clk),
      .enable      ((|backlogged_q) | event_here | backlog_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (closed_clk)
    );

    always_ff @(posedge closed_clk) begin
      for (int j = 0; j < TENANTS_PER_GROUP; j++) begin
        tenant_closed[j] <= pause[tenant_port_next[2*j +: 2]];
      end
    end

    // Register, from the next flag values, which leaves are blocked apart from pause.
    // The pick then starts from a register instead of combining the flags itself.
    logic        blocked_clk;
    logic [63:0] blocked_q;

    sch_clock_gate u_gate_blocked (
      .clk         (clk),
      .enable      (event_here | backlog_here | start | upd_here | react_here | cfg_here |
                    upd_tenant_here | react_tenant_here | cfg_tenant_here | port_under_change | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (blocked_clk)
    );

    always_ff @(posedge blocked_clk) begin
      for (int i = 0; i < 64; i++) begin
        if (!rst_n) begin
          blocked_q[i] <= 1'b1;
        end else begin
          blocked_q[i] <= ~(backlogged_next[i] &
                            (under_next[i] | (borrow_next[i] & tenant_lends_next[i / LEAVES_PER_TENANT])));
        end
      end
    end

    // Eligibility
    always_comb begin
      for (int i = 0; i < 64; i++) begin
        eligible[64*g+i] = ~blocked_q[i] & ~tenant_closed[i / LEAVES_PER_TENANT];
        borrowed[64*g+i] = ~under_q[i];
      end
    end

    assign group_backlogged[g] = |backlogged_q;
  end

endmodule
