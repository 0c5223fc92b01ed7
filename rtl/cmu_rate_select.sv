// Global level input register and the refill rates it selects for each queue index.
module cmu_rate_select
  import cmu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [2*CLASSES-1:0]                        glb_level,
  input  logic [CLASSES-1:0][QUEUE_W-1:0]             queue_map,
  input  logic [2:0][3:0][RATE_W-1:0]                 rate_table,     // [queue level][global level]
  output logic [QUEUES_PER_PORT-1:0][CLASSES-1:0]     class_mask,
  output logic [QUEUES_PER_PORT-1:0][2:0][RATE_W-1:0] level_rate
);

  logic [CLASSES-1:0][1:0]         class_level;
  logic [QUEUES_PER_PORT-1:0][1:0] queue_global;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_level <= '0;
    end else begin
      class_level <= glb_level;
    end
  end

  // HIGHEST GLOBAL LEVEL PER QUEUE
  // The maximum of 2-bit levels is taken bit by bit to keep the tree shallow.
  always_comb begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      logic any_high;
      logic any_three;
      logic any_one;
      any_high = 1'b0;
      any_three = 1'b0;
      any_one = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        class_mask[q][c] = (queue_map[c] == QUEUE_W'(q));
        any_high = any_high | (class_mask[q][c] & class_level[c][1]);
        any_three = any_three | (class_mask[q][c] & class_level[c][1] & class_level[c][0]);
        any_one = any_one | (class_mask[q][c] & class_level[c][0]);
      end
      queue_global[q] = {any_high, any_high ? any_three : any_one};
    end
  end

  // RATE PER QUEUE LEVEL
  always_comb begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      for (int v = 0; v < 3; v++) begin
        level_rate[q][v] = rate_table[v][queue_global[q]];
      end
    end
  end

endmodule
