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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

endmodule
