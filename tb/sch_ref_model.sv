// Scheduler reference model

`timescale 1ns/1ps

package sch_ref_model;

  localparam int LEAVES = 1024;
  localparam int TENANTS = 256;
  localparam int PORTS = 4;
  localparam int LEAVES_PER_TENANT = LEAVES / TENANTS;
  localparam int TENANT_BASE = LEAVES;
  localparam int PORT_BASE = LEAVES + TENANTS;
  localparam int CLASSES = LEAVES + TENANTS + PORTS;
  localparam int WORDS = LEAVES / 64;

  // Report to flag delay without contention, and the most that the intake queue adds
  localparam int RESULT_DELAY = 9;
  localparam int QUEUE_DEPTH = 4;

  // The ports are checked every cycle, so their reactivation gets a short fixed allowance
  localparam int PORT_SWEEP_BOUND = 8;
  localparam int AGING_BOUND = 1 << 21;
  localparam int HISTORY = 400;
  localparam int ALTERNATIVES = 1024;

  typedef struct packed {
    logic [23:0] invrate;
    logic [1:0]  select;
    logic        borrow;
    logic signed [14:0] minidle;
    logic signed [14:0] maxidle;
  } config_t;

  typedef struct packed {
    logic signed [14:0] avgidle;
    logic [23:0] last;
    logic [23:0] undertime;
    logic        aged;
  } state_t;

  typedef struct {
    int  report;
    int  early;
    int  late;
    bit  value;
    bit  unknown;
    int  pass;
  } landing_t;

  typedef struct {
    state_t word;
    int     epoch;
    int     cycle;
  } history_t;

  typedef struct packed {
    bit possible_one;
    bit possible_zero;
  } flag_t;

  // Word layouts
  function automatic config_t config_from_word(logic [63:0] word);
    config_t c;
    c.invrate = word[23:0];
    c.select = word[25:24];
    c.borrow = word[26];
    c.minidle = word[46:32];
    c.maxidle = word[62:48];
    return c;
  endfunction

  function automatic logic [63:0] config_to_word(config_t c);
    logic [63:0] word;
    word = '0;
    word[23:0] = c.invrate;
    word[25:24] = c.select;
    word[26] = c.borrow;
    word[46:32] = c.minidle;
    word[62:48] = c.maxidle;
    return word;
  endfunction

  function automatic logic [63:0] state_to_word(state_t s);
    return {s.aged, s.undertime, s.last, s.avgidle};
  endfunction

  function automatic state_t state_from_word(logic [63:0] word);
    state_t s;
    s.avgidle = word[14:0];
    s.last = word[38:15];
    s.undertime = word[62:39];
    s.aged = word[63];
    return s;
  endfunction

  function automatic state_t initial_state();
    state_t s;
    s.avgidle = '0;
    s.last = '0;
    s.undertime = '0;
    s.aged = 1'b1;
    return s;
  endfunction

  // Estimator step, exact to the bit
  function automatic state_t estimate(state_t s, config_t c, int weight, logic [13:0] length,
                                      logic [23:0] now, output bit under);
    state_t next;
    logic [23:0] elapsed;
    longint product;
    longint transmit;
    longint idle;
    longint average;
    longint previous;
    longint lower;
    logic [23:0] since;
    logic [23:0] ahead;
    bit     passed;
    longint owed;
    longint recover;
    longint offset;
    longint upper;

    elapsed = now - s.last;
    product = longint'(length) * longint'(c.invrate);
    transmit = product >> 12;
    previous = longint'(s.avgidle);
    lower = longint'(c.minidle);
    upper = longint'(c.maxidle);
    idle = s.aged ? upper : longint'(elapsed) - transmit;
    average = previous + ((idle - previous) >>> weight);
    if (average > upper) average = upper;
    if (average < lower) average = lower;

    // Charge the frame in full, on top of what is left of an undertime that has not passed
    since = now - s.undertime;
    ahead = s.undertime - now;
    passed = s.aged || since < 24'h80_0000;
    owed = passed ? transmit : longint'(ahead) + transmit;
    recover = transmit + ((longint'(1) << weight) - 1) * -average;
    under = average >= 0 && passed;
    if (under) offset = recover;
    else begin
      offset = owed < 128 * transmit ? owed : 128 * transmit;
      if (recover > offset) offset = recover;
    end
    if (offset > (longint'(1) << 22)) offset = longint'(1) << 22;
    next.avgidle = 15'(average);
    next.last = now;
    next.undertime = now + 24'(offset);
    next.aged = 1'b0;
    return next;
  endfunction

  class sch_model;

    // Configuration as the estimators see it, and the flag copies
    config_t config_word [CLASSES];
    config_t config_other [CLASSES];
    int      config_unsettled_until [CLASSES];
    int      weight [3];
    int      weight_unsettled_until;
    logic [7:0] credit_init;

    // Estimator state, kept in the model's own time frame
    state_t  state [CLASSES];
    int      state_epoch [CLASSES];
    int      last_cycle [CLASSES];
    int      aged_possible_from [CLASSES];
    int      aged_certain_from [CLASSES];
    history_t history [int][$];
    bit      tolerate [CLASSES];
    bit      state_unknown [CLASSES];

    // Other states that departures on either configuration word, or on either port, may have left
    state_t  alternatives [int][$];

    // Underlimit flags as sets of possible values
    bit       base_value [CLASSES];
    bit       base_unknown [CLASSES];
    int       base_pass [CLASSES];
    int       base_landed [CLASSES];
    int       base_deadline [CLASSES];
    landing_t pending [int][$];
    flag_t    under [CLASSES];
    bit       active [CLASSES];
    int       active_list [$];
    int       overlimit_in_bank [18];
    int       sweep_step;

    // Exact flags, and the mark of an event newer than the leaf's last grant
    bit       backlogged [LEAVES];
    bit       newer_event [LEAVES];
    bit       paused [PORTS];

    // Eligibility after the cursor edge
    bit       leaf_possible [LEAVES];
    bit       leaf_definite [LEAVES];
    bit [1:0] leaf_band_low [LEAVES];
    bit [1:0] leaf_band_high [LEAVES];
    bit [63:0] possible_word [4][WORDS];
    bit [63:0] definite_word [4][WORDS];
    int       uncertain_count [4];
    int       band_changed [4];
    bit       dirty [LEAVES];
    int       dirty_list [$];
    int       cursor;

    // Time base frames: epoch 0 is the reset value, later ones follow TIME writes and resets
    int       epoch;
    bit       delta_known [int];
    int       delta [int];
    int       delta_expected [int];

    // Pending flag work, keyed by the edge after which it holds
    typedef struct {
      int kind;
      int index;
      bit value;
    } action_t;
    action_t  actions [int][$];

    // Credits and counters
    int       credit;
    longint   grants_total;
    int unsigned grant_count [PORTS];
    int unsigned depart_count [PORTS];
    int unsigned byte_count [PORTS];

    // Departures that either of two ports may have counted, while a tenant's port changes
    int unsigned depart_either [PORTS];
    int unsigned byte_either [PORTS];
    int unsigned either_departures;
    int unsigned either_bytes;
    int       errors;
    bit       verbose;
    int       queue_slack;

    localparam int ACTION_SET = 0;
    localparam int ACTION_CLEAR = 1;
    localparam int ACTION_CLEAR_ALL = 2;
    localparam int ACTION_PAUSE = 3;
    localparam int ACTION_REPORT_SET = 6;
    localparam int ACTION_REPORT_CLEAR = 7;
    localparam int ACTION_GRANT = 8;
    localparam int ACTION_DIRTY_LEAF = 4;
    localparam int ACTION_DIRTY_TENANT = 5;

    function new();
      queue_slack = QUEUE_DEPTH;
      sweep_step = 17;
      verbose = 0;
      errors = 0;
      epoch = 0;
      cursor = 0;
      reset_all(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR model: %s", message);
    endfunction

    // Reset of the core
    function void reset_all(int cycle);
      for (int c = 0; c < CLASSES; c++) begin
        config_word[c] = '0;
        config_other[c] = '0;
        config_unsettled_until[c] = -1;
        state[c] = initial_state();
        state_epoch[c] = -1;
        last_cycle[c] = 0;
        aged_possible_from[c] = -1;
        aged_certain_from[c] = -1;
        tolerate[c] = 1'b0;
        state_unknown[c] = 1'b0;
        base_unknown[c] = 1'b0;
        base_value[c] = 1'b1;
        base_pass[c] = 0;
        base_landed[c] = cycle;
        base_deadline[c] = 0;
        under[c].possible_one = 1'b1;
        under[c].possible_zero = 1'b0;
        active[c] = 1'b0;
      end
      active_list.delete();
      history.delete();
      alternatives.delete();
      pending.delete();
      foreach (overlimit_in_bank[b]) overlimit_in_bank[b] = 0;
      for (int l = 0; l < LEAVES; l++) begin
        backlogged[l] = 1'b0;
        newer_event[l] = 1'b0;
        leaf_possible[l] = 1'b0;
        leaf_definite[l] = 1'b0;
        leaf_band_low[l] = 2'd0;
        leaf_band_high[l] = 2'd0;
        dirty[l] = 1'b0;
      end
      dirty_list.delete();
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < WORDS; w++) begin
          possible_word[b][w] = '0;
          definite_word[b][w] = '0;
        end
        uncertain_count[b] = 0;
        band_changed[b] = cycle;
      end
      foreach (paused[p]) paused[p] = 1'b0;
      weight[0] = 4;
      weight[1] = 4;
      weight[2] = 4;
      weight_unsettled_until = -1;
      credit_init = 8'd32;
      credit = 0;
      foreach (grant_count[p]) begin
        grant_count[p] = 0;
        depart_count[p] = 0;
        byte_count[p] = 0;
        depart_either[p] = 0;
        byte_either[p] = 0;
      end
      either_departures = 0;
      either_bytes = 0;
      actions.delete();
      new_epoch();
    endfunction

    function void new_epoch();
      epoch++;
    endfunction

    // The time base is 0 after the edge at which the core leaves reset, the second after rst_n rises, and a report
    // taken at a later edge carries the value that the time base held up to that edge
    function void reset_released(int cycle);
      delta_expected[epoch] = -(cycle + 3);
    endfunction

    // Class lookups
    function int tenant_of(int leaf);
      return leaf / LEAVES_PER_TENANT;
    endfunction

    function int port_of_tenant(int tenant);
      return config_word[TENANT_BASE + tenant].select;
    endfunction

    function int bank_of(int c);
      if (c < LEAVES) return c % 16;
      if (c < PORT_BASE) return 16 + ((c - TENANT_BASE) % 2);
      return -1;
    endfunction

    function bit settled(int c, int cycle);
      return config_unsettled_until[c] < cycle;
    endfunction

    // Configuration writes: the estimators may see the old word until the window closes
    function void config_begin(int c, logic [63:0] word, int cycle);
      config_other[c] = config_word[c];
      config_word[c] = config_from_word(word);
      config_unsettled_until[c] = 32'h7fff_ffff;
      mark_config_dirty(c, cycle);
    endfunction

    function void config_end(int c, int cycle);
      config_unsettled_until[c] = cycle;
      schedule(cycle + 1, c < LEAVES ? ACTION_DIRTY_LEAF : ACTION_DIRTY_TENANT,
               c < LEAVES ? c : c - TENANT_BASE, 1'b0);
    endfunction

    function void mark_config_dirty(int c, int cycle);
      if (c < LEAVES) schedule(cycle, ACTION_DIRTY_LEAF, c, 1'b0);
      else if (c < PORT_BASE) schedule(cycle, ACTION_DIRTY_TENANT, c - TENANT_BASE, 1'b0);
    endfunction

    function void weights_begin(int leaf_weight, int tenant_weight, int port_weight);
      weight[0] = leaf_weight;
      weight[1] = tenant_weight;
      weight[2] = port_weight;
      weight_unsettled_until = 32'h7fff_ffff;
    endfunction

    function void weights_end(int cycle);
      weight_unsettled_until = cycle;
    endfunction

    function void schedule(int cycle, int kind, int index, bit value);
      action_t a;
      a.kind = kind;
      a.index = index;
      a.value = value;
      if (cycle <= cursor) cycle = cursor + 1;
      actions[cycle].push_back(a);
    endfunction

    // Inputs taken at edge t
    function void take_event(int cycle, logic [15:0] data);
      int leaf;
      leaf = data[10:0];
      if (leaf >= LEAVES) return;
      schedule(cycle + 1, data[11] ? ACTION_SET : ACTION_CLEAR, leaf, 1'b0);
    endfunction

    function void take_pause(int cycle, logic [3:0] value);
      for (int p = 0; p < PORTS; p++) schedule(cycle, ACTION_PAUSE, p, value[p]);
    endfunction

    // A grant presented after edge t clears the leaf's mark at edge t + 1
    function void take_grant(int cycle, int leaf);
      if (leaf < LEAVES) schedule(cycle + 1, ACTION_GRANT, leaf, 1'b0);
    endfunction

    function void ready_rise(int cycle);
      schedule(cycle, ACTION_CLEAR_ALL, 0, 1'b0);
      credit = credit_init;
    endfunction

    // A report of nonzero length updates three classes; the backlogged bit goes to the flag
    function void take_report(int cycle, logic [31:0] data);
      int leaf;
      int tenant;
      int port;
      int old_port;
      logic [13:0] length;
      leaf = data[10:0];
      length = data[24:11];
      if (leaf >= LEAVES) return;
      schedule(cycle + 1, data[25] ? ACTION_REPORT_SET : ACTION_REPORT_CLEAR, leaf, 1'b0);
      if (length == 0) return;
      tenant = tenant_of(leaf);
      port = port_of_tenant(tenant);
      old_port = config_other[TENANT_BASE + tenant].select;
      depart(leaf, 0, length, cycle);
      depart(TENANT_BASE + tenant, 1, length, cycle);
      if (settled(TENANT_BASE + tenant, cycle) || old_port == port) begin
        depart(PORT_BASE + port, 2, length, cycle);
        depart_count[port]++;
        byte_count[port] += length;
        return;
      end

      // While the tenant's word changes, the departure goes to its old port or to its new one
      depart(PORT_BASE + port, 2, length, cycle, 1'b1);
      depart(PORT_BASE + old_port, 2, length, cycle, 1'b1);
      depart_either[port]++;
      depart_either[old_port]++;
      byte_either[port] += length;
      byte_either[old_port] += length;
      either_departures++;
      either_bytes += length;
    endfunction

    // A departure of a class whose configuration word is changing may use either word. A departure that may have
    // gone to another class (maybe) may also leave the state as it was.
    function void depart(int c, int level, logic [13:0] length, int cycle, bit maybe = 1'b0);
      bit result;
      bit mixed;
      state_t s;
      state_t prior [$];
      state_t results [$];
      config_t words [$];
      landing_t landing;
      history_t entry;
      if (weight_unsettled_until >= cycle) fail("departure while the weights are changing");
      s = state[c];
      if (aged_possible_from[c] >= 0 && aged_possible_from[c] <= cycle && !s.aged) begin
        if (aged_certain_from[c] >= 0 && aged_certain_from[c] <= cycle) s.aged = 1'b1;
        else if (tolerate[c]) state_unknown[c] = 1'b1;
        else fail($sformatf("departure of class %0d while its aged bit is not known", c));
      end
      if (state_epoch[c] >= 0 && state_epoch[c] != epoch && !s.aged) begin
        if (tolerate[c]) state_unknown[c] = 1'b1;
        else fail($sformatf("departure of class %0d across a time base write", c));
      end
      prior.push_back(s);
      if (alternatives.exists(c))
        for (int i = 0; i < alternatives[c].size(); i++) prior.push_back(alternatives[c][i]);
      words.push_back(config_word[c]);
      if (!settled(c, cycle)) words.push_back(config_other[c]);
      s = estimate(s, config_word[c], weight[level], length, 24'(cycle), result);
      mixed = maybe;
      results.push_back(s);
      if (maybe) foreach (prior[i]) add_state(results, prior[i]);
      foreach (prior[i]) begin
        foreach (words[j]) begin
          state_t next;
          bit next_under;
          next = estimate(prior[i], words[j], weight[level], length, 24'(cycle), next_under);
          if (next_under != result || !result && next.undertime != s.undertime) mixed = 1'b1;
          add_state(results, next);
        end
      end
      alternatives.delete(c);
      if (results.size() > ALTERNATIVES) begin
        state_unknown[c] = 1'b1;
        $display("model: class %0d has more than %0d possible states, its word is no longer checked", c,
                 ALTERNATIVES);
      end else begin
        for (int i = 1; i < results.size(); i++) begin
          alternatives[c].push_back(results[i]);
          entry.word = results[i];
          entry.epoch = epoch;
          entry.cycle = cycle;
          history[c].push_back(entry);
        end
      end
      state[c] = s;
      state_epoch[c] = epoch;
      last_cycle[c] = cycle;
      aged_possible_from[c] = -1;
      aged_certain_from[c] = -1;
      entry.word = s;
      entry.epoch = epoch;
      entry.cycle = cycle;
      history[c].push_back(entry);
      while (history[c].size() > HISTORY) void'(history[c].pop_front());
      landing.report = cycle;
      landing.early = cycle + RESULT_DELAY;
      landing.late = cycle + RESULT_DELAY + queue_slack;
      landing.value = result;
      landing.unknown = state_unknown[c] || mixed;
      landing.pass = undertime_cycle(c);
      pending[c].push_back(landing);
      activate(c);
      if (verbose)
        $display("model: cycle %0d class %0d length %0d avgidle %0d under %0d", cycle, c, length,
                 s.avgidle, result);
    endfunction

    function void add_state(ref state_t list [$], input state_t s);
      foreach (list[i]) if (list[i] == s) return;
      list.push_back(s);
    endfunction

    // Edge from which the stored undertime of a class has passed, in the model's time frame
    function int undertime_cycle(int c);
      logic [23:0] ahead;
      ahead = state[c].undertime - 24'(last_cycle[c]);
      return last_cycle[c] + int'($signed(ahead));
    endfunction

    function void activate(int c);
      if (!active[c]) begin
        active[c] = 1'b1;
        active_list.push_back(c);
      end
    endfunction

    // Time base writes: old words may age from the write on
    function void time_write(int cycle, int value_written, bit known_old_delta);
      new_epoch();
    endfunction

    function void mark_possibly_aged(int c, int from, int certain);
      if (state[c].aged) return;
      aged_possible_from[c] = from;
      aged_certain_from[c] = certain;
    endfunction

    function void observed_aged(int c);
      if (aged_possible_from[c] >= 0) state[c].aged = 1'b1;
    endfunction

    // Underlimit flag of one class after edge t
    function flag_t evaluate(int c, int t, output bit keep);
      flag_t f;
      int deadline;
      int bound;
      while (pending[c].size() > 0 && pending[c][0].late <= t) begin
        landing_t l;
        l = pending[c].pop_front();
        base_value[c] = l.value;
        base_unknown[c] = l.unknown;
        base_pass[c] = l.pass;
        base_landed[c] = l.late;
        if (c >= PORT_BASE) bound = PORT_SWEEP_BOUND;
        else bound = sweep_step * (overlimit_in_bank[bank_of(c)] + 2);
        base_deadline[c] = (l.pass > l.late ? l.pass : l.late) + bound;
      end
      f.possible_one = 1'b0;
      f.possible_zero = 1'b0;

      // Settled value, and the sweep after the undertime
      if (base_unknown[c]) begin
        f.possible_one = 1'b1;
        f.possible_zero = 1'b1;
      end else if (base_value[c]) f.possible_one = 1'b1;
      else begin
        bit swept_possible;
        bit swept_certain;
        swept_possible = t >= base_pass[c];
        swept_certain = t >= base_deadline[c] &&
                        (pending[c].size() == 0 || pending[c][0].report > base_deadline[c]);
        if (swept_possible) f.possible_one = 1'b1;
        if (!swept_certain) f.possible_zero = 1'b1;
      end

      // Results that may have landed
      foreach (pending[c][i]) begin
        if (pending[c][i].early <= t) begin
          if (pending[c][i].unknown) begin
            f.possible_one = 1'b1;
            f.possible_zero = 1'b1;
          end else if (pending[c][i].value) f.possible_one = 1'b1;
          else begin
            f.possible_zero = 1'b1;
            if (t >= pending[c][i].pass) f.possible_one = 1'b1;
          end
        end
      end
      keep = pending[c].size() > 0 || !base_unknown[c] && !base_value[c] && (f.possible_zero || t < base_deadline[c]);
      return f;
    endfunction

    // Move the cursor to edge t and refresh what changed
    function void advance(int t);
      while (cursor < t) begin
        cursor++;
        step_cursor();
      end
    endfunction

    function void step_cursor();
      int t;
      int keep_list [$];
      t = cursor;
      if (actions.exists(t)) begin
        bit resolved [int];
        foreach (actions[t][i]) begin
          if (is_backlog_input(actions[t][i].kind)) begin
            if (!resolved.exists(actions[t][i].index)) begin
              resolved[actions[t][i].index] = 1'b1;
              resolve_backlog(actions[t][i].index);
            end
          end else apply_action(actions[t][i]);
        end
        actions.delete(t);
      end
      foreach (active_list[i]) begin
        int c;
        bit keep;
        flag_t f;
        c = active_list[i];
        f = evaluate(c, t, keep);
        if (f != under[c]) begin
          if (c < PORT_BASE) begin
            if (under[c].possible_zero && !f.possible_zero) overlimit_in_bank[bank_of(c)]--;
            if (!under[c].possible_zero && f.possible_zero) overlimit_in_bank[bank_of(c)]++;
          end
          under[c] = f;
          class_changed(c);
        end
        if (keep) keep_list.push_back(c);
        else active[c] = 1'b0;
      end
      active_list = keep_list;
      foreach (dirty_list[i]) begin
        refresh_leaf(dirty_list[i], t);
        dirty[dirty_list[i]] = 1'b0;
      end
      dirty_list.delete();
    endfunction

    function void apply_action(action_t a);
      case (a.kind)
        ACTION_CLEAR_ALL: begin
          for (int l = 0; l < LEAVES; l++) begin
            newer_event[l] = 1'b0;
            if (backlogged[l]) begin
              backlogged[l] = 1'b0;
              mark_leaf(l);
            end
          end
        end
        ACTION_PAUSE: begin
          if (paused[a.index] != a.value) begin
            paused[a.index] = a.value;
            mark_port(a.index);
          end
        end
        ACTION_DIRTY_LEAF: mark_leaf(a.index);
        ACTION_DIRTY_TENANT: mark_tenant(a.index);
        default: ;
      endcase
    endfunction

    function bit is_backlog_input(int kind);
      return kind == ACTION_SET || kind == ACTION_CLEAR || kind == ACTION_REPORT_SET ||
             kind == ACTION_REPORT_CLEAR || kind == ACTION_GRANT;
    endfunction

    // Flag and mark of one leaf from every event, report and grant that lands at the cursor edge. A set wins over a
    // clear, and a report's clear needs the mark as it stood after the edge before.
    function void resolve_backlog(int leaf);
      bit event_set;
      bit event_clear;
      bit report_set;
      bit report_clear;
      bit granted;
      bit flag;
      event_set = 1'b0;
      event_clear = 1'b0;
      report_set = 1'b0;
      report_clear = 1'b0;
      granted = 1'b0;
      foreach (actions[cursor][i]) begin
        if (actions[cursor][i].index != leaf) continue;
        case (actions[cursor][i].kind)
          ACTION_SET: event_set = 1'b1;
          ACTION_CLEAR: event_clear = 1'b1;
          ACTION_REPORT_SET: report_set = 1'b1;
          ACTION_REPORT_CLEAR: report_clear = 1'b1;
          ACTION_GRANT: granted = 1'b1;
          default: ;
        endcase
      end
      flag = backlogged[leaf];
      if (event_set || report_set) flag = 1'b1;
      else if (event_clear || report_clear && !newer_event[leaf]) flag = 1'b0;
      if (event_set) newer_event[leaf] = 1'b1;
      else if (event_clear || granted) newer_event[leaf] = 1'b0;
      if (flag != backlogged[leaf]) begin
        backlogged[leaf] = flag;
        mark_leaf(leaf);
      end
    endfunction

    function void mark_leaf(int leaf);
      if (!dirty[leaf]) begin
        dirty[leaf] = 1'b1;
        dirty_list.push_back(leaf);
      end
    endfunction

    function void mark_tenant(int tenant);
      for (int i = 0; i < LEAVES_PER_TENANT; i++) mark_leaf(tenant * LEAVES_PER_TENANT + i);
    endfunction

    function void mark_port(int port);
      for (int tn = 0; tn < TENANTS; tn++) begin
        if (config_word[TENANT_BASE + tn].select == port[1:0] ||
            config_other[TENANT_BASE + tn].select == port[1:0])
          mark_tenant(tn);
      end
    endfunction

    function void class_changed(int c);
      if (c < LEAVES) mark_leaf(c);
      else if (c < PORT_BASE) mark_tenant(c - TENANT_BASE);
      else mark_port(c - PORT_BASE);
    endfunction

    // Eligibility of one leaf for one choice of configuration words
    function void leaf_rule(int leaf, config_t leaf_config, config_t tenant_config, output bit possible,
                            output bit definite);
      int tenant;
      int port;
      flag_t lu;
      flag_t tu;
      flag_t pu;
      tenant = tenant_of(leaf);
      port = tenant_config.select;
      lu = under[leaf];
      tu = under[TENANT_BASE + tenant];
      pu = under[PORT_BASE + port];
      possible = backlogged[leaf] && !paused[port] &&
                 (lu.possible_one ||
                  leaf_config.borrow && tu.possible_one ||
                  leaf_config.borrow && tenant_config.borrow && pu.possible_one);
      definite = backlogged[leaf] && !paused[port] &&
                 (!lu.possible_zero ||
                  leaf_config.borrow && !tu.possible_zero ||
                  leaf_config.borrow && tenant_config.borrow && !pu.possible_zero);
    endfunction

    function void leaf_eligibility(int leaf, output bit possible, output bit definite, output bit [1:0] band_low,
                                   output bit [1:0] band_high);
      int tenant;
      bit p;
      bit d;
      config_t lc [2];
      config_t tc [2];
      int leaf_choices;
      int tenant_choices;
      tenant = tenant_of(leaf);
      lc[0] = config_word[leaf];
      lc[1] = config_other[leaf];
      tc[0] = config_word[TENANT_BASE + tenant];
      tc[1] = config_other[TENANT_BASE + tenant];
      leaf_choices = settled(leaf, cursor) ? 1 : 2;
      tenant_choices = settled(TENANT_BASE + tenant, cursor) ? 1 : 2;
      possible = 1'b0;
      definite = 1'b1;
      for (int i = 0; i < leaf_choices; i++) begin
        for (int j = 0; j < tenant_choices; j++) begin
          leaf_rule(leaf, lc[i], tc[j], p, d);
          possible |= p;
          definite &= d;
        end
      end
      band_low = lc[0].select;
      band_high = lc[leaf_choices - 1].select;
      if (band_low != band_high) definite = 1'b0;
    endfunction

    function void set_membership(int leaf, bit [1:0] band, bit possible, bit definite);
      possible_word[band][leaf / 64][leaf % 64] = possible;
      definite_word[band][leaf / 64][leaf % 64] = definite;
    endfunction

    function void refresh_leaf(int leaf, int t);
      bit possible;
      bit definite;
      bit [1:0] low;
      bit [1:0] high;
      leaf_eligibility(leaf, possible, definite, low, high);
      if (possible == leaf_possible[leaf] && definite == leaf_definite[leaf] && low == leaf_band_low[leaf] &&
          high == leaf_band_high[leaf])
        return;

      // Take the old membership out
      if (leaf_possible[leaf] && !leaf_definite[leaf]) begin
        uncertain_count[leaf_band_low[leaf]]--;
        if (leaf_band_high[leaf] != leaf_band_low[leaf]) uncertain_count[leaf_band_high[leaf]]--;
      end
      set_membership(leaf, leaf_band_low[leaf], 1'b0, 1'b0);
      set_membership(leaf, leaf_band_high[leaf], 1'b0, 1'b0);
      band_changed[leaf_band_low[leaf]] = t;
      band_changed[leaf_band_high[leaf]] = t;

      // Put the new one in
      leaf_possible[leaf] = possible;
      leaf_definite[leaf] = definite;
      leaf_band_low[leaf] = low;
      leaf_band_high[leaf] = high;
      if (possible && !definite) begin
        uncertain_count[low]++;
        if (high != low) uncertain_count[high]++;
      end
      set_membership(leaf, low, possible, definite && low == high);
      if (high != low) set_membership(leaf, high, possible, 1'b0);
      band_changed[low] = t;
      band_changed[high] = t;
    endfunction

    function bit band_has_definite(int band);
      for (int w = 0; w < WORDS; w++) if (definite_word[band][w] != 0) return 1'b1;
      return 1'b0;
    endfunction

    function bit any_definite();
      for (int b = 0; b < 4; b++) if (band_has_definite(b)) return 1'b1;
      return 1'b0;
    endfunction

    // First definite leaf of a band after a given leaf, in circular order
    function int next_after(int band, int leaf);
      int start;
      bit [63:0] bits;
      start = (leaf + 1) % LEAVES;
      for (int step = 0; step <= WORDS; step++) begin
        int w;
        w = (start / 64 + step) % WORDS;
        bits = definite_word[band][w];
        if (step == 0) bits = bits & ~((64'd1 << (start % 64)) - 64'd1);
        if (step == WORDS) bits = bits & ((64'd1 << (start % 64)) - 64'd1);
        if (bits != 0) begin
          for (int i = 0; i < 64; i++) if (bits[i]) return w * 64 + i;
        end
      end
      return -1;
    endfunction

    function string describe_first();
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < WORDS; w++)
          if (definite_word[b][w] != 0)
            for (int i = 0; i < 64; i++)
              if (definite_word[b][w][i]) return describe(w * 64 + i);
      return "none";
    endfunction

    function string describe(int leaf);
      int tenant;
      int port;
      tenant = tenant_of(leaf);
      port = port_of_tenant(tenant);
      return $sformatf("leaf %0d band %0d backlogged %0d under %b, tenant %0d under %b, port %0d under %b paused %0d",
                       leaf, leaf_band_low[leaf], backlogged[leaf], under[leaf], tenant, under[TENANT_BASE + tenant],
                       port, under[PORT_BASE + port], paused[port]);
    endfunction

    function int definite_count(int band);
      int n;
      n = 0;
      for (int w = 0; w < WORDS; w++) n += $countones(definite_word[band][w]);
      return n;
    endfunction

    // Credit counter after edge t, from the grant after t and the credit sampled at t - 1
    function void credit_step(bit granted, bit returned);
      int next;
      next = credit - (granted ? 1 : 0) + (returned ? 1 : 0);
      if (next > 255) next = 255;
      credit = next;
    endfunction

    // State word reads, low and high halves checked against the words that departures left
    function bit state_matches(int c, logic [31:0] value, bit high);
      history_t entry;
      logic [63:0] word;
      int candidates;
      bit found;
      found = 1'b0;
      candidates = history[c].size();
      for (int i = -1; i < candidates; i++) begin
        int frame;
        state_t s;
        if (i < 0) begin
          s = initial_state();
          frame = -1;
        end else begin
          s = history[c][i].word;
          frame = history[c][i].epoch;
        end
        for (int aged = 0; aged < 2; aged++) begin
          state_t shown;
          shown = s;
          if (aged == 1) begin
            if (s.aged || aged_possible_from[c] < 0) continue;
            shown.aged = 1'b1;
          end
          if (frame >= 0) begin
            if (!delta_known.exists(frame)) continue;
            shown.last = s.last + 24'(delta[frame]);
            shown.undertime = s.undertime + 24'(delta[frame]);
          end
          word = state_to_word(shown);
          if (high ? word[63:32] == value : word[31:0] == value) found = 1'b1;
        end
      end
      return found;
    endfunction

    // Learn the time base offset of the current frame from a quiet read of one class
    function void learn_delta(int c, logic [63:0] word);
      state_t s;
      state_t seen;
      int frame;
      if (history[c].size() == 0) begin
        fail($sformatf("time base calibration on class %0d, which has not departed", c));
        return;
      end
      s = history[c][history[c].size() - 1].word;
      frame = history[c][history[c].size() - 1].epoch;
      seen = state_from_word(word);
      if (seen.avgidle != s.avgidle) fail($sformatf("calibration read of class %0d: avgidle %0d, model %0d",
                                                   c, seen.avgidle, s.avgidle));
      if (!delta_known.exists(frame)) begin
        delta_known[frame] = 1'b1;
        delta[frame] = int'(seen.last - s.last);
        $display("model: time base frame %0d offset %0d", frame, delta[frame]);
        if (delta_expected.exists(frame) && 24'(delta[frame]) != 24'(delta_expected[frame]))
          fail($sformatf("time base after reset: offset %0d to the bench's edges, expected %0d", delta[frame],
                         delta_expected[frame]));
      end
      if (seen.undertime - s.undertime != 24'(delta[frame]) || seen.last - s.last != 24'(delta[frame]))
        fail($sformatf("calibration read of class %0d: word %h against model %h", c, word, state_to_word(s)));
    endfunction

  endclass

endpackage
