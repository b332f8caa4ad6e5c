// AHB request handshake, core side

module sch_handshake_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // Synchronize the request
  logic request_sync;

  sch_sync2 u_sync_req (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Core states. After reset the core waits for the request to be low, so that a request
  // raised before the reset is never taken half-way.
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_fell;
  logic   state_clk;

  // Gate the state and the held words while idle with no request
  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (request_sync | (state != IDLE) | access_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state          <= WAIT_LOW;
      request_fell   <= 1'b0;
      acknowledge    <= 1'b0;
      access_start   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      access_start <= 1'b0;

      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        // Capture the held address and data when the request is seen
        IDLE: begin
          if (request_sync) begin
            state          <= BUSY;
            request_fell   <= 1'b0;
            access_start   <= 1'b1;
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
          end
        end

        // Finish the access, and acknowledge it only if the request is still up
        BUSY: begin
          if (!request_sync) begin
            request_fell <= 1'b1;
          end
          if (access_done) begin
            if (request_fell || !request_sync) begin
              state <= IDLE;
            end else begin
              state       <= ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end

        default: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Keep the read data through a core reset until the next access finishes.
  // The fabric side may still take it after the core reset is asserted, and the enable leaves out the reset so
  // that an assertion just before an edge loads either the whole word or none of it.
  always_ff @(posedge state_clk) begin
    if (state == BUSY && access_done) begin
      read_data <= access_read_data;
    end
  end

endmodule
