// Scan shift testbench for the engine or cluster netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef CLUSTER
  localparam int Chains = 18;
`else
  localparam int Chains = 4;
`endif
  localparam realtime HalfPeriod = 5ns;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Functional inputs stay low and resets stay released, because shift uses
  // only the scan ports and the clocks.
`ifdef CLUSTER
  bc_cluster dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(1'b1),
    .axil_rst_n(1'b1),
    .s_axis_well_tvalid(1'b0),
    .s_axis_well_tready(),
    .s_axis_well_tdata(64'd0),
    .s_axis_well_tlast(1'b0),
    .m_axis_call_tvalid(),
    .m_axis_call_tready(1'b0),
    .m_axis_call_tdata(),
    .m_axis_call_tlast(),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr(8'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr(8'd0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  bc_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .well_valid(1'b0),
    .well_ready(),
    .well_data(64'd0),
    .well_last(1'b0),
    .call_valid(),
    .call_ready(1'b0),
    .call_data(),
    .call_last(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // One line of scan_in bits per cycle in, one line of scan_out bits out.
  // scan_out is sampled before each rising edge, so a bit driven in cycle k
  // through a chain of n flops is read in cycle k + n.
  initial begin
    string stimulus_file;
    string response_file;
    int stimulus;
    int response;
    int cycles;
    logic [Chains-1:0] bits;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE");
    end
    stimulus = $fopen(stimulus_file, "r");
    if (stimulus == 0) begin
      $fatal(1, "cannot read %s", stimulus_file);
    end
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    cycles = 0;
    while ($fscanf(stimulus, "%h\n", bits) == 1) begin
      $fwrite(response, "%h\n", scan_out);
      scan_in = bits;
      #HalfPeriod;
      clk = 1'b1;
      axil_clk = 1'b1;
      #HalfPeriod;
      clk = 1'b0;
      axil_clk = 1'b0;
      cycles++;
    end
    $fwrite(response, "%h\n", scan_out);
    $fclose(response);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
