// Search controller. Every pop takes the best path, commits its oldest call once it is deep
// enough, reserves four state locations in the other bank and sweeps the parent state once for
// each child. The schedule counts from the parent's first state read, so the next pop, commit and
// victims fall between the insertions of the current parent's children. At the end we commit the
// best path's tail and fill the flows that it never reached from the signal.
module bc_search_ctrl
  import bc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                checks_on,

  // Wells
  input  logic [1:0]          well_loaded,
  output logic                search_take,
  output logic                search_half,
  input  well_params_t        search_params,
  output logic                search_done,
  output logic [23:0]         done_metric,
  output logic [15:0]         done_ext,
  output logic                done_budget,

  // Flow-vector buffer reads
  output logic                fv_rd_en,
  output logic [7:0]          fv_rd_addr,
  input  logic [63:0]         fv_rd_data,

  // State pair
  output logic [1:0]          sp_rd_en,
  output logic [6:0]          sp_rd_addr,
  input  logic [1:0][63:0]    sp_rd_data,
  output logic [1:0]          sp_wr_en,
  output logic [1:0][6:0]     sp_wr_addr,
  output logic [1:0][63:0]    sp_wr_data,

  // Extension datapath
  output logic                sweep_start,
  output logic                sweep_first,
  output logic [3:0]          sweep_call,
  output logic [4:0]          sweep_fill,
  output logic [63:0]         sweep_bases,
  output logic [1:0]          sweep_nuc,
  output logic [1:0]          sweep_prev_nuc,
  output logic [1:0]          sweep_next_nuc,
  output logic                sweep_prev_valid,
  output logic [15:0]         sweep_pe,
  output logic [15:0]         sweep_cf,
  output logic [15:0]         sweep_observed,
  output logic [23:0]         sweep_metric,
  output logic [15:0]         sweep_bias,
  output logic [2:0]          sweep_tag,
  output logic                word_valid,
  output logic [63:0]         word_data,
  input  logic                wr_valid,
  input  logic [2:0]          wr_word,
  input  logic [63:0]         wr_data,
  input  logic [2:0]          wr_tag,
  input  logic                child_valid,
  input  logic [23:0]         child_metric,
  input  logic [15:0]         child_pred,
  input  logic [63:0]         child_bases,
  input  logic [4:0]          child_fill,
  input  logic [7:0]          child_inphase,
  input  logic [2:0]          child_tag,
  input  logic                lag_valid,
  input  logic [11:0]         lag_signal,
  input  logic [2:0]          lag_tag,

  // Path queue
  output logic [2:0]          queue_op,
  output path_entry_t         queue_entry,
  output logic [9:0]          commit_flow,
  output logic [3:0]          commit_call,
  output logic                victim_bank,
  input  logic                head_valid,
  input  path_entry_t         head_entry,
  input  logic [31:0]         freed_mask,

  // Result staging
  output logic                stage_valid,
  output logic [6:0]          stage_word,
  output logic [3:0]          stage_commit,
  output logic [3:0]          stage_fill,
  output logic                stage_write,
  output logic [15:0]         stage_calls,
  output logic [63:0]         stage_preds
);

  // Schedule, in cycles from a parent's first state read
  localparam int PERIOD = CHILDREN * SWEEP_CYCLES;
  localparam int POP_AT = PERIOD - 6;
  localparam int RESERVE_STEP = 8;
  localparam int LAST_STEP = RESERVE_STEP + CHILDREN;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_INSERT = 3'd1;
  localparam logic [2:0] OP_POP = 3'd2;
  localparam logic [2:0] OP_COMMIT = 3'd3;
  localparam logic [2:0] OP_VICTIM = 3'd4;
  localparam logic [2:0] OP_CLEAR = 3'd5;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_OBSERVED = 2'd1;
  localparam logic [1:0] READ_COMMIT = 2'd2;
  localparam logic [1:0] READ_FINISH = 2'd3;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_ROOT,
    MODE_SEARCH,
    MODE_FINISH
  } mode_t;

  mode_t        mode_q;
  logic         root_step_q;
  logic         root_write_q;
  logic [1:0]   root_row_q;
  logic         half_q;
  logic         popped_q;

  // Parent being expanded and the children of the one before it
  path_entry_t  cur_q;
  logic         cur_root_q;
  logic [15:0]  cur_calls_q;
  logic [15:0]  cur_slots_q;
  logic         cur_gen_q;
  logic [9:0]   prev_frontier_q;
  logic         prev_bank_q;
  logic [15:0]  prev_tail_call_q;
  logic [63:0]  prev_tail_pred_q;
  logic [15:0]  prev_calls_q;
  logic [15:0]  prev_slots_q;
  logic [3:0]   prev_drop_q;

  // Search state
  logic [8:0]   commit_point_q;
  logic [16:0]  ext_used_q;
  logic [31:0]  held_q;
  logic [3:0]   step_q;
  logic         commit_q;
  logic [3:0]   commit_call_q;
  logic         bubble_q;
  logic [2:0]   victims_q;
  logic         late_free_q;
  logic [4:0]   late_loc_q;
  logic [15:0]  observed_q;
  logic [2:0]   in_flight_q;

  // Sweep schedule
  logic [6:0]   phase_q;
  logic         sweep_on_q;
  logic         next_parent_q;
  logic [4:0]   sweep_loc_q;
  logic         sweep_start_q;
  logic [1:0]   sweep_child_q;
  logic [3:0]   sweep_call_q;
  logic [1:0]   sp_rd_en_q;
  logic [6:0]   sp_rd_addr_q;
  logic         word_valid_q;
  logic         word_sel_q;

  // Flow-vector reads and the staging step that follows them
  logic         fv_rd_en_q;
  logic [7:0]   fv_rd_addr_q;
  logic [1:0]   fv_kind_q;
  logic [6:0]   fv_word_q;
  logic [3:0]   fv_commit_q;
  logic [3:0]   fv_fill_q;
  logic         fv_write_q;
  logic         fv_last_q;
  logic [1:0]   data_kind_q;
  logic [6:0]   data_word_q;
  logic [3:0]   data_commit_q;
  logic [3:0]   data_fill_q;
  logic         data_write_q;
  logic         data_last_q;
  logic [6:0]   finish_word_q;
  logic         finish_reading_q;

  // Search start
  logic start;
  logic root_pop;
  logic pop_now;
  logic end_now;
  logic commit_now;
  logic victim_now;
  logic reserve_now;

  assign start = (mode_q == MODE_IDLE) && well_loaded[half_q] && (in_flight_q == 3'd0);
  assign search_take = start;
  assign search_half = half_q;

  // Pop decision. The root, the all-zero path at bank 0, slot 0, is taken as the first pop
  // without passing through the queue, which keeps a mux off the queue's insertion compare.
  logic [16:0] budget;
  path_entry_t popped;
  logic [15:0] popped_tail_call;

  assign popped = root_pop ? '0 : head_entry;
  assign popped_tail_call = popped.tail_call;

  assign budget = {1'b0, search_params.ext_budget};
  assign root_pop = (mode_q == MODE_ROOT) && root_step_q;
  assign pop_now = root_pop || ((mode_q == MODE_SEARCH) && sweep_on_q && (phase_q == 7'(POP_AT)));
  assign end_now = (popped.frontier == 10'(FLOWS)) || (ext_used_q >= budget);
  assign commit_now = (step_q == 4'd1) && commit_q;
  assign victim_now = victims_q != 3'd0;
  assign reserve_now = step_q == 4'(RESERVE_STEP);

  // Children entering the queue
  logic [15:0]  cur_tail_call;
  logic [63:0]  cur_tail_pred;
  logic [9:0]   cur_frontier;

  assign cur_tail_call = cur_q.tail_call;
  assign cur_tail_pred = cur_q.tail_pred;
  assign cur_frontier = cur_q.frontier;

  logic         child_prev;
  logic [1:0]   child_index;
  logic [9:0]   child_parent_frontier;
  logic [15:0]  child_tail_call;
  logic [63:0]  child_tail_pred;
  logic [3:0]   child_call;
  logic         child_bank;
  logic [3:0]   child_slot;
  logic         late_drop;
  logic         insert_now;
  path_entry_t  child_entry;

  assign child_prev = child_tag[2] != cur_gen_q;
  assign child_index = child_tag[1:0];
  assign child_parent_frontier = child_prev ? prev_frontier_q : cur_frontier;
  assign child_call = child_prev ? prev_calls_q[4 * child_index +: 4] : cur_calls_q[4 * child_index +: 4];
  assign child_bank = child_prev ? prev_bank_q : !cur_q.bank;
  assign child_slot = child_prev ? prev_slots_q[4 * child_index +: 4] : cur_slots_q[4 * child_index +: 4];
  assign late_drop = child_prev && prev_drop_q[child_index];
  assign insert_now = child_valid && (mode_q == MODE_SEARCH) && !late_drop;

  always_comb begin
    child_tail_call = child_prev ? prev_tail_call_q : cur_tail_call;
    child_tail_pred = child_prev ? prev_tail_pred_q : cur_tail_pred;
    for (int flow = 0; flow < COMMIT_DEPTH; flow++) begin
      if (child_parent_frontier[1:0] == 2'(flow)) begin
        child_tail_call[4*flow +: 4] = child_call;
        child_tail_pred[16*flow +: 16] = child_pred;
      end
    end
  end

  always_comb begin
    child_entry.metric = child_metric;
    child_entry.frontier = child_parent_frontier + 10'd1;
    child_entry.bank = child_bank;
    child_entry.slot = child_slot;
    child_entry.fill = child_fill;
    child_entry.bases = child_bases;
    child_entry.tail_call = child_tail_call;
    child_entry.tail_pred = child_tail_pred;
  end

  // Queue operations, at most one a cycle by the schedule
  always_comb begin
    queue_op = OP_NONE;
    if (mode_q == MODE_ROOT && !root_step_q) begin
      queue_op = OP_CLEAR;
    end
    if (insert_now) begin
      queue_op = OP_INSERT;
    end
    if (pop_now && !root_pop) begin
      queue_op = OP_POP;
    end
    if (commit_now) begin
      queue_op = OP_COMMIT;
    end
    if (victim_now) begin
      queue_op = OP_VICTIM;
    end
  end

  assign queue_entry = child_entry;
  assign commit_flow = {1'b0, commit_point_q};
  assign commit_call = commit_call_q;
  assign victim_bank = !cur_q.bank;

  // Mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      root_step_q <= 1'b0;
      half_q <= 1'b0;
    end else begin
      case (mode_q)
        MODE_IDLE: begin
          if (start) begin
            mode_q <= MODE_ROOT;
            root_step_q <= 1'b0;
          end
        end
        MODE_ROOT: begin
          root_step_q <= 1'b1;
          if (root_pop && end_now) begin
            mode_q <= MODE_FINISH;
          end else if (root_pop) begin
            mode_q <= MODE_SEARCH;
          end
        end
        MODE_SEARCH: begin
          if (pop_now && end_now) begin
            mode_q <= MODE_FINISH;
          end
        end
        default: begin
          if (search_done) begin
            mode_q <= MODE_IDLE;
            half_q <= !half_q;
          end
        end
      endcase
    end
  end

  // Root state: four rows of two words, written while the root passes through the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_write_q <= 1'b0;
      root_row_q <= 2'd0;
    end else begin
      if (start) begin
        root_write_q <= 1'b1;
      end else if (root_row_q == 2'd3) begin
        root_write_q <= 1'b0;
      end
      if (root_write_q) begin
        root_row_q <= root_row_q + 2'd1;
      end
    end
  end

  // Parent registers, loaded at the pop
  logic parent_clk;

  bc_clock_gate u_parent_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (pop_now),
    .scan_en (scan_en),
    .gclk    (parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    cur_q <= popped;
    cur_root_q <= root_pop;
    commit_call_q <= popped_tail_call[4 * commit_point_q[1:0] +: 4];
    prev_frontier_q <= cur_q.frontier;
    prev_bank_q <= !cur_q.bank;
    prev_tail_call_q <= cur_q.tail_call;
    prev_tail_pred_q <= cur_q.tail_pred;
    prev_calls_q <= cur_calls_q;
    prev_slots_q <= cur_slots_q;
  end

  // Estimate of every state location: the lag signal of the pop that made the path, written for
  // all four children when the pop's first sweep has delivered it, and the path's step, written
  // with its result. Both are in before any pop can take the path.
  logic [11:0] lag_signal_q [32];
  logic [7:0]  inphase_q [32];
  logic        lag_prev;
  logic        lag_bank;
  logic [15:0] lag_slots;
  logic [31:0] lag_mask;

  assign lag_prev = lag_tag[2] != cur_gen_q;
  assign lag_bank = lag_prev ? prev_bank_q : !cur_q.bank;
  assign lag_slots = lag_prev ? prev_slots_q : cur_slots_q;

  always_comb begin
    lag_mask = 32'd0;
    for (int child = 0; child < CHILDREN; child++) begin
      lag_mask[{lag_bank, lag_slots[4*child +: 4]}] = lag_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int loc = 0; loc < 32; loc++) begin
      if (lag_mask[loc]) begin
        lag_signal_q[loc] <= lag_signal;
      end
    end
    if (child_valid) begin
      inphase_q[{child_bank, child_slot}] <= child_inphase;
    end
  end

  // Child calls, from the observed signal of the parent's frontier flow and the parent's estimate.
  // The distances are taken at step 4 and the calls at step 5, the cycle in which the first
  // child's call is needed, so that call also goes straight to the sweep.
  logic [15:0] order_base;
  logic [15:0] order_step;
  logic [15:0] order_calls;

  assign order_base = cur_root_q ? 16'd0 : {lag_signal_q[{cur_q.bank, cur_q.slot}], 4'd0};
  assign order_step = cur_root_q ? 16'h0800 : {4'd0, inphase_q[{cur_q.bank, cur_q.slot}], 4'd0};

  bc_child_order u_child_order (
    .clk      (clk),
    .load     (step_q == 4'd4),
    .observed (observed_q),
    .base     (order_base),
    .step     (order_step),
    .calls    (order_calls)
  );

  always_ff @(posedge clk) begin
    if (step_q == 4'd5) begin
      cur_calls_q <= order_calls;
    end
  end

  // Reservation: the four lowest free slots of the children's bank, in child order. The free
  // slots are taken as they stand after the victims, and one child gets its slot each cycle.
  logic [15:0] reserve_free_q;
  logic [15:0] pick_bits;
  logic [3:0]  pick_slot;
  logic        picking;
  logic [1:0]  pick_child;
  logic [31:0] reserve_mask;

  assign picking = step_q > 4'(RESERVE_STEP);
  assign pick_child = 2'(step_q - 4'(RESERVE_STEP + 1));

  always_comb begin
    pick_bits = reserve_free_q & (~reserve_free_q + 16'd1);
    pick_slot = 4'd0;
    for (int slot = 0; slot < BANK_SLOTS; slot++) begin
      if (pick_bits[slot]) begin
        pick_slot = pick_slot | 4'(slot);
      end
    end
  end

  assign reserve_mask = cur_q.bank ? {16'd0, pick_bits} : {pick_bits, 16'd0};

  always_ff @(posedge clk) begin
    if (reserve_now) begin
      reserve_free_q <= cur_q.bank ? ~held_q[15:0] : ~held_q[31:16];
    end else if (picking) begin
      reserve_free_q <= reserve_free_q & ~pick_bits;
    end
    for (int child = 0; child < CHILDREN; child++) begin
      if (picking && (pick_child == 2'(child))) begin
        cur_slots_q[4*child +: 4] <= pick_slot;
      end
    end
  end

  // Victims needed to leave four free slots, counted after the commit's drops
  logic [15:0] bank_held_after;
  logic [4:0]  free_count;

  assign bank_held_after = cur_q.bank ? (held_q[15:0] & ~freed_mask[15:0]) : (held_q[31:16] & ~freed_mask[31:16]);

  always_comb begin
    free_count = 5'd0;
    for (int slot = 0; slot < BANK_SLOTS; slot++) begin
      free_count = free_count + 5'(!bank_held_after[slot]);
    end
  end

  // Held locations: queue entries, children in flight and the parent being expanded
  logic [31:0] held_next;
  logic [4:0]  cur_loc;

  assign cur_loc = {cur_q.bank, cur_q.slot};

  always_comb begin
    held_next = held_q & ~freed_mask;
    if (pop_now && popped_q) begin
      held_next[cur_loc] = 1'b0;
    end
    if (late_free_q) begin
      held_next[late_loc_q] = 1'b0;
    end
    if (picking) begin
      held_next = held_next | reserve_mask;
    end
    if (start) begin
      held_next = 32'd1;
    end
  end

  // Late children are released a cycle late, so a reservation in their insertion cycle
  // still counts them as held, as the pop that preceded them saw them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 32'd0;
      late_free_q <= 1'b0;
      late_loc_q <= 5'd0;
    end else begin
      held_q <= held_next;
      late_free_q <= child_valid && (mode_q == MODE_SEARCH) && late_drop;
      late_loc_q <= {child_bank, child_slot};
    end
  end

  // Pop sequence. The previous parent's children still to come are checked against the commit.
  logic [3:0] prev_disagree;
  logic [3:0] prev_drop_next;

  always_comb begin
    for (int k = 0; k < CHILDREN; k++) begin
      if (commit_point_q[1:0] == prev_frontier_q[1:0]) begin
        prev_disagree[k] = prev_calls_q[4 * k +: 4] != commit_call;
      end else begin
        prev_disagree[k] = prev_tail_call_q[4 * commit_point_q[1:0] +: 4] != commit_call;
      end
    end
    prev_drop_next = commit_q ? prev_disagree : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
      cur_gen_q <= 1'b0;
      commit_point_q <= 9'd0;
      ext_used_q <= 17'd0;
      step_q <= 4'd0;
      commit_q <= 1'b0;
      bubble_q <= 1'b0;
      victims_q <= 3'd0;
      prev_drop_q <= 4'd0;
    end else begin
      if (start) begin
        popped_q <= 1'b0;
        commit_point_q <= 9'd0;
        ext_used_q <= 17'd0;
      end

      if (pop_now) begin
        popped_q <= 1'b1;
        cur_gen_q <= !cur_gen_q;
        commit_q <= !end_now && (popped.frontier == {1'b0, commit_point_q} + 10'd4);
        bubble_q <= (WINDOW_LANES == 4) && popped_q && (popped.bank != cur_q.bank);
        if (!end_now) begin
          ext_used_q <= ext_used_q + 17'(CHILDREN);
        end
      end else if (phase_q == 7'(PERIOD)) begin
        bubble_q <= 1'b0;
      end

      if (pop_now && !end_now) begin
        step_q <= 4'd1;
      end else if (step_q == 4'(LAST_STEP)) begin
        step_q <= 4'd0;
      end else if (step_q != 4'd0) begin
        step_q <= step_q + 4'd1;
      end

      if (step_q == 4'd1) begin
        prev_drop_q <= prev_drop_next;
        if (commit_q) begin
          commit_point_q <= commit_point_q + 9'd1;
        end
      end

      if (step_q == 4'd2) begin
        victims_q <= (free_count >= 5'd4) ? 3'd0 : 3'(5'd4 - free_count);
      end else if (victims_q != 3'd0) begin
        victims_q <= victims_q - 3'd1;
      end
    end
  end

  // Sweep schedule. Four lanes read a word a cycle, two lanes one every second cycle. The
  // next parent's first read waits a cycle when it lies in the bank still being written.
  logic [6:0] phase_next;
  logic       sweep_on_next;
  logic       read_next;
  logic [2:0] word_next;
  logic [1:0] child_next;
  logic [4:0] loc_next;

  always_comb begin
    if (phase_q == 7'(PERIOD - 1)) begin
      phase_next = (bubble_q && next_parent_q) ? 7'(PERIOD) : 7'd0;
    end else if (phase_q == 7'(PERIOD)) begin
      phase_next = 7'd0;
    end else begin
      phase_next = phase_q + 7'd1;
    end
    if (root_pop) begin
      phase_next = 7'(POP_AT + 1);
    end
    sweep_on_next = (phase_next == 7'd0) ? next_parent_q : sweep_on_q;
    if (root_pop) begin
      sweep_on_next = 1'b0;
    end
    if (WINDOW_LANES == 4) begin
      read_next = sweep_on_next && (phase_next < 7'(PERIOD));
      word_next = phase_next[2:0];
      child_next = phase_next[4:3];
    end else begin
      read_next = sweep_on_next && (phase_next < 7'(PERIOD)) && !phase_next[0];
      word_next = phase_next[3:1];
      child_next = phase_next[5:4];
    end
    loc_next = (phase_next == 7'd0) ? cur_loc : sweep_loc_q;
  end

  // A child is finished with its result or its last write, whichever comes later, and the next
  // search starts only when every child is finished.
  logic child_finished;

  if (STATE_WRITE_LATENCY > METRIC_LATENCY) begin : g_finish_write
    assign child_finished = wr_valid && (wr_word == 3'd7);
  end else begin : g_finish_result
    assign child_finished = child_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 7'd0;
      sweep_on_q <= 1'b0;
      next_parent_q <= 1'b0;
      sp_rd_en_q <= 2'b00;
      sweep_start_q <= 1'b0;
      word_valid_q <= 1'b0;
      in_flight_q <= 3'd0;
    end else begin
      if (sweep_on_q || next_parent_q || root_pop) begin
        phase_q <= phase_next;
      end
      sweep_on_q <= sweep_on_next;
      if (pop_now && !end_now) begin
        next_parent_q <= 1'b1;
      end else if (phase_next == 7'd0) begin
        next_parent_q <= 1'b0;
      end
      sp_rd_en_q[0] <= read_next && (word_next[0] == loc_next[4]);
      sp_rd_en_q[1] <= read_next && (word_next[0] != loc_next[4]);
      sweep_start_q <= read_next && (word_next == 3'd0);
      word_valid_q <= sp_rd_en_q != 2'b00;
      in_flight_q <= in_flight_q + 3'(sweep_start_q) - 3'(child_finished);
    end
  end

  always_ff @(posedge clk) begin
    sp_rd_addr_q <= {loc_next, word_next[2:1]};
    word_sel_q <= sp_rd_en_q[1];
    if (phase_next == 7'd0) begin
      sweep_loc_q <= cur_loc;
    end
    if (read_next && (word_next == 3'd0)) begin
      sweep_child_q <= child_next;
      sweep_call_q <= (step_q == 4'd5) ? order_calls[3:0] : cur_calls_q[4 * child_next +: 4];
    end
  end

  assign sp_rd_en = sp_rd_en_q;
  assign sp_rd_addr = sp_rd_addr_q;
  assign word_valid = word_valid_q;
  assign word_data = word_sel_q ? sp_rd_data[1] : sp_rd_data[0];

  // Sweep set-up, stable from the pop until the last child of the parent has started
  logic [4:0]  frontier_low;
  logic [4:0]  previous_low;
  logic [4:0]  next_low;
  logic [15:0] carry_fwd;
  logic [15:0] incomplete;
  logic [63:0] flow_order;

  assign frontier_low = cur_frontier[4:0];
  assign previous_low = frontier_low - 5'd1;
  assign next_low = frontier_low + 5'd1;
  assign carry_fwd = (search_params.carry_fwd > 16'h8000) ? 16'h8000 : search_params.carry_fwd;
  assign incomplete = (search_params.incomplete > 16'h8000) ? 16'h8000 : search_params.incomplete;

  assign sweep_start = sweep_start_q;
  assign sweep_call = sweep_call_q;
  assign sweep_fill = cur_q.fill;
  assign sweep_bases = cur_q.bases;
  assign flow_order = search_params.flow_order;
  assign sweep_nuc = flow_order[2 * frontier_low +: 2];
  assign sweep_prev_nuc = flow_order[2 * previous_low +: 2];
  assign sweep_next_nuc = flow_order[2 * next_low +: 2];
  assign sweep_first = sweep_child_q == 2'd0;
  assign sweep_prev_valid = cur_q.frontier != 10'd0;
  assign sweep_pe = 16'h8000 - incomplete;
  assign sweep_cf = carry_fwd;
  assign sweep_observed = observed_q;
  assign sweep_metric = cur_q.metric;
  assign sweep_bias = search_params.metric_bias;
  assign sweep_tag = {cur_gen_q, sweep_child_q};

  // Child state writes, into the locations reserved for them
  logic       wr_prev;
  logic       wr_bank;
  logic [3:0] wr_slot;
  logic       wr_macro;
  logic [6:0] wr_addr;

  assign wr_prev = wr_tag[2] != cur_gen_q;
  assign wr_bank = wr_prev ? prev_bank_q : !cur_q.bank;
  assign wr_slot = wr_prev ? prev_slots_q[4 * wr_tag[1:0] +: 4] : cur_slots_q[4 * wr_tag[1:0] +: 4];
  assign wr_macro = wr_word[0] ^ wr_bank;
  assign wr_addr = {wr_bank, wr_slot, wr_word[2:1]};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      sp_wr_en[m] = root_write_q || (wr_valid && (wr_macro == 1'(m)));
      sp_wr_addr[m] = root_write_q ? {5'd0, root_row_q} : wr_addr;
      sp_wr_data[m] = root_write_q ? 64'd0 : wr_data;
    end
    if (root_write_q && root_row_q == 2'd0) begin
      sp_wr_data[0] = 64'h8000;
    end
  end

  // Flow-vector reads: the observed signal after a pop, the commit's word two cycles later,
  // and at the end every word from the commit point on.
  logic        finish_read;
  logic [8:0]  finish_flow;
  logic [3:0]  finish_commit;
  logic [3:0]  finish_fill;

  assign finish_read = (mode_q == MODE_FINISH) && finish_reading_q;
  assign finish_flow = {finish_word_q, 2'b00};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      finish_commit[lane] = ((finish_flow + 9'(lane)) >= commit_point_q)
                            && ({1'b0, finish_flow + 9'(lane)} < cur_q.frontier);
      finish_fill[lane] = {1'b0, finish_flow + 9'(lane)} >= cur_q.frontier;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fv_rd_en_q <= 1'b0;
      fv_kind_q <= READ_NONE;
      data_kind_q <= READ_NONE;
      finish_reading_q <= 1'b0;
    end else begin
      fv_rd_en_q <= 1'b0;
      fv_kind_q <= READ_NONE;
      if (pop_now && !end_now) begin
        fv_rd_en_q <= 1'b1;
        fv_kind_q <= READ_OBSERVED;
      end
      if (commit_now) begin
        fv_rd_en_q <= 1'b1;
        fv_kind_q <= READ_COMMIT;
      end
      if (finish_read) begin
        fv_rd_en_q <= 1'b1;
        fv_kind_q <= READ_FINISH;
      end
      data_kind_q <= fv_kind_q;

      if (pop_now && end_now) begin
        finish_reading_q <= 1'b1;
      end else if (finish_read && finish_word_q == 7'd127) begin
        finish_reading_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_now && end_now) begin
      finish_word_q <= commit_point_q[8:2];
    end else if (finish_read) begin
      finish_word_q <= finish_word_q + 7'd1;
    end

    if (pop_now) begin
      fv_rd_addr_q <= {half_q, popped.frontier[8:2]};
    end
    if (commit_now) begin
      fv_rd_addr_q <= {half_q, commit_point_q[8:2]};
      fv_word_q <= commit_point_q[8:2];
      fv_commit_q <= 4'b0001 << commit_point_q[1:0];
      fv_fill_q <= 4'b0000;
      fv_write_q <= commit_point_q[1:0] == 2'd3;
      fv_last_q <= 1'b0;
    end
    if (finish_read) begin
      fv_rd_addr_q <= {half_q, finish_word_q};
      fv_word_q <= finish_word_q;
      fv_commit_q <= finish_commit;
      fv_fill_q <= finish_fill;
      fv_write_q <= 1'b1;
      fv_last_q <= finish_word_q == 7'd127;
    end

    data_word_q <= fv_word_q;
    data_commit_q <= fv_commit_q;
    data_fill_q <= fv_fill_q;
    data_write_q <= fv_write_q;
    data_last_q <= fv_last_q;

    if (data_kind_q == READ_OBSERVED) begin
      observed_q <= fv_rd_data[16 * cur_frontier[1:0] +: 16];
    end
  end

  assign fv_rd_en = fv_rd_en_q;
  assign fv_rd_addr = fv_rd_addr_q;

  // Staging steps and the end of the search
  assign stage_valid = (data_kind_q == READ_COMMIT) || (data_kind_q == READ_FINISH);
  assign stage_word = data_word_q;
  assign stage_commit = data_commit_q;
  assign stage_fill = data_fill_q;
  assign stage_write = data_write_q;
  assign stage_calls = cur_q.tail_call;
  assign stage_preds = cur_q.tail_pred;

  assign search_done = (data_kind_q == READ_FINISH) && data_last_q;
  assign done_metric = cur_q.metric;
  assign done_ext = ext_used_q[15:0];
  assign done_budget = cur_q.frontier != 10'(FLOWS);

  // Checks
  logic                      last_read_q;
  logic [METRIC_LATENCY-1:0] last_read_history;
  logic [2:0]                op_requests;
  logic [31:0]               lag_ready_q;
  logic [31:0]               inphase_ready_q;

  assign op_requests = 3'(insert_now || (mode_q == MODE_ROOT && !root_step_q)) + 3'(pop_now && !root_pop)
                       + 3'(commit_now) + 3'(victim_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_q <= 1'b0;
      last_read_history <= '0;
    end else begin
      last_read_q <= read_next && (word_next == 3'd7);
      last_read_history <= {last_read_history[METRIC_LATENCY-2:0], last_read_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_ready_q <= 32'd0;
      inphase_ready_q <= 32'd0;
    end else begin
      lag_ready_q <= (lag_ready_q & ~(picking ? reserve_mask : 32'd0)) | lag_mask;
      inphase_ready_q <= (inphase_ready_q & ~(picking ? reserve_mask : 32'd0))
                         | (child_valid ? (32'd1 << {child_bank, child_slot}) : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (child_valid == last_read_history[METRIC_LATENCY-1])
        else $error("child result not %0d cycles after its last state read", METRIC_LATENCY);
      assert (!pop_now || root_pop || head_valid)
        else $error("pop from an empty queue");
      assert (op_requests <= 3'd1)
        else $error("two queue operations in one cycle");
      assert (!picking || pick_bits != 16'd0)
        else $error("fewer than four free slots at the reservation");
      assert (step_q != 4'd4 || cur_root_q || (lag_ready_q[cur_loc] && inphase_ready_q[cur_loc]))
        else $error("parent popped before its estimate was written");
    end
  end

endmodule
