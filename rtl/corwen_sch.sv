// Corwen-SCH egress scheduler

module corwen_sch #(
  parameter int LEAVES = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        event_valid,
  input  logic [15:0] event_data,
  output logic        event_ready,

  input  logic        depart_valid,
  input  logic [31:0] depart_data,

  input  logic [3:0]  pause,

  output logic        grant_valid,
  output logic [13:0] grant_data,
  input  logic        grant_credit,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int GROUPS = LEAVES / 64;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_sync_n;
  logic hrst_sync_n;

  sch_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  sch_reset_sync u_rst_sync_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hrst_sync_n)
  );

  // Core reset at the north pins, apart from the core's reset tree
  logic port_rst_sync_n;

  sch_reset_sync u_rst_sync_ports (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (port_rst_sync_n)
  );

  // Core reset as the fabric side sees it
  logic core_rst_hclk_n;

  sch_reset_sync u_rst_sync_core_hclk (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_hclk_n)
  );

  // Datapath signals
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
  logic              mem_req;
  logic              mem_write;
  logic [15:0]       mem_addr;
  logic [31:0]       mem_wdata;
  logic              mem_ack;
  logic [31:0]       mem_rdata;
  logic              mem_error;

  // Control signals
  logic              running;
  logic              running_gated;
  logic              start;
  logic              grant_run;
  logic [23:0]       now;
  logic [2:0]        weight_leaf;
  logic [2:0]        weight_tenant;
  logic [2:0]        weight_port;
  logic [7:0]        credit_init;
  logic [7:0]        credit;
  logic              credit_ok;
  logic              withhold_due;
  logic              grant_fire;
  logic              time_load;
  logic [23:0]       time_value;
  logic              count_clear;
  logic [3:0]        counter_address;
  logic [31:0]       counter_data;

  logic [LEAVES-1:0]   leaf_under;
  logic [255:0]        tenant_under;
  logic [LEAVES-1:0]   eligible;
  logic [LEAVES-1:0]   borrowed;
  logic [2*LEAVES-1:0] band;
  logic [511:0]        tenant_port;
  logic [GROUPS-1:0]   group_backlogged;

  logic              event_taken;
  logic [10:0]       event_leaf;
  logic              event_set;

  // Departure datapath
  sch_datapath #(.LEAVES(LEAVES)) u_datapath (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .running            (running_gated),
    .now                (now),
    .weight_leaf        (weight_leaf),
    .weight_tenant      (weight_tenant),
    .weight_port        (weight_port),
    .depart_valid       (depart_valid),
    .depart_data        (depart_data),
    .leaf_under         (leaf_under),
    .tenant_under       (tenant_under),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .backlog_valid      (backlog_valid),
    .backlog_leaf       (backlog_leaf),
    .backlog_set        (backlog_set),
    .upd_valid          (upd_valid),
    .upd_leaf           (upd_leaf),
    .upd_leaf_under     (upd_leaf_under),
    .upd_tenant         (upd_tenant),
    .upd_tenant_under   (upd_tenant_under),
    .upd_port           (upd_port),
    .upd_port_under     (upd_port_under),
    .react_leaf_valid   (react_leaf_valid),
    .react_leaf         (react_leaf),
    .react_tenant_valid (react_tenant_valid),
    .react_tenant       (react_tenant),
    .react_port         (react_port),
    .cfg_leaf_valid     (cfg_leaf_valid),
    .cfg_leaf           (cfg_leaf),
    .cfg_leaf_band      (cfg_leaf_band),
    .cfg_leaf_borrow    (cfg_leaf_borrow),
    .cfg_tenant_valid   (cfg_tenant_valid),
    .cfg_tenant         (cfg_tenant),
    .cfg_tenant_port    (cfg_tenant_port),
    .cfg_tenant_borrow  (cfg_tenant_borrow),
    .withhold           (withhold),
    .queue_level        (queue_level),
    .count_valid        (count_valid),
    .count_port         (count_port),
    .count_length       (count_length),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .mem_error          (mem_error)
  );

  // Backlog events
  // The running state leaves the pin from the assertion of rst_n, and the intakes take it from the same gate, so
  // that the core takes no event, report or credit that the pins did not accept.
  assign running_gated = running & port_rst_sync_n;
  assign event_ready   = running_gated;

  sch_event_intake u_event_intake (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .running     (running_gated),
    .event_valid (event_valid),
    .event_data  (event_data),
    .taken       (event_taken),
    .leaf        (event_leaf),
    .set         (event_set)
  );

  logic        grant_valid_register;
  logic [13:0] grant_data_register;

  // Status flags and eligibility
  sch_status #(.LEAVES(LEAVES)) u_status (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .start              (start),
    .pause              (pause),
    .event_valid        (event_taken),
    .event_leaf         (event_leaf),
    .event_set          (event_set),
    .backlog_valid      (backlog_valid),
    .backlog_leaf       (backlog_leaf),
    .backlog_set        (backlog_set),
    .grant_valid        (grant_valid_register),
    .grant_leaf         (grant_data_register[10:0]),
    .upd_valid          (upd_valid),
    .upd_leaf           (upd_leaf),
    .upd_leaf_under     (upd_leaf_under),
    .upd_tenant         (upd_tenant),
    .upd_tenant_under   (upd_tenant_under),
    .upd_port           (upd_port),
    .upd_port_under     (upd_port_under),
    .react_leaf_valid   (react_leaf_valid),
    .react_leaf         (react_leaf),
    .react_tenant_valid (react_tenant_valid),
    .react_tenant       (react_tenant),
    .react_port         (react_port),
    .cfg_leaf_valid     (cfg_leaf_valid),
    .cfg_leaf           (cfg_leaf),
    .cfg_leaf_band      (cfg_leaf_band),
    .cfg_leaf_borrow    (cfg_leaf_borrow),
    .cfg_tenant_valid   (cfg_tenant_valid),
    .cfg_tenant         (cfg_tenant),
    .cfg_tenant_port    (cfg_tenant_port),
    .cfg_tenant_borrow  (cfg_tenant_borrow),
    .leaf_under         (leaf_under),
    .tenant_under       (tenant_under),
    .eligible           (eligible),
    .borrowed           (borrowed),
    .band               (band),
    .tenant_port        (tenant_port),
    .group_backlogged   (group_backlogged)
  );

  // Grant selection

  sch_selector #(.LEAVES(LEAVES)) u_selector (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .eligible         (eligible),
    .borrowed         (borrowed),
    .band             (band),
    .tenant_port      (tenant_port),
    .group_backlogged (group_backlogged),
    .grant_allowed    (grant_run & credit_ok & ~withhold_due),
    .grant_fire       (grant_fire),
    .grant_valid      (grant_valid_register),
    .grant_data       (grant_data_register)
  );

  // Clear the grant at the pins from the assertion of rst_n
  assign grant_valid = grant_valid_register & port_rst_sync_n;
  assign grant_data  = grant_data_register & {14{port_rst_sync_n}};

  sch_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .running      (running_gated),
    .start        (start),
    .credit_init  (credit_init),
    .grant_credit (grant_credit),
    .grant_fire   (grant_fire),
    .withhold     (withhold),
    .credit_ok    (credit_ok),
    .withhold_due (withhold_due),
    .credit       (credit)
  );

  // Bus side of the register interface
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  sch_ahb_slave #(.LEAVES(LEAVES)) u_ahb (
    .hclk            (hclk),
    .rst_n           (hrst_sync_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .core_ready      (init_done),
    .core_rst_n      (core_rst_hclk_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  // Core side of the register interface
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [31:0] access_read_data;

  sch_handshake_core u_handshake (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  sch_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .init_done        (init_done),
    .queue_level      (queue_level),
    .credit           (credit),
    .now              (now),
    .counter_data     (counter_data),
    .running          (running),
    .start            (start),
    .grant_run        (grant_run),
    .weight_leaf      (weight_leaf),
    .weight_tenant    (weight_tenant),
    .weight_port      (weight_port),
    .credit_init      (credit_init),
    .time_load        (time_load),
    .time_value       (time_value),
    .count_clear      (count_clear),
    .counter_address  (counter_address),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata)
  );

  sch_time_base u_time (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .load  (time_load),
    .value (time_value),
    .now   (now)
  );

  sch_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .clear        (count_clear),
    .grant_valid  (grant_valid_register),
    .grant_port   (grant_data_register[12:11]),
    .count_valid  (count_valid),
    .count_port   (count_port),
    .count_length (count_length),
    .read_address (counter_address),
    .read_data    (counter_data)
  );

endmodule
