// Elastic register file whose port clock gates open a cycle late, each enabled by a delayed enable.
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

  logic we_late;
  logic re_late;
  logic write_clk;
  logic read_clk;

  always_ff @(posedge wclk) begin
    we_late <= we;
  end

  always_ff @(posedge rclk) begin
    re_late <= re;
  end

  cxe_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (we_late),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  cxe_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (re_late),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk(write_clk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
