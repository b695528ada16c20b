// Behavioural integrated clock gate for the unit testbenches.
module cxe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  logic latched;
  always_latch begin
    if (!clk) latched = enable | test_enable;
  end
  assign gclk = clk & latched;
endmodule
