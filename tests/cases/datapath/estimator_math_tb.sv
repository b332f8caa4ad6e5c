// Estimator arithmetic unit test

module estimator_math_tb;

  localparam int CLASSES = 6;
  localparam int DEPARTURES = 200000;

  logic        clk = 1'b0;
  logic [2:0]  weight;
  logic        e3_valid;
  logic [3:0]  e3_id;
  logic [23:0] e3_time;
  logic [13:0] e3_length;
  logic [14:0] e3_avgidle;
  logic [23:0] e3_last;
  logic        e3_aged;
  logic [23:0] e3_invrate;
  logic [14:0] e3_minidle;
  logic [14:0] e3_maxidle;
  logic [14:0] e6_avgidle;
  logic [14:0] e7_avgidle;
  logic [23:0] e7_undertime;
  logic        e7_under;

  // Stage shadow: valid, class and time of E4 to E7
  logic        stage_valid [4:7];
  logic [3:0]  stage_id [4:7];
  logic [23:0] stage_time [4:7];

  // Stored words as the write-back leaves them
  logic [14:0] memory_avgidle [CLASSES];
  logic [23:0] memory_last [CLASSES];
  logic        memory_aged [CLASSES];

  // Reference state, updated in report order
  longint      model_avgidle [CLASSES];
  longint      model_last [CLASSES];
  bit          model_aged [CLASSES];
  longint      model_minidle [CLASSES];
  longint      model_maxidle [CLASSES];
  longint      model_invrate [CLASSES];

  // Expected results, four cycles behind E3
  bit          expect_valid [4:7];
  longint      expect_avgidle [4:7];
  longint      expect_undertime [4:7];
  bit          expect_under [4:7];

  int          errors;
  int          checked;
  int          forwarded;
  int          clamped;
  int          unclamped;
  longint      now;

  sch_estimator_math #(.ID_BITS(4)) dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .weight       (weight),
    .e3_valid     (e3_valid),
    .e4_valid     (stage_valid[4]),
    .e5_valid     (stage_valid[5]),
    .e6_valid     (stage_valid[6]),
    .e3_id        (e3_id),
    .e4_id        (stage_id[4]),
    .e5_id        (stage_id[5]),
    .e3_time      (e3_time),
    .e6_time      (stage_time[6]),
    .e3_length    (e3_length),
    .e3_avgidle   (e3_avgidle),
    .e3_last      (e3_last),
    .e3_aged      (e3_aged),
    .e3_invrate   (e3_invrate),
    .e3_minidle   (e3_minidle),
    .e3_maxidle   (e3_maxidle),
    .e6_avgidle   (e6_avgidle),
    .e7_avgidle   (e7_avgidle),
    .e7_undertime (e7_undertime),
    .e7_under     (e7_under)
  );

  always #1 clk = ~clk;

  // Sign-extend a 15-bit field
  function automatic longint signed15(input logic [14:0] value);
    return value[14] ? longint'(value) - 32768 : longint'(value);
  endfunction

  // Draw a bound, often small, sometimes extreme
  function automatic longint draw_bound();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return -16384;
    if (pick == 1) return 16383;
    if (pick < 5) return longint'($urandom_range(0, 4000)) - 2000;
    return longint'($urandom_range(0, 32767)) - 16384;
  endfunction

  // Draw an inverse rate over the whole range
  function automatic longint draw_invrate();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 0;
    if (pick == 1) return 24'hff_ffff;
    if (pick < 4) return longint'($urandom_range(0, 8191));
    if (pick < 8) return longint'($urandom_range(0, 64));
    return longint'($urandom_range(0, 24'hff_ffff));
  endfunction

  // Check whether a class is in E4 to E7
  function automatic bit in_flight(input int id);
    for (int k = 4; k <= 7; k++) begin
      if (stage_valid[k] && stage_id[k] == id) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Apply one departure to the reference state
  task automatic apply_model(input int id, input longint length, input longint time_value, output longint avg,
                             output longint undertime, output bit under);
    longint elapsed;
    longint tx;
    longint idle;
    elapsed = (time_value - model_last[id]) & 64'hff_ffff;
    tx = (length * model_invrate[id]) >>> 12;
    idle = model_aged[id] ? model_maxidle[id] : elapsed - tx;
    avg = model_avgidle[id] + ((idle - model_avgidle[id]) >>> weight);
    if (avg > model_maxidle[id]) avg = model_maxidle[id];
    if (avg < model_minidle[id]) avg = model_minidle[id];
    if (avg == model_maxidle[id] || avg == model_minidle[id]) clamped++;
    else unclamped++;
    under = avg >= 0;
    undertime = under ? time_value : (time_value - avg) & 64'hff_ffff;
    model_avgidle[id] = avg;
    model_last[id] = time_value;
    model_aged[id] = 1'b0;
  endtask

  initial begin
    int     id;
    int     newest;
    longint length;
    longint avg;
    longint undertime;
    bit     under;

    $display("estimator_math_tb: %0d departures over %0d classes", DEPARTURES, CLASSES);
    errors = 0;
    checked = 0;
    forwarded = 0;
    clamped = 0;
    unclamped = 0;
    now = 1000;
    weight = 3'd4;
    e3_valid = 1'b0;
    e3_id = '0;
    e3_time = '0;
    e3_length = '0;
    e3_avgidle = '0;
    e3_last = '0;
    e3_aged = 1'b0;
    e3_invrate = '0;
    e3_minidle = '0;
    e3_maxidle = '0;
    for (int k = 4; k <= 7; k++) begin
      stage_valid[k] = 1'b0;
      stage_id[k] = '0;
      stage_time[k] = '0;
      expect_valid[k] = 1'b0;
      expect_avgidle[k] = 0;
      expect_undertime[k] = 0;
      expect_under[k] = 1'b0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      memory_avgidle[c] = '0;
      memory_last[c] = '0;
      memory_aged[c] = 1'b1;
      model_avgidle[c] = 0;
      model_last[c] = 0;
      model_aged[c] = 1'b1;
      model_minidle[c] = draw_bound();
      model_maxidle[c] = draw_bound();
      model_invrate[c] = draw_invrate();
    end

    for (int n = 0; n < DEPARTURES + 8; n++) begin
      // Change the weight or a bound only while the class is idle
      if (n % 5000 == 0 && !stage_valid[4] && !stage_valid[5] && !stage_valid[6]) begin
        weight = 3'($urandom_range(0, 7));
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (!in_flight(c) && $urandom_range(0, 199) == 0) begin
          model_minidle[c] = draw_bound();
          model_maxidle[c] = draw_bound();
          model_invrate[c] = draw_invrate();
        end
        if (!in_flight(c) && $urandom_range(0, 499) == 0) begin
          model_aged[c] = 1'b1;
          memory_aged[c] = 1'b1;
        end
      end

      // Advance time, with an occasional jump as a TIME write makes
      now = now + 1;
      if ($urandom_range(0, 999) == 0) now = now + longint'($urandom_range(0, 24'hff_ffff));
      if ($urandom_range(0, 1999) == 0) now = now + 64'h40_0000;

      // Offer a departure at E3, mostly of a few busy classes
      e3_valid = (n < DEPARTURES) && ($urandom_range(0, 3) != 0);
      id = ($urandom_range(0, 2) == 0) ? $urandom_range(0, CLASSES - 1) : $urandom_range(0, 1);
      length = ($urandom_range(0, 9) == 0) ? 16383 : longint'($urandom_range(1, 2000));
      if (id == 1) length = longint'($urandom_range(1, 8));
      e3_id = 4'(id);
      e3_time = 24'(now);
      e3_length = 14'(length);
      e3_invrate = 24'(model_invrate[id]);
      e3_minidle = 15'(model_minidle[id]);
      e3_maxidle = 15'(model_maxidle[id]);

      // Read the stored word, with the newest E6 or E7 result and the newest last time in flight
      e3_avgidle = memory_avgidle[id];
      e3_last = memory_last[id];
      e3_aged = memory_aged[id];
      if (stage_valid[6] && stage_id[6] == id) begin
        e3_avgidle = e6_avgidle;
      end else if (stage_valid[7] && stage_id[7] == id) begin
        e3_avgidle = e7_avgidle;
      end
      newest = 0;
      for (int k = 7; k >= 4; k--) begin
        if (stage_valid[k] && stage_id[k] == id) newest = k;
      end
      if (newest != 0) begin
        e3_last = stage_time[newest];
        e3_aged = 1'b0;
        forwarded++;
      end

      // Expected result for this departure
      if (e3_valid) begin
        apply_model(id, length, now & 64'hff_ffff, avg, undertime, under);
      end

      // Sample and drive away from the rising edge
      @(posedge clk);
      @(negedge clk);

      // Shift the stage shadow and the expected results
      for (int k = 7; k > 4; k--) begin
        stage_valid[k] = stage_valid[k-1];
        stage_id[k] = stage_id[k-1];
        stage_time[k] = stage_time[k-1];
        expect_valid[k] = expect_valid[k-1];
        expect_avgidle[k] = expect_avgidle[k-1];
        expect_undertime[k] = expect_undertime[k-1];
        expect_under[k] = expect_under[k-1];
      end
      stage_valid[4] = e3_valid;
      stage_id[4] = e3_id;
      stage_time[4] = e3_time;
      expect_valid[4] = e3_valid;
      expect_avgidle[4] = avg;
      expect_undertime[4] = undertime;
      expect_under[4] = under;

      // Check the result leaving E7
      if (expect_valid[7]) begin
        checked++;
        if (signed15(e7_avgidle) != expect_avgidle[7] || longint'(e7_undertime) != expect_undertime[7] ||
            e7_under != expect_under[7]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH class %0d: avgidle %0d expected %0d, undertime %0d expected %0d, under %0b expected %0b",
                     stage_id[7], signed15(e7_avgidle), expect_avgidle[7], e7_undertime, expect_undertime[7],
                     e7_under, expect_under[7]);
          end
        end
      end

      // Write back the result that leaves E7
      if (stage_valid[7]) begin
        memory_avgidle[stage_id[7]] = e7_avgidle;
        memory_last[stage_id[7]] = stage_time[7];
        memory_aged[stage_id[7]] = 1'b0;
      end

      if (n % 50000 == 0) $display("estimator_math_tb: %0d cycles, %0d checked, %0d errors", n, checked, errors);
    end

    $display("estimator_math_tb: %0d results checked, %0d with a forwarded last time, %0d clamped, %0d within bounds, %0d errors",
             checked, forwarded, clamped, unclamped, errors);
    if (errors == 0 && checked > DEPARTURES / 2 && unclamped > DEPARTURES / 10) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

endmodule
