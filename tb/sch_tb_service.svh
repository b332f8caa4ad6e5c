// Service of a frame behind a late report, and of a rate-limited class

  // Show every verdict of these runs, because the grant checks may have used up the lines that fail() shows
  function automatic void fail_shown(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Late reports of an emptied queue against a newer backlog event
  // ------------------------------------------------------------------

  // Leaf 40 is alone in band 0 on port 0, and leaf 300 in band 1 on port 1 takes the grants while port 0 is paused.
  // The source takes each report's backlogged bit at the grant, so every report of leaf 40 says that its queue was
  // empty, although its second frame has been announced by then.
  task automatic test_stale_backlog();
    int leaf;
    int other;
    int delays [6];
    limit_cycles = 20000;
    leaf = 40;
    other = 300;
    delays = '{20, 28, 36, 44, 52, 60};
    start_up();
    write_config(TENANT_BASE + model.tenant_of(other), config_value(0, 1, 1'b0, 0, 0));
    write_config(other, config_value(0, 1, 1'b0, 0, 0));
    enable_block(4, 4, 4);
    model.queue_slack = 0;
    strict_work = 1'b1;
    backlog_at_grant = 1'b1;
    report_delay = delays[0];
    add_frames(other, MANY, 64);
    wait_cycles(200);

    foreach (delays[trial]) begin
      int event_edge;
      int granted;
      int first;
      int paused_grants;
      int released;
      int earlier;
      int waited;
      report_delay = delays[trial];
      queue_length[leaf] = trial % 2 == 0 ? 64 : 1518;
      note($sformatf("trial %0d: reports %0d cycles after their grants, frames of %0d bytes", trial, report_delay,
                     queue_length[leaf]));

      // One frame, granted three edges after its event
      log_grants = 1'b1;
      grant_log_leaf.delete();
      grant_log_cycle.delete();
      event_edge = cycle + 4;
      queue_frames[leaf] = 1;
      forced_event[event_edge] = make_event(leaf, 1'b1);
      granted = event_edge + 3;

      // Pause port 0 from the edge after the grant, so that at most two grants find the queue empty
      wait_until(granted - 1);
      pause_value = 4'b0001;
      wait_until(granted + 3);
      first = -1;
      foreach (grant_log_leaf[i])
        if (grant_log_leaf[i] == leaf && first < 0) first = grant_log_cycle[i];
      if (first != granted)
        fail_shown($sformatf("trial %0d: first grant to leaf %0d after edge %0d, expected after edge %0d", trial, leaf,
                             first, granted));
      if (queue_frames[leaf] != 0)
        fail_shown($sformatf("trial %0d: the first frame of leaf %0d did not leave", trial, leaf));

      // The second frame, announced eight edges after the grant and before every report of the first grants
      queue_frames[leaf] = 1;
      forced_event[granted + 8] = make_event(leaf, 1'b1);
      wait_until(granted + report_delay + 10);
      paused_grants = 0;
      foreach (grant_log_leaf[i])
        if (grant_log_leaf[i] == leaf && grant_log_cycle[i] > granted) paused_grants++;
      log_grants = 1'b0;
      if (paused_grants > 2)
        fail_shown($sformatf("trial %0d: %0d grants to leaf %0d while its port was paused", trial, paused_grants, leaf));

      // Release the pause: the flag that the event set must still be set
      earlier = grants_to[leaf];
      pause_value = 4'b0000;
      released = cycle;
      while (queue_frames[leaf] != 0 && cycle - released < 200) wait_cycles(1);
      waited = cycle - released;
      if (queue_frames[leaf] != 0) begin
        fail_shown($sformatf("trial %0d: leaf %0d was not granted in the 200 cycles after its pause fell (backlogged %0d in the model), its second frame waits",
                             trial, leaf, model.backlogged[leaf]));

        // Drop the frame and clear the flag, so that the next trial starts clean
        drop_frames(leaf);
        forced_event[cycle + 2] = make_event(leaf, 1'b0);
      end else begin
        note($sformatf("trial %0d: second frame granted %0d cycles after the pause fell, %0d grants to leaf %0d", trial,
                       waited, grants_to[leaf] - earlier, leaf));
      end
      $display("FIGURE stale_backlog_wait_d%0d %0d", report_delay, waited);

      // Let every report of the leaf come in
      wait_cycles(report_delay + 80);
      if (model.backlogged[leaf])
        fail_shown($sformatf("trial %0d: leaf %0d is still backlogged after its last report", trial, leaf));
    end
    backlog_at_grant = 1'b0;
    drain(4000);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Long-run rate of a class that may not borrow, at every leaf weight
  // ------------------------------------------------------------------

  // Frame time that the estimators charge for a length, from one step of the model at weight 0 with wide bounds
  function automatic int charged_cycles(logic [23:0] invrate, int length);
    state_t s;
    config_t c;
    bit under;
    s = initial_state();
    s.aged = 1'b0;
    c = config_from_word(config_value(0, 0, 1'b0, -16384, 16383));
    c.invrate = invrate;
    s = estimate(s, c, 0, 14'(length), 24'd0, under);
    return -int'(s.avgidle);
  endfunction

  // Leaf 64 with 12 cycles per byte, beside 15 unlimited leaves of band 0 or of band 1, spread over the state banks.
  // Every leaf is always backlogged with 64-byte frames. Each weight gets a warm-up of 3,000 cycles and a window of
  // 20,000, which +rate_warm and +rate_window change (the bench's list takes a shorter window).
  task automatic rate_limit(bit alone);
    int limited;
    int others [$];
    int frame_time;
    int warm;
    int window;
    logic [23:0] invrate;
    string name;
    if (!$value$plusargs("rate_warm=%d", warm)) warm = 3000;
    if (!$value$plusargs("rate_window=%d", window)) window = 20000;
    limited = 64;
    invrate = 24'h00_C000;
    for (int i = 0; i < 15; i++) others.push_back(128 + 5 * i);
    name = alone ? "alone" : "shared";
    frame_time = charged_cycles(invrate, 64);
    limit_cycles = 8 * (warm + window + 32 * frame_time + 5000) + 20000;
    start_up();
    write_config(limited, config_value(invrate, 0, 1'b0, -16384, 0));
    if (alone) write_config_group(others, config_value(0, 1, 1'b0, 0, 0));
    enable_block(4, 4, 4);
    model.queue_slack = 0;
    report_delay = 4;
    credit_delay = 8;
    note($sformatf("leaf %0d charged %0d cycles per frame, %0d other leaves in band %0d", limited, frame_time,
                   others.size(), alone ? 1 : 0));

    for (int weight = 0; weight < 8; weight++) begin
      int grant_at [$];
      int opened;
      int start;
      int finish;
      int count;
      real configured;
      real interval;

      // New leaf weight while no report is in flight
      write_ctrl(1'b1, weight, 4, 4);
      wait_cycles(70);
      add_frames(limited, MANY, 64);
      foreach (others[i]) add_frames(others[i], MANY, 64);

      // Watch the limited leaf from the end of the warm-up. It departs in bursts, of about 16 frames when it is alone
      // in its band, so the window runs from the first grant after a gap of more than half a frame time to the first
      // such grant at least the window's length later. The first grant after the restart opens a burst as well.
      opened = cycle + warm;
      start = -1;
      finish = -1;
      grant_at.push_back(cycle - frame_time);
      while (finish < 0 && cycle < opened + window + 32 * frame_time) begin
        wait_cycles(1);
        if (grant_valid && grant_data[10:0] == 11'(limited)) begin
          if (cycle - grant_at[grant_at.size() - 1] > frame_time / 2) begin
            if (start < 0 && cycle >= opened) start = cycle;
            else if (start >= 0 && cycle >= start + window) finish = cycle;
          end
          grant_at.push_back(cycle);
        end
      end

      // Without such gaps the window is the plain one after the warm-up
      if (finish < 0) begin
        start = opened;
        finish = opened + window;
      end
      count = 0;
      for (int i = 1; i < grant_at.size(); i++) if (grant_at[i] >= start && grant_at[i] < finish) count++;
      configured = real'(finish - start) / real'(frame_time);
      interval = count > 0 ? real'(finish - start) / real'(count) : real'(finish - start);
      note($sformatf("%s, weight %0d: leaf %0d departed %0d times from edge %0d to %0d, %0.1f at its rate",
                     name, weight, limited, count, start, finish, configured));
      $display("FIGURE rate_limit_%s_w%0d_interval %0.1f", name, weight, interval);
      if (real'(count) > configured * 1.03)
        fail_shown($sformatf("%s, weight %0d: leaf %0d departs once per %0.1f cycles, above its rate of one per %0d",
                             name, weight, limited, interval, frame_time));
      if (real'(count) < configured * 0.90)
        fail_shown($sformatf("%s, weight %0d: leaf %0d departs once per %0.1f cycles, well below its rate of one per %0d",
                             name, weight, limited, interval, frame_time));

      // Empty every queue. The limited leaf may keep its flag while it waits for its undertime, so it gets an event.
      drop_frames(limited);
      forced_event[cycle + 2] = make_event(limited, 1'b0);
      drain(4000);
    end
    check_state(limited, 1'b1);
    check_counters();
  endtask

  task automatic test_rate_limit();
    rate_limit(1'b0);
  endtask

  task automatic test_rate_limit_alone();
    rate_limit(1'b1);
  endtask
