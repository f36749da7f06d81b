// Packs each lane's symbols into output beats and drives the registered output stream.
module output_packer #(
  parameter int LANES = 4
) (
  input  logic                     clock,
  input  logic                     reset_n,

  // BLOCK AND CONFIGURATION
  input  logic                     block_start,
  input  logic [127:0]             symbol_map,

  // LANE SYMBOLS
  input  logic [LANES-1:0]         push,
  input  logic [LANES*4-1:0]       push_symbol,
  input  logic [LANES-1:0]         push_last,

  // STATUS
  input  logic                     flush,
  input  logic [2:0]               flush_code,
  input  logic [$clog2(LANES)-1:0] flush_lane,
  input  logic                     status_request,
  input  logic [2:0]               status_code,
  output logic                     room,
  output logic                     busy,

  // OUTPUT STREAM
  output logic [31:0]              m_axis_tdata,
  output logic [3:0]               m_axis_tkeep,
  output logic [$clog2(LANES)-1:0] m_axis_tid,
  output logic [1:0]               m_axis_tuser,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready
);

  localparam int LANE_WIDTH    = $clog2(LANES);
  localparam int DEPTH         = LANES;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH    = $clog2(DEPTH + 1);
  localparam int NEED_WIDTH    = $clog2(2 * LANES + 2);
  localparam int BEAT_WIDTH    = 2 + LANE_WIDTH + 1 + 4 + 32;

  // WORKING SYMBOL MAP
  logic [7:0] map_working [16];

  always_ff @(posedge clock) begin
    if (block_start) begin
      for (int s = 0; s < 16; s++) begin
        map_working[s] <= symbol_map[8*s +: 8];
      end
    end
  end

  // PACKING REGISTERS
  logic [31:0]      bytes [LANES];
  logic [2:0]       fill [LANES];
  logic [LANES-1:0] complete;
  logic             beat_first [LANES];
  logic             beat_last [LANES];
  logic             segment_first [LANES];

  // STATUS WORD
  logic                  status_pending;
  logic [2:0]            pending_code;
  logic [LANE_WIDTH-1:0] pending_lane;

  // BLOCK END
  logic                  flush_held;
  logic [2:0]            held_code;
  logic [LANE_WIDTH-1:0] held_lane;
  logic                  ending;
  logic [2:0]            ending_code;
  logic [LANE_WIDTH-1:0] ending_lane;

  // QUEUE
  logic [BEAT_WIDTH-1:0]    queue [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FILL_WIDTH-1:0]    queue_count;

  // MOVER
  logic                  queue_open;
  logic                  any_complete;
  logic [LANE_WIDTH-1:0] move_lane;
  logic [LANES-1:0]      move_select;
  logic                  move_beat;
  logic                  move_status;
  logic                  enqueue;
  logic                  dequeue;
  logic [2:0]            moved_fill;
  logic [31:0]           moved_bytes;
  logic                  moved_first;
  logic                  moved_last;
  logic [3:0]            moved_keep;
  logic [31:0]           moved_mask;
  logic [BEAT_WIDTH-1:0] moved_beat;

  assign queue_open = queue_count != FILL_WIDTH'(DEPTH);

  assign any_complete = |complete;

  always_comb begin
    move_lane = '0;
    move_select = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (complete[i]) begin
        move_lane = LANE_WIDTH'(i);
        move_select = LANES'(1) << i;
      end
    end
  end

  always_comb begin
    moved_fill = '0;
    moved_bytes = '0;
    moved_first = 1'b0;
    moved_last = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (move_select[i]) begin
        moved_fill = fill[i];
        moved_bytes = bytes[i];
        moved_first = beat_first[i];
        moved_last = beat_last[i];
      end
    end
  end

  // Beats of one round move in lane order ahead of any status word
  assign move_beat = queue_open & any_complete;
  assign move_status = queue_open & !any_complete & status_pending;
  assign enqueue = move_beat | move_status;

  assign moved_keep = 4'((5'd1 << moved_fill) - 5'd1);
  assign moved_mask = {{8{moved_keep[3]}}, {8{moved_keep[2]}}, {8{moved_keep[1]}}, {8{moved_keep[0]}}};

  always_comb begin
    if (any_complete) begin
      moved_beat = {1'b0, moved_first, move_lane, moved_last, moved_keep, moved_bytes & moved_mask};
    end else begin
      moved_beat = {2'b10, pending_lane, 1'b1, 4'b1111, 16'd0, 8'(pending_lane), 5'd0, pending_code};
    end
  end

  // BLOCK END
  // The last round's beats, a lane's final beat among them, move before the cut lanes' partly filled
  // beats, so a block end waits here until none of them is left
  assign ending = (flush | flush_held) & !any_complete;
  assign ending_code = flush_held ? held_code : flush_code;
  assign ending_lane = flush_held ? held_lane : flush_lane;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flush_held <= 1'b0;
      held_code <= '0;
      held_lane <= '0;
    end else if (flush & any_complete) begin
      flush_held <= 1'b1;
      held_code <= flush_code;
      held_lane <= flush_lane;
    end else if (ending) begin
      flush_held <= 1'b0;
    end
  end

  // LANE PACKING
  logic [7:0]       mapped [LANES];
  logic [LANES-1:0] closing;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      mapped[i] = map_working[push_symbol[4*i +: 4]];
      closing[i] = push[i] & ((fill[i] == 3'd3) | push_last[i]);
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < LANES; i++) begin
      if (push[i]) begin
        for (int b = 0; b < 4; b++) begin
          if (fill[i][1:0] == 2'(b)) begin
            bytes[i][8*b +: 8] <= mapped[i];
          end
        end
        if (fill[i] == 3'd0) begin
          beat_first[i] <= segment_first[i];
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < LANES; i++) begin
        fill[i] <= '0;
        complete[i] <= 1'b0;
        beat_last[i] <= 1'b0;
        segment_first[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (block_start) begin
          segment_first[i] <= 1'b1;
        end else if (push[i]) begin
          segment_first[i] <= 1'b0;
        end
        if (push[i]) begin
          fill[i] <= fill[i] + 3'd1;
          if (closing[i]) begin
            complete[i] <= 1'b1;
            beat_last[i] <= push_last[i];
          end
        end else if (move_beat & move_select[i]) begin
          fill[i] <= '0;
          complete[i] <= 1'b0;
          beat_last[i] <= 1'b0;
        end else if (ending & (fill[i] != 3'd0)) begin
          complete[i] <= 1'b1;
          beat_last[i] <= 1'b1;
        end
      end
    end
  end

  // STATUS SLOT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_pending <= 1'b0;
      pending_code <= '0;
      pending_lane <= '0;
    end else if (ending) begin
      status_pending <= 1'b1;
      pending_code <= ending_code;
      pending_lane <= ending_lane;
    end else if (status_request) begin
      status_pending <= 1'b1;
      pending_code <= status_code;
      pending_lane <= '0;
    end else if (move_status) begin
      status_pending <= 1'b0;
    end
  end

  assign busy = any_complete | status_pending | flush_held;

  // ROOM FOR THE NEXT ROUND
  logic [NEED_WIDTH-1:0] beats_owed;

  always_comb begin
    beats_owed = NEED_WIDTH'(status_pending);
    for (int i = 0; i < LANES; i++) begin
      beats_owed = beats_owed + NEED_WIDTH'(complete[i]);
      beats_owed = beats_owed + NEED_WIDTH'(closing[i]);
    end
  end

  assign room = NEED_WIDTH'(DEPTH) - NEED_WIDTH'(queue_count) >= beats_owed;

  // QUEUE POINTERS
  logic [BEAT_WIDTH-1:0] head;

  always_comb begin
    head = queue[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head = queue[i];
      end
    end
  end

  assign dequeue = (queue_count != '0) & (!m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clock) begin
    if (enqueue) begin
      queue[write_pointer] <= moved_beat;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      queue_count <= queue_count + FILL_WIDTH'(enqueue) - FILL_WIDTH'(dequeue);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= '0;
    end else if (dequeue) begin
      m_axis_tvalid <= 1'b1;
      {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= head;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // CHECKS
  beat_moved_before_push: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(|(push & complete)));

endmodule
