// Input FIFO of release 1.8, which the write-side check must fail.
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
  logic            packet_start;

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

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_reset_n),
    .data_out (core_reset_synced_n)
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
  logic       write_accept;
  logic [4:0] write_pointer_next;
  logic [4:0] read_pointer_seen;
  logic       full_next;
  logic       read_side_stopped;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  assign write_accept = s_axis_tvalid & s_axis_tready;
  assign write_pointer_next = write_pointer + 5'(write_accept);
  assign read_pointer_seen = gray_to_binary(read_gray_synced);
  assign full_next = (write_pointer_next - read_pointer_seen) >= 5'd16;
  assign read_side_stopped = !read_running_synced | !core_reset_synced_n;

  // ENTRIES
  // Each entry's flops see a clock edge only when a word is written into it, since otherwise all
  // 544 storage flops would take every parser_clk edge.
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [33:0] storage;                    // {mark, tlast, data}

    assign entry_enable = write_accept & (write_pointer[3:0] == 4'(entry));

    clock_gate u_entry_gate (
      .clock       (write_clock),
      .enable      (entry_enable),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      storage <= {packet_start, s_axis_tlast, s_axis_tdata};
    end

    assign entries[entry] = storage;
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_state <= STOP;
      clear_cycles <= '0;
      write_ready <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      case (write_state)
        STOP: begin
          if (!read_running_synced & core_reset_synced_n) begin
            write_state <= CLEAR;
            clear_cycles <= '0;
          end
        end
        CLEAR: begin
          if (!core_reset_synced_n) begin
            write_state <= STOP;
            write_ready <= 1'b0;
          end else if (clear_cycles != 2'd2) begin
            clear_cycles <= clear_cycles + 2'd1;
            write_ready <= clear_cycles == 2'd1;
          end else if (read_running_synced) begin
            write_state <= RUN;
          end
        end
        RUN: begin
          if (read_side_stopped) begin
            write_state <= STOP;
            write_ready <= 1'b0;
          end
        end
        default: begin
          write_state <= STOP;
          write_ready <= 1'b0;
        end
      endcase
      s_axis_tready <= (write_state == RUN) & !read_side_stopped & !full_next;
    end
  end

  // The pointers are cleared only while the read side is known to be stopped
  always_ff @(posedge write_clock) begin
    if (write_state == CLEAR) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Only the parser reset sets the packet flag. A core reset therefore never marks the tail of a cut packet.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      packet_start <= 1'b1;
    end else if (write_accept) begin
      packet_start <= s_axis_tlast;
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
  pop_when_valid: assert property (@(posedge read_clock) disable iff (read_reset_n !== 1'b1) read_pop |-> read_valid);

endmodule
