// Register fabric with the top registers, the partitions' register buses and source-table readout.
module cmu_reg_fabric
  import cmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_run,
  input  logic         bist_done,

  // ACCESS FROM THE CROSSING
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  output logic [1:0]   rsp_status,
  output logic [31:0]  rsp_rdata,

  // PARTITION REGISTER BUSES
  output logic [3:0]   part_req_valid,
  output logic [3:0]   part_req_write,
  output logic [47:0]  part_req_addr,
  output logic [127:0] part_req_wdata,
  input  logic [3:0]   part_rsp_valid,
  input  logic [7:0]   part_rsp_status,
  input  logic [127:0] part_rsp_rdata,

  // SOURCE-TABLE READOUT
  output logic         tbl_req,
  output logic [11:0]  tbl_src,
  output logic         tbl_half,
  input  logic         tbl_rsp_valid,
  input  logic         tbl_rsp_retry,
  input  logic [31:0]  tbl_rsp_data,

  // CONFIGURATION
  output logic [14:0]  cfg_holdoff,
  output logic [14:0]  cfg_quiet,
  output logic         cfg_sweep,
  output logic [23:0]  cfg_rate_step,
  output logic [7:0]   cfg_rate_up,
  output logic [215:0] cfg_glb_on,      // level n of class c at 9(8n+c)
  output logic [215:0] cfg_glb_off,

  // STATUS AND STATISTICS
  input  logic         tbl_initialized,
  input  logic [8:0]   free_entries,
  input  logic [15:0]  glb_level,
  input  logic [71:0]  glb_sum,
  input  logic         count_decision,
  input  logic         count_message,
  input  logic         count_suppressed
);

  localparam logic [23:0] ID_VALUE = 24'h434D01;
  localparam int          CFG_MISC = 5;          // HOLDOFF, QUIET, SWEEP, RATE_STEP, RATE_UP
  localparam int          CFG_GLB = 24;          // GLB_L1 to GLB_L3, eight classes each
  localparam int          CFG_REGS = CFG_MISC + CFG_GLB;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_PART,
    S_TABLE,
    S_ANSWER
  } state_t;

  state_t        state;
  logic          acc_write;
  logic [15:0]   acc_addr;
  logic [31:0]   acc_wdata;
  logic [1:0]    acc_part;
  logic          is_top;
  logic          is_part;
  logic          is_table;
  logic          top_known;
  logic          top_writable;
  logic [31:0]   top_rdata;
  logic [CFG_REGS-1:0] cfg_select;
  logic [CFG_REGS-1:0] cfg_load;        // one cycle ahead of the gated clock
  logic [CFG_REGS-1:0] cfg_clk;
  logic [1:0]    answer_status;
  logic [31:0]   answer_rdata;
  logic [3:0]    part_rsp_valid_q;
  logic [1:0]    part_rsp_status_q [4];
  logic [31:0]   part_rsp_rdata_q [4];
  logic [31:0]   decisions;
  logic [31:0]   messages;
  logic [31:0]   suppressed;
  logic [14:0]   holdoff_q;
  logic [14:0]   quiet_q;
  logic          sweep_q;
  logic [23:0]   rate_step_q;
  logic [7:0]    rate_up_q;
  logic [2:0]    glb_index;
  logic [4:0]    glb_select;
  logic [287:0]  glb_on_all;            // padded to 32 registers for the read index
  logic [287:0]  glb_off_all;

  // ADDRESS DECODE
  assign is_top = (acc_addr[15:12] == 4'h0);
  assign is_part = (acc_addr[15:12] >= 4'h1) && (acc_addr[15:12] <= 4'h4);
  assign is_table = (acc_addr[15:13] == 3'b100);
  assign glb_index = acc_addr[2:0];
  assign glb_select = acc_addr[4:0] - 5'h10;
  assign glb_on_all = {72'd0, cfg_glb_on};
  assign glb_off_all = {72'd0, cfg_glb_off};

  always_comb begin
    top_known = 1'b1;
    top_writable = 1'b0;
    top_rdata = 32'd0;
    cfg_select = '0;
    if (acc_addr[11:3] == 9'h000) begin
      case (acc_addr[2:0])
        3'd0: top_rdata = {ID_VALUE, 8'(QUEUES_PER_PORT)};
        3'd1: top_rdata = {20'd0, free_entries, bist_done, bist_run, tbl_initialized};
        3'd2: top_rdata = {17'd0, holdoff_q};
        3'd3: top_rdata = {17'd0, quiet_q};
        3'd4: top_rdata = {31'd0, sweep_q};
        3'd5: top_rdata = {8'd0, rate_step_q};
        3'd6: top_rdata = {24'd0, rate_up_q};
        default: top_known = 1'b0;
      endcase
      top_writable = (acc_addr[2:0] >= 3'd2) && (acc_addr[2:0] <= 3'd6);
      if (top_writable) begin
        cfg_select[5'(acc_addr[2:0]) - 5'd2] = 1'b1;
      end
    end else if (acc_addr[11:0] >= 12'h010 && acc_addr[11:0] <= 12'h027) begin
      top_rdata = {7'd0, glb_off_all[9 * glb_select +: 9], 7'd0, glb_on_all[9 * glb_select +: 9]};
      top_writable = 1'b1;
      cfg_select[5'(CFG_MISC) + glb_select] = 1'b1;
    end else if (acc_addr[11:0] == 12'h030) begin
      top_rdata = {16'd0, glb_level};
    end else if (acc_addr[11:3] == 9'h007) begin
      top_rdata = {23'd0, glb_sum[9 * glb_index +: 9]};
    end else if (acc_addr[11:0] == 12'h040) begin
      top_rdata = decisions;
    end else if (acc_addr[11:0] == 12'h041) begin
      top_rdata = messages;
    end else if (acc_addr[11:0] == 12'h042) begin
      top_rdata = suppressed;
    end else begin
      top_known = 1'b0;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      rsp_valid <= 1'b0;
      part_req_valid <= 4'd0;
      tbl_req <= 1'b0;
      cfg_load <= '0;
      answer_status <= RSP_OK;
    end else begin
      rsp_valid <= 1'b0;
      part_req_valid <= 4'd0;
      cfg_load <= '0;
      case (state)
        S_IDLE: begin
          if (req_valid) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          state <= S_ANSWER;
          if (bist_run) begin
            answer_status <= RSP_ERROR;
          end else if (is_top && top_known && (!acc_write || top_writable)) begin
            answer_status <= RSP_OK;
            if (acc_write) begin
              cfg_load <= cfg_select;
            end
          end else if (is_part) begin
            state <= S_PART;
            part_req_valid[acc_part] <= 1'b1;
          end else if (is_table && !acc_write) begin
            state <= S_TABLE;
            tbl_req <= 1'b1;
          end else begin
            answer_status <= RSP_ERROR;
          end
        end
        S_PART: begin
          if (bist_run) begin
            state <= S_ANSWER;
            answer_status <= RSP_ERROR;
          end else if (part_rsp_valid_q[acc_part]) begin
            state <= S_ANSWER;
            answer_status <= part_rsp_status_q[acc_part];
          end
        end
        S_TABLE: begin
          if (bist_run) begin
            state <= S_ANSWER;
            tbl_req <= 1'b0;
            answer_status <= RSP_ERROR;
          end else if (tbl_rsp_valid) begin
            state <= S_ANSWER;
            tbl_req <= 1'b0;
            answer_status <= tbl_rsp_retry ? RSP_RETRY : RSP_OK;
          end
        end
        default: begin
          state <= S_IDLE;
          rsp_valid <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE && req_valid) begin
      acc_write <= req_write;
      acc_addr <= req_addr;
      acc_wdata <= req_wdata;
      acc_part <= req_addr[13:12] - 2'd1;
    end
  end

  // Read data is zero for a write, an error and a retry.
  always_ff @(posedge clk) begin
    case (state)
      S_DECODE: begin
        answer_rdata <= (is_top && !acc_write && !bist_run) ? top_rdata : 32'd0;
      end
      S_PART: begin
        answer_rdata <= part_rsp_rdata_q[acc_part];
      end
      S_TABLE: begin
        answer_rdata <= tbl_rsp_retry ? 32'd0 : tbl_rsp_data;
      end
      default: begin
        answer_rdata <= answer_rdata;
      end
    endcase
  end

  assign rsp_status = answer_status;
  assign rsp_rdata = (answer_status == RSP_OK) ? answer_rdata : 32'd0;

  // PARTITION BUS STAGE
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (state == S_DECODE && acc_part == 2'(p)) begin
        part_req_write[p] <= acc_write;
        part_req_addr[12 * p +: 12] <= acc_addr[11:0];
        part_req_wdata[32 * p +: 32] <= acc_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_rsp_valid_q <= 4'd0;
    end else begin
      part_rsp_valid_q <= part_rsp_valid & {4{state == S_PART}};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (part_rsp_valid[p]) begin
        part_rsp_status_q[p] <= part_rsp_status[2 * p +: 2];
        part_rsp_rdata_q[p] <= part_rsp_rdata[32 * p +: 32];
      end
    end
  end

  // SOURCE-TABLE REQUEST
  assign tbl_src = acc_addr[12:1];
  assign tbl_half = acc_addr[0];

  // CONFIGURATION REGISTERS
  // Each register has its own clock gate. The gate stays open in reset so
  // that the synchronous reset loads the documented values.
  for (genvar k = 0; k < CFG_REGS; k++) begin : g_cfg_gate
    cmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_load[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk[k])
    );
  end

  always_ff @(posedge cfg_clk[0]) begin
    holdoff_q <= rst_n ? acc_wdata[14:0] : 15'd64;
  end

  always_ff @(posedge cfg_clk[1]) begin
    quiet_q <= rst_n ? acc_wdata[14:0] : 15'd1024;
  end

  always_ff @(posedge cfg_clk[2]) begin
    sweep_q <= rst_n ? acc_wdata[0] : 1'b1;
  end

  always_ff @(posedge cfg_clk[3]) begin
    rate_step_q <= rst_n ? acc_wdata[23:0] : 24'h104020;
  end

  always_ff @(posedge cfg_clk[4]) begin
    rate_up_q <= rst_n ? acc_wdata[7:0] : 8'h20;
  end

  for (genvar n = 0; n < 3; n++) begin : g_glb_level
    for (genvar c = 0; c < 8; c++) begin : g_glb_class
      logic [8:0] on_q;
      logic [8:0] off_q;

      always_ff @(posedge cfg_clk[CFG_MISC + 8 * n + c]) begin
        on_q <= rst_n ? acc_wdata[8:0] : 9'h1FF;
        off_q <= rst_n ? acc_wdata[24:16] : 9'h1FF;
      end

      assign cfg_glb_on[9 * (8 * n + c) +: 9] = on_q;
      assign cfg_glb_off[9 * (8 * n + c) +: 9] = off_q;
    end
  end

  assign cfg_holdoff = holdoff_q;
  assign cfg_quiet = quiet_q;
  assign cfg_sweep = sweep_q;
  assign cfg_rate_step = rate_step_q;
  assign cfg_rate_up = rate_up_q;

  // STATISTICS
  // Each counter is split in halves. The upper half steps with a registered
  // flag that the lower half is all ones, so no carry runs through 32 bits.
  logic [2:0]  count_step;
  logic [15:0] count_low [3];
  logic [15:0] count_high [3];
  logic [2:0]  count_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_run) begin
      count_step <= 3'd0;
      count_low_full <= 3'd0;
      for (int k = 0; k < 3; k++) begin
        count_low[k] <= 16'd0;
        count_high[k] <= 16'd0;
      end
    end else begin
      count_step <= {count_suppressed, count_message, count_decision};
      for (int k = 0; k < 3; k++) begin
        if (count_step[k]) begin
          count_low[k] <= count_low[k] + 16'd1;
          count_low_full[k] <= (count_low[k] == 16'hFFFE);
          if (count_low_full[k]) begin
            count_high[k] <= count_high[k] + 16'd1;
          end
        end
      end
    end
  end

  assign decisions = {count_high[0], count_low[0]};
  assign messages = {count_high[1], count_low[1]};
  assign suppressed = {count_high[2], count_low[2]};

endmodule
