// Reactivation and aging sweep of one level

module sch_sweep #(
  parameter int BANKS   = 16,
  parameter int ENTRIES = 128,
  parameter int ID_BITS = 11
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic [23:0]                  now,

  // Aging visit due for one entry of every bank
  input  logic                         age_strobe,
  input  logic [6:0]                   age_entry,
  input  logic [BANKS*ENTRIES-1:0]     under,

  // Departures in flight: the input register, the queue head and E1 to E8
  input  logic [9:0]                   stage_valid,
  input  logic [9:0][ID_BITS-1:0]      stage_id,

  // Bank ports
  output logic [BANKS-1:0]             read_request,
  output logic [BANKS-1:0][6:0]        read_address,
  input  logic [BANKS-1:0]             read_grant,
  input  logic [BANKS-1:0][63:15]      read_data,
  input  logic [BANKS-1:0]             write_busy,
  input  logic [BANKS-1:0]             access_waiting,
  input  logic [6:0]                   access_entry,
  output logic [BANKS-1:0]             mark_enable,
  output logic [BANKS-1:0][6:0]        mark_address,
  output logic [BANKS-1:0]             gap_request,

  // Reactivation results, one per cycle
  output logic                         react_valid,
  output logic [ID_BITS-1:0]           react_id
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [BANKS-1:0]            pending;
  logic [BANKS-1:0][6:0]       pending_entry;
  logic [BANKS-1:0]            taken;
  logic [BANKS-1:0]            pointer_mask;
  logic [BANKS-1:0]            pending_after;
  logic [BANKS-1:0]            pick_search;
  logic [BANKS-1:0]            pick_onehot;
  logic [BANKS-1:0]            pick_above;
  logic [BANK_BITS-1:0]        pick;
  logic [6:0]                  pick_entry;
  logic                        pick_valid;
  logic [9:0][BANK_BITS-1:0]   stage_bank;
  logic [9:0][6:0]             stage_entry;
  logic [9:0]                  stage_hit;
  logic [BANKS-1:0]            bank_hit;
  logic [BANKS-1:0]            bank_hit_issue;
  logic [BANKS-1:0]            bank_busy;
  logic                        sweep_clk;
  logic [23:0]                 sweep_time;

  // Gate the result register while no bank has an overlimit entry or a visit
  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((|bank_busy) | react_valid | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  // Register the time base for the compares on the gated clock, so that the compares hold still while no bank
  // visits. A compare follows a cycle in which its bank was busy, so it still sees the time of the cycle before.
  always_ff @(posedge sweep_clk) begin
    sweep_time <= now;
  end

  // Compare each stage with the entry that its bank visits, and the reports that may issue with every bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_hit_issue[b] = 1'b0;
      for (int k = 0; k <= 1; k++) begin
        if (stage_valid[k] && stage_bank[k] == BANK_BITS'(b) && stage_entry[k] == mark_address[b]) begin
          bank_hit_issue[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    bank_hit = '0;
    for (int k = 0; k <= 9; k++) begin
      stage_bank[k]  = stage_id[k][BANK_BITS-1:0];
      stage_entry[k] = stage_id[k][BANK_BITS +: 7];
      stage_hit[k]   = stage_valid[k] && stage_entry[k] == mark_address[stage_bank[k]];
      if (stage_hit[k]) begin
        bank_hit[stage_bank[k]] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ENTRIES-1:0] overlimit;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        overlimit[e] = !under[e * BANKS + b];
      end
    end

    sch_sweep_bank #(.ENTRIES(ENTRIES)) u_bank (
      .clk            (clk),
      .rst_sync_n     (rst_sync_n),
      .scan_en        (scan_en),
      .enable         (enable),
      .now            (sweep_time),
      .overlimit      (overlimit),
      .age_strobe     (age_strobe),
      .age_entry      (age_entry),
      .read_request   (read_request[b]),
      .read_address   (read_address[b]),
      .read_grant     (read_grant[b]),
      .read_data      (read_data[b]),
      .hit            (bank_hit[b]),
      .hit_issue      (bank_hit_issue[b]),
      .write_busy     (write_busy[b]),
      .access_waiting (access_waiting[b]),
      .access_entry   (access_entry),
      .mark_enable    (mark_enable[b]),
      .mark_address   (mark_address[b]),
      .gap_request    (gap_request[b]),
      .react_valid    (pending[b]),
      .react_entry    (pending_entry[b]),
      .react_taken    (taken[b]),
      .busy           (bank_busy[b])
    );
  end

  // Take one result per cycle, rotating over the banks: the first pending bank at or after the pointer, else the
  // first pending bank. The pointer is held as the mask of the banks at or after it, so the search needs no adder.
  assign pending_after = pending & pointer_mask;
  assign pick_search   = (pending_after != '0) ? pending_after : pending;
  assign pick_valid    = pending != '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pick_onehot[b] = pick_search[b] && (pick_search & ((BANKS'(1) << b) - BANKS'(1))) == '0;
      pick_above[b]  = (pick_onehot & ((BANKS'(1) << b) - BANKS'(1))) != '0;
    end
  end

  assign taken = pick_onehot;

  // Encode the pick and select its entry
  always_comb begin
    pick       = '0;
    pick_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick       |= pick_onehot[b] ? BANK_BITS'(b) : '0;
      pick_entry |= pick_onehot[b] ? pending_entry[b] : '0;
    end
  end

  always_ff @(posedge sweep_clk) begin
    if (!rst_sync_n) begin
      pointer_mask <= '1;
      react_valid  <= 1'b0;
      react_id     <= '0;
    end else begin
      react_valid <= pick_valid;
      if (pick_valid) begin
        pointer_mask <= pick_above;
        react_id     <= ID_BITS'({pick_entry, pick});
      end
    end
  end

endmodule
