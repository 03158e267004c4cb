// Lag signal of a pop: what the templates behind the parent's frontier give at the next flow. It
// takes the new fractions below the parent's fill from the first child's sweep, which every child
// shares, and runs the recursion over the last LAG_SPAN of those positions one position a cycle,
// from a buffer of the words as they leave the recursion or straight from the word that leaves.
module bc_lag_signal
  import bc_pkg::*;
#(
  parameter int TAG_W = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [4:0]       fill,
  input  logic [63:0]      bases,
  input  logic [1:0]       nuc,
  input  logic [1:0]       next_nuc,
  input  logic [15:0]      pe,
  input  logic [15:0]      cf,
  input  logic [TAG_W-1:0] tag,
  input  logic             word_valid,
  input  logic [2:0]       word_index,
  input  logic [63:0]      word,
  output logic             lag_valid,
  output logic [11:0]      lag_signal,
  output logic [TAG_W-1:0] lag_tag
);

  localparam int WORDS = 6;

  // Set-up, taken while the first child's sweep set-up is valid
  logic [23:0]      incorporates_q;
  logic [23:0]      carries_q;
  logic [23:0]      pe_digits_q;
  logic [23:0]      cf_digits_q;
  logic [4:0]       position_q;
  logic [4:0]       end_q;
  logic             busy_q;
  logic             collecting_q;
  logic [TAG_W-1:0] tag_q;
  logic [23:0]      pe_digits;
  logic [23:0]      cf_digits;

  bc_frac_recode u_pe_recode (
    .value  (pe),
    .digits (pe_digits)
  );

  bc_frac_recode u_cf_recode (
    .value  (cf),
    .digits (cf_digits)
  );

  // Words of the sweep, kept as they leave the recursion
  logic [63:0]      words_q [WORDS];
  logic [WORDS-1:0] captured_q;

  always_ff @(posedge clk) begin
    if (collecting_q && word_valid && int'(word_index) < WORDS) begin
      words_q[word_index] <= word;
    end
  end

  // Position selection: from a kept word, or from the word leaving the recursion now
  logic [2:0]  position_word;
  logic [1:0]  position_lane;
  logic        from_word;
  logic        available;
  logic [63:0] source;
  logic        issue;

  assign position_word = position_q[4:2];
  assign position_lane = position_q[1:0];
  assign from_word = collecting_q && word_valid && word_index == position_word;
  assign available = captured_q[position_word] || from_word;
  assign issue = busy_q && position_q != end_q && available;
  assign source = from_word ? word : words_q[position_word];

  // Recursion stages: the selected fraction and transfer; the fraction's product a'[i] * t[i], which
  // needs no carry; then c(i + 1) = (c(i) * t[i] + a'[i] * t[i]) >> 15, one a cycle. This equals
  // mul(c(i) + a'[i], t[i]) and keeps every carry chain but the tree's last adder out of the loop.
  logic        selected_q;
  logic [15:0] fraction_q;
  logic [23:0] digits_q;
  logic        multiplied_q;
  logic [30:0] fraction_product;
  logic [30:0] fraction_product_q;
  logic [23:0] step_digits_q;
  logic        stepped_q;
  logic [15:0] carry_q;
  logic [30:0] carry_total;
  logic [19:0] total_q;
  logic        finished;

  bc_frac_mul_add u_fraction (
    .multiplicand (fraction_q),
    .digits       (digits_q),
    .addend       (31'd0),
    .total        (fraction_product)
  );

  bc_frac_mul_add u_step (
    .multiplicand (carry_q),
    .digits       (step_digits_q),
    .addend       (fraction_product_q),
    .total        (carry_total)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 24; i++) begin
        incorporates_q[i] <= bases[2*i +: 2] == next_nuc;
        carries_q[i] <= bases[2*i +: 2] == nuc;
      end
      pe_digits_q <= pe_digits;
      cf_digits_q <= cf_digits;
      end_q <= fill;
      tag_q <= tag;
    end
    fraction_q <= source[16*position_lane +: 16];
    digits_q <= incorporates_q[position_q] ? pe_digits_q : (carries_q[position_q] ? cf_digits_q : 24'd0);
    fraction_product_q <= fraction_product;
    step_digits_q <= digits_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      collecting_q <= 1'b0;
      captured_q <= '0;
      selected_q <= 1'b0;
      multiplied_q <= 1'b0;
      stepped_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        collecting_q <= 1'b1;
        captured_q <= '0;
        position_q <= (fill > 5'(LAG_SPAN)) ? 5'(fill - 5'(LAG_SPAN)) : 5'd0;
        carry_q <= 16'd0;
        total_q <= 20'd0;
      end else begin
        if (collecting_q && word_valid) begin
          if (int'(word_index) < WORDS) begin
            captured_q[word_index] <= 1'b1;
          end
          if (word_index == 3'd7) begin
            collecting_q <= 1'b0;
          end
        end
        if (issue) begin
          position_q <= position_q + 5'd1;
        end
        if (stepped_q) begin
          total_q <= total_q + 20'(carry_q);
        end
        if (multiplied_q) begin
          carry_q <= carry_total[30:15];
        end
      end
      selected_q <= issue && !start;
      multiplied_q <= selected_q && !start;
      stepped_q <= multiplied_q && !start;
      if (finished) begin
        busy_q <= 1'b0;
      end
    end
  end

  // The result leaves in the cycle that holds the last carry, which is added to the sum on the way
  // out, and only once the sweep's last word has left, by which time the pop has reserved the
  // children's locations
  logic [19:0] lag_total;

  assign finished = busy_q && !start && position_q == end_q && !selected_q && !multiplied_q && !collecting_q;
  assign lag_valid = finished;
  assign lag_total = total_q + (stepped_q ? 20'(carry_q) : 20'd0);

  // The sum of the carries in signal units (>> 4), kept to 16 units
  assign lag_signal = lag_total[19:8];
  assign lag_tag = tag_q;

endmodule
