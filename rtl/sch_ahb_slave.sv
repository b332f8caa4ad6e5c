// AHB-Lite slave, fabric clock side

module sch_ahb_slave #(
  parameter int LEAVES = 2048
) (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_ready,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4353_0001;

  // Synchronize the core's status and acknowledge
  logic ready_sync;
  logic acknowledge_sync;

  sch_sync2 u_sync_ready (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  sch_sync2 u_sync_ack (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Decode the address phase
  logic        transfer;
  logic [15:0] address;
  logic        local_id;
  logic        local_status;
  logic        writable;
  logic        readable;
  logic        bad;

  assign transfer = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
  assign address  = haddr;

  always_comb begin
    local_id     = address == 16'h0000;
    local_status = address == 16'h0004;
    writable     = 1'b0;
    readable     = 1'b0;

    // Core registers
    case (address)
      16'h0000, 16'h0004, 16'h0014, 16'h001C: begin
        readable = 1'b1;
      end
      16'h0010, 16'h0018, 16'h0020, 16'h0024: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      default: begin
      end
    endcase

    // Port words and counters
    if (address[15:5] == 11'h008) begin
      readable = 1'b1;
      writable = 1'b1;
    end
    if (address[15:5] == 11'h010) begin
      readable = 1'b1;
    end
    if (address[15:6] == 10'h00C && address[3:2] != 2'b11) begin
      readable = 1'b1;
    end

    // Tenant and leaf words
    if (address[15:11] == 5'b00100) begin
      readable = 1'b1;
      writable = 1'b1;
    end
    if (address[15:11] == 5'b00101) begin
      readable = 1'b1;
    end
    if (address[15:14] == 2'b01 && 32'(address[13:3]) < LEAVES) begin
      readable = 1'b1;
      writable = 1'b1;
    end
    if (address[15:14] == 2'b10 && 32'(address[13:3]) < LEAVES) begin
      readable = 1'b1;
    end

    bad = (hsize != 3'b010) | (address[1:0] != 2'b00) | ~readable | (hwrite & ~writable);
  end

  // Track the four-phase handshake
  logic handshake_idle;

  assign handshake_idle = ~request & ~acknowledge_sync;

  // Bus states
  typedef enum logic [2:0] {
    IDLE,
    WAIT_CORE,
    READ_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        pending_write;
  logic [15:0] pending_address;
  logic        accept;

  assign accept = transfer & ((state == IDLE) | (state == ERROR_SECOND));

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state           <= IDLE;
      hreadyout       <= 1'b1;
      hresp           <= 1'b0;
      hrdata          <= '0;
      pending_write   <= 1'b0;
      pending_address <= '0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      // Release a request once the core answered, or drop it when the core went into reset
      if (request && (acknowledge_sync || !ready_sync)) begin
        request <= 1'b0;
      end

      case (state)
        IDLE, ERROR_SECOND: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          state     <= IDLE;
          if (accept) begin
            if (bad || (!local_id && !local_status && !ready_sync)) begin
              state     <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (local_id) begin
              hrdata <= ID_VALUE;
            end else if (local_status) begin
              hrdata <= {31'd0, ready_sync};
            end else begin
              state           <= WAIT_CORE;
              hreadyout       <= 1'b0;
              pending_write   <= hwrite;
              pending_address <= address;
            end
          end
        end

        // Start the request once the previous one has ended
        WAIT_CORE: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (handshake_idle) begin
            request         <= 1'b1;
            request_write   <= pending_write;
            request_address <= pending_address;
            request_data    <= hwdata;
            if (pending_write) begin
              state     <= IDLE;
              hreadyout <= 1'b1;
            end else begin
              state <= READ_WAIT;
            end
          end
        end

        READ_WAIT: begin
          if (request && acknowledge_sync) begin
            hrdata    <= read_data;
            state     <= IDLE;
            hreadyout <= 1'b1;
          end else if (!ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
