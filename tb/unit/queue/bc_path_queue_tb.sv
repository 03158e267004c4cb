// Path queue unit test against a sorted reference list
module bc_path_queue_tb;
  import bc_pkg::*;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_INSERT = 3'd1;
  localparam logic [2:0] OP_POP = 3'd2;
  localparam logic [2:0] OP_COMMIT = 3'd3;
  localparam logic [2:0] OP_VICTIM = 3'd4;
  localparam logic [2:0] OP_CLEAR = 3'd5;

  localparam int PHASE_CYCLES = 400;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  op = OP_NONE;
  path_entry_t ins_entry = '0;
  logic [9:0]  commit_flow = '0;
  logic [3:0]  commit_call = '0;
  logic        victim_bank = 1'b0;
  logic        head_valid;
  path_entry_t head_entry;
  logic [4:0]  count;
  logic [31:0] freed_mask;

  bc_path_queue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .checks_on   (rst_n),
    .scan_en     (scan_en),
    .op          (op),
    .ins_entry   (ins_entry),
    .commit_flow (commit_flow),
    .commit_call (commit_call),
    .victim_bank (victim_bank),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .count       (count),
    .freed_mask  (freed_mask)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Reference queue, best first
  path_entry_t model [$];
  logic [31:0] expected_freed = '0;

  // Locations held by queue entries and by the parent under expansion
  logic [31:0] held = '0;
  logic        parent_valid = 1'b0;
  logic [4:0]  parent_location = '0;

  // Search position that the random entries gather around
  logic [9:0]  commit_point = '0;
  logic [3:0]  path_call [4];

  int errors = 0;
  int phase = 0;

  // Reached cases
  int inserts_tied = 0;
  int new_dropped = 0;
  int worst_dropped = 0;
  int head_replaced = 0;
  int commits_many = 0;
  int commits_head = 0;
  int victims [2] = '{0, 0};
  int victims_head = 0;
  int victims_none = 0;
  int pops_empty = 0;
  int clears_busy = 0;
  int max_count = 0;

  function automatic logic [31:0] location_bit(path_entry_t entry);
    logic [4:0] location;
    location = {entry.bank, entry.slot};
    return 32'd1 << location;
  endfunction

  // Reference operations, written from the queue rules
  function automatic logic [31:0] model_insert(path_entry_t entry);
    logic [31:0] freed;
    int position;
    freed = '0;
    foreach (model[i]) begin
      if (model[i].metric == entry.metric) begin
        inserts_tied++;
        break;
      end
    end
    if (model.size() == QUEUE_DEPTH) begin
      if (entry.metric >= model[QUEUE_DEPTH - 1].metric) begin
        new_dropped++;
        return location_bit(entry);
      end
      worst_dropped++;
      freed = location_bit(model[QUEUE_DEPTH - 1]);
      void'(model.pop_back());
    end
    position = model.size();
    foreach (model[i]) begin
      if (model[i].metric > entry.metric) begin
        position = i;
        break;
      end
    end
    if (position == 0 && model.size() > 0) begin
      head_replaced++;
    end
    model.insert(position, entry);
    return freed;
  endfunction

  function automatic logic [31:0] model_commit(logic [9:0] flow, logic [3:0] call);
    path_entry_t kept [$];
    logic [31:0] freed;
    int dropped;
    freed = '0;
    dropped = 0;
    foreach (model[i]) begin
      if (model[i].frontier <= flow || model[i].tail_call[4 * flow[1:0] +: 4] != call) begin
        freed = freed | location_bit(model[i]);
        dropped++;
        if (i == 0) begin
          commits_head++;
        end
      end else begin
        kept.push_back(model[i]);
      end
    end
    if (dropped >= 4) begin
      commits_many++;
    end
    model = kept;
    return freed;
  endfunction

  function automatic logic [31:0] model_victim(logic bank);
    logic [31:0] freed;
    for (int i = model.size() - 1; i >= 0; i--) begin
      if (model[i].bank == bank) begin
        freed = location_bit(model[i]);
        victims[bank]++;
        if (i == 0) begin
          victims_head++;
        end
        model.delete(i);
        return freed;
      end
    end
    victims_none++;
    return '0;
  endfunction

  // Stimulus
  function automatic logic [4:0] free_location();
    logic [4:0] location;
    do begin
      location = 5'($urandom_range(0, 31));
    end while (held[location]);
    return location;
  endfunction

  function automatic path_entry_t random_entry();
    path_entry_t entry;
    logic [4:0]  location;
    entry.bases = {$urandom(), $urandom()};
    entry.tail_pred = {$urandom(), $urandom()};
    entry.fill = 5'($urandom_range(0, 23));
    case ($urandom_range(0, 9))
      0: entry.metric = '0;
      1: entry.metric = 24'hFFFFFF;
      2, 3, 4: entry.metric = 24'($urandom());
      default: entry.metric = 24'($urandom_range(0, phase == 3 ? 3 : 40));
    endcase
    entry.frontier = 10'(commit_point + 10'($urandom_range(0, 6)));
    if (entry.frontier > 10'(FLOWS)) begin
      entry.frontier = 10'(FLOWS);
    end
    for (int f = 0; f < COMMIT_DEPTH; f++) begin
      if ($urandom_range(0, 3) != 0) begin
        entry.tail_call[4 * f +: 4] = path_call[f];
      end else begin
        entry.tail_call[4 * f +: 4] = 4'($urandom_range(0, MAX_CALL));
      end
    end
    location = free_location();
    held[location] = 1'b1;
    {entry.bank, entry.slot} = location;
    return entry;
  endfunction

  // Operation mix of each phase in percent (insert, pop, commit, victim), idle for the rest
  function automatic int mix(int share);
    case (phase)
      0: return share == 0 ? 70 : share == 1 ? 5 : share == 2 ? 5 : 8;
      1: return share == 0 ? 40 : share == 1 ? 20 : 10;
      2: return share == 0 ? 15 : share == 1 ? 35 : 20;
      default: return share == 0 ? 60 : share == 1 ? 15 : share == 2 ? 5 : 10;
    endcase
  endfunction

  function automatic logic [2:0] random_op();
    int roll;
    int limit;
    if ($urandom_range(0, 999) < 2) begin
      return OP_CLEAR;
    end
    roll = $urandom_range(0, 99);
    limit = 0;
    for (int share = 0; share < 4; share++) begin
      limit = limit + mix(share);
      if (roll < limit) begin
        return OP_INSERT + 3'(share);
      end
    end
    return OP_NONE;
  endfunction

  // One operation on the reference and the inputs
  task automatic issue();
    path_entry_t entry;
    op = random_op();
    ins_entry = path_entry_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    commit_flow = 10'($urandom());
    commit_call = 4'($urandom());
    victim_bank = 1'($urandom());
    expected_freed = '0;
    case (op)
      OP_INSERT: begin
        entry = random_entry();
        ins_entry = entry;
        expected_freed = model_insert(entry);
      end
      OP_POP: begin
        if (model.size() == 0) begin
          pops_empty++;
        end else begin
          if (parent_valid) begin
            held[parent_location] = 1'b0;
          end
          parent_valid = 1'b1;
          parent_location = {model[0].bank, model[0].slot};
          void'(model.pop_front());
        end
      end
      OP_COMMIT: begin
        commit_flow = commit_point;
        commit_call = $urandom_range(0, 2) != 0 ? path_call[commit_point[1:0]] : 4'($urandom_range(0, MAX_CALL));
        expected_freed = model_commit(commit_flow, commit_call);
        if (commit_point < 10'(FLOWS - COMMIT_DEPTH)) begin
          commit_point = commit_point + 1'b1;
        end
        path_call[commit_point[1:0]] = 4'($urandom_range(0, MAX_CALL));
      end
      OP_VICTIM: begin
        expected_freed = model_victim(victim_bank);
      end
      OP_CLEAR: begin
        if (model.size() > 0) begin
          clears_busy++;
        end
        model.delete();
        held = '0;
        parent_valid = 1'b0;
        commit_point = 10'($urandom_range(0, FLOWS - COMMIT_DEPTH));
      end
      default: begin
      end
    endcase
    held = held & ~expected_freed;
  endtask

  task automatic check(int cycle);
    if (head_valid !== (model.size() != 0)) begin
      errors++;
      $display("cycle %0d: head_valid %0b, expected %0b", cycle, head_valid, model.size() != 0);
    end
    if (count !== 5'(model.size())) begin
      errors++;
      $display("cycle %0d: count %0d, expected %0d", cycle, count, model.size());
    end
    if (model.size() != 0 && head_entry !== model[0]) begin
      errors++;
      $display("cycle %0d: head metric %h frontier %0d location %0d, expected metric %h frontier %0d location %0d",
               cycle, head_entry.metric, head_entry.frontier, {head_entry.bank, head_entry.slot},
               model[0].metric, model[0].frontier, {model[0].bank, model[0].slot});
    end
    if (freed_mask !== expected_freed) begin
      errors++;
      $display("cycle %0d: freed_mask %h, expected %h", cycle, freed_mask, expected_freed);
    end
    if (model.size() > max_count) begin
      max_count = model.size();
    end
  endtask

  initial begin
    int seed;
    int cycles;
    logic reached;
    seed = 1;
    cycles = 100000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    for (int f = 0; f < COMMIT_DEPTH; f++) begin
      path_call[f] = 4'($urandom_range(0, MAX_CALL));
    end

    // Reset from a random state
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      if (errors > 20) begin
        break;
      end
      if (cycle % PHASE_CYCLES == 0) begin
        phase = $urandom_range(0, 3);
      end
      issue();
    end
    @(negedge clk);
    op = OP_NONE;
    check(cycles);

    $display("reached: tied inserts %0d, new dropped %0d, worst dropped %0d, head replaced %0d, largest count %0d",
             inserts_tied, new_dropped, worst_dropped, head_replaced, max_count);
    $display("reached: commits dropping 4 or more %0d, commits dropping the head %0d", commits_many, commits_head);
    $display("reached: victims in bank 0 %0d, bank 1 %0d, of the head %0d, with none %0d", victims[0], victims[1],
             victims_head, victims_none);
    $display("reached: pops of an empty queue %0d, clears of a busy queue %0d", pops_empty, clears_busy);
    reached = inserts_tied > 0 && new_dropped > 0 && worst_dropped > 0 && head_replaced > 0
           && commits_many > 0 && commits_head > 0 && victims[0] > 0 && victims[1] > 0
           && victims_head > 0 && victims_none > 0 && clears_busy > 0 && max_count == QUEUE_DEPTH;
    if (!reached) begin
      errors++;
      $display("some cases were never reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
