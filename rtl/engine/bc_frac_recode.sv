// Radix-4 recoding of a Q1.15 fraction (at most 0x8000) into eight signed digits
module bc_frac_recode (
  input  logic [15:0] value,
  output logic [23:0] digits
);

  // Each digit is {negative, two, one} and takes bits 2j+1, 2j and 2j-1 of the value.
  // Bit 15 is only set for exactly 1.0, which becomes +2 in the top digit, so eight digits
  // cover the whole range without a ninth row.
  logic [16:0] extended;

  assign extended = {1'b0, value[14:0], 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_digit
    logic [2:0] bits;
    logic       one;
    logic       two;
    logic       negative;

    assign bits = extended[2*j +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b011) || (bits == 3'b100);
    assign negative = bits[2] && !(bits[1] && bits[0]);

    if (j == 7) begin : g_top
      assign digits[3*j +: 3] = {negative, two || value[15], one && !value[15]};
    end else begin : g_low
      assign digits[3*j +: 3] = {negative, two, one};
    end
  end

endmodule
