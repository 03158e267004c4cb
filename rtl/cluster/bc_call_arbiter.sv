// Round-robin arbiter over whole records for one call-bus slice. Its three inputs are the
// call bus from the west and the slice's north and south engines. A grant is held from a
// record's first beat to its last, and the next grant starts after the previous owner.
module bc_call_arbiter #(
  parameter int WIDTH = 68
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       in_valid,
  output logic [2:0]       in_ready,
  input  logic [WIDTH-1:0] in_data [3],
  input  logic [2:0]       in_last,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic       in_record;
  logic [1:0] owner;
  logic [1:0] grant;
  logic [1:0] first;
  logic [1:0] second;
  logic [1:0] third;
  logic       out_fire;

  // Order of preference after the previous owner
  always_comb begin
    case (owner)
      2'd0: begin
        first = 2'd1;
        second = 2'd2;
        third = 2'd0;
      end
      2'd1: begin
        first = 2'd2;
        second = 2'd0;
        third = 2'd1;
      end
      default: begin
        first = 2'd0;
        second = 2'd1;
        third = 2'd2;
      end
    endcase
  end

  // With no request the grant rests on the west input. Column 0 ties that input to zero, so the
  // data registers down to m_axis_call hold known values soon after reset.
  always_comb begin
    if (in_record) begin
      grant = owner;
    end else if (in_valid[first]) begin
      grant = first;
    end else if (in_valid[second]) begin
      grant = second;
    end else if (in_valid[third]) begin
      grant = third;
    end else begin
      grant = 2'd0;
    end
  end

  assign out_valid = in_valid[grant];
  assign out_data = in_data[grant];
  assign out_fire = out_valid && out_ready;

  always_comb begin
    in_ready = '0;
    in_ready[grant] = out_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      owner <= 2'd2;
    end else if (out_fire) begin
      in_record <= !in_last[grant];
      owner <= grant;
    end
  end

endmodule
