// Behavioural model of the fakeram7_128x64 macro, for simulation only
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input  [6:0] addr_in,
  input  we_in,
  input  [63:0] wd_in,
  input  clk,
  input  ce_in
);

  reg [63:0] mem [0:127];

  // Read data is valid in the cycle after a read and unknown otherwise
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
