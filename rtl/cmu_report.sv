// Report candidates of the eight ports and the one report held toward the top.
module cmu_report
  import cmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // CANDIDATES FROM THE PORTS
  input  logic [PART_PORTS-1:0]                 candidate,
  input  logic [PART_PORTS-1:0][LEVEL_W-1:0]    candidate_level,
  input  logic [PART_PORTS-1:0][EVT_SRC_W-1:0]  evt_source,
  input  logic [PART_PORTS-1:0][EVT_TC_W-1:0]   evt_class,
  input  logic [PART_PORTS-1:0][EVT_PORT_W-1:0] evt_ingress,

  // REPORT TO THE TOP
  output logic                                  sum_rpt_valid,
  output logic [RPT_W-1:0]                      sum_rpt_data,
  input  logic                                  sum_rpt_ready
);

  localparam int CAND_W = LEVEL_W + EVT_PORT_W + EVT_TC_W + EVT_SRC_W;

  logic [PART_PORTS-1:0]             held;
  logic [PART_PORTS-1:0][CAND_W-1:0] held_data;
  logic [2:0]                        pointer;
  logic [2:0]                        report_port;

  logic       taken;
  logic       load;
  logic [2:0] start_next;
  logic [2:0] pick_idle;
  logic [2:0] pick_next;
  logic       any_held;
  logic [2:0] pick;

  assign report_port = sum_rpt_data[22:20];
  assign taken = sum_rpt_valid & sum_rpt_ready;
  assign any_held = |held;
  assign start_next = report_port + 3'd1;

  // ROUND ROBIN
  // Both starting points are searched ahead of sum_rpt_ready, which only picks the result.
  always_comb begin
    pick_idle = pointer;
    pick_next = start_next;
    for (int k = PART_PORTS - 1; k >= 0; k--) begin
      if (held[pointer + 3'(k)]) begin
        pick_idle = pointer + 3'(k);
      end
      if (held[start_next + 3'(k)]) begin
        pick_next = start_next + 3'(k);
      end
    end
  end

  assign pick = taken ? pick_next : pick_idle;
  assign load = (~sum_rpt_valid | taken) & any_held;

  // CANDIDATES
  // A newer candidate replaces an older one, also when the older one leaves in this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int l = 0; l < PART_PORTS; l++) begin
        if (candidate[l]) begin
          held[l] <= 1'b1;
        end else if (load && pick == 3'(l)) begin
          held[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PART_PORTS; l++) begin
      if (candidate[l]) begin
        held_data[l] <= {candidate_level[l], evt_ingress[l], evt_class[l], evt_source[l]};
      end
    end
  end

  // REPORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_rpt_valid <= 1'b0;
      sum_rpt_data <= '0;
      pointer <= '0;
    end else begin
      if (taken) begin
        pointer <= start_next;
      end
      if (load) begin
        sum_rpt_valid <= 1'b1;
        sum_rpt_data <= {held_data[pick][CAND_W-1 -: LEVEL_W], pick,
                         held_data[pick][CAND_W-LEVEL_W-1:0]};
      end else if (taken) begin
        sum_rpt_valid <= 1'b0;
      end
    end
  end

endmodule
