`timescale 1ns/1ps
// Case files, record replay and random numbers shared by the engine and cluster testbenches
package bc_tb_pkg;

  localparam int FLOWS = 512;
  localparam int WELL_BEATS = 129;
  localparam int ENGINE_BEATS = 131;
  localparam int RECORD_BEATS = 321;

  localparam int MAX_WELLS = 64;
  localparam int MAX_SETS = 16;
  localparam int MAX_WELL_LINES = 8192;
  localparam int MAX_ENGINE_LINES = MAX_WELLS * ENGINE_BEATS;
  localparam int MAX_RECORD_LINES = MAX_WELLS * RECORD_BEATS;
  localparam int TRUTH_BEATS = FLOWS / 8;
  localparam int MAX_TRUTH_LINES = MAX_WELLS * TRUTH_BEATS;

  localparam logic [15:0] ONE_FRACTION = 16'h8000;

  typedef struct packed {
    logic [63:0] flow_order;
    logic [15:0] budget;
    logic [15:0] bias;
    logic [15:0] incomplete;
    logic [15:0] carry_fwd;
  } params_t;

  typedef logic [63:0] record_t [RECORD_BEATS];
  typedef logic [15:0] signals_t [FLOWS];

  // Register defaults of the interface specification
  localparam params_t DEFAULT_PARAMS = '{
    flow_order: 64'h9393939393939393,
    budget: 16'h1000,
    bias: 16'h0003,
    incomplete: 16'h00A4,
    carry_fwd: 16'h0148
  };

  // Case data, one case a simulation
  string case_name;
  string case_folder;
  int well_count;
  int set_count;
  int well_line_count;
  int engine_line_count;
  int record_line_count;
  logic [64:0] well_lines [MAX_WELL_LINES];
  logic [64:0] engine_lines [MAX_ENGINE_LINES];
  logic [63:0] index_lines [MAX_WELLS + 1];
  logic [63:0] record_lines [MAX_RECORD_LINES];
  logic [63:0] param_lines [2 * MAX_SETS];
  logic [63:0] truth_lines [MAX_TRUTH_LINES];
  bit truth_loaded;
  int load_errors;

  // Random numbers
  // A private xorshift generator keeps every run repeatable whatever the simulator seeds.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
    repeat (8) begin
      void'(next_random());
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A number from low to high, both included
  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Case loading
  function automatic int count_data_lines(string path);
    int file;
    int count;
    string line;
    string word;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", word) == 1) begin
        if (word.len() >= 2 && word.substr(0, 1) == "//") begin
          continue;
        end
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  function automatic void load_case(string name);
    string path;
    int lines;
    case_name = name;
    case_folder = {"tests/cases/", name};
    load_errors = 0;
    truth_loaded = 1'b0;

    path = {case_folder, "/index.hex"};
    lines = count_data_lines(path);
    if (lines < 1 || lines > MAX_WELLS + 1) begin
      $display("BENCH FAIL: cannot read %s (%0d lines)", path, lines);
      load_errors++;
      return;
    end
    $readmemh(path, index_lines, 0, lines - 1);
    well_count = 0;
    while (well_count < lines && index_lines[well_count] != '1) begin
      well_count++;
    end
    if (well_count == lines || well_count == 0) begin
      $display("BENCH FAIL: %s has no wells or no end marker", path);
      load_errors++;
      return;
    end

    path = {case_folder, "/params.hex"};
    lines = count_data_lines(path);
    if (lines < 2 || lines > 2 * MAX_SETS || lines % 2 != 0) begin
      $display("BENCH FAIL: cannot read %s (%0d lines)", path, lines);
      load_errors++;
      return;
    end
    $readmemh(path, param_lines, 0, lines - 1);
    set_count = lines / 2;

    path = {case_folder, "/wells.hex"};
    well_line_count = count_data_lines(path);
    if (well_line_count < 1 || well_line_count > MAX_WELL_LINES) begin
      $display("BENCH FAIL: cannot read %s (%0d lines)", path, well_line_count);
      load_errors++;
      return;
    end
    $readmemh(path, well_lines, 0, well_line_count - 1);

    path = {case_folder, "/engine.hex"};
    engine_line_count = count_data_lines(path);
    if (engine_line_count != well_count * ENGINE_BEATS) begin
      $display("BENCH FAIL: %s has %0d lines for %0d wells", path, engine_line_count, well_count);
      load_errors++;
      return;
    end
    $readmemh(path, engine_lines, 0, engine_line_count - 1);

    path = {case_folder, "/records.hex"};
    record_line_count = count_data_lines(path);
    if (record_line_count != well_count * RECORD_BEATS) begin
      $display("BENCH FAIL: %s has %0d lines for %0d wells", path, record_line_count, well_count);
      load_errors++;
      return;
    end
    $readmemh(path, record_lines, 0, record_line_count - 1);

    for (int well = 0; well < well_count; well++) begin
      if (well_set(well) >= set_count) begin
        $display("BENCH FAIL: %s well %0d names parameter set %0d of %0d", case_name, well, well_set(well),
                 set_count);
        load_errors++;
      end
      if (well_first_line(well) + well_beat_count(well) > well_line_count) begin
        $display("BENCH FAIL: %s well %0d runs past the end of wells.hex", case_name, well);
        load_errors++;
      end
    end
    $display("case %s: %0d wells, %0d parameter sets", case_name, well_count, set_count);
  endfunction

  // True calls, eight a line as in the record's call beats, for a case whose wells all follow a base sequence
  function automatic void load_truth();
    string path;
    int lines;
    path = {case_folder, "/truth.hex"};
    lines = count_data_lines(path);
    if (lines != well_count * TRUTH_BEATS) begin
      $display("BENCH FAIL: %s has %0d lines for %0d wells", path, lines, well_count);
      load_errors++;
      return;
    end
    $readmemh(path, truth_lines, 0, lines - 1);
    truth_loaded = 1'b1;
  endfunction

  function automatic logic [3:0] true_call(int well, int flow);
    return truth_lines[well * TRUTH_BEATS + flow / 8][8 * (flow % 8) +: 4];
  endfunction

  // Calls of a record against the true calls of its well. Returns the number of wrong calls and
  // describes the first.
  function automatic int compare_truth(record_t record, int well, output string message);
    int wrong;
    logic [7:0] call_byte;
    message = "";
    wrong = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      call_byte = record_call(record, flow);
      if (call_byte[3:0] !== true_call(well, flow)) begin
        if (wrong == 0) begin
          $sformat(message, "flow %0d calls %0d, true call %0d", flow, call_byte[3:0], true_call(well, flow));
          if (call_byte[7]) begin
            message = {message, " (filled flow)"};
          end
        end
        wrong++;
      end
    end
    return wrong;
  endfunction

  // Index fields
  function automatic logic [15:0] well_id(int well);
    return index_lines[well][63:48];
  endfunction

  function automatic int well_beat_count(int well);
    return int'(index_lines[well][47:32]);
  endfunction

  function automatic int well_first_line(int well);
    return int'(index_lines[well][31:16]);
  endfunction

  function automatic logic [7:0] well_flags(int well);
    return index_lines[well][15:8];
  endfunction

  function automatic int well_set(int well);
    return int'(index_lines[well][7:0]);
  endfunction

  function automatic params_t case_params(int set);
    return params_t'({param_lines[2 * set], param_lines[2 * set + 1]});
  endfunction

  function automatic logic [64:0] engine_beat(int well, int beat);
    return engine_lines[well * ENGINE_BEATS + beat];
  endfunction

  function automatic logic [63:0] expected_beat(int well, int beat);
    return record_lines[well * RECORD_BEATS + beat];
  endfunction

  function automatic logic [64:0] well_beat(int well, int beat);
    return well_lines[well_first_line(well) + beat];
  endfunction

  // Engine packets
  function automatic params_t engine_packet_params(int well);
    logic [63:0] order;
    logic [63:0] values;
    order = engine_beat(well, 0)[63:0];
    values = engine_beat(well, 1)[63:0];
    return params_t'({order, values});
  endfunction

  function automatic signals_t engine_packet_signals(int well);
    signals_t signals;
    logic [63:0] data;
    for (int beat = 0; beat < 128; beat++) begin
      data = engine_beat(well, 2 + beat)[63:0];
      for (int lane = 0; lane < 4; lane++) begin
        signals[4 * beat + lane] = data[16 * lane +: 16];
      end
    end
    return signals;
  endfunction

  // Signals of a cluster packet of a given length, with the short and long rules applied
  function automatic signals_t packet_signals(int well, int length);
    signals_t signals;
    logic [63:0] data;
    for (int flow = 0; flow < FLOWS; flow++) begin
      signals[flow] = '0;
    end
    for (int beat = 1; beat < WELL_BEATS && beat < length; beat++) begin
      data = well_beat(well, beat)[63:0];
      for (int lane = 0; lane < 4; lane++) begin
        signals[4 * (beat - 1) + lane] = data[16 * lane +: 16];
      end
    end
    return signals;
  endfunction

  // Length of a cluster packet as sent: the beat with TLAST, or the beat count of the index
  function automatic int packet_length(int well);
    for (int beat = 0; beat < well_beat_count(well); beat++) begin
      if (well_beat(well, beat)[64]) begin
        return beat + 1;
      end
    end
    return well_beat_count(well);
  endfunction

  // Fixed-point helpers
  function automatic longint mul(longint x, longint y);
    return (x * y) >>> 15;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int nucleotide(logic [63:0] order, int flow);
    return int'(order[2 * (flow % 32) +: 2]);
  endfunction

  // Record fields
  function automatic logic [7:0] record_call(record_t record, int flow);
    return record[1 + flow / 8][8 * (flow % 8) +: 8];
  endfunction

  function automatic logic [15:0] record_prediction(record_t record, int flow);
    return record[65 + flow / 2][32 * (flow % 2) +: 16];
  endfunction

  function automatic logic [15:0] record_residual(record_t record, int flow);
    return record[65 + flow / 2][32 * (flow % 2) + 16 +: 16];
  endfunction

  function automatic int call_beat(int flow);
    return 1 + flow / 8;
  endfunction

  function automatic int value_beat(int flow);
    return 65 + flow / 2;
  endfunction

  // One extension of a path state by a call at a flow: append, transfer, look-ahead recursion and
  // window slide. Returns the predicted signal of the flow.
  function automatic int extend_path(ref longint fractions [32], ref int bases [32], ref int fill, input int flow,
                                     input int length, input params_t params);
    longint fresh [32];
    longint transfer [32];
    longint carries [33];
    longint prefix [5];
    longint own [5];
    longint carry;
    longint sum;
    longint incorporation;
    longint carry_forward;
    int fill_next;
    int shift;
    int current;
    int previous;

    incorporation = 32768 - ((params.incomplete > ONE_FRACTION) ? 32768 : longint'(params.incomplete));
    carry_forward = (params.carry_fwd > ONE_FRACTION) ? 32768 : longint'(params.carry_fwd);
    current = nucleotide(params.flow_order, flow);
    previous = (flow >= 1) ? nucleotide(params.flow_order, flow - 1) : -1;

    // Append and transfer
    for (int m = 0; m < length; m++) begin
      bases[fill + m] = current;
    end
    fill_next = fill + length;
    for (int i = 0; i < 32; i++) begin
      if (i >= fill_next) begin
        transfer[i] = 0;
      end else if (bases[i] == current) begin
        transfer[i] = incorporation;
      end else if (flow >= 1 && bases[i] == previous) begin
        transfer[i] = carry_forward;
      end else begin
        transfer[i] = 0;
      end
    end

    // Look-ahead recursion, one word of four positions at a time
    carry = 0;
    for (int w = 0; w < 8; w++) begin
      prefix[1] = transfer[4 * w];
      for (int k = 1; k < 4; k++) begin
        prefix[k + 1] = mul(prefix[k], transfer[4 * w + k]);
      end
      own[0] = 0;
      for (int k = 0; k < 4; k++) begin
        own[k + 1] = mul(own[k] + fractions[4 * w + k], transfer[4 * w + k]);
      end
      carries[4 * w] = carry;
      for (int k = 1; k < 4; k++) begin
        carries[4 * w + k] = mul(carry, prefix[k]) + own[k];
      end
      carry = mul(carry, prefix[4]) + own[4];
    end
    carries[32] = carry;

    sum = 0;
    for (int i = 1; i <= 32; i++) begin
      sum += carries[i];
    end
    for (int i = 0; i < 32; i++) begin
      fresh[i] = carries[i] + fractions[i] - carries[i + 1];
    end

    // Window slide
    shift = (fill_next >= 24) ? (fill_next >> 2) - 5 : 0;
    for (int i = 0; i < 32; i++) begin
      if (i + 4 * shift < 32) begin
        fractions[i] = fresh[i + 4 * shift];
        bases[i] = bases[i + 4 * shift];
      end else begin
        fractions[i] = 0;
        bases[i] = 0;
      end
    end
    fill = fill_next - 4 * shift;
    return int'((sum >>> 4) > 65535 ? 65535 : (sum >>> 4));
  endfunction

  function automatic longint metric_step(longint metric, logic [15:0] signal, int prediction, logic [15:0] bias);
    longint residual;
    longint next;
    residual = longint'(signal) - longint'(prediction);
    next = metric + ((residual * residual) >>> 14) - longint'(bias);
    if (next < 0) begin
      return 0;
    end
    if (next > 64'hFFFFFF) begin
      return 64'hFFFFFF;
    end
    return next;
  endfunction

  function automatic int filled_call(logic [15:0] signal);
    int call;
    call = int'((longint'(signal) + 64'h400) >> 11);
    return (call > 8) ? 8 : call;
  endfunction

  // Record replay
  // Runs the record's searched calls from flow 0 through the extension recursion with the well's
  // parameters and checks the predictions, residuals, filled flows and the header fields that follow
  // from them. Returns the first beat that disagrees, or -1, with a message.
  function automatic int replay_record(record_t record, signals_t signals, params_t params, logic [15:0] id,
                                       logic [1:0] packet_flags, output string message);
    longint fractions [32];
    int bases [32];
    longint residual;
    longint metric;
    int fill;
    int length;
    int frontier;
    int prediction;
    int call;
    int extensions;
    logic [7:0] call_byte;
    logic [7:0] flags;

    message = "";

    // Header
    flags = record[0][23:16];
    extensions = int'(record[0][63:48]);
    if (record[0][15:0] != id) begin
      $sformat(message, "header names well %04h", record[0][15:0]);
      return 0;
    end
    if (flags[1:0] != packet_flags || flags[7:3] != 0) begin
      $sformat(message, "header flags %02h, packet flags %0d", flags, packet_flags);
      return 0;
    end

    // Searched flows come first, then filled ones
    frontier = FLOWS;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (record_call(record, flow)[7]) begin
        frontier = flow;
        break;
      end
    end

    for (int i = 0; i < 32; i++) begin
      fractions[i] = 0;
      bases[i] = 0;
    end
    fractions[0] = 32768;
    fill = 0;
    metric = 0;

    for (int flow = 0; flow < frontier; flow++) begin
      call_byte = record_call(record, flow);
      length = int'(call_byte[3:0]);
      if (call_byte[6:4] != 0 || length > 8) begin
        $sformat(message, "flow %0d call byte %02h", flow, call_byte);
        return call_beat(flow);
      end
      if (fill + length > 31) begin
        $sformat(message, "flow %0d call %0d overflows the window at fill %0d", flow, length, fill);
        return call_beat(flow);
      end
      prediction = extend_path(fractions, bases, fill, flow, length, params);
      residual = longint'(signals[flow]) - longint'(prediction);
      if (record_prediction(record, flow) != prediction[15:0]) begin
        $sformat(message, "flow %0d call %0d predicted %04h, replay gives %04h", flow, length,
                 record_prediction(record, flow), prediction[15:0]);
        return value_beat(flow);
      end
      if (record_residual(record, flow) != 16'(saturate16(residual))) begin
        $sformat(message, "flow %0d residual %04h, observed %04h less predicted %04h gives %04h", flow,
                 record_residual(record, flow), signals[flow], prediction[15:0], 16'(saturate16(residual)));
        return value_beat(flow);
      end
      metric = metric_step(metric, signals[flow], prediction, params.bias);
    end

    // Filled flows
    for (int flow = frontier; flow < FLOWS; flow++) begin
      call_byte = record_call(record, flow);
      call = filled_call(signals[flow]);
      if (call_byte != (8'h80 | 8'(call))) begin
        $sformat(message, "filled flow %0d call byte %02h, signal %04h gives %02h", flow, call_byte,
                 signals[flow], 8'h80 | 8'(call));
        return call_beat(flow);
      end
      if (record_prediction(record, flow) != 16'(call << 11)) begin
        $sformat(message, "filled flow %0d predicted %04h, expected %04h", flow, record_prediction(record, flow),
                 16'(call << 11));
        return value_beat(flow);
      end
      residual = longint'(signals[flow]) - longint'(call << 11);
      if (record_residual(record, flow) != 16'(saturate16(residual))) begin
        $sformat(message, "filled flow %0d residual %04h, expected %04h", flow, record_residual(record, flow),
                 16'(saturate16(residual)));
        return value_beat(flow);
      end
    end

    // Header fields that follow from the path
    if (record[0][47:24] != metric[23:0]) begin
      $sformat(message, "header metric %06h, replay of %0d flows gives %06h", record[0][47:24], frontier,
               metric[23:0]);
      return 0;
    end
    if (extensions % 4 != 0 || extensions < 4 * frontier || extensions >= int'(params.budget) + 4) begin
      $sformat(message, "header gives %0d extensions for frontier %0d and budget %0d", extensions, frontier,
               params.budget);
      return 0;
    end
    if (frontier < FLOWS && !flags[2]) begin
      $sformat(message, "search stopped at flow %0d without the budget flag", frontier);
      return 0;
    end
    if (flags[2] && extensions < int'(params.budget)) begin
      $sformat(message, "budget flag with %0d extensions of %0d", extensions, params.budget);
      return 0;
    end
    return -1;
  endfunction

  // First beat that differs from the expected record, or -1
  function automatic int compare_record(record_t record, int well, output string message);
    message = "";
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      if (record[beat] !== expected_beat(well, beat)) begin
        $sformat(message, "beat %0d is %016h, expected %016h", beat, record[beat], expected_beat(well, beat));
        return beat;
      end
    end
    return -1;
  endfunction

  function automatic record_t expected_record(int well);
    record_t record;
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      record[beat] = expected_beat(well, beat);
    end
    return record;
  endfunction

endpackage
