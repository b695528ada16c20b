// Bank SRAM whose clock gate opens a cycle late, enabled by the chip enable delayed by a register.
module cxe_bank_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ce_late;
  logic ram_clk;

  always_ff @(posedge clk) begin
    ce_late <= ce;
  end

  cxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce_late),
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
