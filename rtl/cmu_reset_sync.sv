// Reset synchronizer with asynchronous assertion and two-flop release.
module cmu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic flop_rst_n;
  logic meta;
  logic stage;

  // In test mode the reset pin is held off and scan loads the two flops, so the reset that
  // the logic sees comes from the chain. A bypass multiplexer on the output was dropped,
  // because synthesis merged it into a gate that let the raw pin reach the logic.
  assign flop_rst_n = rst_async_n | test_mode;

  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      meta <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta <= 1'b1;
      stage <= meta;
    end
  end

  assign rst_sync_n = stage;

endmodule
