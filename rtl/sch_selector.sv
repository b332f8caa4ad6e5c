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
  logic [LEAF_BITS-1:0]    pointer [4];
  logic [LEAF_BITS-1:0]    pointer_before [4];
  logic [GROUPS-1:0]       pointer_hot [4];
  logic [GROUPS-1:0]       pointer_before_hot [4];
  logic [3:0]              pointer_same;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pointer_same[b]          = pointer[b] == pointer_before[b];
    end
  end

  // Group picks
  logic [3:0] band_hot      [GROUPS];
  logic       first_wrapped [GROUPS];
  logic [5:0] first_offset  [GROUPS];
  logic [2:0] first_data    [GROUPS];
  logic       second_valid  [GROUPS];
  logic [5:0] second_offset [GROUPS];
  logic [2:0] second_data   [GROUPS];

  // Keep a copy of the pointers' leaf offsets in every group.
  // Each group decodes its own copy, because one decoder for all groups loads every pointer
  // bit with the whole selector and was the longest part of the pick cycle.
  logic [4*6-1:0] pointer_offset [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0] holds_pointer;

    for (genvar b = 0; b < 4; b++) begin : g_band
      assign holds_pointer[b] = pointer_hot[b][g];
    end

    sch_group_pick #(
      .TENANTS (TENANTS)
    ) u_pick (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .eligible       (eligible[64*g +: 64]),
      .borrowed       (borrowed[64*g +: 64]),
      .band           (band[128*g +: 128]),
      .tenant_port    (tenant_port[2*TENANTS*g +: 2*TENANTS]),
      .backlogged     (group_backlogged[g]),
      .pointer_offset (pointer_offset[g]),
      .holds_pointer  (holds_pointer),
      .band_hot       (band_hot[g]),
      .first_wrapped  (first_wrapped[g]),
      .first_offset   (first_offset[g]),
      .first_data     (first_data[g]),
      .second_valid   (second_valid[g]),
      .second_offset  (second_offset[g]),
      .second_data    (second_data[g])
    );
  end

  // Place the band's pointer against each group's pick.
  // A pick was made one grant earlier, from the pointer before the last grant. The pointer
  // now sits at that reference, between it and the first leaf, or on the first leaf, and the
  // next leaf is then known. Any other place follows a change of eligibility. The group then
  // grants its second leaf again if the pointer sits on it. Otherwise the band moves on to
  // another group, or gives the cycle up, so that the next pick starts from the pointer.
  // A band moves on only to a group whose first registered leaf is its lowest one, which always
  // holds while eligibility is steady. Moving on to any other group can lock two groups into
  // alternating grants, so such a group is passed over, and the current group wraps round
  // once more when no other group is left.
  // Every band's pointer is placed against every group's pick, from the group's own copy, so
  // that no pointer is selected by the group's band before the compares. Only the group's own
  // band is used.
  logic [3:0]        pointer_ahead;
  logic [GROUPS-1:0] stays [4];
  logic [GROUPS-1:0] lost [4];
  logic [GROUPS-1:0] idle [4];
  logic [GROUPS-1:0] early [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pointer_ahead[b] = pointer[b][5:0] > pointer_before[b][5:0];
      for (int g = 0; g < GROUPS; g++) begin
        logic [5:0] position;
        logic       past_reference;
        logic       below_first;
        logic       on_first;
        logic       on_second;
        logic       below_second;

        position       = pointer_offset[g][b*6 +: 6];
        past_reference = pointer_before_hot[b][g] & pointer_ahead[b];
        below_first    = position < first_offset[g];
        on_first       = position == first_offset[g];
        on_second      = second_valid[g] & (position == second_offset[g]);
        below_second   = second_valid[g] & (position < second_offset[g]);

        if (first_wrapped[g]) begin
          early[b][g] = pointer_same[b] | past_reference | below_first;
        end else begin
          early[b][g] = pointer_same[b] | (past_reference & below_first);
        end
        lost[b][g]  = pointer_hot[b][g] & ~early[b][g] & ~on_first;
        idle[b][g]  = lost[b][g] & ~on_second;
        stays[b][g] = pointer_hot[b][g] & (early[b][g] ? below_first : (on_first & below_second));
      end
    end
  end

  // Choose the leaf that each group would grant
  logic [8:0] group_choice [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic is_current;
      logic early_here;

      is_current = 1'b0;
      early_here = 1'b0;
      for (int b = 0; b < 4; b++) begin
        is_current = is_current | (band_hot[g][b] & pointer_hot[b][g]);
        early_here = early_here | (band_hot[g][b] & early[b][g]);
      end
      if (!is_current || early_here || !second_valid[g]) begin
        group_choice[g] = {first_data[g], first_offset[g]};
      end else begin
        group_choice[g] = {second_data[g], second_offset[g]};
      end
    end
  end

  // Lowest-index one of a vector, through a log-depth prefix
  function automatic logic [GROUPS-1:0] lowest(input logic [GROUPS-1:0] vector);
    logic [GROUPS-1:0] below;
    below = {vector[GROUPS-2:0], 1'b0};
    for (int step = 1; step < GROUPS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // Pick a group and a leaf for every band.
  // The leaves of the current group and of the next group are selected while the compares
  // run, and whether the band stays in its current group only picks between the two.
  logic [3:0]           band_any;
  logic [3:0]           band_idle;
  logic [GROUPS-1:0]    band_select [4];
  logic [LEAF_BITS+2:0] band_choice [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [GROUPS-1:0]     member;
      logic [GROUPS-1:0]     current_hot;
      logic [GROUPS-1:0]     others;
      logic [GROUPS-1:0]     higher;
      logic [GROUPS-1:0]     next_hot;
      logic [GROUPS-1:0]     wrapped;
      logic [8:0]            current_choice;
      logic [8:0]            next_choice;
      logic [GROUP_BITS-1:0] next_group;
      logic                  current_stays;
      logic                  current_idle;
      logic                  can_move;
      logic                  use_current;

      for (int g = 0; g < GROUPS; g++) begin
        wrapped[g]     = first_wrapped[g];
        member[g]      = band_hot[g][b];
        current_hot[g] = pointer_hot[b][g];
        higher[g]      = GROUP_BITS'(g) > pointer[b][LEAF_BITS-1:6];
      end

      // Move on only to a group whose first registered leaf is its lowest
      others   = member & ~current_hot & ~(pointer_before_hot[b] & ~wrapped);
      next_hot = (|(others & higher)) ? lowest(others & higher) : lowest(others);

      current_choice = '0;
      next_choice    = '0;
      next_group     = '0;
      for (int g = 0; g < GROUPS; g++) begin
        current_choice = current_choice | (group_choice[g] & {9{current_hot[g]}});
        next_choice    = next_choice | ({first_data[g], first_offset[g]} & {9{next_hot[g]}});
        next_group     = next_group | (GROUP_BITS'(g) & {GROUP_BITS{next_hot[g]}});
      end

      current_stays = |(member & (stays[b] | (lost[b] & ~idle[b])));
      current_idle  = |(member & idle[b]);
      can_move      = |others;
      use_current   = current_stays | (~can_move & (|(member & current_hot)) & ~current_idle);

      band_any[b]  = |member;
      band_idle[b] = ~use_current & ~can_move;
      if (use_current) begin
        band_select[b] = current_hot;
        band_choice[b] = {current_choice[8:6], pointer[b][LEAF_BITS-1:6], current_choice[5:0]};
      end else begin
        band_select[b] = next_hot;
        band_choice[b] = {next_choice[8:6], next_group, next_choice[5:0]};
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

  // Register the grant at the pins
  always_ff @(posedge clk) begin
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

  // Move the served band's pointer.
  // A one-hot copy of each pointer's group, and of the one before it, spares the group
  // compares in the grant cycle.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        pointer[b]            <= '1;
        pointer_before[b]     <= '1;
        pointer_hot[b]        <= {1'b1, {(GROUPS-1){1'b0}}};
        pointer_before_hot[b] <= {1'b1, {(GROUPS-1){1'b0}}};
        for (int g = 0; g < GROUPS; g++) begin
          pointer_offset[g][b*6 +: 6] <= '1;
        end
      end else begin
        pointer_before[b]     <= pointer[b];
        pointer_before_hot[b] <= pointer_hot[b];
        if (grant_fire && serve[b]) begin
          pointer[b]     <= band_choice[b][LEAF_BITS-1:0];
          pointer_hot[b] <= band_select[b];
          for (int g = 0; g < GROUPS; g++) begin
            pointer_offset[g][b*6 +: 6] <= band_choice[b][5:0];
          end
        end
      end
    end
  end

endmodule
