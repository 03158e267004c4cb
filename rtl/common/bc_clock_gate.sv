// Clock gate. The enable is forced on while the domain is in reset, so the registers
// behind the gate take their synchronous reset too.
module bc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable || !rst_n),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
