// One base-calling engine: well loader, search controller, extension datapath, path queue and
// result buffers around five SRAMs, with a register slice on each link port
module bc_engine
  import bc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        well_valid,
  output logic        well_ready,
  input  logic [63:0] well_data,
  input  logic        well_last,
  output logic        call_valid,
  input  logic        call_ready,
  output logic [63:0] call_data,
  output logic        call_last,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Reset stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Assertions are judged once a reset has reached every register. The armed flag starts
  // cleared in simulation and feeds only assertions, so synthesis removes it.
  logic checks_armed = 1'b0;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  assign checks_on = checks_armed && rst_n && reset_n;

  // The flow inserts the scan chains
  assign scan_out = 4'd0;

  // Well port
  logic        room;
  logic        well_slice_ready;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;

  assign well_ready = well_slice_ready && room;

  bc_reg_slice #(
    .WIDTH (65)
  ) u_well_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (well_valid && room),
    .in_ready  (well_slice_ready),
    .in_data   ({well_last, well_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  // Well loader and flow-vector buffer
  logic          fv_rd_en;
  logic [7:0]    fv_rd_addr;
  logic [63:0]   fv_rd_data;
  logic          fv_wr_en;
  logic [7:0]    fv_wr_addr;
  logic [63:0]   fv_wr_data;
  logic [1:0]    well_loaded;
  logic          search_take;
  logic          search_half;
  well_params_t  search_params;
  logic          record_half;
  logic [15:0]   record_id;
  logic [1:0]    record_flags;

  bc_well_loader u_loader (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .port_valid    (well_valid),
    .port_ready    (well_ready),
    .port_last     (well_last),
    .room          (room),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .fv_busy       (fv_rd_en),
    .fv_wr_en      (fv_wr_en),
    .fv_wr_addr    (fv_wr_addr),
    .fv_wr_data    (fv_wr_data),
    .well_loaded   (well_loaded),
    .search_take   (search_take),
    .search_half   (search_half),
    .search_params (search_params),
    .record_left   (call_valid && call_ready && call_last),
    .record_half   (record_half),
    .record_id     (record_id),
    .record_flags  (record_flags)
  );

  bc_sram_256x64 u_flow_ram (
    .clk       (clk),
    .checks_on (checks_on),
    .rd_en     (fv_rd_en),
    .rd_addr   (fv_rd_addr),
    .rd_data   (fv_rd_data),
    .wr_en     (fv_wr_en),
    .wr_addr   (fv_wr_addr),
    .wr_data   (fv_wr_data)
  );

  // State pair
  logic [1:0]        sp_rd_en;
  logic [6:0]        sp_rd_addr;
  logic [1:0][63:0]  sp_rd_data;
  logic [1:0]        sp_wr_en;
  logic [1:0][6:0]   sp_wr_addr;
  logic [1:0][63:0]  sp_wr_data;

  for (genvar m = 0; m < 2; m++) begin : g_state
    bc_sram_128x64 u_state_ram (
      .clk       (clk),
      .checks_on (checks_on),
      .rd_en     (sp_rd_en[m]),
      .rd_addr   (sp_rd_addr),
      .rd_data   (sp_rd_data[m]),
      .wr_en     (sp_wr_en[m]),
      .wr_addr   (sp_wr_addr[m]),
      .wr_data   (sp_wr_data[m])
    );
  end

  // Search controller
  logic         sweep_start;
  logic         sweep_first;
  logic [3:0]   sweep_call;
  logic [4:0]   sweep_fill;
  logic [63:0]  sweep_bases;
  logic [1:0]   sweep_nuc;
  logic [1:0]   sweep_prev_nuc;
  logic [1:0]   sweep_next_nuc;
  logic         sweep_prev_valid;
  logic [15:0]  sweep_pe;
  logic [15:0]  sweep_cf;
  logic [15:0]  sweep_observed;
  logic [23:0]  sweep_metric;
  logic [15:0]  sweep_bias;
  logic [2:0]   sweep_tag;
  logic         word_valid;
  logic [63:0]  word_data;
  logic         wr_valid;
  logic [2:0]   wr_word;
  logic [63:0]  wr_data;
  logic [2:0]   wr_tag;
  logic         child_valid;
  logic [23:0]  child_metric;
  logic [15:0]  child_pred;
  logic [63:0]  child_bases;
  logic [4:0]   child_fill;
  logic [7:0]   child_inphase;
  logic         lag_valid;
  logic [11:0]  lag_signal;
  logic [2:0]   lag_tag;
  logic [2:0]   child_tag;
  logic [2:0]   queue_op;
  path_entry_t  queue_entry;
  logic [9:0]   commit_flow;
  logic [3:0]   commit_call;
  logic         victim_bank;
  logic         head_valid;
  path_entry_t  head_entry;
  logic [31:0]  freed_mask;
  logic         stage_valid;
  logic [6:0]   stage_word;
  logic [3:0]   stage_commit;
  logic [3:0]   stage_fill;
  logic         stage_write;
  logic [15:0]  stage_calls;
  logic [63:0]  stage_preds;
  logic         search_done;
  logic [23:0]  done_metric;
  logic [15:0]  done_ext;
  logic         done_budget;

  bc_search_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .checks_on        (checks_on),
    .well_loaded      (well_loaded),
    .search_take      (search_take),
    .search_half      (search_half),
    .search_params    (search_params),
    .search_done      (search_done),
    .done_metric      (done_metric),
    .done_ext         (done_ext),
    .done_budget      (done_budget),
    .fv_rd_en         (fv_rd_en),
    .fv_rd_addr       (fv_rd_addr),
    .fv_rd_data       (fv_rd_data),
    .sp_rd_en         (sp_rd_en),
    .sp_rd_addr       (sp_rd_addr),
    .sp_rd_data       (sp_rd_data),
    .sp_wr_en         (sp_wr_en),
    .sp_wr_addr       (sp_wr_addr),
    .sp_wr_data       (sp_wr_data),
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
    .lag_tag          (lag_tag),
    .queue_op         (queue_op),
    .queue_entry      (queue_entry),
    .commit_flow      (commit_flow),
    .commit_call      (commit_call),
    .victim_bank      (victim_bank),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .freed_mask       (freed_mask),
    .stage_valid      (stage_valid),
    .stage_word       (stage_word),
    .stage_commit     (stage_commit),
    .stage_fill       (stage_fill),
    .stage_write      (stage_write),
    .stage_calls      (stage_calls),
    .stage_preds      (stage_preds)
  );

  // Extension datapath
  bc_extend #(
    .TAG_W (3)
  ) u_extend (
    .clk              (clk),
    .rst_n            (reset_n),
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

  // Path queue
  bc_path_queue u_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .checks_on    (checks_on),
    .scan_en      (scan_en),
    .op           (queue_op),
    .ins_entry    (queue_entry),
    .commit_flow  (commit_flow),
    .commit_call  (commit_call),
    .victim_bank  (victim_bank),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .count        (),
    .freed_mask   (freed_mask)
  );

  // Result buffers and the call port
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        record_last;

  bc_result_buffer u_result (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .checks_on      (checks_on),
    .stage_valid    (stage_valid),
    .stage_half     (search_half),
    .stage_word     (stage_word),
    .stage_commit   (stage_commit),
    .stage_fill     (stage_fill),
    .stage_write    (stage_write),
    .stage_calls    (stage_calls),
    .stage_preds    (stage_preds),
    .stage_observed (fv_rd_data),
    .search_done    (search_done),
    .done_metric    (done_metric),
    .done_ext       (done_ext),
    .done_budget    (done_budget),
    .record_half    (record_half),
    .record_id      (record_id),
    .record_flags   (record_flags),
    .beat_valid     (record_valid),
    .beat_ready     (record_ready),
    .beat_data      (record_data),
    .beat_last      (record_last)
  );

  bc_reg_slice #(
    .WIDTH (65)
  ) u_call_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   ({record_last, record_data}),
    .out_valid (call_valid),
    .out_ready (call_ready),
    .out_data  ({call_last, call_data})
  );

endmodule
