// March C- engine for one SRAM macro, started by the rising edge of bist_run.
module cmu_mbist #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_run,
  output logic              test_read,
  output logic              test_write,
  output logic [ADDR_W-1:0] test_addr,
  output logic [DATA_W-1:0] test_wdata,
  input  logic [DATA_W-1:0] test_rdata,
  output logic              bist_done,
  output logic              bist_fail
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              run_seen;
  logic              running;
  logic              finishing;
  logic [2:0]        element;
  logic              second;      // write half of a read-write pair
  logic [ADDR_W-1:0] addr;
  logic              check;       // read data due in this cycle
  logic              check_ones;
  logic              done;
  logic              fail;

  logic start;
  logic paired;
  logic descending;
  logic last_addr;
  logic keep_addr;
  logic mismatch;

  // OPERATION DECODE
  assign start = bist_run & ~run_seen;
  assign paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_addr = descending ? (addr == '0) : (&addr);
  assign keep_addr = (element == 3'd2) || (element == 3'd4);

  assign test_read = running & ((paired & ~second) | (element == LAST_ELEMENT));
  assign test_write = running & ((paired & second) | (element == 3'd0));
  assign test_addr = addr;
  assign test_wdata = {DATA_W{element[0]}};

  // COMPARE
  assign mismatch = check_ones ? ~(&test_rdata) : (|test_rdata);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= bist_run;
      running <= 1'b0;
      finishing <= 1'b0;
      element <= '0;
      second <= 1'b0;
      addr <= '0;
      check <= 1'b0;
      check_ones <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      run_seen <= bist_run;
      check <= test_read;
      check_ones <= ~element[0];

      if (check && mismatch) begin
        fail <= 1'b1;
      end

      if (!bist_run) begin
        running <= 1'b0;
        finishing <= 1'b0;
        element <= '0;
        second <= 1'b0;
        addr <= '0;
        done <= 1'b0;
        fail <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        element <= '0;
        second <= 1'b0;
        addr <= '0;
      end else if (finishing) begin
        finishing <= 1'b0;
        done <= 1'b1;
      end else if (running) begin
        if (paired && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_addr) begin
            addr <= descending ? addr - 1'b1 : addr + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            finishing <= 1'b1;
          end else begin
            element <= element + 3'd1;
            if (!keep_addr) begin
              addr <= descending ? addr - 1'b1 : addr + 1'b1;
            end
          end
        end
      end
    end
  end

  assign bist_done = done;
  assign bist_fail = fail;

endmodule
