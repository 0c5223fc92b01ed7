`timescale 1ns/1ps

module reset_check;

  localparam real    RESET_NS = 100.0;      // longer than the 40 ns that trst_n needs
  localparam int     WALK_CYCLES = 2048;
  localparam int     SETTLE_CYCLES = 64;    // synchronizers, partition reset stages and pipelines
  localparam int     WINDOW_CYCLES = 3000;
  localparam int     REPORT_LIMIT = 20;

  // CLOCKS
  // The phases are spread so that no two clocks share an edge.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.113;
    forever #0.3545 clk_core = ~clk_core;
  end

  initial begin
    #1.37;
    forever #2.0 clk_ring = ~clk_ring;
  end

  initial begin
    #3.11;
    forever #10.0 tck = ~tck;
  end

  // IDLE INPUTS
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic          trst_n = 1'b0;
  logic [31:0]   port_evt_valid = '0;
  logic [2047:0] port_evt_data = '0;
  logic          thr_ready = 1'b1;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_head = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;

  // OUTPUTS
  logic [511:0]  port_credit;
  logic          thr_valid;
  logic [127:0]  thr_data;
  logic          ring_out_valid;
  logic          ring_out_head;
  logic [31:0]   ring_out_data;
  logic          tap_tdo;
  logic [71:0]   scan_out;

  genil_cmu dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .port_evt_valid (port_evt_valid),
    .port_evt_data  (port_evt_data),
    .port_credit    (port_credit),
    .thr_valid      (thr_valid),
    .thr_ready      (thr_ready),
    .thr_data       (thr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_head   (ring_in_head),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_head  (ring_out_head),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_in        (72'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // CHECKS
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;

  function automatic void sample(string name, logic [2047:0] value);
    int bit_index;
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        bit_index = 0;
        while (!$isunknown(value[bit_index])) begin
          bit_index++;
        end
        $display("reset check: %s bit %0d is %b at %0.3f ns", name, bit_index, value[bit_index], $realtime);
      end
    end
  endfunction

  // Core outputs are sampled half a cycle after their edge, TDO half a tck cycle after its falling edge.
  always @(negedge clk_core) begin
    if (checking) begin
      sample("port_credit", port_credit);
      sample("thr_valid", thr_valid);
      if (thr_valid === 1'b1) begin
        sample("thr_data", thr_data);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      sample("ring_out_valid", ring_out_valid);
      sample("ring_out_head", ring_out_head);
      if (ring_out_valid === 1'b1) begin
        sample("ring_out_data", ring_out_data);
      end
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      sample("tap_tdo", tap_tdo);
    end
  end

  // SEQUENCE
  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    trst_n = 1'b1;
    $display("reset check: resets released at %0.3f ns", $realtime);

    repeat (WALK_CYCLES + SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    $display("reset check: sampling from %0.3f ns for %0d core cycles", $realtime, WINDOW_CYCLES);
    repeat (WINDOW_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    if (unknowns == 0) begin
      $display("reset check: PASS, %0d samples known", samples);
    end else begin
      $error("reset check: FAIL, %0d of %0d samples unknown", unknowns, samples);
    end
    $finish;
  end

endmodule
