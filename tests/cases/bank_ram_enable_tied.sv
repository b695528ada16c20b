// Bank SRAM whose chip enable is tied high, leaving the selection to the clock gate alone.
module cxe_bank_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // In shift the gate passes every edge, and the SRAM then reads at each one.
  logic ram_clk;

  cxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(1'b1),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
