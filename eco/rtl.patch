diff --git a/rtl/crc_unit.sv b/rtl/crc_unit.sv
new file mode 100644
index 0000000..617a245
--- /dev/null
+++ b/rtl/crc_unit.sv
@@ -0,0 +1,107 @@
+// CRC-32C of each lane's output bytes, checked against the block's check words.
+module crc_unit #(
+  parameter int LANES = 4
+) (
+  input  logic                clock,
+  input  logic                reset_n,
+  input  logic                scan_en,
+
+  // BLOCK
+  input  logic                block_start,
+  input  logic [LANES*32-1:0] check_words,
+  input  logic                stop,
+  input  logic [LANES-1:0]    lane_active,
+  input  logic [LANES-1:0]    short_lanes,
+
+  // LANE BYTES
+  input  logic [LANES-1:0]    push,
+  input  logic [LANES*8-1:0]  push_byte,
+  input  logic [LANES-1:0]    push_last,
+
+  // TRAILER
+  output logic [LANES-1:0]    crc_error
+);
+
+  // Reflected CRC-32C, one byte a step
+  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
+    logic [31:0] value;
+    value = crc ^ {24'd0, data};
+    for (int b = 0; b < 8; b++) begin
+      value = (value >> 1) ^ (value[0] ? 32'h82F6_3B78 : 32'd0);
+    end
+    return value;
+  endfunction
+
+  // BYTE STAGE
+  logic [LANES-1:0] byte_valid;
+  logic [LANES-1:0] byte_last;
+  logic [LANES-1:0] byte_short;                 // lacked a word in this round
+  logic [7:0]       byte_data [LANES];
+  logic             starting;                   // cycle after block start
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      byte_valid <= '0;
+      byte_last <= '0;
+      byte_short <= '0;
+      starting <= 1'b0;
+    end else begin
+      byte_valid <= push;
+      byte_last <= push & push_last;
+      byte_short <= short_lanes;
+      starting <= block_start;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    for (int i = 0; i < LANES; i++) begin
+      byte_data[i] <= push_byte[8*i +: 8];
+    end
+  end
+
+  // CRC REGISTERS AND CHECK
+  // The last byte's CRC is compared as it is formed, two cycles after its P7 and so before the earliest
+  // trailer. A lane that lacked a word is cut even on its last symbol. An empty segment's CRC is 0, and its
+  // lane shows empty from the cycle after block start.
+  logic [LANES-1:0] empty_check;
+
+  assign empty_check = {LANES{starting}} & ~lane_active;
+
+  for (genvar i = 0; i < LANES; i++) begin : g_lane
+    logic [31:0] crc;
+    logic [31:0] crc_next;
+    logic [31:0] check;
+    logic        crc_clock;
+
+    clock_gate u_crc_gate (
+      .clock       (clock),
+      .enable      (block_start | byte_valid[i]),
+      .scan_en     (scan_en),
+      .gated_clock (crc_clock)
+    );
+
+    assign crc_next = crc_step(crc, byte_data[i]);
+    assign check = check_words[32*i +: 32];
+
+    always_ff @(posedge crc_clock) begin
+      if (block_start) begin
+        crc <= 32'hFFFF_FFFF;
+      end else begin
+        crc <= crc_next;
+      end
+    end
+
+    always_ff @(posedge clock) begin
+      if (block_start) begin
+        crc_error[i] <= 1'b0;
+      end else if ((stop & lane_active[i]) | byte_short[i]) begin
+        crc_error[i] <= 1'b1;
+      end else if (byte_last[i]) begin
+        crc_error[i] <= crc_next != ~check;
+      end else if (empty_check[i]) begin
+        crc_error[i] <= check != 32'd0;
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/lane.sv b/rtl/lane.sv
index c1d63ff..a93b9f0 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -17,12 +17,14 @@ module lane #(
   output logic                active,
   output logic                need,
   output logic                finishing,
+  output logic                state_error,
   output logic                rebuild_request,
   output logic [3:0]          rebuild_context,
 
   // REFILL
   input  logic [LANES-1:0]    take_mask,
   input  logic [LANES*16-1:0] window_words,
+  input  logic                lacked_word,
 
   // PACKER
   output logic                push,
@@ -314,6 +316,31 @@ module lane #(
   assign push = phase[7] & active;
   assign push_symbol = symbol;
 
+  // END STATE
+  // A lane that lacked the word for its last symbol is cut, whatever state the stale word leaves
+  logic state_check;
+  logic state_cut;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      state_check <= 1'b0;
+      state_cut <= 1'b0;
+    end else begin
+      state_check <= push & finishing;
+      state_cut <= push & finishing & lacked_word;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (block_start) begin
+      state_error <= 1'b0;
+    end else if (stop & active) begin
+      state_error <= 1'b1;
+    end else if (state_check) begin
+      state_error <= state_cut | (x != 32'h0001_0000);
+    end
+  end
+
   // CONTEXT TOTALS
   always_ff @(posedge totals_clock) begin
     if (block_start) begin
diff --git a/rtl/mianus_rans.sv b/rtl/mianus_rans.sv
index 014a20d..8649e17 100644
--- a/rtl/mianus_rans.sv
+++ b/rtl/mianus_rans.sv
@@ -89,6 +89,7 @@ module mianus_rans #(
   logic [3:0]          alphabet_last;
   logic [3:0]          interval_log2;
   logic [LANES*24-1:0] segment_lengths;
+  logic [LANES*32-1:0] check_words;
   logic [127:0]        symbol_map;
 
   packet_decoder #(
@@ -112,6 +113,7 @@ module mianus_rans #(
     .alphabet_last   (alphabet_last),
     .interval_log2   (interval_log2),
     .segment_lengths (segment_lengths),
+    .check_words     (check_words),
     .symbol_map      (symbol_map)
   );
 
@@ -122,6 +124,7 @@ module mianus_rans #(
   logic                  window_ready_after;
   logic                  underrun;
   logic [LANE_WIDTH-1:0] underrun_lane;
+  logic [LANES-1:0]      short_lanes;
 
   refill_unit #(
     .LANES (LANES)
@@ -141,7 +144,8 @@ module mianus_rans #(
     .window_ready       (window_ready),
     .window_ready_after (window_ready_after),
     .underrun           (underrun),
-    .underrun_lane      (underrun_lane)
+    .underrun_lane      (underrun_lane),
+    .short_lanes        (short_lanes)
   );
 
   // SEQUENCER
@@ -159,6 +163,8 @@ module mianus_rans #(
   logic                  flush;
   logic [2:0]            flush_code;
   logic [LANE_WIDTH-1:0] flush_lane;
+  logic                  trailer_request;
+  logic                  trailer_queued;
 
   round_sequencer #(
     .LANES (LANES)
@@ -186,7 +192,9 @@ module mianus_rans #(
     .packer_room        (packer_room),
     .flush              (flush),
     .flush_code         (flush_code),
-    .flush_lane         (flush_lane)
+    .flush_lane         (flush_lane),
+    .trailer_request    (trailer_request),
+    .trailer_queued     (trailer_queued)
   );
 
   // REBUILD ENGINE
@@ -230,6 +238,7 @@ module mianus_rans #(
   // LANES
   logic [LANES-1:0]   push;
   logic [LANES*4-1:0] push_symbol;
+  logic [LANES-1:0]   state_error;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     lane #(
@@ -248,9 +257,11 @@ module mianus_rans #(
       .active                   (lane_active[i]),
       .need                     (lane_need[i]),
       .finishing                (lane_finishing[i]),
+      .state_error              (state_error[i]),
       .rebuild_request          (lane_request[i]),
       .rebuild_context          (request_context[4*i +: 4]),
       .take_mask                (take_mask),
+      .lacked_word              (short_lanes[i]),
       .window_words             (window_words),
       .push                     (push[i]),
       .push_symbol              (push_symbol[4*i +: 4]),
@@ -268,30 +279,56 @@ module mianus_rans #(
   end
 
   // OUTPUT PACKER
+  logic [LANES*8-1:0] push_byte;
+  logic [LANES-1:0]   crc_error;
+
   output_packer #(
     .LANES (LANES)
   ) u_packer (
-    .clock          (core_clk),
-    .reset_n        (core_reset_n),
-    .block_start    (block_start),
-    .symbol_map     (symbol_map),
-    .push           (push),
-    .push_symbol    (push_symbol),
-    .push_last      (lane_finishing),
-    .flush          (flush),
-    .flush_code     (flush_code),
-    .flush_lane     (flush_lane),
-    .status_request (status_request),
-    .status_code    (status_code),
-    .room           (packer_room),
-    .busy           (packer_busy),
-    .m_axis_tdata   (m_axis_tdata),
-    .m_axis_tkeep   (m_axis_tkeep),
-    .m_axis_tid     (m_axis_tid),
-    .m_axis_tuser   (m_axis_tuser),
-    .m_axis_tlast   (m_axis_tlast),
-    .m_axis_tvalid  (m_axis_tvalid),
-    .m_axis_tready  (m_axis_tready)
+    .clock           (core_clk),
+    .reset_n         (core_reset_n),
+    .block_start     (block_start),
+    .symbol_map      (symbol_map),
+    .push            (push),
+    .push_symbol     (push_symbol),
+    .push_last       (lane_finishing),
+    .push_byte       (push_byte),
+    .flush           (flush),
+    .flush_code      (flush_code),
+    .flush_lane      (flush_lane),
+    .status_request  (status_request),
+    .status_code     (status_code),
+    .room            (packer_room),
+    .busy            (packer_busy),
+    .trailer_request (trailer_request),
+    .crc_error       (crc_error),
+    .state_error     (state_error),
+    .trailer_queued  (trailer_queued),
+    .m_axis_tdata    (m_axis_tdata),
+    .m_axis_tkeep    (m_axis_tkeep),
+    .m_axis_tid      (m_axis_tid),
+    .m_axis_tuser    (m_axis_tuser),
+    .m_axis_tlast    (m_axis_tlast),
+    .m_axis_tvalid   (m_axis_tvalid),
+    .m_axis_tready   (m_axis_tready)
+  );
+
+  // CRC UNIT
+  crc_unit #(
+    .LANES (LANES)
+  ) u_crc (
+    .clock         (core_clk),
+    .reset_n       (core_reset_n),
+    .scan_en       (scan_en),
+    .block_start   (block_start),
+    .check_words   (check_words),
+    .stop          (lanes_stop),
+    .lane_active   (lane_active),
+    .short_lanes   (short_lanes),
+    .push          (push),
+    .push_byte     (push_byte),
+    .push_last     (lane_finishing),
+    .crc_error     (crc_error)
   );
 
 endmodule
diff --git a/rtl/output_packer.sv b/rtl/output_packer.sv
index 0cd3473..78d0d0b 100644
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -13,6 +13,7 @@ module output_packer #(
   input  logic [LANES-1:0]         push,
   input  logic [LANES*4-1:0]       push_symbol,
   input  logic [LANES-1:0]         push_last,
+  output logic [LANES*8-1:0]       push_byte,
 
   // STATUS
   input  logic                     flush,
@@ -23,6 +24,12 @@ module output_packer #(
   output logic                     room,
   output logic                     busy,
 
+  // TRAILER
+  input  logic                     trailer_request,
+  input  logic [LANES-1:0]         crc_error,
+  input  logic [LANES-1:0]         state_error,
+  output logic                     trailer_queued,
+
   // OUTPUT STREAM
   output logic [31:0]              m_axis_tdata,
   output logic [3:0]               m_axis_tkeep,
@@ -85,6 +92,7 @@ module output_packer #(
   logic [LANES-1:0]      move_select;
   logic                  move_beat;
   logic                  move_status;
+  logic                  move_trailer;
   logic                  enqueue;
   logic                  dequeue;
   logic [2:0]            moved_fill;
@@ -125,10 +133,12 @@ module output_packer #(
     end
   end
 
-  // Beats of one round move in lane order ahead of any status word
+  // Beats of one round move in lane order ahead of any status word, and the trailer goes last
   assign move_beat = queue_open & any_complete;
   assign move_status = queue_open & !any_complete & status_pending;
-  assign enqueue = move_beat | move_status;
+  assign move_trailer = queue_open & !any_complete & !status_pending & !flush_held & trailer_request;
+  assign enqueue = move_beat | move_status | move_trailer;
+  assign trailer_queued = move_trailer;
 
   assign moved_keep = 4'((5'd1 << moved_fill) - 5'd1);
   assign moved_mask = {{8{moved_keep[3]}}, {8{moved_keep[2]}}, {8{moved_keep[1]}}, {8{moved_keep[0]}}};
@@ -136,8 +146,10 @@ module output_packer #(
   always_comb begin
     if (any_complete) begin
       moved_beat = {1'b0, moved_first, move_lane, moved_last, moved_keep, moved_bytes & moved_mask};
-    end else begin
+    end else if (status_pending) begin
       moved_beat = {2'b10, pending_lane, 1'b1, 4'b1111, 16'd0, 8'(pending_lane), 5'd0, pending_code};
+    end else begin
+      moved_beat = {2'b11, LANE_WIDTH'(0), 1'b1, 4'b1111, 8'(state_error), 8'(crc_error), 8'd0, 8'd6};
     end
   end
 
@@ -170,6 +182,7 @@ module output_packer #(
     for (int i = 0; i < LANES; i++) begin
       mapped[i] = map_working[push_symbol[4*i +: 4]];
       closing[i] = push[i] & ((fill[i] == 3'd3) | push_last[i]);
+      push_byte[8*i +: 8] = mapped[i];
     end
   end
 
diff --git a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
index 33b07c8..37ba043 100644
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -28,6 +28,7 @@ module packet_decoder #(
   output logic [3:0]          alphabet_last,
   output logic [3:0]          interval_log2,
   output logic [LANES*24-1:0] segment_lengths,
+  output logic [LANES*32-1:0] check_words,
   output logic [127:0]        symbol_map
 );
 
@@ -42,6 +43,7 @@ module packet_decoder #(
   typedef enum logic [1:0] {
     IDLE,
     CONFIG,
+    CHECK,
     BLOCK
   } step_type;
 
@@ -70,17 +72,25 @@ module packet_decoder #(
   assign interval_good = fifo_data[11:8] >= 4'd6;
   assign lanes_good = fifo_data[7:0] == 8'(LANES);
 
-  assign block_start = header_accepted & (header_type == TYPE_BLOCK) & shadow_valid;
-  assign header_last = fifo_last;
-
   // Entries that are not headers are dropped in IDLE, which discards a packet's rest up to its tlast
-  assign fifo_pop = ((step == IDLE) & fifo_valid & !fifo_mark) | header_accepted | ((step == CONFIG) & fifo_valid);
+  assign fifo_pop = ((step == IDLE) & fifo_valid & !fifo_mark) | header_accepted | (((step == CONFIG) | (step == CHECK)) & fifo_valid);
 
   // CONFIGURATION BEATS
   logic config_last_beat;
 
   assign config_last_beat = beat == BEAT_WIDTH'(CONFIG_BEATS);
 
+  // CHECK WORDS
+  logic block_header;
+  logic check_last_beat;
+  logic checks_done;
+
+  assign block_header = header_accepted & (header_type == TYPE_BLOCK) & shadow_valid;
+  assign check_last_beat = beat == BEAT_WIDTH'(LANES);
+
+  // A tlast or a parser reset among the check words ends them early, and the block then runs out at its first load
+  assign checks_done = (block_header & fifo_last) | ((step == CHECK) & (fifo_halted | (fifo_valid & (fifo_last | check_last_beat))));
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       step <= IDLE;
@@ -103,11 +113,13 @@ module packet_decoder #(
                 status_code <= CODE_BAD_CONFIG;
               end
             end else if (header_type == TYPE_BLOCK) begin
-              if (shadow_valid) begin
-                step <= BLOCK;
-              end else begin
+              if (!shadow_valid) begin
                 status_request <= 1'b1;
                 status_code <= CODE_NO_CONFIG;
+              end else if (fifo_last) begin
+                step <= BLOCK;
+              end else begin
+                step <= CHECK;
               end
             end else begin
               status_request <= 1'b1;
@@ -135,6 +147,14 @@ module packet_decoder #(
             end
           end
         end
+        CHECK: begin
+          if (fifo_valid) begin
+            beat <= beat + BEAT_WIDTH'(1);
+          end
+          if (checks_done) begin
+            step <= BLOCK;
+          end
+        end
         BLOCK: begin
           if (block_done) begin
             step <= IDLE;
@@ -153,11 +173,28 @@ module packet_decoder #(
       parser_stop <= 1'b0;
     end else if (block_done) begin
       parser_stop <= 1'b0;
-    end else if ((step == BLOCK) & fifo_halted) begin
+    end else if (((step == CHECK) | (step == BLOCK)) & fifo_halted) begin
       parser_stop <= 1'b1;
     end
   end
 
+  // BLOCK START
+  // Lanes, refill and packer load in the cycle after the last check word, so every check word is in and the
+  // refill reads only stream words. A stopped FIFO counts as the packet's end for the refill.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      block_start <= 1'b0;
+    end else begin
+      block_start <= checks_done;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (checks_done) begin
+      header_last <= fifo_last | fifo_halted;
+    end
+  end
+
   // SHADOW FIELDS
   always_ff @(posedge clock) begin
     if (header_accepted & (header_type == TYPE_CONFIGURATION)) begin
@@ -186,9 +223,23 @@ module packet_decoder #(
     end
   end
 
+  // Check words that a short packet leaves out stay 0
+  logic [31:0] checks [LANES];
+
+  always_ff @(posedge clock) begin
+    for (int i = 0; i < LANES; i++) begin
+      if (block_header) begin
+        checks[i] <= '0;
+      end else if ((step == CHECK) & fifo_valid & (beat == BEAT_WIDTH'(i + 1))) begin
+        checks[i] <= fifo_data;
+      end
+    end
+  end
+
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
       segment_lengths[24*i +: 24] = shadow_lengths[i];
+      check_words[32*i +: 32] = checks[i];
     end
     for (int j = 0; j < 4; j++) begin
       symbol_map[32*j +: 32] = shadow_map[j];
diff --git a/rtl/refill_unit.sv b/rtl/refill_unit.sv
index 292d65b..3065b1f 100644
--- a/rtl/refill_unit.sv
+++ b/rtl/refill_unit.sv
@@ -23,7 +23,8 @@ module refill_unit #(
   output logic                  window_ready,
   output logic                  window_ready_after,
   output logic                  underrun,
-  output logic [$clog2(LANES)-1:0] underrun_lane
+  output logic [$clog2(LANES)-1:0] underrun_lane,
+  output logic [LANES-1:0]      short_lanes
 );
 
   localparam int LANE_WIDTH  = $clog2(LANES);
@@ -54,7 +55,6 @@ module refill_unit #(
 
   // UNDERRUN
   logic [COUNT_WIDTH-1:0] lane_position [LANES];
-  logic [LANES-1:0]       short_lanes;
 
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
diff --git a/rtl/round_sequencer.sv b/rtl/round_sequencer.sv
index 8c4d82a..e24c656 100644
--- a/rtl/round_sequencer.sv
+++ b/rtl/round_sequencer.sv
@@ -35,7 +35,9 @@ module round_sequencer #(
   input  logic                     packer_room,
   output logic                     flush,
   output logic [2:0]               flush_code,
-  output logic [$clog2(LANES)-1:0] flush_lane
+  output logic [$clog2(LANES)-1:0] flush_lane,
+  output logic                     trailer_request,
+  input  logic                     trailer_queued
 );
 
   localparam logic [2:0] CODE_NONE         = 3'd0;
@@ -51,7 +53,8 @@ module round_sequencer #(
     STALL,
     ROUND,
     REBUILD,
-    FINISH
+    FINISH,
+    TRAILER
   } step_type;
 
   step_type                 step;
@@ -78,12 +81,15 @@ module round_sequencer #(
   // The uniform model starts a cycle after block start, once the working configuration is copied
   assign uniform_start = step == UNIFORM;
   assign rebuild_serve = step == REBUILD;
-  assign block_done = step == FINISH;
   assign lanes_stop = (step == FINISH) & (end_code != CODE_NONE);
   assign flush = lanes_stop;
   assign flush_code = end_code;
   assign flush_lane = end_lane;
 
+  // The block ends once its trailer is queued, so the next packet's beats come after it
+  assign trailer_request = step == TRAILER;
+  assign block_done = (step == TRAILER) & trailer_queued;
+
   // STEPS
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -164,7 +170,12 @@ module round_sequencer #(
           end
         end
         FINISH: begin
-          step <= IDLE;
+          step <= TRAILER;
+        end
+        TRAILER: begin
+          if (trailer_queued) begin
+            step <= IDLE;
+          end
         end
         default: begin
           step <= IDLE;
