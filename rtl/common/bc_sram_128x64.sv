// State memory behind one single-port fakeram7_128x64
module bc_sram_128x64 (
  input  logic         clk,
  input  logic         checks_on,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [63:0]  rd_data,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [63:0]  wr_data
);

  logic [6:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram7_128x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (rd_en || wr_en)
  );

  // Access checks
  logic access;

  assign access = (rd_en === 1'b1) || (wr_en === 1'b1);

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!((rd_en === 1'b1) && (wr_en === 1'b1)))
        else $error("two accesses to one macro in a cycle");
      assert (!(access && ((^addr) === 1'bx)))
        else $error("access with an unknown address");
    end
  end

endmodule
