`timescale 1ns/1ps
// Cluster testbench: streams, registers, counters and resets of bc_cluster
module cluster_tb;
  import bc_tb_pkg::*;

  localparam int ENGINES = 8;
  localparam int ENGINE_ROOM = 2;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int AXIL_RESET_CYCLES = 6;
  localparam int DISPATCH_GUARD = 64;
  localparam int APPLY_WINDOW = 6;
  localparam int MAX_FAILURES = 20;
  localparam int MAX_TRIALS = 16;
  localparam int AXIL_TIMEOUT = 200;
  // BUSY has no stated latency, so a STATUS read is held to it only once the state at the ports
  // has stood this many cycles
  localparam int BUSY_SETTLE = 16;
  // The loader waits only while the search reads the flow-vector buffer, longest at the end of a
  // search (128 cycles of filled flows); the runs see about 250 cycles at most.
  localparam int PACKET_STALL_LIMIT = 1000;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FLOW_ORDER_LO = 8'h08;
  localparam logic [7:0] ADDR_FLOW_ORDER_HI = 8'h0C;
  localparam logic [7:0] ADDR_CARRY_FWD = 8'h10;
  localparam logic [7:0] ADDR_INCOMPLETE = 8'h14;
  localparam logic [7:0] ADDR_METRIC_BIAS = 8'h18;
  localparam logic [7:0] ADDR_EXT_BUDGET = 8'h1C;
  localparam logic [7:0] ADDR_WELLS_IN = 8'h20;
  localparam logic [7:0] ADDR_WELLS_OUT = 8'h24;
  localparam logic [7:0] ADDR_ERRORS = 8'h28;
  localparam logic [7:0] ADDR_ID = 8'h2C;
  localparam logic [31:0] BLOCK_ID = 32'h4243_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_TOGGLE,
    READY_RANDOM
  } ready_mode_t;

  // A packet queued on the well port
  typedef struct {
    int well;
    int length;
    logic [15:0] id;
    longint hold_until;
    int trial;
    int pause_beat;
  } packet_t;

  // A well whose header the cluster took
  typedef struct {
    int well;
    int length;
    logic [15:0] id;
    params_t older;
    params_t newer;
    int choices;
    int engine;
    longint header_cycle;
    int trial;
  } sent_t;

  // Clocks and ports
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  longint cycle = 0;

  logic s_axis_well_tvalid = 1'b0;
  logic s_axis_well_tready;
  logic [63:0] s_axis_well_tdata = '0;
  logic s_axis_well_tlast = 1'b0;
  logic m_axis_call_tvalid;
  logic m_axis_call_tready = 1'b0;
  logic [63:0] m_axis_call_tdata;
  logic m_axis_call_tlast;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  bc_cluster dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .axil_rst_n         (axil_rst_n),
    .s_axis_well_tvalid (s_axis_well_tvalid),
    .s_axis_well_tready (s_axis_well_tready),
    .s_axis_well_tdata  (s_axis_well_tdata),
    .s_axis_well_tlast  (s_axis_well_tlast),
    .m_axis_call_tvalid (m_axis_call_tvalid),
    .m_axis_call_tready (m_axis_call_tready),
    .m_axis_call_tdata  (m_axis_call_tdata),
    .m_axis_call_tlast  (m_axis_call_tlast),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Both clocks from one process, so every second clk rising edge is an axil_clk rising edge
  // (the even cycles).
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run control, written by the sequence at falling clk edges
  string test_name = "smoke";
  int seed = 1;
  longint watchdog_cycles = 100000;
  bit finished = 1'b0;
  bit source_enable = 1'b0;
  int gap_percent = 0;
  int header_phase = -1;
  int tlast_phase = -1;
  int record_phase = -1;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit core_reset_request = 1'b0;
  bit axil_reset_request = 1'b0;
  bit measure_intervals = 1'b0;
  bit pause_release = 1'b0;

  // Well source
  packet_t packets [$];
  int source_beat = 0;
  int headers_taken = 0;
  int trial_count = 0;
  longint trial_header [MAX_TRIALS];
  longint trial_apply [MAX_TRIALS];
  longint trial_start [MAX_TRIALS];
  int trial_result [MAX_TRIALS];

  // Wells in the cluster and the dispatch bookkeeping
  sent_t sent [$];
  int room [ENGINES];
  int engine_wells [ENGINES][$];
  longint last_record_end = -1000;
  longint engine_last_header [ENGINES];
  longint engine_first_header [ENGINES];
  int engine_intervals [ENGINES];
  longint largest_interval = 0;
  int engine_records [ENGINES];
  int truth_checks = 0;

  // STATUS.BUSY as the ports show it: a packet between its header and its TLAST, or a well whose
  // record has not left
  bit busy = 1'b0;
  longint busy_changed_at = 0;
  bit read_busy = 1'b0;
  bit read_busy_settled = 1'b0;

  // Back-pressure inside a packet whose header was taken
  int packet_stall = 0;
  int largest_stall = 0;

  // Parameter sets of the case that each engine received
  int unsigned engine_sets [ENGINES];

  // Idle values on the well port. A private generator keeps the sequence's own draws unchanged.
  logic [63:0] idle_state = 64'h6A09_E667_F3BC_C908;

  function automatic logic [64:0] idle_beat();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 7;
    idle_state ^= idle_state << 17;
    return {idle_state[63] ^ idle_state[0], idle_state};
  endfunction

  // Records
  record_t record_buffer;
  int record_beat = 0;
  int record_entry = -1;
  bit record_junk = 1'b0;
  int records_done = 0;
  bit hold_check = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  // Events counted by the cluster, since the last core reset
  longint events_in [$];
  longint events_out [$];
  longint events_error_early [$];
  longint events_error_late [$];
  int phase_in [2];
  int phase_out [2];
  int phase_error [2];

  // Register model, updated from the write handshakes seen on the port
  params_t shadow = DEFAULT_PARAMS;
  params_t active_older = DEFAULT_PARAMS;
  params_t active_newer = DEFAULT_PARAMS;
  longint change_at = -1000;
  bit change_strict = 1'b1;
  bit enable = 1'b0;
  longint enable_off_since = -1000;
  longint enable_on_at = -1000;
  bit aw_seen = 1'b0;
  bit w_seen = 1'b0;
  logic [7:0] seen_addr = '0;
  logic [31:0] seen_data = '0;
  logic [3:0] seen_strb = '0;
  longint last_write_cycle = -1;

  // Reset windows
  int core_reset_left = CORE_RESET_CYCLES;
  int axil_reset_left = AXIL_RESET_CYCLES;
  longint core_reset_start = -1;
  longint axil_reset_start = -1;
  longint ignore_calls_until = 4;
  int core_resets = 0;
  int axil_resets = 0;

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

  // Reset windows in clk cycles. A pin that falls after edge k reaches the logic through a
  // two-flop synchronizer and a register stage, so the core outputs must be low from edge k + 5 and
  // the AXI4-Lite outputs from the third axil_clk edge after the pin falls, until two sampling
  // edges after the pin rises.
  function automatic longint next_axil_edge(longint at_cycle);
    return (at_cycle % 2 == 0) ? at_cycle + 2 : at_cycle + 1;
  endfunction

  function automatic bit in_core_window(longint at_cycle);
    return at_cycle >= core_reset_start + 5 && at_cycle <= core_reset_start + CORE_RESET_CYCLES + 3;
  endfunction

  function automatic bit in_axil_window(longint at_cycle);
    return at_cycle >= next_axil_edge(axil_reset_start) + 6
           && at_cycle <= next_axil_edge(axil_reset_start + AXIL_RESET_CYCLES) + 4;
  endfunction

  // Packets on the well port
  function automatic logic [64:0] source_data(packet_t packet, int beat);
    logic [63:0] data;
    if (beat == 0) begin
      data = {well_beat(packet.well, 0)[63:16], packet.id};
    end else if (beat < well_beat_count(packet.well)) begin
      data = well_beat(packet.well, beat)[63:0];
    end else begin
      data = 64'hE0E0_0000_0000_0000 | 64'(beat);
    end
    return {beat == packet.length - 1, data};
  endfunction

  function automatic logic [1:0] packet_flags(int length);
    return {length > WELL_BEATS, length < WELL_BEATS};
  endfunction

  // Parameter sets that a header taken at this edge may have captured
  function automatic void header_params(longint at_cycle, output params_t older, output params_t newer,
                                        output int choices);
    if (at_cycle < change_at) begin
      older = active_older;
      newer = active_older;
      choices = 1;
    end else if (!change_strict && at_cycle <= change_at + APPLY_WINDOW) begin
      older = active_older;
      newer = active_newer;
      choices = 2;
    end else begin
      older = active_newer;
      newer = active_newer;
      choices = 1;
    end
  endfunction

  // Write handshake seen on the port
  function automatic void register_write(logic [7:0] address, logic [31:0] data, logic [3:0] strb, longint at_cycle);
    logic [31:0] mask;
    logic [31:0] value;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    last_write_cycle = at_cycle;
    case ({address[7:2], 2'b00})
      ADDR_CTRL: begin
        if (strb[0]) begin
          if (data[1]) begin
            active_older = active_newer;
            active_newer = shadow;
            change_at = at_cycle;
            change_strict = data[0] && !enable;
          end
          if (data[0] && !enable) begin
            enable_on_at = at_cycle;
          end
          if (!data[0] && enable) begin
            enable_off_since = at_cycle;
          end
          enable = data[0];
        end
      end
      ADDR_FLOW_ORDER_LO: begin
        value = (shadow.flow_order[31:0] & ~mask) | (data & mask);
        shadow.flow_order[31:0] = value;
      end
      ADDR_FLOW_ORDER_HI: begin
        value = (shadow.flow_order[63:32] & ~mask) | (data & mask);
        shadow.flow_order[63:32] = value;
      end
      ADDR_CARRY_FWD: begin
        value = ({16'h0, shadow.carry_fwd} & ~mask) | (data & mask);
        shadow.carry_fwd = value[15:0];
      end
      ADDR_INCOMPLETE: begin
        value = ({16'h0, shadow.incomplete} & ~mask) | (data & mask);
        shadow.incomplete = value[15:0];
      end
      ADDR_METRIC_BIAS: begin
        value = ({16'h0, shadow.bias} & ~mask) | (data & mask);
        shadow.bias = value[15:0];
      end
      ADDR_EXT_BUDGET: begin
        value = ({16'h0, shadow.budget} & ~mask) | (data & mask);
        shadow.budget = value[15:0];
      end
      default: ;
    endcase
  endfunction

  // Expected read data of a register, with a mask of the bits that the model knows
  function automatic void register_value(logic [7:0] address, output logic [31:0] value, output logic [31:0] known,
                                         output logic [1:0] response);
    known = '1;
    response = OKAY;
    value = '0;
    case ({address[7:2], 2'b00})
      ADDR_CTRL: value = {31'h0, enable};
      ADDR_STATUS: begin
        value = {30'h0, read_busy, enable};
        known = read_busy_settled ? 32'hFFFF_FFFF : 32'hFFFF_FFFD;
      end
      ADDR_FLOW_ORDER_LO: value = shadow.flow_order[31:0];
      ADDR_FLOW_ORDER_HI: value = shadow.flow_order[63:32];
      ADDR_CARRY_FWD: value = {16'h0, shadow.carry_fwd};
      ADDR_INCOMPLETE: value = {16'h0, shadow.incomplete};
      ADDR_METRIC_BIAS: value = {16'h0, shadow.bias};
      ADDR_EXT_BUDGET: value = {16'h0, shadow.budget};
      ADDR_WELLS_IN, ADDR_WELLS_OUT, ADDR_ERRORS: known = '0;
      ADDR_ID: value = BLOCK_ID;
      default: response = SLVERR;
    endcase
  endfunction

  // Dispatch rule: the lowest-numbered engine with the most room
  function automatic int dispatch_choice();
    int best;
    best = 0;
    for (int engine = 1; engine < ENGINES; engine++) begin
      if (room[engine] > room[best]) begin
        best = engine;
      end
    end
    return best;
  endfunction

  function automatic bit engines_full();
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (room[engine] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void clear_dispatch();
    for (int engine = 0; engine < ENGINES; engine++) begin
      room[engine] = ENGINE_ROOM;
      engine_wells[engine].delete();
      engine_last_header[engine] = -1;
      engine_first_header[engine] = -1;
      engine_intervals[engine] = 0;
    end
  endfunction

  // Checks of a finished record
  function automatic void check_record(int entry);
    sent_t well;
    string message;
    string other;
    int beat;
    int second_beat;
    int chosen;
    int wrong;
    signals_t signals;
    params_t expected;
    logic [63:0] saved;

    well = sent[entry];
    signals = packet_signals(well.well, well.length);
    beat = replay_record(record_buffer, signals, well.older, well.id, packet_flags(well.length), message);
    chosen = 0;
    if (beat >= 0 && well.choices == 2) begin
      second_beat = replay_record(record_buffer, signals, well.newer, well.id, packet_flags(well.length), other);
      if (second_beat < 0) begin
        beat = -1;
        chosen = 1;
      end else begin
        message = {message, "; with the newer set: ", other};
      end
    end
    if (beat >= 0) begin
      fail($sformatf("case %s well %0d (id %04h) replay fails at beat %0d: %s", case_name, well.well, well.id, beat,
                     message));
    end
    if (well.trial >= 0) begin
      trial_result[well.trial] = (beat >= 0) ? -1 : chosen;
    end

    // Against the model's record when the well went in as the case has it
    expected = case_params(well_set(well.well));
    if (well.length == packet_length(well.well) && (chosen ? well.newer : well.older) == expected) begin
      saved = record_buffer[0];
      record_buffer[0][15:0] = well_id(well.well);
      beat = compare_record(record_buffer, well.well, message);
      record_buffer[0] = saved;
      if (beat >= 0) begin
        fail($sformatf("case %s well %0d (id %04h) record mismatch at %s", case_name, well.well, well.id, message));
      end
      if (truth_loaded) begin
        wrong = compare_truth(record_buffer, well.well, message);
        if (wrong != 0) begin
          fail($sformatf("case %s well %0d (id %04h) has %0d wrong calls, first at %s", case_name, well.well, well.id,
                         wrong, message));
        end
        truth_checks++;
      end
    end
  endfunction

  // Port process: reset pins, well source, call sink and their checks
  always @(posedge clk) begin
    bit well_taken;
    bit call_taken;
    bit next_valid;
    bit allowed;
    bit ready;
    int engine;
    sent_t well;
    packet_t packet;
    logic [64:0] beat;
    logic [64:0] idle;
    params_t older;
    params_t newer;
    int choices;

    well_taken = s_axis_well_tvalid && s_axis_well_tready;
    call_taken = m_axis_call_tvalid && m_axis_call_tready;

    // Outputs held low while a reset acts
    if (in_core_window(cycle)) begin
      if (s_axis_well_tready) begin
        fail($sformatf("s_axis_well_tready high %0d cycles after rst_n fell", cycle - core_reset_start));
      end
      if (m_axis_call_tvalid) begin
        fail($sformatf("m_axis_call_tvalid high %0d cycles after rst_n fell", cycle - core_reset_start));
      end
    end

    // Register writes, seen at the axil_clk edges
    if (cycle % 2 == 0 && !in_axil_window(cycle) && axil_rst_n) begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_seen = 1'b1;
        seen_addr = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_seen = 1'b1;
        seen_data = s_axil_wdata;
        seen_strb = s_axil_wstrb;
      end
      if (aw_seen && w_seen) begin
        register_write(seen_addr, seen_data, seen_strb, cycle);
        aw_seen = 1'b0;
        w_seen = 1'b0;
      end
    end

    // A beat offered on the call port stays until taken
    if (hold_check && rst_n && cycle > ignore_calls_until) begin
      if (!m_axis_call_tvalid || m_axis_call_tdata !== held_data || m_axis_call_tlast !== held_last) begin
        fail("m_axis_call changed a beat before it was taken");
      end
    end
    hold_check = m_axis_call_tvalid && !m_axis_call_tready && rst_n && cycle > ignore_calls_until;
    held_data = m_axis_call_tdata;
    held_last = m_axis_call_tlast;

    // Record beats
    if (call_taken && cycle > ignore_calls_until) begin
      if (record_beat == 0) begin
        record_entry = -1;
        record_junk = 1'b0;
        for (int index = 0; index < sent.size(); index++) begin
          if (sent[index].id == m_axis_call_tdata[15:0]) begin
            record_entry = index;
            break;
          end
        end
        if (record_entry < 0) begin
          fail($sformatf("record header %016h names no well in the cluster", m_axis_call_tdata));
          record_junk = 1'b1;
        end else begin
          engine = sent[record_entry].engine;
          if (engine_wells[engine].size() == 0 || engine_wells[engine][0] != sent[record_entry].header_cycle) begin
            fail($sformatf("record of well id %04h out of order for engine %0d under the dispatch rule",
                           sent[record_entry].id, engine));
          end
          if (measure_intervals) begin
            if (engine_first_header[engine] < 0) begin
              engine_first_header[engine] = cycle;
            end else begin
              engine_intervals[engine]++;
              if (cycle - engine_last_header[engine] > largest_interval) begin
                largest_interval = cycle - engine_last_header[engine];
              end
            end
          end
          engine_last_header[engine] = cycle;
        end
      end
      if (record_beat < RECORD_BEATS) begin
        record_buffer[record_beat] = m_axis_call_tdata;
      end
      if (m_axis_call_tlast != (record_beat == RECORD_BEATS - 1) && !record_junk) begin
        fail($sformatf("m_axis_call_tlast is %0d on record beat %0d of well id %04h", m_axis_call_tlast, record_beat,
                       record_buffer[0][15:0]));
      end
      record_beat++;
      if (m_axis_call_tlast || (record_beat == RECORD_BEATS && !record_junk)) begin
        if (record_entry >= 0) begin
          if (record_beat == RECORD_BEATS) begin
            check_record(record_entry);
          end
          engine = sent[record_entry].engine;
          room[engine]++;
          engine_records[engine]++;
          if (engine_wells[engine].size() != 0) begin
            void'(engine_wells[engine].pop_front());
          end
          sent.delete(record_entry);
        end
        record_beat = 0;
        record_entry = -1;
        record_junk = 1'b0;
        records_done++;
        last_record_end = cycle;
        if (m_axis_call_tlast) begin
          events_out.push_back(cycle);
          phase_out[cycle % 2]++;
        end
      end
    end

    // An engine loads a well while it searches another, so a packet, once its header is taken, is
    // never held up for long
    if (s_axis_well_tvalid && !s_axis_well_tready && source_beat != 0 && rst_n && !in_core_window(cycle)) begin
      packet_stall++;
      if (packet_stall > largest_stall) begin
        largest_stall = packet_stall;
      end
      if (packet_stall == PACKET_STALL_LIMIT) begin
        fail($sformatf("well id %04h held up for %0d cycles after its header was taken", packets[0].id,
                       PACKET_STALL_LIMIT));
      end
    end

    // Well beats
    if (well_taken) begin
      packet = packets[0];
      if (source_beat == 0) begin
        packet_stall = 0;
        header_params(cycle, older, newer, choices);
        if (!enable && cycle >= enable_off_since + 2) begin
          fail($sformatf("header of well id %04h taken %0d cycles after ENABLE cleared", packet.id,
                         cycle - enable_off_since));
        end
        if (enable && cycle <= enable_on_at) begin
          fail($sformatf("header of well id %04h taken in the cycle that set ENABLE", packet.id));
        end
        if (engines_full()) begin
          fail($sformatf("header of well id %04h taken while every engine holds two wells", packet.id));
        end
        engine = dispatch_choice();
        engine_sets[engine] |= 1 << well_set(packet.well);
        room[engine]--;
        engine_wells[engine].push_back(cycle);
        well.well = packet.well;
        well.length = packet.length;
        well.id = packet.id;
        well.older = older;
        well.newer = newer;
        well.choices = choices;
        well.engine = engine;
        well.header_cycle = cycle;
        well.trial = packet.trial;
        sent.push_back(well);
        if (packet.trial >= 0) begin
          trial_header[packet.trial] = cycle;
        end
        headers_taken++;
        events_in.push_back(cycle);
        phase_in[cycle % 2]++;
      end
      if (source_beat == WELL_BEATS - 1 && packet.length > WELL_BEATS) begin
        events_error_early.push_back(cycle);
      end
      source_beat++;
      if (source_beat == packet.length) begin
        if (packet.length != WELL_BEATS) begin
          if (packet.length < WELL_BEATS) begin
            events_error_early.push_back(cycle);
          end
          events_error_late.push_back(cycle);
          phase_error[cycle % 2]++;
        end
        void'(packets.pop_front());
        source_beat = 0;
      end
    end

    // Core reset pin
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_n <= 1'b0;
      core_reset_left = CORE_RESET_CYCLES;
      core_reset_start = cycle;
      ignore_calls_until = cycle + 4;
      sent.delete();
      clear_dispatch();
      record_beat = 0;
      record_entry = -1;
      record_junk = 1'b0;
      hold_check = 1'b0;
      source_beat = 0;
      last_record_end = -1000;
      events_in.delete();
      events_out.delete();
      events_error_early.delete();
      events_error_late.delete();
      core_resets++;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
      end
    end

    // AXI4-Lite reset pin. ENABLE clears at the third axil_clk edge after the pin falls, so a header
    // may still be taken in the clk cycle after; the active set returns to its defaults one
    // axil_clk cycle later.
    if (axil_reset_request) begin
      axil_reset_request = 1'b0;
      axil_rst_n <= 1'b0;
      axil_reset_left = AXIL_RESET_CYCLES;
      axil_reset_start = cycle;
      if (enable) begin
        enable_off_since = next_axil_edge(cycle) + 4;
      end
      enable = 1'b0;
      active_older = active_newer;
      active_newer = DEFAULT_PARAMS;
      change_at = next_axil_edge(cycle) + 6;
      change_strict = 1'b1;
      shadow = DEFAULT_PARAMS;
      aw_seen = 1'b0;
      w_seen = 1'b0;
      axil_resets++;
    end else if (axil_reset_left > 0) begin
      axil_reset_left--;
      if (axil_reset_left == 0) begin
        axil_rst_n <= 1'b1;
      end
    end

    // Well source; after a core reset the first header is offered in the cycle the reset ends. Data
    // and last carry random values whenever valid is low.
    idle = idle_beat();
    if (core_reset_left > 0) begin
      s_axis_well_tvalid <= 1'b0;
      s_axis_well_tdata <= idle[63:0];
      s_axis_well_tlast <= idle[64];
      next_valid = 1'b0;
    end else if (!s_axis_well_tvalid || well_taken || !rst_n) begin
      next_valid = 1'b0;
      if (packets.size() > 0) begin
        packet = packets[0];
        if (source_beat == 0) begin
          allowed = source_enable && cycle >= packet.hold_until && cycle >= last_record_end + DISPATCH_GUARD
                    && (header_phase < 0 || (cycle + 1) % 2 == header_phase);
        end else if (source_beat == packet.pause_beat && !pause_release) begin
          allowed = 1'b0;
        end else if (source_beat == packet.length - 1 && packet.length != WELL_BEATS) begin
          allowed = tlast_phase < 0 || (cycle + 1) % 2 == tlast_phase;
        end else begin
          allowed = 1'b1;
        end
        if (allowed && (gap_percent == 0 || random_range(0, 99) >= gap_percent)) begin
          beat = source_data(packet, source_beat);
          s_axis_well_tdata <= beat[63:0];
          s_axis_well_tlast <= beat[64];
          next_valid = 1'b1;
        end
      end
      if (!next_valid) begin
        s_axis_well_tdata <= idle[63:0];
        s_axis_well_tlast <= idle[64];
      end
      s_axis_well_tvalid <= next_valid;
    end else begin
      next_valid = 1'b1;
    end

    // Call port ready. The last beat of a record waits while a header is on the well port and
    // some engine has room, so that no room comes back between the offer of a header and its
    // acceptance, and the dispatch bookkeeping stays exact.
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_TOGGLE: ready = !m_axis_call_tready;
      default: ready = random_range(0, 99) < ready_percent;
    endcase
    if (record_beat == RECORD_BEATS - 1) begin
      if (next_valid && source_beat == 0 && !engines_full()) begin
        ready = 1'b0;
      end
      if (record_phase >= 0 && (cycle + 1) % 2 != record_phase) begin
        ready = 1'b0;
      end
    end
    m_axis_call_tready <= ready;

    if (busy != (source_beat != 0 || sent.size() != 0)) begin
      busy = !busy;
      busy_changed_at = cycle;
    end

    // Watchdog
    if (cycle >= watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: %0d cycles, %0d packets queued, %0d wells in the cluster, %0d records", cycle,
                     packets.size(), sent.size(), records_done));
      finish_run();
    end

    cycle <= cycle + 1;
  end

  // AXI4-Lite port checks
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;

  always @(posedge axil_clk) begin
    if (in_axil_window(cycle)) begin
      if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
        fail($sformatf("AXI4-Lite ready or valid high %0d cycles after axil_rst_n fell", cycle - axil_reset_start));
      end
    end
    if (axil_rst_n && !in_axil_window(cycle)) begin
      if (b_hold && (!s_axil_bvalid || s_axil_bresp !== b_held)) begin
        fail("write response withdrawn or changed before it was taken");
      end
      if (r_hold && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held)) begin
        fail("read data withdrawn or changed before it was taken");
      end
      if (s_axil_awvalid && s_axil_awready && s_axil_bvalid && !s_axil_bready) begin
        fail("write address taken while a write response waits");
      end
      if (s_axil_arvalid && s_axil_arready && s_axil_rvalid && !s_axil_rready) begin
        fail("read address taken while read data waits");
      end
      if (s_axil_awready != s_axil_wready) begin
        fail("s_axil_awready and s_axil_wready differ");
      end
      b_hold = s_axil_bvalid && !s_axil_bready;
      r_hold = s_axil_rvalid && !s_axil_rready;
    end else begin
      b_hold = 1'b0;
      r_hold = 1'b0;
    end
    b_held = s_axil_bresp;
    r_held = {s_axil_rresp, s_axil_rdata};
  end

  // AXI4-Lite master. A task that waits on a clock edge in Verilator resumes after the design's
  // registers have updated, so the master samples the port at the falling clk edge before each
  // axil_clk rising edge and drives it, with blocking assignments, at the falling edge after. Each access starts when called
  // and ends early, with ok clear, when the AXI4-Lite reset pin falls, because the reset loses a
  // pending response.
  task automatic before_axil_edge(inout longint last);
    if (clk || cycle % 2 != 0 || cycle == last) begin
      @(negedge clk);
      while (cycle % 2 != 0) begin
        @(negedge clk);
      end
    end
    last = cycle;
  endtask

  task automatic after_axil_edge();
    @(negedge clk);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] response, output bit ok, input int aw_delay = 0,
                            input int w_delay = 0, input int b_delay = 0);
    int resets;
    int step;
    int waited;
    longint sampled;
    bit aw_done;
    bit w_done;
    bit done;
    resets = axil_resets;
    sampled = -1;
    aw_done = 1'b0;
    w_done = 1'b0;
    ok = 1'b0;
    response = 2'bxx;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    step = 0;
    s_axil_awvalid = (aw_delay == 0);
    s_axil_wvalid = (w_delay == 0);
    waited = 0;
    while (!(aw_done && w_done)) begin
      before_axil_edge(sampled);
      if (waited++ == AXIL_TIMEOUT) begin
        fail($sformatf("write of %02h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      if (axil_resets != resets || !axil_rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1'b1;
      end
      after_axil_edge();
      step++;
      s_axil_awvalid = !aw_done && step >= aw_delay;
      s_axil_wvalid = !w_done && step >= w_delay;
    end
    step = 0;
    s_axil_bready = (b_delay == 0);
    done = 1'b0;
    waited = 0;
    while (!done) begin
      before_axil_edge(sampled);
      if (axil_resets != resets || !axil_rst_n) begin
        s_axil_bready = 1'b0;
        return;
      end
      if (waited++ == AXIL_TIMEOUT) begin
        fail($sformatf("write of %02h taken but never answered", address));
        s_axil_bready = 1'b0;
        return;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        done = 1'b1;
      end
      after_axil_edge();
      step++;
      s_axil_bready = !done && step >= b_delay;
    end
    ok = 1'b1;
  endtask

  longint read_address_cycle = 0;
  longint read_data_cycle = 0;

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit ok, input int r_delay = 0);
    int resets;
    int step;
    int waited;
    longint sampled;
    bit done;
    resets = axil_resets;
    sampled = -1;
    ok = 1'b0;
    data = 'x;
    response = 2'bxx;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    done = 1'b0;
    waited = 0;
    while (!done) begin
      before_axil_edge(sampled);
      if (axil_resets != resets || !axil_rst_n) begin
        s_axil_arvalid = 1'b0;
        return;
      end
      if (waited++ == AXIL_TIMEOUT) begin
        fail($sformatf("read of %02h not taken", address));
        s_axil_arvalid = 1'b0;
        return;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_cycle = cycle;
        read_busy = busy;
        read_busy_settled = cycle - busy_changed_at >= BUSY_SETTLE;
        done = 1'b1;
      end
      after_axil_edge();
    end
    s_axil_arvalid = 1'b0;
    step = 0;
    s_axil_rready = (r_delay == 0);
    done = 1'b0;
    waited = 0;
    while (!done) begin
      before_axil_edge(sampled);
      if (axil_resets != resets || !axil_rst_n) begin
        s_axil_rready = 1'b0;
        return;
      end
      if (waited++ == AXIL_TIMEOUT) begin
        fail($sformatf("read of %02h taken but never answered", address));
        s_axil_rready = 1'b0;
        return;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        read_data_cycle = cycle;
        done = 1'b1;
      end
      after_axil_edge();
      step++;
      s_axil_rready = !done && step >= r_delay;
    end
    ok = 1'b1;
  endtask

  // Register access with checks
  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] response;
    logic [1:0] expected;
    logic [31:0] value;
    logic [31:0] known;
    bit ok;
    register_value(address, value, known, expected);
    axil_write(address, data, strb, response, ok);
    if (!ok) begin
      fail($sformatf("write of %02h lost", address));
    end else if (response !== expected) begin
      fail($sformatf("write of %02h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic [1:0] expected;
    logic [31:0] value;
    logic [31:0] known;
    bit ok;
    axil_read(address, data, response, ok);
    register_value(address, value, known, expected);
    if (!ok) begin
      fail($sformatf("read of %02h lost", address));
    end else begin
      if (response !== expected) begin
        fail($sformatf("read of %02h answered %0d, expected %0d", address, response, expected));
      end
      if ((data & known) !== (value & known)) begin
        fail($sformatf("read of %02h gave %08h, expected %08h", address, data, value));
      end
    end
  endtask

  task automatic check_register(logic [7:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  task automatic program_set(params_t set);
    write_register(ADDR_FLOW_ORDER_LO, set.flow_order[31:0]);
    write_register(ADDR_FLOW_ORDER_HI, set.flow_order[63:32]);
    write_register(ADDR_CARRY_FWD, {16'h0, set.carry_fwd});
    write_register(ADDR_INCOMPLETE, {16'h0, set.incomplete});
    write_register(ADDR_METRIC_BIAS, {16'h0, set.bias});
    write_register(ADDR_EXT_BUDGET, {16'h0, set.budget});
  endtask

  task automatic apply_set(params_t set);
    program_set(set);
    write_register(ADDR_CTRL, 32'h3);
    wait_cycles(2 * APPLY_WINDOW);
  endtask

  // Events counted since the last core reset, up to an edge
  function automatic int events_until(ref longint events [$], input longint at_cycle);
    int count;
    count = 0;
    foreach (events[index]) begin
      if (events[index] <= at_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // Counter read against the events around it; the read may see any count between the events
  // well before its address and those up to its data
  task automatic check_counter(logic [7:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    int resets;
    int low;
    int high;
    resets = core_resets;
    axil_read(address, data, response, ok);
    if (!ok || core_resets != resets || in_core_window(cycle)) begin
      return;
    end
    case (address)
      ADDR_WELLS_IN: begin
        low = events_until(events_in, read_address_cycle - 16);
        high = events_until(events_in, read_data_cycle);
      end
      ADDR_WELLS_OUT: begin
        low = events_until(events_out, read_address_cycle - 16);
        high = events_until(events_out, read_data_cycle);
      end
      default: begin
        low = events_until(events_error_late, read_address_cycle - 16);
        high = events_until(events_error_early, read_data_cycle);
      end
    endcase
    if (response !== OKAY || int'(data) < low || int'(data) > high) begin
      fail($sformatf("counter %02h reads %0d (response %0d), events give %0d to %0d", address, data, response, low,
                     high));
    end
  endtask

  task automatic check_counters();
    check_counter(ADDR_WELLS_IN);
    check_counter(ADDR_WELLS_OUT);
    check_counter(ADDR_ERRORS);
  endtask

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic packet_t make_packet(int well, int length, logic [15:0] id, longint hold_until = 0,
                                          int trial = -1, int pause_beat = -1);
    packet_t packet;
    packet.well = well;
    packet.length = length;
    packet.id = id;
    packet.hold_until = hold_until;
    packet.trial = trial;
    packet.pause_beat = pause_beat;
    return packet;
  endfunction

  task automatic send(int well);
    packets.push_back(make_packet(well, packet_length(well), well_id(well)));
  endtask

  task automatic wait_source_idle();
    while (packets.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained();
    while (packets.size() != 0 || sent.size() != 0 || record_beat != 0) begin
      @(negedge clk);
    end
  endtask

  // Send the case's wells, applying each well's parameter set before its header
  task automatic send_case_wells(int first = 0, int last = -1);
    if (last < 0) begin
      last = well_count - 1;
    end
    for (int well = first; well <= last; well++) begin
      if (case_params(well_set(well)) != active_newer || !enable) begin
        wait_source_idle();
        apply_set(case_params(well_set(well)));
      end
      send(well);
    end
  endtask

  task automatic check_status_idle();
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[1]) begin
      fail("STATUS.BUSY set with no well in the cluster");
    end
  endtask

  task automatic check_counts_exact();
    logic [31:0] data;
    read_register(ADDR_WELLS_IN, data);
    if (int'(data) != events_in.size()) begin
      fail($sformatf("WELLS_IN reads %0d after %0d headers", data, events_in.size()));
    end
    read_register(ADDR_WELLS_OUT, data);
    if (int'(data) != events_out.size()) begin
      fail($sformatf("WELLS_OUT reads %0d after %0d records", data, events_out.size()));
    end
    read_register(ADDR_ERRORS, data);
    if (int'(data) != events_error_late.size()) begin
      fail($sformatf("ERRORS reads %0d after %0d malformed packets", data, events_error_late.size()));
    end
  endtask

  // Reset pins, started in the clk cycle of the chosen phase (0: the cycle that an axil_clk rising
  // edge starts)
  task automatic reset_pins(bit core, bit axil, int phase);
    while (cycle % 2 != phase) begin
      @(negedge clk);
    end
    core_reset_request = core;
    axil_reset_request = axil;
    @(negedge clk);
    while (core_reset_left > 0 || axil_reset_left > 0) begin
      @(negedge clk);
    end
  endtask

  function automatic void finish_run();
    finished = 1'b1;
    if (load_errors != 0 && failures == 0) begin
      fail("case files could not be read");
    end
    $display("%s: %0d headers, %0d records, %0d core and %0d AXI4-Lite resets, %0d cycles", test_name, headers_taken,
             records_done, core_resets, axil_resets, cycle);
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
    int length;
    for (int well = 0; well < well_count; well++) begin
      length = packet_length(well);
      if (length != well_beat_count(well)) begin
        fail($sformatf("case %s well %0d: TLAST on beat %0d of %0d", case_name, well, length - 1,
                       well_beat_count(well)));
      end
      if (packet_flags(length) != well_flags(well)[1:0]) begin
        fail($sformatf("case %s well %0d: flags %02h for a packet of %0d beats", case_name, well, well_flags(well),
                       length));
      end
      for (int flow = 0; flow < FLOWS; flow += 4) begin
        if (engine_beat(well, 2 + flow / 4)[63:0] != {packet_signals(well, length)[flow + 3],
            packet_signals(well, length)[flow + 2], packet_signals(well, length)[flow + 1],
            packet_signals(well, length)[flow]}) begin
          fail($sformatf("case %s well %0d: engine packet differs from the well packet at flow %0d", case_name, well,
                         flow));
          break;
        end
      end
      beat = replay_record(expected_record(well), packet_signals(well, length), case_params(well_set(well)),
                           well_id(well), packet_flags(length), message);
      if (beat >= 0) begin
        fail($sformatf("case %s well %0d: the expected record fails the replay at beat %0d: %s", case_name, well,
                       beat, message));
      end
    end
  endtask

  task automatic start_case(string name);
    load_case(name);
    if (load_errors != 0) begin
      finish_run();
    end
    check_case();
  endtask

  // Tests
  task automatic test_smoke();
    logic [31:0] data;
    start_case("cluster_smoke");
    source_enable = 1'b1;
    send_case_wells();
    while (headers_taken < 3) begin
      @(negedge clk);
    end
    wait_cycles(40);
    read_register(ADDR_STATUS, data);
    if (!data[1]) begin
      fail("STATUS.BUSY clear with wells in the cluster");
    end
    wait_drained();
    wait_cycles(200);
    check_status_idle();
    check_counts_exact();
  endtask

  // Record headers of one engine at m_axis_call. A record can wait at the call bus behind records
  // of other engines, so a single interval, and even one engine's mean over a few wells, also holds
  // that wait. The figure is the mean over every engine's intervals from its first record to its
  // last. The bus serves whole records and is never idle while one waits, so the order in which it
  // serves the engines moves the waits between them without changing their sum much.
  task automatic report_intervals(bit figure);
    string means;
    longint span;
    longint spans;
    int intervals;
    spans = 0;
    intervals = 0;
    means = "";
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_intervals[engine] == 0) begin
        fail($sformatf("engine %0d gave %0d records, too few for an interval", engine, engine_records[engine]));
        means = {means, " -"};
      end else begin
        span = engine_last_header[engine] - engine_first_header[engine];
        spans += span;
        intervals += engine_intervals[engine];
        means = {means, $sformatf(" %0d", span / engine_intervals[engine])};
      end
    end
    $display("records per engine: %0d %0d %0d %0d %0d %0d %0d %0d", engine_records[0], engine_records[1],
             engine_records[2], engine_records[3], engine_records[4], engine_records[5], engine_records[6],
             engine_records[7]);
    $display("mean interval per engine:%s", means);
    $display("largest interval between records of one engine: %0d", largest_interval);
    if (figure && intervals > 0) begin
      $display("FIGURE well_cycles %0d", spans / intervals);
    end
  endtask

  // The case uses the default set, which the wells get from ENABLE alone after an AXI4-Lite reset
  // that follows a different set. The source leaves a few cycles empty, as a DMA does, and the loads
  // are hidden behind the searches.
  task automatic test_workload();
    start_case("cluster_workload");
    apply_set(trial_set(case_params(0), 0));
    reset_pins(1'b0, 1'b1, 1);
    wait_cycles(4);
    write_register(ADDR_CTRL, 32'h1);
    wait_cycles(2 * APPLY_WINDOW);
    measure_intervals = 1'b1;
    source_enable = 1'b1;
    gap_percent = 8;
    send_case_wells();
    wait_drained();
    wait_cycles(200);
    check_counts_exact();
    report_intervals(1'b0);
  endtask

  // Wells that use the whole budget go out back to back with the call port always ready, so every
  // engine holds a well waiting behind the one it searches
  task automatic test_sustained();
    start_case("cluster_sustained");
    measure_intervals = 1'b1;
    source_enable = 1'b1;
    send_case_wells();
    wait_drained();
    wait_cycles(200);
    check_counts_exact();
    report_intervals(1'b1);
  endtask

  // Noise-free wells, whose records must carry the true calls as well as the model's
  task automatic test_noise_free();
    start_case("noise_free");
    load_truth();
    if (load_errors != 0) begin
      finish_run();
    end
    source_enable = 1'b1;
    send_case_wells();
    wait_drained();
    wait_cycles(200);
    check_counts_exact();
    if (truth_checks != well_count) begin
      fail($sformatf("%0d of %0d records checked against the true calls", truth_checks, well_count));
    end
  endtask

  task automatic test_malformed();
    start_case("cluster_malformed");
    source_enable = 1'b1;
    gap_percent = 10;
    send_case_wells();
    wait_drained();
    wait_cycles(200);
    check_counts_exact();
    paused_packets();
    check_counts_exact();
  endtask

  // A long packet that its source pauses keeps STATUS.BUSY set, first among its signals and then in
  // its dropped tail, after the record of its well has left
  task automatic paused_packets();
    logic [31:0] data;
    int well;
    int pauses [2];
    int records;
    well = -1;
    for (int index = well_count - 1; index >= 0; index--) begin
      if (packet_length(index) > WELL_BEATS + 2) begin
        well = index;
      end
    end
    if (well < 0) begin
      fail($sformatf("case %s has no long packet to pause", case_name));
      return;
    end
    pauses = '{60, WELL_BEATS + 1};
    foreach (pauses[index]) begin
      pause_release = 1'b0;
      records = records_done;
      packets.push_back(make_packet(well, packet_length(well), 16'hC000 + 16'(index), 0, -1, pauses[index]));
      while (source_beat != pauses[index]) begin
        @(negedge clk);
      end
      if (pauses[index] > WELL_BEATS) begin
        while (records_done == records) begin
          @(negedge clk);
        end
      end
      wait_cycles(100);
      read_register(ADDR_STATUS, data);
      if (!data[1]) begin
        fail($sformatf("STATUS.BUSY clear while the source holds beat %0d of a packet", pauses[index]));
      end
      pause_release = 1'b1;
      wait_drained();
      wait_cycles(100);
      check_status_idle();
    end
  endtask

  // Each set of the corner case goes out a round at a time to idle engines, which the dispatch rule
  // fills in engine order, so every engine searches a well of every set
  task automatic test_corners();
    start_case("cluster_corners");
    source_enable = 1'b1;
    gap_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_sets[engine] = 0;
    end
    for (int set = 0; set < set_count; set++) begin
      apply_set(case_params(set));
      for (int well = 0; well < well_count; well++) begin
        if (well_set(well) == set) begin
          send(well);
        end
      end
      wait_drained();
    end
    wait_cycles(200);
    check_counts_exact();
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_sets[engine] != (1 << set_count) - 1) begin
        fail($sformatf("engine %0d received wells of parameter sets %b only", engine, engine_sets[engine]));
      end
    end

    // Metrics clamped at their ceiling
    start_case("metric_ceiling");
    send_case_wells();
    wait_drained();
    wait_cycles(200);
    check_counts_exact();
  endtask

  task automatic test_backpressure();
    start_case("cluster_smoke");
    source_enable = 1'b1;
    gap_percent = 30;
    ready_mode = READY_LOW;
    send_case_wells();

    // Held low while every engine finishes behind it
    wait_cycles(6000);
    ready_mode = READY_TOGGLE;
    while (records_done < 4) begin
      @(negedge clk);
    end

    // Held low in the middle of a record
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    while (record_beat < 100) begin
      @(negedge clk);
    end
    ready_mode = READY_LOW;
    wait_cycles(1500);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    while (records_done < 10) begin
      @(negedge clk);
    end
    ready_mode = READY_TOGGLE;
    gap_percent = 60;
    wait_drained();
    wait_cycles(200);
    check_counts_exact();
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] before_value;
    logic [31:0] value;
    logic [31:0] known;
    logic [7:0] address;
    bit ok;
    bit read_ok;
    longint write_edge;
    longint read_edge;
    int coincident;
    logic [7:0] rw_registers [6];
    logic [7:0] ro_registers [5];
    rw_registers = '{ADDR_FLOW_ORDER_LO, ADDR_FLOW_ORDER_HI, ADDR_CARRY_FWD, ADDR_INCOMPLETE, ADDR_METRIC_BIAS,
                     ADDR_EXT_BUDGET};
    ro_registers = '{ADDR_STATUS, ADDR_WELLS_IN, ADDR_WELLS_OUT, ADDR_ERRORS, ADDR_ID};
    wait_cycles(10);

    // Reset values
    for (int index = 0; index < 12; index++) begin
      check_register(8'(4 * index));
    end
    for (int index = 0; index < 3; index++) begin
      read_register(ADDR_WELLS_IN + 8'(4 * index), data);
      if (data != 0) begin
        fail($sformatf("counter %02h reads %0d after reset", ADDR_WELLS_IN + 8'(4 * index), data));
      end
    end
    read_register(ADDR_STATUS, data);
    if (data != 0) begin
      fail($sformatf("STATUS reads %08h after reset", data));
    end

    // Read and write, every bit both ways
    foreach (rw_registers[index]) begin
      write_register(rw_registers[index], 32'hFFFF_FFFF);
      check_register(rw_registers[index]);
      write_register(rw_registers[index], 32'h0);
      check_register(rw_registers[index]);
      write_register(rw_registers[index], 32'hA5C3_5A3C ^ 32'(index));
      check_register(rw_registers[index]);
    end
    write_register(ADDR_CTRL, 32'hFFFF_FFFD);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    write_register(ADDR_CTRL, 32'h0000_0003);
    check_register(ADDR_CTRL);
    write_register(ADDR_CTRL, 32'h0);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);

    // Read-only registers ignore writes
    foreach (ro_registers[index]) begin
      write_register(ro_registers[index], 32'h5555_AAAA);
      check_register(ro_registers[index]);
    end

    // Every strobe pattern on every register with byte lanes
    foreach (rw_registers[index]) begin
      for (int lanes = 0; lanes < 16; lanes++) begin
        write_register(rw_registers[index], next_random());
        write_register(rw_registers[index], next_random(), 4'(lanes));
        check_register(rw_registers[index]);
      end
    end
    for (int lanes = 0; lanes < 16; lanes++) begin
      write_register(ADDR_CTRL, 32'h0);
      write_register(ADDR_CTRL, 32'hFFFF_FFFD, 4'(lanes));
      check_register(ADDR_CTRL);
      check_register(ADDR_STATUS);
    end
    write_register(ADDR_CTRL, 32'h0);

    // Unmapped addresses, and address bits 1 to 0 ignored
    for (int index = 12; index < 64; index += 5) begin
      write_register(8'(4 * index), 32'hFFFF_FFFF);
      check_register(8'(4 * index));
    end
    check_register(8'hFC);
    write_register(ADDR_METRIC_BIAS | 8'h3, 32'h0000_1234);
    check_register(ADDR_METRIC_BIAS | 8'h2);
    check_register(ADDR_ID | 8'h1);

    // Address before data and data before address
    for (int delay = 1; delay <= 3; delay++) begin
      axil_write(ADDR_CARRY_FWD, 32'h0000_0100 + 32'(delay), 4'hF, response, ok, 0, delay);
      if (!ok || response !== OKAY) begin
        fail($sformatf("write with data %0d cycles after the address answered %0d", delay, response));
      end
      check_register(ADDR_CARRY_FWD);
      axil_write(ADDR_INCOMPLETE, 32'h0000_0200 + 32'(delay), 4'hF, response, ok, delay, 0);
      if (!ok || response !== OKAY) begin
        fail($sformatf("write with the address %0d cycles after data answered %0d", delay, response));
      end
      check_register(ADDR_INCOMPLETE);
    end

    // Slow response ready: the next access on the channel waits, the other channel goes on
    fork
      axil_write(ADDR_EXT_BUDGET, 32'h0000_0042, 4'hF, response, ok, 0, 0, 12);
      begin
        wait_cycles(6);
        check_register(ADDR_EXT_BUDGET);
      end
    join
    fork
      axil_read(ADDR_EXT_BUDGET, data, read_response, read_ok, 12);
      begin
        wait_cycles(6);
        write_register(ADDR_EXT_BUDGET, 32'h0000_0043);
      end
    join
    check_register(ADDR_EXT_BUDGET);
    held_response_writes();
    held_response_reads();

    // Read and write of one register, the read offered up to three axil_clk cycles after the write
    // so that some pair completes in one cycle
    coincident = 0;
    for (int trial = 0; trial < 8; trial++) begin
      address = (trial % 2 == 0) ? ADDR_FLOW_ORDER_HI : ADDR_CTRL;
      register_value(address, before_value, known, response);
      pattern = (address == ADDR_CTRL) ? 32'(trial % 2 == 0) : next_random();
      after_axil_edge();
      fork
        begin
          axil_write(address, pattern, 4'hF, response, ok);
          write_edge = last_write_cycle;
        end
        begin
          wait_cycles(2 * (trial / 2));
          axil_read(address, data, read_response, read_ok);
          read_edge = read_address_cycle;
        end
      join
      if (read_edge == write_edge) begin
        coincident++;
      end
      register_value(address, value, known, response);
      if (!ok || !read_ok || read_response !== OKAY) begin
        fail("read and write of one register in one cycle lost an access");
      end else if (read_edge <= write_edge && (data & known) !== (before_value & known)) begin
        fail($sformatf("read of %02h taken with a write in cycle %0d gave %08h, expected the old %08h", address,
                       read_edge - write_edge, data, before_value));
      end else if (read_edge > write_edge && (data & known) !== (value & known)
                   && (data & known) !== (before_value & known)) begin
        fail($sformatf("read of %02h after a write gave %08h", address, data));
      end
      $display("read and write of %02h: address taken %0d cycles apart", address, read_edge - write_edge);
      check_register(address);
    end
    if (coincident == 0) begin
      fail("no read completed in the cycle of a write to the same register");
    end
    write_register(ADDR_CTRL, 32'h0);

    // Reset values again after an AXI4-Lite reset
    program_set('{flow_order: 64'h1B1B_1B1B_E4E4_E4E4, budget: 16'h0010, bias: 16'h0007, incomplete: 16'h0101,
                  carry_fwd: 16'h0202});
    write_register(ADDR_CTRL, 32'h1);
    reset_pins(1'b0, 1'b1, 1);
    wait_cycles(4);
    for (int index = 0; index < 12; index++) begin
      check_register(8'(4 * index));
    end
  endtask

  // A second write offered while the first one's response waits must not be taken
  task automatic held_response_writes();
    int waited;
    bit taken;
    bit answered;
    longint sampled;
    sampled = -1;
    after_axil_edge();
    s_axil_awaddr = ADDR_CARRY_FWD;
    s_axil_wdata = 32'h0000_0111;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    taken = 1'b0;
    while (!taken) begin
      before_axil_edge(sampled);
      taken = s_axil_awvalid && s_axil_awready;
      after_axil_edge();
    end
    s_axil_awaddr = ADDR_INCOMPLETE;
    s_axil_wdata = 32'h0000_0222;
    repeat (10) begin
      before_axil_edge(sampled);
      after_axil_edge();
    end
    if (!s_axil_bvalid) begin
      fail("write response not offered");
    end
    s_axil_bready = 1'b1;
    waited = 0;
    taken = 1'b0;
    while (!taken && waited < 20) begin
      before_axil_edge(sampled);
      taken = s_axil_awvalid && s_axil_awready;
      answered = s_axil_bvalid && s_axil_bready;
      after_axil_edge();
      if (answered) begin
        s_axil_bready = 1'b0;
      end
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    repeat (8) begin
      before_axil_edge(sampled);
      after_axil_edge();
    end
    s_axil_bready = 1'b0;
    if (!taken) begin
      fail("second write never taken after its predecessor's response");
    end
    check_register(ADDR_CARRY_FWD);
    check_register(ADDR_INCOMPLETE);
  endtask

  // A second read offered while the first one's data waits must not be taken
  task automatic held_response_reads();
    logic [31:0] first;
    int waited;
    bit taken;
    longint sampled;
    bit answered;
    sampled = -1;
    after_axil_edge();
    s_axil_araddr = ADDR_CARRY_FWD;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    taken = 1'b0;
    while (!taken) begin
      before_axil_edge(sampled);
      taken = s_axil_arvalid && s_axil_arready;
      after_axil_edge();
    end
    s_axil_araddr = ADDR_ID;
    repeat (10) begin
      before_axil_edge(sampled);
      after_axil_edge();
    end
    first = s_axil_rdata;
    if (!s_axil_rvalid || first !== 32'h0000_0111) begin
      fail($sformatf("held read data %08h, valid %0d", first, s_axil_rvalid));
    end
    s_axil_rready = 1'b1;
    waited = 0;
    taken = 1'b0;
    answered = 1'b0;
    while (!answered && waited < 40) begin
      before_axil_edge(sampled);
      if (s_axil_arvalid && s_axil_arready) begin
        taken = 1'b1;
      end
      answered = taken && s_axil_rvalid && s_axil_rready && s_axil_rdata == BLOCK_ID;
      after_axil_edge();
      if (taken) begin
        s_axil_arvalid = 1'b0;
      end
      waited++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!answered) begin
      fail("second read never answered after its predecessor's data");
    end
  endtask

  // Trial wells use budgets small enough that the record comes back within a few hundred cycles,
  // and sets that differ in budget and fractions, so the record shows which set the well got.
  function automatic params_t trial_set(params_t base, int variant);
    params_t set;
    set = base;
    set.budget = (variant == 0) ? 16'd40 : 16'd72;
    set.incomplete = base.incomplete + ((variant == 0) ? 16'h0000 : 16'h0180);
    set.carry_fwd = base.carry_fwd + ((variant == 0) ? 16'h0000 : 16'h0090);
    return set;
  endfunction

  // Apply written with a header timed around it; the record shows which set the well got. The
  // write is offered half a cycle before an axil_clk edge, and the header so that it is taken
  // offset cycles after the write's expected handshake.
  task automatic timed_apply(int trial, int offset, int latency);
    logic [1:0] response;
    bit ok;
    while (cycle % 2 != 1) begin
      @(negedge clk);
    end
    trial_start[trial] = cycle + 1;
    if (offset > -100) begin
      packets.push_back(make_packet(trial % well_count, WELL_BEATS, 16'hE000 + 16'(trial),
                                    trial_start[trial] + latency + offset - 1, trial));
    end
    axil_write(ADDR_CTRL, 32'h3, 4'hF, response, ok);
    trial_apply[trial] = last_write_cycle;
    if (!ok || response !== OKAY) begin
      fail("timed apply write failed");
    end
  endtask

  task automatic apply_trial(int trial, int offset, params_t older, params_t newer, int latency);
    apply_set(older);
    program_set(newer);
    wait_drained();
    wait_cycles(4);
    timed_apply(trial, offset, latency);
    wait_drained();
  endtask

  task automatic test_params();
    params_t older;
    params_t newer;
    int switch_offset;
    int latency;
    int well;
    int last_of_set;
    start_case("cluster_params");
    source_enable = 1'b1;

    // A non-default set, then an AXI4-Lite reset: wells of the default set need ENABLE alone
    apply_set(trial_set(case_params(0), 1));
    reset_pins(1'b0, 1'b1, 0);
    wait_cycles(4);
    for (int index = 0; index < 12; index++) begin
      check_register(8'(4 * index));
    end
    write_register(ADDR_CTRL, 32'h1);
    wait_cycles(2 * APPLY_WINDOW);

    // The case's wells, set by set. The last well of each set is sent between the two writes of
    // the next flow order and must still get the active set.
    well = 0;
    while (well < well_count) begin
      last_of_set = well;
      while (last_of_set + 1 < well_count && well_set(last_of_set + 1) == well_set(well)) begin
        last_of_set++;
      end
      if (case_params(well_set(well)) != active_newer) begin
        wait_source_idle();
        apply_set(case_params(well_set(well)));
      end
      for (int index = well; index < last_of_set; index++) begin
        send(index);
      end
      wait_source_idle();
      if (last_of_set + 1 < well_count) begin
        newer = case_params(well_set(last_of_set + 1));
        write_register(ADDR_FLOW_ORDER_LO, newer.flow_order[31:0]);
        send(last_of_set);
        while (packets.size() != 0 && source_beat == 0) begin
          @(negedge clk);
        end
        write_register(ADDR_FLOW_ORDER_HI, newer.flow_order[63:32]);
        wait_source_idle();
      end else begin
        send(last_of_set);
      end
      well = last_of_set + 1;
    end
    wait_drained();

    // ENABLE cleared in the middle of a packet: the packet completes and the next header waits
    apply_set(trial_set(case_params(0), 0));
    send(0);
    send(1);
    while (source_beat < 40) begin
      @(negedge clk);
    end
    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(600);
    if (packets.size() != 1 || source_beat != 0) begin
      fail("clearing ENABLE did not let the packet in flight complete or did not hold the next header");
    end
    write_register(ADDR_CTRL, 32'h1);
    wait_drained();

    // APPLY and ENABLE in one write, with a header waiting
    older = trial_set(case_params(0), 0);
    newer = trial_set(case_params(set_count - 1), 1);
    apply_set(older);
    write_register(ADDR_CTRL, 32'h0);
    program_set(newer);
    packets.push_back(make_packet(2, WELL_BEATS, 16'hD000, 0, MAX_TRIALS - 1));
    wait_cycles(300);
    write_register(ADDR_CTRL, 32'h3);
    wait_drained();
    if (trial_result[MAX_TRIALS - 1] != 0 || sent.size() != 0) begin
      fail("the header waiting on ENABLE did not get the set applied with it");
    end

    // Header timed against the apply, one clk cycle apart, after a write that measures the
    // slave's handshake latency
    trial_count = 7;
    apply_set(older);
    timed_apply(trial_count, -100, 0);
    latency = int'(trial_apply[trial_count] - trial_start[trial_count]);
    for (int trial = 0; trial < trial_count; trial++) begin
      apply_trial(trial, trial - 2, older, newer, latency);
    end
    switch_offset = -100;
    for (int trial = 0; trial < trial_count; trial++) begin
      if (trial_result[trial] == 1) begin
        $display("header %0d cycles after the apply write got the new set", trial_header[trial] - trial_apply[trial]);
      end else if (trial_result[trial] == 0) begin
        $display("header %0d cycles after the apply write got the old set", trial_header[trial] - trial_apply[trial]);
      end else begin
        $display("header %0d cycles after the apply write got neither set", trial_header[trial] - trial_apply[trial]);
      end
    end
    for (int offset = -4; offset <= APPLY_WINDOW; offset++) begin
      for (int trial = 0; trial < trial_count; trial++) begin
        if (trial_header[trial] - trial_apply[trial] == offset) begin
          if (trial_result[trial] == 1 && switch_offset == -100) begin
            switch_offset = offset;
          end
          if (trial_result[trial] == 0 && switch_offset != -100) begin
            fail($sformatf("header %0d cycles after the apply got the old set after an earlier one got the new",
                           offset));
          end
          if (trial_result[trial] == 1 && offset <= 0) begin
            fail($sformatf("header %0d cycles after the apply write got the new set", offset));
          end
        end
      end
    end
    $display("the new set reaches headers %0d cycles after the apply write", switch_offset);
    if (switch_offset == -100) begin
      fail("no timed header got the new set");
    end
  endtask

  task automatic test_counters();
    int target;
    start_case("cluster_smoke");
    source_enable = 1'b1;
    apply_set(case_params(well_set(0)));
    header_phase = 0;
    tlast_phase = 0;
    record_phase = 0;
    for (int well = 0; well < well_count; well++) begin
      send(well);
      if (well % 4 == 1) begin
        packets.push_back(make_packet(well, 60 + well, 16'hB000 + 16'(well)));
      end
      if (well % 4 == 3) begin
        packets.push_back(make_packet(well, WELL_BEATS + 3 + well, 16'hB000 + 16'(well)));
      end
    end
    target = 0;
    while (packets.size() != 0 || sent.size() != 0 || record_beat != 0) begin
      check_counters();
      wait_cycles(random_range(0, 7));
      target++;
      header_phase = (target / 3) % 2;
      tlast_phase = (target / 5) % 2;
      record_phase = (target / 2) % 2;
    end
    wait_cycles(200);
    check_counts_exact();
    for (int phase = 0; phase < 2; phase++) begin
      if (phase_in[phase] == 0 || phase_out[phase] == 0 || phase_error[phase] == 0) begin
        fail($sformatf("no event of some counter in clk phase %0d (in %0d, out %0d, errors %0d)", phase,
                       phase_in[phase], phase_out[phase], phase_error[phase]));
      end
    end
    $display("events by phase: in %0d/%0d, out %0d/%0d, errors %0d/%0d", phase_in[0], phase_in[1], phase_out[0],
             phase_out[1], phase_error[0], phase_error[1]);
  endtask

  // Registers kept over a core reset
  task automatic check_registers_kept();
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    for (int index = 2; index < 8; index++) begin
      check_register(8'(4 * index));
    end
  endtask

  bit pending_access = 1'b0;

  task automatic test_resets();
    int kinds [6];
    int swap;
    int other;
    int kind;
    int phase;
    int next_well;
    bit ok;
    bit read_ok;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    params_t sets [2];
    int set_index;
    longint fall;
    int accepted;
    string kind_name;

    start_case("cluster_smoke");
    sets[0] = case_params(well_set(0));
    sets[1] = trial_set(sets[0], 1);
    set_index = 0;
    source_enable = 1'b1;
    gap_percent = random_range(0, 15);
    ready_mode = READY_RANDOM;
    ready_percent = random_range(30, 100);
    apply_set(sets[0]);
    next_well = 0;

    // Core, AXI4-Lite and both, each started in both clk cycles of an axil_clk period, in a random order
    for (int index = 0; index < 6; index++) begin
      kinds[index] = index;
    end
    for (int index = 5; index > 0; index--) begin
      other = random_range(0, index);
      swap = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = swap;
    end

    for (int round = 0; round < 6; round++) begin
      kind = kinds[round] / 2;
      phase = kinds[round] % 2;

      // Traffic at a random point: wells loading, searching and leaving, and an access pending
      while (packets.size() < 4) begin
        packets.push_back(make_packet(next_well % well_count, WELL_BEATS, 16'h1000 + 16'(next_well)));
        next_well++;
      end
      wait_cycles(random_range(100, 2500));
      if (kind != 0) begin
        pending_access = 1'b1;
        fork
          begin
            if (random_range(0, 1) == 0) begin
              axil_read(ADDR_FLOW_ORDER_LO, data, read_response, read_ok, 40);
            end else begin
              axil_write(ADDR_METRIC_BIAS, 32'h0000_0009, 4'hF, response, ok, 0, 0, 40);
            end
            pending_access = 1'b0;
          end
        join_none
        wait_cycles(random_range(0, 6));
      end
      kind_name = (kind == 0) ? "core" : "AXI4-Lite";
      if (kind == 2) begin
        kind_name = "both";
      end
      $display("reset %0d: %s, phase %0d, at cycle %0d", round, kind_name, phase, cycle);
      reset_pins(kind != 1, kind != 0, phase);

      // An access in the first cycle after the reset: the source offers its header by itself
      fork
        axil_read(ADDR_FLOW_ORDER_LO, data, read_response, read_ok);
        axil_write(ADDR_METRIC_BIAS, {16'h0, sets[set_index].bias}, 4'hF, response, ok);
      join
      if (!ok || !read_ok || response !== OKAY || read_response !== OKAY) begin
        fail("access in the first cycle after a reset was lost");
      end else if (data !== shadow.flow_order[31:0]) begin
        fail($sformatf("FLOW_ORDER_LO reads %08h after the reset, expected %08h", data, shadow.flow_order[31:0]));
      end
      while (pending_access) begin
        @(negedge clk);
      end
      if (kind == 0) begin
        check_registers_kept();
        check_counters();
      end else begin
        for (int index = 0; index < 12; index++) begin
          check_register(8'(4 * index));
        end
        check_counters();
        set_index = 1 - set_index;
        program_set(sets[set_index]);
        write_register(ADDR_CTRL, 32'h3);
      end
      wait_cycles(random_range(50, 400));
      check_counters();
    end

    // A header offered around an AXI4-Lite reset: one taken before the enable clears keeps the
    // old set, and none is taken later
    wait_drained();
    accepted = 0;
    for (int offset = 0; offset < 9; offset++) begin
      wait_cycles(20);
      while (cycle % 2 != offset % 2) begin
        @(negedge clk);
      end
      fall = cycle;
      packets.push_back(make_packet(offset % well_count, WELL_BEATS, 16'h2000 + 16'(offset), fall + offset));
      reset_pins(1'b0, 1'b1, offset % 2);
      wait_cycles(10);
      if (sent.size() != 0) begin
        accepted++;
      end
      set_index = 1 - set_index;
      program_set(sets[set_index]);
      write_register(ADDR_CTRL, 32'h3);
      wait_drained();
    end
    $display("headers taken after the AXI4-Lite reset pin fell: %0d of 9", accepted);
    if (accepted == 0) begin
      fail("no header was taken in the cycles between the AXI4-Lite reset and the enable clearing");
    end
    check_counters();
  endtask

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      room[engine] = ENGINE_ROOM;
      engine_last_header[engine] = -1;
      engine_first_header[engine] = -1;
      engine_intervals[engine] = 0;
      engine_records[engine] = 0;
    end
    for (int trial = 0; trial < MAX_TRIALS; trial++) begin
      trial_header[trial] = 0;
      trial_apply[trial] = 0;
      trial_result[trial] = -1;
    end
    for (int phase = 0; phase < 2; phase++) begin
      phase_in[phase] = 0;
      phase_out[phase] = 0;
      phase_error[phase] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    case (test_name)
      "smoke": watchdog_cycles = 40000;
      "workload": watchdog_cycles = 160000;
      "regs": watchdog_cycles = 20000;
      "params": watchdog_cycles = 160000;
      "counters": watchdog_cycles = 60000;
      "malformed": watchdog_cycles = 60000;
      "corners": watchdog_cycles = 80000;
      "backpressure": watchdog_cycles = 80000;
      "resets": watchdog_cycles = 100000;
      "sustained": watchdog_cycles = 160000;
      "noise_free": watchdog_cycles = 200000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // Both resets at their minimum length from the start
    while (core_reset_left > 0 || axil_reset_left > 0) begin
      @(negedge clk);
    end
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "regs": test_regs();
      "params": test_params();
      "counters": test_counters();
      "malformed": test_malformed();
      "corners": test_corners();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "sustained": test_sustained();
      "noise_free": test_noise_free();
      default: ;
    endcase
    finish_run();
  end

endmodule
