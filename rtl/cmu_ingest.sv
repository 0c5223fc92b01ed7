// Event ingest register for the eight ports of a partition.
module cmu_ingest
  import cmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PART_PORTS-1:0]      port_evt_valid,
  input  logic [PART_PORTS*64-1:0]   port_evt_data,
  output logic [PART_PORTS-1:0]      evt_valid,
  output logic [PART_PORTS-1:0][63:0] evt_data
);

  // Event data needs no reset because every use is qualified by its valid bit.
  always_ff @(posedge clk) begin
    evt_data <= port_evt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= '0;
    end else begin
      evt_valid <= port_evt_valid;
    end
  end

endmodule
