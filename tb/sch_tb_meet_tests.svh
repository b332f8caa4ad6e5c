// Busy-bank and configuration-word runs

  // ------------------------------------------------------------------
  // Accesses and sweep visits on a bank that departures keep busy
  // ------------------------------------------------------------------

  // Read one word under load. A read still waiting after 1,000 cycles of hclk keeps the bus in its data phase, so
  // the load is stopped to let it end before the next access.
  task automatic busy_read(logic [15:0] address, int load [$], output logic [31:0] value, output int waits,
                           output bit hung);
    bit error;
    int extra;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, value, error, waits, hung);
    if (error) fail($sformatf("read at %h ended with ERROR", address));
    if (!hung) return;
    note($sformatf("read at %h still waits after %0d cycles of hclk, load stopped", address, waits));
    foreach (load[i]) drop_frames(load[i]);
    extra = 0;
    while (!hreadyout && extra < 20000) begin
      @(negedge hclk);
      extra++;
    end
    if (!hreadyout) fail($sformatf("read at %h does not end after the load stopped", address));
    else note($sformatf("read at %h ended %0d cycles of hclk after the load stopped", address, extra));
  endtask

  // Edge at which the undertime of a class's last departure passes, in the model's time frame
  function automatic int undertime_edge(int c);
    logic [23:0] ahead;
    ahead = model.state[c].undertime - 24'(model.last_cycle[c]);
    return ahead[23] ? model.last_cycle[c] : model.last_cycle[c] + int'(ahead);
  endfunction

  // Twelve unlimited leaves of one leaf state bank take a grant in every cycle, and every report has a frame
  task automatic test_busy_bank();
    localparam int BANK = 9;
    int load [$];
    int overlimit;
    int worst;
    int waits;
    int reads;
    bit hung;
    logic [31:0] value;
    limit_cycles = 60000;
    for (int k = 0; k < 12; k++) load.push_back(16 * k + BANK);
    overlimit = 16 * 12 + BANK;
    start_up();
    write_config(overlimit, config_value(820, 0, 1'b0, -300, -300));
    for (int tn = 200; tn < 208; tn++)
      write_config(TENANT_BASE + tn, config_value(1000 * tn + 7, tn % 4, tn % 2, -10 * tn, 5 * tn));
    write_credit_init(255);
    enable_block(0, 4, 4);
    model.queue_slack = QUEUE_DEPTH;
    strict_work = 1'b0;
    credit_delay = 8;

    // Calibrate the time base on one quiet departure
    report_delay = 6;
    add_frames(load[0], 1, 1500);
    settle(4000);
    check_state(load[0], 1'b1);

    // State reads of the bank, reports streamed from 40 cycles after the first grant
    note($sformatf("leaves %0d to %0d of leaf state bank %0d backlogged, reports streamed after 40 cycles", load[0],
                   load[11], BANK));
    report_delay = 40;
    report_stream = 1'b1;
    foreach (load[i]) add_frames(load[i], MANY, 1500);
    wait_cycles(300);
    worst = 0;
    reads = 0;
    for (int i = 0; i < 12; i++) begin
      busy_read(state_address(load[i]), load, value, waits, hung);
      reads++;
      if (hung) note($sformatf("LEAF_STATE read %0d, leaf %0d: no end within 1,000 wait states", i + 1, load[i]));
      else note($sformatf("LEAF_STATE read %0d, leaf %0d: %0d wait states", i + 1, load[i], waits));
      if (waits > worst) worst = waits;
      if (hung) break;
      if (!model.state_matches(load[i], value, 1'b0))
        fail($sformatf("state word of leaf %0d reads %h during traffic, no departure left it", load[i], value));
    end
    note($sformatf("%0d LEAF_STATE reads, longest %0d wait states", reads, worst));
    $display("FIGURE busy_bank_state_read_wait %0d", worst);
    drain(4000);

    // One overlimit leaf in the same bank, avgidle -300 after each departure
    note($sformatf("leaf %0d overlimit beside the twelve", overlimit));
    model.sweep_step = 89;
    foreach (load[i]) add_frames(load[i], MANY, 1500);
    add_frames(overlimit, MANY, 1500);
    begin
      int seen;
      int due;
      int periods;
      int open;
      int slack;
      bit waiting;
      seen = model.last_cycle[overlimit];
      waiting = 1'b0;
      due = 0;
      periods = 0;
      worst = 0;
      for (int c = 0; c < 6000; c++) begin
        wait_cycles(1);

        // Follow each departure: an overlimit result starts a wait from its undertime, or from its landing
        if (model.last_cycle[overlimit] != seen && model.pending[overlimit].size() > 0) begin
          landing_t landing;
          seen = model.last_cycle[overlimit];
          landing = model.pending[overlimit][model.pending[overlimit].size() - 1];
          waiting = !landing.value;
          due = undertime_edge(overlimit);
          if (due < landing.late) due = landing.late;
        end

        // The first grant that can follow the reactivation ends the wait
        if (waiting && grant_valid && grant_data[10:0] == 11'(overlimit) && cycle >= due + 3) begin
          periods++;
          if (cycle - due > worst) worst = cycle - due;
          waiting = 1'b0;
        end
      end
      open = waiting ? cycle - due : 0;
      if (open > worst) worst = open;
      note($sformatf("leaf %0d: %0d overlimit periods ended by a grant, longest wait %0d cycles after the undertime",
                     overlimit, periods, worst));
      if (open > 0) note($sformatf("leaf %0d still overlimit %0d cycles after its undertime", overlimit, open));
      $display("FIGURE busy_bank_reactivation_cycles %0d", worst);

      // Allow the flag to grant latency and one turn over the other leaves of the band
      slack = 3 + load.size();
      if (periods == 0) fail($sformatf("leaf %0d was never made underlimit after an overlimit departure", overlimit));
      if (worst > 89 * (1 + 2) + slack)
        fail($sformatf("leaf %0d waited %0d cycles from its undertime for a grant, beyond %0d + %0d", overlimit,
                       worst, 89 * (1 + 2), slack));
      note($sformatf("bound 17 * (n + 2) = 51 (+ %0d to the grant) %s, bound 89 * (n + 2) = 267 (+ %0d) %s", slack,
                     worst <= 51 + slack ? "met" : "missed", slack, worst <= 267 + slack ? "met" : "missed"));
    end
    drain(8000);

    // TENANT_CFG reads on the same load, report delays drawn from 1 to 60 cycles and sent oldest first
    note("report delays drawn from 1 to 60 cycles, TENANT_CFG reads");
    report_stream = 1'b0;
    report_delay = 1;
    report_delay_max = 60;
    load.push_back(overlimit);
    foreach (load[i]) add_frames(load[i], MANY, 1500);
    wait_cycles(300);
    worst = 0;
    reads = 0;
    for (int i = 0; i < 400; i++) begin
      int tenant;
      logic [63:0] word;
      tenant = 196 + i % 16;
      busy_read(config_address(TENANT_BASE + tenant), load, value, waits, hung);
      reads++;
      if (waits > worst) worst = waits;
      if (hung) break;
      word = config_to_word(model.config_word[TENANT_BASE + tenant]);
      if (value !== word[31:0])
        fail($sformatf("TENANT_CFG of tenant %0d reads %h, expected %h", tenant, value, word[31:0]));
    end
    note($sformatf("%0d TENANT_CFG reads, longest %0d wait states", reads, worst));
    $display("FIGURE busy_bank_config_read_wait %0d", worst);
    drain(8000);
    model.sweep_step = 17;
    report_delay_max = 0;
    report_delay = 6;
    check_counters();
    check_credit();
  endtask

  // ------------------------------------------------------------------
  // Configuration words rewritten under classes that depart in every cycle
  // ------------------------------------------------------------------

  task automatic test_config_reuse();
    localparam int LEAF = 300;
    localparam int MOVED_LEAF = 400;
    int tenant;
    int write_end;
    int earlier;
    limit_cycles = 30000;
    tenant = model.tenant_of(MOVED_LEAF);
    start_up();
    write_config(LEAF, config_value(16384, 0, 1'b1, -1000, 0));
    write_config(TENANT_BASE + tenant, config_value(2048, 1, 1'b0, -500, 500));
    write_config(PORT_BASE + 1, config_value(0, 0, 1'b0, -200, -200));
    write_config(PORT_BASE + 2, config_value(0, 0, 1'b0, -100, -100));
    enable_block(0, 0, 0);
    model.queue_slack = QUEUE_DEPTH;
    strict_work = 1'b0;
    report_delay = 6;
    credit_delay = 8;

    // Calibrate the time base on one quiet departure
    add_frames(5, 1, 64);
    settle(4000);
    check_state(5, 1'b1);

    // Leaf 300 borrows from its tenant in every cycle
    note($sformatf("leaf %0d alone in band 0, granted in every cycle", LEAF));
    add_frames(LEAF, MANY, 64);
    wait_cycles(200);
    earlier = grants_to[LEAF];
    wait_cycles(100);
    if (grants_to[LEAF] - earlier != 100)
      fail($sformatf("leaf %0d has %0d grants in 100 cycles, expected one per cycle", LEAF, grants_to[LEAF] - earlier));

    // Rewrite its word with a rate and bounds that make it underlimit
    note($sformatf("LEAF_CFG of leaf %0d rewritten", LEAF));
    write_config(LEAF, config_value(40, 0, 1'b1, -400, 300));
    write_end = cycle;
    check_config(LEAF);
    wait_until(write_end + 64);
    earlier = departures_taken();
    wait_cycles(300);
    note($sformatf("%0d departures of leaf %0d taken from edge %0d, 64 cycles after the write ended",
                   departures_taken() - earlier, LEAF, write_end + 64));
    drop_frames(LEAF);
    settle(4000);
    if (model.alternatives.exists(LEAF))
      fail($sformatf("the model keeps %0d states of leaf %0d, so the new word is not proven",
                     model.alternatives[LEAF].size() + 1, LEAF));
    check_state(LEAF, 1'b1);
    check_state(TENANT_BASE + model.tenant_of(LEAF), 1'b1);

    // Tenant of leaf 400 departs in every cycle and moves from port 1 to port 2
    note($sformatf("tenant %0d departs in every cycle on port 1", tenant));
    add_frames(MOVED_LEAF, MANY, 64);
    wait_cycles(200);
    note($sformatf("TENANT_CFG of tenant %0d rewritten with port 2", tenant));
    write_config(TENANT_BASE + tenant, config_value(2048, 2, 1'b0, -500, 500));
    write_end = cycle;
    check_config(TENANT_BASE + tenant);
    wait_until(write_end + 64);
    earlier = departures_taken();
    wait_cycles(300);
    note($sformatf("%0d departures of tenant %0d taken from edge %0d, 64 cycles after the write ended",
                   departures_taken() - earlier, tenant, write_end + 64));
    drop_frames(MOVED_LEAF);
    settle(4000);
    if (model.alternatives.exists(PORT_BASE + 2))
      fail("the model keeps more than one state of port 2, so the new port is not proven");
    check_state(TENANT_BASE + tenant, 1'b1);
    check_state(PORT_BASE + 2, 1'b1);
    check_state(PORT_BASE + 1, 1'b1);
    check_counters();
    check_credit();
  endtask
