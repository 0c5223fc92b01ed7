// Occupancy log with periodic records of the queue averages in two banks.
module cmu_log
  import cmu_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   core_rst_n,
  input  logic                                                   scan_en,

  // QUEUE STATE
  input  logic [PART_PORTS-1:0][QUEUES_PER_PORT-1:0][AVG_W-1:0]   average,
  input  logic [PART_PORTS-1:0][QUEUES_PER_PORT-1:0][LEVEL_W-1:0] level,

  // CONTROL AND STATUS
  input  logic [15:0]                                            log_period,
  input  logic [1:0]                                             release_bank,
  output logic [1:0]                                             frozen,
  output logic                                                   write_bank,
  output logic [LOG_ADDR_W:0]                                    write_count,
  output logic [31:0]                                            dropped,

  // READOUT
  input  logic                                                   readout_req,
  input  logic                                                   readout_bank,
  input  logic [LOG_ADDR_W-1:0]                                  readout_record,
  output logic                                                   readout_grant,
  output logic [63:0]                                            readout_data,

  // BIST
  input  logic                                                   bist_run,
  output logic [1:0]                                             bist_done,
  output logic [1:0]                                             bist_fail
);

  localparam int FULL = LOG_RECORDS;

  logic [15:0]                      period_count;
  logic                             tick;
  logic [2:0]                       record_port;
  logic [QUEUE_W-1:0]               record_queue;
  logic [LOG_TIME_W-1:0]            cycle_count;

  logic [1:0]                       frozen_next;
  logic                             bank_next;
  logic [LOG_ADDR_W:0]              count_next;
  logic                             store;
  logic                             target_bank;
  logic [LOG_ADDR_W-1:0]            target_addr;

  logic                             store_valid;
  logic                             store_bank;
  logic [LOG_ADDR_W-1:0]            store_addr;
  logic [63:0]                      store_record;
  logic                             record_clk;

  logic [1:0]                       ram_ce;
  logic [1:0]                       ram_we;
  logic [1:0][LOG_ADDR_W-1:0]       ram_addr;
  logic [1:0][63:0]                 ram_rdata;

  logic [1:0][LOG_ADDR_W:0]         fill;
  logic                             read_bank;
  logic                             read_written;

  // PERIOD AND TIME
  assign tick = (log_period != 16'd0) && (period_count >= log_period - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= '0;
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      if (tick || log_period == 16'd0) begin
        period_count <= '0;
      end else begin
        period_count <= period_count + 16'd1;
      end
    end
  end

  // ROUND ROBIN OVER PORTS AND QUEUES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_port <= '0;
      record_queue <= '0;
    end else if (tick) begin
      if (record_queue == QUEUE_W'(QUEUES_PER_PORT - 1)) begin
        record_queue <= '0;
        record_port <= record_port + 3'd1;
      end else begin
        record_queue <= record_queue + 1'b1;
      end
    end
  end

  // BANK STATE
  // A release is applied before a record of the same cycle, which may then go to the released bank.
  always_comb begin
    frozen_next = frozen;
    bank_next = write_bank;
    count_next = write_count;

    if (frozen[0] && frozen[1] && release_bank == 2'b11) begin
      frozen_next = 2'b00;
      bank_next = 1'b0;
      count_next = '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_bank[b] && frozen[b]) begin
          frozen_next[b] = 1'b0;
          if (frozen[1-b]) begin
            bank_next = 1'(b);
            count_next = '0;
          end
        end
      end
    end

    store = tick & ~frozen_next[bank_next];
    target_bank = bank_next;
    target_addr = LOG_ADDR_W'(count_next);
    if (store) begin
      count_next = count_next + 1'b1;
      if (count_next == (LOG_ADDR_W + 1)'(FULL)) begin
        frozen_next[bank_next] = 1'b1;
        if (!frozen_next[~bank_next]) begin
          bank_next = ~bank_next;
          count_next = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= '0;
      write_bank <= 1'b0;
      write_count <= '0;
      dropped <= '0;
      store_valid <= 1'b0;
    end else begin
      frozen <= frozen_next;
      write_bank <= bank_next;
      write_count <= count_next;
      store_valid <= store;
      if (tick && !store) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

  // RECORD
  cmu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    store_bank <= target_bank;
    store_addr <= target_addr;
    store_record <= {cycle_count, record_queue, record_port,
                     level[record_port][record_queue], average[record_port][record_queue]};
  end

  // MEMORY PORTS
  assign fill[0] = frozen[0] ? (LOG_ADDR_W + 1)'(FULL) : (write_bank == 1'b0 ? write_count : '0);
  assign fill[1] = frozen[1] ? (LOG_ADDR_W + 1)'(FULL) : (write_bank == 1'b1 ? write_count : '0);

  assign readout_grant = readout_req & ~(store_valid & (store_bank == readout_bank));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (store_valid && store_bank == 1'(b)) begin
        ram_ce[b] = 1'b1;
        ram_we[b] = 1'b1;
        ram_addr[b] = store_addr;
      end else begin
        ram_ce[b] = readout_grant && readout_bank == 1'(b);
        ram_we[b] = 1'b0;
        ram_addr[b] = readout_record;
      end
    end
  end

  // READOUT
  // A record not yet written since its bank was emptied reads as zero.
  always_ff @(posedge clk) begin
    read_bank <= readout_bank;
    read_written <= (LOG_ADDR_W + 1)'(readout_record) < fill[readout_bank];
  end

  assign readout_data = ram_rdata[read_bank] & {64{read_written}};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cmu_log_ram u_ram (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .ce        (ram_ce[b]),
      .we        (ram_we[b]),
      .addr      (ram_addr[b]),
      .wdata     (store_record),
      .rdata     (ram_rdata[b]),
      .bist_run  (bist_run),
      .bist_done (bist_done[b]),
      .bist_fail (bist_fail[b])
    );
  end

endmodule
