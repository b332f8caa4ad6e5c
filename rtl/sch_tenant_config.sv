// Tenant configuration bank

module sch_tenant_config (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // Port sources, one grant per cycle
  input  logic        estimator_grant,
  input  logic [7:0]  estimator_address,
  input  logic        access_grant,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [63:0] access_word,
  input  logic        init_active,
  input  logic [7:0]  init_address,

  // Read-data register at E2
  output logic [63:0] read_data,
  output logic [23:0] memory_invrate,
  output logic [14:0] memory_minidle,
  output logic [14:0] memory_maxidle,
  output logic [1:0]  memory_port
);

  logic read_pending;

  for (genvar i = 0; i < 1; i++) begin : g_bank
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] macro_data;
    logic        data_clk;

    // Select the access, clearing every word during initialization
    assign enable       = init_active | estimator_grant | access_grant;
    assign write_enable = init_active | (access_grant & access_write);
    assign write_data   = init_active ? 64'd0 : access_word;

    always_comb begin
      if (init_active) begin
        address = init_address;
      end else if (estimator_grant) begin
        address = estimator_address;
      end else begin
        address = access_address;
      end
    end

    sch_sp_256x64 u_ram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_data)
    );

    // Register the read data in the pin channel
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= enable & ~write_enable;
      end
    end

    sch_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      read_data <= macro_data;
    end
  end

  // Fields for the estimators
  assign memory_invrate = read_data[23:0];
  assign memory_minidle = read_data[46:32];
  assign memory_maxidle = read_data[62:48];
  assign memory_port    = read_data[25:24];

endmodule
