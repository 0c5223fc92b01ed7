// Histogram memory: one 128x64 two-port register file with its March C- engine.
module cmu_hist_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        test_read;
  logic        test_write;
  logic [6:0]  test_addr;
  logic [63:0] test_wdata;

  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  cmu_mbist #(
    .ADDR_W (7),
    .DATA_W (64)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_run   (bist_run),
    .test_read  (test_read),
    .test_write (test_write),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .test_rdata (rd_data),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // BIST MULTIPLEXER
  // Both ports stay disabled during scan shift so that shifting never writes the array.
  assign macro_ren = ~scan_en & (bist_run ? test_read : rd_en);
  assign macro_wen = ~scan_en & (bist_run ? test_write : wr_en);
  assign macro_raddr = bist_run ? test_addr : rd_addr;
  assign macro_waddr = bist_run ? test_addr : wr_addr;
  assign macro_wdata = bist_run ? test_wdata : wr_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
