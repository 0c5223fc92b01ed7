// A top with the ports of genil_cmu whose throttle valid flag has no reset, for the reset check.
module genil_cmu (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_ring,
  input  logic          rst_ring_n,
  input  logic [31:0]   port_evt_valid,
  input  logic [2047:0] port_evt_data,
  output logic [511:0]  port_credit,
  output logic          thr_valid,
  input  logic          thr_ready,
  output logic [127:0]  thr_data,
  input  logic          ring_in_valid,
  input  logic          ring_in_head,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_head,
  output logic [31:0]   ring_out_data,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  // CORE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_credit <= '0;
    end else begin
      port_credit <= {32{port_evt_data[15:0]}};
    end
  end

  // The flag is set by any event and cleared only when a message leaves, and it is never reset.
  always_ff @(posedge clk_core) begin
    if (|port_evt_valid) begin
      thr_valid <= 1'b1;
    end else if (thr_valid && thr_ready) begin
      thr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    thr_data <= port_evt_data[127:0];
  end

  // RING
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_head <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_head <= ring_in_head;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= ring_in_data;
  end

  // TEST
  always_ff @(negedge tck) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else begin
      tap_tdo <= tap_tdi & ~tap_tms;
    end
  end

  assign scan_out = scan_en ? scan_in : '0;

endmodule
