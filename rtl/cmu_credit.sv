// Credit-pacing word of one port, with each queue's units given to its classes in turn.
module cmu_credit
  import cmu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [QUEUES_PER_PORT-1:0][1:0]           units,
  input  logic [QUEUES_PER_PORT-1:0][CLASSES-1:0]   class_mask,   // classes that map to each queue
  output logic [2*CLASSES-1:0]                      credit
);

  logic [QUEUES_PER_PORT-1:0][EVT_TC_W-1:0] pointer;
  logic [QUEUES_PER_PORT-1:0][EVT_TC_W-1:0] served;
  logic [QUEUES_PER_PORT-1:0]               found;
  logic [2*CLASSES-1:0]                     credit_next;

  // CLASS CHOICE PER QUEUE
  always_comb begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      served[q] = pointer[q];
      found[q] = 1'b0;
      for (int k = CLASSES - 1; k >= 0; k--) begin
        if (class_mask[q][pointer[q] + EVT_TC_W'(k)]) begin
          served[q] = pointer[q] + EVT_TC_W'(k);
          found[q] = 1'b1;
        end
      end
    end
  end

  // WORD
  always_comb begin
    credit_next = '0;
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (found[q] && served[q] == EVT_TC_W'(c)) begin
          credit_next[2*c +: 2] = credit_next[2*c +: 2] | units[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      pointer <= '0;
    end else begin
      credit <= credit_next;
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if (found[q] && units[q] != 2'd0) begin
          pointer[q] <= served[q] + 1'b1;
        end
      end
    end
  end

endmodule
