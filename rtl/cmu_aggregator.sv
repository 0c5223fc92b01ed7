// Congestion aggregator that sets the global level per class and chooses reports for decisions.
module cmu_aggregator
  import cmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,            // BIST running

  // PARTITION SUMMARIES
  input  logic [223:0] tc_count,        // partition p at 56p, class c at 7c within it
  input  logic [3:0]   rpt_valid,
  input  logic [99:0]  rpt_data,        // partition p at 25p
  output logic [3:0]   rpt_ready,

  // GLOBAL LEVEL
  input  logic [215:0] cfg_glb_on,      // level n of class c at 9(8n+c)
  input  logic [215:0] cfg_glb_off,
  output logic [15:0]  glb_level,
  output logic [71:0]  glb_sum,

  // DECISIONS
  input  logic         grant_slot,      // the cycle before a source-table read slot
  input  logic         entry_free,
  input  logic         tbl_initialized,
  output logic         dec_valid,
  output logic [11:0]  dec_src,
  output logic [2:0]   dec_tc,
  output logic [4:0]   dec_port,
  output logic [1:0]   dec_level
);

  logic [7:0]       count_west [8];     // partitions 0 and 1
  logic [7:0]       count_east [8];     // partitions 2 and 3
  logic [5:0]       above [8];          // sum at or above on and off of levels 1 to 3
  logic [1:0]       level_next [8];

  // COUNT INPUT REGISTERS
  // The counts of the two partitions on each side are added before the input
  // register, which leaves one carry chain for the compares that follow.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n || hold) begin
        count_west[c] <= 8'd0;
        count_east[c] <= 8'd0;
      end else begin
        count_west[c] <= 8'(tc_count[7 * c +: 7]) + 8'(tc_count[56 + 7 * c +: 7]);
        count_east[c] <= 8'(tc_count[112 + 7 * c +: 7]) + 8'(tc_count[168 + 7 * c +: 7]);
      end
    end
  end

  // SUM AND HYSTERESIS
  // Each threshold is compared as the carry out of west plus east minus the
  // threshold.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic at_least(
    input logic [7:0] west,
    input logic [7:0] east,
    input logic [8:0] threshold
  );
    logic [10:0] total;             // only the top bit is needed
    total = 11'(west) + 11'(east) + {2'b01, ~threshold} + 11'd1;
    return total[10];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int n = 0; n < 3; n++) begin
        above[c][2 * n] = at_least(count_west[c], count_east[c], cfg_glb_on[9 * (8 * n + c) +: 9]);
        above[c][2 * n + 1] = at_least(count_west[c], count_east[c], cfg_glb_off[9 * (8 * n + c) +: 9]);
      end
      if (above[c][4] || (glb_level[2 * c +: 2] == 2'd3 && above[c][5])) begin
        level_next[c] = 2'd3;
      end else if (above[c][2] || (glb_level[2 * c +: 2] >= 2'd2 && above[c][3])) begin
        level_next[c] = 2'd2;
      end else if (above[c][0] || (glb_level[2 * c +: 2] >= 2'd1 && above[c][1])) begin
        level_next[c] = 2'd1;
      end else begin
        level_next[c] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n || hold) begin
        glb_level[2 * c +: 2] <= 2'd0;
      end else begin
        glb_level[2 * c +: 2] <= level_next[c];
      end
    end
  end

  // The sums are kept for readout only, a cycle behind the levels.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n || hold) begin
        glb_sum[9 * c +: 9] <= 9'd0;
      end else begin
        glb_sum[9 * c +: 9] <= 9'(count_west[c]) + 9'(count_east[c]);
      end
    end
  end

  // REPORT SKIDS
  // Ready is registered, so it is computed from the fill after this cycle and
  // leaves room for the report that may arrive while it is still high.
  logic [RPT_W-1:0] skid [4][2];
  logic [1:0]       skid_count [4];
  logic [3:0]       skid_write;         // entry written next
  logic [3:0]       skid_read;          // entry offered
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [1:0]       fill_next [4];
  logic [3:0]       waiting;            // skid holds a report

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      push[p] = rpt_valid[p] & rpt_ready[p];
      fill_next[p] = skid_count[p] + {1'b0, push[p]} - {1'b0, pop[p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n || hold) begin
        skid_count[p] <= 2'd0;
        skid_write[p] <= 1'b0;
        skid_read[p] <= 1'b0;
        waiting[p] <= 1'b0;
        rpt_ready[p] <= 1'b0;
      end else begin
        skid_count[p] <= fill_next[p];
        skid_write[p] <= skid_write[p] ^ push[p];
        skid_read[p] <= skid_read[p] ^ pop[p];
        waiting[p] <= (fill_next[p] != 2'd0);
        rpt_ready[p] <= (fill_next[p] <= 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (push[p]) begin
        skid[p][skid_write[p]] <= rpt_data[25 * p +: 25];
      end
    end
  end

  // ROUND-ROBIN GRANT
  // The pointer is one-hot and the report data is selected by an AND-OR of
  // the one-hot grant, which keeps the path to the table short.
  logic [3:0]       first;              // partition served first
  logic [3:0]       chosen;
  logic             grant;
  logic [RPT_W-1:0] head [4];
  logic [RPT_W-1:0] offered;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      chosen[p] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic passed;
        passed = 1'b0;
        for (int j = k; j < k + 4; j++) begin
          if (j % 4 == p) begin
            break;
          end
          passed = passed | waiting[j % 4];
        end
        chosen[p] = chosen[p] | (first[k] & ~passed & waiting[p]);
      end
    end
  end

  assign grant = grant_slot & entry_free & tbl_initialized & ~hold & (waiting != 4'd0);
  assign pop = chosen & {4{grant}};

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      first <= 4'b0001;
    end else if (grant) begin
      first <= {chosen[2:0], chosen[3]};
    end
  end

  always_comb begin
    offered = '0;
    for (int p = 0; p < 4; p++) begin
      head[p] = skid[p][skid_read[p]];
      offered = offered | (head[p] & {RPT_W{chosen[p]}});
    end
  end

  assign dec_valid = grant;
  assign dec_src = offered[11:0];
  assign dec_tc = offered[14:12];
  assign dec_port = offered[19:15];
  assign dec_level = offered[24:23];

endmodule
