// Scheduler testbench

`timescale 1ns/1ps

module corwen_sch_tb;
  import sch_ref_model::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_AHB_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_CREDIT_INIT = 16'h0018;
  localparam logic [15:0] ADDR_CREDIT = 16'h001C;
  localparam logic [15:0] ADDR_TIME = 16'h0020;
  localparam logic [15:0] ADDR_COUNT_CLEAR = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h4353_0001;
  localparam int MAX_ERRORS_SHOWN = 60;

  // Clocks and resets
  real  clk_period;
  real  hclk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // Core ports
  logic        event_valid;
  logic        event_ready;
  logic [15:0] event_data;
  logic        depart_valid;
  logic [31:0] depart_data;
  logic [3:0]  pause;
  logic        grant_valid;
  logic [13:0] grant_data;
  logic        grant_credit;

  // AHB-Lite ports
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Scan, held off
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  corwen_sch dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .event_valid  (event_valid),
    .event_ready  (event_ready),
    .event_data   (event_data),
    .depart_valid (depart_valid),
    .depart_data  (depart_data),
    .pause        (pause),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_credit (grant_credit),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  assign hready = hreadyout;

  sch_model model;
  string    test_name;
  int       errors;
  int       cycle;
  int       limit_cycles;
  int       test_start;

  // Error reporting, with a few lines shown for each kind of grant error
  int errors_of_kind [string];
  int other_errors;

  function automatic void fail(string message);
    errors++;
    other_errors++;
    if (other_errors <= MAX_ERRORS_SHOWN) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail_grant(string kind, string message);
    errors++;
    if (!errors_of_kind.exists(kind)) errors_of_kind[kind] = 0;
    errors_of_kind[kind]++;
    if (errors_of_kind[kind] <= 6) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clock generation
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.84;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    hclk_period = 2.5;
    #0.31;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // A run may assert rst_n between two edges, so the driver judges each edge by rst_n as it was sampled there
  always @(posedge clk) rst_at_edge <= rst_n;

  // ------------------------------------------------------------------
  // Traffic source: leaf queues, event, report and credit streams
  // ------------------------------------------------------------------

  typedef struct {
    int          due;
    int          granted;
    int          leaf;
    logic [13:0] length;
    bit          backlog;
  } report_t;

  int          queue_frames [LEAVES];
  int          queue_length [LEAVES];
  logic [15:0] event_queue [$];
  report_t     report_queue [$];
  int          credit_queue [$];
  logic [31:0] forced_report [int];
  logic [15:0] forced_event [int];
  bit          forced_credit [int];
  int          report_delay;
  int          report_delay_max;
  bit          report_stream;
  bit          report_streaming;
  bit          backlog_at_grant;
  int          credit_delay;
  bit          credit_return;
  bit          event_pending;
  logic [15:0] event_current;
  logic [3:0]  pause_value;

  // Edge inputs as driven for the next edge and as sampled at the last one
  bit          drive_event_valid;
  logic [15:0] drive_event_data;
  bit          drive_depart_valid;
  logic [31:0] drive_depart_data;
  bit          drive_credit;
  logic [3:0]  drive_pause;
  bit          ready_seen;
  bit          credit_seen;
  bit          core_in_reset;
  bit          rst_request;
  bit          rst_noted;
  bit          rst_at_edge;
  bit [3:0]    pause_taken;

  // Checker state
  bit          strict_work;
  int          last_granted [4];
  int          grants_seen;
  int          power_up_reset_edges;
  int          grants_to [LEAVES];
  int          borrowed_grants;
  int          window_start;
  int          window_grants;
  bit          window_open;
  int          first_grant_cycle;
  int          last_grant_cycle;
  int          event_ready_rises;
  int          last_rise;
  int          grant_log_leaf [$];
  int          grant_log_cycle [$];
  bit          log_grants;

  int unsigned counter_ring [64][3][PORTS];
  event        tick;

  function automatic logic [15:0] make_event(int leaf, bit backlog);
    logic [15:0] data;
    data = {4'($urandom), backlog, 11'(leaf)};
    return data;
  endfunction

  function automatic void add_frames(int leaf, int frames, int length);
    if (queue_frames[leaf] == 0 && frames > 0) event_queue.push_back(make_event(leaf, 1'b1));
    queue_frames[leaf] += frames;
    queue_length[leaf] = length;
  endfunction

  function automatic void drop_frames(int leaf);
    queue_frames[leaf] = 0;
  endfunction

  function automatic logic [13:0] frame_bytes(int leaf);
    if (queue_length[leaf] > 0) return 14'(queue_length[leaf]);
    return 14'(64 + $urandom_range(0, 1454));
  endfunction

  // The backlogged bit tells the queue as it is when the report goes out, or as the grant left it
  function automatic logic [31:0] report_word(report_t r);
    logic [31:0] data;
    data = '0;
    data[10:0] = 11'(r.leaf);
    data[24:11] = r.length;
    data[25] = backlog_at_grant ? r.backlog : queue_frames[r.leaf] > 0;
    data[31:26] = 6'($urandom);
    return data;
  endfunction

  function automatic void source_grant(int t, int leaf);
    report_t r;
    r.granted = t;
    r.due = t + report_delay;
    if (report_delay_max > report_delay) r.due = t + $urandom_range(report_delay, report_delay_max);
    r.leaf = leaf;
    if (queue_frames[leaf] > 0) begin
      queue_frames[leaf]--;
      r.length = frame_bytes(leaf);
    end else begin
      r.length = 14'd0;
    end
    r.backlog = queue_frames[leaf] > 0;
    report_queue.push_back(r);
    if (credit_return) credit_queue.push_back(t + credit_delay);
  endfunction

  // After a core reset the source restarts: no credit owed, every non-empty queue reported again
  function automatic void source_restart();
    report_queue.delete();
    credit_queue.delete();
    event_queue.delete();
    event_pending = 1'b0;
    report_streaming = 1'b0;
    for (int l = 0; l < LEAVES; l++)
      if (queue_frames[l] > 0) event_queue.push_back(make_event(l, 1'b1));
  endfunction

  // ------------------------------------------------------------------
  // Grant checks against the model
  // ------------------------------------------------------------------

  function automatic void check_grant(int t, bit valid, logic [13:0] data, bit ready);
    int leaf;
    int tenant;
    int band;
    int port;
    bit borrowed;
    flag_t leaf_under;
    flag_t tenant_under;
    flag_t port_under;
    config_t leaf_config;
    config_t tenant_config;

    if (!valid) begin
      if (data != 14'd0) fail_grant("data", $sformatf("grant_data %h while grant_valid is 0", data));
      if (strict_work && ready && model.credit > 0 && model.any_definite())
        fail_grant("missing", $sformatf("no grant although a leaf is eligible (%s) and credit %0d is left", model.describe_first(),
                       model.credit));
      return;
    end

    leaf = data[10:0];
    port = data[12:11];
    borrowed = data[13];
    tenant = model.tenant_of(leaf);
    model.take_grant(t, leaf);
    grants_seen++;
    grants_to[leaf]++;
    if (borrowed) borrowed_grants++;
    if (log_grants) begin
      grant_log_leaf.push_back(leaf);
      grant_log_cycle.push_back(t);
    end
    if (first_grant_cycle < 0) first_grant_cycle = t;
    last_grant_cycle = t;

    if (!ready) fail_grant("running", $sformatf("grant to leaf %0d while not running", leaf));
    if (model.credit <= 0) fail_grant("credit", $sformatf("grant to leaf %0d with the credit counter at 0", leaf));
    if (!model.leaf_possible[leaf]) begin
      fail_grant("eligible", $sformatf("grant to leaf %0d, which is not eligible (backlogged %0d, under %0d%0d, tenant %0d%0d, port %0d%0d, paused %0d)",
                     leaf, model.backlogged[leaf], model.under[leaf].possible_zero,
                     model.under[leaf].possible_one, model.under[TENANT_BASE + tenant].possible_zero,
                     model.under[TENANT_BASE + tenant].possible_one,
                     model.under[PORT_BASE + model.port_of_tenant(tenant)].possible_zero,
                     model.under[PORT_BASE + model.port_of_tenant(tenant)].possible_one,
                     model.paused[model.port_of_tenant(tenant)]));
    end

    // Port field and borrowed bit
    if (model.settled(TENANT_BASE + tenant, model.cursor)) begin
      if (port != model.port_of_tenant(tenant))
        fail_grant("port", $sformatf("grant to leaf %0d names port %0d, its tenant is on port %0d", leaf, port,
                       model.port_of_tenant(tenant)));
    end
    if (model.settled(leaf, model.cursor) && model.settled(TENANT_BASE + tenant, model.cursor)) begin
      leaf_config = model.config_word[leaf];
      tenant_config = model.config_word[TENANT_BASE + tenant];
      leaf_under = model.under[leaf];
      tenant_under = model.under[TENANT_BASE + tenant];
      port_under = model.under[PORT_BASE + tenant_config.select];
      if (!borrowed && !leaf_under.possible_one)
        fail_grant("borrowed", $sformatf("grant to leaf %0d without the borrowed bit, the leaf is overlimit", leaf));
      if (borrowed && !(leaf_under.possible_zero && leaf_config.borrow &&
                        (tenant_under.possible_one || tenant_config.borrow && port_under.possible_one)))
        fail_grant("borrowed", $sformatf("grant to leaf %0d with the borrowed bit, which it cannot have (under %0d%0d)", leaf,
                       leaf_under.possible_zero, leaf_under.possible_one));
    end

    // Band priority and rotation
    band = model.leaf_band_low[leaf];
    if (band == model.leaf_band_high[leaf]) begin
      for (int b = 0; b < band; b++)
        if (model.band_has_definite(b))
          fail_grant("priority", $sformatf("grant to leaf %0d in band %0d while band %0d has an eligible leaf", leaf, band, b));
      if (last_granted[band] >= 0 && model.uncertain_count[band] == 0 && model.band_changed[band] <= t - 5) begin
        int expected;
        expected = model.next_after(band, last_granted[band]);
        if (expected != leaf)
          fail_grant("rotation", $sformatf("rotation in band %0d: grant to leaf %0d, expected leaf %0d after leaf %0d", band, leaf,
                         expected, last_granted[band]));
      end
      last_granted[band] = leaf;
    end else begin
      last_granted[model.leaf_band_low[leaf]] = -1;
      last_granted[model.leaf_band_high[leaf]] = -1;
    end
    model.grant_count[port]++;
  endfunction

  // ------------------------------------------------------------------
  // Clock-domain driver and monitor, once per cycle at the falling edge
  // ------------------------------------------------------------------

  always @(negedge clk) begin
    int t;
    bit took_event;
    bit took_report;
    bit valid;
    logic [13:0] data;
    bit ready;
    t = cycle;

    // Inputs that edge t sampled
    took_event = 1'b0;
    took_report = 1'b0;
    if (!core_in_reset && rst_at_edge) begin
      took_event = drive_event_valid && ready_seen;
      took_report = drive_depart_valid && ready_seen;
      if (took_event) model.take_event(t, drive_event_data);
      if (took_report) model.take_report(t, drive_depart_data);
      if (drive_pause != pause_taken) begin
        model.take_pause(t, drive_pause);
        pause_taken = drive_pause;
      end
    end

    // Outputs after edge t
    valid = grant_valid;
    data = grant_data;
    ready = event_ready;

    // Judge no output before the power-up reset has acted, since the registers hold power-up values until then.
    // A clock that starts at one gives a falling edge at time 0, ahead of the reset.
    if (power_up_reset_edges < 2) begin
      if (!rst_n) power_up_reset_edges++;
      valid = 1'b0;
      data = '0;
      ready = 1'b0;
    end
    if (ready && !ready_seen) begin
      event_ready_rises++;
      last_rise = t;
      model.ready_rise(t);
      for (int b = 0; b < 4; b++) last_granted[b] = -1;
      source_restart();
    end

    model.advance(t - 2);
    check_grant(t, valid, data, ready);
    if (window_open) begin
      if (valid) window_grants++;
      if (!model.any_definite()) fail("workload window: a cycle with no eligible leaf");
      if (model.credit <= 0) fail("workload window: the credit counter ran out");
    end
    if (!(ready && !ready_seen)) model.credit_step(valid, credit_seen);
    if (valid) source_grant(t, data[10:0]);
    for (int p = 0; p < PORTS; p++) begin
      counter_ring[t % 64][0][p] = model.grant_count[p];
      counter_ring[t % 64][1][p] = model.depart_count[p];
      counter_ring[t % 64][2][p] = model.byte_count[p];
    end

    // Core reset requests, also of a run that asserted rst_n itself since the last falling edge
    if (rst_request && !rst_noted) begin
      rst_n = 1'b0;
      rst_noted = 1'b1;
      core_in_reset = 1'b1;
      model.reset_all(t);
      pause_taken = 4'b0000;
      for (int b = 0; b < 4; b++) last_granted[b] = -1;
    end else if (!rst_request && !rst_n) begin
      rst_n = 1'b1;
      rst_noted = 1'b0;
      model.reset_released(t);
    end
    if (rst_n && core_in_reset && t > 0) core_in_reset = 1'b0;

    // Inputs for edge t + 1
    ready_seen = rst_n ? ready : 1'b0;
    credit_seen = drive_credit;
    if (took_event) event_pending = 1'b0;
    if (!event_pending && event_queue.size() > 0) begin
      event_current = event_queue.pop_front();
      event_pending = 1'b1;
    end
    if (forced_event.exists(t + 1)) begin
      drive_event_valid = 1'b1;
      drive_event_data = forced_event[t + 1];
      forced_event.delete(t + 1);
    end else begin
      drive_event_valid = event_pending;
      drive_event_data = event_pending ? event_current : 16'($urandom);
    end

    if (forced_report.exists(t + 1)) begin
      drive_depart_valid = 1'b1;
      drive_depart_data = forced_report[t + 1];
      forced_report.delete(t + 1);
    end else if (report_queue.size() > 0 && (report_queue[0].due <= t + 1 || report_streaming)) begin
      report_t r;
      r = report_queue.pop_front();

      // In stream mode a due report starts a run that sends the oldest held report in every cycle until none is
      // left, so that a cycle without a grant need not reach the report stream
      report_streaming = report_stream && report_queue.size() > 0;
      if (t + 1 - r.granted > 64) fail($sformatf("source: report of leaf %0d is %0d cycles late", r.leaf,
                                                 t + 1 - r.granted));
      drive_depart_valid = 1'b1;
      drive_depart_data = report_word(r);
    end else begin
      drive_depart_valid = 1'b0;
      drive_depart_data = $urandom;
    end

    if (forced_credit.exists(t + 1)) begin
      drive_credit = forced_credit[t + 1];
      forced_credit.delete(t + 1);
    end else if (credit_queue.size() > 0 && credit_queue[0] <= t + 1) begin
      void'(credit_queue.pop_front());
      drive_credit = 1'b1;
    end else begin
      drive_credit = 1'b0;
    end
    drive_pause = pause_value;

    event_valid = drive_event_valid;
    event_data = drive_event_data;
    depart_valid = drive_depart_valid;
    depart_data = drive_depart_data;
    grant_credit = drive_credit;
    pause = drive_pause;

    if (t - test_start > limit_cycles) begin
      $display("BENCH ERROR watchdog: test %s still running after %0d cycles", test_name, t - test_start);
      $display("BENCH FAIL");
      $finish;
    end
    ->tick;
  end

  task automatic wait_cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(tick);
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  bit          bus_busy;
  bit          hrdata_known;
  logic [31:0] hrdata_expected;
  int          longest_wait;
  int          accesses;
  bit          abort_on_reset;

  always @(negedge hclk) begin
    if (!hresetn) begin
      hrdata_known = 1'b0;
    end else if (!bus_busy && hrdata_known && hrdata !== hrdata_expected) begin
      fail($sformatf("hrdata %h while idle, last read returned %h", hrdata, hrdata_expected));
      hrdata_known = 1'b0;
    end
  end

  // One single transfer; waits counts the data-phase cycles with hreadyout low
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits, output bit aborted);
    bit done;
    bit error_first;
    waits = 0;
    error = 1'b0;
    aborted = 1'b0;
    rdata = '0;
    error_first = 1'b0;
    @(negedge hclk);
    bus_busy = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    hwdata = $urandom;

    // Address phase
    while (!hreadyout) begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'($urandom);
    hwrite = 1'($urandom);
    hwdata = wdata;

    // Data phase
    done = 1'b0;
    while (!done && !aborted) begin
      if (!hresetn) begin
        aborted = 1'b1;
      end else if (hreadyout) begin
        if (hresp) begin
          error = 1'b1;
          if (!error_first) fail($sformatf("ERROR response at %h without its first cycle", address));
        end else if (error_first) begin
          fail($sformatf("ERROR response at %h ended with hresp low", address));
          error = 1'b1;
        end
        rdata = hrdata;
        done = 1'b1;
      end else begin
        if (hresp) error_first = 1'b1;
        else if (error_first) fail($sformatf("hresp fell during the ERROR response at %h", address));
        if (hrdata_known && hrdata !== hrdata_expected)
          fail($sformatf("hrdata %h during a wait state, last read returned %h", hrdata, hrdata_expected));
        waits++;
        if (waits > 1000) begin
          fail($sformatf("access at %h hangs with hreadyout low", address));
          aborted = 1'b1;
        end
        @(negedge hclk);
      end
    end
    if (done) begin
      @(posedge hclk);

      // Count the transfer done only if hresetn is still high at the rising edge that ends it. A reset asserted after
      // the falling edge at which hreadyout was seen high aborts it, because a master in reset completes nothing.
      if (!hresetn) begin
        done = 1'b0;
        aborted = 1'b1;
        error = 1'b0;
        rdata = '0;
      end
    end
    if (!write && done && !error) begin
      hrdata_expected = rdata;
      hrdata_known = 1'b1;
    end
    if (error && !write) hrdata_known = 1'b0;
    if (aborted) hrdata_known = 1'b0;
    bus_busy = 1'b0;
    if (!aborted) begin
      accesses++;
      if (waits > longest_wait) longest_wait = waits;
      if (waits >= 64) fail($sformatf("access at %h took %0d wait states, beyond 64 cycles of hclk", address, waits));
    end
  endtask

  function automatic bit needs_core(logic [15:0] address);
    return address != ADDR_ID && address != ADDR_AHB_STATUS;
  endfunction

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output int waits);
    bit aborted;
    ahb_transfer(write, address, wdata, 3'd2, rdata, error, waits, aborted);
    if (aborted) fail($sformatf("access at %h aborted", address));
    if (!needs_core(address) && waits != 0)
      fail($sformatf("access at %h took %0d wait states, expected none", address, waits));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    int waits;
    reg_access(1'b1, address, value, ignored, error, waits);
    if (error) fail($sformatf("write of %h at %h ended with ERROR", value, address));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit error;
    int waits;
    reg_access(1'b0, address, 32'd0, value, error, waits);
    if (error) fail($sformatf("read at %h ended with ERROR", address));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size, string what);
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    ahb_transfer(write, address, 32'hdead_beef, size, value, error, waits, aborted);
    if (!error) fail($sformatf("%s at %h did not end with ERROR", what, address));
    if (error && waits != 1) fail($sformatf("%s at %h: ERROR after %0d wait states, expected at once", what,
                                            address, waits));
  endtask

  // Class addresses
  function automatic logic [15:0] config_address(int c);
    if (c < LEAVES) return 16'h4000 + 16'(8 * c);
    if (c < PORT_BASE) return 16'h2000 + 16'(8 * (c - TENANT_BASE));
    return 16'h0100 + 16'(8 * (c - PORT_BASE));
  endfunction

  function automatic logic [15:0] state_address(int c);
    if (c < LEAVES) return 16'h8000 + 16'(8 * c);
    if (c < PORT_BASE) return 16'h2800 + 16'(8 * (c - TENANT_BASE));
    return 16'h0200 + 16'(8 * (c - PORT_BASE));
  endfunction

  // A configuration word is stored by its high half; the estimators may see either word for 64 cycles
  task automatic write_config(int c, logic [63:0] word);
    reg_write(config_address(c), word[31:0]);
    model.config_begin(c, word, cycle);
    reg_write(config_address(c) + 16'd4, word[63:32]);
    model.config_end(c, cycle + 64);
  endtask

  // Store words that share a low half, which the holding register takes once before each high half stores a word
  task automatic write_config_group(int classes [$], logic [63:0] word);
    reg_write(config_address(classes[0]), word[31:0]);
    foreach (classes[i]) begin
      model.config_begin(classes[i], word, cycle);
      reg_write(config_address(classes[i]) + 16'd4, word[63:32]);
      model.config_end(classes[i], cycle + 64);
    end
  endtask

  function automatic logic [63:0] config_value(int invrate, int select, bit borrow, int minidle, int maxidle);
    config_t c;
    c.invrate = 24'(invrate);
    c.select = 2'(select);
    c.borrow = borrow;
    c.minidle = 15'(minidle);
    c.maxidle = 15'(maxidle);
    return config_to_word(c);
  endfunction

  task automatic read_word(logic [15:0] address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, low);
    reg_read(address + 16'd4, high);
    word = {high, low};
  endtask

  task automatic check_config(int c);
    logic [63:0] word;
    read_word(config_address(c), word);
    if (word !== config_to_word(model.config_word[c]))
      fail($sformatf("configuration word of class %0d reads %h, expected %h", c, word,
                     config_to_word(model.config_word[c])));
  endtask

  // State words: exact when quiet, else as some departure left them
  task automatic check_state(int c, bit quiet);
    logic [31:0] low;
    logic [31:0] high;
    if (model.state_unknown[c]) begin
      note($sformatf("state word of class %0d not checked, the model does not know it", c));
      return;
    end
    reg_read(state_address(c), low);
    reg_read(state_address(c) + 16'd4, high);
    if (quiet && model.history[c].size() > 0 &&
        !model.delta_known.exists(model.history[c][model.history[c].size() - 1].epoch))
      model.learn_delta(c, {high, low});
    if (quiet) begin
      state_t expected;
      state_t candidates [$];
      logic [63:0] word;
      int frame;
      bit matched;
      word = {high, low};
      frame = model.state_epoch[c];

      // Any state that the departures on either of two words may have left
      candidates.push_back(model.state[c]);
      if (model.alternatives.exists(c))
        for (int i = 0; i < model.alternatives[c].size(); i++) candidates.push_back(model.alternatives[c][i]);
      matched = 1'b0;
      foreach (candidates[i]) begin
        state_t shown;
        shown = candidates[i];
        if (frame >= 0 && model.delta_known.exists(frame)) begin
          shown.last = shown.last + 24'(model.delta[frame]);
          shown.undertime = shown.undertime + 24'(model.delta[frame]);
        end
        if (model.aged_possible_from[c] >= 0 && word[63]) shown.aged = 1'b1;
        if (i == 0) expected = shown;
        if (word === state_to_word(shown)) matched = 1'b1;
      end
      if (candidates.size() > 1)
        note($sformatf("state word of class %0d checked against %0d possible states", c, candidates.size()));
      if (!matched)
        fail($sformatf("state word of class %0d reads %h (avgidle %0d last %h undertime %h aged %0d), model %h (avgidle %0d last %h undertime %h aged %0d)",
                       c, word, $signed(word[14:0]), word[38:15], word[62:39], word[63], state_to_word(expected),
                       expected.avgidle, expected.last, expected.undertime, expected.aged));
    end else if (!model.state_matches(c, low, 1'b0) || !model.state_matches(c, high, 1'b1)) begin
      fail($sformatf("state word of class %0d reads %h during traffic, no departure left it (model avgidle %0d)",
                     c, {high, low}, model.state[c].avgidle));
    end
  endtask

  task automatic write_ctrl(bit enable, int leaf_weight, int tenant_weight, int port_weight);
    logic [31:0] value;
    value = '0;
    value[0] = enable;
    value[6:4] = 3'(leaf_weight);
    value[10:8] = 3'(tenant_weight);
    value[14:12] = 3'(port_weight);
    model.weights_begin(leaf_weight, tenant_weight, port_weight);
    reg_write(ADDR_CTRL, value);
    model.weights_end(cycle + 64);
  endtask

  task automatic write_credit_init(int value);
    reg_write(ADDR_CREDIT_INIT, 32'(value));
    model.credit_init = 8'(value);
  endtask

  // ------------------------------------------------------------------
  // Start-up, enable and common phases
  // ------------------------------------------------------------------

  task automatic reset_both();
    rst_request = 1'b1;
    hresetn = 1'b0;
    wait_cycles(12);
    @(negedge hclk);
    hresetn = 1'b1;
    hrdata_expected = 32'd0;
    hrdata_known = 1'b1;
    rst_request = 1'b0;
    repeat (4) @(negedge hclk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_AHB_STATUS, value);
      polls++;
    end while (!value[0] && polls < 400);
    if (!value[0]) fail("AHB_STATUS.core_ready stays 0 after reset");
    note($sformatf("core ready after %0d polls", polls));
  endtask

  task automatic enable_block(int leaf_weight, int tenant_weight, int port_weight);
    int start;
    start = event_ready_rises;
    wait_cycles(70);
    write_ctrl(1'b1, leaf_weight, tenant_weight, port_weight);
    for (int i = 0; i < 200 && event_ready_rises == start; i++) wait_cycles(1);
    if (event_ready_rises == start) fail("event_ready does not rise after CTRL.enable");
    else note("running");
    model.weights_end(cycle);
  endtask

  task automatic start_up();
    logic [31:0] value;
    reset_both();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    wait_core_ready();
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS %h after start-up, expected initialization done", value));
    if (event_ready) fail("event_ready high before CTRL.enable");
  endtask

  // Wait until every queued frame is granted and reported and the grants stop
  task automatic settle(int limit);
    int start;
    int frames;
    start = cycle;
    forever begin
      frames = 0;
      for (int l = 0; l < LEAVES; l++) frames += queue_frames[l];
      if (frames == 0 && report_queue.size() == 0 && credit_queue.size() == 0 && cycle - last_grant_cycle > 40)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("traffic does not settle within %0d cycles (%0d frames, %0d reports left)", limit, frames,
                       report_queue.size()));
        break;
      end
      wait_cycles(8);
    end
  endtask

  // Drop every queued frame, then settle
  task automatic drain(int limit);
    for (int l = 0; l < LEAVES; l++) queue_frames[l] = 0;
    settle(limit);
  endtask

  // Departures that either of two ports may have counted give a range, and the sum over the ports stays exact
  task automatic check_counters();
    logic [31:0] departures;
    logic [31:0] bytes;
    int unsigned departure_sum;
    int unsigned byte_sum;
    departure_sum = 0;
    byte_sum = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(16'h0300 + 16'(16 * p), model.grant_count[p], $sformatf("GRANTS of port %0d", p));
      if (model.depart_either[p] == 0) begin
        reg_expect(16'h0304 + 16'(16 * p), model.depart_count[p], $sformatf("DEPARTURES of port %0d", p));
        reg_expect(16'h0308 + 16'(16 * p), model.byte_count[p], $sformatf("BYTES of port %0d", p));
        departures = model.depart_count[p];
        bytes = model.byte_count[p];
      end else begin
        reg_read(16'h0304 + 16'(16 * p), departures);
        reg_read(16'h0308 + 16'(16 * p), bytes);
        if (departures < model.depart_count[p] || departures > model.depart_count[p] + model.depart_either[p])
          fail($sformatf("DEPARTURES of port %0d reads %0d, expected %0d to %0d", p, departures,
                         model.depart_count[p], model.depart_count[p] + model.depart_either[p]));
        if (bytes < model.byte_count[p] || bytes > model.byte_count[p] + model.byte_either[p])
          fail($sformatf("BYTES of port %0d reads %0d, expected %0d to %0d", p, bytes, model.byte_count[p],
                         model.byte_count[p] + model.byte_either[p]));
      end
      departure_sum += departures;
      byte_sum += bytes;
    end
    if (model.either_departures > 0) begin
      int unsigned expected_departures;
      int unsigned expected_bytes;
      expected_departures = model.either_departures;
      expected_bytes = model.either_bytes;
      for (int p = 0; p < PORTS; p++) begin
        expected_departures += model.depart_count[p];
        expected_bytes += model.byte_count[p];
      end
      if (departure_sum != expected_departures || byte_sum != expected_bytes)
        fail($sformatf("DEPARTURES and BYTES sum to %0d and %0d over the ports, expected %0d and %0d",
                       departure_sum, byte_sum, expected_departures, expected_bytes));
    end
  endtask

  task automatic check_credit();
    reg_expect(ADDR_CREDIT, 32'(model.credit), "CREDIT");
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  `include "sch_tb_tests.svh"

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  initial begin
    model = new();
    if ($test$plusargs("verbose")) model.verbose = 1;
    errors = 0;
    power_up_reset_edges = 0;
    cycle = 0;
    // Both resets start high and fall a quarter period later, before the first clock edge, so that the
    // asynchronous reset pins see a falling edge after the registers' power-up values, as on the chip
    rst_n = 1'b1;
    hresetn = 1'b1;
    fork
      begin
        #(clk_period / 4.0);
        rst_n = 1'b0;
        hresetn = 1'b0;
      end
    join_none
    core_in_reset = 1'b1;
    rst_request = 1'b1;
    rst_noted = 1'b1;
    event_valid = 1'b0;
    event_data = '0;
    depart_valid = 1'b0;
    depart_data = '0;
    pause = '0;
    grant_credit = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    pause_value = '0;
    report_delay = 6;
    report_delay_max = 0;
    report_stream = 1'b0;
    report_streaming = 1'b0;
    backlog_at_grant = 1'b0;
    credit_delay = 8;
    credit_return = 1'b1;
    strict_work = 1'b0;
    first_grant_cycle = -1;
    for (int b = 0; b < 4; b++) last_granted[b] = -1;
    for (int l = 0; l < LEAVES; l++) begin
      queue_frames[l] = 0;
      queue_length[l] = 64;
    end
    limit_cycles = 200000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, clk period %0.3f ns, hclk period %0.3f ns", test_name, clk_period, hclk_period);
    run_tests(test_name);
    finish_test();
  end

  task automatic finish_test();
    $display("grants %0d, borrowed %0d, AHB accesses %0d, longest AHB wait %0d cycles of hclk", grants_seen,
             borrowed_grants, accesses, longest_wait);
    foreach (errors_of_kind[kind]) $display("grant errors of kind %s: %0d", kind, errors_of_kind[kind]);
    if (errors == 0 && model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d bench errors, %0d model errors", errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
