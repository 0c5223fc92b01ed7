// Sizes and field positions shared by every unit of the block.
package cmu_pkg;

  // SIZING
  localparam int QUEUES_PER_PORT = 8;   // tracked queues per port, accepted range 3 to 8
  localparam int PORTS = 32;
  localparam int PARTITIONS = 4;
  localparam int PART_PORTS = 8;
  localparam int CLASSES = 8;
  localparam int BINS = 16;
  localparam int SOURCES = 4096;

  // EVENT FIELDS
  localparam int EVT_SRC_LO = 0;
  localparam int EVT_SRC_W = 12;
  localparam int EVT_TC_LO = 12;
  localparam int EVT_TC_W = 3;
  localparam int EVT_LAT_LO = 15;
  localparam int EVT_LAT_W = 24;
  localparam int EVT_DEPTH_LO = 39;
  localparam int EVT_DEPTH_W = 20;
  localparam int EVT_PORT_LO = 59;
  localparam int EVT_PORT_W = 5;

  // REPORT FIELDS
  localparam int RPT_W = 25;
  localparam int CNT_W = 7;

  // REGISTER RESPONSE STATUS
  localparam logic [1:0] RSP_OK = 2'd0;
  localparam logic [1:0] RSP_RETRY = 2'd1;
  localparam logic [1:0] RSP_ERROR = 2'd2;

endpackage
