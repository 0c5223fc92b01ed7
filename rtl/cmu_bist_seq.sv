// Memory BIST sequencer that starts every engine on a rising start level and gathers the results.
module cmu_bist_seq (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL FROM THE TEST PORT
  input  logic        start_level,      // from tck
  output logic        bist_done,
  output logic [42:0] bist_fail,        // macro m at bit m

  // ENGINES
  output logic        bist_run,         // also holds the functional logic
  input  logic [3:0]  part_done,
  input  logic [39:0] part_fail,        // partition p at 10p
  input  logic [2:0]  top_done,         // table banks 0 and 1, throttle queue
  input  logic [2:0]  top_fail
);

  logic        start_sync;
  logic        start_seen;
  logic [6:0]  done_q;
  logic [42:0] fail_q;

  // START EDGE
  // The synchronizer is not reset and the edge detector follows it during
  // reset, so the level found at the end of any reset counts as seen.
  cmu_sync u_start_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (start_level),
    .sync_out (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  // RESULT INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      done_q <= 7'd0;
    end else begin
      done_q <= {top_done, part_done};
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= {top_fail, part_fail};
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 43'd0;
    end else if (bist_run) begin
      if (done_q == 7'h7F) begin
        bist_run <= 1'b0;
        bist_done <= start_sync;
        bist_fail <= start_sync ? fail_q : 43'd0;
      end
    end else if (bist_done) begin
      if (!start_sync) begin
        bist_done <= 1'b0;
        bist_fail <= 43'd0;
      end
    end else if (start_sync && !start_seen) begin
      bist_run <= 1'b1;
    end
  end

endmodule
