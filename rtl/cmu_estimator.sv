// Depth moving average and hysteresis detector of one tracked queue.
module cmu_estimator
  import cmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic [AVG_W-1:0]   sample,
  input  logic [2:0]         weight,
  input  logic [AVG_W-1:0]   l1_on,
  input  logic [AVG_W-1:0]   l1_off,
  input  logic [AVG_W-1:0]   l2_on,
  input  logic [AVG_W-1:0]   l2_off,
  output logic [AVG_W-1:0]   average,
  output logic [LEVEL_W-1:0] level
);

  logic [ACC_W-1:0] acc;
  logic [2:0]       acc_weight;   // weight of the last sample, which scales acc
  logic [ACC_W-1:0] acc_shifted;
  logic [ACC_W-1:0] acc_next;

  // AVERAGE UPDATE
  assign acc_shifted = acc >> weight;
  assign acc_next = acc - acc_shifted + ACC_W'(sample);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= '0;
      acc_weight <= '0;
    end else if (sample_valid) begin
      acc <= acc_next;
      acc_weight <= weight;
    end
  end

  // A weight written between samples changes the average only at the next sample.
  assign average = AVG_W'(acc >> acc_weight);

  // DETECTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
    end else if (average >= l2_on || (level == 2'd2 && average >= l2_off)) begin
      level <= 2'd2;
    end else if (average >= l1_on || (level != 2'd0 && average >= l1_off)) begin
      level <= 2'd1;
    end else begin
      level <= 2'd0;
    end
  end

endmodule
