`timescale 1ns/1ps
// Four-state run of the cluster: control outputs known from reset to the end of the run
module cluster_fourstate_tb;

  localparam int RECORD_BEATS = 321;
  localparam int MAX_WELLS = 8;
  localparam int MAX_LINES = MAX_WELLS * 129;
  localparam int REPORT_LIMIT = 10;

  // Both pins fall 300 ps after a clk edge that is not an axil_clk edge and stay low for exactly
  // their minimum lengths (6 clk cycles and 3 axil_clk cycles, both 7,056 ps).
  localparam realtime RESET_FALL = 6.768ns;
  localparam realtime RESET_LENGTH = 7.056ns;

  // Edges counted from the pin: the stream ports are quiet from the fifth clk edge after rst_n
  // falls and the AXI4-Lite ports from the third axil_clk edge after axil_rst_n falls. The engines
  // leave reset at the fifth clk edge after rst_n rises (two synchronizer, two spine and one
  // engine stage).
  localparam int STREAM_QUIET_EDGE = 5;
  localparam int AXIL_QUIET_EDGE = 3;
  localparam int ENGINES_RUN_EDGE = 5;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;

  logic        s_axis_well_tvalid = 1'b0;
  logic        s_axis_well_tready;
  logic [63:0] s_axis_well_tdata = 'x;
  logic        s_axis_well_tlast = 1'bx;
  logic        m_axis_call_tvalid;
  logic        m_axis_call_tready = 1'b0;
  logic [63:0] m_axis_call_tdata;
  logic        m_axis_call_tlast;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr = 'x;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr = 'x;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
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
    .scan_en            (1'b0),
    .scan_in            (18'd0),
    .scan_out           (scan_out)
  );

  // Clocks from one process, so every second clk rising edge is an axil_clk rising edge
  initial begin
    forever begin
      #0.588;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #0.588;
      clk = 1'b0;
    end
  end

  // Reset pins
  bit core_fell = 1'b0;
  bit core_rose = 1'b0;
  bit axil_fell = 1'b0;

  initial begin
    #(RESET_FALL);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_fell = 1'b1;
    axil_fell = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_rose = 1'b1;
  end

  // Case files
  string case_folder;
  int wells;
  longint cycle_limit;
  int well_beats;
  logic [64:0] well_lines [MAX_LINES];
  logic [63:0] record_lines [MAX_WELLS * RECORD_BEATS];
  logic [15:0] well_ids [MAX_WELLS];
  logic [63:0] flow_order;
  logic [63:0] values;

  function automatic integer open_case_file(string name);
    integer file;
    file = $fopen({case_folder, "/", name}, "r");
    if (file == 0) begin
      $display("FOURSTATE FAIL cluster: cannot open %s/%s", case_folder, name);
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
    $display("FOURSTATE FAIL cluster: a file of %s has too few lines for %0d wells", case_folder, wells);
    $finish;
    return 'x;
  endfunction

  // Unknown-value checks
  longint cycle = 0;
  int core_edges = 0;
  int run_edges = 0;
  int axil_edges = 0;
  longint checked_clk_edges = 0;
  longint checked_axil_edges = 0;
  int unknowns = 0;
  int failures = 0;

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("FAIL %s unknown at cycle %0d (%0.3f ns): %h", name, cycle, $realtime, value);
      end
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL %s at cycle %0d", message, cycle);
    end
  endfunction

  // The edge counters hold the number of earlier edges, so an edge is checked once that many
  // edges have passed since the pin moved
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_fell) begin
      core_edges <= core_edges + 1;
    end
    if (core_rose) begin
      run_edges <= run_edges + 1;
    end
    if (core_edges >= STREAM_QUIET_EDGE) begin
      checked_clk_edges <= checked_clk_edges + 1;
      expect_known("s_axis_well_tready", s_axis_well_tready);
      expect_known("m_axis_call_tvalid", m_axis_call_tvalid);
      if (m_axis_call_tvalid === 1'b1) begin
        expect_known("m_axis_call_tdata", m_axis_call_tdata);
      end
    end
    // TLAST is carried by unreset data registers that fill from the idle call bus, so it is
    // checked once the engines run, when the specification's reset sequence has ended.
    if (run_edges >= ENGINES_RUN_EDGE) begin
      expect_known("m_axis_call_tlast", m_axis_call_tlast);
    end
  end

  always @(posedge axil_clk) begin
    if (axil_fell) begin
      axil_edges <= axil_edges + 1;
    end
    if (axil_edges >= AXIL_QUIET_EDGE) begin
      checked_axil_edges <= checked_axil_edges + 1;
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_rresp", s_axil_rresp);
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", s_axil_rdata);
      end
    end
  end

  // Register accesses: the case's parameter set, ENABLE with APPLY, two accesses to an unlisted
  // address, then the counters once every record has left
  localparam int OPS = 15;
  localparam int SETUP_OPS = 11;

  bit          op_write [OPS];
  logic [7:0]  op_address [OPS];
  logic [31:0] op_data [OPS];
  logic [1:0]  op_response [OPS];
  int          op_next = 0;
  int          op_limit = 0;
  int          bus_state = 0;
  bit          aw_done;
  bit          w_done;

  task automatic add_op(input int index, input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [1:0] response);
    op_write[index] = write;
    op_address[index] = address;
    op_data[index] = data;
    op_response[index] = response;
  endtask

  always @(posedge axil_clk) begin
    case (bus_state)
      0: begin
        if (op_next < op_limit) begin
          if (op_write[op_next]) begin
            s_axil_awvalid <= 1'b1;
            s_axil_awaddr <= op_address[op_next];
            s_axil_wvalid <= 1'b1;
            s_axil_wdata <= op_data[op_next];
            s_axil_wstrb <= 4'hF;
            aw_done <= 1'b0;
            w_done <= 1'b0;
          end else begin
            s_axil_arvalid <= 1'b1;
            s_axil_araddr <= op_address[op_next];
          end
          bus_state <= 1;
        end
      end
      1: begin
        if (op_write[op_next]) begin
          if (s_axil_awvalid && s_axil_awready === 1'b1) begin
            s_axil_awvalid <= 1'b0;
            s_axil_awaddr <= 'x;
            aw_done <= 1'b1;
          end
          if (s_axil_wvalid && s_axil_wready === 1'b1) begin
            s_axil_wvalid <= 1'b0;
            s_axil_wdata <= 'x;
            s_axil_wstrb <= 'x;
            w_done <= 1'b1;
          end
          if ((aw_done || s_axil_awready === 1'b1) && (w_done || s_axil_wready === 1'b1)) begin
            s_axil_bready <= 1'b1;
            bus_state <= 2;
          end
        end else if (s_axil_arready === 1'b1) begin
          s_axil_arvalid <= 1'b0;
          s_axil_araddr <= 'x;
          s_axil_rready <= 1'b1;
          bus_state <= 2;
        end
      end
      default: begin
        if (s_axil_bready && s_axil_bvalid === 1'b1) begin
          if (s_axil_bresp !== op_response[op_next]) begin
            fail($sformatf("write of %02h answered %b", op_address[op_next], s_axil_bresp));
          end
          s_axil_bready <= 1'b0;
          op_next <= op_next + 1;
          bus_state <= 0;
        end
        if (s_axil_rready && s_axil_rvalid === 1'b1) begin
          if (s_axil_rresp !== op_response[op_next] || s_axil_rdata !== op_data[op_next]) begin
            fail($sformatf("read of %02h gave %h %b, expected %h %b", op_address[op_next], s_axil_rdata,
                           s_axil_rresp, op_data[op_next], op_response[op_next]));
          end
          s_axil_rready <= 1'b0;
          op_next <= op_next + 1;
          bus_state <= 0;
        end
      end
    endcase
  end

  // Well source. Data and last are unknown whenever valid is low.
  bit source_on = 1'b0;
  int beats_sent = 0;

  always @(posedge clk) begin
    int next;
    next = beats_sent;
    if (s_axis_well_tvalid && s_axis_well_tready === 1'b1) begin
      next = beats_sent + 1;
    end
    beats_sent <= next;
    if (source_on && next < well_beats) begin
      s_axis_well_tvalid <= 1'b1;
      {s_axis_well_tlast, s_axis_well_tdata} <= well_lines[next];
    end else begin
      s_axis_well_tvalid <= 1'b0;
      {s_axis_well_tlast, s_axis_well_tdata} <= 'x;
    end
  end

  // Record sink, ready low one cycle in four. Records are matched to wells by identifier.
  int records = 0;
  int record_beat = 0;
  int record_well = -1;

  always @(posedge clk) begin
    int well;
    logic [63:0] expected;
    if (m_axis_call_tvalid === 1'b1 && m_axis_call_tready) begin
      well = record_well;
      if (record_beat == 0) begin
        well = -1;
        for (int index = 0; index < wells; index++) begin
          if (well_ids[index] == m_axis_call_tdata[15:0]) begin
            well = index;
          end
        end
        if (well < 0) begin
          fail($sformatf("record for unknown well %04h", m_axis_call_tdata[15:0]));
        end
      end
      if (well >= 0) begin
        expected = record_lines[well * RECORD_BEATS + record_beat];
        if (m_axis_call_tdata !== expected || m_axis_call_tlast !== (record_beat == RECORD_BEATS - 1)) begin
          fail($sformatf("well %0d record beat %0d %h last %b, expected %h", well, record_beat, m_axis_call_tdata,
                         m_axis_call_tlast, expected));
        end
      end
      record_well <= well;
      if (record_beat == RECORD_BEATS - 1) begin
        record_beat <= 0;
        records <= records + 1;
      end else begin
        record_beat <= record_beat + 1;
      end
    end
    m_axis_call_tready <= source_on && (cycle % 4 != 3);
  end

  // Sequence
  initial begin
    integer file;
    logic [64:0] word;
    logic [63:0] index [MAX_WELLS];

    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/cluster_smoke";
    end
    if (!$value$plusargs("wells=%d", wells)) begin
      wells = 8;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 20000;
    end
    if (wells < 1 || wells > MAX_WELLS) begin
      $display("FOURSTATE FAIL cluster: %0d wells asked, 1 to %0d allowed", wells, MAX_WELLS);
      $finish;
    end

    // Wells of parameter set 0, sent back to back from the start of wells.hex
    file = open_case_file("index.hex");
    well_beats = 0;
    for (int well = 0; well < wells; well++) begin
      word = next_word(file);
      index[well] = word[63:0];
      well_ids[well] = index[well][63:48];
      if (index[well][31:16] != well_beats || index[well][7:0] != 0) begin
        $display("FOURSTATE FAIL cluster: well %0d of %s is not the next packet of set 0", well, case_folder);
        $finish;
      end
      well_beats += index[well][47:32];
    end
    $fclose(file);
    if (well_beats > MAX_LINES) begin
      $display("FOURSTATE FAIL cluster: %0d beats exceed %0d", well_beats, MAX_LINES);
      $finish;
    end
    file = open_case_file("wells.hex");
    for (int line = 0; line < well_beats; line++) begin
      well_lines[line] = next_word(file);
    end
    $fclose(file);
    file = open_case_file("records.hex");
    for (int line = 0; line < wells * RECORD_BEATS; line++) begin
      word = next_word(file);
      record_lines[line] = word[63:0];
    end
    $fclose(file);
    file = open_case_file("params.hex");
    word = next_word(file);
    flow_order = word[63:0];
    word = next_word(file);
    values = word[63:0];
    $fclose(file);

    add_op(0, 1'b1, 8'h08, flow_order[31:0], 2'b00);
    add_op(1, 1'b1, 8'h0C, flow_order[63:32], 2'b00);
    add_op(2, 1'b1, 8'h10, {16'd0, values[15:0]}, 2'b00);
    add_op(3, 1'b1, 8'h14, {16'd0, values[31:16]}, 2'b00);
    add_op(4, 1'b1, 8'h18, {16'd0, values[47:32]}, 2'b00);
    add_op(5, 1'b1, 8'h1C, {16'd0, values[63:48]}, 2'b00);
    add_op(6, 1'b1, 8'h00, 32'h3, 2'b00);
    add_op(7, 1'b1, 8'h40, 32'hFFFF_FFFF, 2'b10);
    add_op(8, 1'b0, 8'h2C, 32'h4243_0001, 2'b00);
    add_op(9, 1'b0, 8'h1C, {16'd0, values[63:48]}, 2'b00);
    add_op(10, 1'b0, 8'h40, 32'h0, 2'b10);
    add_op(11, 1'b0, 8'h20, wells, 2'b00);
    add_op(12, 1'b0, 8'h24, wells, 2'b00);
    add_op(13, 1'b0, 8'h28, 32'h0, 2'b00);
    add_op(14, 1'b0, 8'h04, 32'h1, 2'b00);

    // The set-up and the wells start in the first cycle after the pins rise
    wait (core_rose);
    @(posedge clk);
    op_limit <= SETUP_OPS;
    source_on <= 1'b1;

    wait (records == wells || cycle >= cycle_limit);
    @(posedge axil_clk);
    op_limit <= OPS;
    wait (op_next == OPS || cycle >= cycle_limit);
    repeat (20) @(posedge clk);

    $display("cluster: case %s, %0d wells, %0d records, %0d register accesses, %0d clk and %0d axil_clk edges checked",
             case_folder, wells, records, op_next, checked_clk_edges, checked_axil_edges);
    $display("cluster: %0d unknown, %0d other failures", unknowns, failures);
    if (records != wells || op_next != OPS) begin
      $display("FOURSTATE FAIL cluster: %0d of %0d records and %0d of %0d register accesses by cycle %0d", records,
               wells, op_next, OPS, cycle_limit);
    end else if (unknowns != 0 || failures != 0) begin
      $display("FOURSTATE FAIL cluster");
    end else begin
      $display("FOURSTATE PASS cluster");
    end
    $finish;
  end

endmodule
