// Fraction multiply of a sum: product = ((first + second) * y) >> 15, with y given as recoded digits
module bc_frac_mul_pair (
  input  logic [15:0] first,
  input  logic [15:0] second,
  input  logic [23:0] digits,
  output logic [15:0] product
);

  // Both multiplicands' rows go into one carry-save tree, which keeps the sum's carry chain out of
  // a loop through the product. Every negative digit appears twice, so its correction sits one bit up.
  logic [31:0] rows [16];
  logic [31:0] correction;
  logic [31:0] total;

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] selected_first;
    logic [16:0] selected_second;

    assign one = digits[3*j];
    assign two = digits[3*j + 1];
    assign negative = digits[3*j + 2];
    assign selected_first = ({17{one}} & {1'b0, first}) | ({17{two}} & {first, 1'b0});
    assign selected_second = ({17{one}} & {1'b0, second}) | ({17{two}} & {second, 1'b0});
    assign rows[2*j] = {{15{negative}}, selected_first ^ {17{negative}}} << (2 * j);
    assign rows[2*j + 1] = {{15{negative}}, selected_second ^ {17{negative}}} << (2 * j);
  end

  always_comb begin
    correction = 32'd0;
    for (int j = 0; j < 8; j++) begin
      correction[2*j + 1] = digits[3*j + 2];
    end
  end

  always_comb begin
    total = correction;
    for (int j = 0; j < 16; j++) begin
      total = total + rows[j];
    end
  end

  assign product = total[30:15];

endmodule
