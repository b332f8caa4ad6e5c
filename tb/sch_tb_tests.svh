// Scheduler bench runs

  localparam int MANY = 1 << 30;

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "estimator":    test_estimator();
      "latency":      test_latency();
      "rotation":     test_rotation();
      "pick":         test_pick();
      "borrow":       test_borrow();
      "ahb":          test_ahb();
      "sweep":        test_sweep();
      "aging":        test_aging();
      "aging_load":   test_aging_load();
      "frame_count":  test_frame_count();
      "mark_read":    test_mark_read();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_outputs": test_reset_outputs();
      "core_reset_ahb": test_core_reset_ahb();
      "fabric_reset_words": test_fabric_reset_words();
      "stale_backlog": test_stale_backlog();
      "rate_limit":   test_rate_limit();
      "rate_limit_alone": test_rate_limit_alone();
      "backlog_race": test_backlog_race();
      "idle":         test_idle();
      "xcheck":       test_xcheck();
      "busy_bank":    test_busy_bank();
      "config_reuse": test_config_reuse();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the tests of a comma-separated list one after another, each from its own start-up and with its own watchdog
  task automatic run_tests(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        test_name = list.substr(from, i - 1);
        test_start = cycle;
        if (from > 0) note($sformatf("test %s", test_name));
        run_test(test_name);
        from = i + 1;
      end
    end
  endtask

  // Wait for a condition on the grant stream, with a limit
  task automatic wait_grants_to(int leaf, int count, int limit);
    int start;
    start = cycle;
    while (grants_to[leaf] < count && cycle - start < limit) wait_cycles(1);
    if (grants_to[leaf] < count)
      fail($sformatf("leaf %0d has %0d grants, expected %0d within %0d cycles", leaf, grants_to[leaf], count, limit));
  endtask

  task automatic clear_grant_counts();
    for (int l = 0; l < LEAVES; l++) grants_to[l] = 0;
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: one grant per cycle over 512 leaves
  // ------------------------------------------------------------------

  task automatic test_workload();
    int cycles;
    real ratio;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 6000;
    limit_cycles = cycles + 30000;
    start_up();

    // Configure rate-limited leaves and tenants
    for (int tn = 0; tn < 512 / LEAVES_PER_TENANT; tn++) begin
      bit limited;
      limited = tn % 4 == 1;
      write_config(TENANT_BASE + tn, config_value(limited ? 8192 : 0, tn % 4, 1'b1, -3000, limited ? 1500 : 0));
    end
    for (int l = 3; l < 512; l += 16)
      write_config(l, config_value(65536, 0, l % 64 != 3, -4000, 2000));
    write_config(PORT_BASE + 3, config_value(128, 0, 1'b0, -2000, 1000));
    enable_block(3, 2, 1);

    for (int l = 0; l < 512; l++) add_frames(l, MANY, 64);
    report_delay = 6;
    credit_delay = 8;
    wait_cycles(600);
    if (grants_seen == 0) fail("no grants in the first 600 cycles");

    // Measured window
    note($sformatf("workload window of %0d cycles opens", cycles));
    strict_work = 1'b1;
    window_open = 1'b1;
    window_start = cycle;
    window_grants = 0;
    wait_cycles(cycles);
    window_open = 1'b0;
    strict_work = 1'b0;
    ratio = real'(window_grants) / real'(cycles);
    note($sformatf("workload window: %0d grants in %0d cycles", window_grants, cycles));
    $display("FIGURE grants_per_cycle %0.4f", ratio);
    if (ratio < 1.0) fail($sformatf("sustained workload gives %0.4f grants per cycle", ratio));

    // Counters once quiet
    drain(4000);
    check_counters();
    check_credit();
    for (int l = 3; l < 64; l += 16) check_state(l, 1'b1);
    check_state(TENANT_BASE + 1, 1'b1);
    check_state(PORT_BASE + 0, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Back-to-back departures of one leaf and of one tenant's leaves (R2)
  // ------------------------------------------------------------------

  task automatic test_estimator();
    int first;
    limit_cycles = 200000;
    first = 3 * LEAVES_PER_TENANT;
    start_up();
    write_config(TENANT_BASE + 3, config_value(14336, 1, 1'b1, -3000, 1500));
    for (int i = 0; i < LEAVES_PER_TENANT; i++)
      write_config(first + i, config_value(3072 * (i + 1), 0, i % 2, -2000 - 100 * i, 800 + 50 * i));

    // Crossed bounds, and the widest product
    write_config(first + 3, config_value(2048, 0, 1'b0, 100, -100));
    write_config(first + 2, config_value(24'hFF_FFFF, 0, 1'b1, -16384, 16383));
    write_config(PORT_BASE + 1, config_value(1638, 0, 1'b0, -5000, 3000));
    enable_block(2, 3, 1);
    model.queue_slack = 0;
    strict_work = 1'b1;
    report_delay = 6;

    // One leaf back to back
    note($sformatf("leaf %0d alone", first));
    add_frames(first, 40, 0);
    settle(60000);
    check_state(first, 1'b1);
    check_state(TENANT_BASE + 3, 1'b1);
    check_state(PORT_BASE + 1, 1'b1);

    // The tenant's eight leaves in rotation
    note($sformatf("leaves %0d to %0d of tenant 3", first, first + LEAVES_PER_TENANT - 1));
    for (int i = 0; i < LEAVES_PER_TENANT; i++) add_frames(first + i, 12, 0);
    settle(60000);
    for (int i = 0; i < LEAVES_PER_TENANT; i++) check_state(first + i, 1'b1);
    check_state(TENANT_BASE + 3, 1'b1);
    check_state(PORT_BASE + 1, 1'b1);

    // Long frames on the widest rate, and a long rest. Each long frame is charged in full at its class's rate, so
    // the leaves that may not borrow take up to about 12,000 cycles per frame.
    note("long frames");
    for (int i = 0; i < LEAVES_PER_TENANT; i++) add_frames(first + i, 2, 16383);
    settle(200000);
    wait_cycles(1000);
    for (int i = 0; i < LEAVES_PER_TENANT; i++) add_frames(first + i, 3, 0);
    settle(200000);
    for (int i = 0; i < LEAVES_PER_TENANT; i++) check_state(first + i, 1'b1);
    check_state(TENANT_BASE + 3, 1'b1);
    check_state(PORT_BASE + 1, 1'b1);
    check_counters();

    // Random reports over four tenants on ports 0 and 2, in runs of 24 back to back with no tenant twice in a row,
    // so that the tenant configuration bank is busy and bus reads of it push reports into the intake queue
    note("random report bursts");
    begin
      int tenants [4];
      int leaves [$];
      int classes [$];
      tenants = '{5, 6, 9, 10};
      write_config(PORT_BASE + 0, config_value($urandom_range(16, 256), 0, 1'b0, -3000, int'($urandom_range(0, 8)) - 4));
      write_config(PORT_BASE + 2, config_value($urandom_range(16, 256), 0, 1'b0, -3000, int'($urandom_range(0, 8)) - 4));
      foreach (tenants[i]) begin
        write_config(TENANT_BASE + tenants[i], config_value($urandom_range(0, 6000), 2 * (i % 2), i < 2, -4000,
                                                            $urandom_range(0, 200)));
        leaves.push_back(LEAVES_PER_TENANT * tenants[i]);
        leaves.push_back(LEAVES_PER_TENANT * tenants[i] + LEAVES_PER_TENANT - 1);
      end
      foreach (leaves[i])
        write_config(leaves[i], config_value($urandom_range(0, 16000), 0, 1'b0, -500 - int'($urandom_range(0, 2500)),
                                             int'($urandom_range(0, 350)) - 50));
      classes = leaves;
      foreach (tenants[i]) classes.push_back(TENANT_BASE + tenants[i]);
      classes.push_back(PORT_BASE + 0);
      classes.push_back(PORT_BASE + 2);
      wait_cycles(70);
      model.queue_slack = QUEUE_DEPTH;

      for (int burst = 0; burst < 4; burst++) begin
        int at_edge;
        int previous;
        at_edge = cycle + 4;
        previous = -1;
        for (int i = 0; i < 240; i++) begin
          int pick;
          do pick = $urandom_range(0, 3); while (pick == previous);
          previous = pick;
          forced_report[at_edge] = raw_report(leaves[2 * pick + $urandom_range(0, 1)], $urandom_range(1, 400), 1'b0);
          at_edge += (i % 24 == 23) ? 1 + $urandom_range(1, 12) : 1;
        end

        // Bus reads while the reports run
        while (cycle < at_edge) begin
          check_config(TENANT_BASE + 200);
          check_state(TENANT_BASE + tenants[burst], 1'b0);
          check_state(leaves[2 * burst], 1'b0);
        end
        wait_until(at_edge + 40);
        foreach (classes[i]) check_state(classes[i], 1'b1);
      end
    end

    // Six tenants in turn through the intake queue, so that each tenant's previous departure is at E6 when a report
    // issues. Wide bounds keep every average clear of them, so a queued report that misses the departure in flight
    // shows in the word.
    note("six tenants in turn through the intake queue");
    begin
      int ring [6];
      int classes [$];
      ring = '{20, 23, 26, 29, 32, 35};
      foreach (ring[i]) begin
        write_config(TENANT_BASE + ring[i], config_value(1500 + 700 * i, 2 * (i % 2), 1'b0, -16000, 16000));
        classes.push_back(TENANT_BASE + ring[i]);
      end
      classes.push_back(PORT_BASE + 0);
      classes.push_back(PORT_BASE + 2);
      wait_cycles(70);

      for (int burst = 0; burst < 3; burst++) begin
        int at_edge;
        at_edge = cycle + 4;
        for (int i = 0; i < 144; i++) begin
          forced_report[at_edge] = raw_report(LEAVES_PER_TENANT * ring[i % 6], 64 + 48 * (i % 7), 1'b0);
          at_edge += (i % 24 == 23) ? 2 : 1;
        end

        // Reads of the busy configuration bank push the reports into the queue
        while (cycle < at_edge) begin
          check_config(TENANT_BASE + 200);
          check_state(TENANT_BASE + ring[burst], 1'b0);
        end
        wait_until(at_edge + 40);
        foreach (classes[i]) check_state(classes[i], 1'b1);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Report to grant latency, and the event and pause latencies
  // ------------------------------------------------------------------

  task automatic test_latency();
    int event_edge;
    int first;
    int overlimit_report;
    int switched;
    int pause_edge;
    int last_port0;
    limit_cycles = 20000;
    start_up();
    write_config(10, config_value(409600, 0, 1'b0, -10000, 100));
    write_config(20, config_value(0, 1, 1'b0, 0, 0));
    enable_block(0, 0, 0);
    model.queue_slack = 0;
    strict_work = 1'b1;
    report_delay = 3;
    log_grants = 1'b1;

    // Leaf 20 in band 1 takes every grant
    add_frames(20, MANY, 64);
    wait_cycles(50);

    // Event latency: leaf 10 in band 0 is first granted three edges after its event
    queue_frames[10] = MANY;
    event_edge = cycle + 3;
    forced_event[event_edge] = make_event(10, 1'b1);
    wait_cycles(20);
    first = -1;
    foreach (grant_log_leaf[i])
      if (grant_log_leaf[i] == 10 && first < 0) first = grant_log_cycle[i];
    note($sformatf("event at edge %0d, first grant to leaf 10 after edge %0d", event_edge, first));
    if (first - event_edge != 3) fail($sformatf("event to grant latency %0d, expected 3", first - event_edge));

    // Report latency: the second report of leaf 10 makes it overlimit
    overlimit_report = first + 1 + report_delay;
    switched = -1;
    wait_cycles(30);
    foreach (grant_log_leaf[i])
      if (grant_log_cycle[i] > overlimit_report && grant_log_leaf[i] == 20 && switched < 0)
        switched = grant_log_cycle[i];
    note($sformatf("overlimit report at edge %0d, first grant decided with it after edge %0d", overlimit_report,
                   switched));
    if (switched - overlimit_report > 12)
      fail($sformatf("report to grant latency %0d cycles, beyond the limit of 12", switched - overlimit_report));
    if (switched - overlimit_report != 11)
      fail($sformatf("report to grant latency %0d cycles, expected 11", switched - overlimit_report));

    // Pause latency on port 0
    drop_frames(10);
    wait_cycles(40);
    grant_log_leaf.delete();
    grant_log_cycle.delete();
    pause_value = 4'b0001;
    pause_edge = cycle + 2;
    wait_cycles(20);
    last_port0 = -1;
    foreach (grant_log_leaf[i]) last_port0 = grant_log_cycle[i];
    note($sformatf("pause sampled at edge %0d, last grant to port 0 after edge %0d", pause_edge, last_port0));
    if (last_port0 > pause_edge + 1) fail("grant to a paused port after two edges");
    pause_value = 4'b0000;
    wait_cycles(20);

    // Event latency in every group, each leaf then taking every grant until its queue empties
    note("event latency in every group");
    for (int g = 0; g < WORDS; g++) begin
      int leaf;
      int set_edge;
      int first_grant;
      int last_grant;
      int count;
      leaf = 64 * g + (13 * g + 5) % 64;
      grant_log_leaf.delete();
      grant_log_cycle.delete();
      queue_frames[leaf] = 16;
      set_edge = cycle + 3;
      forced_event[set_edge] = make_event(leaf, 1'b1);
      wait_cycles(40);
      first_grant = -1;
      last_grant = -1;
      count = 0;
      foreach (grant_log_leaf[i]) begin
        if (grant_log_leaf[i] == leaf) begin
          if (first_grant < 0) first_grant = grant_log_cycle[i];
          last_grant = grant_log_cycle[i];
          count++;
        end
      end
      if (first_grant - set_edge != 3)
        fail($sformatf("group %0d: event at edge %0d, first grant to leaf %0d after edge %0d, expected 3 edges later",
                       g, set_edge, leaf, first_grant));
      if (count < 16 || count != last_grant - first_grant + 1)
        fail($sformatf("group %0d: leaf %0d took %0d grants from edge %0d to %0d, expected every grant", g, leaf, count,
                       first_grant, last_grant));
    end
    drain(4000);
  endtask

  // ------------------------------------------------------------------
  // Band priority, exact rotation, pause and uneven groups (R1)
  // ------------------------------------------------------------------

  task automatic test_rotation();
    int start;
    limit_cycles = 80000;
    start_up();
    write_config(TENANT_BASE + model.tenant_of(12), config_value(0, 1, 1'b0, 0, 0));
    write_config(TENANT_BASE + model.tenant_of(70), config_value(0, 2, 1'b0, 0, 0));
    write_config(TENANT_BASE + model.tenant_of(200), config_value(0, 3, 1'b0, 0, 0));
    write_config(70, config_value(0, 1, 1'b0, 0, 0));
    write_config(200, config_value(0, 2, 1'b0, 0, 0));
    write_config(300, config_value(0, 3, 1'b0, 0, 0));
    enable_block(4, 4, 4);
    model.queue_slack = 0;
    strict_work = 1'b1;

    // Three band-0 leaves in one group, lower bands behind them
    note("leaves 3, 5 and 12 in band 0");
    add_frames(3, MANY, 64);
    add_frames(5, MANY, 64);
    add_frames(12, MANY, 64);
    add_frames(70, MANY, 64);
    add_frames(200, MANY, 64);
    add_frames(300, MANY, 64);
    wait_cycles(200);
    if (grants_to[70] + grants_to[200] + grants_to[300] != 0) fail("lower bands granted while band 0 is eligible");

    // Port 1 pauses: leaves 3 and 5 must alternate
    note("port 1 paused");
    pause_value = 4'b0010;
    wait_cycles(100);
    pause_value = 4'b0000;
    wait_cycles(50);

    // Walk the bands down with pauses, then by emptying queues
    note("bands walked down");
    pause_value = 4'b0001;
    wait_cycles(60);
    pause_value = 4'b0011;
    wait_cycles(60);
    pause_value = 4'b0111;
    wait_cycles(60);
    pause_value = 4'b1111;
    wait_cycles(30);
    pause_value = 4'b0000;
    wait_cycles(30);
    if (grants_to[70] == 0 || grants_to[200] == 0) fail("bands 1 and 2 were not granted while the higher ones were paused");
    drop_frames(3);
    drop_frames(5);
    drop_frames(12);
    wait_cycles(60);
    drop_frames(70);
    wait_cycles(60);
    drop_frames(200);
    wait_cycles(60);
    if (grants_to[300] == 0) fail("band 3 was not granted alone");
    add_frames(3, MANY, 64);
    add_frames(5, MANY, 64);
    add_frames(12, MANY, 64);
    add_frames(70, MANY, 64);
    add_frames(200, MANY, 64);
    wait_cycles(60);

    // Eligibility changes inside the one-group band
    note("port 1 toggled");
    for (int i = 0; i < 40; i++) begin
      pause_value = 4'(i % 2 == 0 ? 2 : 0);
      wait_cycles(1 + i % 7);
    end
    pause_value = 4'b0000;
    wait_cycles(50);

    // One eligible leaf in group 0, 64 in group 1
    note("leaf 0 against leaves 64 to 127");
    drop_frames(3);
    drop_frames(5);
    drop_frames(12);
    drop_frames(70);
    drop_frames(200);
    drop_frames(300);
    settle(4000);
    write_config(70, config_value(0, 0, 1'b0, 0, 0));
    wait_cycles(70);
    add_frames(0, MANY, 64);
    for (int l = 64; l < 128; l++) add_frames(l, MANY, 64);
    wait_cycles(200);
    clear_grant_counts();
    start = grants_seen;
    while (grants_seen - start < 65 * 20) wait_cycles(1);
    for (int l = 0; l < 128; l++) begin
      int expected;
      expected = (l == 0 || l >= 64) ? 20 : 0;
      if (grants_to[l] != expected)
        fail($sformatf("leaf %0d has %0d of 1300 grants, expected %0d", l, grants_to[l], expected));
    end
    note($sformatf("leaf 0 has %0d of 1300 grants, leaf 64 has %0d", grants_to[0], grants_to[64]));
    drain(4000);

    // Four leaves of every group in each lower band, all borrowing once overlimit
    note("bands 1 to 3 in every group");
    for (int b = 1; b <= 3; b++) begin
      int leaves [$];
      for (int g = 0; g < WORDS; g++)
        for (int j = 0; j < 4; j++) leaves.push_back(band_leaf(b, g, j));
      write_config_group(leaves, config_value(65536, b, 1'b1, -1000, 0));
    end
    wait_cycles(70);

    // Serve two leaves per group at a time, so that every group is entered from its first leaf
    for (int b = 1; b <= 3; b++) begin
      for (int j = 0; j < 2; j++) begin
        clear_grant_counts();
        for (int g = 0; g < WORDS; g++) begin
          add_frames(band_leaf(b, g, j), MANY, 64);
          add_frames(band_leaf(b, g, j + 2), MANY, 64);
        end
        wait_cycles(240);
        for (int g = 0; g < WORDS; g++) begin
          for (int k = j; k < 4; k += 2) begin
            if (grants_to[band_leaf(b, g, k)] < 4)
              fail($sformatf("band %0d: leaf %0d has %0d grants in 240 cycles", b, band_leaf(b, g, k),
                             grants_to[band_leaf(b, g, k)]));
            drop_frames(band_leaf(b, g, k));
          end
        end
        wait_cycles(40);
      end
    end
    drain(4000);

    // Every leaf of group 0 in bands 1 and 2, two at a time beside two leaves of other groups. The leaves may borrow,
    // because those served above still owe for their frames until their undertimes pass.
    for (int b = 1; b <= 2; b++) begin
      int leaves [$];
      note($sformatf("group 0 in band %0d, leaf pairs", b));
      for (int l = 0; l < 64; l++) leaves.push_back(l);
      write_config_group(leaves, config_value(0, b, 1'b1, 0, 0));
      wait_cycles(70);
      add_frames(band_leaf(b, 5, 0), MANY, 64);
      add_frames(band_leaf(b, 10, 2), MANY, 64);
      for (int r = 0; r < 32; r++) begin
        clear_grant_counts();
        add_frames(r, MANY, 64);
        add_frames(r + 32, MANY, 64);
        wait_cycles(40);
        if (grants_to[r] < 4 || grants_to[r + 32] < 4)
          fail($sformatf("leaves %0d and %0d have %0d and %0d grants in 40 cycles", r, r + 32, grants_to[r],
                         grants_to[r + 32]));
        drop_frames(r);
        drop_frames(r + 32);
      end
      drain(4000);
    end
    every_leaf_flags();
  endtask

  // ------------------------------------------------------------------
  // Band and may-borrow copies of every leaf
  // ------------------------------------------------------------------

  task automatic every_leaf_flags();
    int at_edge;

    // Bands 1 to 3 in turn, every leaf borrowing and held overlimit by bounds of -16000
    note("configuring every leaf");
    for (int b = 1; b <= 3; b++) begin
      int leaves [$];
      for (int l = b - 1; l < LEAVES; l += 3) leaves.push_back(l);
      write_config_group(leaves, config_value(0, b, 1'b1, -16000, -16000));
    end
    wait_cycles(70);

    // One report of each leaf makes it overlimit
    note("one report per leaf");
    at_edge = cycle + 4;
    for (int l = 0; l < LEAVES; l++) forced_report[at_edge + l] = raw_report(l, 1, 1'b0);
    wait_until(at_edge + LEAVES + 20);

    // Backlog every leaf, then empty the bands from the top, so that each band is served whole
    note("every leaf backlogged");
    clear_grant_counts();
    for (int l = 0; l < LEAVES; l++) add_frames(l, MANY, 64);
    wait_cycles(LEAVES + 700);
    for (int b = 1; b <= 3; b++) begin
      int missed;
      missed = 0;
      for (int l = b - 1; l < LEAVES; l += 3) if (grants_to[l] == 0) missed++;
      if (missed > 0) fail($sformatf("%0d leaves of band %0d had no grant while it was served", missed, b));
      note($sformatf("band %0d served, %0d leaves missed", b, missed));
      if (b < 3) begin
        for (int l = b - 1; l < LEAVES; l += 3) drop_frames(l);
        clear_grant_counts();
        wait_cycles(LEAVES / 3 * 2 + 200);
      end
    end
    drain(8000);
  endtask

  // Leaf j of group g in band b, placed so that each band covers every position of a group once
  function automatic int band_leaf(int b, int g, int j);
    return 64 * g + (4 * g + j + 16 * (b - 1)) % 64;
  endfunction

  // ------------------------------------------------------------------
  // Exact rotation over two and three leaves in every group (R1)
  // ------------------------------------------------------------------

  // Band-0 leaves of each group that the source keeps backlogged, and the rotation grants checked so far
  bit [63:0] pick_mask [WORDS];
  int        pick_checked;
  int        pick_sets;

  function automatic bit pick_settled(bit [63:0] masks [WORDS], int since);
    if (model.uncertain_count[0] != 0 || model.band_changed[0] > since) return 1'b0;
    for (int g = 0; g < WORDS; g++)
      if (model.definite_word[0][g] != masks[g] || model.possible_word[0][g] != masks[g]) return 1'b0;
    return 1'b1;
  endfunction

  // Make the masked leaves the only eligible ones, wait until they have stood for four cycles, then check that each
  // grant of the window goes to the first of them after the leaf granted before it
  task automatic pick_serve(bit [63:0] masks [WORDS], int window, string what);
    int leaves [$];
    int start;
    int opened;
    for (int g = 0; g < WORDS; g++) begin
      for (int i = 0; i < 64; i++) begin
        if (pick_mask[g][i] && !masks[g][i]) drop_frames(64 * g + i);
        if (!pick_mask[g][i] && masks[g][i]) add_frames(64 * g + i, MANY, 64);
        if (masks[g][i]) leaves.push_back(64 * g + i);
      end
    end
    pick_mask = masks;
    pick_sets++;

    // Wait for the set
    start = cycle;
    while (!pick_settled(masks, cycle - 4) && cycle - start < 400) wait_cycles(1);
    if (!pick_settled(masks, cycle - 4)) begin
      fail_grant("pick_set", $sformatf("%s: the eligible set does not settle within 400 cycles", what));
      return;
    end

    // Log the window's grants
    opened = cycle + 1;
    grant_log_leaf.delete();
    grant_log_cycle.delete();
    log_grants = 1'b1;
    wait_cycles(window);
    log_grants = 1'b0;
    if (!pick_settled(masks, opened - 5)) begin
      fail_grant("pick_set", $sformatf("%s: the eligible set changed in the window from edge %0d", what, opened));
      return;
    end

    // Check one grant per cycle in exact rotation
    if (grant_log_leaf.size() != window)
      fail_grant("pick_missing", $sformatf("%s: %0d grants in the %0d cycles from edge %0d, expected one per cycle",
                                           what, grant_log_leaf.size(), window, opened));
    for (int i = 1; i < grant_log_leaf.size(); i++) begin
      int expected;
      expected = leaves[0];
      foreach (leaves[j]) begin
        if (leaves[j] > grant_log_leaf[i - 1]) begin
          expected = leaves[j];
          break;
        end
      end
      if (grant_log_leaf[i] != expected)
        fail_grant("pick_rotation", $sformatf("%s: grant to leaf %0d after edge %0d, expected leaf %0d after leaf %0d",
                                              what, grant_log_leaf[i], grant_log_cycle[i], expected,
                                              grant_log_leaf[i - 1]));
      else pick_checked++;
    end
  endtask

  function automatic string pick_name(bit [63:0] mask);
    string name;
    name = "";
    for (int i = 0; i < 64; i++) if (mask[i]) name = {name, name == "" ? "" : " ", $sformatf("%0d", i)};
    return name;
  endfunction

  task automatic test_pick();
    bit [63:0] shapes [$];
    bit [63:0] masks [WORDS];
    int start;
    limit_cycles = 400000;
    start_up();
    enable_block(4, 4, 4);
    model.queue_slack = 0;
    strict_work = 1'b0;
    report_delay = 3;
    credit_delay = 8;
    pick_checked = 0;
    pick_sets = 0;
    foreach (pick_mask[g]) pick_mask[g] = '0;
    start = cycle;

    // Pairs d apart from every leaf, inside and across aligned blocks of 2d
    for (int d = 1; d < 64; d *= 2)
      for (int a = 0; a + d < 64; a += d) shapes.push_back((64'd1 << a) | (64'd1 << (a + d)));

    // The same pairs led by a leaf d below, which puts the pointer before both
    for (int d = 1; d < 64; d *= 2)
      for (int a = d; a + d < 64; a += d) shapes.push_back((64'd1 << (a - d)) | (64'd1 << a) | (64'd1 << (a + d)));
    note($sformatf("%0d leaf sets of two and three leaves", shapes.size()));

    // Each group alone, so that the band's pointer stays in it and wraps
    for (int g = 0; g < WORDS; g++) begin
      int earlier;
      earlier = pick_checked;
      foreach (shapes[s]) begin
        foreach (masks[w]) masks[w] = '0;
        masks[g] = shapes[s];
        pick_serve(masks, 2 * $countones(shapes[s]) + 1, $sformatf("group %0d, leaves %s", g, pick_name(shapes[s])));
      end
      note($sformatf("group %0d alone: %0d sets, %0d grants in rotation", g, shapes.size(), pick_checked - earlier));
    end

    // Every group at once with its own set, so that each group is also entered from another
    for (int r = 0; r < shapes.size(); r++) begin
      int total;
      total = 0;
      for (int g = 0; g < WORDS; g++) begin
        masks[g] = shapes[(r + 13 * g) % shapes.size()];
        total += $countones(masks[g]);
      end
      pick_serve(masks, total + 2, $sformatf("round %0d of every group, group 0 leaves %s", r, pick_name(masks[0])));
      if (r % 40 == 39 || r == shapes.size() - 1)
        note($sformatf("every group: %0d rounds, %0d grants in rotation", r + 1, pick_checked));
    end

    drain(4000);
    note($sformatf("pick: %0d sets, %0d grants checked in rotation, %0d cycles", pick_sets, pick_checked,
                   cycle - start));
    if (pick_checked == 0) fail("pick: no grant was checked");
  endtask

  // ------------------------------------------------------------------
  // Credits at zero, then borrowing from the tenant and from the port
  // ------------------------------------------------------------------

  task automatic test_borrow();
    int own;
    int from_tenant;
    int from_port;
    int stopped;
    int earlier;
    limit_cycles = 40000;
    start_up();
    write_credit_init(3);
    enable_block(0, 5, 7);
    model.queue_slack = 0;
    strict_work = 1'b1;

    // Three credits, then none
    note("credits at zero");
    credit_return = 1'b0;
    add_frames(50, MANY, 64);
    wait_cycles(40);
    if (grants_to[50] != 3) fail($sformatf("%0d grants on 3 credits", grants_to[50]));
    check_credit();
    forced_credit[cycle + 2] = 1'b1;
    wait_cycles(20);
    if (grants_to[50] != 4) fail($sformatf("%0d grants after one credit, expected 4", grants_to[50]));

    // A credit in every cycle keeps one grant per cycle
    for (int i = 0; i < 40; i++) forced_credit[cycle + 2 + i] = 1'b1;
    wait_cycles(60);
    check_credit();
    drop_frames(50);
    wait_cycles(40);

    // Saturation at 255
    for (int i = 0; i < 300; i++) forced_credit[cycle + 2 + i] = 1'b1;
    wait_cycles(320);
    check_credit();
    if (model.credit != 255) fail($sformatf("model credit %0d after 300 returns", model.credit));
    credit_return = 1'b1;

    // Leaf 40 borrows from tenant 5, then through it from port 2
    note("borrowing");
    write_config(TENANT_BASE + model.tenant_of(40), config_value(16384, 2, 1'b1, -1000, 5000));
    write_config(40, config_value(32768, 0, 1'b1, -1000, 0));
    write_config(PORT_BASE + 2, config_value(8192, 0, 1'b0, -600, 10000));
    wait_cycles(100);
    own = 0;
    from_tenant = 0;
    from_port = 0;
    add_frames(40, MANY, 64);
    stopped = 0;
    for (int i = 0; i < 6000; i++) begin
      wait_cycles(1);
      if (grant_valid && grant_data[10:0] == 11'd40) begin
        if (!model.under[40].possible_zero) own++;
        else if (!model.under[40].possible_one && !model.under[TENANT_BASE + model.tenant_of(40)].possible_zero) from_tenant++;
        else if (!model.under[40].possible_one && !model.under[TENANT_BASE + model.tenant_of(40)].possible_one &&
                 !model.under[PORT_BASE + 2].possible_zero) from_port++;
      end
      if (!model.leaf_possible[40]) stopped++;
    end
    note($sformatf("leaf 40 grants: %0d underlimit, %0d through tenant 5, %0d through port 2, %0d cycles ineligible",
                   own, from_tenant, from_port, stopped));
    if (own == 0 || from_tenant == 0 || from_port == 0) fail("not every borrowing path was taken");
    if (stopped == 0) fail("leaf 40 never had to wait for an undertime");
    earlier = grants_to[40];
    wait_cycles(2000);
    if (grants_to[40] == earlier) fail("leaf 40 was not granted again after its undertime");
    drain(20000);
    check_state(40, 1'b1);
    check_state(TENANT_BASE + model.tenant_of(40), 1'b1);
    check_state(PORT_BASE + 2, 1'b1);
    check_credit();
  endtask

  // ------------------------------------------------------------------
  // AHB accesses of every region during full departure load (R3)
  // ------------------------------------------------------------------

  function automatic int unsigned counter_value(int kind, int port);
    if (kind == 0) return model.grant_count[port];
    if (kind == 1) return model.depart_count[port];
    return model.byte_count[port];
  endfunction

  task automatic ranged_counter(int kind, int port);
    int unsigned low;
    int unsigned high;
    logic [31:0] value;
    logic [15:0] address;
    address = 16'h0300 + 16'(16 * port) + 16'(4 * kind);
    low = counter_ring[(cycle - 40) % 64][kind][port];
    reg_read(address, value);
    high = counter_value(kind, port);
    if (value < low || value > high)
      fail($sformatf("counter at %h reads %0d during traffic, outside %0d to %0d", address, value, low, high));
  endtask

  task automatic test_ahb();
    logic [63:0] word;
    logic [31:0] value;
    limit_cycles = 120000;
    start_up();
    write_config(TENANT_BASE + model.tenant_of(504), config_value(0, 1, 1'b1, 0, 0));
    enable_block(2, 2, 2);
    model.queue_slack = QUEUE_DEPTH;
    report_delay = 20;
    credit_delay = 24;

    // Calibrate the time base on one quiet departure
    add_frames(0, 1, 64);
    wait_cycles(100);
    check_state(0, 1'b1);

    // One leaf per tenant keeps every configuration bank busy
    note("traffic on 64 tenants");
    for (int tn = 0; tn < 64; tn++) add_frames(8 * tn, MANY, 64);
    wait_cycles(300);

    // Bus-side registers and errors
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_AHB_STATUS, 32'd1, "AHB_STATUS");
    reg_expect(ADDR_CTRL, 32'h0000_2221, "CTRL");
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b11 || value[4:2] > 4 || value[31:5] != 0) fail($sformatf("STATUS %h during traffic", value));
    reg_expect(ADDR_CREDIT_INIT, 32'd32, "CREDIT_INIT");
    reg_expect(ADDR_COUNT_CLEAR, 32'd0, "COUNT_CLEAR");
    reg_read(ADDR_CREDIT, value);
    if (value > 32) fail($sformatf("CREDIT %0d above its start value", value));
    expect_error(1'b0, 16'h0008, 3'd2, "unmapped read");
    expect_error(1'b0, 16'h0028, 3'd2, "unmapped read");
    expect_error(1'b0, 16'h0120, 3'd2, "unmapped read");
    expect_error(1'b0, 16'h0400, 3'd2, "unmapped read");
    expect_error(1'b1, 16'h1000, 3'd2, "unmapped write");
    expect_error(1'b0, 16'h3000, 3'd2, "unmapped read");
    expect_error(1'b0, 16'hC000, 3'd2, "unmapped read");
    expect_error(1'b0, 16'h4000 + 16'(8 * LEAVES), 3'd2, "read beyond the leaf configuration");
    expect_error(1'b0, 16'h8000 + 16'(8 * LEAVES), 3'd2, "read beyond the leaf state");
    expect_error(1'b1, 16'hFFFC, 3'd2, "unmapped write");
    expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
    expect_error(1'b1, ADDR_AHB_STATUS, 3'd2, "write to AHB_STATUS");
    expect_error(1'b1, ADDR_STATUS, 3'd2, "write to STATUS");
    expect_error(1'b1, ADDR_CREDIT, 3'd2, "write to CREDIT");
    expect_error(1'b1, 16'h0200, 3'd2, "write to PORT_STATE");
    expect_error(1'b1, 16'h0300, 3'd2, "write to GRANTS");
    expect_error(1'b1, 16'h2800, 3'd2, "write to TENANT_STATE");
    expect_error(1'b1, 16'h8000, 3'd2, "write to LEAF_STATE");
    expect_error(1'b0, ADDR_CTRL, 3'd1, "halfword read");
    expect_error(1'b1, ADDR_CTRL, 3'd0, "byte write");
    expect_error(1'b0, 16'h0012, 3'd2, "misaligned read");
    expect_error(1'b0, 16'h0102, 3'd2, "misaligned read of a port word");
    expect_error(1'b0, 16'h0301, 3'd2, "misaligned read of a counter");
    expect_error(1'b1, 16'h2003, 3'd2, "misaligned write of a tenant word");
    expect_error(1'b0, 16'h2806, 3'd2, "misaligned read of a tenant state word");
    expect_error(1'b1, 16'h4001, 3'd2, "misaligned write of a leaf word");
    expect_error(1'b0, 16'h8002, 3'd2, "misaligned read of a leaf state word");
    reg_expect(ADDR_CTRL, 32'h0000_2221, "CTRL after the errors");

    // Read-modify-write of configuration words in every region while the banks are busy
    for (int round = 0; round < 6; round++) begin
      int tenant;
      int leaf;
      int port;
      logic [63:0] fresh;
      tenant = 128 + 16 * round;
      leaf = 512 + 64 * round;
      port = 3;
      note($sformatf("round %0d: tenant %0d, leaf %0d, port %0d", round, tenant, leaf, port));
      check_config(TENANT_BASE + tenant);
      fresh = config_value(1000 + round, 3, 1'b1, -100 - round, 200 + round);
      write_config(TENANT_BASE + tenant, fresh);
      check_config(TENANT_BASE + tenant);
      check_config(leaf);
      fresh = config_value(2000 + round, round % 4, round % 2, -300 - round, 300 + round);
      write_config(leaf, fresh);
      check_config(leaf);
      check_config(PORT_BASE + port);
      write_config(PORT_BASE + port, config_value(500 + round, 0, 1'b0, -50, 50));
      check_config(PORT_BASE + port);
      check_config(8 * round);
      check_config(TENANT_BASE + round);
      check_state(8 * round, 1'b0);
      check_state(TENANT_BASE + round, 1'b0);
      check_state(PORT_BASE + 0, 1'b0);
      ranged_counter(0, 0);
      ranged_counter(1, 0);
      ranged_counter(2, 0);
      ranged_counter(0, 1);
      write_credit_init(33 + round);
      reg_expect(ADDR_CREDIT_INIT, 32'(33 + round), "CREDIT_INIT");
      reg_read(ADDR_TIME, value);
    end

    // Quiet: counters, clear, credit
    note("quiet checks");
    drain(4000);
    check_counters();
    check_credit();
    reg_read(ADDR_STATUS, value);
    if (value[4:2] != 0) fail($sformatf("STATUS shows %0d intake entries when quiet", value[4:2]));
    reg_write(ADDR_COUNT_CLEAR, 32'h1234_5678);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      model.grant_count[p] = 0;
      model.depart_count[p] = 0;
      model.byte_count[p] = 0;
    end
    check_counters();

    // A leaf whose word was rewritten under load departs on the new word
    add_frames(512 + 64 * 5, 3, 100);
    settle(4000);
    check_state(512 + 64 * 5, 1'b1);

    // Every field bit of a configuration word at 0 and at 1, in every port and configuration bank
    note("configuration words with alternating bits");
    for (int p = 0; p < PORTS; p++) check_config(PORT_BASE + p);
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [63:0] word;
      word = pattern == 0 ? config_value(24'h55_5555, 1, 1'b0, 15'h5555, 15'h2AAA) :
                            config_value(24'hAA_AAAA, 2, 1'b1, 15'h2AAA, 15'h5555);
      for (int p = 0; p < PORTS; p++) write_config(PORT_BASE + p, word);
      write_config(TENANT_BASE + 241, word);
      for (int l = 0; l < 8; l++) write_config(LEAVES - 16 + l, word);
      for (int p = 0; p < PORTS; p++) check_config(PORT_BASE + p);
      check_config(TENANT_BASE + 241);
      for (int l = 0; l < 8; l++) check_config(LEAVES - 16 + l);
    end
    for (int p = 0; p < PORTS; p++) write_config(PORT_BASE + p, '0);

    // Departures in every leaf bank and both tenant banks with the time base's top bit set, on port 2, which has
    // not departed yet
    note("departures in every state bank at time a5_a5a5");
    begin
      int tenants [$];
      tenants = '{TENANT_BASE + 150, TENANT_BASE + 151, TENANT_BASE + 152, TENANT_BASE + 153};
      write_config_group(tenants, config_value(0, 2, 1'b0, 0, 0));
    end
    wait_cycles(70);
    reg_write(ADDR_TIME, 32'h00A5_A5A5);
    model.new_epoch();
    wait_cycles(20);
    for (int l = 600; l < 616; l++) add_frames(l, 2, 64);
    settle(4000);
    for (int l = 600; l < 616; l++) check_state(l, 1'b1);
    for (int tn = 150; tn < 154; tn++) check_state(TENANT_BASE + tn, 1'b1);
    check_state(PORT_BASE + 2, 1'b1);
    note($sformatf("longest AHB wait %0d cycles of hclk", longest_wait));
  endtask

  // ------------------------------------------------------------------
  // Sweep under a busy bank (R4) and a departure racing a due visit (R5)
  // ------------------------------------------------------------------

  int reactivation_worst;

  task automatic test_sweep();
    int race_report;
    int pass;
    limit_cycles = 60000;
    start_up();

    // Twelve leaves of leaf bank 0 in band 1 across the four ports, leaf 64 left out
    for (int k = 0; k < 13; k++) begin
      if (k == 4) continue;
      write_config(TENANT_BASE + model.tenant_of(16 * k), config_value(0, k % 4, 1'b0, 0, 0));
      write_config(16 * k, config_value(0, 1, 1'b0, 0, 0));
    end
    write_config(64, config_value(40960, 1, 1'b0, -800, 0));
    write_config(100, config_value(8192, 0, 1'b1, -600, 400));
    enable_block(0, 4, 4);
    model.queue_slack = QUEUE_DEPTH;
    report_delay = 6;

    note("bank 0 busy, leaf 64 overlimit");
    for (int k = 0; k < 13; k++) if (k != 4) add_frames(16 * k, MANY, 64);
    add_frames(64, MANY, 64);
    wait_cycles(4000);
    note(model.describe(64));
    if (grants_to[64] < 4) fail($sformatf("leaf 64 has %0d grants, it is not reactivated", grants_to[64]));

    // Leaf 100 rests past its undertime, then departs near the sweep's visit
    note("departures of leaf 100 against its due sweep visit");
    add_frames(100, 1, 64);
    wait_cycles(100);
    for (int offset = -4; offset <= 12; offset++) begin
      int at_edge;
      pass = model.undertime_cycle(100);
      if (!model.under[100].possible_zero) pass = cycle + 700;
      at_edge = pass + offset - 3 - report_delay;
      while (cycle > at_edge - 4) at_edge += 700;
      wait_until(at_edge - 2);
      queue_frames[100] = 4;
      queue_length[100] = 64;
      forced_event[at_edge] = make_event(100, 1'b1);
      wait_cycles(120);
      if (queue_frames[100] != 0) fail("leaf 100 did not take its frames");
    end
    drain(20000);
    check_state(64, 1'b1);
    check_state(100, 1'b1);

    // Entries 33 and 45 of every leaf bank overlimit for about 200 and 3,000 cycles, beside busy entries 36 to 39
    note("two overlimit leaves in every bank beside busy ones");
    begin
      int short_leaves [$];
      int long_leaves [$];
      int busy_leaves [$];
      int last_grant [int];
      int longest [int];
      int worst;
      int bound;
      for (int b = 0; b < 16; b++) begin
        short_leaves.push_back(16 * 33 + b);
        long_leaves.push_back(16 * 45 + b);
        for (int e = 36; e < 40; e++) busy_leaves.push_back(16 * e + b);
      end
      write_config_group(short_leaves, config_value(6400, 0, 1'b0, -200, 0));
      write_config_group(long_leaves, config_value(96000, 0, 1'b0, -3000, 0));
      wait_cycles(70);
      foreach (short_leaves[i]) add_frames(short_leaves[i], MANY, 64);
      foreach (long_leaves[i]) add_frames(long_leaves[i], MANY, 64);
      foreach (busy_leaves[i]) add_frames(busy_leaves[i], MANY, 64);
      wait_cycles(1000);

      // A short leaf waits its undertime, the reactivation bound with two overlimit leaves in its bank, the result
      // latency and one turn of the band's 96 leaves
      bound = 200 + 17 * (2 + 2) + RESULT_DELAY + QUEUE_DEPTH + 96 + 16;
      foreach (short_leaves[i]) begin
        last_grant[short_leaves[i]] = cycle;
        longest[short_leaves[i]] = 0;
      end
      for (int c = 0; c < 7000; c++) begin
        wait_cycles(1);
        if (grant_valid && last_grant.exists(int'(grant_data[10:0]))) begin
          int leaf;
          leaf = grant_data[10:0];
          if (cycle - last_grant[leaf] > longest[leaf]) longest[leaf] = cycle - last_grant[leaf];
          last_grant[leaf] = cycle;
        end
      end
      worst = 0;
      foreach (short_leaves[i]) begin
        int leaf;
        leaf = short_leaves[i];
        if (cycle - last_grant[leaf] > longest[leaf]) longest[leaf] = cycle - last_grant[leaf];
        if (longest[leaf] > worst) worst = longest[leaf];
        if (longest[leaf] > bound)
          fail($sformatf("leaf %0d went %0d cycles without a grant, beyond %0d", leaf, longest[leaf], bound));
      end
      note($sformatf("longest wait of a short leaf %0d cycles, bound %0d", worst, bound));
      foreach (long_leaves[i]) if (grants_to[long_leaves[i]] < 3) fail($sformatf("leaf %0d has %0d grants",
                                                                                  long_leaves[i],
                                                                                  grants_to[long_leaves[i]]));
      drain(20000);
      check_state(short_leaves[13], 1'b1);
      check_state(long_leaves[13], 1'b1);
    end

    // One overlimit tenant in each tenant bank, whose leaf can borrow from it alone. The leaf's own rate keeps it
    // overlimit for 16,384 cycles or more after each frame, so its grants follow the tenant's reactivations.
    note("tenants 30 and 31 overlimit in the two tenant banks");
    begin
      int tenants [2];
      int last_grant [2];
      int longest [2];
      int late [2];
      int bound;
      tenants = '{30, 31};
      foreach (tenants[i]) begin
        write_config(TENANT_BASE + tenants[i], config_value(1920, 3, 1'b0, -300, 0));
        write_config(LEAVES_PER_TENANT * tenants[i], config_value(24'h10_0000, 2, 1'b1, -16000, -16000));
      end
      wait_cycles(70);
      foreach (tenants[i]) add_frames(LEAVES_PER_TENANT * tenants[i], MANY, 64);
      wait_cycles(500);

      // Each wait of a leaf ends within the sweep bound for one overlimit class in the tenant's bank, counted from
      // the tenant's undertime or from the report of the leaf's last grant, whichever comes later
      bound = 17 * (1 + 2) + RESULT_DELAY + QUEUE_DEPTH + 16;
      foreach (tenants[i]) begin
        last_grant[i] = cycle;
        longest[i] = 0;
        late[i] = 0;
      end
      for (int c = 0; c <= 3000; c++) begin
        if (c < 3000) wait_cycles(1);
        foreach (tenants[i]) begin
          if (c == 3000 || grant_valid && grant_data[10:0] == 11'(LEAVES_PER_TENANT * tenants[i])) begin
            int from;
            from = model.undertime_cycle(TENANT_BASE + tenants[i]);
            if (from < last_grant[i] + report_delay) from = last_grant[i] + report_delay;
            if (cycle - from > late[i]) late[i] = cycle - from;
            if (cycle - last_grant[i] > longest[i]) longest[i] = cycle - last_grant[i];
            last_grant[i] = cycle;
          end
        end
      end
      foreach (tenants[i]) begin
        note($sformatf("leaf %0d of tenant %0d: longest wait %0d cycles, at most %0d past the tenant's undertime, bound %0d",
                       LEAVES_PER_TENANT * tenants[i], tenants[i], longest[i], late[i], bound));
        if (late[i] > bound)
          fail($sformatf("leaf %0d waited %0d cycles past the undertime of its tenant %0d, which was not reactivated in time",
                         LEAVES_PER_TENANT * tenants[i], late[i], tenants[i]));
      end
      drain(20000);
      foreach (tenants[i]) check_state(TENANT_BASE + tenants[i], 1'b1);
    end
  endtask

  // ------------------------------------------------------------------
  // Time base near the wrap, and leaves and tenants resting past it (R11)
  // ------------------------------------------------------------------

  // Read the aged bit of a state word
  task automatic read_aged(int c, output bit aged);
    logic [31:0] value;
    reg_read(state_address(c) + 16'd4, value);
    aged = value[31];
  endtask

  // Time base value at the last departure of a class
  function automatic logic [23:0] last_departure(int c);
    return model.state[c].last + 24'(model.delta[model.state_epoch[c]]);
  endfunction

  task automatic test_aging();
    int aging_limit;
    int quiet_tenant;
    int start;
    int newest;
    int found_tenant [2];
    int found_leaf;
    int leaf_tenant;
    int finals [$];
    bit aged;
    bit seen [int];
    limit_cycles = 60000;
    if (!$value$plusargs("aging_cycles=%d", aging_limit)) aging_limit = AGING_BOUND + 8192;
    limit_cycles += aging_limit;
    start_up();
    write_config(TENANT_BASE + model.tenant_of(300), config_value(0, 3, 1'b0, 0, 0));
    write_config(300, config_value(8192, 0, 1'b0, -3000, 1000));
    write_config(PORT_BASE + 3, config_value(2048, 0, 1'b0, -2000, 1500));
    enable_block(2, 2, 2);
    model.queue_slack = 0;
    strict_work = 1'b1;

    // Load the time base 3,000 cycles before the wrap
    reg_write(ADDR_TIME, 32'(24'hFF_FFFF - 24'd3000));
    model.new_epoch();
    wait_cycles(100);

    note("leaves 300 and 301 across the wrap");
    add_frames(300, MANY, 64);
    add_frames(301, MANY, 64);
    wait_cycles(7000);
    drain(20000);
    check_state(300, 1'b1);
    check_state(301, 1'b1);
    check_state(TENANT_BASE + model.tenant_of(300), 1'b1);
    check_state(PORT_BASE + 3, 1'b1);

    // Every tenant but one departs once through a leaf that has not departed, so that every entry of both tenant
    // banks and of leaf bank 2 holds a word. Tenant 200 stays out, to depart after the time base moves on.
    note("one departure of every tenant but tenant 200");
    quiet_tenant = 200;
    for (int tn = 0; tn < TENANTS; tn++)
      if (tn != quiet_tenant) add_frames(LEAVES_PER_TENANT * tn + 2, 1, 64);
    settle(4000);
    check_state(TENANT_BASE + 0, 1'b1);
    check_state(2, 1'b1);

    // Move the time base 2^22 + 2^20 cycles past the newest of those departures, so that every word is old
    newest = TENANT_BASE;
    for (int tn = 0; tn < TENANTS; tn++)
      if (tn != quiet_tenant && model.last_cycle[TENANT_BASE + tn] > model.last_cycle[newest])
        newest = TENANT_BASE + tn;
    reg_write(ADDR_TIME, 32'(last_departure(newest) + 24'(1 << 22) + 24'(1 << 20)));
    model.new_epoch();
    for (int c = 0; c < CLASSES; c++)
      if (model.state_epoch[c] >= 0)
        model.mark_possibly_aged(c, cycle - 64, c >= PORT_BASE ? cycle + 64 : cycle + AGING_BOUND + 64);

    // Depart tenant 200 after the move
    wait_cycles(100);
    add_frames(LEAVES_PER_TENANT * quiet_tenant + 1, 1, 64);
    settle(4000);

    // Read the aged bits until the sweep has aged a tenant word in each tenant bank and a leaf word of bank 2.
    // The wait is bounded by the aging period, and ends once each of those banks shows an aged word.
    note("waiting for the sweep to age words in both tenant banks and in leaf bank 2");
    found_tenant = '{-1, -1};
    found_leaf = -1;
    start = cycle;
    while ((found_tenant[0] < 0 || found_tenant[1] < 0 || found_leaf < 0) && cycle - start < aging_limit) begin
      for (int tn = 0; tn < TENANTS; tn++) begin
        if (seen.exists(TENANT_BASE + tn)) continue;
        read_aged(TENANT_BASE + tn, aged);
        if (aged && tn == quiet_tenant) fail($sformatf("tenant %0d reads aged, its last departure is recent", tn));
        else if (aged) begin
          seen[TENANT_BASE + tn] = 1'b1;
          model.observed_aged(TENANT_BASE + tn);
          if (found_tenant[tn % 2] < 0) found_tenant[tn % 2] = tn;
          note($sformatf("tenant %0d reads aged %0d cycles after the move", tn, cycle - start));
        end
      end
      for (int e = 0; e < LEAVES / 16; e++) begin
        if (seen.exists(16 * e + 2) || model.state_epoch[16 * e + 2] < 0) continue;
        read_aged(16 * e + 2, aged);
        if (aged) begin
          seen[16 * e + 2] = 1'b1;
          model.observed_aged(16 * e + 2);
          if (found_leaf < 0) found_leaf = 16 * e + 2;
          note($sformatf("leaf %0d reads aged %0d cycles after the move", 16 * e + 2, cycle - start));
        end
      end
    end
    if (found_tenant[0] < 0 || found_tenant[1] < 0 || found_leaf < 0)
      fail($sformatf("no aged word in some bank within %0d cycles (tenants %0d and %0d, leaf %0d)", aging_limit,
                     found_tenant[0], found_tenant[1], found_leaf));
    read_aged(PORT_BASE + 3, aged);
    if (!aged) fail("port 3 is not aged");

    // Check the rest of each marked word
    foreach (seen[c]) check_state(c, 1'b1);
    check_state(TENANT_BASE + quiet_tenant, 1'b1);

    // Give the aged classes bounds and a rate, then move the time base back to 100 cycles after their last
    // departures. Each departure must take idle as maxidle, where an unaged word would see about 100 cycles.
    if (found_tenant[0] >= 0 && found_tenant[1] >= 0 && found_leaf >= 0) begin
      foreach (found_tenant[b]) begin
        write_config(TENANT_BASE + found_tenant[b], config_value(8192, 3, 1'b0, -3000, 1000));
        finals.push_back(TENANT_BASE + found_tenant[b]);
      end
      write_config(found_leaf, config_value(8192, 0, 1'b0, -3000, 1000));
      finals.push_back(found_leaf);

      // Send the leaf's tenant to port 3 as well. Unless it was seen aged, the model stops checking its word.
      leaf_tenant = TENANT_BASE + model.tenant_of(found_leaf);
      if (leaf_tenant != finals[0] && leaf_tenant != finals[1]) begin
        write_config(leaf_tenant, config_value(0, 3, 1'b0, 0, 0));
        if (!seen.exists(leaf_tenant)) model.tolerate[leaf_tenant] = 1'b1;
      end
      newest = finals[0];
      foreach (finals[i]) if (model.last_cycle[finals[i]] > model.last_cycle[newest]) newest = finals[i];
      reg_write(ADDR_TIME, 32'(last_departure(newest) + 24'd100));
      model.new_epoch();
      wait_cycles(100);
      note($sformatf("tenants %0d and %0d and leaf %0d depart after resting past the wrap", found_tenant[0],
                     found_tenant[1], found_leaf));
      foreach (found_tenant[b]) add_frames(LEAVES_PER_TENANT * found_tenant[b] + 1, 4, 64);
      add_frames(found_leaf, 4, 64);
      settle(20000);
      foreach (finals[i]) check_state(finals[i], 1'b1);
      check_state(PORT_BASE + 3, 1'b1);
    end
  endtask

  // ------------------------------------------------------------------
  // Aging mark against a bus read of the same word, on a busy bank
  // ------------------------------------------------------------------

  // Edge at which the aging visits of entry n fall due, from the edge at which the core left reset
  function automatic int aging_due(int reset_edge, int entry);
    return reset_edge + 258 + 8192 * entry;
  endfunction

  // Edges after which a grant was withheld
  int withheld [$];

  // First grant withheld after a given edge, or -1
  function automatic int withheld_after(int edge_from);
    foreach (withheld[i]) if (withheld[i] > edge_from) return withheld[i];
    return -1;
  endfunction

  // One word of a state bank is old and unmarked when its visit falls due. Twelve leaves whose departures read and
  // write that bank take every grant, so the visit reads the word at the 17th edge after it is due, and the first
  // edge free for the mark is the 7th after that. A read of the word that asks for the bank between the two holds the
  // mark off, so it must return the word unmarked.
  task automatic mark_against_read(int reset_edge, int target, int entry, int busy [$]);
    int due;
    int visit_read;
    int latency_low;
    int latency_high;
    int read_call;
    int read_end;
    int read_withheld;
    int read_asked;
    bit watching;
    logic [31:0] value;
    due = aging_due(reset_edge, entry);
    visit_read = due + 17;
    if (cycle > due - 600) fail($sformatf("class %0d: its visit at edge %0d comes too early", target, due));
    wait_until(due - 600);
    foreach (busy[i]) add_frames(busy[i], MANY, 64);
    wait_cycles(100);

    withheld.delete();
    watching = 1'b1;
    fork
      // Record the withheld grants: no grant while a leaf is eligible and credit is left
      while (watching) begin
        wait_cycles(1);
        if (event_ready && !grant_valid && model.any_definite() && model.credit > 0) withheld.push_back(cycle);
      end

      begin
        // Find the edge at which the core asks for the bank for each read, 19 edges before its withheld grant
        latency_low = 1 << 30;
        latency_high = -1;
        while (cycle < due - 80) begin
          int call;
          int asked;
          call = cycle;
          reg_read(state_address(target) + 16'd4, value);
          if (value[31]) fail($sformatf("class %0d reads aged before its visit is due", target));
          asked = withheld_after(call) - 19;
          if (asked < call)
            fail($sformatf("read of class %0d from edge %0d took the bank without waiting", target, call));
          else begin
            if (asked - call < latency_low) latency_low = asked - call;
            if (asked - call > latency_high) latency_high = asked - call;
          end
        end

        // Aim the read at the edges after the visit's read, before the first edge at which the mark may be written
        read_call = visit_read + 1 - latency_low;
        wait_until(read_call);
        reg_read(state_address(target) + 16'd4, value);
        read_end = cycle;
        read_withheld = -1;
        foreach (withheld[i])
          if (withheld[i] > visit_read + 3 && withheld[i] > read_call && withheld[i] <= read_end)
            read_withheld = withheld[i];
        read_asked = read_withheld - 19;
        note($sformatf("class %0d: visit read at edge %0d, read asked at edge %0d (start + %0d to %0d), aged %0d",
                       target, visit_read, read_asked, latency_low, latency_high, value[31]));
        if (withheld_after(visit_read + 1) != visit_read + 2)
          fail($sformatf("no grant withheld after edge %0d, so the visit did not wait for the busy bank",
                         visit_read + 2));
        foreach (withheld[i])
          if (withheld[i] >= visit_read - 3 && withheld[i] <= read_asked - 5 && withheld[i] != visit_read + 2)
            fail($sformatf("grant withheld after edge %0d, which leaves an edge free for the mark before the read",
                           withheld[i]));
        if (read_withheld < 0 || read_asked <= visit_read || read_asked > visit_read + 6)
          fail($sformatf("the read asked for the bank at edge %0d, not within 6 edges after the visit's read at %0d",
                         read_asked, visit_read));
        else if (value[31])
          fail($sformatf("class %0d reads aged from a read that asked for the bank at edge %0d, before edge %0d",
                         target, read_asked, visit_read + 7));
        watching = 1'b0;
      end
    join

    // The mark follows once the read has taken the bank
    foreach (busy[i]) drop_frames(busy[i]);
    settle(4000);
    reg_read(state_address(target) + 16'd4, value);
    if (!value[31]) fail($sformatf("class %0d is not marked after the read", target));
    else model.observed_aged(target);
  endtask

  // Entry b + 1 of leaf bank b in turn, then entry 17 of tenant bank 0 and entry 18 of tenant bank 1
  task automatic test_mark_read();
    int reset_edge;
    int targets [$];
    int busy [$];
    limit_cycles = 180000;
    start_up();
    reset_edge = -model.delta_expected[model.epoch] - 1;
    enable_block(2, 2, 2);
    model.queue_slack = QUEUE_DEPTH;
    strict_work = 1'b0;
    report_delay = 6;
    credit_delay = 8;

    // Depart every target once, a tenant through its leaf 2, then move the time base on so that the words are old
    for (int b = 0; b < 16; b++) targets.push_back(16 * (b + 1) + b);
    for (int b = 0; b < 2; b++) targets.push_back(TENANT_BASE + 2 * (17 + b) + b);
    foreach (targets[i]) add_frames(targets[i] < LEAVES ? targets[i] : 4 * (targets[i] - TENANT_BASE) + 2, 1, 64);
    settle(4000);
    check_state(targets[0], 1'b1);
    reg_write(ADDR_TIME, 32'(last_departure(targets[0]) + 24'(1 << 22) + 24'(1 << 20)));
    model.new_epoch();
    for (int c = 0; c < CLASSES; c++)
      if (model.state_epoch[c] >= 0)
        model.mark_possibly_aged(c, cycle - 64, c >= PORT_BASE ? cycle + 64 : cycle + AGING_BOUND + 64);

    // Leaves 16 e + b of entries 20 to 31 keep leaf bank b busy, and leaves of twelve tenants of one parity a
    // tenant bank
    for (int b = 0; b < 16; b++) begin
      busy.delete();
      for (int e = 20; e < 32; e++) busy.push_back(16 * e + b);
      mark_against_read(reset_edge, targets[b], b + 1, busy);
    end
    for (int b = 0; b < 2; b++) begin
      busy.delete();
      for (int k = 64; k < 76; k++) busy.push_back(4 * (2 * k + b));
      mark_against_read(reset_edge, targets[16 + b], 17 + b, busy);
    end
    note($sformatf("marks held off by reads in %0d banks", targets.size()));
    foreach (targets[i]) check_state(targets[i], 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Aging while one leaf departs in every cycle, about 2.1 million cycles
  // ------------------------------------------------------------------

  // Leaf 16 and its tenant 4 share their state banks with leaf 0 and tenant 0, which depart in every cycle. Their
  // words are old for the whole aging bound and must be aged by its end. The run is too long for the bench's list.
  task automatic test_aging_load();
    int start;
    bit aged;
    int resting [2];
    limit_cycles = AGING_BOUND + 100000;
    start_up();
    enable_block(2, 2, 2);
    model.queue_slack = 0;

    // Depart once, then move the time base so that the words are old
    resting = '{16, TENANT_BASE + 4};
    add_frames(16, 1, 64);
    settle(4000);
    check_state(16, 1'b1);
    reg_write(ADDR_TIME, 32'(last_departure(16) + 24'(1 << 22) + 24'(1 << 20)));
    model.new_epoch();
    foreach (resting[i]) model.mark_possibly_aged(resting[i], cycle - 64, cycle + AGING_BOUND + 64);
    model.tolerate[PORT_BASE + 0] = 1'b1;

    note("leaf 0 departs in every cycle");
    add_frames(0, MANY, 64);
    start = cycle;
    while (cycle - start < AGING_BOUND + 8192) begin
      wait_cycles(65536);
      note($sformatf("%0d cycles, %0d grants", cycle - start, grants_seen));
    end

    // Both words have been old for longer than the aging bound
    foreach (resting[i]) begin
      read_aged(resting[i], aged);
      note($sformatf("class %0d aged %0d after %0d cycles", resting[i], aged, cycle - start));
      if (!aged) fail($sformatf("class %0d is not aged after %0d cycles, beyond the aging bound of %0d", resting[i],
                                cycle - start, AGING_BOUND));
    end
    drain(4000);
  endtask

  // ------------------------------------------------------------------
  // rst_n alone in mid-traffic (R10, R12)
  // ------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    int earlier5;
    int earlier9;
    int release_cycle;
    limit_cycles = 30000;
    start_up();
    write_config(5, config_value(4096, 0, 1'b1, -500, 500));
    write_config(9, config_value(4096, 0, 1'b0, -500, 500));
    enable_block(4, 4, 4);
    credit_delay = 30;
    report_delay = 12;
    model.queue_slack = 0;

    note("traffic before the reset");
    add_frames(5, MANY, 64);
    add_frames(9, MANY, 64);
    for (int l = 100; l < 108; l++) add_frames(l, MANY, 64);
    wait_cycles(300);

    // CTRL.enable cleared in traffic stops grants and events, and setting it again starts anew
    note("CTRL.enable cleared in traffic");
    begin
      int earlier;
      reg_write(ADDR_CTRL, 32'h0000_4440);
      wait_cycles(40);
      if (event_ready) fail("event_ready high after CTRL.enable was cleared");
      reg_read(ADDR_STATUS, value);
      if (value[1:0] != 2'b01) fail($sformatf("STATUS %h after CTRL.enable was cleared", value));
      earlier = grants_seen;
      wait_cycles(100);
      if (grants_seen != earlier) fail("grants after CTRL.enable was cleared");
      enable_block(4, 4, 4);
      wait_cycles(300);
    end

    // A write and a read in flight when rst_n falls; the read ends with ERROR
    fork
      begin
        ahb_transfer(1'b1, ADDR_CREDIT_INIT, 32'd77, 3'd2, value, error, waits, aborted);
        note($sformatf("write before rst_n ended %s", error ? "with ERROR" : "OKAY"));
        ahb_transfer(1'b0, config_address(5) + 16'd4, 32'd0, 3'd2, value, error, waits, aborted);
        if (!error) fail("read in flight across rst_n did not end with ERROR");
      end
      begin
        wait_cycles(8);
        rst_request = 1'b1;
        note("rst_n asserted");
      end
    join

    // A write just before the reset must not be done after it
    ahb_transfer(1'b1, ADDR_CREDIT_INIT, 32'd77, 3'd2, value, error, waits, aborted);
    if (!error) fail("write during rst_n did not end with ERROR");
    reg_expect(ADDR_ID, ID_VALUE, "ID during rst_n");
    reg_expect(ADDR_AHB_STATUS, 32'd0, "AHB_STATUS during rst_n");
    wait_cycles(20);
    if (event_ready) fail("event_ready high during rst_n");

    // Release with an event, a credit and an access in the first cycles after
    release_cycle = cycle + 1;
    for (int i = 1; i <= 4; i++) begin
      forced_event[release_cycle + i] = make_event(5, 1'b1);
      forced_credit[release_cycle + i] = 1'b1;
    end
    fork
      begin
        rst_request = 1'b0;
        wait_cycles(3);
        ahb_transfer(1'b1, ADDR_CREDIT_INIT, 32'd88, 3'd2, value, error, waits, aborted);
        if (!error) fail("write in the first cycle after rst_n did not end with ERROR");
      end
    join
    note("rst_n released");
    wait_core_ready();
    reg_expect(ADDR_CREDIT_INIT, 32'd32, "CREDIT_INIT after rst_n");
    reg_expect(ADDR_CTRL, 32'h0000_4440, "CTRL after rst_n");
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS %h after rst_n", value));
    check_config(5);
    check_state(5, 1'b1);
    check_state(TENANT_BASE + model.tenant_of(5), 1'b1);
    reg_read(ADDR_TIME, value);
    if (event_ready) fail("event_ready high before CTRL.enable after rst_n");

    // Restart: the source reports every queue again, and no credit is owed
    write_config(5, config_value(4096, 0, 1'b1, -500, 500));
    write_config(9, config_value(4096, 0, 1'b0, -500, 500));
    earlier5 = grants_to[5];
    earlier9 = grants_to[9];
    enable_block(4, 4, 4);
    strict_work = 1'b1;
    wait_cycles(600);
    if (grants_to[5] == earlier5 || grants_to[9] == earlier9) fail("leaves 5 and 9 were not granted after rst_n");
    drain(4000);
    check_credit();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // hresetn alone with an access in flight and one just after (R12)
  // ------------------------------------------------------------------

  task automatic fabric_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    hrdata_expected = 32'd0;
    hrdata_known = 1'b1;
  endtask

  // A transfer whose address phase ends at the first rising at_edge after hresetn rises is ignored
  task automatic ignored_write(logic [15:0] address, logic [31:0] data);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    bus_busy = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    if (!hreadyout || hresp) fail("transfer just after hresetn was not ignored with hreadyout high");
    @(negedge hclk);
    if (!hreadyout || hresp) fail("hreadyout low after an ignored transfer");
    bus_busy = 1'b0;
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    bit second_started;
    bit second_aborted;
    bit error;
    int waits;
    bit aborted;
    limit_cycles = 30000;
    second_started = 1'b0;
    second_aborted = 1'b0;
    start_up();
    enable_block(4, 4, 4);
    model.queue_slack = 0;
    strict_work = 1'b1;
    for (int l = 0; l < 16; l++) add_frames(l, MANY, 64);
    wait_cycles(200);

    // Write in flight behind another write, then a write in the first cycle after
    note("write in flight across hresetn");
    fork
      begin
        reg_write(ADDR_CREDIT_INIT, 32'h44);
        second_started = 1'b1;
        ahb_transfer(1'b1, ADDR_CREDIT_INIT, 32'h55, 3'd2, value, error, waits, aborted);
        second_aborted = aborted;
      end
      begin
        wait (second_started);
        repeat (2) @(negedge hclk);
        fabric_reset_pulse(4);
        ignored_write(ADDR_CREDIT_INIT, 32'h99);
      end
    join
    @(negedge hclk);
    reg_read(ADDR_CREDIT_INIT, value);
    note($sformatf("CREDIT_INIT %h after hresetn, in-flight write %s", value, second_aborted ? "aborted" : "ended"));
    if (second_aborted ? value != 32'h44 && value != 32'h55 : value != 32'h55)
      fail($sformatf("CREDIT_INIT %h after hresetn", value));
    reg_expect(ADDR_CREDIT_INIT, value, "CREDIT_INIT read again");
    model.credit_init = 8'(value);

    // A write that ended on the bus before hresetn is done
    note("write ended before hresetn");
    reg_write(ADDR_CREDIT_INIT, 32'h66);
    fabric_reset_pulse(3);
    repeat (3) @(negedge hclk);
    reg_expect(ADDR_CREDIT_INIT, 32'h66, "CREDIT_INIT written before hresetn");
    model.credit_init = 8'h66;

    // Read in flight, then a read of a register with other contents
    note("read in flight across hresetn");
    fork
      begin
        ahb_transfer(1'b0, 16'h8004, 32'd0, 3'd2, value, error, waits, aborted);
      end
      begin
        @(negedge hclk);
        fabric_reset_pulse(2);
      end
    join
    repeat (3) @(negedge hclk);
    reg_expect(ADDR_CTRL, 32'h0000_4441, "CTRL after hresetn");
    reg_expect(ADDR_ID, ID_VALUE, "ID after hresetn");
    reg_expect(ADDR_CREDIT_INIT, 32'h66, "CREDIT_INIT after hresetn");
    wait_cycles(100);
    drain(4000);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Backlog events and report backlogged bits meeting on one leaf (S1)
  // ------------------------------------------------------------------

  function automatic logic [31:0] raw_report(int leaf, int length, bit backlog);
    logic [31:0] data;
    data = '0;
    data[10:0] = 11'(leaf);
    data[24:11] = 14'(length);
    data[25] = backlog;
    return data;
  endfunction

  task automatic test_backlog_race();
    int at_edge;
    limit_cycles = 20000;
    start_up();
    enable_block(4, 4, 4);
    model.queue_slack = 0;
    strict_work = 1'b1;
    report_delay = 10;

    // Same at_edge: a set wins over a clear, either way round
    for (int round = 0; round < 6; round++) begin
      at_edge = cycle + 4;
      case (round)
        0: begin
          forced_event[at_edge] = make_event(33, 1'b1);
          forced_report[at_edge] = raw_report(33, 0, 1'b0);
        end
        1: begin
          forced_event[at_edge] = make_event(33, 1'b0);
          forced_report[at_edge] = raw_report(33, 0, 1'b1);
        end
        2: begin
          forced_report[at_edge] = raw_report(33, 0, 1'b0);
          forced_event[at_edge + 1] = make_event(33, 1'b1);
        end
        3: begin
          forced_event[at_edge] = make_event(33, 1'b1);
          forced_report[at_edge + 1] = raw_report(33, 64, 1'b0);
        end
        4: begin
          forced_event[at_edge] = make_event(33, 1'b0);
          forced_report[at_edge + 1] = raw_report(33, 0, 1'b1);
        end
        5: begin
          forced_event[at_edge] = make_event(33, 1'b1);
          forced_event[at_edge + 1] = make_event(34, 1'b1);
          forced_report[at_edge + 2] = raw_report(33, 64, 1'b0);
          forced_report[at_edge + 3] = raw_report(34, 0, 1'b1);
        end
      endcase
      note($sformatf("round %0d at edge %0d", round, at_edge));
      wait_cycles(60);
      forced_event[cycle + 2] = make_event(33, 1'b0);
      forced_event[cycle + 3] = make_event(34, 1'b0);
      wait_cycles(40);
    end

    // A late report of an emptied queue against a newer event
    note("late report against a newer event");
    queue_length[33] = 64;
    for (int round = 0; round < 8; round++) begin
      add_frames(33, 1, 64);
      wait_cycles(4 + round);
      add_frames(33, 1, 64);
      wait_cycles(60);
    end
    if (queue_frames[33] != 0) fail("leaf 33 kept frames after the late reports");
    drain(4000);
  endtask

  // ------------------------------------------------------------------
  // Sparse band-0 frames against backlogged band-3 leaves (S3)
  // ------------------------------------------------------------------

  function automatic int departures_taken();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += int'(model.depart_count[p]);
    return total;
  endfunction

  // The run measures how many grants carry a frame. A band-0 leaf keeps every grant until the report of its first
  // grant clears its backlogged flag, and the source answers the grants to its empty queue with length-0 reports.
  task automatic test_frame_count();
    int cycles;
    int sparse [8];
    int dense [$];
    int grants_at [2];
    int frames_at [2];
    int sparse_grants;
    int sparse_frames;
    int useful;
    if (!$value$plusargs("frame_cycles=%d", cycles)) cycles = 4800;
    limit_cycles = cycles + 20000;
    start_up();
    for (int l = 512; l < 576; l++) dense.push_back(l);
    write_config_group(dense, config_value(0, 3, 1'b0, 0, 0));
    enable_block(4, 4, 4);
    strict_work = 1'b1;
    report_delay = 6;
    credit_delay = 8;

    note("64 backlogged leaves in band 3");
    foreach (dense[i]) add_frames(dense[i], MANY, 64);
    wait_cycles(200);

    // Give eight band-0 leaves one frame each in turn, one every 24 cycles. Reports lag their grants by the report
    // delay, so the frame count is taken over a window shifted by that delay.
    foreach (sparse[i]) sparse[i] = 128 * i + 103;
    clear_grant_counts();
    note($sformatf("one band-0 frame every 24 cycles for %0d cycles, reports %0d cycles after their grants", cycles,
                   report_delay));
    sparse_frames = 0;
    for (int c = 0; c < cycles + report_delay; c++) begin
      if (c == 0) grants_at[0] = grants_seen;
      if (c == cycles) grants_at[1] = grants_seen;
      if (c == report_delay) frames_at[0] = departures_taken();
      if (c < cycles && c % 24 == 0) begin
        add_frames(sparse[sparse_frames % 8], 1, 64);
        sparse_frames++;
      end
      wait_cycles(1);
    end
    frames_at[1] = departures_taken();

    // Report the window
    useful = frames_at[1] - frames_at[0];
    sparse_grants = 0;
    foreach (sparse[i]) begin
      sparse_grants += grants_to[sparse[i]];
      if (queue_frames[sparse[i]] != 0) fail($sformatf("band-0 leaf %0d kept its frame", sparse[i]));
    end
    note($sformatf("%0d grants and %0d frames in %0d cycles, %0d band-0 grants for %0d band-0 frames",
                   grants_at[1] - grants_at[0], useful, cycles, sparse_grants, sparse_frames));
    $display("FIGURE useful_grants_per_cycle %0.4f", real'(useful) / real'(cycles));

    drain(4000);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Idle: configured and running, no traffic
  // ------------------------------------------------------------------

  task automatic test_idle();
    int earlier;
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    limit_cycles = cycles + 80000;
    start_up();
    for (int tn = 0; tn < 16; tn++) write_config(TENANT_BASE + tn, config_value(4096, tn % 4, 1'b1, -2000, 1000));
    for (int l = 0; l < 128; l += 9) write_config(l, config_value(16384, l % 4, 1'b1, -2000, 1000));
    enable_block(3, 3, 3);
    for (int l = 0; l < 128; l++) add_frames(l, 20, 64);
    wait_cycles(3000);
    drain(20000);

    // Wait until every class is underlimit again, so that the window holds no reactivation visits. Frames are
    // charged in full at a class's rate, so the last undertime can lie 128 frame times after the drain.
    begin
      int start;
      bit over;
      start = cycle;
      do begin
        wait_cycles(100);
        over = 1'b0;
        for (int c = 0; c < CLASSES; c++) if (model.under[c].possible_zero) over = 1'b1;
      end while (over && cycle - start < 60000);
      if (over) fail("a class is still overlimit 60,000 cycles after the drain");
      note($sformatf("every class underlimit %0d cycles after the drain", cycle - start));
    end
    earlier = grants_seen;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(cycles);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (grants_seen != earlier) fail("grants while idle");
    check_counters();
  endtask

  // Four-state run: from the end of start-up on, with traffic, no control output of the block may be unknown
  task automatic test_xcheck();
    int unknown;
    limit_cycles = 20000;
    start_up();
    unknown = 0;
    fork
      begin
        for (int c = 0; c < 2000; c++) begin
          @(negedge clk);
          if ($isunknown({event_ready, grant_valid, grant_data, hreadyout, hresp})) unknown++;
        end
      end
      begin
        write_config(TENANT_BASE, config_value(4096, 0, 1'b1, -2000, 1000));
        for (int l = 0; l < 8; l++) write_config(l, config_value(16384, l % 4, 1'b1, -2000, 1000));
        enable_block(3, 3, 3);
        for (int l = 0; l < 8; l++) add_frames(l, 4, 64);
      end
    join
    $display("FIGURE xcheck_unknown_cycles %0d", unknown);
    if (unknown != 0) fail($sformatf("a control output was unknown in %0d of 2000 cycles after start-up", unknown));
    if (grants_seen == 0) fail("no grant in the four-state run");
  endtask

  `include "sch_tb_meet_tests.svh"
  `include "sch_tb_reset_tests.svh"
  `include "sch_tb_service.svh"
