// Reset runs at the ports

  localparam int CREDIT_INIT_WORD = -1;

  real clk_rise_time;
  real address_edge_time;

  // Note the last rising edge of clk and the last accepted address phase
  always @(posedge clk) clk_rise_time = $realtime;

  always @(posedge hclk)
    if (hsel && htrans[1] && hready) address_edge_time = $realtime;

  // Return a delay in ps between low_ps and high_ps that is an odd multiple of 5 ps. Every clock edge of the bench
  // lies on a multiple of 10 ps, so a reset asserted this far after an edge never meets another edge.
  function automatic int edge_free_ps(int low_ps, int high_ps);
    return 5 + 10 * $urandom_range(low_ps / 10, (high_ps - 5) / 10);
  endfunction

  // Assert rst_n at once; the driver resets the model at its next falling edge
  task automatic assert_core_reset();
    rst_n = 1'b0;
    rst_request = 1'b1;
  endtask

  task automatic release_fabric_reset(int cycles);
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    hrdata_expected = 32'd0;
    hrdata_known = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Outputs from the assertion of each reset on
  // ------------------------------------------------------------------

  task automatic test_reset_outputs();
    int period_ps;
    int hclk_ps;
    int core_trials;
    int core_late;
    int handshakes;
    int fabric_trials;
    int fabric_late;
    int read_waits;
    logic [31:0] value;
    bit error;
    bit aborted;
    limit_cycles = 40000;
    period_ps = int'(clk_period * 1000.0);
    hclk_ps = int'(hclk_period * 1000.0);
    core_trials = 0;
    core_late = 0;
    handshakes = 0;
    start_up();
    for (int l = 0; l < 16; l++) add_frames(l, MANY, 64);

    // rst_n between two edges of clk with an event offered and a grant presented
    note("rst_n between two edges of clk in traffic");
    for (int trial = 0; trial < 8; trial++) begin
      real edge_time;
      int offset_ps;
      int tries;
      bit late;
      enable_block(4, 4, 4);
      wait_cycles(60);

      // Offer an event in every cycle, for leaves that are backlogged anyway
      for (int i = 2; i < 40; i++) forced_event[cycle + i] = make_event(i % 16, 1'b1);
      wait_cycles(4);
      tries = 0;
      do begin
        @(posedge clk);
        #0.001;
        tries++;
      end while (!(event_valid && event_ready && grant_valid) && tries < 30);
      if (tries >= 30) begin
        fail("no edge with event_valid, event_ready and grant_valid high for the rst_n trial");
        continue;
      end

      edge_time = $realtime - 0.001;
      offset_ps = edge_free_ps(10, period_ps - 10);
      #(edge_time + offset_ps / 1000.0 - $realtime);
      if (!(event_valid && event_ready && grant_valid))
        fail($sformatf("event_valid %0d, event_ready %0d, grant_valid %0d at the rst_n trial", event_valid,
                       event_ready, grant_valid));
      assert_core_reset();
      core_trials++;

      // Check a few ps after the assertion, then at the next edge
      #0.004;
      late = 1'b0;
      if (event_ready || grant_valid || grant_data != 14'd0) begin
        late = 1'b1;
        fail($sformatf("rst_n asserted %0d ps after an edge of clk: 4 ps later event_ready %0d, grant_valid %0d, grant_data %h",
                       offset_ps, event_ready, grant_valid, grant_data));
      end
      #(edge_time + clk_period - 0.002 - $realtime);
      if (event_valid && event_ready) begin
        handshakes++;
        fail($sformatf("rst_n asserted %0d ps after an edge of clk: the event handshake completes at the next edge",
                       offset_ps));
      end
      if (grant_valid || grant_data != 14'd0) begin
        late = 1'b1;
        fail($sformatf("rst_n asserted %0d ps after an edge of clk: grant_valid %0d, grant_data %h at the next edge",
                       offset_ps, grant_valid, grant_data));
      end
      if (late) core_late++;
      note($sformatf("trial %0d: rst_n %0d ps after an edge, outputs %s", trial, offset_ps,
                     late ? "still up after it" : "low from it"));

      wait_cycles(12);
      forced_event.delete();
      rst_request = 1'b0;
      wait_core_ready();
    end
    enable_block(4, 4, 4);
    $display("FIGURE reset_outputs_core_trials %0d", core_trials);
    $display("FIGURE reset_outputs_core_late %0d", core_late);
    $display("FIGURE reset_outputs_handshakes %0d", handshakes);

    // hresetn while a read waits for the core
    note("hresetn while a read waits for the core");
    ahb_transfer(1'b0, ADDR_CTRL, 32'd0, 3'd2, value, error, read_waits, aborted);
    if (error || aborted || read_waits < 3) fail($sformatf("plain read of CTRL: %0d wait states", read_waits));
    fabric_trials = 0;
    fabric_late = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int offset_ps;
      int waits;
      logic [15:0] address;
      address = trial % 2 == 0 ? ADDR_CTRL : state_address(37) + 16'd4;
      offset_ps = edge_free_ps(100, (read_waits - 1) * hclk_ps);
      fork
        ahb_transfer(1'b0, address, 32'd0, 3'd2, value, error, waits, aborted);
        begin
          real start_time;
          bit late;
          @(negedge hclk);
          @(posedge hclk);
          start_time = $realtime;
          #(offset_ps / 1000.0);
          if (hreadyout) note($sformatf("trial %0d: the read at %h no longer waits", trial, address));
          else fabric_trials++;
          hresetn = 1'b0;
          late = 1'b0;
          #0.004;
          if (!hreadyout || hresp) begin
            late = 1'b1;
            fail($sformatf("hresetn asserted %0d ps into a read's data phase: 4 ps later hreadyout %0d, hresp %0d",
                           offset_ps, hreadyout, hresp));
          end
          #(start_time + hclk_period * (offset_ps / hclk_ps + 1) - 0.002 - $realtime);
          if (!hreadyout || hresp) begin
            late = 1'b1;
            fail($sformatf("hresetn asserted %0d ps into a read's data phase: hreadyout %0d, hresp %0d at the next edge of hclk",
                           offset_ps, hreadyout, hresp));
          end
          if (late) fabric_late++;
          release_fabric_reset(3);
        end
      join
      repeat (3) @(negedge hclk);
    end
    $display("FIGURE reset_outputs_fabric_trials %0d", fabric_trials);
    $display("FIGURE reset_outputs_fabric_late %0d", fabric_late);
    reg_expect(ADDR_ID, ID_VALUE, "ID after hresetn");
    reg_expect(ADDR_CTRL, 32'h0000_4441, "CTRL after hresetn");
    drain(4000);
    check_credit();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Register accesses under rst_n alone (R12)
  // ------------------------------------------------------------------

  task automatic ready_after_reset(real assert_time, inout int ready_reads);
    logic [31:0] value;
    reg_read(ADDR_AHB_STATUS, value);
    if (value[0]) begin
      ready_reads++;
      fail($sformatf("AHB_STATUS reads core ready in a read whose address phase came %0.2f ns after rst_n",
                     address_edge_time - assert_time));
    end
  endtask

  task automatic test_core_reset_ahb();
    int period_ps;
    int hclk_ps;
    int trials;
    int ended_error;
    int okay_before;
    int okay_late;
    int okay_wrong;
    int ended_first;
    int okay_writes;
    int ready_reads;
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    limit_cycles = 200000;
    period_ps = int'(clk_period * 1000.0);
    hclk_ps = int'(hclk_period * 1000.0);
    trials = 0;
    ended_error = 0;
    okay_before = 0;
    okay_late = 0;
    okay_wrong = 0;
    ended_first = 0;
    okay_writes = 0;
    ready_reads = 0;
    start_up();

    // Reads of CTRL and of the high half of leaf 37's state word (aged, so not 0) with rst_n in the data phase
    note("reads with rst_n asserted in their data phase");
    for (int attempt = 0; trials < 24 && attempt < 60; attempt++) begin
      logic [15:0] address;
      logic [31:0] expected;
      string what;
      real assert_time;
      real end_time;
      real last_start;
      int offset_ps;
      what = attempt % 2 == 0 ? "CTRL" : "LEAF_STATE";
      address = attempt % 2 == 0 ? ADDR_CTRL : state_address(37) + 16'd4;
      expected = attempt % 2 == 0 ? 32'h0000_4441 : 32'h8000_0000;
      write_ctrl(1'b1, 4, 4, 4);

      // Take the data and the length of the data phase from a plain read
      ahb_transfer(1'b0, address, 32'd0, 3'd2, value, error, waits, aborted);
      if (error || aborted || value !== expected)
        fail($sformatf("plain read of %s reads %h, expected %h", what, value, expected));
      offset_ps = edge_free_ps(0, (waits + 1) * hclk_ps);

      fork
        begin
          ahb_transfer(1'b0, address, 32'd0, 3'd2, value, error, waits, aborted);
          end_time = $realtime;
        end
        begin
          @(negedge hclk);
          @(posedge hclk);
          #(offset_ps / 1000.0);
          assert_time = $realtime;
          assert_core_reset();
        end
      join

      // Judge the read by where its last data-phase cycle began. One that began at the first hclk edge after the
      // assertion, or earlier, may end OKAY with the word.
      last_start = end_time - hclk_period;
      if (aborted) begin
        fail($sformatf("read of %s aborted", what));
      end else if (assert_time > end_time) begin
        ended_first++;
      end else begin
        trials++;
        if (error) begin
          ended_error++;
        end else if (last_start < assert_time + hclk_period && value === expected) begin
          okay_before++;
        end else begin
          if (value !== expected) okay_wrong++;
          if (last_start >= assert_time + hclk_period) okay_late++;
          fail($sformatf("read of %s with rst_n asserted %0d ps into its data phase ended OKAY %0.3f ns after it with %h (expected %h%s)",
                         what, offset_ps, end_time - assert_time, value, expected,
                         last_start >= assert_time + hclk_period ?
                           ", or ERROR since its last data-phase cycle began after the first hclk edge after rst_n" : ""));
        end
      end

      wait_cycles(16);
      rst_request = 1'b0;
      wait_core_ready();
    end
    note($sformatf("%0d reads in flight at rst_n: %0d ERROR, %0d OKAY from a last cycle begun by the first hclk edge after it, %0d OKAY later, %0d OKAY with other data; %0d ended before it",
                   trials, ended_error, okay_before, okay_late, okay_wrong, ended_first));
    if (trials < 24) fail($sformatf("only %0d reads were in flight at rst_n", trials));
    $display("FIGURE core_reset_ahb_reads %0d", trials);
    $display("FIGURE core_reset_ahb_read_errors %0d", ended_error);
    $display("FIGURE core_reset_ahb_okay_late %0d", okay_late);
    $display("FIGURE core_reset_ahb_okay_wrong_data %0d", okay_wrong);

    // A write and AHB_STATUS reads in the first cycles of hclk after the assertion, the bus idle at it, with the
    // assertion at every phase of hclk
    note("accesses in the first cycles of hclk after rst_n");
    for (int trial = 0; trial < 12; trial++) begin
      real assert_time;
      write_ctrl(1'b1, 4, 4, 4);
      wait_cycles(40);
      @(posedge hclk);
      #(edge_free_ps(10 + trial * hclk_ps / 12, 10 + (trial + 1) * hclk_ps / 12) / 1000.0);
      assert_time = $realtime;
      assert_core_reset();
      if (trial % 3 == 2) ready_after_reset(assert_time, ready_reads);
      ahb_transfer(1'b1, ADDR_CREDIT_INIT, 32'h0000_005A, 3'd2, value, error, waits, aborted);
      if (!error) begin
        okay_writes++;
        fail($sformatf("write of CREDIT_INIT whose address phase came %0.2f ns after rst_n ended OKAY",
                       address_edge_time - assert_time));
      end
      ready_after_reset(assert_time, ready_reads);
      ready_after_reset(assert_time, ready_reads);
      wait_cycles(30);
      rst_request = 1'b0;
      wait_core_ready();
      reg_expect(ADDR_CREDIT_INIT, 32'd32, "CREDIT_INIT after a write that met rst_n");
    end
    $display("FIGURE core_reset_ahb_okay_writes %0d", okay_writes);
    $display("FIGURE core_reset_ahb_ready_reads %0d", ready_reads);
  endtask

  // ------------------------------------------------------------------
  // Register and configuration words across hresetn alone (R12)
  // ------------------------------------------------------------------

  // hclk cycles in which the phase of hclk against clk comes round at the bench's periods (42 x 2.5 ns = 125 x 0.84 ns)
  localparam int PHASE_STEPS = 42;

  int          watched [$];
  logic [63:0] watched_word [int];
  logic [31:0] watched_ctrl;
  logic [7:0]  watched_credit_init;
  logic [23:0] watched_time_offset;

  // Time from at to the next rising edge of clk, in steps of a PHASE_STEPS-th of its period, where 0 is an edge of
  // clk at at itself. The bench's rising edges of hclk meet one of clk once in every PHASE_STEPS cycles.
  function automatic int clk_phase_step(real at);
    real ahead;
    ahead = clk_rise_time + clk_period * ($floor((at - clk_rise_time) / clk_period) + 1.0) - at;
    return int'($floor(ahead / clk_period * PHASE_STEPS + 0.5)) % PHASE_STEPS;
  endfunction

  // Read every watched word; the target, which the bus addressed, may hold the old or the written value
  task automatic check_watched(int target, logic [63:0] old_value, logic [63:0] written, output bit lost,
                               output int faults);
    logic [31:0] value;
    logic [63:0] word;
    logic [23:0] drift;
    lost = 1'b0;
    faults = 0;
    reg_read(ADDR_CTRL, value);
    if (value !== watched_ctrl) begin
      faults++;
      fail($sformatf("CTRL reads %h after hresetn, expected %h", value, watched_ctrl));
    end

    // TIME counts on from its last write, within the spread of a read's sample edge
    reg_read(ADDR_TIME, value);
    drift = value[23:0] - 24'(cycle) - watched_time_offset;
    if ($signed(drift) > 24 || $signed(drift) < -24) begin
      faults++;
      fail($sformatf("TIME reads %h after hresetn, %0d cycles off its count", value, $signed(drift)));
    end

    reg_read(ADDR_CREDIT_INIT, value);
    if (target == CREDIT_INIT_WORD && value === 32'(written[7:0])) begin
      watched_credit_init = written[7:0];
    end else if (value !== 32'(watched_credit_init)) begin
      faults++;
      fail($sformatf("CREDIT_INIT reads %h after hresetn, expected %h%s", value, watched_credit_init,
                     target == CREDIT_INIT_WORD ? $sformatf(" or %h", written[7:0]) : ""));
    end else if (target == CREDIT_INIT_WORD) begin
      lost = 1'b1;
    end

    foreach (watched[i]) begin
      int c;
      c = watched[i];
      read_word(config_address(c), word);
      if (c == target && word === written) begin
        watched_word[c] = written;
      end else if (word !== watched_word[c]) begin
        faults++;
        fail($sformatf("configuration word of class %0d reads %h after hresetn, expected %h%s", c, word,
                       watched_word[c], c == target ? $sformatf(" or %h", written) : ""));
      end else if (c == target) begin
        lost = 1'b1;
      end
    end
  endtask

  task automatic test_fabric_reset_words();
    int hclk_ps;
    int trials;
    int late;
    int lost_late;
    int lost_early;
    int faults;
    logic [31:0] value;
    int targets [4];
    limit_cycles = 400000;
    hclk_ps = int'(hclk_period * 1000.0);
    trials = 0;
    late = 0;
    lost_late = 0;
    lost_early = 0;
    faults = 0;
    start_up();

    // Watched words: CTRL, TIME, CREDIT_INIT and six configuration words, four of them write targets
    note("configuration before the writes");
    watched = '{0, 4, TENANT_BASE, TENANT_BASE + 4, PORT_BASE, PORT_BASE + 2};
    foreach (watched[i]) begin
      watched_word[watched[i]] = config_value(1000 + 17 * i, i % 4, i % 2, -100 - i, 200 + i);
      write_config(watched[i], watched_word[watched[i]]);
    end
    write_ctrl(1'b0, 6, 5, 3);
    watched_ctrl = 32'h0000_3560;
    write_credit_init(8'h21);
    watched_credit_init = 8'h21;
    reg_write(ADDR_TIME, 32'h0040_0000);
    model.new_epoch();
    reg_read(ADDR_TIME, value);
    watched_time_offset = value[23:0] - 24'(cycle);

    // The high halves of leaf 4 (0x4024), tenant 4 (0x2024) and port 2 (0x0114) share address bits with TIME,
    // COUNT_CLEAR, CTRL and STATUS, and CREDIT_INIT (0x0018) with CTRL
    targets = '{CREDIT_INIT_WORD, 4, TENANT_BASE + 4, PORT_BASE + 2};
    note("writes with hresetn asserted in their last data-phase cycle");
    for (int trial = 0; trial < 3 * PHASE_STEPS; trial++) begin
      int target;
      logic [15:0] address;
      logic [31:0] data;
      logic [63:0] old_value;
      logic [63:0] written;
      logic [31:0] ignored;
      bit error;
      int waits;
      bit aborted;
      bit lost;
      bit late_phase;
      int changed;
      int step;
      int spins;
      int offset_ps;
      target = targets[trial % 4];

      // Load the holding register with the low half, or pick a new CREDIT_INIT
      if (target == CREDIT_INIT_WORD) begin
        address = ADDR_CREDIT_INIT;
        data = {24'($urandom), watched_credit_init + 8'($urandom_range(1, 255))};
        old_value = 64'(watched_credit_init);
        written = 64'(data[7:0]);
      end else begin
        logic [31:0] low;
        low = $urandom;
        data = $urandom;
        reg_write(config_address(target), low);
        address = config_address(target) + 16'd4;
        old_value = watched_word[target];
        written = config_to_word(config_from_word({data, low}));
      end

      // Sweep the write's last data-phase edge over every phase of clk. A write has one wait state on an idle
      // handshake, so that edge follows the address phase by one cycle of hclk.
      @(negedge hclk);
      spins = 0;
      while (clk_phase_step($realtime + 2.5 * hclk_period) != trial % PHASE_STEPS && spins < 2 * PHASE_STEPS) begin
        @(negedge hclk);
        spins++;
      end

      fork
        ahb_transfer(1'b1, address, data, 3'd2, ignored, error, waits, aborted);
        begin
          real last_start;
          int edges;
          @(negedge hclk);
          @(posedge hclk);
          edges = 0;
          do begin
            @(posedge hclk);
            #0.001;
            edges++;
          end while (!hreadyout && edges < 40);
          last_start = $realtime - 0.001;
          step = clk_phase_step(last_start);

          // The request crosses two flops into clk, and the held words are taken at the third edge of clk after
          // it rose; in the last phases that edge comes after the next edge of hclk, the first one in reset.
          late_phase = clk_rise_time + 3.0 * clk_period - last_start > hclk_period;
          offset_ps = edge_free_ps(10, hclk_ps - 10);
          #(offset_ps / 1000.0 - 0.001);
          hresetn = 1'b0;
          release_fabric_reset(3);
        end
      join
      repeat (3) @(negedge hclk);
      trials++;
      if (late_phase) late++;

      check_watched(target, old_value, written, lost, changed);
      faults += changed;
      if (lost) begin
        if (late_phase) lost_late++;
        else lost_early++;
        note($sformatf("trial %0d: the write at %h was not done (clk phase step %0d of %0d, hresetn %0d ps after the edge)",
                       trial, address, step, PHASE_STEPS, offset_ps));
      end

      // Keep the model on the words as read
      if (target == CREDIT_INIT_WORD) begin
        model.credit_init = watched_credit_init;
      end else begin
        model.config_begin(target, watched_word[target], cycle);
        model.config_end(target, cycle);
      end
    end
    note($sformatf("%0d writes, %0d in late phases of clk: %0d not done in late phases, %0d in others, %0d words changed that should not",
                   trials, late, lost_late, lost_early, faults));
    $display("FIGURE fabric_reset_words_trials %0d", trials);
    $display("FIGURE fabric_reset_words_late_phases %0d", late);
    $display("FIGURE fabric_reset_words_lost_late %0d", lost_late);
    $display("FIGURE fabric_reset_words_lost_early %0d", lost_early);
    $display("FIGURE fabric_reset_words_faults %0d", faults);
  endtask
