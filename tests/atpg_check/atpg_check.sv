`timescale 1ns/1ps
`include "atpg_setup.svh"

module atpg_check;
  localparam integer CHAINS = `ATPG_CHAINS;
  localparam integer INPUTS = `ATPG_INPUTS;
  localparam integer OUTPUTS = `ATPG_OUTPUTS;
  localparam integer SHIFT = `ATPG_SHIFT;
  localparam integer PATTERNS = `ATPG_PATTERNS;

  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg tck = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [INPUTS-1:0] pins_in = {INPUTS{1'b0}};
  wire [OUTPUTS-1:0] pins_out;

  reg [CHAINS-1:0] shift_rows [0:(PATTERNS+1)*SHIFT-1];
  reg [INPUTS-1:0] force_rows [0:PATTERNS-1];
  reg [3:0] procedure_rows [0:PATTERNS-1];  // transition, then the clock's index
  reg [1023:0] file_name;
  integer trace;
  integer patterns;
  integer group;
  integer pattern;
  integer cycle;

  atpg_dut dut (.clk_core(clk_core), .clk_ring(clk_ring), .tck(tck), .scan_en(scan_en), .test_mode(test_mode),
                .scan_in(scan_in), .scan_out(scan_out), .pins_in(pins_in), .pins_out(pins_out));

  `include "atpg_faults.svh"

  // SHIFT
  // One tester clock on every clock pin, with scan_in applied and scan_out strobed in the low half.
  task automatic shift(input [CHAINS-1:0] bits);
    #1 scan_en = 1'b1;
    scan_in = bits;
    #3 $fwrite(trace, "s %b\n", scan_out);
    #1 {clk_core, clk_ring, tck} = 3'b111;
    #5 {clk_core, clk_ring, tck} = 3'b000;
  endtask

  // CAPTURE
  task automatic capture(input integer index);
    #1 scan_en = 1'b0;
    pins_in = force_rows[index];
    if (procedure_rows[index][3]) begin
      // Launch and capture on clk_core, rising edges 709 ps apart. Transition sites are sampled
      // 1 ps ahead of the launch edge, where every net still holds its value of the first frame.
      #3.999 sample_transition(group);
      #0.001 clk_core = 1'b1;
      #0.354 clk_core = 1'b0;
      #0.355 clk_core = 1'b1;
      #0.354 clk_core = 1'b0;
      #3.937 release_transition(group);
      $fwrite(trace, "m %b\n", pins_out);
    end else begin
      #3 $fwrite(trace, "m %b\n", pins_out);
      #1 case (procedure_rows[index][1:0])
        2'd0: clk_core = 1'b1;
        2'd1: clk_ring = 1'b1;
        default: tck = 1'b1;
      endcase
      #5 {clk_core, clk_ring, tck} = 3'b000;
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("group=%d", group)) begin
      $display("atpg check: +patterns= and +group= are needed");
      $finish;
    end
    if (patterns < 1 || patterns > PATTERNS) begin
      $display("atpg check: %0d patterns for a testbench of %0d", patterns, PATTERNS);
      $finish;
    end
    if (!$value$plusargs("shift=%s", file_name)) begin
      $display("atpg check: +shift= is needed");
      $finish;
    end
    $readmemb(file_name, shift_rows);
    if (!$value$plusargs("forces=%s", file_name)) begin
      $display("atpg check: +forces= is needed");
      $finish;
    end
    $readmemb(file_name, force_rows);
    if (!$value$plusargs("procedures=%s", file_name)) begin
      $display("atpg check: +procedures= is needed");
      $finish;
    end
    $readmemb(file_name, procedure_rows);
    if (!$value$plusargs("trace=%s", file_name)) begin
      $display("atpg check: +trace= is needed");
      $finish;
    end
    trace = $fopen(file_name, "w");
    apply_stuck(group);

    // The trace is flushed now and then, so that a run's progress can be followed.
    for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
      for (cycle = 0; cycle < SHIFT; cycle = cycle + 1) begin
        shift(shift_rows[pattern * SHIFT + cycle]);
        if (cycle % 50 == 49)
          $fflush(trace);
      end
      capture(pattern);
    end
    for (cycle = 0; cycle < SHIFT; cycle = cycle + 1)
      shift(shift_rows[patterns * SHIFT + cycle]);
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end
endmodule
