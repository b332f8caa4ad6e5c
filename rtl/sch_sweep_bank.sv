// Reactivation and aging visits of one state bank

module sch_sweep_bank #(
  parameter int ENTRIES = 128
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               scan_en,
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

  // A departure of the visited entry is in flight, or about to read it
  input  logic               hit,
  input  logic               hit_issue,

  // Aging mark through the idle write port, held off while a bus read waits for the same word
  input  logic               write_busy,
  input  logic               access_waiting,
  input  logic [6:0]         access_entry,
  output logic               mark_enable,
  output logic [6:0]         mark_address,

  // Reactivation result
  output logic               react_valid,
  output logic [6:0]         react_entry,
  input  logic               react_taken,

  // The bank has an overlimit entry or a visit to make
  output logic               busy
);

  localparam int GROUPS = ENTRIES / 16;

  typedef enum logic [1:0] {
    EMPTY,
    DATA,
    COMPARE,
    PENDING
  } visit_t;

  // Next visit, waiting for the read port
  logic        request_valid;
  logic [6:0]  request_entry;

  // Visit whose word is being read and compared
  visit_t      visit;
  logic [6:0]  visit_entry;
  logic        dropped;

  logic [6:0]  search;
  logic        age_due;
  logic        retry_due;
  logic [6:0]  retry_entry;
  logic        retry_turn;
  logic        mark_blocked;
  logic        select_retry;
  logic [15:0] group_flags;
  logic        group_any;
  logic [3:0]  group_first;
  logic [6:0]  next_group;
  logic        select_valid;
  logic        select_age;
  logic [6:0]  select_entry;
  logic        passed;
  logic        old;
  logic        to_pending;
  logic        accept;
  logic        refill;
  logic        bank_clk;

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

  // Choose the next visit: an aging visit first, then a mark that found the write port busy, taking turns with the
  // reactivation search so that neither starves
  assign select_age   = age_due && !age_strobe;
  assign select_retry = !select_age && retry_due && (retry_turn || !group_any);
  assign select_valid = enable && (select_age || select_retry || group_any);

  always_comb begin
    if (select_age) begin
      select_entry = age_entry;
    end else if (select_retry) begin
      select_entry = retry_entry;
    end else begin
      select_entry = {search[6:4], group_first};
    end
  end

  // Compare the word with the time base. A result for a class that is already underlimit sets nothing new, so the
  // flag is not looked up again.
  assign passed     = 24'(now - read_data[62:39]) < 24'h80_0000;
  assign old        = 24'(now - read_data[38:15]) >= 24'h40_0000;
  assign to_pending = visit == COMPARE && passed && !dropped;

  // Request the port while the compare stage can take the word. A grant in the cycle in which a result starts to
  // wait is not taken, and the request stays.
  assign read_request = request_valid && (visit == EMPTY || visit == COMPARE);
  assign read_address = request_entry;
  assign accept       = read_grant && read_request && !to_pending;
  assign refill       = !request_valid || accept;

  // Drop the visit once its entry has had a departure in flight. The visit follows the registered flag, and only
  // the aging mark also looks at the reports that may issue in this cycle, so that no departure reads the word at
  // the edge that writes it.
  assign mark_address = visit_entry;
  assign mark_blocked = write_busy || (access_waiting && access_entry == visit_entry);
  assign mark_enable  = visit == COMPARE && old && !read_data[63] && !dropped && !hit_issue && !mark_blocked;
  assign react_valid  = visit == PENDING && !dropped;
  assign react_entry  = visit_entry;

  // Stop the bank's clock while it has no overlimit entry and no visit to make
  assign busy = age_strobe || age_due || retry_due || request_valid || visit != EMPTY || overlimit != '0;

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_sync_n) begin
      request_valid <= 1'b0;
      request_entry <= '0;
      visit         <= EMPTY;
      visit_entry   <= '0;
      dropped       <= 1'b0;
      search        <= '0;
      age_due       <= 1'b0;
      retry_due     <= 1'b0;
      retry_entry   <= '0;
      retry_turn    <= 1'b0;
    end else begin
      // Aging visits fall due for every bank at once
      if (age_strobe && 32'(age_entry) < ENTRIES) begin
        age_due <= 1'b1;
      end

      // Refill the request from the search
      if (refill) begin
        request_valid <= select_valid;
        if (select_valid) begin
          request_entry <= select_entry;
        end
        if (select_age) begin
          age_due <= 1'b0;
        end else if (select_retry) begin
          retry_due  <= 1'b0;
          retry_turn <= 1'b0;
        end else if (enable && group_any) begin
          retry_turn <= 1'b1;
          search <= select_entry + 7'd1;
        end else if (enable && overlimit != '0) begin
          search <= next_group;
        end
      end

      // Visit the entry again when its mark could not be written
      if (visit == COMPARE && old && !read_data[63] && !dropped && !hit_issue && mark_blocked) begin
        retry_due   <= 1'b1;
        retry_entry <= visit_entry;
      end

      // Move the visit through data, compare and a waiting result
      case (visit)
        EMPTY: begin
          if (accept) begin
            visit       <= DATA;
            visit_entry <= request_entry;
            dropped     <= 1'b0;
          end
        end
        DATA: begin
          dropped <= dropped | hit;
          visit   <= COMPARE;
        end
        COMPARE: begin
          if (to_pending) begin
            dropped <= dropped | hit;
            visit   <= PENDING;
          end else if (accept) begin
            visit       <= DATA;
            visit_entry <= request_entry;
            dropped     <= 1'b0;
          end else begin
            visit <= EMPTY;
          end
        end
        default: begin
          dropped <= dropped | hit;
          if (dropped || react_taken) begin
            visit <= EMPTY;
          end
        end
      endcase
    end
  end

endmodule
