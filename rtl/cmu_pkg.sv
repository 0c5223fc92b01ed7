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

  // PARTITION DATAPATH
  localparam int QUEUE_W = 3;           // queue index, also for map entries
  localparam int HIST_ADDR_W = 7;
  localparam int HIST_WORD_W = 64;
  localparam int ACC_W = 27;
  localparam int AVG_W = 20;
  localparam int LEVEL_W = 2;
  localparam int RATE_W = 10;
  localparam int BUCKET_W = 8;
  localparam int LOG_ADDR_W = 8;
  localparam int LOG_RECORDS = 256;
  localparam int LOG_TIME_W = 36;
  localparam int READ_WAIT = 64;        // cycles a readout waits for a free read slot

endpackage
