// Core side of bus accesses to port, tenant and leaf words

module sch_mem_access (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  // Access from the register block
  input  logic             mem_req,
  input  logic             mem_write,
  input  logic [15:0]      mem_addr,
  input  logic [31:0]      mem_wdata,
  output logic             mem_ack,
  output logic [31:0]      mem_rdata,

  // Bank port request
  output logic             access_request,
  output logic [4:0]       access_bank,
  output logic             access_write,
  output logic [7:0]       access_address,
  output logic [63:0]      access_word,
  input  logic             access_grant,

  // Read-data registers of the banks
  input  logic [15:0][63:0] leaf_state_data,
  input  logic [7:0][63:0] leaf_config_data,
  input  logic [1:0][63:0] tenant_state_data,
  input  logic [63:0]      tenant_config_data,

  // Estimator write-back at E7
  input  logic             write_valid,
  input  logic [10:0]      write_leaf,
  input  logic [7:0]       write_tenant,
  input  logic [63:0]      leaf_write_word,
  input  logic [63:0]      tenant_write_word,

  // Port words
  input  logic [3:0][63:0] port_config_data,
  input  logic [3:0][63:0] port_state_data,
  output logic             port_config_write,
  output logic [1:0]       port_config_port,

  // Flag copies follow a stored configuration word
  output logic             cfg_leaf_valid,
  output logic [10:0]      cfg_leaf,
  output logic [1:0]       cfg_leaf_band,
  output logic             cfg_leaf_borrow,
  output logic             cfg_tenant_valid,
  output logic [7:0]       cfg_tenant,
  output logic [1:0]       cfg_tenant_port,
  output logic             cfg_tenant_borrow
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    REQUEST,
    WAIT,
    CAPTURE,
    ACK
  } state_t;

  state_t      state;
  logic        write;
  logic [15:2] address;
  logic [30:0] wdata;
  logic [26:0] holding;
  logic        high_half;
  logic [10:0] leaf;
  logic [7:0]  tenant;
  logic [1:0]  port;
  logic        is_port_config;
  logic        is_port_state;
  logic        is_tenant_config;
  logic        is_tenant_state;
  logic        is_leaf_config;
  logic        is_leaf_state;
  logic [63:0] bank_word;
  logic [63:0] port_word;
  logic        collides;
  logic [63:0] collide_word;
  logic        bypass;
  logic [31:0] bypass_half;

  // Decode the latched address
  assign high_half        = address[2];
  assign leaf             = address[13:3];
  assign tenant           = address[10:3];
  assign port             = address[4:3];
  assign is_port_config   = address[15:8] == 8'h01;
  assign is_port_state    = address[15:8] == 8'h02;
  assign is_tenant_config = address[15:11] == 5'b00100;
  assign is_tenant_state  = address[15:11] == 5'b00101;
  assign is_leaf_config   = address[15:14] == 2'b01;
  assign is_leaf_state    = address[15];

  // Bank and entry of the word
  always_comb begin
    if (is_leaf_state) begin
      access_bank    = {1'b0, leaf[3:0]};
      access_address = {1'b0, leaf[10:4]};
    end else if (is_leaf_config) begin
      access_bank    = 5'd16 + {2'd0, leaf[2:0]};
      access_address = leaf[10:3];
    end else if (is_tenant_state) begin
      access_bank    = 5'd24 + {4'd0, tenant[0]};
      access_address = {1'b0, tenant[7:1]};
    end else begin
      access_bank    = 5'd26;
      access_address = tenant;
    end
  end

  // A high half stores the word with the low half held before. Reserved bits are stored as 0.
  assign access_word    = {1'b0, wdata[30:16], 1'b0, wdata[14:0], 5'd0, holding};
  assign access_write   = write;
  assign access_request = state == REQUEST;

  assign port_config_write = state == START && write && high_half && is_port_config;
  assign port_config_port  = port;

  // Word read from a bank or a port register
  always_comb begin
    if (is_leaf_state) begin
      bank_word = leaf_state_data[leaf[3:0]];
    end else if (is_leaf_config) begin
      bank_word = leaf_config_data[leaf[2:0]];
    end else if (is_tenant_state) begin
      bank_word = tenant_state_data[tenant[0]];
    end else begin
      bank_word = tenant_config_data;
    end
  end

  assign port_word = is_port_state ? port_state_data[port] : port_config_data[port];

  // A state read at the edge that writes the same word takes the written word instead
  assign collides     = write_valid && ((is_leaf_state && write_leaf == leaf) ||
                                        (is_tenant_state && write_tenant == tenant));
  assign collide_word = is_leaf_state ? leaf_write_word : tenant_write_word;

  assign mem_ack = state == ACK;

  // Gate the state and the held words while idle with no request
  logic state_clk;

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (mem_req | (state != IDLE) | cfg_leaf_valid | cfg_tenant_valid | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_sync_n) begin
      state             <= IDLE;
      write             <= 1'b0;
      address           <= '0;
      wdata             <= '0;
      holding           <= '0;
      mem_rdata         <= '0;
      bypass            <= 1'b0;
      bypass_half       <= '0;
      cfg_leaf_valid    <= 1'b0;
      cfg_leaf          <= '0;
      cfg_leaf_band     <= '0;
      cfg_leaf_borrow   <= 1'b0;
      cfg_tenant_valid  <= 1'b0;
      cfg_tenant        <= '0;
      cfg_tenant_port   <= '0;
      cfg_tenant_borrow <= 1'b0;
    end else begin
      cfg_leaf_valid   <= 1'b0;
      cfg_tenant_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (mem_req) begin
            write   <= mem_write;
            address <= mem_addr[15:2];
            wdata   <= mem_wdata[30:0];
            state   <= START;
          end
        end

        START: begin
          if (is_port_config || is_port_state) begin
            if (!write) begin
              mem_rdata <= high_half ? port_word[63:32] : port_word[31:0];
            end else if (!high_half && is_port_config) begin
              holding <= wdata[26:0];
            end
            state <= ACK;
          end else if (write && !high_half && (is_leaf_config || is_tenant_config)) begin
            holding <= wdata[26:0];
            state   <= ACK;
          end else if (write && (is_leaf_state || is_tenant_state)) begin
            state <= ACK;
          end else begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (access_grant) begin
            if (write) begin
              cfg_leaf_valid    <= is_leaf_config;
              cfg_leaf          <= leaf;
              cfg_leaf_band     <= holding[25:24];
              cfg_leaf_borrow   <= holding[26];
              cfg_tenant_valid  <= is_tenant_config;
              cfg_tenant        <= tenant;
              cfg_tenant_port   <= holding[25:24];
              cfg_tenant_borrow <= holding[26];
              state             <= ACK;
            end else begin
              bypass      <= collides;
              bypass_half <= high_half ? collide_word[63:32] : collide_word[31:0];
              state       <= WAIT;
            end
          end
        end

        WAIT: begin
          state <= CAPTURE;
        end

        CAPTURE: begin
          if (bypass) begin
            mem_rdata <= bypass_half;
          end else begin
            mem_rdata <= high_half ? bank_word[63:32] : bank_word[31:0];
          end
          state     <= ACK;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
