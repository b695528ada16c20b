// Two-clock 64x64 register file of a lane elastic buffer, each port clocked only when it is used.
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

  // CLOCK GATES
  // A port edge without its enable does nothing, so gating each port clock by its own enable
  // changes no cycle.
  logic write_clk;
  logic read_clk;

  cxe_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (we),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  cxe_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (re),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  // Whole words are always written, so the bit mask is tied high.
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
