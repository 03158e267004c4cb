// Look-ahead phasing recursion at four window positions a cycle.
// Every cycle a parent word enters with its four transfers. The own terms X(k) = U(k) + a(k)
// and the prefix products Q(k) are built over four stages, then one stage runs the only loop
// of the recursion, carry = mul(carry, Q4) + U4, beside the three expansions mul(carry, Q(k)).
// The last stage forms the new fractions and the word's share of the predicted signal as
// plain logic, so the caller can register or hold them as it needs.
module bc_phasing_wide (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_fraction,
  input  logic [63:0] in_transfer,
  output logic [63:0] out_fraction,
  output logic [17:0] out_sum
);

  // Entry
  logic [15:0] entry_fraction [4];
  logic [15:0] entry_transfer0;
  logic [23:0] entry_digits [4];
  logic        entry_first;
  logic [23:0] transfer_digits [4];

  for (genvar k = 0; k < 4; k++) begin : g_recode
    bc_frac_recode u_recode (
      .value  (in_transfer[16*k +: 16]),
      .digits (transfer_digits[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      entry_fraction[k] <= in_fraction[16*k +: 16];
      entry_digits[k] <= transfer_digits[k];
    end
    entry_transfer0 <= in_transfer[15:0];
    entry_first <= in_valid && in_first;
  end

  // Stage 1: X1 and Q2
  logic [15:0] own1;
  logic [15:0] prefix2;
  logic [15:0] s1_own1;
  logic [15:0] s1_prefix2;
  logic [15:0] s1_fraction [4];
  logic [23:0] s1_digits [4];
  logic        s1_first;

  bc_frac_mul u_own1 (
    .multiplicand (entry_fraction[0]),
    .digits       (entry_digits[0]),
    .addend       (entry_fraction[1]),
    .product      (own1)
  );

  bc_frac_mul u_prefix2 (
    .multiplicand (entry_transfer0),
    .digits       (entry_digits[1]),
    .addend       (16'd0),
    .product      (prefix2)
  );

  always_ff @(posedge clk) begin
    s1_own1 <= own1;
    s1_prefix2 <= prefix2;
    for (int k = 0; k < 4; k++) begin
      s1_fraction[k] <= entry_fraction[k];
      s1_digits[k] <= entry_digits[k];
    end
    s1_first <= entry_first;
  end

  // Stage 2: X2 and Q3
  logic [15:0] own2;
  logic [15:0] prefix3;
  logic [23:0] prefix2_digits;
  logic [15:0] s2_own1;
  logic [15:0] s2_own2;
  logic [15:0] s2_prefix3;
  logic [15:0] s2_fraction2;
  logic [15:0] s2_fraction3;
  logic [15:0] s2_rest0;
  logic [16:0] s2_sum;
  logic [23:0] s2_prefix_digits1;
  logic [23:0] s2_prefix_digits2;
  logic [23:0] s2_digits2;
  logic [23:0] s2_digits3;
  logic        s2_first;

  bc_frac_mul u_own2 (
    .multiplicand (s1_own1),
    .digits       (s1_digits[1]),
    .addend       (s1_fraction[2]),
    .product      (own2)
  );

  bc_frac_mul u_prefix3 (
    .multiplicand (s1_prefix2),
    .digits       (s1_digits[2]),
    .addend       (16'd0),
    .product      (prefix3)
  );

  bc_frac_recode u_recode_prefix2 (
    .value  (s1_prefix2),
    .digits (prefix2_digits)
  );

  // What stays at position 0 is a0 - U1, and U1 = X1 - a1
  always_ff @(posedge clk) begin
    s2_own1 <= s1_own1;
    s2_own2 <= own2;
    s2_prefix3 <= prefix3;
    s2_fraction2 <= s1_fraction[2];
    s2_fraction3 <= s1_fraction[3];
    s2_rest0 <= s1_fraction[0] + s1_fraction[1] - s1_own1;
    s2_sum <= {1'b0, s1_own1 - s1_fraction[1]};
    s2_prefix_digits1 <= s1_digits[0];
    s2_prefix_digits2 <= prefix2_digits;
    s2_digits2 <= s1_digits[2];
    s2_digits3 <= s1_digits[3];
    s2_first <= s1_first;
  end

  // Stage 3: X3 and Q4
  logic [15:0] own3;
  logic [15:0] prefix4;
  logic [23:0] prefix3_digits;
  logic [15:0] s3_own2;
  logic [15:0] s3_own3;
  logic [15:0] s3_prefix4;
  logic [15:0] s3_fraction3;
  logic [15:0] s3_rest0;
  logic [15:0] s3_rest1;
  logic [16:0] s3_sum;
  logic [23:0] s3_prefix_digits1;
  logic [23:0] s3_prefix_digits2;
  logic [23:0] s3_prefix_digits3;
  logic [23:0] s3_digits3;
  logic        s3_first;

  bc_frac_mul u_own3 (
    .multiplicand (s2_own2),
    .digits       (s2_digits2),
    .addend       (s2_fraction3),
    .product      (own3)
  );

  bc_frac_mul u_prefix4 (
    .multiplicand (s2_prefix3),
    .digits       (s2_digits3),
    .addend       (16'd0),
    .product      (prefix4)
  );

  bc_frac_recode u_recode_prefix3 (
    .value  (s2_prefix3),
    .digits (prefix3_digits)
  );

  always_ff @(posedge clk) begin
    s3_own2 <= s2_own2;
    s3_own3 <= own3;
    s3_prefix4 <= prefix4;
    s3_fraction3 <= s2_fraction3;
    s3_rest0 <= s2_rest0;
    s3_rest1 <= s2_own1 + s2_fraction2 - s2_own2;
    s3_sum <= s2_sum + (s2_own2 - s2_fraction2);
    s3_prefix_digits1 <= s2_prefix_digits1;
    s3_prefix_digits2 <= s2_prefix_digits2;
    s3_prefix_digits3 <= prefix3_digits;
    s3_digits3 <= s2_digits3;
    s3_first <= s2_first;
  end

  // Stage 4: U4, and Q4's digits cleared for word 0, whose carry in is zero
  logic [15:0] own4;
  logic [23:0] prefix4_digits;
  logic [15:0] s4_own4;
  logic [15:0] s4_own3;
  logic [15:0] s4_rest0;
  logic [15:0] s4_rest1;
  logic [15:0] s4_rest2;
  logic [16:0] s4_sum;
  logic [23:0] s4_prefix_digits [4];

  bc_frac_mul u_own4 (
    .multiplicand (s3_own3),
    .digits       (s3_digits3),
    .addend       (16'd0),
    .product      (own4)
  );

  bc_frac_recode u_recode_prefix4 (
    .value  (s3_prefix4),
    .digits (prefix4_digits)
  );

  always_ff @(posedge clk) begin
    s4_own4 <= own4;
    s4_own3 <= s3_own3;
    s4_rest0 <= s3_rest0;
    s4_rest1 <= s3_rest1;
    s4_rest2 <= s3_own2 + s3_fraction3 - s3_own3;
    s4_sum <= s3_sum + (s3_own3 - s3_fraction3);
    s4_prefix_digits[0] <= s3_prefix_digits1;
    s4_prefix_digits[1] <= s3_prefix_digits2;
    s4_prefix_digits[2] <= s3_prefix_digits3;
    s4_prefix_digits[3] <= s3_first ? 24'd0 : prefix4_digits;
  end

  // Loop stage: carry into the next word and the expansion of this word's carry. The
  // expansions read their own copy of the carry, cleared ahead of word 0, so that the loop
  // register drives only the loop multiplier.
  logic [15:0] carry;
  logic [15:0] carry_copy;
  logic [15:0] carry_next;
  logic [15:0] expansion [3];
  logic [15:0] loop_carry_in;
  logic [15:0] loop_expansion [3];
  logic [15:0] loop_own3;
  logic [15:0] loop_rest0;
  logic [15:0] loop_rest1;
  logic [15:0] loop_rest2;
  logic [16:0] loop_sum;

  bc_frac_mul u_carry (
    .multiplicand (carry),
    .digits       (s4_prefix_digits[3]),
    .addend       (s4_own4),
    .product      (carry_next)
  );

  for (genvar k = 0; k < 3; k++) begin : g_expansion
    bc_frac_mul u_expansion (
      .multiplicand (carry_copy),
      .digits       (s4_prefix_digits[k]),
      .addend       (16'd0),
      .product      (expansion[k])
    );
  end

  always_ff @(posedge clk) begin
    carry <= carry_next;
    carry_copy <= s3_first ? 16'd0 : carry_next;
    loop_carry_in <= carry_copy;
    for (int k = 0; k < 3; k++) begin
      loop_expansion[k] <= expansion[k];
    end
    loop_own3 <= s4_own3;
    loop_rest0 <= s4_rest0;
    loop_rest1 <= s4_rest1;
    loop_rest2 <= s4_rest2;
    loop_sum <= s4_sum;
  end

  // New fractions a'(k) = c(k) + a(k) - c(k+1), and c(1) + c(2) + c(3) + c(4)
  assign out_fraction[15:0] = loop_carry_in - loop_expansion[0] + loop_rest0;
  assign out_fraction[31:16] = loop_expansion[0] - loop_expansion[1] + loop_rest1;
  assign out_fraction[47:32] = loop_expansion[1] - loop_expansion[2] + loop_rest2;
  assign out_fraction[63:48] = loop_expansion[2] + loop_own3 - carry;
  assign out_sum = {2'd0, loop_expansion[0]} + {2'd0, loop_expansion[1]} + {2'd0, loop_expansion[2]} + {1'b0, loop_sum} + {2'd0, carry};

endmodule
