// FP32 maximum or minimum with flushed subnormals and a canonical NaN.
module cxe_fp32_minmax (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        select_max,
  output logic [31:0] result
);

  logic        a_nan;
  logic        b_nan;
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;
  logic [31:0] a_key;
  logic [31:0] b_key;
  logic        a_above;

  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_flushed = (a[30:23] == 8'd0) ? {a[31], 31'd0} : a;
  assign b_flushed = (b[30:23] == 8'd0) ? {b[31], 31'd0} : b;

  // ORDER KEYS
  // Unsigned keys follow the float order, with -0 one below +0.
  assign a_key = a_flushed[31] ? ~a_flushed : {1'b1, a_flushed[30:0]};
  assign b_key = b_flushed[31] ? ~b_flushed : {1'b1, b_flushed[30:0]};
  assign a_above = (a_key > b_key);

  always_comb begin
    if (a_nan || b_nan) begin
      result = cxe_pkg::FP32_CANONICAL_NAN;
    end else if (a_above == select_max) begin
      result = a_flushed;
    end else begin
      result = b_flushed;
    end
  end

endmodule
