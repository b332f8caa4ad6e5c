// Datapath smoke test

module datapath_tb;

  localparam int LEAVES = 2048;
  localparam int WATCHDOG = 400000;

  logic              clk = 1'b0;
  logic              rst_sync_n;
  logic              running;
  logic [23:0]       now;
  logic [2:0]        weight_leaf;
  logic [2:0]        weight_tenant;
  logic [2:0]        weight_port;
  logic              depart_valid;
  logic [31:0]       depart_data;
  logic [LEAVES-1:0] leaf_under;
  logic [255:0]      tenant_under;
  logic              mem_req;
  logic              mem_write;
  logic [15:0]       mem_addr;
  logic [31:0]       mem_wdata;
  logic              init_done;
  logic              backlog_valid;
  logic [10:0]       backlog_leaf;
  logic              backlog_set;
  logic              upd_valid;
  logic [10:0]       upd_leaf;
  logic              upd_leaf_under;
  logic [7:0]        upd_tenant;
  logic              upd_tenant_under;
  logic [1:0]        upd_port;
  logic              upd_port_under;
  logic              react_leaf_valid;
  logic [10:0]       react_leaf;
  logic              react_tenant_valid;
  logic [7:0]        react_tenant;
  logic [3:0]        react_port;
  logic              cfg_leaf_valid;
  logic [10:0]       cfg_leaf;
  logic [1:0]        cfg_leaf_band;
  logic              cfg_leaf_borrow;
  logic              cfg_tenant_valid;
  logic [7:0]        cfg_tenant;
  logic [1:0]        cfg_tenant_port;
  logic              cfg_tenant_borrow;
  logic              withhold;
  logic [2:0]        queue_level;
  logic              count_valid;
  logic [1:0]        count_port;
  logic [13:0]       count_length;
  logic              mem_ack;
  logic [31:0]       mem_rdata;
  logic              mem_error;

  sch_datapath #(.LEAVES(LEAVES)) dut (.*, .scan_en(1'b0));

  always #1 clk = ~clk;

  // Reference state of every class: 0 leaf, 1 tenant, 2 port
  typedef struct {
    longint avgidle;
    longint last;
    longint undertime;
    bit     aged;
    longint invrate;
    longint minidle;
    longint maxidle;
  } class_t;

  class_t leaves [LEAVES];
  class_t tenants [256];
  class_t ports [4];
  int     tenant_port [256];

  // Expected status bus, in report order
  typedef struct {
    int leaf;
    bit leaf_under;
    bit tenant_under;
    int port;
    bit port_under;
    int length;
    longint undertime;
  } update_t;

  update_t expected [$];
  update_t counted [$];
  int      errors;
  int      updates;
  int      withheld;
  int      reactivations;
  longint  cycle;
  longint  applied_undertime [LEAVES];
  int      gaps_owed;

  // Apply one departure to a class
  function automatic bit apply(ref class_t state, input longint length, input longint time_value, input int weight);
    longint elapsed;
    longint idle;
    longint avg;
    elapsed = (time_value - state.last) & 64'hff_ffff;
    idle = state.aged ? state.maxidle : elapsed - ((length * state.invrate) >>> 12);
    avg = state.avgidle + ((idle - state.avgidle) >>> weight);
    if (avg > state.maxidle) avg = state.maxidle;
    if (avg < state.minidle) avg = state.minidle;
    state.avgidle = avg;
    state.last = time_value;
    state.undertime = avg >= 0 ? time_value : (time_value - avg) & 64'hff_ffff;
    state.aged = 1'b0;
    return avg >= 0;
  endfunction

  function automatic longint signed15(input longint value);
    return value >= 16384 ? value - 32768 : value;
  endfunction

  // Drive inputs away from the rising edge
  task automatic step();
    @(posedge clk);
    #0;
    @(negedge clk);
  endtask

  // One core access, waiting for its acknowledge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int wait_cycles;
    mem_req = 1'b1;
    mem_write = write;
    mem_addr = address;
    mem_wdata = data;
    step();
    mem_req = 1'b0;
    wait_cycles = 0;
    while (!mem_ack) begin
      step();
      wait_cycles++;
      if (wait_cycles > 40) begin
        $error("access to %h not acknowledged after 40 cycles", address);
        errors++;
        break;
      end
    end
    rdata = mem_rdata;
    step();
  endtask

  task automatic write_word(input logic [15:0] address, input logic [63:0] word);
    logic [31:0] unused;
    access(1'b1, address, word[31:0], unused);
    access(1'b1, address + 16'd4, word[63:32], unused);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [63:0] word);
    access(1'b0, address, 32'd0, word[31:0]);
    access(1'b0, address + 16'd4, 32'd0, word[63:32]);
  endtask

  function automatic logic [63:0] config_word(input longint invrate, input int field, input longint minidle,
                                              input longint maxidle);
    return {1'b0, 15'(maxidle), 1'b0, 15'(minidle), 5'd0, 3'(field), 24'(invrate)};
  endfunction

  // Configure one class in the model and over the bus
  task automatic configure(input int level, input int index, input longint invrate, input int field,
                           input longint minidle, input longint maxidle);
    logic [15:0] address;
    if (level == 0) begin
      leaves[index].invrate = invrate;
      leaves[index].minidle = minidle;
      leaves[index].maxidle = maxidle;
      address = 16'h4000 + 16'(index * 8);
    end else if (level == 1) begin
      tenants[index].invrate = invrate;
      tenants[index].minidle = minidle;
      tenants[index].maxidle = maxidle;
      tenant_port[index] = field & 3;
      address = 16'h2000 + 16'(index * 8);
    end else begin
      ports[index].invrate = invrate;
      ports[index].minidle = minidle;
      ports[index].maxidle = maxidle;
      address = 16'h0100 + 16'(index * 8);
    end
    write_word(address, config_word(invrate, field, minidle, maxidle));
  endtask

  // Offer one report in this cycle and predict its status update
  task automatic report(input int leaf, input int length, input bit backlogged);
    update_t u;
    int      tenant;
    // A withheld grant leaves a gap in the reports
    if (gaps_owed > 0) begin
      gaps_owed--;
      depart_valid = 1'b0;
      return;
    end
    depart_valid = 1'b1;
    depart_data = {6'd0, backlogged, 14'(length), 11'(leaf)};
    if (running && length != 0) begin
      tenant = leaf / (LEAVES / 256);
      u.leaf = leaf;
      u.length = length;
      u.port = tenant_port[tenant];
      u.leaf_under = apply(leaves[leaf], length, longint'(now), int'(weight_leaf));
      u.undertime = leaves[leaf].undertime;
      u.tenant_under = apply(tenants[tenant], length, longint'(now), int'(weight_tenant));
      u.port_under = apply(ports[u.port], length, longint'(now), int'(weight_port));
      expected.push_back(u);
      counted.push_back(u);
    end
  endtask

  // Monitor the outputs at each rising edge
  always @(posedge clk) begin
    if (rst_sync_n) begin
      cycle <= cycle + 1;
      if (upd_valid) begin
        update_t u;
        updates++;
        if (expected.size() == 0) begin
          $error("status update for leaf %0d with none expected", upd_leaf);
          errors++;
        end else begin
          u = expected.pop_front();
          if (upd_leaf != 11'(u.leaf) || upd_tenant != 8'(u.leaf / (LEAVES / 256)) || upd_port != 2'(u.port) ||
              upd_leaf_under != u.leaf_under || upd_tenant_under != u.tenant_under ||
              upd_port_under != u.port_under) begin
            errors++;
            if (errors < 10) begin
              $error("update leaf %0d port %0d under %b%b%b, expected leaf %0d port %0d under %b%b%b", upd_leaf,
                     upd_port, upd_leaf_under, upd_tenant_under, upd_port_under, u.leaf, u.port, u.leaf_under,
                     u.tenant_under, u.port_under);
            end
          end
        end
        leaf_under[upd_leaf] <= upd_leaf_under;
        tenant_under[upd_tenant] <= upd_tenant_under;
        applied_undertime[upd_leaf] <= u.undertime;
      end
      if (count_valid) begin
        update_t u;
        u = counted.pop_front();
        if (count_port != 2'(u.port) || count_length != 14'(u.length)) begin
          errors++;
          $error("count port %0d length %0d, expected port %0d length %0d", count_port, count_length, u.port,
                 u.length);
        end
      end
      if (react_leaf_valid && !(upd_valid && upd_leaf == react_leaf)) begin
        // A reactivation must come after the undertime that the last update left has passed
        if (24'(now - 24'(applied_undertime[react_leaf])) >= 24'h80_0000 && !leaf_under[react_leaf]) begin
          errors++;
          $error("leaf %0d reactivated before its undertime %0d at %0d", react_leaf,
                 applied_undertime[react_leaf], now);
        end
        if (!leaf_under[react_leaf]) reactivations++;
        leaf_under[react_leaf] <= 1'b1;
      end
      if (react_tenant_valid && !(upd_valid && upd_tenant == react_tenant)) begin
        tenant_under[react_tenant] <= 1'b1;
      end
      if (withhold) begin
        withheld++;
        gaps_owed++;
      end
    end
  end

  initial begin
    logic [63:0] word;
    logic [31:0] data;
    int          leaf;
    int          longest;
    int          start;

    $display("datapath_tb: start");
    errors = 0;
    updates = 0;
    withheld = 0;
    reactivations = 0;
    gaps_owed = 0;
    cycle = 0;
    rst_sync_n = 1'b0;
    running = 1'b0;
    now = 24'd100;
    weight_leaf = 3'd4;
    weight_tenant = 3'd3;
    weight_port = 3'd2;
    depart_valid = 1'b0;
    depart_data = '0;
    leaf_under = '1;
    tenant_under = '1;
    mem_req = 1'b0;
    mem_write = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    for (int i = 0; i < LEAVES; i++) begin
      leaves[i] = '{0, 0, 0, 1'b1, 0, 0, 0};
      applied_undertime[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      tenants[i] = '{0, 0, 0, 1'b1, 0, 0, 0};
      tenant_port[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      ports[i] = '{0, 0, 0, 1'b1, 0, 0, 0};
    end

    // Keep the time base running from here on
    fork
      forever begin
        @(posedge clk);
        #0;
        now <= now + 24'd1;
      end
    join_none

    // Reset and initialization pass
    repeat (4) step();
    rst_sync_n = 1'b1;
    start = 0;
    while (!init_done) begin
      step();
      start++;
    end
    $display("datapath_tb: initialization took %0d cycles", start);
    if (start < 255 || start > 258) begin
      errors++;
      $error("initialization took %0d cycles", start);
    end

    // Initialized words read back as specified
    read_word(16'h8000 + 16'(77 * 8), word);
    if (word != 64'h8000_0000_0000_0000) begin
      errors++;
      $error("leaf 77 state after initialization %h", word);
    end
    read_word(16'h4000 + 16'(1234 * 8), word);
    if (word != 64'd0) begin
      errors++;
      $error("leaf 1234 configuration after initialization %h", word);
    end

    // Configure a few tenants, their leaves and the ports
    $display("datapath_tb: configuring");
    for (int p = 0; p < 4; p++) begin
      configure(2, p, 24'h00_0400 + p * 64, 0, -4000, 4000);
    end
    for (int t = 0; t < 16; t++) begin
      configure(1, t, 24'h00_0800 + t * 16, t % 4 + (t % 2) * 4, -3000, 3000 - t * 10);
    end
    for (int l = 0; l < 128; l++) begin
      configure(0, l, (l % 5 == 0) ? 24'h01_8000 : 24'h00_1000 + l * 8, l % 4, -2000 + l, 1500);
    end
    read_word(16'h4000 + 16'(33 * 8), word);
    if (word != config_word(24'h00_1000 + 33 * 8, 1, -2000 + 33, 1500)) begin
      errors++;
      $error("leaf 33 configuration reads %h", word);
    end
    read_word(16'h0100 + 16'(2 * 8), word);
    if (word != config_word(24'h00_0400 + 2 * 64, 0, -4000, 4000)) begin
      errors++;
      $error("port 2 configuration reads %h", word);
    end

    // Back-to-back departures over few leaves, at full load
    running = 1'b1;
    $display("datapath_tb: full load");
    for (int n = 0; n < 4000; n++) begin
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 3) leaf = 3;
      else if (pick < 5) leaf = 3 + 8 * $urandom_range(0, 3);
      else leaf = $urandom_range(0, 127);
      report(leaf, $urandom_range(1, 1500), 1'b1);
      step();
    end
    depart_valid = 1'b0;

    // Bus accesses to a busy configuration bank under full load
    $display("datapath_tb: bus accesses under load");
    longest = 0;
    for (int n = 0; n < 40; n++) begin
      int waited;
      mem_req = 1'b1;
      mem_write = 1'b0;
      mem_addr = 16'h2000 + 16'((n % 16) * 8);
      waited = 0;
      report((n * 8 + 1) % 128, 64, 1'b1);
      step();
      mem_req = 1'b0;
      while (!mem_ack && waited < 60) begin
        report(($urandom_range(0, 15) * 8 + waited) % 128, 64, 1'b1);
        step();
        waited++;
      end
      if (waited > longest) longest = waited;
      if (mem_rdata != config_word(24'h00_0800 + (n % 16) * 16, (n % 16) % 4 + ((n % 16) % 2) * 4, -3000,
                                   3000 - (n % 16) * 10) [31:0]) begin
        errors++;
        $error("tenant %0d configuration read %h under load", n % 16, mem_rdata);
      end
      report(($urandom_range(0, 15) * 8) % 128, 64, 1'b1);
      step();
    end
    depart_valid = 1'b0;
    $display("datapath_tb: longest access under load %0d cycles, %0d grants withheld", longest, withheld);
    if (longest > 24) begin
      errors++;
      $error("an access under load took %0d cycles", longest);
    end
    if (withheld == 0) begin
      errors++;
      $error("no forced access under full load");
    end

    // Bus reads of busy banks alongside back-to-back traffic over four tenants
    $display("datapath_tb: queue and forwarding stress");
    withheld = 0;
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          report(8 * (n % 4) + ((n / 4) % 2) * 3, $urandom_range(1, 400), 1'b1);
          step();
        end
        depart_valid = 1'b0;
      end
      begin
        for (int n = 0; n < 60; n++) begin
          logic [31:0] value;
          access(1'b0, (n % 3 == 0) ? 16'h2000 + 16'((n % 4) * 8) :
                       (n % 3 == 1) ? 16'h4000 + 16'((n % 16) * 8 + 4) : 16'h8000 + 16'(8 * (n % 4) * 8), 32'd0, value);
          repeat ($urandom_range(0, 20)) step();
        end
      end
    join
    $display("datapath_tb: %0d grants withheld in the stress phase", withheld);

    // Drain, then check the stored words against the model
    repeat (40) step();
    for (int l = 0; l < 128; l += 7) begin
      read_word(16'h8000 + 16'(l * 8), word);
      if (signed15(longint'(word[14:0])) != leaves[l].avgidle || longint'(word[38:15]) != leaves[l].last ||
          longint'(word[62:39]) != leaves[l].undertime) begin
        errors++;
        $error("leaf %0d state %h, expected avgidle %0d last %0d undertime %0d", l, word, leaves[l].avgidle,
               leaves[l].last, leaves[l].undertime);
      end
    end
    read_word(16'h0200 + 16'(1 * 8), word);
    if (signed15(longint'(word[14:0])) != ports[1].avgidle || longint'(word[38:15]) != ports[1].last) begin
      errors++;
      $error("port 1 state %h, expected avgidle %0d last %0d", word, ports[1].avgidle, ports[1].last);
    end

    // Overlimit leaves are made underlimit after their undertime
    $display("datapath_tb: waiting for reactivation");
    repeat (3000) step();
    for (int l = 0; l < 128; l++) begin
      if (!leaf_under[l]) begin
        errors++;
        $error("leaf %0d still overlimit, undertime %0d, now %0d", l, leaves[l].undertime, now);
      end
    end
    $display("datapath_tb: %0d reactivations", reactivations);
    if (reactivations == 0) begin
      errors++;
      $error("no leaf was reactivated");
    end

    // A leaf idle for more than a quarter of the wrap is marked aged by its visit
    $display("datapath_tb: aging");
    gaps_owed = 0;
    start = int'((cycle - 256) / 8192) + 1;
    leaf = start * 16 + 5;
    report(leaf, 100, 1'b1);
    step();
    depart_valid = 1'b0;
    repeat (20) step();
    now = now + 24'h40_0000;

    // Keep the bank's write port busy through the visit, so that the mark must be retried
    repeat (8) step();
    for (int p = 0; p < 4; p++) begin
      read_word(16'h0200 + 16'(p * 8), word);
      ports[p].aged = word[63];
    end
    while (cycle < 256 + start * 8192 - 40) step();
    while (cycle < 256 + start * 8192 + 200) begin
      report((cycle % 2) ? 5 : 21, 64, 1'b1);
      step();
    end
    depart_valid = 1'b0;
    repeat (100) step();
    read_word(16'h8000 + 16'(leaf * 8), word);
    $display("datapath_tb: leaf %0d after its aging visit: %h", leaf, word);
    if (!word[63]) begin
      errors++;
      $error("leaf %0d not aged, word %h", leaf, word);
    end
    // The time jump also let other words age: take their aged bits from the stored words
    for (int l = 0; l < 128; l++) begin
      read_word(16'h8000 + 16'(l * 8), word);
      leaves[l].aged = word[63];
    end
    for (int t = 0; t < 16; t++) begin
      read_word(16'h2800 + 16'(t * 8), word);
      tenants[t].aged = word[63];
    end
    for (int p = 0; p < 4; p++) begin
      read_word(16'h0200 + 16'(p * 8), word);
      ports[p].aged = word[63];
    end
    report(leaf, 100, 1'b1);
    step();
    depart_valid = 1'b0;
    repeat (20) step();

    // Reactivation bound on a bank that the estimator reads in every cycle
    $display("datapath_tb: reactivation on a busy bank");
    configure(0, 64, 24'h10_0000, 0, -16000, 1000);
    report(64, 2000, 1'b1);
    step();
    report(64, 2000, 1'b1);
    step();
    depart_valid = 1'b0;
    repeat (12) step();
    if (leaf_under[64]) begin
      errors++;
      $error("leaf 64 did not go overlimit");
    end else begin
      longint passes;
      longint reactivated;
      int     overlimit_in_bank;
      passes = -1;
      reactivated = -1;
      overlimit_in_bank = 0;
      for (int n = 0; n < 40000 && reactivated < 0; n++) begin
        report(16 * (n % 4), 64, 1'b1);
        step();
        if (passes < 0 && 24'(now - 24'(applied_undertime[64])) < 24'h80_0000) begin
          passes = cycle;
          for (int e = 0; e < 128; e++) overlimit_in_bank += !leaf_under[16 * e];
        end
        if (leaf_under[64]) reactivated = cycle;
      end
      depart_valid = 1'b0;
      $display("datapath_tb: leaf 64 reactivated %0d cycles after its undertime, %0d overlimit in its bank, bound %0d",
               reactivated - passes, overlimit_in_bank, 17 * (overlimit_in_bank + 2));
      if (reactivated < 0 || reactivated - passes > 17 * (overlimit_in_bank + 2)) begin
        errors++;
        $error("leaf 64 reactivation missed its bound");
      end
    end
    repeat (20) step();

    if (expected.size() != 0) begin
      errors++;
      $error("%0d status updates missing", expected.size());
    end
    $display("datapath_tb: %0d status updates checked, %0d errors", updates, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $error("TEST FAIL: watchdog");
    $finish;
  end

endmodule
