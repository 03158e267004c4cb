// Look-ahead phasing recursion at two window positions a cycle.
// A parent word enters every second cycle and each multiplier serves two steps of a word:
// X1 then X2, Q2 then Q3, X3 then U4, the expansion M1 then the carry loop, and M2 then M3.
// Every shared multiplier reads its operands from registers loaded one cycle ahead, so the
// choice between its two steps is made at the end of the previous cycle and not in front of
// the tree. Results appear in the same cycles as in the four-lane recursion.
module bc_phasing_narrow (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_fraction,
  input  logic [63:0] in_transfer,
  output logic [63:0] out_fraction,
  output logic [17:0] out_sum
);

  // Step timing: step[n] is set n cycles after a word entered
  logic [5:1] step;

  always_ff @(posedge clk) begin
    step <= {step[4:1], in_valid};
  end

  // Entry, held for the two cycles of a word
  logic [15:0] entry_fraction [4];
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
    if (in_valid) begin
      for (int k = 0; k < 4; k++) begin
        entry_fraction[k] <= in_fraction[16*k +: 16];
        entry_digits[k] <= transfer_digits[k];
      end
      entry_first <= in_first;
    end
  end

  // First pair: X1 then X2 (own), Q2 then Q3 (prefix)
  logic [15:0] own_early;
  logic [15:0] own_early_x;
  logic [23:0] own_early_digits;
  logic [15:0] own_early_addend;
  logic [15:0] prefix_early;
  logic [15:0] prefix_early_x;
  logic [23:0] prefix_early_digits;

  always_ff @(posedge clk) begin
    own_early_x <= in_valid ? in_fraction[15:0] : own_early;
    own_early_digits <= in_valid ? transfer_digits[0] : entry_digits[1];
    own_early_addend <= in_valid ? in_fraction[31:16] : entry_fraction[2];
    prefix_early_x <= in_valid ? in_transfer[15:0] : prefix_early;
    prefix_early_digits <= in_valid ? transfer_digits[1] : entry_digits[2];
  end

  bc_frac_mul u_own_early (
    .multiplicand (own_early_x),
    .digits       (own_early_digits),
    .addend       (own_early_addend),
    .product      (own_early)
  );

  bc_frac_mul u_prefix_early (
    .multiplicand (prefix_early_x),
    .digits       (prefix_early_digits),
    .addend       (16'd0),
    .product      (prefix_early)
  );

  // Hand-over to the second pair; X1 and Q2 are still the operands of the first pair. The
  // prefix digits of word 0 are cleared because its carry in is zero.
  logic [23:0] prefix2_digits;
  logic [15:0] mid_own1;
  logic [15:0] mid_own2;
  logic [15:0] mid_prefix3;
  logic [15:0] mid_fraction2;
  logic [15:0] mid_fraction3;
  logic [15:0] mid_rest0;
  logic [16:0] mid_sum;
  logic [23:0] mid_prefix_digits1;
  logic [23:0] mid_prefix_digits2;
  logic [23:0] mid_digits3;
  logic        mid_first;

  bc_frac_recode u_recode_prefix2 (
    .value  (prefix_early_x),
    .digits (prefix2_digits)
  );

  always_ff @(posedge clk) begin
    if (step[2]) begin
      mid_own1 <= own_early_x;
      mid_own2 <= own_early;
      mid_prefix3 <= prefix_early;
      mid_fraction2 <= entry_fraction[2];
      mid_fraction3 <= entry_fraction[3];
      mid_rest0 <= entry_fraction[0] + entry_fraction[1] - own_early_x;
      mid_sum <= {1'b0, own_early_x - entry_fraction[1]};
      mid_prefix_digits1 <= entry_first ? 24'd0 : entry_digits[0];
      mid_prefix_digits2 <= entry_first ? 24'd0 : prefix2_digits;
      mid_digits3 <= entry_digits[3];
      mid_first <= entry_first;
    end
  end

  // Second pair: X3 then U4 (own), and Q4
  logic [15:0] own_late;
  logic [15:0] own_late_x;
  logic [23:0] own_late_digits;
  logic [15:0] own_late_addend;
  logic [15:0] prefix4;
  logic [23:0] prefix3_digits;
  logic [15:0] late_rest1;
  logic [16:0] late_sum;
  logic [15:0] late_prefix4;
  logic [23:0] late_prefix_digits3;

  always_ff @(posedge clk) begin
    own_late_x <= step[2] ? own_early : own_late;
    own_late_digits <= step[2] ? entry_digits[2] : mid_digits3;
    own_late_addend <= step[2] ? entry_fraction[3] : 16'd0;
  end

  bc_frac_mul u_own_late (
    .multiplicand (own_late_x),
    .digits       (own_late_digits),
    .addend       (own_late_addend),
    .product      (own_late)
  );

  bc_frac_mul u_prefix_late (
    .multiplicand (mid_prefix3),
    .digits       (mid_digits3),
    .addend       (16'd0),
    .product      (prefix4)
  );

  bc_frac_recode u_recode_prefix3 (
    .value  (mid_prefix3),
    .digits (prefix3_digits)
  );

  always_ff @(posedge clk) begin
    if (step[3]) begin
      late_rest1 <= mid_own1 + mid_fraction2 - mid_own2;
      late_sum <= mid_sum + (mid_own2 - mid_fraction2);
      late_prefix4 <= prefix4;
      late_prefix_digits3 <= mid_first ? 24'd0 : prefix3_digits;
    end
  end

  // Carry pair: M1 then the loop, and M2 then M3
  logic [23:0] prefix4_digits;
  logic [15:0] carry;
  logic [15:0] carry_product;
  logic [23:0] carry_digits;
  logic [15:0] carry_addend;
  logic [15:0] expansion_product;
  logic [23:0] expansion_digits;

  bc_frac_recode u_recode_prefix4 (
    .value  (late_prefix4),
    .digits (prefix4_digits)
  );

  always_ff @(posedge clk) begin
    carry_digits <= step[3] ? mid_prefix_digits1 : (mid_first ? 24'd0 : prefix4_digits);
    carry_addend <= step[3] ? 16'd0 : own_late;
    expansion_digits <= step[3] ? mid_prefix_digits2 : late_prefix_digits3;
  end

  bc_frac_mul u_carry (
    .multiplicand (carry),
    .digits       (carry_digits),
    .addend       (carry_addend),
    .product      (carry_product)
  );

  bc_frac_mul u_expansion (
    .multiplicand (carry),
    .digits       (expansion_digits),
    .addend       (16'd0),
    .product      (expansion_product)
  );

  // Results of the carry pair; X3 is still the operand of the second pair
  logic [15:0] loop_own3;
  logic [15:0] loop_rest0;
  logic [15:0] loop_rest1;
  logic [15:0] loop_rest2;
  logic [16:0] loop_sum;
  logic        loop_first;
  logic [15:0] loop_expansion1;
  logic [15:0] loop_expansion2;
  logic [15:0] out_carry_in;
  logic [15:0] out_expansion3;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      loop_own3 <= own_late_x;
      loop_rest0 <= mid_rest0;
      loop_rest1 <= late_rest1;
      loop_rest2 <= mid_own2 + mid_fraction3 - own_late_x;
      loop_sum <= late_sum + (own_late_x - mid_fraction3);
      loop_first <= mid_first;
      loop_expansion1 <= carry_product;
      loop_expansion2 <= expansion_product;
    end
  end

  always_ff @(posedge clk) begin
    if (step[5]) begin
      carry <= carry_product;
      out_carry_in <= loop_first ? 16'd0 : carry;
      out_expansion3 <= expansion_product;
    end
  end

  // New fractions a'(k) = c(k) + a(k) - c(k+1), and c(1) + c(2) + c(3) + c(4)
  assign out_fraction[15:0] = out_carry_in - loop_expansion1 + loop_rest0;
  assign out_fraction[31:16] = loop_expansion1 - loop_expansion2 + loop_rest1;
  assign out_fraction[47:32] = loop_expansion2 - out_expansion3 + loop_rest2;
  assign out_fraction[63:48] = out_expansion3 + loop_own3 - carry;
  assign out_sum = {2'd0, loop_expansion1} + {2'd0, loop_expansion2} + {2'd0, out_expansion3} + {1'b0, loop_sum}
                 + {2'd0, carry};

endmodule
