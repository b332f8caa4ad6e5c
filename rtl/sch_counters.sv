// Per-port grant, departure and byte counters

module sch_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        grant_valid,
  input  logic [1:0]  grant_port,
  input  logic        count_valid,
  input  logic [1:0]  count_port,
  input  logic [13:0] count_length,

  input  logic [3:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] grants     [4];
  logic [31:0] departures [4];
  logic [31:0] bytes      [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic grant_here;
    logic count_here;
    logic        port_clk;
    logic [31:0] grants_q;
    logic [31:0] departures_q;
    logic [31:0] bytes_q;

    assign grants[p]     = grants_q;
    assign departures[p] = departures_q;
    assign bytes[p]      = bytes_q;

    assign grant_here = grant_valid & (grant_port == 2'(p));
    assign count_here = count_valid & (count_port == 2'(p));

    // Gate the port's counters while nothing counts
    sch_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_here | count_here | clear | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    // Count, with the clear winning
    always_ff @(posedge port_clk) begin
      if (!rst_n || clear) begin
        grants_q     <= '0;
        departures_q <= '0;
        bytes_q      <= '0;
      end else begin
        if (grant_here) begin
          grants_q <= grants_q + 32'd1;
        end
        if (count_here) begin
          departures_q <= departures_q + 32'd1;
          bytes_q      <= bytes_q + 32'(count_length);
        end
      end
    end
  end

  // Select a counter for the bus
  always_comb begin
    case (read_address[1:0])
      2'd0:    read_data = grants[read_address[3:2]];
      2'd1:    read_data = departures[read_address[3:2]];
      2'd2:    read_data = bytes[read_address[3:2]];
      default: read_data = '0;
    endcase
  end

endmodule
