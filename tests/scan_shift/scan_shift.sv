`timescale 1ns/1ps
`include "scan_setup.svh"

module scan_shift;
  localparam integer CHAINS = `SCAN_CHAINS;
  localparam integer CYCLES = `SCAN_CYCLES;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [1023:0] stimulus_file;
  reg [1023:0] trace_file;
  integer trace;
  integer cycle;

  scan_dut dut (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  // TESTER CYCLE
  // 10 ns, low then high. Input and strobe both fall in the low half, ahead of the rising edge,
  // so that a chain's delay in cycles is its count of flops, also where a falling-edge flop
  // leads it.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan shift: +stimulus= and +trace= are needed");
      $finish;
    end
    $readmemb(stimulus_file, pattern);
    trace = $fopen(trace_file, "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #3 $fwrite(trace, "%0d %b %b\n", cycle, scan_in, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end
endmodule
