// BIST status of the ten partition macros and the reset that holds the function during BIST.
module cmu_part_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_run,
  output logic       bist_active,   // bist_run registered at the partition input
  input  logic [9:0] ram_done,
  input  logic [9:0] ram_fail,
  output logic       func_rst_n,
  output logic       bist_done,
  output logic [9:0] bist_fail
);

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_run;
    end
  end

  // FUNCTIONAL RESET
  // Registered so that the reset tree of the functional logic gets a whole cycle.
  always_ff @(posedge clk) begin
    func_rst_n <= rst_n & ~bist_active;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_active & (&ram_done);
      bist_fail <= bist_active ? ram_fail : '0;
    end
  end

endmodule
