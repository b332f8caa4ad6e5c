// Departure datapath: intake, estimators, memories and sweep

module sch_datapath #(
  parameter int LEAVES = 2048
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              running,
  input  logic [23:0]       now,
  input  logic [2:0]        weight_leaf,
  input  logic [2:0]        weight_tenant,
  input  logic [2:0]        weight_port,
  input  logic              depart_valid,
  input  logic [31:0]       depart_data,
  input  logic [LEAVES-1:0] leaf_under,
  input  logic [255:0]      tenant_under,
  input  logic              mem_req,
  input  logic              mem_write,
  input  logic [15:0]       mem_addr,
  input  logic [31:0]       mem_wdata,
  input  logic              scan_en,

  output logic              init_done,
  output logic              backlog_valid,
  output logic [10:0]       backlog_leaf,
  output logic              backlog_set,
  output logic              upd_valid,
  output logic [10:0]       upd_leaf,
  output logic              upd_leaf_under,
  output logic [7:0]        upd_tenant,
  output logic              upd_tenant_under,
  output logic [1:0]        upd_port,
  output logic              upd_port_under,
  output logic              react_leaf_valid,
  output logic [10:0]       react_leaf,
  output logic              react_tenant_valid,
  output logic [7:0]        react_tenant,
  output logic [3:0]        react_port,
  output logic              cfg_leaf_valid,
  output logic [10:0]       cfg_leaf,
  output logic [1:0]        cfg_leaf_band,
  output logic              cfg_leaf_borrow,
  output logic              cfg_tenant_valid,
  output logic [7:0]        cfg_tenant,
  output logic [1:0]        cfg_tenant_port,
  output logic              cfg_tenant_borrow,
  output logic              withhold,
  output logic [2:0]        queue_level,
  output logic              count_valid,
  output logic [1:0]        count_port,
  output logic [13:0]       count_length,
  output logic              mem_ack,
  output logic [31:0]       mem_rdata,
  output logic              mem_error
);

  localparam int TENANT_SHIFT = $clog2(LEAVES / 256);
  localparam int LEAF_ENTRIES = LEAVES / 16;
  localparam int BANKS        = 27;
  localparam int SWEEP_BANKS  = 18;

  // Sweep requesters: leaf state banks 0 to 15, then tenant state banks 24 and 25
  localparam logic [SWEEP_BANKS-1:0][4:0] SWEEP_BANK = {
    5'd25, 5'd24, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10, 5'd9,
    5'd8,  5'd7,  5'd6,  5'd5,  5'd4,  5'd3,  5'd2,  5'd1,  5'd0
  };

  logic                    init_active;
  logic [7:0]              init_address;

  logic                    report_valid;
  logic [10:0]             report_leaf;
  logic [13:0]             report_length;
  logic [23:0]             report_time;
  logic [7:1]              report_leaf_match;
  logic [7:1]              report_tenant_match;
  logic [7:1]              candidate_leaf_match;
  logic [7:1]              candidate_tenant_match;

  logic                    candidate_valid;
  logic [10:0]             candidate_leaf;
  logic [13:0]             candidate_length;
  logic [23:0]             candidate_time;
  logic [7:0]              candidate_tenant;
  logic                    queue_free;
  logic                    issue;
  logic [BANKS-1:0]        candidate_need;
  logic [BANKS-1:0]        estimator_grant;

  logic                    leaf_state_hit;
  logic                    leaf_config_hit;
  logic                    tenant_state_hit;
  logic                    tenant_config_hit;
  logic                    tenant_config_reuse;

  logic                    access_request;
  logic [4:0]              access_bank;
  logic                    access_write;
  logic [7:0]              access_address;
  logic [63:0]             access_word;
  logic                    access_grant;
  logic [BANKS-1:0]        access_bank_grant;
  logic                    port_config_write;
  logic [1:0]              port_config_port;

  logic [SWEEP_BANKS-1:0]      sweep_request;
  logic [SWEEP_BANKS-1:0]      sweep_grant;
  logic [15:0][6:0]            leaf_sweep_address;
  logic [1:0][6:0]             tenant_sweep_address;
  logic [15:0]                 leaf_mark_enable;
  logic [15:0][6:0]            leaf_mark_address;
  logic [1:0]                  tenant_mark_enable;
  logic [1:0][6:0]             tenant_mark_address;
  logic [SWEEP_BANKS-1:0]      gap_request;
  logic [15:0]                 leaf_write_busy;
  logic [1:0]                  tenant_write_busy;
  logic [15:0][63:15]          leaf_sweep_data;
  logic [1:0][63:15]           tenant_sweep_data;
  logic [9:0]                  sweep_stage_valid;
  logic [9:0][10:0]            sweep_stage_leaf;
  logic [9:0][7:0]             sweep_stage_tenant;
  logic [23:0]                 port_now;
  logic [63:0]                 leaf_write_word;
  logic [63:0]                 tenant_write_word;
  logic [15:0]                 leaf_access_waiting;
  logic [1:0]                  tenant_access_waiting;
  logic                        head_valid;
  logic [10:0]                 head_leaf;

  logic [8:1]              stage_valid;
  logic [8:1][10:0]        stage_leaf;
  logic [7:1][23:0]        stage_time;
  logic [13:0]             e3_length;
  logic [13:0]             e3_length_leaf;
  logic [13:0]             e3_length_tenant;
  logic [13:0]             e3_length_port;
  logic [8:3][1:0]         stage_port;

  logic [15:0][63:0]       leaf_state_data;
  logic [7:0][63:0]        leaf_config_data;
  logic [1:0][63:0]        tenant_state_data;
  logic [63:0]             tenant_config_data;

  logic [14:0]             leaf_memory_avgidle;
  logic [23:0]             leaf_memory_last;
  logic                    leaf_memory_aged;
  logic [23:0]             leaf_memory_undertime;
  logic [23:0]             leaf_memory_invrate;
  logic [14:0]             leaf_memory_minidle;
  logic [14:0]             leaf_memory_maxidle;
  logic [14:0]             tenant_memory_avgidle;
  logic [23:0]             tenant_memory_last;
  logic                    tenant_memory_aged;
  logic [23:0]             tenant_memory_undertime;
  logic [23:0]             tenant_memory_invrate;
  logic [14:0]             tenant_memory_minidle;
  logic [14:0]             tenant_memory_maxidle;
  logic [1:0]              tenant_memory_port;

  logic [14:0]             leaf_e7_avgidle;
  logic [23:0]             leaf_e7_undertime;
  logic [14:0]             tenant_e7_avgidle;
  logic [23:0]             tenant_e7_undertime;
  logic [14:0]             port_e7_avgidle;
  logic [23:0]             port_e7_undertime;

  logic [3:0][63:0]        port_config_data;
  logic [3:0][63:0]        port_state_data;
  logic [3:0][14:0]        port_avgidle;
  logic [3:0][23:0]        port_last;
  logic [3:0]              port_aged;
  logic [3:0][23:0]        port_undertime;
  logic [3:0][23:0]        port_invrate;
  logic [3:0][14:0]        port_minidle;
  logic [3:0][14:0]        port_maxidle;

  // Initialization pass
  sch_init u_init (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .init_active  (init_active),
    .init_address (init_address),
    .init_done    (init_done)
  );

  // Report input register and intake queue
  sch_depart_intake #(.LEAVES(LEAVES)) u_depart_intake (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .running             (running),
    .now                 (now),
    .depart_valid        (depart_valid),
    .depart_data         (depart_data[25:0]),
    .stage_valid         (stage_valid[6:1]),
    .stage_leaf          (stage_leaf[6:1]),
    .issue               (issue),
    .candidate_leaf      (candidate_leaf),
    .backlog_valid       (backlog_valid),
    .backlog_leaf        (backlog_leaf),
    .backlog_set         (backlog_set),
    .report_valid        (report_valid),
    .report_leaf         (report_leaf),
    .report_length       (report_length),
    .report_time         (report_time),
    .report_leaf_match   (report_leaf_match),
    .report_tenant_match (report_tenant_match)
  );

  sch_intake_queue #(.LEAVES(LEAVES)) u_intake_queue (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_en                (scan_en),
    .report_valid           (report_valid),
    .report_leaf            (report_leaf),
    .report_length          (report_length),
    .report_time            (report_time),
    .report_leaf_match      (report_leaf_match),
    .report_tenant_match    (report_tenant_match),
    .candidate_valid        (candidate_valid),
    .candidate_leaf         (candidate_leaf),
    .candidate_length       (candidate_length),
    .candidate_time         (candidate_time),
    .issue                  (issue),
    .candidate_leaf_match   (candidate_leaf_match),
    .candidate_tenant_match (candidate_tenant_match),
    .head_valid             (head_valid),
    .head_leaf              (head_leaf),
    .level                  (queue_level),
    .has_free_entry         (queue_free)
  );

  assign candidate_tenant = candidate_leaf[TENANT_SHIFT +: 8];

  // Banks that the candidate reads, leaving out words in flight
  always_comb begin
    candidate_need = '0;
    if (!leaf_state_hit) begin
      candidate_need[{1'b0, candidate_leaf[3:0]}] = 1'b1;
    end
    if (!leaf_config_hit) begin
      candidate_need[16 + 32'(candidate_leaf[2:0])] = 1'b1;
    end
    if (!tenant_state_hit) begin
      candidate_need[24 + 32'(candidate_tenant[0])] = 1'b1;
    end
    if (!tenant_config_hit) begin
      candidate_need[26] = 1'b1;
    end
  end

  sch_bank_arbiter #(.BANKS(BANKS), .SWEEP_BANKS(SWEEP_BANKS), .SWEEP_BANK(SWEEP_BANK)) u_bank_arbiter (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_need  (candidate_need),
    .issue           (issue),
    .withhold        (withhold),
    .estimator_grant (estimator_grant),
    .access_request  (access_request),
    .access_bank     (access_bank),
    .access_grant    (access_grant),
    .sweep_request   (sweep_request),
    .gap_request     (gap_request),
    .sweep_grant     (sweep_grant),
    .queue_free      (queue_free)
  );

  assign access_bank_grant = access_grant ? BANKS'(1) << access_bank : '0;

  // Stage registers common to the three levels
  sch_estimator_pipe u_estimator_pipe (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .candidate_valid   (candidate_valid),
    .issue_leaf        (candidate_leaf),
    .issue_length      (candidate_length),
    .issue_time        (candidate_time),
    .stage_valid       (stage_valid),
    .stage_leaf        (stage_leaf),
    .stage_time        (stage_time),
    .e3_length         (e3_length),
    .e3_length_leaf    (e3_length_leaf),
    .e3_length_tenant  (e3_length_tenant),
    .e3_length_port    (e3_length_port)
  );

  // Leaf state and configuration
  sch_leaf_state u_leaf_state (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .estimator_grant   (estimator_grant[15:0]),
    .estimator_address (candidate_leaf[10:4]),
    .access_grant      (access_bank_grant[15:0]),
    .access_address    (access_address[6:0]),
    .sweep_grant       (sweep_grant[15:0]),
    .sweep_address     (leaf_sweep_address),
    .init_active       (init_active),
    .init_address      (init_address[6:0]),
    .write_valid       (stage_valid[7]),
    .write_leaf        (stage_leaf[7]),
    .write_word        (leaf_write_word),
    .mark_enable       (leaf_mark_enable),
    .mark_address      (leaf_mark_address),
    .write_busy        (leaf_write_busy),
    .read_data         (leaf_state_data),
    .e2_bank           (stage_leaf[2][3:0]),
    .memory_avgidle    (leaf_memory_avgidle),
    .memory_last       (leaf_memory_last),
    .memory_aged       (leaf_memory_aged),
    .memory_undertime  (leaf_memory_undertime)
  );

  sch_leaf_config u_leaf_config (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .estimator_grant   (estimator_grant[23:16]),
    .estimator_address (candidate_leaf[10:3]),
    .access_grant      (access_bank_grant[23:16]),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_word       (access_word),
    .init_active       (init_active),
    .init_address      (init_address),
    .read_data         (leaf_config_data),
    .e2_bank           (stage_leaf[2][2:0]),
    .memory_invrate    (leaf_memory_invrate),
    .memory_minidle    (leaf_memory_minidle),
    .memory_maxidle    (leaf_memory_maxidle)
  );

  // Tenant state and configuration
  sch_tenant_state u_tenant_state (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .estimator_grant   (estimator_grant[25:24]),
    .estimator_address (candidate_tenant[7:1]),
    .access_grant      (access_bank_grant[25:24]),
    .access_address    (access_address[6:0]),
    .sweep_grant       (sweep_grant[17:16]),
    .sweep_address     (tenant_sweep_address),
    .init_active       (init_active),
    .init_address      (init_address[6:0]),
    .write_valid       (stage_valid[7]),
    .write_tenant      (stage_leaf[7][TENANT_SHIFT +: 8]),
    .write_word        (tenant_write_word),
    .mark_enable       (tenant_mark_enable),
    .mark_address      (tenant_mark_address),
    .write_busy        (tenant_write_busy),
    .read_data         (tenant_state_data),
    .e2_bank           (stage_leaf[2][TENANT_SHIFT]),
    .memory_avgidle    (tenant_memory_avgidle),
    .memory_last       (tenant_memory_last),
    .memory_aged       (tenant_memory_aged),
    .memory_undertime  (tenant_memory_undertime)
  );

  sch_tenant_config u_tenant_config (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .estimator_grant   (estimator_grant[26]),
    .estimator_address (candidate_tenant),
    .access_grant      (access_bank_grant[26]),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_word       (access_word),
    .init_active       (init_active),
    .init_address      (init_address),
    .read_data         (tenant_config_data),
    .memory_invrate    (tenant_memory_invrate),
    .memory_minidle    (tenant_memory_minidle),
    .memory_maxidle    (tenant_memory_maxidle),
    .memory_port       (tenant_memory_port)
  );

  // Estimators of the three levels
  sch_estimator #(.ID_BITS(11), .ID_LSB(0)) u_estimator_leaf (
    .clk             (clk),
    .scan_en         (scan_en),
    .weight          (weight_leaf),
    .candidate_valid (candidate_valid),
    .issue_match     (candidate_leaf_match),
    .config_written  (cfg_leaf_valid),
    .state_hit       (leaf_state_hit),
    .config_hit      (leaf_config_hit),
    .e2_config_reuse (),
    .stage_valid     (stage_valid[7:1]),
    .stage_leaf      (stage_leaf[7:1]),
    .stage_time      (stage_time),
    .e3_length       (e3_length_leaf),
    .memory_avgidle  (leaf_memory_avgidle),
    .memory_last     (leaf_memory_last),
    .memory_aged     (leaf_memory_aged),
    .memory_undertime (leaf_memory_undertime),
    .memory_invrate  (leaf_memory_invrate),
    .memory_minidle  (leaf_memory_minidle),
    .memory_maxidle  (leaf_memory_maxidle),
    .e7_avgidle      (leaf_e7_avgidle),
    .e7_undertime    (leaf_e7_undertime),
    .e8_under        (upd_leaf_under)
  );

  sch_estimator #(.ID_BITS(8), .ID_LSB(TENANT_SHIFT)) u_estimator_tenant (
    .clk             (clk),
    .scan_en         (scan_en),
    .weight          (weight_tenant),
    .candidate_valid (candidate_valid),
    .issue_match     (candidate_tenant_match),
    .config_written  (cfg_tenant_valid),
    .state_hit       (tenant_state_hit),
    .config_hit      (tenant_config_hit),
    .e2_config_reuse (tenant_config_reuse),
    .stage_valid     (stage_valid[7:1]),
    .stage_leaf      (stage_leaf[7:1]),
    .stage_time      (stage_time),
    .e3_length       (e3_length_tenant),
    .memory_avgidle  (tenant_memory_avgidle),
    .memory_last     (tenant_memory_last),
    .memory_aged     (tenant_memory_aged),
    .memory_undertime (tenant_memory_undertime),
    .memory_invrate  (tenant_memory_invrate),
    .memory_minidle  (tenant_memory_minidle),
    .memory_maxidle  (tenant_memory_maxidle),
    .e7_avgidle      (tenant_e7_avgidle),
    .e7_undertime    (tenant_e7_undertime),
    .e8_under        (upd_tenant_under)
  );

  sch_estimator_port u_estimator_port (
    .clk          (clk),
    .scan_en      (scan_en),
    .weight       (weight_port),
    .stage_valid  (stage_valid),
    .stage_time   (stage_time),
    .e3_length    (e3_length_port),
    .memory_port  (tenant_memory_port),
    .e2_config_hit (tenant_config_reuse),
    .port_avgidle (port_avgidle),
    .port_last    (port_last),
    .port_aged    (port_aged),
    .port_undertime (port_undertime),
    .port_invrate (port_invrate),
    .port_minidle (port_minidle),
    .port_maxidle (port_maxidle),
    .stage_port   (stage_port),
    .e7_avgidle   (port_e7_avgidle),
    .e7_undertime (port_e7_undertime),
    .e8_under     (upd_port_under)
  );

  // Port words, port reactivation and aging
  sch_port_state u_port_state (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .enable              (init_done),
    .now                 (port_now),
    .write_valid         (stage_valid[7]),
    .write_port          (stage_port[7]),
    .write_avgidle       (port_e7_avgidle),
    .write_last          (stage_time[7]),
    .write_undertime     (port_e7_undertime),
    .config_write        (port_config_write),
    .config_port         (port_config_port),
    .config_low_word     (access_word[26:0]),
    .config_minidle_word (access_word[46:32]),
    .config_maxidle_word (access_word[62:48]),
    .stage_valid         (stage_valid[8:3]),
    .stage_port          (stage_port),
    .config_data         (port_config_data),
    .state_data          (port_state_data),
    .port_avgidle        (port_avgidle),
    .port_last           (port_last),
    .port_aged           (port_aged),
    .port_undertime      (port_undertime),
    .port_invrate        (port_invrate),
    .port_minidle        (port_minidle),
    .port_maxidle        (port_maxidle),
    .react_port          (react_port)
  );

  // Write-back words at E7
  assign leaf_write_word   = {1'b0, leaf_e7_undertime, stage_time[7], leaf_e7_avgidle};
  assign tenant_write_word = {1'b0, tenant_e7_undertime, stage_time[7], tenant_e7_avgidle};

  // Bus reads waiting for a state bank, which hold off an aging mark of the same word
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      leaf_access_waiting[b] = access_request && access_bank == 5'(b);
    end
    for (int b = 0; b < 2; b++) begin
      tenant_access_waiting[b] = access_request && access_bank == 5'(24 + b);
    end
  end

  // Register the time base for the port compares, which can act a cycle late
  always_ff @(posedge clk) begin
    port_now <= now;
  end

  // Visit one entry of every bank each 8192 cycles, so each word within 2^20 cycles. Both sweeps share the count.
  logic [19:0] age_count;
  logic        age_strobe;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      age_count <= '0;
    end else if (init_done) begin
      age_count <= age_count + 20'd1;
    end
  end

  assign age_strobe = init_done && age_count[12:0] == 13'd0;

  // Sweeps of the leaf and tenant state banks
  always_comb begin
    sweep_stage_valid = {stage_valid, head_valid, report_valid};
    sweep_stage_leaf  = {stage_leaf, head_leaf, report_leaf};
    for (int k = 0; k <= 9; k++) begin
      sweep_stage_tenant[k] = sweep_stage_leaf[k][TENANT_SHIFT +: 8];
    end
    for (int b = 0; b < 16; b++) begin
      leaf_sweep_data[b] = leaf_state_data[b][63:15];
    end
    for (int b = 0; b < 2; b++) begin
      tenant_sweep_data[b] = tenant_state_data[b][63:15];
    end
  end

  sch_sweep #(.BANKS(16), .ENTRIES(LEAF_ENTRIES), .ID_BITS(11)) u_sweep_leaf (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .enable         (init_done),
    .now            (now),
    .age_strobe     (age_strobe),
    .age_entry      (age_count[19:13]),
    .under          (leaf_under),
    .stage_valid    (sweep_stage_valid),
    .stage_id       (sweep_stage_leaf),
    .read_request   (sweep_request[15:0]),
    .read_address   (leaf_sweep_address),
    .read_grant     (sweep_grant[15:0]),
    .read_data      (leaf_sweep_data),
    .write_busy     (leaf_write_busy),
    .access_waiting (leaf_access_waiting),
    .access_entry   (access_address[6:0]),
    .mark_enable    (leaf_mark_enable),
    .mark_address   (leaf_mark_address),
    .gap_request    (gap_request[15:0]),
    .react_valid    (react_leaf_valid),
    .react_id       (react_leaf)
  );

  sch_sweep #(.BANKS(2), .ENTRIES(128), .ID_BITS(8)) u_sweep_tenant (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .enable         (init_done),
    .now            (now),
    .age_strobe     (age_strobe),
    .age_entry      (age_count[19:13]),
    .under          (tenant_under),
    .stage_valid    (sweep_stage_valid),
    .stage_id       (sweep_stage_tenant),
    .read_request   (sweep_request[17:16]),
    .read_address   (tenant_sweep_address),
    .read_grant     (sweep_grant[17:16]),
    .read_data      (tenant_sweep_data),
    .write_busy     (tenant_write_busy),
    .access_waiting (tenant_access_waiting),
    .access_entry   (access_address[6:0]),
    .mark_enable    (tenant_mark_enable),
    .mark_address   (tenant_mark_address),
    .gap_request    (gap_request[17:16]),
    .react_valid    (react_tenant_valid),
    .react_id       (react_tenant)
  );

  // Core side of bus accesses
  sch_mem_access u_mem_access (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .access_request     (access_request),
    .access_bank        (access_bank),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_word        (access_word),
    .access_grant       (access_grant),
    .leaf_state_data    (leaf_state_data),
    .leaf_config_data   (leaf_config_data),
    .tenant_state_data  (tenant_state_data),
    .tenant_config_data (tenant_config_data),
    .write_valid        (stage_valid[7]),
    .write_leaf         (stage_leaf[7]),
    .write_tenant       (stage_leaf[7][TENANT_SHIFT +: 8]),
    .leaf_write_word    (leaf_write_word),
    .tenant_write_word  (tenant_write_word),
    .port_config_data   (port_config_data),
    .port_state_data    (port_state_data),
    .port_config_write  (port_config_write),
    .port_config_port   (port_config_port),
    .cfg_leaf_valid     (cfg_leaf_valid),
    .cfg_leaf           (cfg_leaf),
    .cfg_leaf_band      (cfg_leaf_band),
    .cfg_leaf_borrow    (cfg_leaf_borrow),
    .cfg_tenant_valid   (cfg_tenant_valid),
    .cfg_tenant         (cfg_tenant),
    .cfg_tenant_port    (cfg_tenant_port),
    .cfg_tenant_borrow  (cfg_tenant_borrow)
  );

  // Status bus at E8 and departure counts at E3
  assign upd_valid    = stage_valid[8];
  assign upd_leaf     = stage_leaf[8];
  assign upd_tenant   = stage_leaf[8][TENANT_SHIFT +: 8];
  assign upd_port     = stage_port[8];
  assign count_valid  = stage_valid[3];
  assign count_port   = stage_port[3];
  assign count_length = e3_length;

  // Errors are decoded on the bus side
  assign mem_error = 1'b0;

endmodule
