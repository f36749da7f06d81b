// Asynchronous input FIFO between the parser and core clocks.
module input_fifo (
  // WRITE SIDE
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // READ SIDE
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_last,
  output logic        read_mark,
  output logic        read_halted
);

  // STORAGE
  logic [33:0] entries [16];

  // WRITE SIDE STATE
  typedef enum logic [1:0] {
    STOP,
    CLEAR,
    RUN
  } write_state_type;

  write_state_type write_state;
  logic [1:0]      clear_cycles;
  logic [4:0]      write_pointer;
  logic [4:0]      write_gray;
  logic            write_ready;
  logic            write_open;
  logic            packet_start;

  // WRITE DECISIONS
  logic            beat_taken;                 // accepted at the port at the last edge
  logic [32:0]     beat;                       // {tlast, data}
  logic            clearing;
  logic            running;
  logic            reset_seen;
  logic            core_stop;

  // HELD BEATS
  logic [32:0]     held [2];                   // accepted after a core reset, written after the clear
  logic [1:0]      held_count;

  // READ SIDE STATE
  logic            read_running;
  logic            seen_not_ready;
  logic [4:0]      read_pointer;
  logic [4:0]      read_gray;

  // CROSSINGS
  logic [4:0] read_gray_synced;
  logic [4:0] write_gray_synced;
  logic       read_running_synced;
  logic       core_reset_synced_n;
  logic       write_ready_synced;

  synchronizer #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_gray_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Resets to running, which makes a fresh write side wait for the read side's real stop
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_read_running_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_running),
    .data_out (read_running_synced)
  );

  // Not bypassed in test mode, since its reset pin already comes from core_rst_n then
  reset_synchronizer u_core_reset_sync (
    .clock       (write_clock),
    .reset_in_n  (read_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_synced_n)
  );

  synchronizer #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_gray_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Resets to ready, which counts only a low level sampled after a core reset as the write side's stop
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_write_ready_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_ready),
    .data_out (write_ready_synced)
  );

  // WRITE SIDE
  logic            accept;
  logic            write_beat;
  logic            hold_push;
  logic            hold_write;
  logic            write_any;
  logic [32:0]     write_word;
  logic [1:0]      held_count_next;
  logic [4:0]      write_pointer_next;
  logic [4:0]      read_pointer_seen;
  logic [4:0]      occupied_next;
  logic            full_next;
  logic            read_side_stopped;
  write_state_type write_state_next;
  logic [1:0]      clear_cycles_next;
  logic            write_ready_next;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  assign s_axis_tready = write_open;
  assign accept = s_axis_tvalid & s_axis_tready;

  // A beat is written one edge after the port accepted it. Beats accepted once the core reset has
  // been seen are held, since the clear drops what is in the FIFO, and written first after it.
  assign write_beat = beat_taken & !core_stop;
  assign hold_push = beat_taken & core_stop;
  assign hold_write = (held_count != 2'd0) & running & !clearing;
  assign write_any = write_beat | hold_write;
  assign write_word = hold_write ? held[0] : beat;
  assign held_count_next = held_count + 2'(hold_push) - 2'(hold_write);

  assign write_pointer_next = write_pointer + 5'(write_any);
  assign read_pointer_seen = gray_to_binary(read_gray_synced);
  assign occupied_next = write_pointer_next + 5'(held_count_next) + 5'(accept) - read_pointer_seen;
  assign full_next = occupied_next >= 5'd16;
  assign read_side_stopped = !read_running_synced | !core_reset_synced_n;

  // WRITE DECISIONS
  // A reset changes the port and the state asynchronously, so each of these flops samples such a
  // signal alone. Every write into the storage is then decided from them one edge later, which
  // keeps a write at a reset's assertion whole or absent.
  always_ff @(posedge write_clock) begin
    beat_taken <= accept;
    clearing <= write_state_next == CLEAR;
    running <= write_state_next == RUN;
    reset_seen <= !write_reset_n;
    core_stop <= !core_reset_synced_n;
  end

  always_ff @(posedge write_clock) begin
    if (s_axis_tvalid) begin
      beat <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // HELD BEATS
  always_ff @(posedge write_clock) begin
    if (reset_seen) begin
      held_count <= '0;
    end else if (hold_push) begin
      held[held_count[0]] <= beat;
      held_count <= held_count_next;
    end else if (hold_write) begin
      held[0] <= held[1];
      held_count <= held_count_next;
    end
  end

  // ENTRIES
  // Each entry's flops see a clock edge only when a word is written into it, since otherwise all
  // 544 storage flops would take every parser_clk edge.
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [33:0] storage;                    // {mark, tlast, data}

    assign entry_enable = write_any & (write_pointer[3:0] == 4'(entry));

    clock_gate u_entry_gate (
      .clock       (write_clock),
      .enable      (entry_enable),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      storage <= {packet_start, write_word};
    end

    assign entries[entry] = storage;
  end

  // STOP HANDSHAKE
  always_comb begin
    write_state_next = write_state;
    clear_cycles_next = clear_cycles;
    write_ready_next = write_ready;
    case (write_state)
      STOP: begin
        if (!read_running_synced & core_reset_synced_n) begin
          write_state_next = CLEAR;
          clear_cycles_next = '0;
        end
      end
      CLEAR: begin
        if (!core_reset_synced_n) begin
          write_state_next = STOP;
          write_ready_next = 1'b0;
        end else if (clear_cycles != 2'd2) begin
          clear_cycles_next = clear_cycles + 2'd1;
          write_ready_next = clear_cycles == 2'd1;
        end else if (read_running_synced) begin
          write_state_next = RUN;
        end
      end
      RUN: begin
        if (read_side_stopped) begin
          write_state_next = STOP;
          write_ready_next = 1'b0;
        end
      end
      default: begin
        write_state_next = STOP;
        write_ready_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_state <= STOP;
      clear_cycles <= '0;
      write_ready <= 1'b0;
      write_open <= 1'b0;
    end else begin
      write_state <= write_state_next;
      clear_cycles <= clear_cycles_next;
      write_ready <= write_ready_next;
      write_open <= (write_state == RUN) & read_running_synced & !core_stop & !full_next;
    end
  end

  // The pointers are cleared only while the read side is known to be stopped
  always_ff @(posedge write_clock) begin
    if (clearing) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_any) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Only the parser reset sets the packet flag. A core reset therefore never marks the tail of a cut packet.
  always_ff @(posedge write_clock) begin
    if (reset_seen) begin
      packet_start <= 1'b1;
    end else if (write_any) begin
      packet_start <= write_word[32];
    end
  end

  // READ SIDE
  logic       read_empty;
  logic [4:0] read_pointer_next;
  logic [33:0] head;

  assign read_empty = read_gray == write_gray_synced;
  assign read_valid = read_running & !read_empty;
  assign read_pointer_next = read_pointer + 5'd1;
  assign head = entries[read_pointer[3:0]];
  assign read_mark = head[33];
  assign read_last = head[32];
  assign read_data = head[31:0];
  assign read_halted = !read_running;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_running <= 1'b0;
      seen_not_ready <= 1'b0;
    end else if (read_running) begin
      if (!write_ready_synced) begin
        read_running <= 1'b0;
        seen_not_ready <= 1'b1;
      end
    end else if (!write_ready_synced) begin
      seen_not_ready <= 1'b1;
    end else if (seen_not_ready) begin
      read_running <= 1'b1;
      seen_not_ready <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_running & !write_ready_synced) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop & read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // CHECKS
  held_beats_fit: assert property (@(posedge write_clock) disable iff (write_reset_n !== 1'b1) !(hold_push & (held_count == 2'd2)));
  one_write_a_cycle: assert property (@(posedge write_clock) disable iff (write_reset_n !== 1'b1) !(write_beat & hold_write));
  pop_when_valid: assert property (@(posedge read_clock) disable iff (read_reset_n !== 1'b1) read_pop |-> read_valid);

endmodule
