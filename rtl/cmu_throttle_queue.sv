// Throttle message queue in a single-port SRAM, with a bypass and a two-entry output buffer.
module cmu_throttle_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,            // BIST running
  input  logic         scan_en,

  // ENTRY RESERVATION
  input  logic         reserve,
  input  logic         release_entry,
  output logic         entry_free,
  output logic [8:0]   free_entries,

  // MESSAGES IN
  input  logic         msg_valid,
  input  logic [61:0]  msg_data,

  // THROTTLE STREAM
  output logic         thr_valid,
  input  logic         thr_ready,
  output logic [127:0] thr_data,
  output logic         count_message,

  // MEMORY BIST
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         func_rst;
  logic [8:0]   free_count;
  logic         sent;           // a message left at the last edge
  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [8:0]   stored;         // messages in the SRAM, counted from the write command
  logic         stored_none;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [61:0]  ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ram_rdata;      // bits 127:62 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_issued;    // the SRAM reads at the next edge
  logic         read_out;       // SRAM output holds the data of a read
  logic         read_held;      // read data flop is full
  logic [61:0]  read_data;
  logic [61:0]  out_word [2];
  logic [1:0]   out_full;
  logic         out_head;
  logic         out_tail;
  logic [1:0]   in_flight;
  logic [1:0]   out_space;
  logic         bypass;
  logic         store;
  logic         fetch;
  logic         pop;

  assign func_rst = !rst_n || hold;

  // FREE ENTRIES
  // A message that leaves returns its entry one cycle later, which keeps
  // thr_ready on a few flops only.
  always_ff @(posedge clk) begin
    if (func_rst) begin
      free_count <= 9'd256;
      sent <= 1'b0;
    end else begin
      free_count <= free_count - {8'd0, reserve} + {8'd0, release_entry} + {8'd0, sent};
      sent <= pop;
    end
  end

  assign entry_free = (free_count != 9'd0);
  assign free_entries = free_count;
  assign count_message = sent;

  // SRAM WRITE AND READ
  // A message is written in the cycle after it arrives, and a read is only
  // started in a cycle after one without a read and without a message, so
  // the two alternate.
  assign in_flight = {1'b0, read_issued} + {1'b0, read_out} + {1'b0, read_held};
  assign out_space = {1'b0, ~out_full[0]} + {1'b0, ~out_full[1]};
  assign bypass = msg_valid & stored_none & (in_flight == 2'd0) & ~out_full[out_tail];
  assign store = msg_valid & ~bypass;
  assign fetch = ~msg_valid & ~read_issued & ~stored_none & (out_space > in_flight);

  always_ff @(posedge clk) begin
    if (func_rst) begin
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      stored <= 9'd0;
      stored_none <= 1'b1;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_issued <= 1'b0;
      read_out <= 1'b0;
      read_held <= 1'b0;
    end else begin
      ram_ce <= store | fetch;
      ram_we <= store;
      read_issued <= fetch;
      read_out <= read_issued;
      read_held <= read_out;
      if (store) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 8'd1;
      end
      if (store) begin
        stored <= stored + 9'd1;
        stored_none <= 1'b0;
      end else if (fetch) begin
        stored <= stored - 9'd1;
        stored_none <= (stored == 9'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      ram_addr <= write_ptr;
      ram_wdata <= msg_data;
    end else if (fetch) begin
      ram_addr <= read_ptr;
    end
    if (read_out) begin
      read_data <= ram_rdata[61:0];
    end
  end

  cmu_queue_ram u_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     ({66'd0, ram_wdata}),
    .rdata     (ram_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // OUTPUT BUFFER
  // Entries are filled only while free in the registered state, so the pins
  // are driven from flops and thr_ready reaches only the head pointer and
  // the full flags.
  assign pop = out_full[out_head] & thr_ready;

  always_ff @(posedge clk) begin
    if (func_rst) begin
      out_full <= 2'd0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
    end else begin
      if (pop) begin
        out_full[out_head] <= 1'b0;
        out_head <= ~out_head;
      end
      if (bypass || read_held) begin
        out_full[out_tail] <= 1'b1;
        out_tail <= ~out_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      out_word[out_tail] <= msg_data;
    end else if (read_held) begin
      out_word[out_tail] <= read_data;
    end
  end

  assign thr_valid = out_full[out_head];
  assign thr_data = {66'd0, out_word[out_head] & {62{thr_valid}}};

endmodule
