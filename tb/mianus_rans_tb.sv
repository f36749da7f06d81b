`timescale 1ns/1ps

module mianus_rans_tb;

`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int TID_WIDTH = $clog2(LANES);
  localparam int MAX_BEATS = 1 << 18;
  localparam int CLEAN_AT = MAX_BEATS / 2;       // the clean case sits in the third quarter of the beat arrays
  localparam int RECONFIGURE_AT = CLEAN_AT + CLEAN_AT / 2;
  localparam real PARSER_PERIOD_NS = 13.333;
  localparam real PORT_OUTPUT_NS = 5.3;          // output budget of the s_axis port
  localparam real SETUP_WINDOW_NS = 0.5;         // a core reset this close before a parser_clk edge counts from the next one
  localparam int KEPT_BEATS = 2;                 // most input beats kept from the fall of core_rst_n
  localparam int RESET_CYCLES = 3;               // the specification's minimum, in cycles of the reset's own clock
  localparam int RESET_SYNC_EDGES = 2;           // reset synchronizer depth, 0 with test_mode high
  localparam int EDGE_HISTORY = 64;
  localparam int ROUND_CYCLES = 7;
  localparam int MAX_ERRORS = 20;
  localparam int QUIET_CYCLES = 300;
  localparam int STALL_CYCLES = 20000;
  localparam int STARVE_CYCLES = 700;            // longer than a block start or four rebuilds
  localparam real SWEEP_SPAN_NS = 84.0;          // seven core cycles from the handshake
  localparam real SWEEP_STEP_NS = 3.0;
  localparam int TRICKLE_GAP = 40;               // parser_clk cycles, longest idle gap between beats
  localparam logic [35:0] IN_END = 36'hF_FFFF_FFFF;
  localparam logic [47:0] OUT_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] PARSER_RESET_STATUS = 48'h201F_0000_0005;
  localparam logic [47:0] BAD_TYPE_STATUS = 48'h201F_0000_0002;

  typedef enum int {IGNORE, STRICT, AFTER_PARSER_RESET, STREAM} monitor_mode_t;

  // PORTS
  logic        parser_clk = 1'b0;
  logic        parser_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic [TID_WIDTH-1:0] m_axis_tid;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;

  // The sign-off build must see the design at its default lane count, so the override is compiled
  // only when BENCH_LANES is defined (tb/run_lanes.sh)
`ifdef BENCH_LANES
  mianus_rans #(.LANES(LANES)) dut (
`else
  mianus_rans dut (
`endif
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
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real core_period_ns = 12.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Half periods of 6.666 and 6.667 ns keep the 13.333 ns period at 1 ps resolution
  initial begin
    #1.9;
    forever begin
      parser_clk = 1'b1;
      #6.666;
      parser_clk = 1'b0;
      #6.667;
    end
  end

  // ERRORS AND VERDICT
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;
  string test_name = "";
  string case_name = "";
  string clean_name = "";
  string reconfigure_name = "reconfigure";
  string cases_folder = "tests/cases";
  int core_resets = 0;
  int parser_resets = 0;
  int received_beats = 0;
  int accepted_beats = 0;
  int ready_rises = 0;
  int ready_rises_offered = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s on %s and %s: %0d input beats accepted, %0d output beats seen, %0d core and %0d parser resets",
             test_name, case_name, clean_name, accepted_beats, received_beats, core_resets, parser_resets);
    $display("%0d of %0d releases had a beat offered at the first s_axis_tready edge", ready_rises_offered, ready_rises);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("at %0.3f ns: %s", $realtime, text);
    if (error_count <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic string describe(logic [47:0] beat);
    return $sformatf("%012h (tuser %0d tid %0d tlast %0d tkeep %04b tdata %08h)",
                     beat, beat[45:44], beat[43:40], beat[36], beat[35:32], beat[31:0]);
  endfunction

  // CASE FILES
  logic [35:0] in_beats [MAX_BEATS];
  logic [47:0] out_beats [MAX_BEATS];
  int in_count = 0;                  // traffic case from index 0
  int out_count = 0;
  int clean_in_count = 0;            // clean case from CLEAN_AT
  int clean_out_count = 0;
  int reconfigure_in_count = 0;      // parser_reset run only, from RECONFIGURE_AT
  int reconfigure_out_count = 0;

  function automatic int beat_number(int index);
    if (index >= RECONFIGURE_AT)
      return index - RECONFIGURE_AT;
    return index % CLEAN_AT;
  endfunction

  function automatic string case_at(int index);
    if (index >= RECONFIGURE_AT)
      return reconfigure_name;
    return index >= CLEAN_AT ? clean_name : case_name;
  endfunction

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name, int first, int room, output int input_beats, output int output_beats);
    string in_path;
    string out_path;
    in_path = {cases_folder, "/", name, ".in.hex"};
    out_path = {cases_folder, "/", name, ".out.hex"};
    input_beats = 0;
    output_beats = 0;
    if (!readable(in_path) || !readable(out_path)) begin
      report_error($sformatf("cannot read %s and %s", in_path, out_path));
      finish_run();
      return;
    end
    $readmemh(in_path, in_beats, first);
    $readmemh(out_path, out_beats, first);

    input_beats = -1;
    for (int i = first; i < first + room && input_beats < 0; i++)
      if (in_beats[i] === IN_END)
        input_beats = i - first;
    output_beats = -1;
    for (int i = first; i < first + room && output_beats < 0; i++)
      if (out_beats[i] === OUT_END)
        output_beats = i - first;
    if (input_beats < 0 || output_beats < 0) begin
      report_error($sformatf("%s or %s has no end line", in_path, out_path));
      finish_run();
      return;
    end

    for (int i = first; i < first + input_beats; i++)
      if ($isunknown(in_beats[i]) || in_beats[i][35:33] != 3'b000)
        report_error($sformatf("%s line %0d is not a beat: %09h", in_path, i - first + 1, in_beats[i]));
    for (int i = first; i < first + output_beats; i++)
      if ($isunknown(out_beats[i]) || out_beats[i][47:46] != 2'b00 || out_beats[i][43:40] >= LANES || out_beats[i][39:37] != 3'b000)
        report_error($sformatf("%s line %0d is not a beat: %012h", out_path, i - first + 1, out_beats[i]));
    $display("case %s: %0d input beats, %0d output beats", name, input_beats, output_beats);
  endtask

  // Header index and beat count of the longest block packet
  task automatic find_longest_block(output int header, output int length);
    int start;
    start = 0;
    header = -1;
    length = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_beats[i][32]) begin
        if (in_beats[start][31:24] == 8'hB0 && i - start + 1 > length) begin
          header = start;
          length = i - start + 1;
        end
        start = i + 1;
      end
    end
  endtask

  // Index of the clean case's first block header
  task automatic find_clean_block(output int header);
    bit packet_start;
    packet_start = 1'b1;
    header = -1;
    for (int i = CLEAN_AT; i < CLEAN_AT + clean_in_count && header < 0; i++) begin
      if (packet_start && in_beats[i][31:24] == 8'hB0)
        header = i;
      packet_start = in_beats[i][32];
    end
  endtask

  // INPUT DRIVER
  int drive_next = 0;                // next beat of in_beats to offer
  int drive_end = 0;                 // beats from here on are held back
  int gap_percent = 0;               // chance of idle cycles ahead of a beat
  int gap_longest = 1;
  bit drive_paused = 1'b0;
  bit restart_pending = 1'b0;        // finish the cut packet, then send the clean case
  bit random_traffic = 1'b0;
  bit in_packet = 1'b0;
  int idle_cycles = 0;
  realtime first_header_time = -1.0;
  realtime last_progress = 0.0;
  bit record_sends = 1'b0;
  int sent_beats [$];                // beats that the parser counts as sent, and their edges
  realtime sent_times [$];

  // The parser sees s_axis_tready through the port's output budget, as the level PORT_OUTPUT_NS
  // before its edge. A port that changes later in the cycle makes it lose or repeat a beat.
  logic parser_ready = 1'b0;

  always @(posedge parser_clk) begin
    #(PARSER_PERIOD_NS - PORT_OUTPUT_NS);
    parser_ready = s_axis_tready;
  end

  always @(posedge parser_clk or negedge parser_rst_n) begin
    if (!parser_rst_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tdata <= '0;
      in_packet = 1'b0;
      idle_cycles = 0;
    end else begin
      bit free;
      free = !s_axis_tvalid;

      // Handshake
      if (s_axis_tvalid && parser_ready) begin
        free = 1'b1;
        accepted_beats++;
        last_progress = $realtime;
        if (!random_traffic) begin
          if (!in_packet && s_axis_tdata[31:24] == 8'hB0 && first_header_time < 0.0)
            first_header_time = $realtime;
          if (record_sends) begin
            sent_beats.push_back(drive_next);
            sent_times.push_back($realtime);
          end
          in_packet = !s_axis_tlast;
          drive_next++;
        end
        if (gap_percent > 0 && $urandom_range(99) < gap_percent)
          idle_cycles = $urandom_range(gap_longest, 1);
      end

      // Next beat
      if (free) begin
        s_axis_tvalid <= 1'b0;
        if (restart_pending && !in_packet) begin
          restart_pending = 1'b0;
          drive_next = CLEAN_AT;
          drive_end = CLEAN_AT + clean_in_count;
        end
        if (idle_cycles > 0) begin
          idle_cycles--;
        end else if (random_traffic) begin
          s_axis_tvalid <= $urandom_range(1);
          s_axis_tdata <= $urandom;
          s_axis_tlast <= ($urandom_range(7) == 0);
        end else if (!drive_paused && drive_next < drive_end) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= in_beats[drive_next][31:0];
          s_axis_tlast <= in_beats[drive_next][32];
        end
      end
    end
  end

  // OUTPUT READY
  int ready_low_percent = 0;

  always @(posedge core_clk)
    m_axis_tready <= ($urandom_range(99) >= ready_low_percent);

  // OUTPUT MONITOR
  monitor_mode_t monitor_mode = IGNORE;
  int expect_index = 0;
  int expect_end = 0;
  int quiet_cycles = 0;
  bit flushing = 1'b0;
  int last_flush_lane = -1;
  int flushed_beats = 0;
  int cut_rounds = -1;               // rounds of the cut block, from its first partial beat
  int cut_outcomes [$];              // cut_rounds at each status 5
  string cut_lanes = "";             // lanes of the symbol beats since the parser reset
  int segment_symbols [LANES];       // symbols of each lane's current segment received so far
  bit segment_open [LANES];          // the lane's last beat had no tlast
  int stalled_cycles = 0;            // m_axis_tvalid high with m_axis_tready low
  int stall_length = 0;
  int longest_stall = 0;
  realtime beat_time [MAX_BEATS];
  logic [47:0] stream_seen [$];      // STREAM: output beats since the last core reset

  wire [47:0] output_beat = {2'b00, m_axis_tuser, 4'(m_axis_tid), 3'b000, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

  function automatic void expect_beats(int first, int count);
    monitor_mode = STRICT;
    expect_index = first;
    expect_end = first + count;
    flushing = 1'b0;
  endfunction

  function automatic void expect_clean();
    expect_beats(CLEAN_AT, clean_out_count);
  endfunction

  task automatic check_in_order(logic [47:0] beat);
    if (expect_index >= expect_end) begin
      report_error($sformatf("output beat after all expected ones: got %s", describe(beat)));
      return;
    end
    if (beat !== out_beats[expect_index])
      report_error($sformatf("mismatch at output beat %0d of %s: expected %s, got %s",
                             beat_number(expect_index), case_at(expect_index),
                             describe(out_beats[expect_index]), describe(beat)));
    beat_time[expect_index] = $realtime;
    expect_index++;
  endtask

  // A lane's flushed beat holds the first symbols of its next expected beat, never all of them
  function automatic bit is_partial(logic [47:0] got, logic [47:0] expected);
    int kept;
    logic [31:0] mask;
    case (got[35:32])
      4'b0001: kept = 1;
      4'b0011: kept = 2;
      4'b0111: kept = 3;
      4'b1111: kept = 4;
      default: return 1'b0;
    endcase
    mask = (kept == 4) ? 32'hFFFF_FFFF : (32'h1 << (8 * kept)) - 32'h1;
    if (got[45] || !got[36] || got[44] != expected[44] || got[43:40] != expected[43:40])
      return 1'b0;
    if (kept >= $countones(expected[35:32]))
      return 1'b0;
    return (got[31:0] & ~mask) == 32'h0 && (got[31:0] & mask) == (expected[31:0] & mask);
  endfunction

  function automatic void follow_segments(logic [47:0] beat);
    int lane;
    if (beat[45])
      return;
    lane = beat[43:40];
    if (beat[44])
      segment_symbols[lane] = 0;
    segment_symbols[lane] += $countones(beat[35:32]);
    segment_open[lane] = !beat[36];
  endfunction

  // Beats of the cut stream, then each lane's partial beat in lane order, then status 5. Every
  // lane still in the block has decoded the same number of symbols, so the partial beats give the
  // last round, and a beat that this round completes must come before them.
  task automatic check_after_parser_reset(logic [47:0] beat);
    int lane;
    int match;
    int rounds;
    if (!beat[45])
      cut_lanes = {cut_lanes, $sformatf(" %0d", beat[43:40])};
    if (!flushing && expect_index < expect_end && beat === out_beats[expect_index]) begin
      beat_time[expect_index] = $realtime;
      expect_index++;
      return;
    end

    if (beat[45]) begin
      if (beat !== PARSER_RESET_STATUS)
        report_error($sformatf("status after a parser reset: expected %s, got %s", describe(PARSER_RESET_STATUS), describe(beat)));
      $display("%0.3f ns: status beat after %0d beats of the cut stream and %0d flushed beats, lanes%s since the reset",
               $realtime, beat_number(expect_index), flushed_beats, cut_lanes);
      if (cut_rounds >= 0)
        for (int l = 0; l < LANES; l++)
          if (segment_open[l])
            report_error($sformatf("lane %0d had sent %0d symbols of its segment when the block was cut after round %0d, and sent no more before status 5",
                                   l, segment_symbols[l], cut_rounds));
      cut_outcomes.push_back(cut_rounds);
      expect_clean();
      return;
    end

    flushing = 1'b1;
    flushed_beats++;
    lane = beat[43:40];
    if (lane <= last_flush_lane)
      report_error($sformatf("flushed beat of lane %0d after lane %0d, with status 5 still to come: got %s", lane, last_flush_lane, describe(beat)));
    last_flush_lane = lane;
    rounds = (beat[44] ? 0 : segment_symbols[lane]) + $countones(beat[35:32]);
    if (cut_rounds < 0)
      cut_rounds = rounds;
    else if (rounds != cut_rounds)
      report_error($sformatf("partial beat of lane %0d ends at symbol %0d of its segment, the first partial beat at symbol %0d: got %s",
                             lane, rounds, cut_rounds, describe(beat)));
    match = -1;
    for (int i = expect_index; i < expect_end && match < 0; i++)
      if (out_beats[i][43:40] == lane && !out_beats[i][45])
        match = i;
    if (match < 0)
      report_error($sformatf("beat after a parser reset matches no expected beat of lane %0d: got %s", lane, describe(beat)));
    else if (beat === out_beats[match])
      report_error($sformatf("beat of lane %0d that round %0d completes came after the partial beats of round %0d: output beat %0d of %s, %s",
                             lane, rounds, cut_rounds, beat_number(match), case_at(match), describe(beat)));
    else if (!is_partial(beat, out_beats[match]))
      report_error($sformatf("beat after a parser reset is neither output beat %0d nor a flushed part of beat %0d: expected %s, got %s",
                             expect_index, match, describe(out_beats[match]), describe(beat)));
  endtask

  always @(posedge core_clk) begin
    quiet_cycles++;
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1) begin
      stalled_cycles++;
      stall_length++;
      if (stall_length > longest_stall)
        longest_stall = stall_length;
    end else begin
      stall_length = 0;
    end
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      quiet_cycles = 0;
      received_beats++;
      last_progress = $realtime;
      case (monitor_mode)
        STRICT: check_in_order(output_beat);
        AFTER_PARSER_RESET: check_after_parser_reset(output_beat);
        STREAM: stream_seen.push_back(output_beat);
        default: ;
      endcase
      follow_segments(output_beat);
    end
  end

  // A core reset loses every beat not yet sent, so only the clean case is expected after it
  always @(negedge core_rst_n) begin
    if (monitor_mode != IGNORE && monitor_mode != STREAM)
      expect_clean();
    foreach (segment_open[lane])
      segment_open[lane] = 1'b0;
  end

  // OUTPUT PROTOCOL
  bit core_reset_seen = 1'b0;
  bit parser_reset_seen = 1'b0;
  wire [TID_WIDTH+36:0] output_payload = {m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tuser, m_axis_tlast};

  property output_held;
    @(posedge core_clk) disable iff (!core_rst_n || !core_reset_seen)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(output_payload);
  endproperty

  assert property (output_held)
    else report_error($sformatf("m_axis beat dropped or changed while m_axis_tready was low: now %s", describe(output_beat)));

  // Every output is low from a core reset to the first beat, and keeps the last beat sent between beats
  bit beat_sent = 1'b0;              // a beat has been transferred since the last core reset
  logic [47:0] last_sent = '0;

  always @(posedge core_clk) begin
    if (core_reset_seen && m_axis_tvalid !== 1'b1) begin
      if (!beat_sent && output_beat !== '0)
        report_error($sformatf("m_axis output not low after a core reset with no beat sent yet: %s", describe(output_beat)));
      else if (beat_sent && output_beat !== last_sent)
        report_error($sformatf("m_axis data or sideband changed between beats: sent %s, now %s", describe(last_sent), describe(output_beat)));
    end
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beat_sent = 1'b1;
      last_sent = output_beat;
    end
  end

  // RESET BEHAVIOUR AT THE PORTS
  int parser_edges_after_release = -1;   // counting while s_axis_tready is awaited
  int last_rise_edge = -1;               // edge of the last rise after a release
  bit ready_fell = 1'b0;                 // s_axis_tready seen low since the last reset asserted
  realtime parser_release_time = 0.0;
  realtime core_release_time = 0.0;
  bit parser_release_bypassed = 1'b0;
  bit core_release_bypassed = 1'b0;
  bit strict_core_reset = 1'b0;          // core_reset_strict: the port closed at once, the outcome not taken
  bit input_held = 1'b0;                 // from the fall of core_rst_n to the rise of s_axis_tready after it
  bit input_low_seen = 1'b0;
  realtime core_fall_time = 0.0;
  int edges_after_core_fall = 0;
  bit fall_watch = 1'b0;                 // from the fall of core_rst_n until s_axis_tready is up again
  bit fall_late = 1'b0;                  // the fall came within the setup window of the first edge
  bit ready_closed = 1'b0;
  int fall_edges = 0;
  int last_open_edge = 0;                // last edge after the fall that sampled s_axis_tready high
  realtime fall_edge_times [$];
  realtime kept_from = 0.0;              // beats accepted from this edge on are kept
  realtime parser_edge_times [$];
  realtime core_edge_times [$];

  always @(negedge core_rst_n) begin
    core_resets++;
    core_reset_seen = 1'b1;
    parser_edges_after_release = -1;
    ready_fell = 1'b0;
    beat_sent = 1'b0;
    last_progress = $realtime;
    input_held = 1'b1;
    input_low_seen = 1'b0;
    core_fall_time = $realtime;
    edges_after_core_fall = 0;
    fall_watch = 1'b1;
    ready_closed = 1'b0;
    fall_edges = 0;
    last_open_edge = 0;
    fall_edge_times.delete();
    #0.5;
    if (strict_core_reset && s_axis_tready !== 1'b0)
      report_error("s_axis_tready did not fall at once with core_rst_n");
    if (m_axis_tvalid !== 1'b0)
      report_error("m_axis_tvalid did not fall at once with core_rst_n");
    if (output_beat !== '0)
      report_error($sformatf("m_axis output not cleared at once by core_rst_n: %s", describe(output_beat)));
  end

  always @(negedge parser_rst_n) begin
    parser_resets++;
    parser_reset_seen = 1'b1;
    parser_edges_after_release = -1;
    ready_fell = 1'b0;
    last_progress = $realtime;
    #0.5;
    if (s_axis_tready !== 1'b0)
      report_error("s_axis_tready did not fall at once with parser_rst_n");
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    core_release_bypassed = test_mode;
  end

  always @(posedge parser_rst_n) begin
    parser_release_time = $realtime;
    parser_release_bypassed = test_mode;
  end

  always @(posedge core_rst_n or posedge parser_rst_n)
    if (core_rst_n && parser_rst_n)
      parser_edges_after_release = 0;

  always @(posedge core_clk) begin
    core_edge_times.push_back($realtime);
    if (core_edge_times.size() > EDGE_HISTORY)
      void'(core_edge_times.pop_front());
  end

  // Index of the first recorded edge after a time. An edge of the other clock at the same time may
  // be sampled either way, so the earliest prediction counts it as after and the latest does not.
  function automatic int edge_after(realtime times [$], realtime moment, bit same_time_after);
    foreach (times[i])
      if (times[i] > moment || (same_time_after && times[i] == moment))
        return i;
    return -1;
  endfunction

  // Parser edge at which s_axis_tready rises, counted from the last release as the interface gives it.
  // Returns 0 while an edge that it needs is still to come.
  function automatic bit ready_rise_edge(bit same_time_after, output int rise);
    int write_start;
    int core_seen;
    int sample;
    int write_ready;
    int core_resume;
    int parser_resume;
    int first;
    realtime core_seen_time;

    // Write side out of reset, and the released core reset at its synchronizer
    if (parser_release_time < parser_edge_times[0]) begin
      write_start = 0;
    end else begin
      write_start = edge_after(parser_edge_times, parser_release_time, same_time_after);
      if (write_start < 0)
        return 1'b0;
      write_start += parser_release_bypassed ? 0 : RESET_SYNC_EDGES;
    end
    if (core_release_time < core_edge_times[0]) begin
      core_seen_time = 0.0;
    end else if (core_release_bypassed) begin
      core_seen_time = core_release_time;
    end else begin
      core_seen = edge_after(core_edge_times, core_release_time, same_time_after);
      if (core_seen < 0 || core_seen + RESET_SYNC_EDGES - 1 >= core_edge_times.size())
        return 1'b0;
      core_seen_time = core_edge_times[core_seen + RESET_SYNC_EDGES - 1];
    end
    sample = edge_after(parser_edge_times, core_seen_time, same_time_after);
    if (sample < 0)
      return 1'b0;
    if (sample < write_start)
      sample = write_start;

    // Clear, ready, the read side's resume and its way back
    write_ready = sample + 4;
    if (write_ready >= parser_edge_times.size())
      return 1'b0;
    core_resume = edge_after(core_edge_times, parser_edge_times[write_ready], same_time_after) + 2;
    if (core_resume < 2 || core_resume >= core_edge_times.size())
      return 1'b0;
    parser_resume = edge_after(parser_edge_times, core_edge_times[core_resume], same_time_after);
    if (parser_resume < 0)
      return 1'b0;

    first = edge_after(parser_edge_times, core_release_time > parser_release_time ? core_release_time : parser_release_time, 1'b0);
    rise = parser_resume + 3 - first + 1;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (core_reset_seen && $isunknown(m_axis_tvalid))
      report_error("m_axis_tvalid is unknown after reset");
    if (core_reset_seen && m_axis_tvalid === 1'b1 && $isunknown(output_payload))
      report_error($sformatf("m_axis sideband or data unknown with m_axis_tvalid high: %s", describe(output_beat)));
    if (!core_rst_n && m_axis_tvalid !== 1'b0)
      report_error("m_axis_tvalid high while core_rst_n is low");
  end

  always @(posedge s_axis_tready)
    if (strict_core_reset && core_rst_n === 1'b0)
      report_error("s_axis_tready rose while core_rst_n was low");

  always @(posedge parser_clk) begin
    int earliest;
    int latest;
    bit known;

    parser_edge_times.push_back($realtime);
    if (parser_edge_times.size() > EDGE_HISTORY)
      void'(parser_edge_times.pop_front());
    if (parser_reset_seen && $isunknown(s_axis_tready))
      report_error("s_axis_tready is unknown after reset");
    if (!parser_rst_n && s_axis_tready !== 1'b0)
      report_error("s_axis_tready high while parser_rst_n is low");

    // No beat goes in from the fall of core_rst_n until s_axis_tready rises after the release
    if (strict_core_reset && input_held && $realtime > core_fall_time) begin
      edges_after_core_fall++;
      if (s_axis_tready === 1'b1 && core_rst_n === 1'b1 && input_low_seen)
        input_held = 1'b0;
      else if (s_axis_tready === 1'b1 && s_axis_tvalid === 1'b1)
        report_error($sformatf("input beat accepted at parser_clk edge %0d after core_rst_n fell: %09h",
                               edges_after_core_fall, {s_axis_tlast, s_axis_tdata}));
      else if (s_axis_tready !== 1'b0)
        report_error($sformatf("s_axis_tready high at parser_clk edge %0d after core_rst_n fell", edges_after_core_fall));
      else
        input_low_seen = 1'b1;
    end

    // This edge samples the level set at the last one. A core reset of the minimum length can end
    // before s_axis_tready has fallen.
    if (parser_edges_after_release >= 0) begin
      known = ready_rise_edge(1'b1, earliest) && ready_rise_edge(1'b0, latest);
      if (s_axis_tready === 1'b1 && ready_fell) begin
        ready_rises++;
        last_rise_edge = parser_edges_after_release;
        if (!known || parser_edges_after_release < earliest || parser_edges_after_release > latest)
          report_error($sformatf("s_axis_tready rose at parser_clk edge %0d after the last release, expected edge %0s",
                                 parser_edges_after_release, !known ? "later"
                                 : earliest == latest ? $sformatf("%0d", earliest) : $sformatf("%0d or %0d", earliest, latest)));
        if (s_axis_tvalid === 1'b1)
          ready_rises_offered++;
        else
          report_error("no beat was offered in the first cycle of s_axis_tready after a reset");
        parser_edges_after_release = -1;
      end else if (known && parser_edges_after_release >= latest) begin
        report_error($sformatf("s_axis_tready still low at parser_clk edge %0d after the last release, expected at edge %0d",
                               parser_edges_after_release, latest));
        parser_edges_after_release = -1;
      end else begin
        parser_edges_after_release++;
      end
    end
    if (s_axis_tready === 1'b0)
      ready_fell = 1'b1;
  end

  // INPUT PORT AFTER A CORE RESET
  // Edge j samples the level set at edge j - 1. The write side takes the fall at edge 1, or at edge
  // 2 after a fall in the setup window, and s_axis_tready is low from the edge after that. The beats
  // accepted at the sampling edge and the next one are kept, so an edge-1 beat is dropped when
  // s_axis_tready falls at edge 3.
  always @(posedge parser_clk) begin
    int close_edge;
    if (fall_watch && $realtime > core_fall_time) begin
      fall_edges++;
      fall_edge_times.push_back($realtime);
      if (fall_edges == 1)
        fall_late = $realtime - core_fall_time < SETUP_WINDOW_NS;
      close_edge = fall_late ? 3 : 2;
      if (!ready_closed) begin
        if (s_axis_tready === 1'b1)
          last_open_edge = fall_edges;
        if (fall_edges > close_edge && s_axis_tready !== 1'b0) begin
          report_error($sformatf("s_axis_tready still high after parser_clk edge %0d from the fall of core_rst_n, low expected from edge %0d%s",
                                 fall_edges - 1, close_edge, fall_late ? " (fall in the setup window)" : ""));
          fall_watch = 1'b0;
        end else if (fall_edges > close_edge) begin
          ready_closed = 1'b1;
          kept_from = fall_edge_times[last_open_edge == 3 ? 1 : 0];
        end
      end else if (s_axis_tready !== 1'b0) begin
        if (core_rst_n !== 1'b1)
          report_error($sformatf("s_axis_tready high again at parser_clk edge %0d from the fall of core_rst_n, with core_rst_n still low", fall_edges));
        fall_watch = 1'b0;
      end
    end
  end

  // s_axis_tready is a parser_clk flop, and only the parser reset clears it between edges
  always @(s_axis_tready)
    if (parser_reset_seen && parser_rst_n === 1'b1 && parser_edge_times.size() > 0
        && $realtime - parser_edge_times[$] > PORT_OUTPUT_NS)
      report_error($sformatf("s_axis_tready changed to %b %0.3f ns after a parser_clk edge, later than the port's %0.1f ns output budget",
                             s_axis_tready, $realtime - parser_edge_times[$], PORT_OUTPUT_NS));

  // WATCHDOG
  always @(posedge core_clk)
    if ($realtime - last_progress > STALL_CYCLES * core_period_ns) begin
      report_error($sformatf("no transfer on either stream for %0d core cycles: input beat %0d of %0d next, output beat %0d of %0d expected next",
                             STALL_CYCLES, beat_number(drive_next), beat_number(drive_end), beat_number(expect_index), beat_number(expect_end)));
      finish_run();
    end

  real run_limit_ns = 50.0e6;

  initial begin
    if (!$value$plusargs("limit_ns=%f", run_limit_ns))
      run_limit_ns = 50.0e6;
    #(run_limit_ns);
    report_error($sformatf("run not finished after %0.0f ns", run_limit_ns));
    finish_run();
  end

  // RESETS
  task automatic hold_core_reset();
    core_rst_n = 1'b0;
    #(RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_parser_reset();
    parser_rst_n = 1'b0;
    #(RESET_CYCLES * PARSER_PERIOD_NS);
    parser_rst_n = 1'b1;
  endtask

  // Both resets together, with a case armed so that its beat 0 waits for s_axis_tready
  task automatic reset_both_and_send(bit clean);
    fork
      hold_core_reset();
      hold_parser_reset();
      begin
        #0.1;
        random_traffic = 1'b0;
        restart_pending = 1'b0;
        if (clean) begin
          expect_clean();
          drive_next = CLEAN_AT;
          drive_end = CLEAN_AT + clean_in_count;
        end else begin
          monitor_mode = STRICT;
          expect_index = 0;
          expect_end = out_count;
          drive_next = 0;
          drive_end = in_count;
        end
      end
    join
  endtask

  // The driver finishes the packet that was cut, which the decoder discards after the release, then
  // offers the clean case at once, so that its first beats can be among those kept
  task automatic core_reset_and_resend();
    drive_end = (drive_next < CLEAN_AT) ? in_count : CLEAN_AT + clean_in_count;
    drive_paused = 1'b0;
    core_rst_n = 1'b0;
    restart_pending = 1'b1;
    #(RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic parser_reset_and_send(int first, int last);
    parser_rst_n = 1'b0;
    #0.1;
    restart_pending = 1'b0;
    drive_paused = 1'b0;
    drive_next = first;
    drive_end = last;
    #(RESET_CYCLES * PARSER_PERIOD_NS - 0.1);
    parser_rst_n = 1'b1;
  endtask

  task automatic parser_reset_and_resend(bit block_running);
    if (block_running) begin
      monitor_mode = AFTER_PARSER_RESET;
      flushing = 1'b0;
      last_flush_lane = -1;
      flushed_beats = 0;
      cut_rounds = -1;
      cut_lanes = "";
    end else begin
      expect_clean();
    end
    parser_reset_and_send(CLEAN_AT, CLEAN_AT + clean_in_count);
  endtask

  task automatic wait_for_output();
    wait (monitor_mode == STRICT && expect_index >= expect_end);
  endtask

  task automatic wait_input_done();
    wait (drive_next >= drive_end && !restart_pending && !in_packet && !s_axis_tvalid);
  endtask

  task automatic settle();
    repeat (QUIET_CYCLES) @(posedge core_clk);
  endtask

  // Some time after the next output beat, with the driver inside a packet
  task automatic wait_mid_packet();
    int beats_seen;
    beats_seen = received_beats;
    wait (received_beats > beats_seen);
    #($urandom_range(11500, 500) / 1000.0);
    while (!in_packet) begin
      @(posedge parser_clk);
      #($urandom_range(11500, 500) / 1000.0);
    end
  endtask

  // RUNS
  task automatic run_stream(int gaps, int ready_low);
    gap_percent = gaps;
    gap_longest = 4;
    ready_low_percent = ready_low;
    reset_both_and_send(1'b0);
    wait_for_output();
    ready_low_percent = 0;
    settle();
  endtask

  // Throughput over whole block periods, from the first beat of the first block to the first beat
  // of the last one, so that every block start and rebuild in between is counted.
  // The block start is the time from the first block's header handshake to its first output beat,
  // less the rounds that fill that beat. It includes the crossing and the output register.
  // The rebuild figure is what a block period holds beyond its rounds and that block start, which
  // at this workload is the four rebuilds at the segment ends, to within a few cycles.
  task automatic report_workload();
    int block_first [$];
    bit started [LANES];
    longint symbols;
    longint lane_symbols [LANES];
    int rounds;
    real cycles;
    real symbols_per_cycle;
    real block_start;
    real rebuild;
    real worst_rebuild;

    foreach (started[lane])
      started[lane] = 1'b0;
    for (int i = 0; i < out_count; i++) begin
      if (!out_beats[i][45] && out_beats[i][44]) begin
        if (block_first.size() == 0 || started[out_beats[i][43:40]]) begin
          block_first.push_back(i);
          foreach (started[lane])
            started[lane] = 1'b0;
        end
        started[out_beats[i][43:40]] = 1'b1;
      end
    end
    if (block_first.size() < 2 || first_header_time < 0.0) begin
      report_error($sformatf("the workload has %0d blocks; two or more are needed to measure a block period", block_first.size()));
      return;
    end

    symbols = 0;
    for (int i = block_first[0]; i < block_first[block_first.size() - 1]; i++)
      if (!out_beats[i][45])
        symbols += $countones(out_beats[i][35:32]);
    cycles = (beat_time[block_first[block_first.size() - 1]] - beat_time[block_first[0]]) / core_period_ns;
    symbols_per_cycle = symbols / cycles;

    block_start = (beat_time[block_first[0]] - first_header_time) / core_period_ns
                  - ROUND_CYCLES * $countones(out_beats[block_first[0]][35:32]);

    worst_rebuild = 0.0;
    for (int block = 0; block + 1 < block_first.size(); block++) begin
      foreach (lane_symbols[lane])
        lane_symbols[lane] = 0;
      for (int i = block_first[block]; i < block_first[block + 1]; i++)
        if (!out_beats[i][45])
          lane_symbols[out_beats[i][43:40]] += $countones(out_beats[i][35:32]);
      rounds = 0;
      foreach (lane_symbols[lane])
        if (lane_symbols[lane] > rounds)
          rounds = lane_symbols[lane];
      rebuild = (beat_time[block_first[block + 1]] - beat_time[block_first[block]]) / core_period_ns
                - ROUND_CYCLES * rounds - block_start;
      $display("block %0d: %0d rounds, period %0.0f cycles", block, rounds,
               (beat_time[block_first[block + 1]] - beat_time[block_first[block]]) / core_period_ns);
      if (rebuild > worst_rebuild)
        worst_rebuild = rebuild;
    end

    $display("workload: %0d symbols in %0.0f cycles over %0d block periods", symbols, cycles, block_first.size() - 1);
    $display("FIGURE symbols_per_cycle %0.4f", symbols_per_cycle);
    $display("FIGURE rebuild_cycles %0.0f", worst_rebuild);
    $display("FIGURE block_start_cycles %0.0f", block_start);
    if (symbols_per_cycle < 0.5)
      report_error($sformatf("%0.4f symbols a cycle, below the required 0.5", symbols_per_cycle));
  endtask

  task automatic run_workload();
    gap_percent = 0;
    ready_low_percent = 0;
    reset_both_and_send(1'b0);
    wait_for_output();
    report_workload();
    settle();
  endtask

  bit profile_running = 1'b0;

  task automatic core_cycles_while_profiled(int count);
    for (int i = 0; i < count && profile_running; i++)
      @(posedge core_clk);
  endtask

  int pauses = 0;

  task automatic parser_cycles_while_profiled(int count);
    for (int i = 0; i < count && profile_running; i++)
      @(posedge parser_clk);
  endtask

  task automatic run_backpressure();
    gap_percent = 25;
    gap_longest = 6;
    reset_both_and_send(1'b0);
    profile_running = 1'b1;
    fork
      // Random, long-low and always-ready spells on m_axis_tready
      while (profile_running) begin
        ready_low_percent = 50;
        core_cycles_while_profiled($urandom_range(1500, 300));
        ready_low_percent = 100;
        core_cycles_while_profiled($urandom_range(2500, 500));
        ready_low_percent = 0;
        core_cycles_while_profiled($urandom_range(600, 100));
      end
      // Input starvation long enough to empty the FIFO and the window, then a trickle of single
      // beats that leaves the window at every fill level
      while (profile_running) begin
        parser_cycles_while_profiled($urandom_range(1500, 100));
        drive_paused = 1'b1;
        pauses++;
        parser_cycles_while_profiled($urandom_range(2500, 300));
        drive_paused = 1'b0;
        gap_percent = 100;
        gap_longest = TRICKLE_GAP;
        parser_cycles_while_profiled($urandom_range(3000, 1000));
        gap_percent = 25;
        gap_longest = 6;
      end
      begin
        wait_for_output();
        profile_running = 1'b0;
      end
    join
    drive_paused = 1'b0;
    ready_low_percent = 0;
    $display("backpressure: %0d cycles with a beat held, the longest %0d; input paused %0d times", stalled_cycles, longest_stall, pauses);
    settle();
    fill_input_fifo();
  endtask

  // INPUT FIFO FULL
  localparam int FIFO_BEATS = 16;
  localparam int FULL_EDGES = 200;               // parser_clk edges watched once the FIFO is full
  localparam int BLOCK_READ_CYCLES = 1500;       // core cycles, a block start with its whole packet read

  // The first block of the fifo_full case runs with m_axis_tready low, so it cannot end, and the
  // core reads nothing behind its packet. The packets after it are then offered at every
  // parser_clk edge. Each edge is judged by the levels settled after it.
  task automatic fill_input_fifo();
    int start;
    int following;
    int accepted;
    int offered;
    int watched;
    int full_edge;
    int last_taken;
    bit offer;
    bit failed;

    case_name = "fifo_full";
    load_case(case_name, 0, CLEAN_AT, in_count, out_count);
    if (finished)
      return;

    // Beats after the first block packet
    following = -1;
    start = 0;
    for (int i = 0; i < in_count && following < 0; i++)
      if (in_beats[i][32]) begin
        if (in_beats[start][31:24] == 8'hB0)
          following = i + 1;
        start = i + 1;
      end
    if (following < 0 || in_count - following <= FIFO_BEATS) begin
      report_error($sformatf("the %s case needs more than %0d input beats after its first block packet", case_name, FIFO_BEATS));
      return;
    end

    // Block held by the output
    ready_low_percent = 100;
    gap_percent = 0;
    reset_both_and_send(1'b0);
    drive_end = following;
    wait (drive_next >= following);
    repeat (BLOCK_READ_CYCLES)
      @(posedge core_clk);
    if (m_axis_tvalid !== 1'b1 || expect_index != 0)
      report_error($sformatf("the first block of %s has no output beat held by m_axis_tready after %0d core cycles", case_name, BLOCK_READ_CYCLES));

    // Packets behind it at full rate
    drive_end = in_count;
    offered = 0;
    watched = 0;
    full_edge = -1;
    last_taken = 0;
    accepted = 0;
    failed = 1'b0;
    while (watched < (full_edge < 0 ? FIFO_BEATS : full_edge) + FULL_EDGES) begin
      offer = s_axis_tvalid === 1'b1;
      @(posedge parser_clk);
      #(PORT_OUTPUT_NS + 0.1);
      offered += offer;
      if (offered == 0)
        continue;
      watched++;
      if (drive_next - following != accepted)
        last_taken = watched;
      accepted = drive_next - following;
      if (full_edge < 0 && accepted == FIFO_BEATS)
        full_edge = watched;
      if (failed)
        continue;
      if (accepted < offered && accepted < FIFO_BEATS) begin
        report_error($sformatf("input beat %0d offered and not taken at parser_clk edge %0d of the fill, with %0d beats in the input FIFO and room for %0d",
                               accepted + 1, watched, accepted, FIFO_BEATS));
        failed = 1'b1;
      end else if (accepted < FIFO_BEATS && s_axis_tready !== 1'b1) begin
        report_error($sformatf("s_axis_tready low after parser_clk edge %0d of the fill, with %0d beats in the input FIFO and room for %0d",
                               watched, accepted, FIFO_BEATS));
        failed = 1'b1;
      end else if (accepted > FIFO_BEATS) begin
        report_error($sformatf("input beat %0d taken at parser_clk edge %0d of the fill, with the core reading none and room for %0d",
                               accepted, watched, FIFO_BEATS));
        failed = 1'b1;
      end else if (accepted == FIFO_BEATS && s_axis_tready !== 1'b0) begin
        report_error($sformatf("s_axis_tready high after parser_clk edge %0d of the fill, with the input FIFO full since edge %0d and the core reading none",
                               watched, full_edge));
        failed = 1'b1;
      end
    end
    if (accepted != FIFO_BEATS)
      report_error($sformatf("%0d input beats went in over %0d parser_clk edges while the core read none, %0d expected",
                             accepted, watched, FIFO_BEATS));
    $display("%0.3f ns: %0d input beats taken in %0d parser_clk edges of the fill, the last at edge %0d, with m_axis_tready low",
             $realtime, accepted, watched, last_taken);

    // Both blocks in full once the output is released
    ready_low_percent = 0;
    wait_for_output();
    settle();
  endtask

  task automatic run_core_reset();
    int header;
    int length;
    find_longest_block(header, length);
    if (length < 8) begin
      report_error("the case has no block packet of eight beats or more to cut");
      return;
    end
    ready_low_percent = 20;
    reset_both_and_send(1'b0);

    // In mid-packet with symbols coming out
    wait (drive_next > header + length / 2);
    wait_mid_packet();
    $display("%0.3f ns: core reset at beat %0d of a %0d-beat packet, after %0d output beats",
             $realtime, drive_next - header, length, beat_number(expect_index));
    core_reset_and_resend();
    wait_for_output();

    // With the input idle and beat 0 offered while s_axis_tready is low
    wait_input_done();
    #($urandom_range(11500, 500) / 1000.0);
    $display("%0.3f ns: core reset with the input idle, after %0d output beats", $realtime, beat_number(expect_index));
    core_reset_and_resend();
    wait_for_output();
    ready_low_percent = 0;
    settle();
  endtask

  task automatic run_parser_reset();
    int header;
    int length;
    find_longest_block(header, length);
    if (length < 8) begin
      report_error("the case has no block packet of eight beats or more to cut");
      return;
    end
    ready_low_percent = 20;
    reset_both_and_send(1'b0);

    // In mid-block, status 5 expected
    wait (drive_next > header + length / 2);
    wait_mid_packet();
    $display("%0.3f ns: parser reset at beat %0d of a %0d-beat packet, after %0d output beats",
             $realtime, drive_next - header, length, beat_number(expect_index));
    parser_reset_and_resend(1'b1);
    wait_for_output();

    // With no block in progress, no status beat expected
    wait_input_done();
    settle();
    #($urandom_range(11500, 500) / 1000.0);
    $display("%0.3f ns: parser reset with no block in progress", $realtime);
    parser_reset_and_resend(1'b0);

    // During the uniform-model writes of the clean case's block, so status 5 with no flushed beat
    find_clean_block(header);
    wait (drive_next > header);
    repeat (200)
      @(posedge core_clk);
    #($urandom_range(11500, 500) / 1000.0);
    $display("%0.3f ns: parser reset during a block start", $realtime);
    parser_reset_and_resend(1'b1);
    wait_for_output();

    // Configuration packet complete, block sent after the reset
    if (in_beats[CLEAN_AT][31:24] != 8'hC0 || header - CLEAN_AT < 2) begin
      report_error($sformatf("the %s case does not start with a configuration packet", clean_name));
      return;
    end
    wait_input_done();
    settle();
    expect_clean();
    drive_next = CLEAN_AT;
    drive_end = header;
    wait_input_done();
    settle();
    #($urandom_range(11500, 500) / 1000.0);
    $display("%0.3f ns: parser reset between a configuration packet and its block", $realtime);
    parser_reset_and_send(header, CLEAN_AT + clean_in_count);
    wait_for_output();

    // Configuration packet cut after each of its beats but the last. The shadow set is valid when
    // the cut is made, so status 4 can come only from the cut. The reset waits until the beats
    // before the cut have been read from the FIFO.
    for (int cut = 1; cut < header - CLEAN_AT; cut++) begin
      wait_input_done();
      settle();
      expect_beats(RECONFIGURE_AT, reconfigure_out_count);
      drive_next = CLEAN_AT;
      drive_end = CLEAN_AT + cut;
      wait (drive_next >= drive_end);
      settle();
      #($urandom_range(11500, 500) / 1000.0);
      $display("%0.3f ns: parser reset after beat %0d of a %0d-beat configuration packet", $realtime, cut - 1, header - CLEAN_AT);
      parser_reset_and_send(RECONFIGURE_AT, RECONFIGURE_AT + reconfigure_in_count);
      wait_for_output();
    end
    ready_low_percent = 0;
    settle();
  endtask

  // The lanes run dry in front of one data beat, which then crosses alone into an empty FIFO,
  // and the reset starts offset_ns after its handshake
  task automatic reset_across_transfer(bit parser_domain, int target, real offset_ns);
    wait_input_done();
    monitor_mode = STRICT;
    expect_index = 0;
    expect_end = out_count;
    drive_next = 0;
    drive_end = target;
    wait (drive_next >= target);
    quiet_cycles = 0;
    wait (quiet_cycles >= STARVE_CYCLES);
    drive_end = target + 1;
    wait (drive_next > target);
    #(offset_ns);
    if (parser_domain)
      parser_reset_and_resend(1'b1);
    else
      core_reset_and_resend();
    wait_for_output();
  endtask

  // One domain's reset while the other's stop handshake is still running, with nothing decoding
  task automatic staggered_resets(bit parser_first, int delay_cycles);
    wait_input_done();
    settle();
    #($urandom_range(11500, 500) / 1000.0);
    fork
      if (parser_first)
        parser_reset_and_resend(1'b0);
      else
        core_reset_and_resend();
      begin
        #(delay_cycles * PARSER_PERIOD_NS + 0.7);
        if (parser_first)
          core_reset_and_resend();
        else
          parser_reset_and_resend(1'b0);
      end
    join
    wait_for_output();
  endtask

  // Core releases alone with test_mode high, until the phase of core_clk at the first parser_clk
  // edge after the release has fallen in each quarter of the core_clk period
  localparam int TEST_MODE_RELEASES = 8;
  localparam int TEST_MODE_RELEASES_MOST = 40;
  localparam int PHASE_QUARTERS = 4;

  task automatic core_releases_in_test_mode();
    int hits [PHASE_QUARTERS];
    int covered;
    int releases;
    int quarter;
    realtime edge_time;
    real phase;
    string rises;

    foreach (hits[q])
      hits[q] = 0;
    covered = 0;
    rises = "";
    for (releases = 0; releases < TEST_MODE_RELEASES_MOST && (releases < TEST_MODE_RELEASES || covered < PHASE_QUARTERS); releases++) begin
      wait_input_done();
      repeat ($urandom_range(40, 10))
        @(posedge core_clk);
      #($urandom_range(11500, 500) / 1000.0);
      last_rise_edge = -1;
      core_reset_and_resend();
      @(posedge parser_clk);
      edge_time = $realtime;
      @(posedge core_clk);
      phase = $realtime - edge_time;
      quarter = $rtoi(phase * PHASE_QUARTERS / core_period_ns);
      if (quarter >= PHASE_QUARTERS)
        quarter = PHASE_QUARTERS - 1;
      if (hits[quarter] == 0)
        covered++;
      hits[quarter]++;
      wait_for_output();
      rises = {rises, $sformatf(" %0d", last_rise_edge)};
      if (last_rise_edge != 10 && last_rise_edge != 11)
        report_error($sformatf("s_axis_tready high from parser_clk edge %0d after a core release alone in test mode, core_clk %0.3f ns after edge 1; expected edge 10 or 11",
                               last_rise_edge, phase));
    end
    $display("%0.3f ns: %0d core releases in test mode, core_clk edges in the four quarters after edge 1: %0d %0d %0d %0d, s_axis_tready high from edges%s",
             $realtime, releases, hits[0], hits[1], hits[2], hits[3], rises);
    if (covered < PHASE_QUARTERS)
      report_error($sformatf("core releases in test mode reached %0d of %0d quarters of the core_clk period", covered, PHASE_QUARTERS));
  endtask

  // test_mode changes only while both reset pins are low, where the bypass and the synchronizers
  // give the same low reset. The clean case is then decoded with the pins driving the resets.
  task automatic resets_in_test_mode();
    wait_input_done();
    settle();
    #($urandom_range(11500, 500) / 1000.0);
    $display("%0.3f ns: both resets in test mode", $realtime);
    fork
      reset_both_and_send(1'b1);
      begin
        #1.0;
        test_mode = 1'b1;
      end
    join
    wait_for_output();
    core_releases_in_test_mode();

    wait_input_done();
    settle();
    #($urandom_range(11500, 500) / 1000.0);
    fork
      reset_both_and_send(1'b1);
      begin
        #1.0;
        test_mode = 1'b0;
      end
    join
    wait_for_output();
  endtask

  task automatic run_both_resets();
    int header;
    int length;
    int target;
    int steps;

    // Random start: garbage on both streams before any reset
    random_traffic = 1'b1;
    ready_low_percent = 50;
    repeat ($urandom_range(600, 200))
      @(posedge core_clk);
    #($urandom_range(11500, 500) / 1000.0);
    $display("%0.3f ns: both resets from a random state", $realtime);
    reset_both_and_send(1'b1);
    ready_low_percent = 0;
    wait_for_output();
    settle();

    // Each domain first, the other one to eight parser_clk cycles later
    for (int delay = 1; delay <= 8; delay *= 2) begin
      staggered_resets(1'b1, delay);
      staggered_resets(1'b0, delay);
    end
    $display("%0.3f ns: staggered resets done", $realtime);

    // One reset of each domain at each offset across a transfer between the clocks
    find_longest_block(header, length);
    if (length < 4) begin
      report_error("the case has no block packet of four beats or more to cut");
      return;
    end
    target = header + ((length - 2 < 24) ? length - 2 : 24);
    steps = $rtoi(SWEEP_SPAN_NS / SWEEP_STEP_NS);
    for (int domain = 0; domain < 2; domain++) begin
      for (int step = 0; step < steps; step++)
        reset_across_transfer(domain == 1, target, 0.3 + step * SWEEP_STEP_NS);
      $display("%0.3f ns: %0d %s resets across the transfer of input beat %0d", $realtime, steps,
               domain == 1 ? "parser" : "core", target);
    end

    resets_in_test_mode();
    settle();
  endtask

  // CUT BLOCKS
  localparam real CUT_SWEEP_CYCLES = 14.0;       // core cycles from the handshake, two rounds

  // The round in which the first lane of the case's block ends while another goes on, and the
  // index of the last expected beat that this round completes
  task automatic find_ending_round(output int round, output int last_beat);
    int lengths [LANES];
    int symbols [LANES];
    int longest;
    foreach (lengths[lane])
      lengths[lane] = 0;
    for (int i = 0; i < out_count; i++)
      if (!out_beats[i][45])
        lengths[out_beats[i][43:40]] += $countones(out_beats[i][35:32]);
    longest = 0;
    foreach (lengths[lane])
      if (lengths[lane] > longest)
        longest = lengths[lane];
    round = longest;
    foreach (lengths[lane])
      if (lengths[lane] > 0 && lengths[lane] < round)
        round = lengths[lane];

    last_beat = -1;
    foreach (symbols[lane])
      symbols[lane] = 0;
    for (int i = 0; i < out_count; i++)
      if (!out_beats[i][45]) begin
        symbols[out_beats[i][43:40]] += $countones(out_beats[i][35:32]);
        if (symbols[out_beats[i][43:40]] <= round)
          last_beat = i;
      end
  endtask

  // Parser resets across the transfer of the input beat that lets the ending round start. That
  // beat is found first by sending the case one beat at a time, each once the lanes have run dry.
  task automatic reset_in_ending_round(int ready_low);
    int round;
    int last_beat;
    int target;
    int steps;
    int hits;
    string outcomes;

    find_ending_round(round, last_beat);
    ready_low_percent = ready_low;
    reset_both_and_send(1'b0);
    drive_end = 0;
    target = 0;
    while (expect_index <= last_beat && target < in_count) begin
      target++;
      drive_end = target;
      wait (drive_next >= target);
      quiet_cycles = 0;
      wait (quiet_cycles >= STARVE_CYCLES);
    end
    target--;
    drive_end = in_count;
    wait_for_output();
    $display("%0.3f ns: round %0d starts once input beat %0d is in", $realtime, round, target);

    cut_outcomes.delete();
    steps = $rtoi(CUT_SWEEP_CYCLES * core_period_ns / SWEEP_STEP_NS);
    for (int step = 0; step < steps; step++)
      reset_across_transfer(1'b1, target, 0.3 + step * SWEEP_STEP_NS);
    hits = 0;
    outcomes = "";
    foreach (cut_outcomes[i]) begin
      outcomes = {outcomes, $sformatf(" %0d", cut_outcomes[i])};
      if (cut_outcomes[i] == round)
        hits++;
    end
    $display("%0.3f ns: %0d parser resets across input beat %0d with m_axis_tready %0d%% low, blocks cut after rounds%s",
             $realtime, steps, target, ready_low, outcomes);
    if (hits == 0)
      report_error($sformatf("no parser reset cut the block after round %0d, where lanes end", round));
    ready_low_percent = 0;
    settle();
  endtask

  task automatic run_cut_order();
    string suffix;
    suffix = (LANES == 4) ? "" : $sformatf(".lanes%0d", LANES);
    run_stream(0, 0);
    run_stream(10, 40);

    case_name = {"cut_reset", suffix};
    load_case(case_name, 0, CLEAN_AT, in_count, out_count);
    if (finished)
      return;
    reset_in_ending_round(0);
    reset_in_ending_round(40);
  endtask

  // CORE RESET AT FULL INPUT RATE
  localparam int STREAM_BEATS = 3000;
  localparam int STREAM_RESETS = 24;

  // This run checks for a port closed at once by the core reset, the outcome that the interface did
  // not take, and fails by design. A long packet of an unknown type goes in at full rate. The
  // decoder discards it as it comes, so s_axis_tready stays high, and core_rst_n falls at a spread
  // of phases of parser_clk.
  task automatic run_core_reset_strict();
    int open_falls;
    in_beats[0] = {4'h0, 32'h5A00_0000};
    for (int i = 1; i < STREAM_BEATS; i++)
      in_beats[i] = {3'b000, i == STREAM_BEATS - 1, 32'($urandom)};
    in_beats[STREAM_BEATS] = IN_END;
    in_count = STREAM_BEATS;
    out_beats[0] = BAD_TYPE_STATUS;
    out_beats[1] = OUT_END;
    out_count = 1;

    ready_low_percent = 0;
    gap_percent = 0;
    reset_both_and_send(1'b0);
    wait (expect_index >= 1);
    open_falls = 0;
    for (int i = 0; i < STREAM_RESETS; i++) begin
      repeat ($urandom_range(60, 20))
        @(posedge parser_clk);
      #(PARSER_PERIOD_NS * (i + $urandom_range(900, 100) / 1000.0) / STREAM_RESETS);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        open_falls++;
      hold_core_reset();
      wait (!input_held || finished);
    end
    $display("%0.3f ns: %0d core resets in the stream, %0d of them with a beat offered and s_axis_tready high",
             $realtime, STREAM_RESETS, open_falls);
    if (open_falls < STREAM_RESETS / 2)
      report_error($sformatf("only %0d of %0d core resets fell with a beat offered and s_axis_tready high", open_falls, STREAM_RESETS));

    // The rest of the packet is discarded and the clean case decodes after it
    wait_input_done();
    expect_clean();
    drive_next = CLEAN_AT;
    drive_end = CLEAN_AT + clean_in_count;
    wait_for_output();
    settle();
  endtask

  // CORE RESETS IN A STREAM OF SHORT PACKETS
  localparam int KEPT_WAIT_CYCLES = 2000;

  int expected_headers [$];

  // Packets of one to four beats, each of another kind than the one before, so that a packet
  // lost, repeated or decoded from a wrongly marked beat changes the sequence of status codes.
  // Every beat after a header has an unknown type in bits 31:24 and gives status 2 if marked.
  task automatic make_packet_stream();
    int kind;
    int length;
    int index;
    logic [7:0] types [3];
    types = '{8'h5A, 8'hC0, 8'hB0};
    kind = 0;
    index = 0;
    while (index < STREAM_BEATS - 3) begin
      kind = (kind + $urandom_range(2, 1)) % 3;
      length = $urandom_range(4, 1);
      for (int b = 0; b < length; b++)
        in_beats[index + b] = {3'b000, b == length - 1, b == 0 ? types[kind] : 8'h5A, 24'($urandom)};
      index += length;
    end
    in_beats[index] = IN_END;
    in_count = index;
    out_count = 0;
    out_beats[0] = OUT_END;
  endtask

  // A short configuration packet is rejected and leaves no configuration, so every block gives status 4
  function automatic logic [47:0] packet_status(int header);
    case (in_beats[header][31:24])
      8'hC0: return {BAD_TYPE_STATUS[47:8], 8'd3};
      8'hB0: return {BAD_TYPE_STATUS[47:8], 8'd4};
      default: return BAD_TYPE_STATUS;
    endcase
  endfunction

  function automatic bit packet_start(int index);
    return index == 0 || in_beats[index - 1][32];
  endfunction

  // Headers among the beats that the parser sent from a time on
  function automatic void find_headers_sent(realtime first_time, realtime end_time);
    expected_headers.delete();
    foreach (sent_beats[i])
      if (sent_times[i] >= first_time && sent_times[i] < end_time && packet_start(sent_beats[i]))
        expected_headers.push_back(sent_beats[i]);
  endfunction

  // The output since a core reset is the status beats of the packets that the parser started after
  // the edge from which beats are kept, in order, up to the next reset
  function automatic bit check_stream_output(string since, bit complete);
    find_headers_sent(kept_from, $realtime + 1.0);
    foreach (stream_seen[i]) begin
      if (i >= expected_headers.size()) begin
        report_error($sformatf("output beat %0d since %s, with %0d packets sent: got %s",
                               i, since, expected_headers.size(), describe(stream_seen[i])));
        return 1'b0;
      end
      if (stream_seen[i] !== packet_status(expected_headers[i])) begin
        report_error($sformatf("output beat %0d since %s: expected %s for the packet from input beat %0d, got %s",
                               i, since, describe(packet_status(expected_headers[i])), expected_headers[i], describe(stream_seen[i])));
        return 1'b0;
      end
    end
    if (complete && stream_seen.size() != expected_headers.size()) begin
      report_error($sformatf("%0d of the %0d packets sent since %s were decoded", stream_seen.size(), expected_headers.size(), since));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // A fall at the very instant of a core_clk edge races the output checks that sample at that edge,
  // so such a fall is moved 0.1 ns on
  function automatic real off_core_edge(real delay);
    real phase;
    phase = $realtime + delay - core_period_ns / 2.0;
    phase -= core_period_ns * $floor(phase / core_period_ns);
    return (phase < 0.05 || phase > core_period_ns - 0.05) ? delay + 0.1 : delay;
  endfunction

  // The short packets go in at full rate and core_rst_n falls at a spread of phases of parser_clk.
  // Every packet that the parser started from the fall on must be decoded after the release, and
  // none that it started earlier.
  task automatic run_core_reset_stream();
    int open_falls;
    int kept_beats;
    int kept_packets;
    int kept_starts;
    int kept_tails;
    int kept_counts [KEPT_BEATS + 1];
    string since;
    bit clean_so_far;

    make_packet_stream();
    ready_low_percent = 0;
    gap_percent = 0;
    reset_both_and_send(1'b0);
    monitor_mode = STREAM;
    stream_seen.delete();
    sent_beats.delete();
    sent_times.delete();
    record_sends = 1'b1;
    kept_from = 0.0;
    since = "the start";
    clean_so_far = 1'b1;

    open_falls = 0;
    kept_starts = 0;
    kept_tails = 0;
    foreach (kept_counts[k])
      kept_counts[k] = 0;
    wait (stream_seen.size() >= 4 || finished);
    for (int i = 0; i < STREAM_RESETS; i++) begin
      repeat ($urandom_range(60, 20))
        @(posedge parser_clk);
      #(off_core_edge(PARSER_PERIOD_NS * (i + $urandom_range(900, 100) / 1000.0) / STREAM_RESETS));
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        open_falls++;
      core_rst_n = 1'b0;
      if (clean_so_far)
        clean_so_far = check_stream_output(since, 1'b0);
      stream_seen.delete();
      #(RESET_CYCLES * core_period_ns);
      core_rst_n = 1'b1;
      wait (!fall_watch || finished);
      since = $sformatf("core reset %0d", i + 1);

      // Beats that the parser sent from the kept edge until s_axis_tready rose again
      kept_beats = 0;
      foreach (sent_times[j])
        if (sent_times[j] >= kept_from && sent_times[j] < $realtime) begin
          kept_beats++;
          if (packet_start(sent_beats[j]))
            kept_starts++;
          else if (kept_beats == 1)
            kept_tails++;
        end
      if (kept_beats > KEPT_BEATS)
        report_error($sformatf("the parser sent %0d beats from the fall of core reset %0d until s_axis_tready rose again, at most %0d are kept",
                               kept_beats, i + 1, KEPT_BEATS));
      else
        kept_counts[kept_beats]++;

      // The kept packets and the first one after them, whose mark follows the kept beats
      find_headers_sent(kept_from, $realtime);
      kept_packets = expected_headers.size();
      for (int cycle = 0; cycle < KEPT_WAIT_CYCLES && stream_seen.size() <= kept_packets && !finished; cycle++)
        @(posedge core_clk);
      if (clean_so_far)
        clean_so_far = check_stream_output(since, 1'b0);
      if (clean_so_far && stream_seen.size() <= kept_packets) begin
        report_error($sformatf("%0d output beats within %0d core cycles of the release after %s, with %0d packets started from the fall on",
                               stream_seen.size(), KEPT_WAIT_CYCLES, since, kept_packets));
        clean_so_far = 1'b0;
      end
    end

    // The rest of the stream
    wait_input_done();
    find_headers_sent(kept_from, $realtime + 1.0);
    for (int cycle = 0; cycle < STALL_CYCLES && stream_seen.size() < expected_headers.size(); cycle++)
      @(posedge core_clk);
    settle();
    if (clean_so_far)
      void'(check_stream_output(since, 1'b1));
    record_sends = 1'b0;
    $display("%0.3f ns: %0d core resets in the stream, %0d with a beat offered and s_axis_tready high; beats kept 0, 1, 2: %0d, %0d, %0d times",
             $realtime, STREAM_RESETS, open_falls, kept_counts[0], kept_counts[1], kept_counts[2]);
    $display("%0d kept beats started a packet, %0d resets kept the rest of a packet started before the fall", kept_starts, kept_tails);
    if (open_falls < STREAM_RESETS / 2)
      report_error($sformatf("only %0d of %0d core resets fell with a beat offered and s_axis_tready high", open_falls, STREAM_RESETS));
    if (kept_starts == 0 || kept_tails == 0)
      report_error("the core resets need to keep both packet starts and the rest of packets started before the fall");

    expect_clean();
    drive_next = CLEAN_AT;
    drive_end = CLEAN_AT + clean_in_count;
    wait_for_output();
    resets_in_test_mode();
    settle();
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "core_reset", "parser_reset": case_name = "alphabets";
      "backpressure": case_name = "intervals";
      "both_resets", "core_reset_stream", "core_reset_strict": case_name = "clean";
      default: case_name = test_name;
    endcase
    clean_name = "clean";
    strict_core_reset = test_name == "core_reset_strict";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("clean=%s", clean_name));
    void'($value$plusargs("cases=%s", cases_folder));
    load_case(case_name, 0, CLEAN_AT, in_count, out_count);
    load_case(clean_name, CLEAN_AT, RECONFIGURE_AT - CLEAN_AT, clean_in_count, clean_out_count);
    if (test_name == "parser_reset")
      load_case(reconfigure_name, RECONFIGURE_AT, MAX_BEATS - RECONFIGURE_AT, reconfigure_in_count, reconfigure_out_count);
    #2.0;
    case (test_name)
      "workload":     run_workload();
      "alphabets":    run_stream(0, 0);
      "segments":     run_stream(10, 10);
      "intervals":    run_stream(10, 10);
      "malformed":    run_stream(10, 10);
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "parser_reset": run_parser_reset();
      "both_resets":  run_both_resets();
      "cut_order":    run_cut_order();
      "core_reset_stream": run_core_reset_stream();
      "core_reset_strict": run_core_reset_strict();
      default:        report_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
