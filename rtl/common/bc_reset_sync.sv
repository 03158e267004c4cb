// Two-flop reset synchronizer. Assertion is synchronized as well as release, so every
// synchronous-reset register of the domain sees the reset from the same edge.
module bc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_pin_n;
    rst_n <= meta_n;
  end

endmodule
