// Leaf state banks

module sch_leaf_state (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  // Read port sources, one grant per bank and cycle
  input  logic [15:0]      estimator_grant,
  input  logic [6:0]       estimator_address,
  input  logic [15:0]      access_grant,
  input  logic [6:0]       access_address,
  input  logic [15:0]      sweep_grant,
  input  logic [15:0][6:0] sweep_address,

  // Write port sources
  input  logic             init_active,
  input  logic [6:0]       init_address,
  input  logic             write_valid,
  input  logic [10:0]      write_leaf,
  input  logic [63:0]      write_word,
  input  logic [15:0]      mark_enable,
  input  logic [15:0][6:0] mark_address,
  output logic [15:0]      write_busy,

  // Read-data registers and the bank multiplexer at E2
  output logic [15:0][63:0] read_data,
  input  logic [3:0]       e2_bank,
  output logic [14:0]      memory_avgidle,
  output logic [23:0]      memory_last,
  output logic             memory_aged,
  output logic [23:0]      memory_undertime
);

  localparam logic [63:0] INIT_WORD = 64'h8000_0000_0000_0000;
  localparam logic [63:0] MARK_WORD = 64'h8000_0000_0000_0000;  // bit 63 set, the other bits masked

  logic [15:0] read_pending;

  for (genvar i = 0; i < 16; i++) begin : g_bank
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        estimator_write;
    logic [63:0] macro_data;
    logic        data_clk;
    logic [63:0] data_register;

    // Select the read address
    assign read_enable = estimator_grant[i] | access_grant[i] | sweep_grant[i];

    always_comb begin
      if (estimator_grant[i]) begin
        read_address = estimator_address;
      end else if (access_grant[i]) begin
        read_address = access_address;
      end else begin
        read_address = sweep_address[i];
      end
    end

    // Select the write, the estimator ahead of an aging mark. A mark writes bit 63 alone through the write mask,
    // so that it needs no copy of the word and can wait for a free cycle of the port.
    assign estimator_write = write_valid && write_leaf[3:0] == 4'(i);
    assign write_busy[i]   = init_active | estimator_write;
    assign write_enable    = write_busy[i] | mark_enable[i];
    assign write_mask      = {1'b1, {63{write_busy[i]}}};

    always_comb begin
      if (init_active) begin
        write_address = init_address;
        write_data    = INIT_WORD;
      end else if (estimator_write) begin
        write_address = write_leaf[10:4];
        write_data    = write_word;
      end else begin
        write_address = mark_address[i];
        write_data    = MARK_WORD;
      end
    end

    sch_rf_128x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    // Register the read data in the pin channel
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read_pending[i] <= 1'b0;
      end else begin
        read_pending[i] <= read_enable;
      end
    end

    sch_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_pending[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_register <= macro_data;
    end

    assign read_data[i] = data_register;
  end

  // Bank multiplexer for the estimator
  assign memory_avgidle = read_data[e2_bank][14:0];
  assign memory_last    = read_data[e2_bank][38:15];
  assign memory_aged    = read_data[e2_bank][63];
  assign memory_undertime = read_data[e2_bank][62:39];

endmodule
