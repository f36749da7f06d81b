// One rANS decoding lane with its round datapath and two SRAM banks.
module lane #(
  parameter int LANES      = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                scan_en,

  // SEQUENCER
  input  logic [7:1]          phase,
  input  logic                load_step,
  input  logic                block_start,
  input  logic                stop,
  input  logic [23:0]         segment_length,
  input  logic [3:0]          interval_log2,
  output logic                active,
  output logic                need,
  output logic                finishing,
  output logic                rebuild_request,
  output logic [3:0]          rebuild_context,

  // REFILL
  input  logic [LANES-1:0]    take_mask,
  input  logic [LANES*16-1:0] window_words,

  // PACKER
  output logic                push,
  output logic [3:0]          push_symbol,

  // REBUILD ENGINE BUS
  input  logic                engine_select,
  input  logic                engine_release,
  input  logic                engine_slot_write,
  input  logic [8:0]          engine_slot_address,
  input  logic [31:0]         engine_slot_data,
  input  logic                engine_frequency_enable,
  input  logic                engine_frequency_write,
  input  logic [8:0]          engine_frequency_address,
  input  logic [31:0]         engine_frequency_data,
  output logic [15:0]         count_data
);

  localparam int INDEX_WIDTH = $clog2(LANES + 1);

  // LANE STATE
  logic [31:0] x;
  logic [3:0]  ctx;
  logic [23:0] remaining;

  // PIPELINE REGISTERS
  logic [3:0]  candidate;                    // P2
  logic [31:0] table_word;                   // P3
  logic [3:0]  symbol;                       // P4
  logic [10:0] frequency;                    // P4
  logic [9:0]  cumulative;                   // P4
  logic [14:0] total_next;                   // P4
  logic        total_hit;                    // P4
  logic [31:0] partial_sum;                  // P5
  logic [31:0] partial_carry;                // P5
  logic [31:0] x_prime;                      // P6
  logic        need_word;                    // P6
  logic [14:0] totals [16];

  // PORT 0 FRONT END
  logic        slot_select;
  logic        slot_write;
  logic [8:0]  slot_address;
  logic [31:0] slot_read_data;
  logic        frequency_select;
  logic        frequency_write;
  logic [8:0]  frequency_address;
  logic [31:0] frequency_write_data;
  logic [31:0] frequency_read_data;
  logic        count_requested;

  // CLOCK GATES
  logic candidate_clock;
  logic table_clock;
  logic symbol_clock;
  logic product_clock;
  logic prime_clock;
  logic state_clock;
  logic totals_clock;

  clock_gate u_candidate_gate (
    .clock       (clock),
    .enable      (phase[2] & active),
    .scan_en     (scan_en),
    .gated_clock (candidate_clock)
  );

  clock_gate u_table_gate (
    .clock       (clock),
    .enable      (phase[3] & active),
    .scan_en     (scan_en),
    .gated_clock (table_clock)
  );

  clock_gate u_symbol_gate (
    .clock       (clock),
    .enable      (phase[4] & active),
    .scan_en     (scan_en),
    .gated_clock (symbol_clock)
  );

  clock_gate u_product_gate (
    .clock       (clock),
    .enable      (phase[5] & active),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  clock_gate u_prime_gate (
    .clock       (clock),
    .enable      (phase[6] & active),
    .scan_en     (scan_en),
    .gated_clock (prime_clock)
  );

  clock_gate u_state_gate (
    .clock       (clock),
    .enable      (block_start | stop | ((phase[7] | load_step) & active)),
    .scan_en     (scan_en),
    .gated_clock (state_clock)
  );

  clock_gate u_totals_gate (
    .clock       (clock),
    .enable      (block_start | (phase[5] & active)),
    .scan_en     (scan_en),
    .gated_clock (totals_clock)
  );

  // P1 AND P2: SLOT LOOKUP
  logic [3:0] candidate_now;

  assign candidate_now = slot_read_data[{x[4:2], 2'b00} +: 4];

  always_ff @(posedge candidate_clock) begin
    candidate <= candidate_now;
  end

  // P3: TABLE WORD
  always_ff @(posedge table_clock) begin
    table_word <= frequency_read_data;
  end

  // P4: SYMBOL RESOLVE
  logic [9:0]  cum_candidate;
  logic [10:0] minus_one_candidate;
  logic [10:0] minus_one_following;
  logic [10:0] boundary;
  logic        stays;
  logic [3:0]  symbol_now;
  logic [10:0] frequency_now;
  logic [9:0]  cumulative_now;

  assign cum_candidate = table_word[31:22];
  assign minus_one_candidate = table_word[21:11];
  assign minus_one_following = table_word[10:0];

  // Both outcomes are formed next to the compare, and only the final mux waits for it
  assign boundary = {1'b0, cum_candidate} + minus_one_candidate + 11'd1;
  assign stays = {1'b0, x[9:0]} < boundary;
  assign symbol_now = stays ? candidate : candidate + 4'd1;
  assign frequency_now = stays ? minus_one_candidate + 11'd1 : minus_one_following + 11'd1;
  assign cumulative_now = stays ? cum_candidate : boundary[9:0];

  always_ff @(posedge symbol_clock) begin
    symbol <= symbol_now;
    frequency <= frequency_now;
    cumulative <= cumulative_now;
  end

  // The context total is read and stepped in P4 to keep the 16-way read out of the P5 write-back
  logic [14:0] total_now;
  logic [14:0] total_limit;

  assign total_now = totals[ctx];
  assign total_limit = 15'((16'd1 << interval_log2) - 16'd1);

  always_ff @(posedge symbol_clock) begin
    total_hit <= total_now == total_limit;
    total_next <= (total_now == total_limit) ? 15'd0 : total_now + 15'd1;
  end

  // P5: CARRY-SAVE PRODUCT
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [31:0] rows [13];
  logic [31:0] level1 [9];
  logic [31:0] level2 [6];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];
  logic [31:0] level5 [2];

  // Rows 11 and 12 fold in x[9:0] - cum[s] as x[9:0] + ~cum[s] + 1
  always_comb begin
    for (int j = 0; j < 11; j++) begin
      rows[j] = frequency[j] ? ({10'b0, x[31:10]} << j) : 32'b0;
    end
    rows[11] = {22'b0, x[9:0]};
    rows[12] = ~{22'b0, cumulative};
  end

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign level1[8] = rows[12];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  // Bit 0 of the carry vector is always zero after the shift and takes the +1 of the negated cum
  always_ff @(posedge product_clock) begin
    partial_sum <= level5[0];
    partial_carry <= {level5[1][31:1], 1'b1};
  end

  // P6: FINAL ADD
  logic [31:0] x_prime_now;
  logic [16:0] low_half;
  logic [15:0] upper_sum;
  logic [15:0] upper_carry;
  logic        lowest_carry_matches;
  logic        upper_carries_match;

  assign low_half = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};
  assign upper_sum = partial_sum[31:16];
  assign upper_carry = partial_carry[31:16];
  assign x_prime_now = {upper_sum + upper_carry + {15'd0, low_half[16]}, low_half[15:0]};

  // The upper half is zero exactly when each bit's required carry-in equals the carry passed on by the bit
  // below. This gives need from the low half's carry-out without waiting for the upper carry chain.
  assign lowest_carry_matches = (upper_sum[0] ^ upper_carry[0]) == low_half[16];
  assign upper_carries_match = (upper_sum[15:1] ^ upper_carry[15:1]) == (upper_sum[14:0] | upper_carry[14:0]);

  always_ff @(posedge prime_clock) begin
    x_prime <= x_prime_now;
    need_word <= lowest_carry_matches & upper_carries_match;
  end

  assign need = need_word & active;

  // P7: WORD SELECT AND STATE UPDATE
  logic [INDEX_WIDTH-1:0] take_index;
  logic [15:0]            word;
  logic [31:0]            x_source;
  logic [31:0]            x_next;

  always_comb begin
    take_index = '0;
    for (int i = 0; i < LANE_INDEX; i++) begin
      take_index = take_index + INDEX_WIDTH'(take_mask[i]);
    end
  end

  always_comb begin
    word = window_words[15:0];
    for (int i = 1; i < LANES; i++) begin
      if (take_index == INDEX_WIDTH'(i)) begin
        word = window_words[16*i +: 16];
      end
    end
  end

  assign x_source = load_step ? x : x_prime;
  assign x_next = take_mask[LANE_INDEX] ? {x_source[15:0], word} : x_source;

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      remaining <= '0;
    end else if (block_start) begin
      active <= segment_length != 24'd0;
      remaining <= segment_length;
    end else if (stop) begin
      active <= 1'b0;
    end else if (phase[7] & active) begin
      active <= remaining != 24'd1;
      remaining <= remaining - 24'd1;
    end
  end

  always_ff @(posedge state_clock) begin
    if (block_start) begin
      ctx <= 4'd0;
    end else if (phase[7] & active) begin
      ctx <= symbol;
      x <= x_next;
    end else if (load_step & active) begin
      x <= x_next;
    end
  end

  assign finishing = active & (remaining == 24'd1);
  assign push = phase[7] & active;
  assign push_symbol = symbol;

  // CONTEXT TOTALS
  always_ff @(posedge totals_clock) begin
    if (block_start) begin
      for (int i = 0; i < 16; i++) begin
        totals[i] <= '0;
      end
    end else begin
      totals[ctx] <= total_next;
      if (total_hit) begin
        rebuild_context <= ctx;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rebuild_request <= 1'b0;
    end else if (block_start | stop | engine_release) begin
      rebuild_request <= 1'b0;
    end else if (phase[5] & active & total_hit) begin
      rebuild_request <= 1'b1;
    end
  end

  // PORT 0 MUX
  logic [3:0]  count_symbol;
  logic [8:0]  lane_frequency_address;
  logic [15:0] count_incremented;

  assign count_symbol = phase[4] ? symbol_now : symbol;
  assign lane_frequency_address = phase[2] ? {1'b0, ctx, candidate_now} : {1'b1, ctx, count_symbol};
  assign count_incremented = frequency_read_data[15:0] + 16'd1;

  assign slot_select = engine_select ? engine_slot_write : phase[1] & active;
  assign slot_write = engine_select & engine_slot_write;
  assign slot_address = engine_select ? engine_slot_address : {ctx, x[9:5]};

  assign frequency_select = engine_select ? engine_frequency_enable : active & (phase[2] | phase[4] | phase[5]);
  assign frequency_write = engine_select ? engine_frequency_write : phase[5];
  assign frequency_address = engine_select ? engine_frequency_address : lane_frequency_address;
  assign frequency_write_data = engine_select ? engine_frequency_data : {16'd0, count_incremented};

  // Count read-back is registered here before it travels to the engine
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_requested <= 1'b0;
    end else begin
      count_requested <= engine_select & engine_frequency_enable & !engine_frequency_write;
    end
  end

  always_ff @(posedge clock) begin
    if (count_requested) begin
      count_data <= frequency_read_data[15:0];
    end
  end

  // BANKS
  sram_bank u_slot_bank (
    .clock      (clock),
    .scan_en    (scan_en),
    .select     (slot_select),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (engine_slot_data),
    .read_data  (slot_read_data)
  );

  sram_bank u_frequency_bank (
    .clock      (clock),
    .scan_en    (scan_en),
    .select     (frequency_select),
    .write      (frequency_write),
    .address    (frequency_address),
    .write_data (frequency_write_data),
    .read_data  (frequency_read_data)
  );

  // CHECKS
  engine_between_rounds: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(engine_select && (|phase)));

endmodule
