// Two-port register file, 128 words of 64 bits

module sch_rf_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Gate the clock while both ports are idle
  // A macro clock pin loads as much as 50 registers, and the test enable is tied low because the macro
  // holds no scan state. One gate serves both pins, so that each macro adds one tap to the tree.
  logic memory_clk;

  sch_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable),
    .test_enable (1'b0),
    .gated_clk   (memory_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (memory_clk),
    .wclk      (memory_clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .rdata_out (read_data)
  );

endmodule
