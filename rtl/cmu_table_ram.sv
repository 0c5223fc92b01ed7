// Source-table bank: one 2048x39 single-port SRAM with its March C- engine.
module cmu_table_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [10:0]  addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata,
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         test_read;
  logic         test_write;
  logic [10:0]  test_addr;
  logic [38:0]  test_wdata;

  logic         macro_ce;
  logic         macro_we;
  logic [10:0]  macro_addr;
  logic [38:0]  macro_wdata;

  cmu_mbist #(
    .ADDR_W (11),
    .DATA_W (39)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_run   (bist_run),
    .test_read  (test_read),
    .test_write (test_write),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .test_rdata (rdata),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // BIST MULTIPLEXER
  // The macro stays disabled during scan shift so that shifting never writes the array.
  assign macro_ce = ~scan_en & (bist_run ? (test_read | test_write) : ce);
  assign macro_we = bist_run ? test_write : we;
  assign macro_addr = bist_run ? test_addr : addr;
  assign macro_wdata = bist_run ? test_wdata : wdata;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
