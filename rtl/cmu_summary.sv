// Per-class count of congested queues over the eight ports, weighted 1 and 8 by level.
module cmu_summary
  import cmu_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic [PART_PORTS-1:0][QUEUES_PER_PORT-1:0][LEVEL_W-1:0] level,
  input  logic [CLASSES-1:0][QUEUE_W-1:0]                       queue_map,
  output logic [CLASSES*CNT_W-1:0]                              sum_tc_count
);

  logic [CLASSES-1:0][CNT_W-1:0] count;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [3:0] congested;
      logic [3:0] severe;
      congested = '0;
      severe = '0;
      for (int l = 0; l < PART_PORTS; l++) begin
        congested = congested + 4'(level[l][queue_map[c]] == 2'd1);
        severe = severe + 4'(level[l][queue_map[c]] == 2'd2);
      end
      count[c] = CNT_W'(congested) + {severe[3:0], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_tc_count <= '0;
    end else begin
      sum_tc_count <= count;
    end
  end

endmodule
