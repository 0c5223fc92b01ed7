// Token-bucket credit pacer of one tracked queue.
module cmu_pacer
  import cmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LEVEL_W-1:0]     level,
  input  logic [2:0][RATE_W-1:0] level_rate,   // rate for queue levels 0 to 2 at the current global level
  output logic [1:0]             units
);

  logic [RATE_W-1:0]   rate;
  logic [BUCKET_W-1:0] bucket;
  logic [RATE_W:0]     total;
  logic [RATE_W:0]     remainder;

  // RATE SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (level == 2'd0) begin
      rate <= level_rate[0];
    end else if (level == 2'd1) begin
      rate <= level_rate[1];
    end else begin
      rate <= level_rate[2];
    end
  end

  // BUCKET
  assign total = (RATE_W + 1)'(bucket) + (RATE_W + 1)'(rate);

  always_comb begin
    if (total[RATE_W:BUCKET_W] >= 3'd3) begin
      units = 2'd3;
    end else begin
      units = total[BUCKET_W+1:BUCKET_W];
    end
  end

  assign remainder = total - {1'b0, units, 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket <= '0;
    end else if (|remainder[RATE_W:BUCKET_W]) begin
      bucket <= '1;
    end else begin
      bucket <= remainder[BUCKET_W-1:0];
    end
  end

endmodule
