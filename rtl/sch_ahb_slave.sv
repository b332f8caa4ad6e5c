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
  input  logic        core_rst_n,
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

  // Mark the core down from the first edge after its reset until the synchronized core-ready has fallen.
  // The core reset's synchronizer asserts between edges, so this one flop samples it for the whole state machine,
  // whose registers could otherwise take the assertion at different edges. The mark outlasts a short rst_n pulse,
  // whose synchronizer can release before the fall of init_done has come through. It takes no fabric reset,
  // because it follows the core reset alone.
  logic core_down;
  logic core_ok;
  logic core_ready_now;

  always_ff @(posedge hclk) begin
    core_down <= ~core_rst_n | (core_down & ready_sync);
  end

  assign core_ok        = ready_sync & ~core_down;
  assign core_ready_now = core_ok & core_rst_n;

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
  logic        start_request;
  logic        hreadyout_register;
  logic        hresp_register;

  assign accept        = transfer & ((state == IDLE) | (state == ERROR_SECOND));
  assign start_request = (state == WAIT_CORE) & core_ok & handshake_idle;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state              <= IDLE;
      hreadyout_register <= 1'b1;
      hresp_register     <= 1'b0;
      hrdata             <= '0;
      pending_write      <= 1'b0;
      pending_address    <= '0;
      request            <= 1'b0;
    end else begin
      // Release a request once the core answered, or drop it when the core went into reset
      if (request && (acknowledge_sync || !core_ok)) begin
        request <= 1'b0;
      end

      case (state)
        IDLE, ERROR_SECOND: begin
          hreadyout_register <= 1'b1;
          hresp_register     <= 1'b0;
          state              <= IDLE;
          if (accept) begin
            if (bad || (!local_id && !local_status && !core_ok)) begin
              state              <= ERROR_FIRST;
              hreadyout_register <= 1'b0;
              hresp_register     <= 1'b1;
            end else if (local_id) begin
              hrdata <= ID_VALUE;
            end else if (local_status) begin
              hrdata <= {31'd0, core_ready_now};
            end else begin
              state              <= WAIT_CORE;
              hreadyout_register <= 1'b0;
              pending_write      <= hwrite;
              pending_address    <= address;
            end
          end
        end

        // Start the request once the previous one has ended
        WAIT_CORE: begin
          if (!core_ok) begin
            state          <= ERROR_FIRST;
            hresp_register <= 1'b1;
          end else if (handshake_idle) begin
            request <= 1'b1;
            if (pending_write) begin
              state              <= IDLE;
              hreadyout_register <= 1'b1;
            end else begin
              state <= READ_WAIT;
            end
          end
        end

        // A read whose data has come still ends with ERROR once the core reset is seen
        READ_WAIT: begin
          if (!core_ok) begin
            state          <= ERROR_FIRST;
            hresp_register <= 1'b1;
          end else if (request && acknowledge_sync) begin
            hrdata             <= read_data;
            state              <= IDLE;
            hreadyout_register <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state              <= ERROR_SECOND;
          hreadyout_register <= 1'b1;
          hresp_register     <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the held words as one, whatever the fabric reset does at that edge, and keep them through it.
  // The core may take them up to three core edges after the request rose, and a fabric reset must not change them
  // meanwhile. The enable leaves out the reset, because the reset synchronizer asserts between edges and could
  // otherwise load part of a word beside a request that still rises.
  always_ff @(posedge hclk) begin
    if (start_request) begin
      request_write   <= pending_write;
      request_address <= pending_address;
      request_data    <= hwdata;
    end
  end

  // Idle the bus outputs from the assertion of hresetn
  assign hreadyout = hreadyout_register | ~rst_n;
  assign hresp     = hresp_register & rst_n;

endmodule
