// One port's histogram, tracked queues, pacers and credit word.
module cmu_port
  import cmu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           core_rst_n,
  input  logic                                           scan_en,

  // EVENT FROM INGEST
  input  logic                                           evt_valid,
  input  logic [EVT_TC_W-1:0]                            evt_class,
  input  logic [EVT_LAT_W-1:0]                           evt_latency,
  input  logic [EVT_DEPTH_W-1:0]                         evt_depth,

  // CONFIGURATION
  input  logic [CLASSES-1:0][QUEUE_W-1:0]                queue_map,
  input  logic [QUEUES_PER_PORT-1:0][CLASSES-1:0]        class_mask,
  input  logic [QUEUES_PER_PORT-1:0][2:0]                weight,
  input  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]          l1_on,
  input  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]          l1_off,
  input  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]          l2_on,
  input  logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]          l2_off,
  input  logic [QUEUES_PER_PORT-1:0][2:0][RATE_W-1:0]    level_rate,

  // QUEUE STATE AND PACING
  output logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]          average,
  output logic [QUEUES_PER_PORT-1:0][LEVEL_W-1:0]        level,
  output logic                                           candidate,
  output logic [LEVEL_W-1:0]                             candidate_level,
  output logic [2*CLASSES-1:0]                           credit,

  // HISTOGRAM CONTROL AND READOUT
  input  logic                                           hist_clear,
  input  logic                                           readout_req,
  input  logic [HIST_ADDR_W-1:0]                         readout_word,
  output logic                                           readout_grant,
  output logic [HIST_WORD_W-1:0]                         readout_data,

  // BIST
  input  logic                                           bist_run,
  output logic                                           bist_done,
  output logic                                           bist_fail
);

  logic [QUEUE_W-1:0]                evt_queue;
  logic [QUEUES_PER_PORT-1:0][1:0]   units;

  assign evt_queue = queue_map[evt_class];

  // REPORT CANDIDATE
  // The level seen here is the one before this event's sample is applied.
  assign candidate_level = level[evt_queue];
  assign candidate = evt_valid & (candidate_level != 2'd0);

  // HISTOGRAM
  cmu_histogram u_histogram (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .evt_valid     (evt_valid),
    .evt_class     (evt_class),
    .evt_latency   (evt_latency),
    .clear         (hist_clear),
    .readout_req   (readout_req),
    .readout_word  (readout_word),
    .readout_grant (readout_grant),
    .readout_data  (readout_data),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // TRACKED QUEUES
  for (genvar q = 0; q < QUEUES_PER_PORT; q++) begin : g_queue
    cmu_estimator u_estimator (
      .clk          (clk),
      .rst_n        (rst_n),
      .sample_valid (evt_valid && evt_queue == QUEUE_W'(q)),
      .sample       (evt_depth),
      .weight       (weight[q]),
      .l1_on        (l1_on[q]),
      .l1_off       (l1_off[q]),
      .l2_on        (l2_on[q]),
      .l2_off       (l2_off[q]),
      .average      (average[q]),
      .level        (level[q])
    );

    cmu_pacer u_pacer (
      .clk        (clk),
      .rst_n      (rst_n),
      .level      (level[q]),
      .level_rate (level_rate[q]),
      .units      (units[q])
    );
  end

  // CREDIT WORD
  cmu_credit u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .units      (units),
    .class_mask (class_mask),
    .credit     (credit)
  );

endmodule
