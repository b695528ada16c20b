// One 256x64 single-port SRAM of a round-buffer bank, clocked only in the cycles that access it.
module cxe_bank_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // CLOCK GATE
  // The chip enable comes from a register, so it settles a cycle ahead of the edge that it
  // qualifies. A deselected SRAM edge does nothing, so the gated clock changes no cycle.
  logic ram_clk;

  cxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
