// FP32 maximum or minimum decision with flushed subnormals, the selection left to the user.
module cxe_fp32_minmax (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        select_max,
  output logic [31:0] a_flushed,
  output logic [31:0] b_flushed,
  output logic        take_b,     // the result is b_flushed, else a_flushed
  output logic        invalid     // the result is the canonical NaN
);

  logic a_nan;
  logic b_nan;
  logic a_zero;
  logic b_zero;
  logic magnitude_above;
  logic magnitude_below;
  logic a_above;

  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_flushed = a_zero ? {a[31], 31'd0} : a;
  assign b_flushed = b_zero ? {b[31], 31'd0} : b;

  // ORDER
  // The magnitudes are compared raw, in parallel with the flush, and the zero and sign cases
  // are settled beside the compare. -0 orders below +0, and a flushed operand is a zero.
  assign magnitude_above = (a[30:0] > b[30:0]);
  assign magnitude_below = (a[30:0] < b[30:0]);

  always_comb begin
    if (a_zero && b_zero) begin
      a_above = !a[31] & b[31];
    end else if (a_zero) begin
      a_above = b[31];
    end else if (b_zero) begin
      a_above = !a[31];
    end else if (a[31] != b[31]) begin
      a_above = !a[31];
    end else if (!a[31]) begin
      a_above = magnitude_above;
    end else begin
      a_above = magnitude_below;
    end
  end

  assign invalid = a_nan | b_nan;
  assign take_b = (a_above != select_max);

endmodule
