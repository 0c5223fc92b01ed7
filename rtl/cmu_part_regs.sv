// Partition registers, status reads and memory readout with retry.
module cmu_part_regs
  import cmu_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,        // core reset
  input  logic                                                   held,         // functional logic in reset or BIST
  input  logic                                                   scan_en,

  // REGISTER BUS
  input  logic                                                   reg_req_valid,
  input  logic                                                   reg_req_write,
  input  logic [11:0]                                            reg_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                            reg_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                                   reg_rsp_valid,
  output logic [1:0]                                             reg_rsp_status,
  output logic [31:0]                                            reg_rsp_rdata,

  // CONFIGURATION
  output logic [CLASSES-1:0][QUEUE_W-1:0]                        queue_map,
  output logic [15:0]                                            log_period,
  output logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l1_on,
  output logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l1_off,
  output logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l2_on,
  output logic [QUEUES_PER_PORT-1:0][AVG_W-1:0]                  l2_off,
  output logic [QUEUES_PER_PORT-1:0][2:0]                        weight,
  output logic [2:0][3:0][RATE_W-1:0]                            rate_table,

  // COMMANDS
  output logic [PART_PORTS-1:0]                                  hist_clear,
  output logic [1:0]                                             log_release,

  // STATUS
  input  logic [PART_PORTS-1:0][QUEUES_PER_PORT-1:0][LEVEL_W-1:0] level,
  input  logic [PART_PORTS-1:0][QUEUES_PER_PORT-1:0][AVG_W-1:0]   average,
  input  logic [1:0]                                             log_frozen,
  input  logic                                                   log_write_bank,
  input  logic [LOG_ADDR_W:0]                                    log_write_count,
  input  logic [31:0]                                            log_dropped,

  // HISTOGRAM READOUT
  output logic [PART_PORTS-1:0]                                  hist_req,
  output logic [HIST_ADDR_W-1:0]                                 hist_word,
  input  logic [PART_PORTS-1:0]                                  hist_grant,
  input  logic [PART_PORTS-1:0][HIST_WORD_W-1:0]                 hist_data,

  // LOG READOUT
  output logic                                                   log_req,
  output logic                                                   log_bank,
  output logic [LOG_ADDR_W-1:0]                                  log_record,
  input  logic                                                   log_grant,
  input  logic [63:0]                                            log_data
);

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_READ,
    KIND_WRITE,
    KIND_HIST,
    KIND_LOG
  } kind_t;

  logic        busy;
  kind_t       kind;
  logic [11:0] addr;
  logic [23:0] wdata;               // no register is wider than QMAP
  logic        reading;
  logic [5:0]  wait_count;

  kind_t       req_kind;
  logic        queue_field;
  logic        rate_field;
  logic        level_field;
  logic        average_field;
  logic        decode;
  logic        config_write;
  logic        readout_grant;
  logic [31:0] read_data;
  logic [31:0] readout_half;

  logic [CLASSES-1:0][QUEUE_W-1:0] map_raw;

  // REQUEST DECODE
  assign queue_field = (reg_req_addr[11:3] >= 9'd2) && (reg_req_addr[11:3] <= 9'd9) && (reg_req_addr[2:0] <= 3'd4);
  assign rate_field = (reg_req_addr[11:4] == 8'h05) && (reg_req_addr[3:0] <= 4'hb);
  assign level_field = (reg_req_addr[11:3] == 9'h00e);
  assign average_field = (reg_req_addr[11:6] == 6'h02);

  always_comb begin
    req_kind = KIND_ERROR;
    if (reg_req_addr[11]) begin
      req_kind = reg_req_write ? KIND_ERROR : KIND_HIST;
    end else if (reg_req_addr[11:10] == 2'b01) begin
      req_kind = reg_req_write ? KIND_ERROR : KIND_LOG;
    end else if (reg_req_addr <= 12'h002 || reg_req_addr == 12'h004) begin
      req_kind = reg_req_write ? KIND_WRITE : KIND_READ;
    end else if (reg_req_addr == 12'h003 || reg_req_addr == 12'h005 || level_field || average_field) begin
      req_kind = reg_req_write ? KIND_ERROR : KIND_READ;
    end else if (queue_field || rate_field) begin
      req_kind = reg_req_write ? KIND_WRITE : KIND_READ;
    end
  end

  // ACCESS SEQUENCE
  assign decode = busy & ~reading & (wait_count == '0);
  assign config_write = decode & (kind == KIND_WRITE);
  assign readout_grant = (kind == KIND_HIST) ? |(hist_grant & hist_req) : (log_grant & log_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // A request that meets the reset is still answered once.
      reg_rsp_valid <= reg_req_valid | busy;
      reg_rsp_status <= RSP_ERROR;
      reg_rsp_rdata <= '0;
      busy <= 1'b0;
      kind <= KIND_ERROR;
      addr <= '0;
      wdata <= '0;
      reading <= 1'b0;
      wait_count <= '0;
    end else begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_status <= RSP_OK;
      reg_rsp_rdata <= '0;

      if (held) begin
        if (reg_req_valid || busy) begin
          reg_rsp_valid <= 1'b1;
          reg_rsp_status <= RSP_ERROR;
        end
        busy <= 1'b0;
        reading <= 1'b0;
        wait_count <= '0;
      end else if (!busy) begin
        if (reg_req_valid) begin
          busy <= 1'b1;
          kind <= req_kind;
          addr <= reg_req_addr;
          wdata <= reg_req_wdata[23:0];
          wait_count <= '0;
        end
      end else if (reading) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= readout_half;
        busy <= 1'b0;
        reading <= 1'b0;
        wait_count <= '0;
      end else if (kind == KIND_HIST || kind == KIND_LOG) begin
        if (readout_grant) begin
          reading <= 1'b1;
        end else if (wait_count == 6'(READ_WAIT - 1)) begin
          reg_rsp_valid <= 1'b1;
          reg_rsp_status <= RSP_RETRY;
          busy <= 1'b0;
          wait_count <= '0;
        end else begin
          wait_count <= wait_count + 6'd1;
        end
      end else begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_status <= (kind == KIND_ERROR) ? RSP_ERROR : RSP_OK;
        reg_rsp_rdata <= (kind == KIND_READ) ? read_data : '0;
        busy <= 1'b0;
      end
    end
  end

  // READOUT REQUESTS
  always_comb begin
    hist_req = '0;
    if (busy && !reading && kind == KIND_HIST) begin
      hist_req[addr[10:8]] = 1'b1;
    end
  end

  assign hist_word = addr[7:1];
  assign log_req = busy & ~reading & (kind == KIND_LOG);
  assign log_bank = addr[9];
  assign log_record = addr[8:1];

  always_comb begin
    if (kind == KIND_HIST) begin
      readout_half = addr[0] ? hist_data[addr[10:8]][63:32] : hist_data[addr[10:8]][31:0];
    end else begin
      readout_half = addr[0] ? log_data[63:32] : log_data[31:0];
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_clear <= '0;
      log_release <= '0;
    end else begin
      hist_clear <= (config_write && addr == 12'h000) ? wdata[PART_PORTS-1:0] : '0;
      log_release <= (config_write && addr == 12'h004) ? wdata[1:0] : '0;
    end
  end

  // MAP AND LOG PERIOD
  logic misc_clk;

  cmu_clock_gate u_misc_gate (
    .clk         (clk),
    .enable      (~rst_n | (config_write & (addr == 12'h001 || addr == 12'h002))),
    .test_enable (scan_en),
    .gated_clk   (misc_clk)
  );

  always_ff @(posedge misc_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        map_raw[c] <= (c < QUEUES_PER_PORT) ? QUEUE_W'(c) : QUEUE_W'(QUEUES_PER_PORT - 1);
      end
      log_period <= '0;
    end else if (addr == 12'h001) begin
      map_raw <= wdata;
    end else begin
      log_period <= wdata[15:0];
    end
  end

  // A map entry at or above the number of queues selects the last queue.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      if (map_raw[c] >= QUEUE_W'(QUEUES_PER_PORT - 1)) begin
        queue_map[c] = QUEUE_W'(QUEUES_PER_PORT - 1);
      end else begin
        queue_map[c] = map_raw[c];
      end
    end
  end

  // QUEUE THRESHOLDS AND WEIGHTS
  for (genvar q = 0; q < QUEUES_PER_PORT; q++) begin : g_queue
    logic             queue_clk;
    logic             queue_write;
    logic [AVG_W-1:0] queue_l1_on;
    logic [AVG_W-1:0] queue_l1_off;
    logic [AVG_W-1:0] queue_l2_on;
    logic [AVG_W-1:0] queue_l2_off;
    logic [2:0]       queue_weight;

    assign queue_write = config_write && addr[11:3] == 9'(2 + q);

    cmu_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (~rst_n | queue_write),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        queue_l1_on <= '1;
        queue_l1_off <= '1;
        queue_l2_on <= '1;
        queue_l2_off <= '1;
        queue_weight <= 3'd4;
      end else begin
        case (addr[2:0])
          3'd0: queue_l1_on <= wdata[AVG_W-1:0];
          3'd1: queue_l1_off <= wdata[AVG_W-1:0];
          3'd2: queue_l2_on <= wdata[AVG_W-1:0];
          3'd3: queue_l2_off <= wdata[AVG_W-1:0];
          default: queue_weight <= wdata[2:0];
        endcase
      end
    end

    assign l1_on[q] = queue_l1_on;
    assign l1_off[q] = queue_l1_off;
    assign l2_on[q] = queue_l2_on;
    assign l2_off[q] = queue_l2_off;
    assign weight[q] = queue_weight;
  end

  // RATE TABLE
  logic rate_clk;

  cmu_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (~rst_n | (config_write & (addr[11:4] == 8'h05))),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int g = 0; g < 4; g++) begin
        if (!rst_n) begin
          rate_table[v][g] <= RATE_W'(10'h300);
        end else if (addr[3:0] == 4'(4 * v + g)) begin
          rate_table[v][g] <= wdata[RATE_W-1:0];
        end
      end
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (addr == 12'h001) begin
      read_data = 32'(map_raw);
    end else if (addr == 12'h002) begin
      read_data = 32'(log_period);
    end else if (addr == 12'h003) begin
      read_data = 32'({log_write_count, log_write_bank, log_frozen});
    end else if (addr == 12'h005) begin
      read_data = log_dropped;
    end else if (addr[11:4] == 8'h05) begin
      for (int v = 0; v < 3; v++) begin
        for (int g = 0; g < 4; g++) begin
          if (addr[3:0] == 4'(4 * v + g)) begin
            read_data = 32'(rate_table[v][g]);
          end
        end
      end
    end else if (addr[11:3] == 9'h00e) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        read_data[2*q +: 2] = level[addr[2:0]][q];
      end
    end else if (addr[11:6] == 6'h02) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if (addr[2:0] == 3'(q)) begin
          read_data = 32'(average[addr[5:3]][q]);
        end
      end
    end else begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if (addr[11:3] == 9'(q + 2)) begin
          case (addr[2:0])
            3'd0: read_data = 32'(l1_on[q]);
            3'd1: read_data = 32'(l1_off[q]);
            3'd2: read_data = 32'(l2_on[q]);
            3'd3: read_data = 32'(l2_off[q]);
            default: read_data = 32'(weight[q]);
          endcase
        end
      end
    end
  end

endmodule
