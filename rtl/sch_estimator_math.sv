// Estimator arithmetic, stages E3 to E7

module sch_estimator_math #(
  parameter int ID_BITS = 11
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         weight,

  // Stage occupancy and class of each stage
  input  logic               e3_valid,
  input  logic               e4_valid,
  input  logic               e5_valid,
  input  logic               e6_valid,
  input  logic               e7_valid,
  input  logic [ID_BITS-1:0] e3_id,
  input  logic [ID_BITS-1:0] e4_id,
  input  logic [ID_BITS-1:0] e5_id,
  input  logic [ID_BITS-1:0] e6_id,
  input  logic [ID_BITS-1:0] e7_id,
  input  logic [23:0]        e3_time,
  input  logic [23:0]        e5_time,
  input  logic [23:0]        e6_time,

  // Departure and class words at E3
  input  logic [13:0]        e3_length,
  input  logic [14:0]        e3_avgidle,
  input  logic [23:0]        e3_last,
  input  logic               e3_aged,
  input  logic [23:0]        e3_undertime,
  input  logic [23:0]        e3_invrate,
  input  logic [14:0]        e3_minidle,
  input  logic [14:0]        e3_maxidle,

  // Results
  output logic [14:0]        e6_avgidle,
  output logic [14:0]        e7_avgidle,
  output logic [23:0]        e7_undertime,
  output logic               e7_under
);

  localparam int SUM_BITS     = 28;
  localparam int PRODUCT_BITS = 38;

  logic gated_clk;

  // Add three words into a sum word and a carry word
  function automatic logic [1:0][PRODUCT_BITS-1:0] add3(input logic [PRODUCT_BITS-1:0] a,
                                                         input logic [PRODUCT_BITS-1:0] b,
                                                         input logic [PRODUCT_BITS-1:0] c);
    add3[0] = a ^ b ^ c;
    add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Add two words with a parallel-prefix carry, for the sums inside the recursion
  function automatic logic [SUM_BITS-1:0] add2(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b,
                                               input logic carry_in);
    logic [SUM_BITS-1:0] generate_bits;
    logic [SUM_BITS-1:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < SUM_BITS; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    add2 = a ^ b ^ {generate_bits[SUM_BITS-2:0], carry_in};
  endfunction

  logic [23:0]         e4_elapsed;
  logic [25:0]         e4_tx_sum;
  logic [25:0]         e4_tx_carry;
  logic                e4_tx_round;
  logic                e4_aged;
  logic                e4_from_e5;
  logic                e4_from_e6;
  logic [7:0]          e4_scale_high;
  logic [7:0]          e4_scale_low;
  logic [7:0]          e4_scale;
  logic [14:0]         e4_avgidle;
  logic [14:0]         e4_minidle;
  logic [14:0]         e4_maxidle;

  logic [27:0]         e5_idle;
  logic [SUM_BITS-1:0] e5_offset_high;
  logic [SUM_BITS-1:0] e5_offset_low;
  logic [14:0]         e5_clamp_high;
  logic [14:0]         e5_minidle;
  logic [7:0]          e5_scale_previous;
  logic [7:0]          e5_scale_quotient;
  logic [14:0]         e5_previous;

  logic [13:0][PRODUCT_BITS-1:0] e3_rows;
  logic [9:0][PRODUCT_BITS-1:0]  e3_level1;
  logic [6:0][PRODUCT_BITS-1:0]  e3_level2;
  logic [4:0][PRODUCT_BITS-1:0]  e3_level3;
  logic [3:0][PRODUCT_BITS-1:0]  e3_level4;
  logic [2:0][PRODUCT_BITS-1:0]  e3_level5;
  logic [1:0][PRODUCT_BITS-1:0]  e3_product;
  logic                          e3_tx_round;
  logic [14:0]         e4_avgidle_fwd;
  logic [27:0]         e4_difference;
  logic [SUM_BITS-1:0] e4_offset_high;
  logic [SUM_BITS-1:0] e4_offset_low;
  logic [14:0]         e4_clamp_high;

  logic [SUM_BITS-1:0] e5_previous_wide;
  logic [SUM_BITS-1:0] e5_previous_shifted;
  logic [SUM_BITS-1:0] e5_sum;
  logic [SUM_BITS-1:0] e5_idle_high_sum;
  logic [SUM_BITS-1:0] e5_idle_low_sum;
  logic [1:0][PRODUCT_BITS-1:0] e5_sum_words;
  logic [1:0][PRODUCT_BITS-1:0] e5_high_words;
  logic [1:0][PRODUCT_BITS-1:0] e5_low_words;
  logic [SUM_BITS-1:0] e5_above_high;
  logic [SUM_BITS-1:0] e5_above_low;
  logic [14:0]         e5_quotient;
  logic                e5_over;
  logic                e5_below;
  logic [14:0]         e5_result;
  logic [14:0]         e5_next_high;
  logic [14:0]         e5_next_low;
  logic [14:0]         e5_next_quotient;
  logic                e5_within;

  logic                e6_under;
  logic [23:0]         e4_undertime;
  logic [23:0]         e5_undertime;
  logic [23:0]         e6_undertime;
  logic                e6_from_e7;
  logic [37:0]         e4_tx_full;
  logic [23:0]         e5_tx;
  logic                e5_aged;
  logic                e6_aged;
  logic [7:0]          e5_scale_undertime;
  logic [7:0]          e6_scale;
  logic [23:0]         e6_tx;
  logic [30:0]         e6_tx_127;
  logic [23:0]         e6_time_tx;
  logic [23:0]         e6_time_cap;
  logic [23:0]         e6_time_clamp;
  logic                e6_cap_never;
  logic                e6_cap_big;
  logic [23:0]         e6_owed_limit;
  logic                e6_owed_never;
  logic [23:0]         e6_avgidle_scaled;
  logic [23:0]         e6_avgidle_wide;
  logic [23:0]         e6_recover_part;
  logic [30:0]         e6_recover;
  logic                e6_recover_big;
  logic                e6_recover_cap;
  logic [23:0]         e6_time_recover;
  logic [23:0]         e6_time_passed;
  logic [23:0]         e6_undertime_old;
  logic [23:0]         e6_behind;
  logic                e6_passed;
  logic [23:0]         e6_cap_sum;
  logic                e6_over_cap;
  logic [23:0]         e6_owed_sum;
  logic                e6_owed_big;
  logic [23:0]         e6_part_sum;
  logic                e6_over_part;
  logic [23:0]         e6_time_owed;
  logic                e6_take_owed;
  logic                e6_take_cap;
  logic                e6_take_recover;
  logic [23:0]         e6_undertime_new;

  // Gate the arithmetic while no departure is in flight
  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (e3_valid | e4_valid | e5_valid | e6_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Form one row of the product for each bit of the length
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      e3_rows[i] = e3_length[i] ? (PRODUCT_BITS'(e3_invrate) << i) : '0;
    end
  end

  // Reduce the rows to a sum and a carry word, six adder levels without carry propagation. The rows are
  // unsigned and their total stays below 2^38, so no carry leaves the top bit.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      e3_level1[2*g +: 2] = add3(e3_rows[3*g], e3_rows[3*g+1], e3_rows[3*g+2]);
    end
    e3_level1[9:8] = e3_rows[13:12];

    for (int g = 0; g < 3; g++) begin
      e3_level2[2*g +: 2] = add3(e3_level1[3*g], e3_level1[3*g+1], e3_level1[3*g+2]);
    end
    e3_level2[6] = e3_level1[9];

    for (int g = 0; g < 2; g++) begin
      e3_level3[2*g +: 2] = add3(e3_level2[3*g], e3_level2[3*g+1], e3_level2[3*g+2]);
    end
    e3_level3[4] = e3_level2[6];

    e3_level4[1:0] = add3(e3_level3[0], e3_level3[1], e3_level3[2]);
    e3_level4[3:2] = e3_level3[4:3];

    e3_level5[1:0] = add3(e3_level4[0], e3_level4[1], e3_level4[2]);
    e3_level5[2]   = e3_level4[3];

    e3_product = add3(e3_level5[0], e3_level5[1], e3_level5[2]);
  end

  // Keep only the carry out of the twelve fraction bits, so that the high words add up to the truncated product.
  // The two fraction words carry out exactly when one exceeds the complement of the other.
  assign e3_tx_round = e3_product[0][11:0] > ~e3_product[1][11:0];

  always_ff @(posedge gated_clk) begin
    e4_elapsed      <= e3_time - e3_last;
    e4_tx_sum       <= e3_product[0][PRODUCT_BITS-1:12];
    e4_tx_carry     <= e3_product[1][PRODUCT_BITS-1:12];
    e4_tx_round     <= e3_tx_round;
    e4_aged         <= e3_aged;

    // Match the class against the two stages ahead a cycle early, to keep the compares out of the recursion
    e4_from_e5      <= e4_valid && e4_id == e3_id;
    e4_from_e6      <= e5_valid && e5_id == e3_id;

    // Decode the weight one stage ahead of its shifters, with a copy for each, because the control register
    // reaches every estimator with a large fan-out
    e4_scale_high   <= 8'd1 << weight;
    e4_scale_low    <= 8'd1 << weight;
    e4_scale        <= 8'd1 << weight;

    e4_avgidle      <= e3_avgidle;
    e4_minidle      <= e3_minidle;
    e4_maxidle      <= e3_maxidle;
  end

  // Idle time, less the transmit time held as sum, carry and rounding carry
  assign e4_difference = {4'd0, e4_elapsed} - {2'd0, e4_tx_sum} - {2'd0, e4_tx_carry} - {27'd0, e4_tx_round};

  // Scaled clamp bounds in a form that needs no carry: ~maxidle is -(maxidle + 1), and ~(minidle << w) is the
  // negated low bound less one
  always_comb begin
    e4_offset_high = '0;
    e4_offset_low  = '1;
    for (int k = 0; k < 8; k++) begin
      e4_offset_high |= e4_scale_high[k] ? {{(SUM_BITS-15){~e4_maxidle[14]}}, ~e4_maxidle} << k : '0;
      e4_offset_low  &= e4_scale_low[k] ? ~({{(SUM_BITS-15){e4_minidle[14]}}, e4_minidle} << k) : '1;
    end
  end

  assign e4_clamp_high   = ($signed(e4_maxidle) < $signed(e4_minidle)) ? e4_minidle : e4_maxidle;
  assign e4_avgidle_fwd  = e4_from_e6 ? e6_avgidle : e4_avgidle;

  // Keep idle at its full width rather than saturated to 24 bits. An idle beyond 2^23 in size puts the sum beyond
  // either scaled bound, so the clamp gives the same result.
  always_ff @(posedge gated_clk) begin
    e5_idle           <= e4_aged ? {{13{e4_maxidle[14]}}, e4_maxidle} : e4_difference;
    e5_offset_high    <= e4_offset_high;
    e5_offset_low     <= e4_offset_low;
    e5_clamp_high     <= e4_clamp_high;
    e5_minidle        <= e4_minidle;
    e5_scale_previous <= e4_scale;
    e5_scale_quotient <= e4_scale;
    e5_scale_undertime <= e4_scale;
  end

  // Load the previous average idle from this cycle's result when the same class follows, so that the recursion
  // starts from a register and the forwarding select sits at the end of the cycle
  always_ff @(posedge gated_clk) begin
    e5_previous <= ({15{e5_over}} & e5_next_high) | ({15{e5_below}} & e5_next_low) |
                   ({15{e5_within}} & e5_next_quotient);
  end

  // Scale the previous value
  assign e5_previous_wide = {{(SUM_BITS-15){e5_previous[14]}}, e5_previous};

  always_comb begin
    e5_previous_shifted = '0;
    for (int k = 0; k < 8; k++) begin
      e5_previous_shifted |= e5_scale_previous[k] ? (e5_previous_wide << k) : '0;
    end
  end

  // Add idle to each bound ahead of the previous value, which comes late. The carry in completes the negated low
  // bound.
  assign e5_idle_high_sum = add2(e5_idle, e5_offset_high, 1'b0);
  assign e5_idle_low_sum  = add2(e5_idle, e5_offset_low, 1'b1);

  // Compute avgidle * (2^w - 1) + idle, then divide by 2^w. The free low bit of each carry word takes the +1 that
  // completes -avgidle.
  assign e5_sum_words  = add3(PRODUCT_BITS'(e5_previous_shifted), PRODUCT_BITS'(~e5_previous_wide),
                              PRODUCT_BITS'(e5_idle));
  assign e5_high_words = add3(PRODUCT_BITS'(e5_previous_shifted), PRODUCT_BITS'(~e5_previous_wide),
                              PRODUCT_BITS'(e5_idle_high_sum));
  assign e5_low_words  = add3(PRODUCT_BITS'(e5_previous_shifted), PRODUCT_BITS'(~e5_previous_wide),
                              PRODUCT_BITS'(e5_idle_low_sum));
  assign e5_sum        = add2(e5_sum_words[0][SUM_BITS-1:0], e5_sum_words[1][SUM_BITS-1:0], 1'b1);

  always_comb begin
    e5_quotient = '0;
    for (int k = 0; k < 8; k++) begin
      e5_quotient |= e5_scale_quotient[k] ? e5_sum[k +: 15] : '0;
    end
  end

  // Compare with the scaled bounds in parallel with the sum
  assign e5_above_high = add2(e5_high_words[0][SUM_BITS-1:0], e5_high_words[1][SUM_BITS-1:0], 1'b1);
  assign e5_above_low  = add2(e5_low_words[0][SUM_BITS-1:0], e5_low_words[1][SUM_BITS-1:0], 1'b1);
  assign e5_over       = !e5_above_high[SUM_BITS-1];
  assign e5_below      = e5_above_low[SUM_BITS-1];

  // Select the bound or the quotient in one level. Both flags are set only when the bounds cross, and then the high
  // bound equals the minimum, so the two bound selects may overlap.
  assign e5_within = !e5_over && !e5_below;
  assign e5_result = ({15{e5_over}} & e5_clamp_high) | ({15{e5_below}} & e5_minidle) | ({15{e5_within}} & e5_quotient);

  // Fold the early forwarding choice into the operands of the same select
  assign e5_next_high     = e4_from_e5 ? e5_clamp_high : e4_avgidle_fwd;
  assign e5_next_low      = e4_from_e5 ? e5_minidle : e4_avgidle_fwd;
  assign e5_next_quotient = e4_from_e5 ? e5_quotient : e4_avgidle_fwd;

  always_ff @(posedge gated_clk) begin
    e6_avgidle <= e5_result;
    e6_scale   <= e5_scale_undertime;
  end

  // Undertime left by the class's previous departure. A departure of the same class that reaches E7 while this one
  // is on its way replaces the stored value, the nearest one last.
  always_ff @(posedge gated_clk) begin
    e4_undertime <= (e7_valid && e7_id == e3_id) ? e7_undertime : e3_undertime;
    e5_undertime <= (e7_valid && e7_id == e4_id) ? e7_undertime : e4_undertime;
    e6_undertime <= (e7_valid && e7_id == e5_id) ? e7_undertime : e5_undertime;
    e6_from_e7   <= e6_valid && e6_id == e5_id;
  end

  // Transmit time in full, saturated at 2^23, far enough above the 2^22 limit of the undertime offset that the
  // saturation changes no result
  assign e4_tx_full = {12'd0, e4_tx_sum} + {12'd0, e4_tx_carry} + {37'd0, e4_tx_round};

  always_ff @(posedge gated_clk) begin
    e5_tx   <= (e4_tx_full > 38'h80_0000) ? 24'h80_0000 : e4_tx_full[23:0];
    e6_tx   <= e5_tx;
    e5_aged <= e4_aged;
    e6_aged <= e5_aged;
  end

  // Recovery delay tx + (2^w - 1) * (-avgidle), with R = (2^w - 1) * (-avgidle), which the next departure needs to
  // bring the average back to zero
  always_comb begin
    e6_avgidle_scaled = '0;
    for (int k = 0; k < 8; k++) begin
      e6_avgidle_scaled |= e6_scale[k] ? ({{9{e6_avgidle[14]}}, e6_avgidle} << k) : '0;
    end
  end

  assign e6_avgidle_wide = {{9{e6_avgidle[14]}}, e6_avgidle};
  assign e6_recover_part = e6_avgidle_wide - e6_avgidle_scaled;
  assign e6_recover      = {{7{e6_recover_part[23]}}, e6_recover_part} + {7'd0, e6_tx};
  assign e6_recover_big  = $signed(e6_recover) > $signed(31'h40_0000);
  assign e6_recover_cap  = $signed({{7{e6_recover_part[23]}}, e6_recover_part}) >= $signed(e6_tx_127);
  assign e6_time_recover = e6_time_tx + e6_recover_part;
  assign e6_time_passed  = e6_recover_big ? e6_time_clamp : e6_time_recover;

  // Thresholds of the compares below, from the time and the transmit time. With a = (undertime - T) mod 2^24 and
  // K below 2^23, a > K exactly when bit 23 of undertime + ~T + ~K + 1 is 0, since a stays within 2^23 whenever the
  // undertime has not passed.
  assign e6_tx_127     = ({7'd0, e6_tx} << 7) - {7'd0, e6_tx};
  assign e6_cap_never  = e6_tx_127 >= 31'h80_0000;
  assign e6_cap_big    = e6_tx > 24'h8000;
  assign e6_owed_limit = 24'h40_0000 - e6_tx;
  assign e6_owed_never = e6_tx > 24'h40_0000;
  assign e6_time_tx    = e6_time + e6_tx;
  assign e6_time_cap   = e6_time + (e6_tx << 7);
  assign e6_time_clamp = e6_time + 24'h40_0000;

  // Undertime left by the class's previous departure, from the departure one stage ahead when it is of the same
  // class. It closes a loop of one cycle, so each compare is one sum of it with values known early.
  assign e6_undertime_old = e6_from_e7 ? e7_undertime : e6_undertime;

  assign e6_behind    = e6_time - e6_undertime_old;
  assign e6_passed    = e6_aged | !e6_behind[23];
  assign e6_cap_sum   = e6_undertime_old + ~e6_time + ~e6_tx_127[23:0] + 24'd1;
  assign e6_over_cap  = !e6_cap_never & !e6_cap_sum[23];
  assign e6_owed_sum  = e6_undertime_old + ~e6_time + ~e6_owed_limit + 24'd1;
  assign e6_owed_big  = e6_owed_never | !e6_owed_sum[23];
  assign e6_part_sum  = e6_undertime_old + ~e6_time + e6_avgidle_scaled + ~e6_avgidle_wide + 24'd1;
  assign e6_over_part = e6_recover_part[23] | !e6_part_sum[23];
  assign e6_time_owed = e6_undertime_old + e6_tx;

  // Take the later of the recovery time and the owed frames, capped at 128 frame times, and limit the offset to 2^22
  always_comb begin
    e6_take_owed    = !e6_passed && !e6_over_cap && e6_over_part && !e6_owed_big;
    e6_take_cap     = !e6_passed && e6_over_cap && !e6_recover_cap && !e6_cap_big;
    e6_take_recover = e6_passed || (e6_over_cap ? e6_recover_cap : !e6_over_part);
    if (e6_take_owed) begin
      e6_undertime_new = e6_time_owed;
    end else if (e6_take_cap) begin
      e6_undertime_new = e6_time_cap;
    end else if (e6_take_recover) begin
      e6_undertime_new = e6_time_passed;
    end else begin
      e6_undertime_new = e6_time_clamp;
    end
  end

  // Underlimit decision
  assign e6_under = !e6_avgidle[14] && e6_passed;

  always_ff @(posedge gated_clk) begin
    e7_avgidle   <= e6_avgidle;
    e7_undertime <= e6_undertime_new;
    e7_under     <= e6_under;
  end

endmodule
