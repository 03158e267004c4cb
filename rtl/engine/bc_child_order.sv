// The four calls of a pop: the lengths whose estimated signal base + h * step lies nearest the
// observed signal, nearest first, with a tie going to the longer call. The distances are
// registered on load. Because the estimate is linear in h, the four nearest are always four
// consecutive lengths, and the window moves up past every length j whose distance is not below
// that of j + 4.
module bc_child_order (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] observed,
  input  logic [15:0] base,
  input  logic [15:0] step,
  output logic [15:0] calls
);

  // Distances of the nine lengths. The residual from P0 and the multiples of the step are formed
  // side by side, and both signs of their difference, to keep one carry chain behind the other.
  logic [19:0]        distance_q [9];
  logic signed [20:0] residual;

  assign residual = 21'(observed) - 21'(base);

  for (genvar h = 0; h < 9; h++) begin : g_length
    logic signed [20:0] multiple;
    logic signed [20:0] above;
    logic signed [20:0] below;

    assign multiple = 21'(h) * 21'(step);
    assign above = residual - multiple;
    assign below = multiple - residual;

    always_ff @(posedge clk) begin
      if (load) begin
        distance_q[h] <= above[20] ? below[19:0] : above[19:0];
      end
    end
  end

  // Window of four
  logic [3:0]  lowest;
  logic [3:0]  call [4];
  logic [19:0] distance [4];
  logic [1:0]  rank [4];

  always_comb begin
    lowest = 4'd0;
    for (int j = 0; j < 5; j++) begin
      if (distance_q[j+4] <= distance_q[j]) begin
        lowest = lowest + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_candidate
    assign call[i] = lowest + 4'(i);

    always_comb begin
      distance[i] = distance_q[i];
      for (int j = 1; j < 6; j++) begin
        if (lowest == 4'(j)) begin
          distance[i] = distance_q[i + j];
        end
      end
    end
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
