// Well loader. Wells alternate between the two halves of the buffers. A packet is admitted at the
// port only when its half is free, that is when the last beat of the record of the well two before
// it has left the call port, and its beats then go to the parameter registers of the half and to
// the flow-vector buffer. The search has priority on the buffer, so a beat waits when they meet.
module bc_well_loader
  import bc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Admission at the port
  input  logic          port_valid,
  input  logic          port_ready,
  input  logic          port_last,
  output logic          room,

  // Beats from the port slice
  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [63:0]   beat_data,
  input  logic          beat_last,

  // Flow-vector buffer writes
  input  logic          fv_busy,
  output logic          fv_wr_en,
  output logic [7:0]    fv_wr_addr,
  output logic [63:0]   fv_wr_data,

  // Halves
  output logic [1:0]    well_loaded,
  input  logic          search_take,
  input  logic          search_half,
  output well_params_t  search_params,
  input  logic          record_left,
  input  logic          record_half,
  output logic [15:0]   record_id,
  output logic [1:0]    record_flags
);

  localparam int TRAILER_BEAT = ENGINE_WELL_BEATS - 1;

  // Admission: a half is busy from the first beat of its well until the well's record has left
  logic       port_fire;
  logic       in_packet_q;
  logic       port_half_q;
  logic       leave_half_q;
  logic [1:0] busy_q;
  logic       room_q;
  logic       in_packet_next;
  logic       port_half_next;
  logic [1:0] busy_next;

  assign port_fire = port_valid && port_ready;

  always_comb begin
    in_packet_next = port_fire ? !port_last : in_packet_q;
    port_half_next = port_half_q ^ (port_fire && port_last);
    busy_next = busy_q;
    if (port_fire && !in_packet_q) begin
      busy_next[port_half_q] = 1'b1;
    end
    if (record_left) begin
      busy_next[leave_half_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      port_half_q <= 1'b0;
      leave_half_q <= 1'b0;
      busy_q <= 2'b00;
      room_q <= 1'b0;
    end else begin
      in_packet_q <= in_packet_next;
      port_half_q <= port_half_next;
      leave_half_q <= leave_half_q ^ record_left;
      busy_q <= busy_next;
      room_q <= in_packet_next || !busy_next[port_half_next];
    end
  end

  assign room = room_q;

  // Beat positions. A trailer that comes early leaves the missing beats to be filled with zeros.
  logic [7:0]  beat_q;
  logic        fill_q;
  logic        load_half_q;
  logic        step;
  logic        trailer;
  logic        complete;
  logic        flow_beat;
  logic [63:0] data;
  logic [1:0]  loaded_q;

  assign beat_ready = !fill_q && !fv_busy;
  assign step = fill_q ? !fv_busy : (beat_valid && beat_ready);
  assign trailer = !fill_q && beat_last;
  assign flow_beat = (beat_q >= 8'd2) && (beat_q < 8'(TRAILER_BEAT));
  assign data = fill_q ? 64'd0 : beat_data;
  assign complete = step && (trailer ? (beat_q >= 8'(TRAILER_BEAT)) : (fill_q && beat_q == 8'(TRAILER_BEAT - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 8'd0;
      fill_q <= 1'b0;
      load_half_q <= 1'b0;
      loaded_q <= 2'b00;
    end else begin
      if (complete) begin
        beat_q <= 8'd0;
        fill_q <= 1'b0;
        load_half_q <= !load_half_q;
      end else if (step && trailer) begin
        fill_q <= 1'b1;
      end else if (step && beat_q < 8'(TRAILER_BEAT)) begin
        beat_q <= beat_q + 8'd1;
      end
      if (complete) begin
        loaded_q[load_half_q] <= 1'b1;
      end
      if (search_take) begin
        loaded_q[search_half] <= 1'b0;
      end
    end
  end

  assign well_loaded = loaded_q;

  assign fv_wr_en = step && !trailer && flow_beat;
  assign fv_wr_addr = {load_half_q, beat_q[6:0] - 7'd2};
  assign fv_wr_data = data;

  // Parameters and trailer of each half
  logic [1:0][63:0] order;
  logic [1:0][63:0] values;
  logic [1:0][17:0] trailer_bits;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        this_half;
    logic        order_clk;
    logic        values_clk;
    logic        trailer_clk;
    logic [63:0] order_q;
    logic [63:0] values_q;
    logic [17:0] trailer_q;

    assign this_half = load_half_q == 1'(h);

    bc_clock_gate u_order_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (step && !trailer && this_half && beat_q == 8'd0),
      .scan_en (scan_en),
      .gclk    (order_clk)
    );

    bc_clock_gate u_values_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (step && !trailer && this_half && beat_q == 8'd1),
      .scan_en (scan_en),
      .gclk    (values_clk)
    );

    bc_clock_gate u_trailer_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (step && trailer && this_half),
      .scan_en (scan_en),
      .gclk    (trailer_clk)
    );

    always_ff @(posedge order_clk) begin
      order_q <= data;
    end

    always_ff @(posedge values_clk) begin
      values_q <= data;
    end

    always_ff @(posedge trailer_clk) begin
      trailer_q <= beat_data[17:0];
    end

    assign order[h] = order_q;
    assign values[h] = values_q;
    assign trailer_bits[h] = trailer_q;
  end

  logic [63:0] search_values;
  logic [17:0] record_trailer;

  assign search_values = search_half ? values[1] : values[0];
  assign record_trailer = record_half ? trailer_bits[1] : trailer_bits[0];

  always_comb begin
    search_params.flow_order = search_half ? order[1] : order[0];
    search_params.carry_fwd = search_values[15:0];
    search_params.incomplete = search_values[31:16];
    search_params.metric_bias = search_values[47:32];
    search_params.ext_budget = search_values[63:48];
  end

  assign record_id = record_trailer[15:0];
  assign record_flags = record_trailer[17:16];

endmodule
