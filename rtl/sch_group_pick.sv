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

  input  logic [4*6-1:0]             pointer_offset,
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

  // Split band masks
  logic [63:0] band_mask [4];
  logic [3:0]  band_any;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 64; i++) begin
        band_mask[b][i] = eligible[i] & (band[2*i +: 2] == 2'(b));
      end
      band_any[b] = |band_mask[b];
    end
  end

  // Take the highest band
  logic [3:0] top_hot;

  assign top_hot[0] = band_any[0];
  assign top_hot[1] = band_any[1] & ~band_any[0];
  assign top_hot[2] = band_any[2] & ~band_any[1] & ~band_any[0];
  assign top_hot[3] = band_any[3] & ~band_any[2] & ~band_any[1] & ~band_any[0];

  // Select the pointer of that band.
  // A group that does not hold the band's pointer counts from offset 63, which puts its
  // lowest leaf first, as it would come after the previous group.
  logic [5:0] reference [4];
  logic [5:0] offset;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (holds_pointer[b]) begin
        reference[b] = pointer_offset[b*6 +: 6];
      end else begin
        reference[b] = 6'd63;
      end
    end
    offset = '0;
    for (int b = 0; b < 4; b++) begin
      offset = offset | (reference[b] & {6{top_hot[b]}});
    end
  end

  // Mask the band and the leaves after the pointer
  logic [63:0] chosen;
  logic [63:0] after;

  always_comb begin
    chosen = '0;
    for (int b = 0; b < 4; b++) begin
      chosen = chosen | (band_mask[b] & {64{top_hot[b]}});
    end
    for (int i = 0; i < 64; i++) begin
      after[i] = chosen[i] & (6'(i) > offset);
    end
  end

  // Port and borrowed bits of every leaf, selected by the found index
  logic [2:0] leaf_data [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      leaf_data[i] = {tenant_port[2*(i / LEAVES_PER_TENANT) +: 2], borrowed[i]};
    end
  end

  // Find the first two leaves in circular order from the pointer.
  // The leaves after the pointer come first and the whole band follows, so the tree
  // returns the wrapped leaves when fewer than two lie after the pointer.
  logic       node_one [1:2*WIDTH-1];
  logic       node_two [1:2*WIDTH-1];
  logic [6:0] node_first [1:2*WIDTH-1];
  logic [6:0] node_second [1:2*WIDTH-1];

  for (genvar p = 0; p < WIDTH; p++) begin : g_leaf
    if (p < 64) begin : g_after
      assign node_one[WIDTH + p] = after[p];
    end else begin : g_whole
      assign node_one[WIDTH + p] = chosen[p - 64];
    end
    assign node_two[WIDTH + p]         = 1'b0;
    assign node_first[WIDTH + p]       = 7'(p);
    assign node_second[WIDTH + p]      = 7'(p);
  end

  for (genvar k = 1; k < WIDTH; k++) begin : g_node
    logic left_one;
    logic left_two;
    logic right_one;
    logic right_two;

    assign left_one  = node_one[2*k];
    assign left_two  = node_two[2*k];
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
      first_data     <= leaf_data[node_first[1][5:0]];
      second_valid   <= node_two[1];
      second_offset  <= node_second[1][5:0];
      second_data    <= leaf_data[node_second[1][5:0]];
    end
  end

endmodule
