// Two-entry register slice with registered ready. The skid entry catches the beat that
// arrives in the cycle the output stalls, so ready held low or toggled loses nothing.
module bc_reg_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_next;

  assign in_fire = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;

  // Control
  always_comb begin
    if (out_free) begin
      skid_next = 1'b0;
    end else begin
      skid_next = skid_valid || in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_fire) begin
      skid_data <= in_data;
    end
  end

endmodule
