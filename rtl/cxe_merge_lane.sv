// One 32-bit merge lane: FP32 sum, INT32 sum, FP32 max and min, or bypass.
module cxe_merge_lane (
  input  logic [3:0]  stage_clk,  // gated clocks, one for each register stage
  input  logic [1:0]  in_operation,
  input  logic        in_bypass,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_data,
  output logic [31:0] out_copy
);

  import cxe_pkg::*;

  logic [31:0] float_sum;
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;
  logic        take_b;
  logic        invalid;
  logic        extreme_used;
  logic [31:0] side_result;
  logic        use_sum;

  // FLOATING SUM
  cxe_fp32_add adder (
    .stage_clk (stage_clk[2:0]),
    .a         (in_a),
    .b         (in_b),
    .sum       (float_sum)
  );

  // TWO-STAGE RESULTS
  // The first side stage holds the bypass, the integer sum or the flushed a, with the flushed
  // b and the min/max decision beside it. The second stage picks b or the NaN, so the order
  // compare does not also drive the 32-bit selection in the first cycle.
  cxe_fp32_minmax minmax (
    .a          (in_a),
    .b          (in_b),
    .select_max (in_operation == OP_FMAX),
    .a_flushed  (a_flushed),
    .b_flushed  (b_flushed),
    .take_b     (take_b),
    .invalid    (invalid)
  );

  assign extreme_used = !in_bypass && (in_operation == OP_FMAX || in_operation == OP_FMIN);

  always_comb begin
    if (in_bypass) begin
      side_result = in_a;
    end else if (in_operation == OP_ISUM) begin
      side_result = in_a + in_b;
    end else begin
      side_result = a_flushed;
    end
  end

  assign use_sum = !in_bypass && (in_operation == OP_FSUM);

  // DELAY TO THE ADDER LATENCY
  logic [31:0] side_first;
  logic [31:0] other_first;
  logic        take_other_first;
  logic        invalid_first;
  logic [31:0] side_second;
  logic [31:0] side_third;
  logic        sum_first;
  logic        sum_second;
  logic        sum_third;

  always_ff @(posedge stage_clk[0]) begin
    side_first <= side_result;
    other_first <= b_flushed;
    take_other_first <= extreme_used & take_b;
    invalid_first <= extreme_used & invalid;
    sum_first <= use_sum;
  end

  always_ff @(posedge stage_clk[1]) begin
    if (invalid_first) begin
      side_second <= FP32_CANONICAL_NAN;
    end else if (take_other_first) begin
      side_second <= other_first;
    end else begin
      side_second <= side_first;
    end
    sum_second <= sum_first;
  end

  always_ff @(posedge stage_clk[2]) begin
    side_third <= side_second;
    sum_third <= sum_second;
  end

  // OUTPUT REGISTERS
  // The result is registered twice, one copy for the framer and one for the host side and
  // the write-back, so that neither register drives both ends of the floorplan.
  logic [31:0] result;

  assign result = sum_third ? float_sum : side_third;

  always_ff @(posedge stage_clk[3]) begin
    out_data <= result;
    out_copy <= result;
  end

endmodule
