// Grant selector

module sch_selector #(
  parameter int LEAVES = 2048
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [LEAVES-1:0]     eligible,
  input  logic [LEAVES-1:0]     borrowed,
  input  logic [2*LEAVES-1:0]   band,
  input  logic [511:0]          tenant_port,
  input  logic [LEAVES/64-1:0]  group_backlogged,

  input  logic                  grant_allowed,
  output logic                  grant_fire,

  output logic                  grant_valid,
  output logic [13:0]           grant_data
);

  localparam int GROUPS     = LEAVES / 64;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int TENANTS    = 256 / GROUPS;
  localparam int LEAF_BITS  = GROUP_BITS + 6;

  // Per-band pointers to the last granted leaf, and the values the picks were made with
  logic [LEAF_BITS-1:0] pointer [4];
  logic [LEAF_BITS-1:0] pointer_before [4];
  logic [GROUPS-1:0]    pointer_hot [4];
  logic [GROUPS-1:0]    pointer_before_hot [4];
  logic [GROUPS-1:0]    group_above [4];
  logic [63:0]          leaf_above [4];

  logic                 selector_clk;

  // Group picks
  logic [3:0] band_hot      [GROUPS];
  logic       first_wrapped [GROUPS];
  logic [5:0] first_offset  [GROUPS];
  logic [2:0] first_data    [GROUPS];
  logic       second_valid  [GROUPS];
  logic [5:0] second_offset [GROUPS];
  logic [2:0] second_data   [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0] holds_pointer;

    for (genvar b = 0; b < 4; b++) begin : g_band
      assign holds_pointer[b] = pointer_hot[b][g];
    end

    sch_group_pick #(
      .TENANTS (TENANTS)
    ) u_pick (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .eligible      (eligible[64*g +: 64]),
      .borrowed      (borrowed[64*g +: 64]),
      .band          (band[128*g +: 128]),
      .tenant_port   (tenant_port[2*TENANTS*g +: 2*TENANTS]),
      .backlogged    (group_backlogged[g]),
      .pointer_above ({leaf_above[3], leaf_above[2], leaf_above[1], leaf_above[0]}),
      .holds_pointer (holds_pointer),
      .band_hot      (band_hot[g]),
      .first_wrapped (first_wrapped[g]),
      .first_offset  (first_offset[g]),
      .first_data    (first_data[g]),
      .second_valid  (second_valid[g]),
      .second_offset (second_offset[g]),
      .second_data   (second_data[g])
    );
  end

  // Groups above the lowest one of a vector, through a log-depth prefix
  function automatic logic [GROUPS-1:0] above_lowest(input logic [GROUPS-1:0] vector);
    logic [GROUPS-1:0] below;
    below = {vector[GROUPS-2:0], 1'b0};
    for (int step = 1; step < GROUPS; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  // Leaves above an offset
  function automatic logic [63:0] above_offset(input logic [5:0] offset);
    logic [63:0] above;
    for (int i = 0; i < 64; i++) begin
      above[i] = 6'(i) > offset;
    end
    return above;
  endfunction

  // Pick a group and a leaf for every band.
  // A pick was made one grant earlier, from the pointer before the last grant. The pointer
  // now sits at that reference, between it and the first leaf, on the first leaf, or between
  // the first and the second leaf, and the next leaf is then known. Any other place follows a
  // change of eligibility. The group then grants its second leaf again if the pointer sits on
  // it. Otherwise the band moves on to another group, or gives the cycle up, so that the next
  // pick starts from the pointer.
  // A band moves on only to a group whose first registered leaf is its lowest one, which always
  // holds while eligibility is steady. Moving on to any other group can lock two groups into
  // alternating grants, so such a group is passed over, and the current group wraps round
  // once more when no other group is left.
  // The pick of the group that holds the pointer is selected first and placed against the
  // pointer once. The next group's leaf is selected meanwhile, and whether the band stays in
  // its current group only picks between the two.
  logic [3:0]           band_any;
  logic [3:0]           band_idle;
  logic [GROUPS-1:0]    band_select [4];
  logic [LEAF_BITS+2:0] band_choice [4];
  logic [GROUPS-1:0]    band_group_above [4];
  logic [63:0]          band_leaf_above [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [GROUPS-1:0]     member;
      logic [GROUPS-1:0]     current_hot;
      logic [GROUPS-1:0]     others;
      logic [GROUPS-1:0]     higher;
      logic [GROUPS-1:0]     next_hot;
      logic [GROUPS-1:0]     next_above;
      logic [GROUPS-1:0]     wrapped;
      logic [5:0]            position;
      logic                  any_higher;
      logic                  same;
      logic                  past_reference;
      logic                  current_member;
      logic                  current_wrapped;
      logic [8:0]            current_first;
      logic                  current_second_valid;
      logic [8:0]            current_second;
      logic                  below_first;
      logic                  on_first;
      logic                  on_second;
      logic                  below_second;
      logic                  early;
      logic                  lost;
      logic                  idle;
      logic                  stays;
      logic [8:0]            current_choice;
      logic [8:0]            next_choice;
      logic [GROUP_BITS-1:0] next_group;
      logic                  can_move;
      logic                  use_current;

      for (int g = 0; g < GROUPS; g++) begin
        wrapped[g]     = first_wrapped[g];
        member[g]      = band_hot[g][b];
        current_hot[g] = pointer_hot[b][g];
        higher[g]      = group_above[b][g];
      end

      // Select the pick of the current group
      current_member       = 1'b0;
      current_wrapped      = 1'b0;
      current_first        = '0;
      current_second_valid = 1'b0;
      current_second       = '0;
      for (int g = 0; g < GROUPS; g++) begin
        current_member       = current_member | (member[g] & current_hot[g]);
        current_wrapped      = current_wrapped | (wrapped[g] & current_hot[g]);
        current_first        = current_first | ({first_data[g], first_offset[g]} & {9{current_hot[g]}});
        current_second_valid = current_second_valid | (second_valid[g] & current_hot[g]);
        current_second       = current_second | ({second_data[g], second_offset[g]} & {9{current_hot[g]}});
      end

      // Place the pointer against it
      position       = pointer[b][5:0];
      same           = pointer[b] == pointer_before[b];
      past_reference = (|(pointer_before_hot[b] & current_hot)) & (position > pointer_before[b][5:0]);
      below_first    = position < current_first[5:0];
      on_first       = position == current_first[5:0];
      on_second      = current_second_valid & (position == current_second[5:0]);
      below_second   = current_second_valid & (position < current_second[5:0]);

      if (current_wrapped) begin
        early = same | past_reference | below_first;
      end else begin
        early = same | (past_reference & below_first);
      end
      lost  = ~early & ~on_first;
      idle  = lost & ~on_second;
      stays = early ? below_first : (~below_first & below_second);

      if (early || !current_second_valid) begin
        current_choice = current_first;
      end else begin
        current_choice = current_second;
      end

      // Move on only to a group whose first registered leaf is its lowest
      others     = member & ~current_hot & ~(pointer_before_hot[b] & ~wrapped);
      any_higher = |(others & higher);
      if (any_higher) begin
        next_above = above_lowest(others & higher);
        next_hot   = others & higher & ~next_above;
      end else begin
        next_above = above_lowest(others);
        next_hot   = others & ~next_above;
      end

      next_choice = '0;
      next_group  = '0;
      for (int g = 0; g < GROUPS; g++) begin
        next_choice = next_choice | ({first_data[g], first_offset[g]} & {9{next_hot[g]}});
        next_group  = next_group | (GROUP_BITS'(g) & {GROUP_BITS{next_hot[g]}});
      end

      can_move    = |others;
      use_current = current_member & ((stays | (lost & ~idle)) | (~can_move & ~idle));

      band_any[b]  = |member;
      band_idle[b] = ~use_current & ~can_move;
      if (use_current) begin
        band_select[b]      = current_hot;
        band_choice[b]      = {current_choice[8:6], pointer[b][LEAF_BITS-1:6], current_choice[5:0]};
        band_group_above[b] = group_above[b];
        band_leaf_above[b]  = above_offset(current_choice[5:0]);
      end else begin
        band_select[b]      = next_hot;
        band_choice[b]      = {next_choice[8:6], next_group, next_choice[5:0]};
        band_group_above[b] = next_above;
        band_leaf_above[b]  = above_offset(next_choice[5:0]);
      end
    end
  end

  // Serve the highest band
  logic [3:0]           serve;
  logic [LEAF_BITS+2:0] choice;

  assign serve[0] = band_any[0];
  assign serve[1] = band_any[1] & ~band_any[0];
  assign serve[2] = band_any[2] & ~band_any[1] & ~band_any[0];
  assign serve[3] = band_any[3] & ~band_any[2] & ~band_any[1] & ~band_any[0];

  always_comb begin
    choice = '0;
    for (int b = 0; b < 4; b++) begin
      choice = choice | (band_choice[b] & {(LEAF_BITS+3){serve[b]}});
    end
  end

  assign grant_fire = grant_allowed & (|band_any) & ~(|(band_idle & serve));

  // Gate the grant register and the pointer copies while no group has backlog or a pick.
  // The pick and pointer gates hang on the free clock beside this gate, not behind it, because a second gate level
  // took the tree's insertion from 359 to 446 ps at SS.
  sch_clock_gate u_gate_selector (
    .clk         (clk),
    .enable      ((|group_backlogged) | (|band_any) | grant_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (selector_clk)
  );

  // Register the grant at the pins
  always_ff @(posedge selector_clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_data  <= '0;
    end else if (grant_fire) begin
      grant_valid <= 1'b1;
      grant_data  <= {choice[LEAF_BITS], choice[LEAF_BITS+2:LEAF_BITS+1], 11'(choice[LEAF_BITS-1:0])};
    end else begin
      grant_valid <= 1'b0;
      grant_data  <= '0;
    end
  end

  // Keep the pointers that the picks were made with
  always_ff @(posedge selector_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        pointer_before[b]     <= '1;
        pointer_before_hot[b] <= {1'b1, {(GROUPS-1){1'b0}}};
      end else begin
        pointer_before[b]     <= pointer[b];
        pointer_before_hot[b] <= pointer_hot[b];
      end
    end
  end

  // Move the served band's pointer.
  // Each band's pointer registers take a gated clock, so that the late grant decision
  // reaches one clock gate instead of a multiplexer at every register. Beside the pointer
  // they hold its group in one-hot form, the groups above it and the leaves above it within
  // its group, so that neither the picks nor the grant cycle decode the pointer.
  for (genvar b = 0; b < 4; b++) begin : g_band
    logic                 pointer_clk;
    logic [LEAF_BITS-1:0] leaf_q;
    logic [GROUPS-1:0]    hot_q;
    logic [GROUPS-1:0]    group_above_q;
    logic [63:0]          leaf_above_q;

    sch_clock_gate u_gate (
      .clk         (clk),
      .enable      ((grant_fire & serve[b]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        leaf_q        <= '1;
        hot_q         <= {1'b1, {(GROUPS-1){1'b0}}};
        group_above_q <= '0;
        leaf_above_q  <= '0;
      end else begin
        leaf_q        <= band_choice[b][LEAF_BITS-1:0];
        hot_q         <= band_select[b];
        group_above_q <= band_group_above[b];
        leaf_above_q  <= band_leaf_above[b];
      end
    end

    assign pointer[b]     = leaf_q;
    assign pointer_hot[b] = hot_q;
    assign group_above[b] = group_above_q;
    assign leaf_above[b]  = leaf_above_q;
  end

endmodule
