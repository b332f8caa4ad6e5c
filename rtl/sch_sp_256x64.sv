// Single-port memory, 256 words of 64 bits

module sch_sp_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Gate the clock while the memory is idle
  // A macro clock pin loads as much as 50 registers, and the test enable is tied low because the macro
  // holds no scan state.
  logic memory_clk;

  sch_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
