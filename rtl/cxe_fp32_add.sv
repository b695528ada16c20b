// FP32 adder with flushed subnormals, four stages with the last one left for the user to register.
module cxe_fp32_add (
  input  logic [2:0]  stage_clk,  // gated clocks of the three internal register stages
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum         // fourth stage, combinational from the third register
);

  localparam logic [31:0] CANONICAL_NAN = cxe_pkg::FP32_CANONICAL_NAN;

  // STAGE 1: CLASSIFY, ORDER BY MAGNITUDE, EXPONENT DIFFERENCE
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [31:0] larger_operand;
  logic [22:0] smaller_fraction;
  logic        large_zero;
  logic        small_zero;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
  assign a_inf = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);

  // Ordering on the raw magnitude is safe for subnormals: a subnormal is never larger than a
  // normal number, and two subnormals both flush to zero whichever way they are ordered.
  assign a_larger = (a[30:0] >= b[30:0]);
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign larger_operand = a_larger ? a : b;
  assign smaller_fraction = a_larger ? b[22:0] : a[22:0];
  assign large_zero = a_larger ? a_zero : b_zero;
  assign small_zero = a_larger ? b_zero : a_zero;

  logic        s1_large_sign;
  logic        s1_subtract;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic [7:0]  s1_exponent;
  logic [7:0]  s1_difference;
  logic [23:0] s1_large_mantissa;
  logic [23:0] s1_small_mantissa;

  always_ff @(posedge stage_clk[0]) begin
    s1_large_sign <= larger_operand[31];
    s1_subtract <= a[31] ^ b[31];
    s1_zero_sign <= a[31] & b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_exponent <= larger_operand[30:23];
    s1_difference <= a_larger ? a_minus_b : b_minus_a;
    s1_large_mantissa <= large_zero ? 24'd0 : {1'b1, larger_operand[22:0]};
    s1_small_mantissa <= small_zero ? 24'd0 : {1'b1, smaller_fraction};
  end

  // STAGE 2: ALIGN THE SMALLER OPERAND
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        lost;
  logic        far;
  logic [26:0] aligned;

  assign small_extended = {s1_small_mantissa, 3'b000};
  assign small_shifted = small_extended >> s1_difference[4:0];
  assign lost_mask = ~(27'h7FF_FFFF << s1_difference[4:0]);
  assign lost = |(small_extended & lost_mask);
  assign far = (s1_difference > 8'd26);
  assign aligned = far ? {26'd0, |s1_small_mantissa} : {small_shifted[26:1], small_shifted[0] | lost};

  logic        s2_large_sign;
  logic        s2_subtract;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_large_mantissa;
  logic [27:0] s2_addend;

  always_ff @(posedge stage_clk[1]) begin
    s2_large_sign <= s1_large_sign;
    s2_subtract <= s1_subtract;
    s2_zero_sign <= s1_zero_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_exponent <= s1_exponent;
    s2_large_mantissa <= s1_large_mantissa;
    s2_addend <= {1'b0, aligned} ^ {28{s1_subtract}};
  end

  // STAGE 3: ADD AND COUNT LEADING ZEROS
  logic [27:0] total;
  logic [31:0] padded;
  logic [7:0]  nibble_nonzero;
  logic [1:0]  nibble_count [8];
  logic [2:0]  first_nibble;
  logic [4:0]  leading_zeros;

  // The larger operand is never below the aligned smaller one, so the difference needs no sign.
  assign total = {1'b0, s2_large_mantissa, 3'b000} + s2_addend + {27'd0, s2_subtract};

  // Ones below the sum make an all-zero sum count 28.
  assign padded = {total, 4'b1111};

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [3:0] nibble;
      nibble = padded[31 - 4 * n -: 4];
      nibble_nonzero[n] = (nibble != 4'd0);
      if (nibble[3]) begin
        nibble_count[n] = 2'd0;
      end else if (nibble[2]) begin
        nibble_count[n] = 2'd1;
      end else if (nibble[1]) begin
        nibble_count[n] = 2'd2;
      end else begin
        nibble_count[n] = 2'd3;
      end
    end
  end

  always_comb begin
    first_nibble = 3'd7;
    for (int n = 6; n >= 0; n--) begin
      if (nibble_nonzero[n]) begin
        first_nibble = 3'(n);
      end
    end
  end

  assign leading_zeros = {first_nibble, nibble_count[first_nibble]};

  logic        s3_large_sign;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_total;
  logic [4:0]  s3_leading_zeros;

  always_ff @(posedge stage_clk[2]) begin
    s3_large_sign <= s2_large_sign;
    s3_zero_sign <= s2_zero_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_exponent <= s2_exponent;
    s3_total <= total;
    s3_leading_zeros <= leading_zeros;
  end

  // STAGE 4: NORMALIZE, ROUND AND PACK
  logic [26:0] normalized;  // hidden bit dropped
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [9:0]  exponent;
  logic        exact_zero;
  logic        underflow;
  logic        overflow;
  logic [30:0] rounded;

  assign normalized = 27'(s3_total << s3_leading_zeros);
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];
  assign round_up = guard & (sticky | normalized[4]);
  assign exponent = {2'b00, s3_exponent} + 10'd1 - {5'd0, s3_leading_zeros};
  assign exact_zero = (s3_leading_zeros == 5'd28);
  assign underflow = exponent[9] || (exponent == 10'd0);
  assign overflow = !exponent[9] && (exponent[8:0] >= 9'd255);

  // A carry out of the fraction steps the exponent, and out of exponent 254 gives infinity.
  assign rounded = {exponent[7:0], normalized[26:4]} + {30'd0, round_up};

  always_comb begin
    if (s3_nan) begin
      sum = CANONICAL_NAN;
    end else if (s3_inf) begin
      sum = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      sum = {s3_zero_sign, 31'd0};
    end else if (underflow) begin
      sum = {s3_large_sign, 31'd0};
    end else if (overflow) begin
      sum = {s3_large_sign, 8'hFF, 23'd0};
    end else begin
      sum = {s3_large_sign, rounded};
    end
  end

endmodule
