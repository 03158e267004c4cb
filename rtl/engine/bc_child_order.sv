// The four calls of a pop, nearest the observed signal first; a tie goes to the longer call
module bc_child_order (
  input  logic [15:0] observed,
  output logic [15:0] calls
);

  logic [4:0]  whole;
  logic [3:0]  lowest;
  logic [3:0]  call [4];
  logic [15:0] distance [4];
  logic [1:0]  rank [4];

  assign whole = observed[15:11];

  always_comb begin
    if (whole == 5'd0) begin
      lowest = 4'd0;
    end else if (whole >= 5'd6) begin
      lowest = 4'd5;
    end else begin
      lowest = 4'(whole - 5'd1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_candidate
    logic [16:0] level;
    logic [16:0] difference;

    assign call[i] = lowest + 4'(i);
    assign level = {2'b00, call[i], 11'd0};
    assign difference = {1'b0, observed} - level;
    assign distance[i] = difference[16] ? 16'(-difference) : difference[15:0];
  end

  // A candidate ranks behind every one that is nearer, or as near and longer
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          if (distance[j] < distance[i] || (distance[j] == distance[i] && j > i)) begin
            rank[i] = rank[i] + 2'd1;
          end
        end
      end
    end
  end

  // Yosys's reader sized a variable part-select index by its operand, so each slot picks its call instead
  always_comb begin
    calls = 16'd0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == 2'(slot)) begin
          calls[4*slot +: 4] = call[i];
        end
      end
    end
  end

endmodule
