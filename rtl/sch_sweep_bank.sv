// Reactivation and aging visits of one state bank

module sch_sweep_bank #(
  parameter int ENTRIES = 128
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               enable,
  input  logic [23:0]        now,
  input  logic [ENTRIES-1:0] overlimit,

  // Aging visit due for one entry of every bank
  input  logic               age_strobe,
  input  logic [6:0]         age_entry,

  // Read port
  output logic               read_request,
  output logic [6:0]         read_address,
  input  logic               read_grant,
  input  logic [63:15]       read_data,

  // Departures in flight on this bank
  input  logic [9:0]         stage_match,
  input  logic [9:0][6:0]    stage_entry,

  // Aging mark through the idle write port, held off while a bus read waits for the same word
  input  logic               write_busy,
  input  logic               access_waiting,
  input  logic [6:0]         access_entry,
  output logic               mark_enable,
  output logic [6:0]         mark_address,

  // Reactivation result
  output logic               react_valid,
  output logic [6:0]         react_entry,
  input  logic               react_taken
);

  localparam int GROUPS     = ENTRIES / 16;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    DATA,
    COMPARE,
    PENDING
  } state_t;

  state_t      state;
  logic [6:0]  entry;
  logic [6:0]  search;
  logic        age_due;
  logic        dropped;
  logic        hit;
  logic [15:0] group_flags;
  logic        group_any;
  logic [3:0]  group_first;
  logic [6:0]  next_group;
  logic        passed;
  logic        old;

  // Drop the visit once its entry has had a departure in flight. The state follows the registered flag, and only
  // the aging mark also looks at this cycle, so that no departure reads the word at the edge that writes it.
  always_comb begin
    hit = 1'b0;
    for (int k = 0; k <= 9; k++) begin
      if (stage_match[k] && stage_entry[k] == entry) begin
        hit = 1'b1;
      end
    end
  end


  // Find the next overlimit entry in the current group of 16
  always_comb begin
    group_flags = '0;
    for (int j = 0; j < 16; j++) begin
      if (32'(search[6:4]) < GROUPS && 4'(j) >= search[3:0]) begin
        group_flags[j] = overlimit[(32'(search[6:4]) % GROUPS) * 16 + j];
      end
    end
    group_any   = group_flags != '0;
    group_first = '0;
    for (int j = 15; j >= 0; j--) begin
      if (group_flags[j]) begin
        group_first = 4'(j);
      end
    end
  end

  assign next_group = (32'(search[6:4]) + 1 < GROUPS) ? {search[6:4] + 3'd1, 4'd0} : 7'd0;

  // Compare the word with the time base
  assign passed = 24'(now - read_data[62:39]) < 24'h80_0000;
  assign old    = 24'(now - read_data[38:15]) >= 24'h40_0000;

  assign read_request = state == REQUEST;
  assign read_address = entry;
  assign mark_address = entry;
  assign mark_enable  = state == COMPARE && old && !read_data[63] && !dropped && !hit && !write_busy &&
                        !(access_waiting && access_entry == entry);
  assign react_valid  = state == PENDING && !dropped;
  assign react_entry  = entry;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state   <= IDLE;
      entry   <= '0;
      search  <= '0;
      age_due <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (age_strobe && 32'(age_entry) < ENTRIES) begin
        age_due <= 1'b1;
      end

      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (enable && age_due && !age_strobe) begin
            entry   <= age_entry;
            age_due <= 1'b0;
            state   <= REQUEST;
          end else if (enable && group_any) begin
            entry  <= {search[6:4], group_first};
            search <= (32'({search[6:4], group_first}) + 1 < ENTRIES) ? {search[6:4], group_first} + 7'd1 : 7'd0;
            state  <= REQUEST;
          end else if (enable && overlimit != '0) begin
            search <= next_group;
          end
        end
        REQUEST: begin
          dropped <= dropped | hit;
          if (read_grant) begin
            state <= DATA;
          end
        end
        DATA: begin
          dropped <= dropped | hit;
          state   <= COMPARE;
        end
        COMPARE: begin
          dropped <= dropped | hit;
          if (passed && overlimit[entry[ENTRY_BITS-1:0]] && !dropped) begin
            state <= PENDING;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          dropped <= dropped | hit;
          if (dropped || react_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
