// Telemetry and congestion management unit of the 32-port switch: four partitions around the top logic.
module genil_cmu
  import cmu_pkg::*;
#(
  parameter logic [5:0]  RING_NODE = 6'h05,       // node number on the register ring
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
)
(
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_ring,
  input  logic          rst_ring_n,

  // PORT EVENTS AND CREDIT PACING
  input  logic [31:0]   port_evt_valid,
  input  logic [2047:0] port_evt_data,
  output logic [511:0]  port_credit,

  // THROTTLE STREAM
  output logic          thr_valid,
  input  logic          thr_ready,
  output logic [127:0]  thr_data,

  // REGISTER RING
  input  logic          ring_in_valid,
  input  logic          ring_in_head,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_head,
  output logic [31:0]   ring_out_data,

  // TEST PORT
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,

  // SCAN
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]   scan_in,        // chains 64 to 71 are stitched by the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  // RESETS
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         tck_rst_n;
  logic [3:0]   part_rst_stage;
  logic [3:0]   part_rst_n;       // one copy per partition, two flops after the synchronizer

  cmu_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  cmu_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_n)
  );

  cmu_reset_sync u_tap_reset (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (tck_rst_n)
  );

  always_ff @(posedge clk_core) begin
    part_rst_stage <= {4{core_rst_n}};
    part_rst_n <= part_rst_stage;
  end

  // REGISTER RING AND CROSSING
  logic         ring_req_valid;
  logic         ring_req_write;
  logic [15:0]  ring_req_addr;
  logic [31:0]  ring_req_wdata;
  logic         ring_rsp_valid;
  logic [1:0]   ring_rsp_status;
  logic [31:0]  ring_rsp_rdata;
  logic         core_req_valid;
  logic         core_req_write;
  logic [15:0]  core_req_addr;
  logic [31:0]  core_req_wdata;
  logic         core_rsp_valid;
  logic [1:0]   core_rsp_status;
  logic [31:0]  core_rsp_rdata;

  cmu_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk        (clk_ring),
    .rst_n      (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_head    (ring_in_head),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_head   (ring_out_head),
    .out_data   (ring_out_data),
    .req_valid  (ring_req_valid),
    .req_write  (ring_req_write),
    .req_addr   (ring_req_addr),
    .req_wdata  (ring_req_wdata),
    .rsp_valid  (ring_rsp_valid),
    .rsp_status (ring_rsp_status),
    .rsp_rdata  (ring_rsp_rdata)
  );

  cmu_reg_crossing u_crossing (
    .clk_ring        (clk_ring),
    .ring_rst_n      (ring_rst_n),
    .ring_req_valid  (ring_req_valid),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_status (ring_rsp_status),
    .ring_rsp_rdata  (ring_rsp_rdata),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_status (core_rsp_status),
    .core_rsp_rdata  (core_rsp_rdata)
  );

  // REGISTER FABRIC
  logic [3:0]   part_req_valid;
  logic [3:0]   part_req_write;
  logic [47:0]  part_req_addr;
  logic [127:0] part_req_wdata;
  logic [3:0]   part_rsp_valid;
  logic [7:0]   part_rsp_status;
  logic [127:0] part_rsp_rdata;
  logic         tbl_req;
  logic [11:0]  tbl_src;
  logic         tbl_half;
  logic         tbl_rsp_valid;
  logic         tbl_rsp_retry;
  logic [31:0]  tbl_rsp_data;
  logic [14:0]  cfg_holdoff;
  logic [14:0]  cfg_quiet;
  logic         cfg_sweep;
  logic [23:0]  cfg_rate_step;
  logic [7:0]   cfg_rate_up;
  logic [215:0] cfg_glb_on;
  logic [215:0] cfg_glb_off;
  logic         tbl_initialized;
  logic [8:0]   free_entries;
  logic [15:0]  glb_level;
  logic [71:0]  glb_sum;
  logic         count_decision;
  logic         count_message;
  logic         count_suppressed;
  logic         bist_run;
  logic         bist_done;
  logic [42:0]  bist_fail;

  cmu_reg_fabric u_fabric (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bist_run         (bist_run),
    .bist_done        (bist_done),
    .req_valid        (core_req_valid),
    .req_write        (core_req_write),
    .req_addr         (core_req_addr),
    .req_wdata        (core_req_wdata),
    .rsp_valid        (core_rsp_valid),
    .rsp_status       (core_rsp_status),
    .rsp_rdata        (core_rsp_rdata),
    .part_req_valid   (part_req_valid),
    .part_req_write   (part_req_write),
    .part_req_addr    (part_req_addr),
    .part_req_wdata   (part_req_wdata),
    .part_rsp_valid   (part_rsp_valid),
    .part_rsp_status  (part_rsp_status),
    .part_rsp_rdata   (part_rsp_rdata),
    .tbl_req          (tbl_req),
    .tbl_src          (tbl_src),
    .tbl_half         (tbl_half),
    .tbl_rsp_valid    (tbl_rsp_valid),
    .tbl_rsp_retry    (tbl_rsp_retry),
    .tbl_rsp_data     (tbl_rsp_data),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_quiet        (cfg_quiet),
    .cfg_sweep        (cfg_sweep),
    .cfg_rate_step    (cfg_rate_step),
    .cfg_rate_up      (cfg_rate_up),
    .cfg_glb_on       (cfg_glb_on),
    .cfg_glb_off      (cfg_glb_off),
    .tbl_initialized  (tbl_initialized),
    .free_entries     (free_entries),
    .glb_level        (glb_level),
    .glb_sum          (glb_sum),
    .count_decision   (count_decision),
    .count_message    (count_message),
    .count_suppressed (count_suppressed)
  );

  // AGGREGATION AND DECISIONS
  logic [223:0] sum_tc_count;
  logic [3:0]   sum_rpt_valid;
  logic [99:0]  sum_rpt_data;
  logic [3:0]   sum_rpt_ready;
  logic         grant_slot;
  logic         entry_free;
  logic         dec_valid;
  logic [11:0]  dec_src;
  logic [2:0]   dec_tc;
  logic [4:0]   dec_port;
  logic [1:0]   dec_level;

  cmu_aggregator u_aggregator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .hold            (bist_run),
    .tc_count        (sum_tc_count),
    .rpt_valid       (sum_rpt_valid),
    .rpt_data        (sum_rpt_data),
    .rpt_ready       (sum_rpt_ready),
    .cfg_glb_on      (cfg_glb_on),
    .cfg_glb_off     (cfg_glb_off),
    .glb_level       (glb_level),
    .glb_sum         (glb_sum),
    .grant_slot      (grant_slot),
    .entry_free      (entry_free),
    .tbl_initialized (tbl_initialized),
    .dec_valid       (dec_valid),
    .dec_src         (dec_src),
    .dec_tc          (dec_tc),
    .dec_port        (dec_port),
    .dec_level       (dec_level)
  );

  // SOURCE TABLE AND THROTTLE QUEUE
  logic         reserve;
  logic         release_entry;
  logic         msg_valid;
  logic [61:0]  msg_data;
  logic [2:0]   top_bist_done;
  logic [2:0]   top_bist_fail;

  cmu_source_table u_table (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .hold             (bist_run),
    .scan_en          (scan_en),
    .grant_slot       (grant_slot),
    .initialized      (tbl_initialized),
    .dec_valid        (dec_valid),
    .dec_src          (dec_src),
    .dec_tc           (dec_tc),
    .dec_port         (dec_port),
    .dec_level        (dec_level),
    .entry_free       (entry_free),
    .reserve          (reserve),
    .release_entry    (release_entry),
    .msg_valid        (msg_valid),
    .msg_data         (msg_data),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_quiet        (cfg_quiet),
    .cfg_sweep        (cfg_sweep),
    .cfg_rate_step    (cfg_rate_step),
    .cfg_rate_up      (cfg_rate_up),
    .rd_req           (tbl_req),
    .rd_src           (tbl_src),
    .rd_half          (tbl_half),
    .rd_rsp_valid     (tbl_rsp_valid),
    .rd_rsp_retry     (tbl_rsp_retry),
    .rd_rsp_data      (tbl_rsp_data),
    .count_decision   (count_decision),
    .count_suppressed (count_suppressed),
    .bist_run         (bist_run),
    .bist_done        (top_bist_done[1:0]),
    .bist_fail        (top_bist_fail[1:0])
  );

  cmu_throttle_queue u_queue (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .hold          (bist_run),
    .scan_en       (scan_en),
    .reserve       (reserve),
    .release_entry (release_entry),
    .entry_free    (entry_free),
    .free_entries  (free_entries),
    .msg_valid     (msg_valid),
    .msg_data      (msg_data),
    .thr_valid     (thr_valid),
    .thr_ready     (thr_ready),
    .thr_data      (thr_data),
    .count_message (count_message),
    .bist_run      (bist_run),
    .bist_done     (top_bist_done[2]),
    .bist_fail     (top_bist_fail[2])
  );

  // TEST PORT AND MEMORY BIST
  logic         bist_start;
  logic [3:0]   part_bist_done;
  logic [39:0]  part_bist_fail;

  cmu_tap #(
    .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
  ) u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tck_rst_n),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  cmu_bist_seq u_bist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start_level (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_run    (bist_run),
    .part_done   (part_bist_done),
    .part_fail   (part_bist_fail),
    .top_done    (top_bist_done),
    .top_fail    (top_bist_fail)
  );

  // PARTITIONS
  // Partition p serves ports 8p to 8p+7, with 0 south-west, 1 north-west, 2 south-east and 3 north-east.

  cmu_partition u_part0 (
    .clk_core       (clk_core),
    .rst_core_n     (part_rst_n[0]),
    .port_evt_valid (port_evt_valid[7:0]),
    .port_evt_data  (port_evt_data[511:0]),
    .port_credit    (port_credit[127:0]),
    .sum_tc_count   (sum_tc_count[55:0]),
    .sum_rpt_valid  (sum_rpt_valid[0]),
    .sum_rpt_data   (sum_rpt_data[24:0]),
    .sum_rpt_ready  (sum_rpt_ready[0]),
    .glb_level      (glb_level),
    .reg_req_valid  (part_req_valid[0]),
    .reg_req_write  (part_req_write[0]),
    .reg_req_addr   (part_req_addr[11:0]),
    .reg_req_wdata  (part_req_wdata[31:0]),
    .reg_rsp_valid  (part_rsp_valid[0]),
    .reg_rsp_status (part_rsp_status[1:0]),
    .reg_rsp_rdata  (part_rsp_rdata[31:0]),
    .bist_run       (bist_run),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[9:0]),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  cmu_partition u_part1 (
    .clk_core       (clk_core),
    .rst_core_n     (part_rst_n[1]),
    .port_evt_valid (port_evt_valid[15:8]),
    .port_evt_data  (port_evt_data[1023:512]),
    .port_credit    (port_credit[255:128]),
    .sum_tc_count   (sum_tc_count[111:56]),
    .sum_rpt_valid  (sum_rpt_valid[1]),
    .sum_rpt_data   (sum_rpt_data[49:25]),
    .sum_rpt_ready  (sum_rpt_ready[1]),
    .glb_level      (glb_level),
    .reg_req_valid  (part_req_valid[1]),
    .reg_req_write  (part_req_write[1]),
    .reg_req_addr   (part_req_addr[23:12]),
    .reg_req_wdata  (part_req_wdata[63:32]),
    .reg_rsp_valid  (part_rsp_valid[1]),
    .reg_rsp_status (part_rsp_status[3:2]),
    .reg_rsp_rdata  (part_rsp_rdata[63:32]),
    .bist_run       (bist_run),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[19:10]),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  cmu_partition u_part2 (
    .clk_core       (clk_core),
    .rst_core_n     (part_rst_n[2]),
    .port_evt_valid (port_evt_valid[23:16]),
    .port_evt_data  (port_evt_data[1535:1024]),
    .port_credit    (port_credit[383:256]),
    .sum_tc_count   (sum_tc_count[167:112]),
    .sum_rpt_valid  (sum_rpt_valid[2]),
    .sum_rpt_data   (sum_rpt_data[74:50]),
    .sum_rpt_ready  (sum_rpt_ready[2]),
    .glb_level      (glb_level),
    .reg_req_valid  (part_req_valid[2]),
    .reg_req_write  (part_req_write[2]),
    .reg_req_addr   (part_req_addr[35:24]),
    .reg_req_wdata  (part_req_wdata[95:64]),
    .reg_rsp_valid  (part_rsp_valid[2]),
    .reg_rsp_status (part_rsp_status[5:4]),
    .reg_rsp_rdata  (part_rsp_rdata[95:64]),
    .bist_run       (bist_run),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[29:20]),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  cmu_partition u_part3 (
    .clk_core       (clk_core),
    .rst_core_n     (part_rst_n[3]),
    .port_evt_valid (port_evt_valid[31:24]),
    .port_evt_data  (port_evt_data[2047:1536]),
    .port_credit    (port_credit[511:384]),
    .sum_tc_count   (sum_tc_count[223:168]),
    .sum_rpt_valid  (sum_rpt_valid[3]),
    .sum_rpt_data   (sum_rpt_data[99:75]),
    .sum_rpt_ready  (sum_rpt_ready[3]),
    .glb_level      (glb_level),
    .reg_req_valid  (part_req_valid[3]),
    .reg_req_write  (part_req_write[3]),
    .reg_req_addr   (part_req_addr[47:36]),
    .reg_req_wdata  (part_req_wdata[127:96]),
    .reg_rsp_valid  (part_rsp_valid[3]),
    .reg_rsp_status (part_rsp_status[7:6]),
    .reg_rsp_rdata  (part_rsp_rdata[127:96]),
    .bist_run       (bist_run),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[39:30]),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  assign scan_out[71:64] = 8'd0;

endmodule
