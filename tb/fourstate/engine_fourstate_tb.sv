`timescale 1ns/1ps
// Four-state run of one engine: control outputs known from reset to the end of the run
module engine_fourstate_tb;

  localparam int PACKET_BEATS = 131;
  localparam int RECORD_BEATS = 321;
  localparam int MAX_WELLS = 4;
  localparam int RESET_CYCLES = 2;
  localparam int REPORT_LIMIT = 10;

  // The ports are quiet from the second edge with rst_n low, and the engine runs once its own
  // reset register has taken the raised pin at the first edge after it rises.
  localparam int QUIET_EDGE = 2;
  localparam int RUN_EDGE = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        well_valid = 1'b0;
  logic        well_ready;
  logic [63:0] well_data = 'x;
  logic        well_last = 1'bx;
  logic        call_valid;
  logic        call_ready = 1'b0;
  logic [63:0] call_data;
  logic        call_last;
  logic [3:0]  scan_out;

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
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // 1,176 ps
  always #0.588 clk = !clk;

  // Case files
  string case_folder;
  int wells;
  longint cycle_limit;
  logic [64:0] packet_lines [MAX_WELLS * PACKET_BEATS];
  logic [63:0] record_lines [MAX_WELLS * RECORD_BEATS];

  function automatic integer open_case_file(string name);
    integer file;
    file = $fopen({case_folder, "/", name}, "r");
    if (file == 0) begin
      $display("FOURSTATE FAIL engine: cannot open %s/%s", case_folder, name);
      $finish;
    end
    return file;
  endfunction

  // Next data line of a case file; the generator's comment line is skipped
  function automatic logic [64:0] next_word(integer file);
    string line;
    logic [64:0] word;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%h", word) == 1) begin
        return word;
      end
    end
    $display("FOURSTATE FAIL engine: %s has too few lines for %0d wells", case_folder, wells);
    $finish;
    return 'x;
  endfunction

  // Unknown-value checks. The edge counters hold the number of earlier edges since the pin moved.
  bit reset_fell = 1'b0;
  bit reset_rose = 1'b0;
  int reset_edges = 0;
  int run_edges = 0;
  longint cycle = 0;
  longint checked_edges = 0;
  int unknowns = 0;
  int mismatches = 0;

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("FAIL %s unknown at cycle %0d (%0.3f ns): %h", name, cycle, $realtime, value);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_fell) begin
      reset_edges <= reset_edges + 1;
    end
    if (reset_rose) begin
      run_edges <= run_edges + 1;
    end
    if (reset_edges >= QUIET_EDGE) begin
      checked_edges <= checked_edges + 1;
      expect_known("well_ready", well_ready);
      expect_known("call_valid", call_valid);
      if (call_valid === 1'b1) begin
        expect_known("call_data", call_data);
      end
    end
    // call_last comes from an unreset data register that fills from the idle result buffer, so it
    // is checked once the engine runs.
    if (run_edges >= RUN_EDGE) begin
      expect_known("call_last", call_last);
    end
  end

  // Well source. Data and last are unknown whenever valid is low.
  bit source_on = 1'b0;
  int beats_sent = 0;

  always @(posedge clk) begin
    int next;
    next = beats_sent;
    if (well_valid && well_ready) begin
      next = beats_sent + 1;
    end
    beats_sent <= next;
    if (source_on && next < wells * PACKET_BEATS) begin
      well_valid <= 1'b1;
      {well_last, well_data} <= packet_lines[next];
    end else begin
      well_valid <= 1'b0;
      {well_last, well_data} <= 'x;
    end
  end

  // Record sink, ready low one cycle in four
  int beats_taken = 0;

  always @(posedge clk) begin
    int well;
    int beat;
    logic [63:0] expected;
    if (call_valid === 1'b1 && call_ready) begin
      well = beats_taken / RECORD_BEATS;
      beat = beats_taken % RECORD_BEATS;
      expected = record_lines[beats_taken];
      if (call_data !== expected || call_last !== (beat == RECORD_BEATS - 1)) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("FAIL record %0d beat %0d: %h last %b, expected %h", well, beat, call_data, call_last, expected);
        end
      end
      beats_taken <= beats_taken + 1;
    end
    call_ready <= source_on && (cycle % 4 != 3);
  end

  // Sequence
  initial begin
    integer packet_file;
    integer record_file;
    logic [64:0] word;

    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/engine_smoke";
    end
    if (!$value$plusargs("wells=%d", wells)) begin
      wells = 3;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 20000;
    end
    if (wells < 1 || wells > MAX_WELLS) begin
      $display("FOURSTATE FAIL engine: %0d wells asked, 1 to %0d allowed", wells, MAX_WELLS);
      $finish;
    end

    packet_file = open_case_file("engine.hex");
    for (int line = 0; line < wells * PACKET_BEATS; line++) begin
      packet_lines[line] = next_word(packet_file);
    end
    $fclose(packet_file);
    record_file = open_case_file("records.hex");
    for (int line = 0; line < wells * RECORD_BEATS; line++) begin
      word = next_word(record_file);
      record_lines[line] = word[63:0];
    end
    $fclose(record_file);

    // A few cycles from unknown registers with the reset pin high, then the shortest reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b0;
    reset_fell <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    reset_rose <= 1'b1;
    source_on <= 1'b1;

    wait (beats_taken == wells * RECORD_BEATS || cycle >= cycle_limit);
    repeat (20) @(posedge clk);

    $display("engine: case %s, %0d wells, %0d records, %0d edges checked, %0d unknown, %0d record mismatches",
             case_folder, wells, beats_taken / RECORD_BEATS, checked_edges, unknowns, mismatches);
    if (beats_taken != wells * RECORD_BEATS) begin
      $display("FOURSTATE FAIL engine: %0d of %0d record beats by cycle %0d", beats_taken, wells * RECORD_BEATS,
               cycle_limit);
    end else if (unknowns != 0 || mismatches != 0) begin
      $display("FOURSTATE FAIL engine");
    end else begin
      $display("FOURSTATE PASS engine");
    end
    $finish;
  end

endmodule
