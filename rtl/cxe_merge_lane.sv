// One 32-bit merge lane: FP32 sum, INT32 sum, FP32 max and min, or bypass.
module cxe_merge_lane (
  input  logic [3:0]  stage_clk,  // gated clocks, one for each register stage
  input  logic [1:0]  in_operation,
  input  logic        in_bypass,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_data
);

  import cxe_pkg::*;

  logic [31:0] float_sum;
  logic [31:0] extreme;
  logic [31:0] side_result;
  logic        use_sum;

  // FLOATING SUM
  cxe_fp32_add adder (
    .stage_clk (stage_clk[2:0]),
    .a         (in_a),
    .b         (in_b),
    .sum       (float_sum)
  );

  // ONE-STAGE RESULTS
  cxe_fp32_minmax minmax (
    .a          (in_a),
    .b          (in_b),
    .select_max (in_operation == OP_FMAX),
    .result     (extreme)
  );

  always_comb begin
    if (in_bypass) begin
      side_result = in_a;
    end else if (in_operation == OP_ISUM) begin
      side_result = in_a + in_b;
    end else begin
      side_result = extreme;
    end
  end

  assign use_sum = !in_bypass && (in_operation == OP_FSUM);

  // DELAY TO THE ADDER LATENCY
  logic [31:0] side_first;
  logic [31:0] side_second;
  logic [31:0] side_third;
  logic        sum_first;
  logic        sum_second;
  logic        sum_third;

  always_ff @(posedge stage_clk[0]) begin
    side_first <= side_result;
    sum_first <= use_sum;
  end

  always_ff @(posedge stage_clk[1]) begin
    side_second <= side_first;
    sum_second <= sum_first;
  end

  always_ff @(posedge stage_clk[2]) begin
    side_third <= side_second;
    sum_third <= sum_second;
  end

  // OUTPUT REGISTER
  always_ff @(posedge stage_clk[3]) begin
    out_data <= sum_third ? float_sum : side_third;
  end

endmodule
