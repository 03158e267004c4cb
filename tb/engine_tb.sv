`timescale 1ns/1ps
// Engine testbench: records against the reference model and replayed through the recursion
module engine_tb;
  import bc_tb_pkg::*;

  localparam int RESET_CYCLES = 2;
  localparam int MAX_FAILURES = 20;

  // The loader waits only while the search reads the flow-vector buffer, longest at the end of a
  // search (128 cycles of filled flows)
  localparam int PACKET_STALL_LIMIT = 1000;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_TOGGLE,
    READY_RANDOM
  } ready_mode_t;

  // Clock and ports
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  logic well_valid = 1'b0;
  logic well_ready;
  logic [63:0] well_data = '0;
  logic well_last = 1'b0;
  logic call_valid;
  logic call_ready = 1'b0;
  logic [63:0] call_data;
  logic call_last;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  bc_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .well_valid (well_valid),
    .well_ready (well_ready),
    .well_data  (well_data),
    .well_last  (well_last),
    .call_valid (call_valid),
    .call_ready (call_ready),
    .call_data  (call_data),
    .call_last  (call_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Run control. The sequence writes these at falling edges and the port process reads them at
  // rising edges, so the two never race.
  string test_name = "smoke";
  int seed = 1;
  int lanes = 4;
  longint watchdog_cycles = 200000;
  bit source_enable = 1'b0;
  int gap_percent = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit reset_request = 1'b0;
  int reset_length = RESET_CYCLES;
  bit measure_intervals = 1'b0;
  bit finished = 1'b0;

  // Well source
  int send_wells [$];
  int send_variants [$];
  int source_position = 0;
  int source_beat = 0;
  int wells_taken = 0;

  // Wells whose trailer was taken, oldest first
  int pending_wells [$];

  // Records
  record_t record_buffer;
  int record_beat = 0;
  int records_done = 0;
  longint last_header_cycle = -1;
  longint largest_interval = 0;
  int interval_count = 0;
  int truth_checks = 0;

  // Reset windows
  int reset_left = RESET_CYCLES;
  longint reset_start = -1;
  int reset_used = RESET_CYCLES;
  longint ignore_calls_until = RESET_CYCLES;
  int resets_done = 0;

  // Idle values on the well port. A private generator keeps the sequence's own draws unchanged.
  logic [63:0] idle_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [64:0] idle_beat();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 7;
    idle_state ^= idle_state << 17;
    return {idle_state[63] ^ idle_state[0], idle_state};
  endfunction

  // Back-pressure inside a packet that the engine has begun to take
  int packet_stall = 0;
  int largest_stall = 0;

  // Port hold check
  bit hold_check = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  // Failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= MAX_FAILURES) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Packets on the well port. Variant 1 repeats the trailer without well_last and adds three
  // more beats before the real trailer; the engine must drop everything after beat 129 that has
  // no well_last. Variant 2 sends the trailer right after the last signal beat that a short
  // well packet carried, so the engine itself must read the missing flows as zero.
  function automatic int carried_beats(int well);
    return packet_length(well) + 1;
  endfunction

  function automatic int sent_length(int well, int variant);
    case (variant)
      1: return ENGINE_BEATS + 4;
      2: return carried_beats(well) + 1;
      default: return ENGINE_BEATS;
    endcase
  endfunction

  function automatic logic [64:0] packet_beat(int well, int variant, int beat);
    if (variant == 2) begin
      if (beat < carried_beats(well)) begin
        return engine_beat(well, beat);
      end
      return engine_beat(well, ENGINE_BEATS - 1);
    end
    if (variant != 1 || beat < ENGINE_BEATS - 1) begin
      return engine_beat(well, beat);
    end
    if (beat == ENGINE_BEATS - 1) begin
      return {1'b0, engine_beat(well, ENGINE_BEATS - 1)[63:0]};
    end
    if (beat < ENGINE_BEATS + 3) begin
      return {1'b0, 64'hD0D0_0000_0000_0000 | 64'(beat)};
    end
    return engine_beat(well, ENGINE_BEATS - 1);
  endfunction

  // Checks of a finished record
  function automatic void check_record(int well);
    string message;
    int beat;
    int wrong;
    logic [63:0] trailer;
    trailer = engine_beat(well, ENGINE_BEATS - 1)[63:0];
    beat = compare_record(record_buffer, well, message);
    if (beat >= 0) begin
      fail($sformatf("case %s well %0d (id %04h) record mismatch at %s", case_name, well, trailer[15:0], message));
    end
    beat = replay_record(record_buffer, engine_packet_signals(well), engine_packet_params(well), trailer[15:0],
                         trailer[17:16], message);
    if (beat >= 0) begin
      fail($sformatf("case %s well %0d (id %04h) replay fails at beat %0d: %s", case_name, well, trailer[15:0],
                     beat, message));
    end
    if (truth_loaded) begin
      wrong = compare_truth(record_buffer, well, message);
      if (wrong != 0) begin
        fail($sformatf("case %s well %0d (id %04h) has %0d wrong calls, first at %s", case_name, well,
                       trailer[15:0], wrong, message));
      end
      truth_checks++;
    end
  endfunction

  // Port process
  always @(posedge clk) begin
    bit well_taken;
    bit call_taken;
    int well;
    int variant;
    logic [64:0] beat;
    logic [64:0] idle;

    well_taken = well_valid && well_ready;
    call_taken = call_valid && call_ready;

    // Outputs held low while the reset acts
    if (cycle >= reset_start + 3 && cycle <= reset_start + reset_used + 1) begin
      if (well_ready) begin
        fail($sformatf("well_ready high %0d cycles after rst_n fell", cycle - reset_start));
      end
      if (call_valid) begin
        fail($sformatf("call_valid high %0d cycles after rst_n fell", cycle - reset_start));
      end
    end

    // A beat offered on the call port stays until taken
    if (hold_check && rst_n && cycle > ignore_calls_until) begin
      if (!call_valid || call_data !== held_data || call_last !== held_last) begin
        fail("call port changed a beat before it was taken");
      end
    end
    hold_check = call_valid && !call_ready && rst_n && cycle > ignore_calls_until;
    held_data = call_data;
    held_last = call_last;

    // Record beats
    if (call_taken && cycle > ignore_calls_until) begin
      if (record_beat == 0 && pending_wells.size() == 0) begin
        fail($sformatf("record beat %016h with no well outstanding", call_data));
      end else begin
        record_buffer[record_beat] = call_data;
        if (record_beat == 0) begin
          if (measure_intervals && last_header_cycle >= 0) begin
            interval_count++;
            if (cycle - last_header_cycle > largest_interval) begin
              largest_interval = cycle - last_header_cycle;
            end
          end
          last_header_cycle = cycle;
        end
        if (call_last != (record_beat == RECORD_BEATS - 1)) begin
          fail($sformatf("case %s well %0d: call_last is %0d on record beat %0d", case_name, pending_wells[0],
                         call_last, record_beat));
        end
        record_beat++;
        if (record_beat == RECORD_BEATS || call_last) begin
          if (record_beat == RECORD_BEATS) begin
            check_record(pending_wells[0]);
          end
          void'(pending_wells.pop_front());
          record_beat = 0;
          records_done++;
        end
      end
    end

    // An engine loads a well while it searches another, so a packet it has begun is never held up
    // for long
    if (well_valid && !well_ready && source_beat != 0 && rst_n && reset_left == 0) begin
      packet_stall++;
      if (packet_stall > largest_stall) begin
        largest_stall = packet_stall;
      end
      if (packet_stall == PACKET_STALL_LIMIT) begin
        fail($sformatf("well %0d held up for %0d cycles inside its packet", send_wells[source_position],
                       PACKET_STALL_LIMIT));
      end
    end

    // Well beats
    if (well_taken) begin
      if (source_beat == 0) begin
        packet_stall = 0;
      end
      source_beat++;
      if (source_beat == sent_length(send_wells[source_position], send_variants[source_position])) begin
        pending_wells.push_back(send_wells[source_position]);
        source_position++;
        source_beat = 0;
        wells_taken++;
      end
    end

    // Reset pin
    if (reset_request) begin
      reset_request = 1'b0;
      rst_n <= 1'b0;
      reset_left = reset_length;
      reset_used = reset_length;
      reset_start = cycle;
      ignore_calls_until = cycle + 2;
      pending_wells.delete();
      record_beat = 0;
      source_beat = 0;
      last_header_cycle = -1;
      hold_check = 1'b0;
      resets_done++;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
      end
    end

    // Well source; the first beat after a reset is offered in the cycle the reset ends. Data and
    // last carry random values whenever valid is low.
    idle = idle_beat();
    if (reset_left > 0) begin
      well_valid <= 1'b0;
      well_last <= idle[64];
      well_data <= idle[63:0];
    end else if (!well_valid || well_taken || !rst_n) begin
      if (source_position < send_wells.size() && (source_enable || source_beat != 0)
          && (gap_percent == 0 || random_range(0, 99) >= gap_percent)) begin
        well = send_wells[source_position];
        variant = send_variants[source_position];
        beat = packet_beat(well, variant, source_beat);
        well_valid <= 1'b1;
        well_last <= beat[64];
        well_data <= beat[63:0];
      end else begin
        well_valid <= 1'b0;
        well_last <= idle[64];
        well_data <= idle[63:0];
      end
    end

    // Call port ready
    case (ready_mode)
      READY_HIGH: call_ready <= 1'b1;
      READY_LOW: call_ready <= 1'b0;
      READY_TOGGLE: call_ready <= !call_ready;
      default: call_ready <= (random_range(0, 99) < ready_percent);
    endcase

    // Watchdog
    if (cycle >= watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d wells sent, %0d records", cycle, source_position,
                     send_wells.size(), records_done));
      finish_run();
    end

    cycle <= cycle + 1;
  end

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(int well, int variant = 0);
    send_wells.push_back(well);
    send_variants.push_back(variant);
  endtask

  task automatic send_case();
    for (int well = 0; well < well_count; well++) begin
      send(well);
    end
  endtask

  task automatic reset_pulse();
    @(negedge clk);
    reset_length = RESET_CYCLES;
    reset_request = 1'b1;
    @(negedge clk);
    while (reset_left > 0) begin
      @(negedge clk);
    end
  endtask

  // Until every queued well has been sent and its record checked
  task automatic drain();
    while (source_position < send_wells.size() || source_beat != 0 || pending_wells.size() != 0
           || record_beat != 0) begin
      @(negedge clk);
    end
    wait_cycles(400);
  endtask

  // Stop the source at the end of its packet and drain
  task automatic stop_and_drain();
    source_enable = 1'b0;
    while (source_beat != 0 || pending_wells.size() != 0 || record_beat != 0) begin
      @(negedge clk);
    end
    wait_cycles(400);
  endtask

  function automatic void finish_run();
    finished = 1'b1;
    if (load_errors != 0 && failures == 0) begin
      fail("case files could not be read");
    end
    $display("%s: %0d resets, %0d wells taken, %0d records, %0d cycles", test_name, resets_done, wells_taken,
             records_done, cycle);
    $display("longest hold-up inside a packet: %0d cycles", largest_stall);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures, first: %s", failures, first_failure);
    end
    $finish;
  endfunction

  // Expected records of the case must pass the replay themselves
  task automatic check_case();
    string message;
    int beat;
    logic [63:0] trailer;
    for (int well = 0; well < well_count; well++) begin
      trailer = engine_beat(well, ENGINE_BEATS - 1)[63:0];
      beat = replay_record(expected_record(well), engine_packet_signals(well), engine_packet_params(well),
                           trailer[15:0], trailer[17:16], message);
      if (beat >= 0) begin
        fail($sformatf("case %s well %0d: the expected record fails the replay at beat %0d: %s", case_name, well,
                       beat, message));
      end
    end
  endtask

  // A two-lane build runs the cases made under the two-lane pop rule
  task automatic start_case(string name);
    load_case((lanes == 2) ? {name, "_lanes2"} : name);
    if (load_errors != 0) begin
      finish_run();
    end
    check_case();
  endtask

  // Tests
  task automatic test_plain(string name);
    start_case(name);
    send_case();
    source_enable = 1'b1;
    drain();
  endtask

  task automatic test_workload();
    start_case("engine_workload");
    send_case();
    measure_intervals = 1'b1;
    source_enable = 1'b1;
    drain();
    if (interval_count == 0) begin
      fail("workload gave no interval between records");
    end else begin
      $display("FIGURE well_cycles %0d", largest_interval);
    end
  endtask

  // Noise-free wells, whose records must carry the true calls as well as the model's
  task automatic test_noise_free();
    start_case("noise_free");
    load_truth();
    if (load_errors != 0) begin
      finish_run();
    end
    send_case();
    source_enable = 1'b1;
    drain();
    if (truth_checks != well_count) begin
      fail($sformatf("%0d of %0d records checked against the true calls", truth_checks, well_count));
    end
  endtask

  task automatic test_edge();
    start_case("engine_edge");
    send_case();
    send(0, 1);
    send(well_count - 1, 1);
    source_enable = 1'b1;
    drain();

    // Metrics clamped at their ceiling
    start_case("metric_ceiling");
    send_case();
    drain();
  endtask

  // The well packets of the malformed cluster case as an engine sees them when its own source cuts
  // them short or runs them long, with gaps and a slow call port. The last packet is short too, so
  // the port stays idle while the engine fills its missing beats.
  task automatic test_short();
    int variant;
    start_case("cluster_malformed");
    for (int well = 0; well < well_count; well++) begin
      if (packet_length(well) < WELL_BEATS) begin
        variant = 2;
      end else if (packet_length(well) > WELL_BEATS) begin
        variant = 1;
      end else begin
        variant = 0;
      end
      send(well, variant);
    end
    send(0, 2);
    gap_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    source_enable = 1'b1;
    drain();
  endtask

  task automatic test_backpressure();
    start_case("engine_smoke");
    send_case();
    send_case();
    gap_percent = 30;
    ready_mode = READY_LOW;
    source_enable = 1'b1;

    // Held low while two wells finish behind it
    wait_cycles(9000);
    ready_mode = READY_TOGGLE;
    while (records_done < 2) begin
      @(negedge clk);
    end

    // Held low in the middle of a record
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    while (record_beat < 150) begin
      @(negedge clk);
    end
    ready_mode = READY_LOW;
    wait_cycles(2500);
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    while (records_done < 5) begin
      @(negedge clk);
    end
    ready_mode = READY_TOGGLE;
    gap_percent = 70;
    drain();
  endtask

  task automatic test_reset();
    int mark;
    start_case("engine_smoke");
    for (int round = 0; round < 4; round++) begin
      send_case();
    end
    gap_percent = random_range(0, 20);
    ready_mode = READY_RANDOM;
    ready_percent = random_range(40, 100);
    source_enable = 1'b1;

    // In the middle of a load
    while (reset_left > 0) begin
      @(negedge clk);
    end
    wait_cycles(random_range(3, 120));
    reset_pulse();

    // In the middle of a search, with a second well loading
    mark = wells_taken;
    while (wells_taken == mark) begin
      @(negedge clk);
    end
    wait_cycles(random_range(20, 1500));
    reset_pulse();

    // In the middle of a record
    mark = records_done;
    while (records_done == mark) begin
      @(negedge clk);
    end
    while (record_beat == 0) begin
      @(negedge clk);
    end
    wait_cycles(random_range(0, 200));
    reset_pulse();

    // With a record waiting on a low ready
    mark = wells_taken;
    while (wells_taken == mark) begin
      @(negedge clk);
    end
    ready_mode = READY_LOW;
    while (!call_valid) begin
      @(negedge clk);
    end
    wait_cycles(random_range(1, 400));
    reset_pulse();
    ready_mode = READY_RANDOM;

    // At a random moment
    wait_cycles(random_range(1, 4000));
    reset_pulse();

    // Every later well gives its record
    mark = records_done;
    while (records_done < mark + 4) begin
      @(negedge clk);
    end
    stop_and_drain();
    if (records_done < mark + 4) begin
      fail("too few records after the last reset");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    seed_random(seed);
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("lanes %0d: only 2 and 4 are built", lanes));
      finish_run();
    end
    case (test_name)
      "smoke": watchdog_cycles = 60000;
      "workload": watchdog_cycles = 200000;
      "dr1": watchdog_cycles = 60000;
      "edge": watchdog_cycles = 150000;
      "digits": watchdog_cycles = 60000;
      "short": watchdog_cycles = 60000;
      "backpressure": watchdog_cycles = 120000;
      "reset": watchdog_cycles = 120000;
      "noise_free": watchdog_cycles = 700000 * (4 / lanes);
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    case (test_name)
      "smoke": test_plain("engine_smoke");
      "workload": test_workload();
      "dr1": test_plain("engine_dr1");
      "edge": test_edge();
      "digits": test_plain("engine_digits");
      "short": test_short();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "noise_free": test_noise_free();
      default: ;
    endcase
    finish_run();
  end

endmodule
