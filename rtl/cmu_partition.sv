// One partition: eight ports of event ingest, histograms, depth estimators, pacers, reports, log and BIST.
module cmu_partition
  import cmu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,      // synchronous, from the top

  // PORT SIDE
  input  logic [7:0]   port_evt_valid,
  input  logic [511:0] port_evt_data,
  output logic [127:0] port_credit,

  // SUMMARY TO TOP
  output logic [55:0]  sum_tc_count,
  output logic         sum_rpt_valid,
  output logic [24:0]  sum_rpt_data,
  input  logic         sum_rpt_ready,
  input  logic [15:0]  glb_level,

  // REGISTER BUS
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [11:0]  reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [1:0]   reg_rsp_status,
  output logic [31:0]  reg_rsp_rdata,

  // BIST
  input  logic         bist_run,
  output logic         bist_done,
  output logic [9:0]   bist_fail,

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic                                                   func_rst_n;
  logic                                                   held;
  logic                                                   bist_active;

  logic [PART_PORTS-1:0]                                  evt_valid;
  logic [PART_PORTS-1:0][63:0]                            evt_data;

  logic [CLASSES-1:0][QUEUE_W-1:0]                        queue_map;
  logic [15:0]                                            log_period;
  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l1_on;
  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l1_off;
  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l2_on;
  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l2_off;
  logic [QUEUES_PER_PORT-1:0][2:0]                        weight;
  logic [2:0][3:0][RATE_W-1:0]                            rate_table;
  logic [QUEUES_PER_PORT-1:0][CLASSES-1:0]                class_mask;
  logic [QUEUES_PER_PORT-1:0][2:0][RATE_W-1:0]            level_rate;

  logic [PART_PORTS-1:0][QUEUES_PER_PORT-1:0][AVG_W-1:0]   average;
  logic [PART_PORTS-1:0][QUEUES_PER_PORT-1:0][LEVEL_W-1:0] level;
  logic [PART_PORTS-1:0]                                  candidate;
  logic [PART_PORTS-1:0][LEVEL_W-1:0]                     candidate_level;
  logic [PART_PORTS-1:0][EVT_SRC_W-1:0]                   evt_source;
  logic [PART_PORTS-1:0][EVT_TC_W-1:0]                    evt_class;
  logic [PART_PORTS-1:0][EVT_PORT_W-1:0]                  evt_ingress;

  logic [PART_PORTS-1:0]                                  hist_clear;
  logic [PART_PORTS-1:0]                                  hist_req;
  logic [HIST_ADDR_W-1:0]                                 hist_word;
  logic [PART_PORTS-1:0]                                  hist_grant;
  logic [PART_PORTS-1:0][HIST_WORD_W-1:0]                 hist_data;

  logic [1:0]                                             log_release;
  logic [1:0]                                             log_frozen;
  logic                                                   log_write_bank;
  logic [LOG_ADDR_W:0]                                    log_write_count;
  logic [31:0]                                            log_dropped;
  logic                                                   log_req;
  logic                                                   log_bank;
  logic [LOG_ADDR_W-1:0]                                  log_record;
  logic                                                   log_grant;
  logic [63:0]                                            log_data;

  logic [9:0]                                             ram_done;
  logic [9:0]                                             ram_fail;

  // SCAN
  // Chains are stitched after synthesis, so the scan pins have no function here.
  assign scan_out = '0;

  // BIST AND FUNCTIONAL RESET
  cmu_part_bist u_bist (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .bist_run    (bist_run),
    .bist_active (bist_active),
    .ram_done    (ram_done),
    .ram_fail    (ram_fail),
    .func_rst_n  (func_rst_n),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  assign held = ~func_rst_n | bist_active;

  // INGEST
  cmu_ingest u_ingest (
    .clk            (clk_core),
    .rst_n          (func_rst_n),
    .port_evt_valid (port_evt_valid),
    .port_evt_data  (port_evt_data),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data)
  );

  // PORTS
  for (genvar l = 0; l < PART_PORTS; l++) begin : g_port
    assign evt_source[l] = evt_data[l][EVT_SRC_LO +: EVT_SRC_W];
    assign evt_class[l] = evt_data[l][EVT_TC_LO +: EVT_TC_W];
    assign evt_ingress[l] = evt_data[l][EVT_PORT_LO +: EVT_PORT_W];

    cmu_port u_port (
      .clk             (clk_core),
      .rst_n           (func_rst_n),
      .core_rst_n      (rst_core_n),
      .scan_en         (scan_en),
      .evt_valid       (evt_valid[l]),
      .evt_class       (evt_class[l]),
      .evt_latency     (evt_data[l][EVT_LAT_LO +: EVT_LAT_W]),
      .evt_depth       (evt_data[l][EVT_DEPTH_LO +: EVT_DEPTH_W]),
      .queue_map       (queue_map),
      .class_mask      (class_mask),
      .weight          (weight),
      .l1_on           (l1_on),
      .l1_off          (l1_off),
      .l2_on           (l2_on),
      .l2_off          (l2_off),
      .level_rate      (level_rate),
      .average         (average[l]),
      .level           (level[l]),
      .candidate       (candidate[l]),
      .candidate_level (candidate_level[l]),
      .credit          (port_credit[16*l +: 16]),
      .hist_clear      (hist_clear[l]),
      .readout_req     (hist_req[l]),
      .readout_word    (hist_word),
      .readout_grant   (hist_grant[l]),
      .readout_data    (hist_data[l]),
      .bist_run        (bist_active),
      .bist_done       (ram_done[l]),
      .bist_fail       (ram_fail[l])
    );
  end

  // GLOBAL LEVEL AND RATES
  cmu_rate_select u_rate_select (
    .clk        (clk_core),
    .rst_n      (func_rst_n),
    .glb_level  (glb_level),
    .queue_map  (queue_map),
    .rate_table (rate_table),
    .class_mask (class_mask),
    .level_rate (level_rate)
  );

  // SUMMARY AND REPORTS
  cmu_summary u_summary (
    .clk          (clk_core),
    .rst_n        (func_rst_n),
    .level        (level),
    .queue_map    (queue_map),
    .sum_tc_count (sum_tc_count)
  );

  cmu_report u_report (
    .clk             (clk_core),
    .rst_n           (func_rst_n),
    .candidate       (candidate),
    .candidate_level (candidate_level),
    .evt_source      (evt_source),
    .evt_class       (evt_class),
    .evt_ingress     (evt_ingress),
    .sum_rpt_valid   (sum_rpt_valid),
    .sum_rpt_data    (sum_rpt_data),
    .sum_rpt_ready   (sum_rpt_ready)
  );

  // OCCUPANCY LOG
  cmu_log u_log (
    .clk            (clk_core),
    .rst_n          (func_rst_n),
    .core_rst_n     (rst_core_n),
    .scan_en        (scan_en),
    .average        (average),
    .level          (level),
    .log_period     (log_period),
    .release_bank   (log_release),
    .frozen         (log_frozen),
    .write_bank     (log_write_bank),
    .write_count    (log_write_count),
    .dropped        (log_dropped),
    .readout_req    (log_req),
    .readout_bank   (log_bank),
    .readout_record (log_record),
    .readout_grant  (log_grant),
    .readout_data   (log_data),
    .bist_run       (bist_active),
    .bist_done      (ram_done[9:8]),
    .bist_fail      (ram_fail[9:8])
  );

  // REGISTERS
  cmu_part_regs u_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .held            (held),
    .scan_en         (scan_en),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_status  (reg_rsp_status),
    .reg_rsp_rdata   (reg_rsp_rdata),
    .queue_map       (queue_map),
    .log_period      (log_period),
    .l1_on           (l1_on),
    .l1_off          (l1_off),
    .l2_on           (l2_on),
    .l2_off          (l2_off),
    .weight          (weight),
    .rate_table      (rate_table),
    .hist_clear      (hist_clear),
    .log_release     (log_release),
    .level           (level),
    .average         (average),
    .log_frozen      (log_frozen),
    .log_write_bank  (log_write_bank),
    .log_write_count (log_write_count),
    .log_dropped     (log_dropped),
    .hist_req        (hist_req),
    .hist_word       (hist_word),
    .hist_grant      (hist_grant),
    .hist_data       (hist_data),
    .log_req         (log_req),
    .log_bank        (log_bank),
    .log_record      (log_record),
    .log_grant       (log_grant),
    .log_data        (log_data)
  );

endmodule
