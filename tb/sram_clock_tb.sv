// Runs the workload with scan enable raised for single cycles, for the SRAM clock check.
module sram_clock_tb;

  localparam real PARSER_PERIOD_NS = 13.333;
  localparam int  BEATS = 4096;
  localparam int  CYCLES = 6000;
  localparam int  SCAN_SPACING = 37;         // core cycles between scan enable pulses, prime to the round

  // CLOCKS AND RESETS
  real  core_period_ns = 12.0;
  logic core_clk = 1'b0;
  logic parser_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic parser_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 12.0;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    forever begin
      #(PARSER_PERIOD_NS / 2.0);
      parser_clk = !parser_clk;
    end
  end

  // DESIGN
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic [1:0]  m_axis_tid;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_out;

  mianus_rans dut (
    .parser_clk    (parser_clk),
    .parser_rst_n  (parser_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // INPUT STREAM
  logic [35:0] beats [BEATS];
  int          beat;

  initial begin
    $readmemh("tests/cases/workload.in.hex", beats);
    if ($isunknown(beats[0])) begin
      $display("BENCH FAIL no workload beats");
      $finish;
    end
  end

  assign s_axis_tvalid = parser_rst_n && beat < BEATS && !$isunknown(beats[beat]);
  assign s_axis_tdata = beats[beat][31:0];
  assign s_axis_tlast = beats[beat][32];

  always @(posedge parser_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat <= beat + 1;
    end
  end

  // SCAN ENABLE
  // One cycle in every SCAN_SPACING, so that it meets every phase of the round. The registers
  // behind the lanes' clock gates load in those cycles, so the decoded stream is not checked here.
  int cycle;

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    scan_en <= core_rst_n && cycle % SCAN_SPACING == SCAN_SPACING - 1;
  end

  // SEQUENCE
  initial begin
    beat = 0;
    #(10 * PARSER_PERIOD_NS);
    @(negedge parser_clk);
    parser_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CYCLES) @(posedge core_clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
