// Counts a lane's gated P3 and P4 clock edges against the ends of P3 and P4 of an active lane.
module phase_clock_check (
  input logic       clock,
  input logic       reset_n,
  input logic       scan_en,
  input logic [7:1] phase,
  input logic       active,
  input logic       table_clock,
  input logic       symbol_clock
);

  logic counting = 1'b0;       // set once the lane's reset has been seen
  int   table_ends;            // edges that end P3 of an active lane
  int   table_pulses;          // rising edges of the gated P3 clock
  int   symbol_ends;           // edges that end P4 of an active lane
  int   symbol_pulses;         // rising edges of the gated P4 clock
  int   misses;

  // COUNTS
  always @(posedge clock) begin
    if (reset_n === 1'b0) begin
      counting <= 1'b1;
    end
    if (counting && reset_n === 1'b1 && scan_en === 1'b0 && active === 1'b1) begin
      if (phase[3] === 1'b1) begin
        table_ends <= table_ends + 1;
      end
      if (phase[4] === 1'b1) begin
        symbol_ends <= symbol_ends + 1;
      end
    end
  end

  always @(posedge table_clock) begin
    if (counting && reset_n === 1'b1) begin
      table_pulses <= table_pulses + 1;
    end
  end

  always @(posedge symbol_clock) begin
    if (counting && reset_n === 1'b1) begin
      symbol_pulses <= symbol_pulses + 1;
    end
  end

  // The gated clocks rise with the edge that they pass, so the counts agree by the falling edge.
  always @(negedge clock) begin
    if ((table_pulses != table_ends || symbol_pulses != symbol_ends) && misses < 5) begin
      $error("phase clocks: %m P3 registers clocked %0d times against %0d ends of P3, P4 registers %0d against %0d ends of P4 of an active lane at %0t",
             table_pulses, table_ends, symbol_pulses, symbol_ends, $time);
      misses <= misses + 1;
    end
  end

  final begin
    if ($test$plusargs("phase_clock_counts")) begin
      $display("phase clocks: %m %0d P3 and %0d P4 pulses", table_pulses, symbol_pulses);
    end
  end

endmodule

bind lane phase_clock_check u_phase_clock_check (
  .clock        (clock),
  .reset_n      (reset_n),
  .scan_en      (scan_en),
  .phase        (phase),
  .active       (active),
  .table_clock  (table_clock),
  .symbol_clock (symbol_clock)
);
