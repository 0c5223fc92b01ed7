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
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

endmodule
