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

  // Aging mark through the idle write port, held off while a bus read waits for the same word. A mark that has
  // waited 16 cycles for the port asks for a gap in the estimator's writes.
  input  logic               write_busy,
  input  logic               access_waiting,
  input  logic [6:0]         access_entry,
  output logic               mark_enable,
  output logic [6:0]         mark_address,
  output logic               gap_request,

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

  // Aging mark of the visited entry that found the write port busy, and the cycles it has waited
  logic        owed;
  logic [4:0]  owed_wait;

  logic [6:0]  search;
  logic        age_due;
  logic        mark_due;
  logic        mark_blocked;
  logic        hold_mark;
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

  // Choose the next visit: an aging visit first, then the reactivation search
  assign select_age   = age_due && !age_strobe;
  assign select_valid = enable && (select_age || group_any);
  assign select_entry = select_age ? age_entry : {search[6:4], group_first};

  // Compare the word with the time base. A result for a class that is already underlimit sets nothing new, so the
  // flag is not looked up again.
  assign passed     = 24'(now - read_data[62:39]) < 24'h80_0000;
  assign old        = 24'(now - read_data[38:15]) >= 24'h40_0000;
  assign to_pending = visit == COMPARE && passed && !dropped;

  // Drop the visit once its entry has had a departure in flight. The visit follows the registered flag, and only
  // the aging mark also looks at the reports that may issue in this cycle, so that no departure reads the word at
  // the edge that writes it. A compare that finds an old unmarked word writes the mark at once if the port is free,
  // else the mark is owed: the bank keeps the entry, and with it the departure compares, until the port is free or
  // a departure of the entry drops the mark. A departure in flight past the queue head was at an earlier stage in the
  // cycle before, so the registered flag has it, and an owed mark needs only the reports that may issue.
  assign mark_address = visit_entry;
  assign mark_blocked = write_busy || (access_waiting && access_entry == visit_entry);
  assign mark_due     = visit == COMPARE && old && !read_data[63] && !dropped && !hit_issue;
  assign hold_mark    = mark_due && mark_blocked;
  assign mark_enable  = (mark_due && !mark_blocked) || (owed && !dropped && !hit_issue && !mark_blocked);
  assign gap_request  = owed && owed_wait[4];
  assign react_valid  = visit == PENDING && !dropped;
  assign react_entry  = visit_entry;

  // Request the port while the compare stage can take the word and no mark is owed. A grant in the cycle in which a
  // result starts to wait or a mark becomes owed is not taken, and the request stays.
  assign read_request = request_valid && !owed && (visit == EMPTY || visit == COMPARE);
  assign read_address = request_entry;
  assign accept       = read_grant && read_request && !to_pending && !hold_mark;
  assign refill       = !request_valid || accept;

  // Stop the bank's clock while it has no overlimit entry, no visit to make and no mark owed
  assign busy = age_strobe || age_due || owed || request_valid || visit != EMPTY || overlimit != '0;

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
      owed          <= 1'b0;
      owed_wait     <= '0;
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
        end else if (enable && group_any) begin
          search <= select_entry + 7'd1;
        end else if (enable && overlimit != '0) begin
          search <= next_group;
        end
      end

      // Hold a mark that found the port busy until it is written or dropped, counting the cycles it waits, with a
      // gap request every 17 cycles
      if (hold_mark) begin
        owed <= 1'b1;
      end else if (owed && (mark_enable || dropped || hit)) begin
        owed <= 1'b0;
      end
      if (!owed || owed_wait[4]) begin
        owed_wait <= '0;
      end else begin
        owed_wait <= owed_wait + 5'd1;
      end

      // Move the visit through data, compare and a waiting result
      case (visit)
        EMPTY: begin
          if (owed) begin
            dropped <= dropped | hit;
          end else if (accept) begin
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
            dropped <= dropped | hit;
            visit   <= EMPTY;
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
