diff --git a/tb/bench.f b/tb/bench.f
index e2811b7..40b1e55 100644
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -1 +1,2 @@
+tb/crc_revision.vh
 tb/mianus_rans_tb.sv
diff --git a/tb/crc_revision.vh b/tb/crc_revision.vh
new file mode 100644
index 0000000..1d31cab
--- /dev/null
+++ b/tb/crc_revision.vh
@@ -0,0 +1 @@
+`define REVISION
diff --git a/tb/mianus_rans_tb.sv b/tb/mianus_rans_tb.sv
index 69d7687..d22e35b 100644
--- a/tb/mianus_rans_tb.sv
+++ b/tb/mianus_rans_tb.sv
@@ -111,7 +111,11 @@ module mianus_rans_tb;
   string case_name = "";
   string clean_name = "";
   string reconfigure_name = "reconfigure";
+`ifdef REVISION
+  string cases_folder = "tests/cases/crc";
+`else
   string cases_folder = "tests/cases";
+`endif
   int core_resets = 0;
   int parser_resets = 0;
   int received_beats = 0;
@@ -215,6 +219,9 @@ module mianus_rans_tb;
       if ($isunknown(out_beats[i]) || out_beats[i][47:46] != 2'b00 || out_beats[i][43:40] >= LANES || out_beats[i][39:37] != 3'b000)
         report_error($sformatf("%s line %0d is not a beat: %012h", out_path, i - first + 1, out_beats[i]));
     $display("case %s: %0d input beats, %0d output beats", name, input_beats, output_beats);
+`ifdef REVISION
+    check_case_trailers(name, first, input_beats, output_beats);
+`endif
   endtask
 
   // Header index and beat count of the longest block packet
@@ -246,6 +253,243 @@ module mianus_rans_tb;
     end
   endtask
 
+`ifdef REVISION
+  // TRAILERS IN THE CASE FILES
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'h82F6_3B78;   // 0x1EDC6F41 reflected
+  localparam logic [1:0] TRAILER_USER = 2'b11;
+  localparam logic [LANES-1:0] ALL_LANES = '1;
+
+  typedef struct packed {
+    logic [LANES-1:0][23:0] lengths;
+    logic [LANES-1:0][31:0] check_words;
+    logic [7:0] check_count;             // check words that the packet carries
+    logic [31:0] line;                   // header line in the input file
+  } started_block_t;
+
+  // Trailers of the last case loaded, sorted by what they flag
+  int clean_trailers = 0;
+  int crc_only_trailers = 0;
+  int state_only_trailers = 0;
+  int both_mask_trailers = 0;
+  int every_lane_trailers = 0;
+  int underrun_trailers = 0;
+  int check_word_cuts = 0;
+  int lacking_last_lanes = 0;            // lanes flagged as cut in an underrun after their whole segment
+
+  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
+    crc ^= {24'h0, data};
+    for (int step = 0; step < 8; step++)
+      crc = crc[0] ? (crc >> 1) ^ CRC_POLYNOMIAL : crc >> 1;
+    return crc;
+  endfunction
+
+  function automatic bit is_trailer(logic [47:0] beat);
+    return beat[45:44] == TRAILER_USER;
+  endfunction
+
+  function automatic int total_symbols(int symbols [LANES]);
+    int total;
+    total = 0;
+    foreach (symbols[l])
+      total += symbols[l];
+    return total;
+  endfunction
+
+  function automatic logic [LANES-1:0] crc_mask(logic [47:0] trailer);
+    return trailer[16 +: LANES];
+  endfunction
+
+  function automatic logic [LANES-1:0] state_mask(logic [47:0] trailer);
+    return trailer[24 +: LANES];
+  endfunction
+
+  // The expected beats are the model's. Each trailer is checked here against the rules that need
+  // no decoding: its format, the CRC of every lane that ended, empty and cut segments, check words
+  // missing, and one trailer for every block that starts.
+  task automatic check_case_trailers(string name, int first, int input_beats, int output_beats);
+    started_block_t blocks [$];
+    started_block_t block;
+    bit shadow_valid;
+    logic [LANES-1:0][23:0] shadow_lengths;
+    int start;
+    int packet_length;
+    int block_index;
+    int status_code;
+    int status_lane;
+    int lane;
+    int first_lane;
+    int checked_lanes;
+    logic [31:0] crc [LANES];
+    int symbols [LANES];
+    logic [47:0] beat;
+    logic [LANES-1:0] crc_expected;
+    logic [LANES-1:0] crc_known;
+    logic [LANES-1:0] cut;
+
+    clean_trailers = 0;
+    crc_only_trailers = 0;
+    state_only_trailers = 0;
+    both_mask_trailers = 0;
+    every_lane_trailers = 0;
+    underrun_trailers = 0;
+    check_word_cuts = 0;
+    lacking_last_lanes = 0;
+
+    // Blocks that start
+    shadow_valid = 1'b0;
+    shadow_lengths = '0;
+    start = first;
+    for (int i = first; i < first + input_beats; i++) begin
+      if (!in_beats[i][32])
+        continue;
+      packet_length = i - start + 1;
+      case (in_beats[start][31:24])
+        8'hC0: begin
+          shadow_valid = packet_length == 1 + LANES + 4 && in_beats[start][11:8] >= 6 && in_beats[start][7:0] == LANES;
+          if (shadow_valid)
+            for (int l = 0; l < LANES; l++)
+              shadow_lengths[l] = in_beats[start + 1 + l][23:0];
+        end
+        8'hB0: begin
+          if (shadow_valid) begin
+            block.lengths = shadow_lengths;
+            block.check_count = (packet_length - 1 < LANES) ? packet_length - 1 : LANES;
+            block.check_words = '0;
+            for (int l = 0; l < block.check_count; l++)
+              block.check_words[l] = in_beats[start + 1 + l][31:0];
+            block.line = start - first + 1;
+            blocks.push_back(block);
+          end
+        end
+        default: ;
+      endcase
+      start = i + 1;
+    end
+
+    // Beats of each block up to its trailer
+    block_index = 0;
+    status_code = 0;
+    status_lane = 0;
+    checked_lanes = 0;
+    foreach (crc[l]) begin
+      crc[l] = 32'hFFFF_FFFF;
+      symbols[l] = 0;
+    end
+    for (int i = first; i < first + output_beats; i++) begin
+      beat = out_beats[i];
+      if (is_trailer(beat)) begin
+        if (beat[43:32] != 12'h01F || beat[15:0] != 16'h0006 || (beat[23:16] >> LANES) != 8'h0 || (beat[31:24] >> LANES) != 8'h0)
+          report_error($sformatf("case %s output line %0d: not a trailer beat: %s", name, i - first + 1, describe(beat)));
+        if (block_index >= blocks.size()) begin
+          report_error($sformatf("case %s output line %0d: a trailer with no block started", name, i - first + 1));
+        end else begin
+          block = blocks[block_index];
+          crc_expected = '0;
+          crc_known = '0;
+          cut = '0;
+          for (int l = 0; l < LANES; l++) begin
+            if (symbols[l] > block.lengths[l]) begin
+              report_error($sformatf("case %s: lane %0d of the block at input line %0d has %0d symbols, more than its segment of %0d",
+                                     name, l, block.line, symbols[l], block.lengths[l]));
+            end else if (symbols[l] < block.lengths[l]) begin
+              cut[l] = 1'b1;
+            end else begin
+              crc_known[l] = 1'b1;
+              crc_expected[l] = (block.lengths[l] == 0) ? block.check_words[l] != 32'h0
+                                                        : (crc[l] ^ 32'hFFFF_FFFF) != block.check_words[l];
+            end
+          end
+
+          // In an underrun a lane may lack a word on its last symbol, and is then cut, not ended
+          if (status_code == 1) begin
+            for (int l = 0; l < LANES; l++)
+              if (crc_known[l] && block.lengths[l] != 0 && (l == status_lane || (crc_mask(beat)[l] && state_mask(beat)[l]))) begin
+                crc_known[l] = 1'b0;
+                cut[l] = 1'b1;
+                lacking_last_lanes++;
+              end
+          end else if (cut != '0) begin
+            report_error($sformatf("case %s: the block at input line %0d ends short in lanes %b with no underrun", name, block.line, cut));
+          end
+
+          if (block.check_count < LANES) begin
+            check_word_cuts++;
+            first_lane = -1;
+            for (int l = LANES - 1; l >= 0; l--)
+              if (block.lengths[l] != 0)
+                first_lane = l;
+            if (first_lane >= 0 && (status_code != 1 || status_lane != first_lane || total_symbols(symbols) != 0))
+              report_error($sformatf("case %s: the block at input line %0d ends in its check words, so status 1 for lane %0d and no symbol are expected",
+                                     name, block.line, first_lane));
+            if (first_lane < 0 && status_code != 0)
+              report_error($sformatf("case %s: the block at input line %0d has only empty segments and ends in its check words, so no status is expected",
+                                     name, block.line));
+          end
+          if ((crc_mask(beat) & cut) != cut || (state_mask(beat) & cut) != cut)
+            report_error($sformatf("case %s output line %0d: lanes %b were cut, but the trailer does not flag them: %s",
+                                   name, i - first + 1, cut, describe(beat)));
+          if ((crc_mask(beat) & crc_known) != crc_expected)
+            report_error($sformatf("case %s output line %0d: CRC bits %b of the lanes that ended, but their CRCs against the check words give %b",
+                                   name, i - first + 1, crc_mask(beat) & crc_known, crc_expected));
+          for (int l = 0; l < LANES; l++)
+            if (block.lengths[l] == 0 && state_mask(beat)[l])
+              report_error($sformatf("case %s output line %0d: end-state bit of lane %0d set, whose segment is empty", name, i - first + 1, l));
+          checked_lanes += $countones(crc_known);
+
+          if (status_code == 1)
+            underrun_trailers++;
+          else if (crc_mask(beat) == '0 && state_mask(beat) == '0)
+            clean_trailers++;
+          else if (state_mask(beat) == '0)
+            crc_only_trailers++;
+          else if (crc_mask(beat) == '0)
+            state_only_trailers++;
+          else
+            both_mask_trailers++;
+          if (status_code != 1 && (crc_mask(beat) | state_mask(beat)) == ALL_LANES)
+            every_lane_trailers++;
+        end
+        block_index++;
+        status_code = 0;
+        foreach (crc[l]) begin
+          crc[l] = 32'hFFFF_FFFF;
+          symbols[l] = 0;
+        end
+      end else if (beat[45]) begin
+        if (beat[7:0] == 8'd1 && !(i + 1 < first + output_beats && is_trailer(out_beats[i + 1])))
+          report_error($sformatf("case %s output line %0d: status 1 with no trailer after it", name, i - first + 1));
+        if (beat[7:0] == 8'd1) begin
+          status_code = 1;
+          status_lane = beat[15:8];
+        end
+      end else begin
+        lane = beat[43:40];
+        if (status_code != 0)
+          report_error($sformatf("case %s output line %0d: symbol beat after the status beat of its block", name, i - first + 1));
+        for (int b = 0; b < 4; b++)
+          if (beat[32 + b]) begin
+            crc[lane] = crc_byte(crc[lane], beat[8 * b +: 8]);
+            symbols[lane]++;
+          end
+      end
+    end
+    if (block_index != blocks.size() || status_code != 0 || total_symbols(symbols) != 0)
+      report_error($sformatf("case %s: %0d blocks start and %0d trailers end them", name, blocks.size(), block_index));
+    $display("case %s: %0d trailers, %0d lane CRCs checked against the check words", name, block_index, checked_lanes);
+  endtask
+
+  initial begin
+    logic [31:0] crc;
+    string digits;
+    digits = "123456789";
+    crc = 32'hFFFF_FFFF;
+    for (int i = 0; i < digits.len(); i++)
+      crc = crc_byte(crc, digits[i]);
+    if ((crc ^ 32'hFFFF_FFFF) != 32'hE306_9283)
+      report_error($sformatf("CRC-32C of 123456789 is %08h, not e3069283", crc ^ 32'hFFFF_FFFF));
+  end
+`endif
+
   // INPUT DRIVER
   int drive_next = 0;                // next beat of in_beats to offer
   int drive_end = 0;                 // beats from here on are held back
@@ -327,8 +571,24 @@ module mianus_rans_tb;
   // OUTPUT READY
   int ready_low_percent = 0;
 
+`ifdef REVISION
+  // m_axis_tready goes low at the edge that takes hold_after and stays low until released
+  bit hold_armed = 1'b0;
+  bit ready_held_low = 1'b0;
+  logic [47:0] hold_after = '0;
+
+  always @(posedge core_clk) begin
+    if (hold_armed && core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1
+        && {2'b00, m_axis_tuser, 4'(m_axis_tid), 3'b000, m_axis_tlast, m_axis_tkeep, m_axis_tdata} === hold_after) begin
+      hold_armed = 1'b0;
+      ready_held_low = 1'b1;
+    end
+    m_axis_tready <= !ready_held_low && ($urandom_range(99) >= ready_low_percent);
+  end
+`else
   always @(posedge core_clk)
     m_axis_tready <= ($urandom_range(99) >= ready_low_percent);
+`endif
 
   // OUTPUT MONITOR
   monitor_mode_t monitor_mode = IGNORE;
@@ -394,6 +654,87 @@ module mianus_rans_tb;
     return (got[31:0] & ~mask) == 32'h0 && (got[31:0] & mask) == (expected[31:0] & mask);
   endfunction
 
+`ifdef REVISION
+  bit trailer_due = 1'b0;
+  logic [47:0] cut_trailer = '0;
+  int cut_block_trailer = -1;        // output index of the trailer of the block that a parser reset may cut
+
+  // The trailer of the last block packet whose header has gone in before input beat sent, or -1
+  // when that packet starts no block
+  function automatic int last_block_trailer(int sent);
+    int region_first;
+    int start;
+    int block;
+    int trailers;
+    bit shadow_valid;
+    if (sent == 0)
+      return -1;
+    region_first = (sent > RECONFIGURE_AT) ? RECONFIGURE_AT : (sent > CLEAN_AT) ? CLEAN_AT : 0;
+    start = region_first;
+    block = -1;
+    trailers = 0;
+    shadow_valid = 1'b0;
+    for (int i = region_first; i < sent; i++) begin
+      if (i == start && in_beats[i][31:24] == 8'hB0) begin
+        block = shadow_valid ? trailers : -1;
+        if (shadow_valid)
+          trailers++;
+      end
+      if (in_beats[i][32]) begin
+        if (in_beats[start][31:24] == 8'hC0)
+          shadow_valid = i - start == LANES + 4 && in_beats[start][11:8] >= 6 && in_beats[start][7:0] == LANES;
+        start = i + 1;
+      end
+    end
+    if (block < 0)
+      return -1;
+    trailers = 0;
+    for (int i = region_first; i < region_first + MAX_BEATS; i++) begin
+      if (out_beats[i] === OUT_END)
+        return -1;
+      if (is_trailer(out_beats[i])) begin
+        if (trailers == block)
+          return i;
+        trailers++;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The block's trailer as the case gives it, with both bits set for every lane of the block whose
+  // last beat had not come in order
+  function automatic logic [47:0] trailer_after_cut();
+    int block_first;
+    logic [LANES-1:0] in_block;
+    logic [LANES-1:0] ended;
+    logic [47:0] trailer;
+
+    if (cut_block_trailer < 0) begin
+      report_error($sformatf("status 5 after output beat %0d of %s, with no block in progress", beat_number(expect_index), case_at(expect_index)));
+      return '1;
+    end
+    for (int i = expect_index; i < cut_block_trailer; i++)
+      if (is_trailer(out_beats[i]))
+        report_error($sformatf("status 5 before output beat %0d of %s, the trailer of an earlier block", beat_number(i), case_at(i)));
+    block_first = cut_block_trailer;
+    while (block_first != 0 && block_first != CLEAN_AT && block_first != RECONFIGURE_AT && !is_trailer(out_beats[block_first - 1]))
+      block_first--;
+
+    in_block = '0;
+    ended = '0;
+    for (int i = block_first; i < cut_block_trailer; i++)
+      if (!out_beats[i][45]) begin
+        in_block[out_beats[i][43:40]] = 1'b1;
+        if (out_beats[i][36] && i < expect_index)
+          ended[out_beats[i][43:40]] = 1'b1;
+      end
+    trailer = out_beats[cut_block_trailer];
+    trailer[16 +: LANES] |= in_block & ~ended;
+    trailer[24 +: LANES] |= in_block & ~ended;
+    return trailer;
+  endfunction
+`endif
+
   function automatic void follow_segments(logic [47:0] beat);
     int lane;
     if (beat[45])
@@ -414,9 +755,25 @@ module mianus_rans_tb;
     int rounds;
     if (!beat[45])
       cut_lanes = {cut_lanes, $sformatf(" %0d", beat[43:40])};
+`ifdef REVISION
+    if (trailer_due) begin
+      trailer_due = 1'b0;
+      if (beat !== cut_trailer)
+        report_error($sformatf("trailer after status 5: expected %s, got %s", describe(cut_trailer), describe(beat)));
+      expect_clean();
+      return;
+    end
+`endif
     if (!flushing && expect_index < expect_end && beat === out_beats[expect_index]) begin
       beat_time[expect_index] = $realtime;
       expect_index++;
+`ifdef REVISION
+      // A reset that the core sees after the block's last round ends nothing
+      if (expect_index - 1 == cut_block_trailer) begin
+        $display("%0.3f ns: the block ended normally before the parser reset reached the core", $realtime);
+        expect_clean();
+      end
+`endif
       return;
     end
 
@@ -431,7 +788,13 @@ module mianus_rans_tb;
             report_error($sformatf("lane %0d had sent %0d symbols of its segment when the block was cut after round %0d, and sent no more before status 5",
                                    l, segment_symbols[l], cut_rounds));
       cut_outcomes.push_back(cut_rounds);
+`ifdef REVISION
+      cut_trailer = trailer_after_cut();
+      trailer_due = 1'b1;
+      $display("%0.3f ns: trailer %s expected next", $realtime, describe(cut_trailer));
+`else
       expect_clean();
+`endif
       return;
     end
 
@@ -851,6 +1214,10 @@ module mianus_rans_tb;
   task automatic parser_reset_and_resend(bit block_running);
     if (block_running) begin
       monitor_mode = AFTER_PARSER_RESET;
+`ifdef REVISION
+      trailer_due = 1'b0;
+      cut_block_trailer = last_block_trailer(drive_next);
+`endif
       flushing = 1'b0;
       last_flush_lane = -1;
       flushed_beats = 0;
@@ -1061,6 +1428,43 @@ module mianus_rans_tb;
     settle();
   endtask
 
+`ifdef REVISION
+  // The longest block of the case after its own configuration packet, cut by a parser reset once
+  // its first lane has sent its last beat, so that lane is compared as usual
+  task automatic parser_reset_after_lane_end();
+    int header;
+    int length;
+    int config_first;
+    int trailer;
+    int block_first;
+    int first_end;
+    find_longest_block(header, length);
+    config_first = header - (1 + LANES + 4);
+    trailer = last_block_trailer(header + 1);
+    if (config_first < 0 || in_beats[config_first][31:24] != 8'hC0 || trailer < 0) begin
+      report_error("the longest block of the case has no configuration packet ahead of it");
+      return;
+    end
+    block_first = trailer;
+    while (block_first > 0 && !is_trailer(out_beats[block_first - 1]))
+      block_first--;
+    first_end = -1;
+    for (int i = block_first; i < trailer && first_end < 0; i++)
+      if (!out_beats[i][45] && out_beats[i][36])
+        first_end = i;
+
+    expect_beats(block_first, trailer + 1 - block_first);
+    drive_next = config_first;
+    drive_end = header + length;
+    wait (expect_index > first_end);
+    #($urandom_range(11500, 500) / 1000.0);
+    $display("%0.3f ns: parser reset after lane %0d has ended, %0d beats before the trailer", $realtime,
+             out_beats[first_end][43:40], trailer - expect_index);
+    parser_reset_and_resend(1'b1);
+    wait_for_output();
+  endtask
+`endif
+
   task automatic run_parser_reset();
     int header;
     int length;
@@ -1096,6 +1500,25 @@ module mianus_rans_tb;
     $display("%0.3f ns: parser reset during a block start", $realtime);
     parser_reset_and_resend(1'b1);
     wait_for_output();
+`ifdef REVISION
+
+    // Between two check words of the clean block, so status 5 and a trailer that flags every lane
+    wait_input_done();
+    settle();
+    expect_clean();
+    drive_next = CLEAN_AT;
+    drive_end = header + 3;
+    wait (drive_next >= drive_end);
+    settle();
+    #($urandom_range(11500, 500) / 1000.0);
+    $display("%0.3f ns: parser reset after the first two check words", $realtime);
+    parser_reset_and_resend(1'b1);
+    wait_for_output();
+
+    wait_input_done();
+    settle();
+    parser_reset_after_lane_end();
+`endif
 
     // Configuration packet complete, block sent after the reset
     if (in_beats[CLEAN_AT][31:24] != 8'hC0 || header - CLEAN_AT < 2) begin
@@ -1624,6 +2047,199 @@ module mianus_rans_tb;
     settle();
   endtask
 
+`ifdef REVISION
+  // REVISION RUNS
+  localparam int TRAILER_HOLD_CYCLES = 6;        // core cycles that a held trailer stays on the port
+  localparam int TRAILER_CYCLES_LIMIT = 2000;
+
+  task automatic run_checks();
+    string names [7];
+    names = '{"clean", "crc_mismatch", "end_state", "both", "every_lane", "underrun", "last_word"};
+    foreach (names[n]) begin
+      case_name = names[n];
+      load_case(case_name, 0, CLEAN_AT, in_count, out_count);
+      if (finished)
+        return;
+      case (case_name)
+        "clean":
+          if (clean_trailers == 0 || crc_only_trailers + state_only_trailers + both_mask_trailers + underrun_trailers != 0)
+            report_error("the clean case has a trailer that flags a lane");
+        "crc_mismatch":
+          if (crc_only_trailers == 0)
+            report_error("the crc_mismatch case has no trailer that flags CRCs alone");
+        "end_state":
+          if (state_only_trailers == 0)
+            report_error("the end_state case has no trailer that flags end states alone");
+        "both":
+          if (both_mask_trailers == 0)
+            report_error("the both case has no trailer that flags CRCs and end states");
+        "every_lane":
+          if (every_lane_trailers == 0)
+            report_error("the every_lane case has no trailer that flags every lane");
+        "underrun":
+          if (underrun_trailers == 0 || check_word_cuts == 0)
+            report_error("the underrun case needs an underrun in the rounds and a block cut in its check words");
+        "last_word":
+          if (lacking_last_lanes < 2)
+            report_error("the last_word case needs two blocks with a lane that lacks the word for its last symbol");
+        default: ;
+      endcase
+      run_stream(10, 10);
+    end
+  endtask
+
+  // m_axis_tready falls with the handshake of the beat before each trailer, then stays low for a
+  // random spell once the trailer is on the port
+  task automatic hold_trailers(output int spells, output int longest);
+    int spell;
+    int shown;
+    spells = 0;
+    longest = 0;
+    for (int i = 1; i < out_count && profile_running; i++) begin
+      if (!is_trailer(out_beats[i]))
+        continue;
+      wait (expect_index >= i - 1 || !profile_running);
+      if (!profile_running || expect_index != i - 1)
+        continue;
+      hold_after = out_beats[i - 1];
+      hold_armed = 1'b1;
+      wait (ready_held_low || !profile_running);
+      shown = 0;
+      while (profile_running && !shown) begin
+        @(posedge core_clk);
+        #1.0;
+        shown = m_axis_tvalid === 1'b1 && is_trailer(output_beat);
+      end
+      spell = ($urandom_range(3) == 0) ? $urandom_range(1500, 200) : $urandom_range(40, 1);
+      core_cycles_while_profiled(spell);
+      ready_held_low = 1'b0;
+      spells++;
+      if (spell > longest)
+        longest = spell;
+    end
+  endtask
+
+  task automatic run_trailer_backpressure();
+    int spells;
+    int longest;
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        case_name = "segments";
+        load_case(case_name, 0, CLEAN_AT, in_count, out_count);
+        if (finished)
+          return;
+      end
+      gap_percent = 10;
+      gap_longest = 4;
+      ready_low_percent = 30;
+      reset_both_and_send(1'b0);
+      profile_running = 1'b1;
+      fork
+        hold_trailers(spells, longest);
+        begin
+          wait_for_output();
+          profile_running = 1'b0;
+        end
+      join
+      hold_armed = 1'b0;
+      ready_held_low = 1'b0;
+      ready_low_percent = 0;
+      $display("trailer backpressure on %s: %0d trailers held, the longest for %0d cycles", case_name, spells, longest);
+      settle();
+    end
+  endtask
+
+  // The clean block with m_axis_tready low from the handshake of its last symbol beat (cycle 0).
+  // The trailer is taken TRAILER_HOLD_CYCLES after it shows. A reset of one domain is asserted
+  // 1 ns after the edge that starts cycle reset_cycle, none if it is negative.
+  task automatic hold_clean_trailer(int reset_cycle, bit parser_domain, output int shown_cycle, output int accepted_cycle);
+    int trailer_index;
+    trailer_index = CLEAN_AT + clean_out_count - 1;
+    shown_cycle = -1;
+    accepted_cycle = -1;
+    wait_input_done();
+    settle();
+    expect_clean();
+    hold_after = out_beats[trailer_index - 1];
+    hold_armed = 1'b1;
+    drive_next = CLEAN_AT;
+    drive_end = CLEAN_AT + clean_in_count;
+    wait (ready_held_low);
+    for (int cycle = 0; cycle < TRAILER_CYCLES_LIMIT && accepted_cycle < 0; cycle++) begin
+      if (cycle > 0)
+        @(posedge core_clk);
+      #1.0;
+      if (shown_cycle < 0 && m_axis_tvalid === 1'b1 && is_trailer(output_beat))
+        shown_cycle = cycle;
+      if (cycle == reset_cycle) begin
+        if (parser_domain) begin
+          fork
+            parser_reset_and_send(CLEAN_AT, CLEAN_AT + clean_in_count);
+          join_none
+        end else begin
+          ready_held_low = 1'b0;
+          fork
+            core_reset_and_resend();
+          join_none
+          return;
+        end
+      end
+      if (shown_cycle >= 0 && cycle == shown_cycle + TRAILER_HOLD_CYCLES)
+        ready_held_low = 1'b0;
+      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && is_trailer(output_beat))
+        accepted_cycle = cycle + 1;
+    end
+    if (accepted_cycle < 0)
+      report_error($sformatf("the clean block's trailer was not taken within %0d cycles of its last symbol beat", TRAILER_CYCLES_LIMIT));
+  endtask
+
+  task automatic run_trailer_resets();
+    int shown_cycle;
+    int accepted_cycle;
+    int window;
+    int shown;
+    int taken;
+    ready_low_percent = 0;
+    gap_percent = 0;
+    reset_both_and_send(1'b1);
+    wait_for_output();
+
+    hold_clean_trailer(-1, 1'b0, shown_cycle, accepted_cycle);
+    wait_for_output();
+    window = accepted_cycle;
+    $display("%0.3f ns: trailer shown %0d and taken %0d cycles after the last symbol beat", $realtime, shown_cycle, accepted_cycle);
+    if (window <= 0)
+      return;
+
+    // Core reset: the trailer is lost and the next clean stream decodes exactly
+    shown = 0;
+    for (int cycle = 0; cycle < window; cycle++) begin
+      hold_clean_trailer(cycle, 1'b0, shown_cycle, accepted_cycle);
+      if (shown_cycle >= 0)
+        shown++;
+      wait_for_output();
+    end
+    $display("%0.3f ns: %0d core resets in the trailer's cycles, %0d with the trailer on the port", $realtime, window, shown);
+
+    // Parser reset: the trailer is sent unchanged, then the clean stream sent after the release
+    shown = 0;
+    taken = 0;
+    for (int cycle = 0; cycle < window; cycle++) begin
+      hold_clean_trailer(cycle, 1'b1, shown_cycle, accepted_cycle);
+      if (shown_cycle >= 0 && shown_cycle <= cycle)
+        shown++;
+      if (accepted_cycle > cycle)
+        taken++;
+      wait_for_output();
+      expect_clean();
+      wait_for_output();
+    end
+    $display("%0.3f ns: %0d parser resets in the trailer's cycles, %0d with the trailer on the port, %0d trailers taken after the reset",
+             $realtime, window, shown, taken);
+    settle();
+  endtask
+`endif
+
   // SEQUENCE
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1632,6 +2248,10 @@ module mianus_rans_tb;
       "core_reset", "parser_reset": case_name = "alphabets";
       "backpressure": case_name = "intervals";
       "both_resets", "core_reset_stream", "core_reset_strict": case_name = "clean";
+`ifdef REVISION
+      "checks", "trailer_resets": case_name = "clean";
+      "trailer_backpressure": case_name = "malformed";
+`endif
       default: case_name = test_name;
     endcase
     clean_name = "clean";
@@ -1657,6 +2277,11 @@ module mianus_rans_tb;
       "cut_order":    run_cut_order();
       "core_reset_stream": run_core_reset_stream();
       "core_reset_strict": run_core_reset_strict();
+`ifdef REVISION
+      "checks":       run_checks();
+      "trailer_backpressure": run_trailer_backpressure();
+      "trailer_resets": run_trailer_resets();
+`endif
       default:        report_error($sformatf("no run named %s", test_name));
     endcase
     finish_run();
