// Elastic register file whose read clock bypasses its gate, so the read pin sees every edge.
module cxe_elastic_ram (
  input  logic        test_enable,
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;

  cxe_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (we),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk(write_clk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
