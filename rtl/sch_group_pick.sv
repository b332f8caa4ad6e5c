// Selector group pick

module sch_group_pick #(
  parameter int TENANTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [63:0]                eligible,
  input  logic [63:0]                borrowed,
  input  logic [127:0]               band,
  input  logic [2*TENANTS-1:0]       tenant_port,
  input  logic                       backlogged,

  input  logic [4*64-1:0]            pointer_above,
  input  logic [3:0]                 holds_pointer,

  output logic [3:0]                 band_hot,
  output logic                       first_wrapped,
  output logic [5:0]                 first_offset,
  output logic [2:0]                 first_data,
  output logic                       second_valid,
  output logic [5:0]                 second_offset,
  output logic [2:0]                 second_data
);

  localparam int LEAVES_PER_TENANT = 64 / TENANTS;
  localparam int WIDTH = 128;

  // Mark the leaves whose band is at most each value.
  // The highest band holding an eligible leaf is the lowest value reached, and an eligible
  // leaf is in that band exactly when its band is at most that value, so no band is decoded
  // in full.
  logic [63:0] at_most [4];
  logic [2:0]  any_at_most;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      at_most[0][i] = ~band[2*i+1] & ~band[2*i];
      at_most[1][i] = ~band[2*i+1];
      at_most[2][i] = ~band[2*i+1] | ~band[2*i];
      at_most[3][i] = 1'b1;
    end
    for (int b = 0; b < 3; b++) begin
      any_at_most[b] = |(eligible & at_most[b]);
    end
  end

  // Take the highest band
  logic [3:0] top_hot;

  assign top_hot[0] = any_at_most[0];
  assign top_hot[1] = any_at_most[1] & ~any_at_most[0];
  assign top_hot[2] = any_at_most[2] & ~any_at_most[1];
  assign top_hot[3] = (|eligible) & ~any_at_most[2];

  // Keep that band, whole and after its pointer.
  // The leaves above a pointer count only in the group that holds it, which the tree applies
  // at its root, so that the one-hot pointer does not load every leaf. A group that does not
  // hold the band's pointer has nothing after it, which puts its lowest leaf first, as it
  // would come after the previous group.
  logic [63:0] chosen;
  logic [63:0] after;
  logic        holds_top;

  assign holds_top = |(top_hot & holds_pointer);

  always_comb begin
    logic [63:0] in_band;
    logic [63:0] above;
    in_band = '0;
    above   = '0;
    for (int b = 0; b < 4; b++) begin
      in_band = in_band | (at_most[b] & {64{top_hot[b]}});
      above   = above | (at_most[b] & pointer_above[b*64 +: 64] & {64{top_hot[b]}});
    end
    chosen = eligible & in_band;
    after  = eligible & above;
  end

  // Find the first two leaves in circular order from the pointer.
  // The leaves after the pointer come first and the whole band follows, so the tree
  // returns the wrapped leaves when fewer than two lie after the pointer. Each node
  // carries the port and borrowed bits of its leaves along with their index, so that
  // no lookup by the found index follows the tree.
  logic        node_one [1:2*WIDTH-1];
  logic        node_two [1:2*WIDTH-1];
  logic [9:0]  node_first [1:2*WIDTH-1];
  logic [9:0]  node_second [1:2*WIDTH-1];

  for (genvar p = 0; p < WIDTH; p++) begin : g_leaf
    localparam int LEAF = p % 64;

    logic [9:0] entry;

    assign entry = {tenant_port[2*(LEAF / LEAVES_PER_TENANT) +: 2], borrowed[LEAF], 7'(p)};

    if (p < 64) begin : g_after
      assign node_one[WIDTH + p] = after[p];
    end else begin : g_whole
      assign node_one[WIDTH + p] = chosen[p - 64];
    end
    assign node_two[WIDTH + p]    = 1'b0;
    assign node_first[WIDTH + p]  = entry;
    assign node_second[WIDTH + p] = entry;
  end
  for (genvar k = 1; k < WIDTH; k++) begin : g_node
    logic left_one;
    logic left_two;
    logic right_one;
    logic right_two;

    if (k == 1) begin : g_root
      assign left_one = node_one[2] & holds_top;
      assign left_two = node_two[2] & holds_top;
    end else begin : g_inner
      assign left_one = node_one[2*k];
      assign left_two = node_two[2*k];
    end
    assign right_one = node_one[2*k+1];
    assign right_two = node_two[2*k+1];

    assign node_one[k] = left_one | right_one;
    assign node_two[k] = left_two | right_two | (left_one & right_one);

    assign node_first[k]  = left_one ? node_first[2*k] : node_first[2*k+1];
    assign node_second[k] = left_two ? node_second[2*k] :
                            left_one ? node_first[2*k+1] : node_second[2*k+1];
  end

  // Register the pick while the group has backlog.
  // The gate also opens while the registers still hold a pick, so that a group whose last
  // backlogged leaf emptied registers an empty pick before it stops.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = backlogged | (|band_hot) | ~rst_n;

  sch_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      band_hot       <= '0;
      first_wrapped  <= 1'b0;
      first_offset   <= '0;
      first_data     <= '0;
      second_valid   <= 1'b0;
      second_offset  <= '0;
      second_data    <= '0;
    end else begin
      band_hot       <= top_hot;
      first_wrapped  <= node_first[1][6];
      first_offset   <= node_first[1][5:0];
      first_data     <= node_first[1][9:7];
      second_valid   <= node_two[1];
      second_offset  <= node_second[1][5:0];
      second_data    <= node_second[1][9:7];
    end
  end

endmodule
