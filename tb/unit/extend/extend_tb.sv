// Unit test of bc_extend against the reference model, and of bc_child_order on random estimates
module extend_tb;
  import bc_pkg::*;

  localparam int MAX_SWEEPS = 1024;
  localparam int MAX_CYCLES = 65536 + 64;
  localparam int TAG_W = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // Stimulus and expectations from gen_sweeps.py
  logic [247:0] setup [MAX_SWEEPS];
  logic [63:0]  parent [MAX_SWEEPS * 8];
  logic [63:0]  child [MAX_SWEEPS * 8];
  logic [147:0] result [MAX_SWEEPS];
  logic [63:0]  order [65536];
  logic [31:0]  count [1];
  string        folder;

  // Device under test
  logic             sweep_start;
  logic [3:0]       sweep_call;
  logic [4:0]       sweep_fill;
  logic [63:0]      sweep_bases;
  logic [1:0]       sweep_nuc;
  logic [1:0]       sweep_prev_nuc;
  logic [1:0]       sweep_next_nuc;
  logic             sweep_prev_valid;
  logic [15:0]      sweep_pe;
  logic [15:0]      sweep_cf;
  logic [15:0]      sweep_observed;
  logic [23:0]      sweep_metric;
  logic [15:0]      sweep_bias;
  logic [TAG_W-1:0] sweep_tag;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             wr_valid;
  logic [2:0]       wr_word;
  logic [63:0]      wr_data;
  logic [TAG_W-1:0] wr_tag;
  logic             child_valid;
  logic [23:0]      child_metric;
  logic [15:0]      child_pred;
  logic [63:0]      child_bases;
  logic [4:0]       child_fill;
  logic [TAG_W-1:0] child_tag;
  logic             sweep_first;
  logic [7:0]       child_inphase;
  logic             lag_valid;
  logic [11:0]      lag_signal;
  logic [TAG_W-1:0] lag_tag;

  bc_extend #(
    .TAG_W (TAG_W)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sweep_start      (sweep_start),
    .sweep_first      (sweep_first),
    .sweep_call       (sweep_call),
    .sweep_fill       (sweep_fill),
    .sweep_bases      (sweep_bases),
    .sweep_nuc        (sweep_nuc),
    .sweep_prev_nuc   (sweep_prev_nuc),
    .sweep_next_nuc   (sweep_next_nuc),
    .sweep_prev_valid (sweep_prev_valid),
    .sweep_pe         (sweep_pe),
    .sweep_cf         (sweep_cf),
    .sweep_observed   (sweep_observed),
    .sweep_metric     (sweep_metric),
    .sweep_bias       (sweep_bias),
    .sweep_tag        (sweep_tag),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .wr_valid         (wr_valid),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .wr_tag           (wr_tag),
    .child_valid      (child_valid),
    .child_metric     (child_metric),
    .child_pred       (child_pred),
    .child_bases      (child_bases),
    .child_fill       (child_fill),
    .child_inphase    (child_inphase),
    .child_tag        (child_tag),
    .lag_valid        (lag_valid),
    .lag_signal       (lag_signal),
    .lag_tag          (lag_tag)
  );

  logic [63:0] order_vector;
  logic [15:0] order_calls;
  int          order_loaded = -1;

  bc_child_order u_order (
    .clk      (clk),
    .load     (1'b1),
    .observed (order_vector[63:48]),
    .base     (order_vector[47:32]),
    .step     (order_vector[31:16]),
    .calls    (order_calls)
  );

  // A lag signal must leave by this cycle of its sweep, so that the pop that may take the first
  // two children (four lanes) or three (two lanes) finds it
  localparam int LAG_DEADLINE = (WINDOW_LANES == 4) ? 29 : 61;

  // Schedule, indexed by cycle after the first reset: who starts, which word arrives, what is written
  int start_at [MAX_CYCLES];
  int word_at [MAX_CYCLES];
  int write_at [MAX_CYCLES];
  int result_at [MAX_CYCLES];
  bit reset_at [MAX_CYCLES];
  int sweep_start_cycle [MAX_SWEEPS];
  int reset_cycle [MAX_SWEEPS];
  int cycle = -1;
  int sweeps;
  int errors = 0;
  int writes_expected = 0;
  int results_expected = 0;
  int writes_seen = 0;
  int results_seen = 0;
  int lags_expected = 0;
  int lags_seen = 0;
  int lag_pending = -1;
  int resets = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s", text);
    end
  endtask

  initial begin
    int start;
    int last_cycle;

    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER");
    end
    $readmemh({folder, "/count.hex"}, count);
    sweeps = count[0];
    if (sweeps < 1 || sweeps > MAX_SWEEPS) begin
      $fatal(1, "bad sweep count %0d", sweeps);
    end
    $readmemh({folder, "/setup.hex"}, setup, 0, sweeps - 1);
    $readmemh({folder, "/parent.hex"}, parent, 0, 8 * sweeps - 1);
    $readmemh({folder, "/child.hex"}, child, 0, 8 * sweeps - 1);
    $readmemh({folder, "/result.hex"}, result, 0, sweeps - 1);
    $readmemh({folder, "/order.hex"}, order);

    for (int c = 0; c < MAX_CYCLES; c++) begin
      start_at[c] = -1;
      word_at[c] = -1;
      write_at[c] = -1;
      result_at[c] = -1;
      reset_at[c] = 1'b0;
    end

    // Read request of word j at start + j * WORD_CYCLES, data one cycle later. A reset cuts
    // short every sweep still running; nothing of it may appear after the reset's first cycle.
    start = 0;
    for (int n = 0; n < sweeps; n++) begin
      start += int'(setup[n][214:207]);
      sweep_start_cycle[n] = start;
      if (setup[n][200]) begin
        reset_cycle[n] = start + int'(setup[n][205:201]);
        reset_at[reset_cycle[n]] = 1'b1;
        reset_at[reset_cycle[n] + 1] = 1'b1;
        resets++;
      end else begin
        reset_cycle[n] = MAX_CYCLES;
      end
    end
    for (int n = 0; n < sweeps; n++) begin
      int cut;

      cut = MAX_CYCLES;
      for (int m = sweeps - 1; m >= n; m--) begin
        if (reset_cycle[m] < cut) begin
          cut = reset_cycle[m];
        end
      end
      start = sweep_start_cycle[n];
      start_at[start] = n;
      for (int j = 0; j < 8; j++) begin
        if (start + j * WORD_CYCLES + 1 < cut) begin
          word_at[start + j * WORD_CYCLES + 1] = 8 * n + j;
        end
        if (start + j * WORD_CYCLES + STATE_WRITE_LATENCY <= cut) begin
          write_at[start + j * WORD_CYCLES + STATE_WRITE_LATENCY] = 8 * n + j;
          writes_expected++;
        end
      end
      if (start + 7 * WORD_CYCLES + METRIC_LATENCY <= cut) begin
        result_at[start + 7 * WORD_CYCLES + METRIC_LATENCY] = n;
        results_expected++;
      end
      if (setup[n][206]) begin
        lags_expected++;
      end
      last_cycle = start + LAG_DEADLINE;
    end
    if (last_cycle + 20 >= 65536) begin
      $fatal(1, "sweeps run past the child order sweep");
    end
  end

  // Drive and check, one cycle at a time


  always @(posedge clk) begin
    int n;
    int w;

    if (cycle >= 0 || rst_n) begin
      cycle++;
    end

    // Outputs of the cycle that just ended
    if (cycle >= 1) begin
      w = write_at[cycle - 1];
      if (wr_valid !== (w >= 0)) begin
        fail($sformatf("cycle %0d: wr_valid %b, expected %b", cycle - 1, wr_valid, w >= 0));
      end else if (w >= 0) begin
        writes_seen++;
        if (wr_word !== 3'(w % 8) || wr_data !== child[w] || wr_tag !== setup[w / 8][31:0]) begin
          fail($sformatf("cycle %0d: sweep %0d write %0d: word %0d data %016x tag %08x, expected %016x tag %08x",
                         cycle - 1, w / 8, w % 8, wr_word, wr_data, wr_tag, child[w], setup[w / 8][31:0]));
        end
      end
      n = result_at[cycle - 1];
      if (child_valid !== (n >= 0)) begin
        fail($sformatf("cycle %0d: child_valid %b, expected %b", cycle - 1, child_valid, n >= 0));
      end else if (n >= 0) begin
        results_seen++;
        if (child_metric !== result[n][108:85] || child_pred !== result[n][84:69] || child_bases !== result[n][68:5]
            || child_fill !== result[n][4:0] || child_tag !== setup[n][31:0]
            || {child_inphase, 4'd0} !== result[n][120:109]) begin
          fail($sformatf("sweep %0d: metric %06x pred %04x bases %016x fill %0d, expected %06x %04x %016x %0d",
                         n, child_metric, child_pred, child_bases, child_fill,
                         result[n][108:85], result[n][84:69], result[n][68:5], result[n][4:0]));
        end
      end
      // The lag signal of a first sweep leaves once, by its deadline
      if (lag_pending >= 0 && cycle - 1 > sweep_start_cycle[lag_pending] + LAG_DEADLINE) begin
        fail($sformatf("sweep %0d: no lag signal by cycle %0d", lag_pending, cycle - 1));
        lag_pending = -1;
      end
      if (lag_valid === 1'b1) begin
        if (lag_pending < 0) begin
          fail($sformatf("cycle %0d: lag signal with no first sweep", cycle - 1));
        end else begin
          lags_seen++;
          // The whole sum is checked, not only the bits that leave, so that no low bit goes unseen
          if (dut.u_lag.lag_total !== result[lag_pending][144:125] || lag_signal !== result[lag_pending][144:133]
              || lag_tag !== setup[lag_pending][31:0]) begin
            fail($sformatf("sweep %0d: lag sum %05x signal %03x tag %08x, expected %05x %08x", lag_pending,
                           dut.u_lag.lag_total, lag_signal, lag_tag, result[lag_pending][144:125],
                           setup[lag_pending][31:0]));
          end
          lag_pending = -1;
        end
      end else if (lag_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: lag_valid unknown", cycle - 1));
      end
      if (order_loaded >= 0 && order_calls !== order[order_loaded][15:0]) begin
        fail($sformatf("child order of %016x: %04x", order[order_loaded], order_calls));
      end
    end

    // Inputs of this cycle; the set-up and the data carry junk outside their valid cycles
    sweep_start <= 1'b0;
    sweep_first <= 1'(cycle);
    word_valid <= 1'b0;
    {sweep_call, sweep_fill, sweep_bases, sweep_nuc, sweep_prev_nuc, sweep_prev_valid, sweep_pe, sweep_cf,
     sweep_observed, sweep_metric, sweep_bias, sweep_tag, sweep_next_nuc} <= {$urandom, $urandom, $urandom,
                                                                              $urandom, $urandom, $urandom,
                                                                              $urandom};
    word_data <= {$urandom, $urandom};
    if (cycle >= 0) begin
      rst_n <= !reset_at[cycle];
    end
    if (cycle >= 0 && !reset_at[cycle]) begin
      n = start_at[cycle];
      if (n >= 0) begin
        sweep_start <= 1'b1;
        sweep_first <= setup[n][206];
        if (setup[n][206]) begin
          lag_pending = n;
        end
        {sweep_call, sweep_fill, sweep_bases, sweep_nuc, sweep_prev_nuc, sweep_next_nuc, sweep_prev_valid, sweep_pe,
         sweep_cf, sweep_observed, sweep_metric, sweep_bias, sweep_tag} <= setup[n][199:0];
      end
      w = word_at[cycle];
      if (w >= 0) begin
        word_valid <= 1'b1;
        word_data <= parent[w];
      end
    end
    if (cycle >= 0 && cycle < 65536) begin
      order_vector <= order[cycle];
    end
    order_loaded <= (cycle >= 1 && cycle <= 65536) ? cycle - 1 : -1;
  end

  initial begin
    sweep_start = 1'b0;
    word_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == 65536 + 1);
    if (writes_seen != writes_expected || results_seen != results_expected || lags_seen != lags_expected) begin
      fail($sformatf("%0d writes, %0d results and %0d lag signals, expected %0d, %0d and %0d", writes_seen,
                     results_seen, lags_seen, writes_expected, results_expected, lags_expected));
    end
    $display("lanes %0d, write latency %0d: %0d sweeps, %0d resets, %0d writes, %0d results, %0d lag signals, %0d child orders",
             WINDOW_LANES, STATE_WRITE_LATENCY, sweeps, resets, writes_seen, results_seen, lags_seen, 65536);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
