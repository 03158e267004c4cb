// Result buffers and record reader. Committed flows collect in a staging register of four flows,
// one word of each buffer, which is written whole once its last flow is in, so no word is ever
// read back. The reader sends the record of a finished well from its half while the next well is
// searched in the other half, and it waits whenever the staging register writes.
module bc_result_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          checks_on,

  // Staging steps
  input  logic          stage_valid,
  input  logic          stage_half,
  input  logic [6:0]    stage_word,
  input  logic [3:0]    stage_commit,
  input  logic [3:0]    stage_fill,
  input  logic          stage_write,
  input  logic [15:0]   stage_calls,
  input  logic [63:0]   stage_preds,
  input  logic [63:0]   stage_observed,

  // End of a search
  input  logic          search_done,
  input  logic [23:0]   done_metric,
  input  logic [15:0]   done_ext,
  input  logic          done_budget,

  // Record
  output logic          record_half,
  input  logic [15:0]   record_id,
  input  logic [1:0]    record_flags,
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [63:0]   beat_data,
  output logic          beat_last
);

  // Staging register, one lane a flow
  logic [3:0]       lane_clk;
  logic [3:0][7:0]  call_q;
  logic [3:0][15:0] pred_q;
  logic [3:0][15:0] residual_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0] observed;
    logic [5:0]  rounded;
    logic [3:0]  fill_call;
    logic [5:0]  fill_high;
    logic [7:0]  call;
    logic [15:0] pred;
    logic [16:0] difference;
    logic [15:0] residual;

    // A filled flow's prediction is a whole number of bases, so only the top bits are subtracted.
    assign observed = stage_observed[16 * lane +: 16];
    assign rounded = {1'b0, observed[15:11]} + {5'd0, observed[10]};
    assign fill_call = (rounded > 6'd8) ? 4'd8 : rounded[3:0];
    assign fill_high = {1'b0, observed[15:11]} - {2'b00, fill_call};
    assign call = stage_commit[lane] ? {4'd0, stage_calls[4 * lane +: 4]} : {4'b1000, fill_call};
    assign pred = stage_commit[lane] ? stage_preds[16 * lane +: 16] : {1'b0, fill_call, 11'd0};
    assign difference = stage_commit[lane] ? ({1'b0, observed} - {1'b0, pred}) : {fill_high, observed[10:0]};

    // Saturate to signed 16 bits
    always_comb begin
      if (!difference[16] && difference[15]) begin
        residual = 16'h7FFF;
      end else if (difference[16] && !difference[15]) begin
        residual = 16'h8000;
      end else begin
        residual = difference[15:0];
      end
    end

    bc_clock_gate u_lane_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (stage_valid && (stage_commit[lane] || stage_fill[lane])),
      .scan_en (scan_en),
      .gclk    (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      call_q[lane] <= call;
      pred_q[lane] <= pred;
      residual_q[lane] <= residual;
    end
  end

  // Buffer writes, a cycle after the step that completes a word
  logic       wr_en_q;
  logic [7:0] wr_addr_q;
  logic       wr_next;

  assign wr_next = stage_valid && stage_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_next) begin
      wr_addr_q <= {stage_half, stage_word};
    end
  end

  // Record reader
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_CALLS,
    READ_VALUES,
    READ_DRAIN
  } read_phase_t;

  logic         pending_q;
  logic [23:0]  pending_metric_q;
  logic [15:0]  pending_ext_q;
  logic         pending_budget_q;
  read_phase_t  phase_q;
  logic [6:0]   word_q;
  logic         half_q;
  logic         call_rd_q;
  logic         value_rd_q;
  logic         call_return_q;
  logic         value_return_q;
  logic [7:0]   rd_addr_q;
  logic         rd_odd_q;
  logic         rd_last_q;
  logic         odd_return_q;
  logic         last_return_q;
  logic [1:0]   held_q;
  logic         held_values_q;
  logic         held_last_q;
  logic [127:0] hold_q;
  logic [31:0]  call_rd_data;
  logic [127:0] value_rd_data;

  logic start;
  logic fire;
  logic room_now;
  logic idle_port;
  logic issue_call;
  logic issue_value;

  assign start = (phase_q == READ_IDLE) && pending_q;
  assign fire = beat_valid && beat_ready;
  assign room_now = (held_q == 2'd0) || (held_q == 2'd1 && fire);
  assign idle_port = !call_rd_q && !value_rd_q && !call_return_q && !value_return_q;

  // The odd call word of a beat follows the even one at once, into the other half of the beat.
  assign issue_call = (phase_q == READ_CALLS) && !wr_next
                      && (word_q[0] ? 1'b1 : (room_now && idle_port));
  assign issue_value = (phase_q == READ_VALUES) && !wr_next && room_now && idle_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      phase_q <= READ_IDLE;
      half_q <= 1'b0;
      call_rd_q <= 1'b0;
      value_rd_q <= 1'b0;
      call_return_q <= 1'b0;
      value_return_q <= 1'b0;
      held_q <= 2'd0;
    end else begin
      if (search_done) begin
        pending_q <= 1'b1;
      end else if (start) begin
        pending_q <= 1'b0;
      end

      call_rd_q <= issue_call;
      value_rd_q <= issue_value;
      call_return_q <= call_rd_q;
      value_return_q <= value_rd_q;

      case (phase_q)
        READ_IDLE: begin
          if (start) begin
            phase_q <= READ_CALLS;
          end
        end
        READ_CALLS: begin
          if (issue_call && word_q == 7'd127) begin
            phase_q <= READ_VALUES;
          end
        end
        READ_VALUES: begin
          if (issue_value && word_q == 7'd127) begin
            phase_q <= READ_DRAIN;
          end
        end
        default: begin
          if (fire && beat_last) begin
            phase_q <= READ_IDLE;
            half_q <= !half_q;
          end
        end
      endcase

      if (start) begin
        held_q <= 2'd1;
      end else if (call_return_q && odd_return_q) begin
        held_q <= 2'd1;
      end else if (value_return_q) begin
        held_q <= 2'd2;
      end else if (fire) begin
        held_q <= held_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || issue_call || issue_value) begin
      word_q <= start ? 7'd0 : word_q + 7'd1;
    end
    if (issue_call || issue_value) begin
      rd_addr_q <= {half_q, word_q};
      rd_odd_q <= word_q[0];
      rd_last_q <= word_q == 7'd127;
    end
    odd_return_q <= rd_odd_q;
    last_return_q <= rd_last_q;
  end

  // The header goes out first. Later beats come from read data held for the port.
  logic hold_clk;
  logic hold_load;

  assign hold_load = start || call_return_q || value_return_q;

  bc_clock_gate u_hold_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (start) begin
      hold_q[63:0] <= {pending_ext_q, pending_metric_q, 5'd0, pending_budget_q, record_flags, record_id};
      held_values_q <= 1'b0;
      held_last_q <= 1'b0;
    end else if (call_return_q) begin
      if (odd_return_q) begin
        hold_q[63:32] <= call_rd_data;
      end else begin
        hold_q[31:0] <= call_rd_data;
      end
      held_values_q <= 1'b0;
    end else begin
      hold_q <= value_rd_data;
      held_values_q <= 1'b1;
      held_last_q <= last_return_q;
    end
  end

  assign beat_valid = held_q != 2'd0;
  assign beat_data = (held_values_q && held_q == 2'd1) ? hold_q[127:64] : hold_q[63:0];
  assign beat_last = held_values_q && held_last_q && held_q == 2'd1;
  assign record_half = half_q;

  always_ff @(posedge clk) begin
    if (search_done) begin
      pending_metric_q <= done_metric;
      pending_ext_q <= done_ext;
      pending_budget_q <= done_budget;
    end
  end

  // Buffers
  logic [31:0]  call_wr_data;
  logic [127:0] value_wr_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    assign call_wr_data[8 * lane +: 8] = call_q[lane];
    assign value_wr_data[32 * lane +: 32] = {residual_q[lane], pred_q[lane]};
  end

  bc_sram_256x32 u_call_ram (
    .clk       (clk),
    .checks_on (checks_on),
    .rd_en     (call_rd_q),
    .rd_addr   (rd_addr_q),
    .rd_data   (call_rd_data),
    .wr_en     (wr_en_q),
    .wr_addr   (wr_addr_q),
    .wr_data   (call_wr_data)
  );

  bc_sram_256x128 u_value_ram (
    .clk       (clk),
    .checks_on (checks_on),
    .rd_en     (value_rd_q),
    .rd_addr   (rd_addr_q),
    .rd_data   (value_rd_data),
    .wr_en     (wr_en_q),
    .wr_addr   (wr_addr_q),
    .wr_data   (value_wr_data)
  );

endmodule
