// Fraction multiply-add: product = ((x * y) >> 15) + addend, with y given as recoded digits
module bc_frac_mul (
  input  logic [15:0] multiplicand,
  input  logic [23:0] digits,
  input  logic [15:0] addend,
  output logic [15:0] product
);

  // The digits come from a register, so only the row selection, one carry-save tree and
  // one adder lie between the multiplicand and the product. The addend enters the tree at
  // bit 15, which gives exactly the truncated product plus the addend.
  logic [30:0] rows [8];
  logic [30:0] correction;
  logic [30:0] total;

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

  // Two's complement of the negative rows, placed below the addend
  for (genvar j = 0; j < 15; j++) begin : g_correction
    if (j % 2 == 0) begin : g_even
      assign correction[j] = digits[3*(j/2) + 2];
    end else begin : g_odd
      assign correction[j] = 1'b0;
    end
  end
  assign correction[30:15] = addend;

  assign total = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + correction;
  assign product = total[30:15];

endmodule
