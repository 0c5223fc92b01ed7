// Source table holding the rate state of every traffic source, updated by decisions and the sweep.
module cmu_source_table
  import cmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,            // BIST running
  input  logic         scan_en,

  // DECISIONS
  output logic         grant_slot,      // a decision granted now is read in the next even cycle
  output logic         initialized,
  input  logic         dec_valid,
  input  logic [11:0]  dec_src,
  input  logic [2:0]   dec_tc,
  input  logic [4:0]   dec_port,
  input  logic [1:0]   dec_level,

  // THROTTLE QUEUE
  input  logic         entry_free,
  output logic         reserve,
  output logic         release_entry,
  output logic         msg_valid,
  output logic [61:0]  msg_data,

  // CONFIGURATION
  input  logic [14:0]  cfg_holdoff,
  input  logic [14:0]  cfg_quiet,
  input  logic         cfg_sweep,
  input  logic [23:0]  cfg_rate_step,
  input  logic [7:0]   cfg_rate_up,

  // REGISTER READOUT
  input  logic         rd_req,
  input  logic [11:0]  rd_src,
  input  logic         rd_half,
  output logic         rd_rsp_valid,
  output logic         rd_rsp_retry,
  output logic [31:0]  rd_rsp_data,

  // STATISTICS
  output logic         count_decision,
  output logic         count_suppressed,

  // MEMORY BIST
  input  logic         bist_run,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail
);

  localparam logic [1:0]  OP_DECISION = 2'd0;
  localparam logic [1:0]  OP_READ = 2'd1;
  localparam logic [1:0]  OP_SWEEP = 2'd2;
  localparam logic [38:0] ENTRY_INIT = 39'h00_0000_00FF;

  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] src;
    logic [2:0]  tc;
    logic [4:0]  port;
    logic [1:0]  level;
    logic        half;
    logic [14:0] tick;
  } op_t;

  logic        func_rst;
  logic        odd;             // high in the odd cycles, which take write-backs
  logic [3:0]  prescale;
  logic [14:0] tick;
  logic [10:0] walk_addr;
  logic [11:0] sweep_src;
  logic        rd_taken;        // the pending register read has its slot or its answer
  logic [6:0]  rd_wait;
  logic        take_read;
  logic        take_sweep;
  logic        op_valid;
  op_t         op_next;
  op_t         s1;              // decision register, odd cycles
  op_t         s2;              // address at the macro, even cycles
  op_t         s3;              // macro output
  op_t         s4;              // read data register and update
  logic [4:1]  stage_valid;
  logic        s4_hit;
  logic        res_fresh;       // an operation completed at the last edge
  logic [11:0] res_src;
  logic [38:0] res_entry;
  logic [7:0]  seq;

  assign func_rst = !rst_n || hold;

  // PHASE, TICK AND INITIALIZATION
  always_ff @(posedge clk) begin
    if (func_rst) begin
      odd <= 1'b0;
      prescale <= 4'd0;
      tick <= 15'd0;
      walk_addr <= 11'd0;
      initialized <= 1'b0;
    end else begin
      odd <= ~odd;
      prescale <= prescale + 4'd1;
      if (prescale == 4'd15) begin
        tick <= tick + 15'd1;
      end
      if (!initialized) begin
        walk_addr <= walk_addr + 11'd1;
        if (walk_addr == 11'd2047) begin
          initialized <= 1'b1;
        end
      end
    end
  end

  assign grant_slot = ~odd;

  // READ SLOT ARBITRATION
  // Decisions come first, then a register read, then the sweep. Every
  // operation that can send a message takes its queue entry here.
  assign take_read = ~odd & initialized & ~hold & ~dec_valid & rd_req & ~rd_taken;
  assign take_sweep = ~odd & initialized & ~hold & ~dec_valid & ~take_read & cfg_sweep & entry_free;
  assign reserve = dec_valid | take_sweep;

  always_comb begin
    op_valid = dec_valid | take_read | take_sweep;
    op_next.kind = dec_valid ? OP_DECISION : (take_read ? OP_READ : OP_SWEEP);
    op_next.src = dec_valid ? dec_src : (take_read ? rd_src : sweep_src);
    op_next.tc = dec_tc;
    op_next.port = dec_port;
    op_next.level = dec_level;
    op_next.half = rd_half;
    op_next.tick = tick;
  end

  always_ff @(posedge clk) begin
    if (func_rst) begin
      sweep_src <= 12'd0;
    end else if (take_sweep) begin
      sweep_src <= sweep_src + 12'd1;
    end
  end

  // REGISTER READ WAIT
  always_ff @(posedge clk) begin
    if (func_rst || !rd_req) begin
      rd_taken <= 1'b0;
      rd_wait <= 7'd0;
    end else if (!rd_taken) begin
      rd_wait <= rd_wait + 7'd1;
      if (take_read || !initialized || rd_wait == 7'(READ_WAIT - 1)) begin
        rd_taken <= 1'b1;
      end
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (func_rst) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[3:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    s1 <= op_next;
    s2 <= s1;
    s3 <= s2;
    s4 <= s3;
  end

  assign count_decision = stage_valid[1] && (s1.kind == OP_DECISION);

  // TABLE BANKS
  // Even source IDs in bank 0, odd in bank 1. The address and data flops sit
  // at the macro pins and the read data flop right after the outputs.
  logic        bank_ce [2];
  logic        bank_we [2];
  logic [10:0] bank_addr [2];
  logic [38:0] bank_wdata [2];
  logic [38:0] bank_rdata [2];
  logic [38:0] bank_rdata_q [2];
  logic        s4_write;
  logic [38:0] s4_entry_new;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (func_rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else if (!initialized) begin
        bank_ce[b] <= 1'b1;
        bank_we[b] <= 1'b1;
      end else if (odd) begin
        bank_ce[b] <= stage_valid[1] && (s1.src[0] == 1'(b));
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= stage_valid[4] && s4_write && (s4.src[0] == 1'(b));
        bank_we[b] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!initialized) begin
        bank_addr[b] <= walk_addr;
        bank_wdata[b] <= ENTRY_INIT;
      end else if (odd) begin
        bank_addr[b] <= s1.src[11:1];
      end else begin
        bank_addr[b] <= s4.src[11:1];
        bank_wdata[b] <= s4_entry_new;
      end
    end

    cmu_table_ram u_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .ce        (bank_ce[b]),
      .we        (bank_we[b]),
      .addr      (bank_addr[b]),
      .wdata     (bank_wdata[b]),
      .rdata     (bank_rdata[b]),
      .bist_run  (bist_run),
      .bist_done (bist_done[b]),
      .bist_fail (bist_fail[b])
    );

    // The macro output is only sampled after a read, because it is unknown
    // after a cycle without one.
    always_ff @(posedge clk) begin
      if (stage_valid[3] && s3.src[0] == 1'(b)) begin
        bank_rdata_q[b] <= bank_rdata[b];
      end
    end
  end

  // FORWARDING AND WINDOWS
  // Operations are two cycles apart at least, so only the one just completed
  // can still be missing from the bank when the next one reads it.
  logic [14:0] hold_low;
  logic        hold_wrap;
  logic        hold_none;
  logic [14:0] quiet_low;
  logic        quiet_wrap;
  logic        quiet_none;
  logic [7:0]  step;
  logic [8:0]  floor_rate;          // a rate below step plus minimum drops to the minimum
  logic [7:0]  rate_min;
  logic [7:0]  rate_up;

  logic [14:0] hold_low_early;
  logic        hold_none_early;
  logic [14:0] quiet_low_early;
  logic        quiet_none_early;

  // The lower ends of the windows are formed a stage before the wrap test,
  // which compares a window with its own lower end and so stays consistent
  // when a threshold is written in between.
  always_ff @(posedge clk) begin
    hold_low_early <= s2.tick - cfg_holdoff + 15'd1;
    hold_none_early <= (cfg_holdoff == 15'd0);
    quiet_low_early <= s2.tick - cfg_quiet + 15'd1;
    quiet_none_early <= (cfg_quiet == 15'd0);
  end

  always_ff @(posedge clk) begin
    s4_hit <= stage_valid[3] && res_fresh && (res_src == s3.src);
    hold_low <= hold_low_early;
    hold_wrap <= hold_low_early > s3.tick;
    hold_none <= hold_none_early;
    quiet_low <= quiet_low_early;
    quiet_wrap <= quiet_low_early > s3.tick;
    quiet_none <= quiet_none_early;
    step <= (s3.level == 2'd2) ? cfg_rate_step[15:8] : cfg_rate_step[7:0];
    floor_rate <= 9'((s3.level == 2'd2) ? cfg_rate_step[15:8] : cfg_rate_step[7:0]) + 9'(cfg_rate_step[23:16]);
    rate_min <= cfg_rate_step[23:16];
    rate_up <= cfg_rate_up;
  end

  // ENTRY UPDATE
  logic [38:0] entry;
  logic [7:0]  rate;
  logic [14:0] last_throttle;
  logic [14:0] last_report;
  logic        held;
  logic        in_holdoff;
  logic        is_young;
  logic        suppress;
  logic        raise;
  logic [7:0]  rate_cut;
  logic [8:0]  raise_sum;
  logic [7:0]  rate_raised;
  logic        send;

  assign entry = s4_hit ? res_entry : bank_rdata_q[s4.src[0]];
  assign rate = entry[7:0];
  assign last_throttle = entry[22:8];
  assign last_report = entry[37:23];
  assign held = entry[38];

  assign in_holdoff = ~hold_none
                    & (hold_wrap ? (last_throttle >= hold_low || last_throttle <= s4.tick)
                                 : (last_throttle >= hold_low && last_throttle <= s4.tick));
  assign is_young = ~quiet_none
                  & (quiet_wrap ? (last_report >= quiet_low || last_report <= s4.tick)
                                : (last_report >= quiet_low && last_report <= s4.tick));
  assign suppress = held & in_holdoff;
  assign raise = (rate != 8'hFF) & ~is_young;
  assign rate_cut = (9'(rate) < floor_rate) ? rate_min : rate - step;
  assign raise_sum = 9'(rate) + 9'(rate_up);
  assign rate_raised = raise_sum[8] ? 8'hFF : raise_sum[7:0];

  always_comb begin
    s4_entry_new = entry;
    s4_write = 1'b0;
    send = 1'b0;
    case (s4.kind)
      OP_DECISION: begin
        s4_write = 1'b1;
        if (suppress) begin
          s4_entry_new[37:23] = s4.tick;
        end else begin
          s4_entry_new = {1'b1, s4.tick, s4.tick, rate_cut};
          send = 1'b1;
        end
      end
      OP_SWEEP: begin
        if (raise) begin
          s4_write = 1'b1;
          s4_entry_new[37:23] = s4.tick;
          s4_entry_new[7:0] = rate_raised;
          send = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (func_rst) begin
      res_fresh <= 1'b0;
      msg_valid <= 1'b0;
      release_entry <= 1'b0;
      count_suppressed <= 1'b0;
      rd_rsp_valid <= 1'b0;
      rd_rsp_retry <= 1'b0;
      seq <= 8'd0;
    end else begin
      res_fresh <= stage_valid[4];
      msg_valid <= stage_valid[4] && send;
      release_entry <= stage_valid[4] && (s4.kind != OP_READ) && !send;
      count_suppressed <= stage_valid[4] && (s4.kind == OP_DECISION) && suppress;
      rd_rsp_valid <= (stage_valid[4] && s4.kind == OP_READ)
                   || (rd_req && !rd_taken && !take_read && (!initialized || rd_wait == 7'(READ_WAIT - 1)));
      rd_rsp_retry <= !(stage_valid[4] && s4.kind == OP_READ);
      if (stage_valid[4] && send) begin
        seq <= seq + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      res_src <= s4.src;
      res_entry <= s4_entry_new;
    end
    if (stage_valid[4] && send) begin
      msg_data[11:0] <= s4.src;
      msg_data[14:12] <= (s4.kind == OP_DECISION) ? s4.tc : 3'd0;
      msg_data[15] <= (s4.kind == OP_SWEEP);
      msg_data[23:16] <= s4_entry_new[7:0];
      msg_data[31:24] <= rate;
      msg_data[33:32] <= (s4.kind == OP_DECISION) ? s4.level : 2'd0;
      msg_data[38:34] <= (s4.kind == OP_DECISION) ? s4.port : 5'd0;
      msg_data[53:39] <= s4.tick;
      msg_data[61:54] <= seq;
    end
    if (stage_valid[4] && s4.kind == OP_READ) begin
      rd_rsp_data <= s4.half ? {25'd0, entry[38:32]} : entry[31:0];
    end else begin
      rd_rsp_data <= 32'd0;
    end
  end

endmodule
