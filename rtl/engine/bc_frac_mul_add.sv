// Full fraction multiply-add: total = x * y + addend, modulo 2^31, with y given as recoded digits
module bc_frac_mul_add (
  input  logic [15:0] multiplicand,
  input  logic [23:0] digits,
  input  logic [30:0] addend,
  output logic [30:0] total
);

  // The digits come from a register, so only the row selection, one carry-save tree of the eight
  // rows, the negative rows' corrections and the addend, and one adder lie between the multiplicand
  // and the total. Unlike bc_frac_mul, the addend may have bits below 15, so the whole product is kept.
  logic [30:0] rows [8];
  logic [30:0] correction;

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] selected;
    logic [30:0] extended;

    assign one = digits[3*j];
    assign two = digits[3*j + 1];
    assign negative = digits[3*j + 2];
    assign selected = ({17{one}} & {1'b0, multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    assign extended = {{14{negative}}, selected ^ {17{negative}}};
    assign rows[j] = extended << (2 * j);
  end

  // Two's complement of the negative rows
  always_comb begin
    correction = 31'd0;
    for (int j = 0; j < 8; j++) begin
      correction[2*j] = digits[3*j + 2];
    end
  end

  assign total = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + correction + addend;

endmodule
