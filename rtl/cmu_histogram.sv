// Latency histogram of one port beside its two-port memory.
module cmu_histogram
  import cmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,          // functional, held during BIST
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // EVENT FROM INGEST
  input  logic                   evt_valid,
  input  logic [EVT_TC_W-1:0]    evt_class,
  input  logic [EVT_LAT_W-1:0]   evt_latency,

  // CONTROL AND READOUT
  input  logic                   clear,
  input  logic                   readout_req,
  input  logic [HIST_ADDR_W-1:0] readout_word,
  output logic                   readout_grant,
  output logic [HIST_WORD_W-1:0] readout_data,

  // BIST
  input  logic                   bist_run,
  output logic                   bist_done,
  output logic                   bist_fail
);

  localparam int WORDS = 1 << HIST_ADDR_W;

  logic [3:0]             bin;
  logic [HIST_ADDR_W-1:0] addr;
  logic                   hit_near;
  logic                   hit_far;
  logic                   need_read;

  logic                   ram_rd_en;
  logic [HIST_ADDR_W-1:0] ram_rd_addr;
  logic [HIST_WORD_W-1:0] ram_rd_data;
  logic                   ram_wr_en;

  logic                   update_valid;    // cycle 2
  logic [HIST_ADDR_W-1:0] update_addr;
  logic [EVT_LAT_W-1:0]   update_latency;
  logic                   forward_near;
  logic                   forward_far;

  logic                   write_valid;     // cycle 3
  logic [HIST_ADDR_W-1:0] write_addr;
  logic [HIST_WORD_W-1:0] write_word;
  logic [HIST_WORD_W-1:0] written_word;    // word written in the previous cycle

  logic [WORDS-1:0]       word_valid;
  logic                   valid_clk;
  logic                   base_valid;
  logic [HIST_WORD_W-1:0] base_word;
  logic [31:0]            new_count;
  logic [31:0]            new_sum;
  logic                   readout_valid;

  // BIN
  always_comb begin
    bin = 4'd0;
    if (|evt_latency[EVT_LAT_W-1:14]) begin
      bin = 4'd15;
    end else begin
      for (int b = 0; b < 14; b++) begin
        if (evt_latency[b]) begin
          bin = 4'(b + 1);
        end
      end
    end
  end

  assign addr = {evt_class, bin};

  // COMPARE AND READ
  // A clear cancels both updates in flight, and nothing is forwarded from them.
  assign hit_near = update_valid & ~clear & (update_addr == addr);
  assign hit_far = write_valid & ~clear & (write_addr == addr);
  assign need_read = evt_valid & ~hit_near & ~hit_far;

  assign readout_grant = readout_req & ~need_read;
  assign ram_rd_en = need_read | readout_grant;
  assign ram_rd_addr = need_read ? addr : readout_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      forward_near <= 1'b0;
      forward_far <= 1'b0;
    end else begin
      update_valid <= evt_valid;
      forward_near <= evt_valid & hit_near;
      forward_far <= evt_valid & hit_far & ~hit_near;
    end
  end

  // The valid flag is looked up in the read cycle. A flag that changes at the next edge belongs to a
  // forwarded update or to a clear, and both are handled here.
  always_ff @(posedge clk) begin
    update_addr <= addr;
    update_latency <= evt_latency;
    base_valid <= word_valid[addr] & ~clear;
  end

  // SELECT AND ADD

  always_comb begin
    if (forward_near) begin
      base_word = write_word;
    end else if (forward_far) begin
      base_word = written_word;
    end else begin
      base_word = ram_rd_data & {HIST_WORD_W{base_valid}};
    end
  end

  assign new_count = base_word[31:0] + 32'd1;
  assign new_sum = base_word[63:32] + 32'(update_latency);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= update_addr;
    write_word <= {new_sum, new_count};
    written_word <= write_word;
  end

  // WRITE
  assign ram_wr_en = write_valid & ~clear;

  // WORD VALID FLAGS
  cmu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (ram_wr_en | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (!rst_n || clear) begin
        word_valid[w] <= 1'b0;
      end else if (ram_wr_en && write_addr == HIST_ADDR_W'(w)) begin
        word_valid[w] <= 1'b1;
      end
    end
  end

  // READOUT
  always_ff @(posedge clk) begin
    readout_valid <= word_valid[readout_word];
  end

  assign readout_data = ram_rd_data & {HIST_WORD_W{readout_valid}};

  cmu_hist_ram u_ram (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_en     (ram_rd_en),
    .rd_addr   (ram_rd_addr),
    .rd_data   (ram_rd_data),
    .wr_en     (ram_wr_en),
    .wr_addr   (write_addr),
    .wr_data   (write_word),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

endmodule
